# setup repair on placement wires, so that the clock tree starts from the placed slack; hold repair
# waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
