# Winnipeg-PSC scan shift mode at 25 MHz for sign-off
set psc_mode shift
source constraints/psc_chip.sdc

# test straps on
# test_mode 1 makes the clock muxes pass clk_core to every flop and hands
# rst_n straight to each domain, and scan_en 1 puts every flop on its scan
# input, so the chains shift on clk_core alone.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
