# Timing ECO on the routed database: repair on extracted wires, then reroute
set out $::env(FLOW_OUT)
set reports $out/reports
read_db $out/route.odb
source flow/setup.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]

# Extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
read_spef -corner slow $out/eco_before.spef
read_spef -corner fast $out/eco_before.spef
report_worst_slack -max -digits 3 > $reports/eco_before.txt
report_tns -digits 3 >> $reports/eco_before.txt
report_worst_slack -min -digits 3 >> $reports/eco_before.txt

# Cell places before the repair
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
}

# Clock tree: fanout over 8 at gated and muxed roots, port registers off
# the mean arrival, and the shift-mode legs of the clock muxes
source flow/clock_fix.tcl
remove_fillers
global_route -start_incremental
puts "ECO: [split_clock_fanout] clock buffers for fanout"
puts "ECO: [port_register_skew] clock cells retapped for port registers"
puts "ECO: [test_leg_delay] delay cells on the test legs of the clock muxes"

# Repair. The setup and hold margins cover the gap between this extraction
# and the sign-off's, which reads slow and fast wires apart.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement -max_displacement {300 100}

# Nets of every new, moved or resized cell lose their wires, so that the
# router takes them again from fresh guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO: [dict size $touched] nets to reroute"
global_route -end_incremental

# Route, antennas and fill
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.txt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Databases, DEF and netlist, written before extraction
write_db $out/eco.odb
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v

# Timing after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# r2's report here read +0.186 ns where the sign-off read -4.77 ns. The
# in-session extraction may annotate one corner only, so the SPEF is read
# into both corners explicitly, as the per-bank table does.
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
set summary $reports/eco_summary.txt
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
set file [open $summary w]
puts $file "router markers $markers"
close $file
report_worst_slack -max -digits 3 >> $summary
report_tns -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_design_area >> $summary
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/eco_hold.txt
