# ECO on the routed database, second part: routing again, antennas and
# fill cells
set out $::env(FLOW_OUT)
set reports $out/reports
read_db $out/eco_placed.odb
source flow/setup.tcl
# The ECO runs alone; pinned, like every stage, so that it repeats exactly
set_thread_count 12
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
define_process_corner -ext_model_index 0 X

proc summary {file} {
  # The STA's own figures are in seconds
  set out [open $file w]
  puts $out "worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
  puts $out "setup TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
  puts $out "worst hold slack [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
  close $out
  puts "[file tail $file]: [string map {\n ", "} [string trim [exec cat $file]]]"
}

# Nets that break an antenna rule, from the check's report; a report that
# is missing stops the stage
proc antenna_nets {file} {
  check_antennas -report_file $file
  set report [open $file]
  set count [regexp -all -line {^Net:} [read $report]]
  close $report
  return $count
}

# Every signal net is routed afresh. Routing only the touched nets round
# the wires of the others failed on r2 twice: the detailed router stopped
# on its own off-track jogs at SRAM and pad pins when it read them back
# (DRT-1010, non-orthogonal wire), and with those nets cleared too it
# counted 390,000 markers a fifth of the way through its first pass. The
# incremental global router had spent over 40 minutes in maze routing
# before that. A whole route takes about 80 minutes.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Global route as in the first one. Antennas are left to the rounds after
# detailed routing (eco_final.tcl).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
source flow/repair_guides.tcl
wire_rc_for_corners 1.2
pin_access
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt -verbose
estimate_parasitics -global_routing
summary $reports/eco_route_global_first.txt

# Repair on the router's wires, as after the first global route. On r2's
# ECO the repair on estimated wires alone left an o21ai_1 driving a wire
# that the router took round bank 5 (5.45 ns, -7.25 ns of setup).
repair_on_guides $reports eco 0.05 0.05
check_placement -verbose
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
estimate_parasitics -global_routing
summary $reports/eco_route_global.txt

# Route; eco_final.tcl repairs the antennas
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $out/eco_routed.odb
