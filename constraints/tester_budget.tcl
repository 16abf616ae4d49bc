# -----------------------------------------------------------------------------
# tester_budget.tcl : the tester's timing at the scan ports, picoseconds
# -----------------------------------------------------------------------------

# The shift mode reads these; the layout flow reads them too, so that it
# repairs hold at the scan ports to the same budget. Times count from the
# shift clock's mean arrival at the registers of the pin's clock, as the
# functional budgets do (interface description, scan section).

# The tester drives each scan input no earlier than the shift edge and no
# later than 3,000 ps after it.
set tester_scan_in_min   0
set tester_scan_in_max   3000

# The tester strobes each scan output 4,000 ps before the next shift edge
# (setup) and needs the previous value held 100 ps after the edge (hold).
set tester_scan_out_setup 4000
set tester_scan_out_hold  100

# The tester lowers scan_en for a capture cycle and raises it after, each time
# no earlier than the shift edge and no later than 3,000 ps after it. Both
# domains' shift clocks count it from their own mean arrival (interface
# description, section 2.1).
set tester_scan_en_min   0
set tester_scan_en_max   3000
