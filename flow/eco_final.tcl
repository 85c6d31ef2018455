# ECO on the routed database, last part: antennas, fill cells, and the
# final database, netlist and parasitics
set out $::env(FLOW_OUT)
set reports $out/reports
read_db $out/eco_routed.odb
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

# Antenna rounds, two unless ECO_ANTENNA_ROUNDS says otherwise. On the ECO
# of r2, repair_antennas crashed (signal 11 in RepairAntennas::setDiodeLoc)
# and that run was finished with ECO_ANTENNA_ROUNDS=0. The cause was a
# diode name already in use (see eco_place.tcl); with the diodes renamed,
# one round on that database put in 640 diodes and returned.
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 2}]
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [antenna_nets $reports/eco_antennas_$round.txt]
  puts "ECO: antenna round $round, $violations nets"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}
puts "ECO: [antenna_nets $reports/eco_antennas.txt] nets break an antenna rule after routing"
global_connect
check_placement -verbose

# Databases, DEF and netlist, written before extraction
write_db $out/eco.odb
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v

# Timing after the ECO, on extracted wires in both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
# Capacitance times 1.12 at the slow corner and 0.88 at the fast one, as
# the sign-off reads them (see route.tcl)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/final_max.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/final_min.spef
read_spef -corner slow $out/final_max.spef
read_spef -corner fast $out/final_min.spef
summary $reports/eco_summary.txt
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
set file [open $reports/eco_summary.txt a]
puts $file "router markers $markers"
close $file
report_design_area >> $reports/eco_summary.txt
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
