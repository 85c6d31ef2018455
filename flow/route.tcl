# Global route, antennas, fill and detailed route
set out $::env(FLOW_OUT)
set reports $out/reports
read_db $out/cts.odb
source flow/setup.tcl
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Layers. Signals stay on Metal2 to Metal5 under the supply straps. Metal2
# and Metal3 hold the cells' pin access, so the global router is kept well
# below their capacity there, which more than halves detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose
write_guides $out/route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/route_global_summary.txt
report_tns -digits 3 >> $reports/route_global_summary.txt
report_worst_slack -min -digits 3 >> $reports/route_global_summary.txt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/route_antennas_global.txt
check_placement -verbose

# Fill cells only, before detailed routing. Decap cells break M1.b here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/route_antennas.txt
global_connect

# Databases, DEF and netlist, written before extraction
write_db $out/route.odb
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
set summary $reports/route_summary.txt
set file [open $summary w]
puts $file "router markers $markers"
close $file
report_worst_slack -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -digits 3 >> $summary
report_design_area >> $summary
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/route_setup.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
