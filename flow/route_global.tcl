# Global route, antennas and fill; the guides stay in the database
set out $::env(FLOW_OUT)
set reports $out/reports
read_db $out/cts.odb
source flow/setup.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Layers. The SRAMs block Metal1 to Metal4, so TopMetal1 carries the
# vertical routes across them; without it about 36,000 gcells overflowed
# over bank 5 and the notch. Metal2 and Metal3 hold the cells' pin access,
# so the global router is kept below their capacity there, which shortens
# detailed routing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1

# Global route
pin_access
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose
write_guides $out/route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/route_global_summary.txt
report_tns -digits 3 >> $reports/route_global_summary.txt
report_worst_slack -min -digits 3 >> $reports/route_global_summary.txt

# Repair on the routed wires. Nets that the router takes round a bank or
# the notch can grow by millimetres behind a small driver (13.9 ns through
# one inverter in r1), so slew and capacitance come first. The router's
# incremental mode legalizes new cells within 240 um, and the buffers that
# repair_design drops along a wire over a bank or the notch then fail
# (DPL-0036), so that repair is legalized with a wider reach and routed
# afresh. Setup and hold follow in the incremental mode: outside it, hold
# repair on the router's wires made no progress in 20 minutes.
repair_design

# Buffers that repair_design drops along a wire over a bank or in the
# notch are put on the nearest row point first: from the middle of a bank
# or the notch's far corner no row lies within the legalizer's reach.
set block [ord::get_db_block]
set row_spans {}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set off_rows 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set inside 0
  if {[dict exists $row_spans [$box yMin]]} {
    foreach span [dict get $row_spans [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach row $row_boxes {
    lassign $row x0 y0 x1 y1
    set cx [expr {max($x0, min($x1 - [$box getDX], $x - [$box getDX] / 2))}]
    set cost [expr {abs($cx + [$box getDX] / 2 - $x) + abs($y0 - $y)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $cx $y0]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr off_rows
}
puts "cells put on rows before legalizing: $off_rows"
detailed_placement -max_displacement {1500 300}
check_placement -verbose
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/route_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/route_global_setup.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/route_global_hold.txt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/route_antennas_global.txt
check_placement -verbose

# Fill cells only, before detailed routing. Decap cells break M1.b here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose


report_worst_slack -max -digits 3 > $reports/route_global_final.txt
report_tns -digits 3 >> $reports/route_global_final.txt
report_worst_slack -min -digits 3 >> $reports/route_global_final.txt
write_db $out/route_global.odb
