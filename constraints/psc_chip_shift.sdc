# Winnipeg-PSC scan shift mode at 25 MHz for sign-off
set psc_mode shift
source constraints/psc_chip.sdc

# test strap on
# test_mode 1 makes the clock muxes pass clk_core to every flop and hands
# rst_n straight to each domain, so the chains shift on clk_core alone.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free: the tester raises it before the first shift cycle
# and lowers it for the capture, so its paths through the enable tree to
# every scan flop's enable pin are timed here at the shift period, for
# setup and hold, with the test ports' input delays of psc_chip.sdc. With
# it free, the flops' functional inputs are timed at 40 ns as well.
