# Electrical repair, legalization and setup repair
set out $::env(FLOW_OUT)
set reports $out/reports
read_db $out/scan.odb
source flow/setup.tcl
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tie cells, one near each load, then slew, capacitance and fanout
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

# Setup at the slow corner, with the fast corner loaded
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/place_setup.txt
report_worst_slack -max -digits 3 > $reports/place_summary.txt
report_tns -digits 3 >> $reports/place_summary.txt
report_worst_slack -min -digits 3 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $out/place.odb
write_def $out/place.def
