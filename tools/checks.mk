SIM_EXE ?= poppy

# the simulator in four states with cell timing off, on a file list and a top that the check script
# fills in for {files} and {top}
simulate_command = $(SIM_EXE) sim -nospecify --threads $(CHECK_THREADS) -f {files} --top {top}
