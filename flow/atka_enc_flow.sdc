# Atka-ENC flow constraints

source $::env(ATKA_ROOT)/constraints/atka_enc_func.sdc

# Free the scan controls again, so that the resizer buffers their ports and
# nets and repairs hold on the scan paths as well as the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en changes only in the scan shift mode, at the 100 MHz scan clock: the
# shift mode signs off its paths to the flip-flops' scan enables as data, setup
# and hold against 10 ns at every corner. test_mode is a constant in each mode
# (1 in shift, 0 in functional operation), as the tester holds it. Setup from
# the two ports is not repaired against the 1 ns functional clock here, while
# their hold still is.
set_false_path -setup -from [get_ports {scan_en test_mode}]
