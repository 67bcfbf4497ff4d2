SIM_EXE ?= poppy

# the simulator in four states with cell timing off, on a file list and a top that the check script
# fills in for {files} and {top}
simulate_command = $(SIM_EXE) sim -nospecify --threads $(CHECK_THREADS) -f {files} --top {top}

# one testbench run at RTL, for the seed sweep, which fills in {files}, {top}, {timescale} and {plusargs}
# a run takes about two cores even with one thread, so the sweep's jobs count double
bench_command = $(SIM_EXE) sim --threads 1 --build-threads 1 --timescale {timescale} -f {files} --top {top} {plusargs}
