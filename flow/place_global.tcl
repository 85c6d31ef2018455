# Global placement
set out $::env(FLOW_OUT)
read_db $out/floorplan.odb
source flow/setup.tcl
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Timing-driven placement stays off: with scan flops on this kit its
# repair rounds stall, and timing is repaired after legalization instead.
global_placement -density 0.70

# The placer lets some cells spill into the notch, where there are no rows.
# Each is moved to the nearer notch edge, west or south, before legalizing.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set notch [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMax] <= [$notch xMin] || [$bbox yMax] <= [$notch yMin]} {
      continue
    }
    set west [expr {[$bbox xMax] - [$notch xMin]}]
    set south [expr {[$bbox yMax] - [$notch yMin]}]
    if {$west < $south} {
      $inst setLocation [expr {[$notch xMin] - [$bbox getDX]}] [$bbox yMin]
    } else {
      $inst setLocation [$bbox xMin] [expr {[$notch yMin] - [$bbox getDY]}]
    }
  }
}

write_db $out/place_global.odb
