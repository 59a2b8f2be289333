# SCAN ENABLE TIMING (release 1.2)
# Read after constraints/scan_shift.sdc by flow/eco_timing.tcl in a session of its own. Scan shift
# holds scan_en at 1, and the functional modes hold it at 0, so no sign-off mode times a change of
# scan_en. Between shift and capture the tester changes it, and from release 1.2 it gates the 26
# macro enables as well as the scan flops' SE pins. The interface specification (Scan test) has
# scan_en change from 1.0 ns to 3.0 ns after a rising edge of clk_test, counted like the ports'
# budgets, so both its paths are timed here against the next rising edge and held against the
# same edge: the macro enables and every SE pin. With the window opening at 0 ns, as the other
# scan inputs', the release database misses hold by 61.7 ps at SE pins beside scan_en's port
# buffer, whose clock comes 82 ps after the mean arrival.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_test] -max 3000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_test] -min 1000 [get_ports scan_en]
