# the slice's port budgets, in ps from the mean clock arrival at the slice's registers; the top's flow
# holds its paths to them at every instance. The functional ones were measured on the layouts of run
# r38 by scripts/slice_budgets.tcl, which now checks each layout against them. rst_n's maximum in the
# mode shift is the top's shift budget of 4,000 ps at its pin and 1,000 ps for the reset bypass across
# the strip; every other port takes 4,000 ps in that mode.
set pkt_in_max 550
set pkt_in_min 40
set pkt_ready_out_max 540
set pkt_ready_out_min 25
set res_out_max 710
set res_out_min 19
set res_ready_in_max 400
set res_ready_in_min 50
set tbl_in_max 620
set tbl_in_min 50
set tbl_done_out_max 475
set tbl_done_out_min 30
set rst_in_max 339
set rst_in_min 80
set rst_in_shift_max 5000
set scan_in_max 440
set scan_in_min 50
