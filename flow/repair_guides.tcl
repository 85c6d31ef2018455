# Repair on the global router's wires, used by route_global.tcl and
# eco_route.tcl. Expects a globally routed database with the SDC read.
#
# Nets that the router takes round a bank or the notch can grow by
# millimetres behind a small driver (13.9 ns through one inverter in r1),
# so slew and capacitance come first. The router's incremental mode
# legalizes new cells within 240 um, and the buffers that repair_design
# drops along a wire over a bank or the notch then fail (DPL-0036), so that
# repair is legalized with a wider reach and routed afresh. Setup and hold
# follow in the incremental mode: outside it, hold repair on the router's
# wires made no progress in 20 minutes.

# Buffers that repair_design drops along a wire over a bank or in the
# notch are put on the nearest row point first: from the middle of a bank
# or the notch's far corner no row lies within the legalizer's reach.
proc cells_onto_rows {} {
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
  return $off_rows
}

# prefix names the congestion report of the second global route
proc repair_on_guides {reports prefix setup_margin hold_margin} {
  repair_design -slew_margin 10 -cap_margin 10
  puts "cells put on rows before legalizing: [cells_onto_rows]"
  detailed_placement -max_displacement {1500 300}
  check_placement -verbose
  global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/${prefix}_congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
