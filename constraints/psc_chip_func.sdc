# Winnipeg-PSC functional mode for sign-off
set psc_mode func
source constraints/psc_chip.sdc

# test straps off
# test_mode 0 lets vid_clk and spi_sck through the clock muxes and hands each
# domain the reset from its reset_sync, and scan_en 0 keeps every flop on its
# functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
