# Global placement
set out $::env(FLOW_OUT)
read_db $out/floorplan.odb
source flow/setup.tcl
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The global placer misreads a region inside a core with cut rows (it counts
# every row gap of the die as fixed area in the region and diverges), so the
# bank controller regions are taken out for global placement, then made
# again and their cells pulled into the boxes for the legalizer.
set block [ord::get_db_block]
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  dict set regions [$group getName] [list [$region getRegionType] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Timing-driven placement stays off: with scan flops on this kit its
# repair rounds stall, and timing is repaired after legalization instead.
global_placement -density 0.70

# The placer lets some cells spill into the notch, where there are no rows.
# Each is moved to the nearer notch edge, west or south, before legalizing.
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

# Bank controller regions back
dict for {name spec} $regions {
  lassign $spec type x0 y0 x1 y1 insts
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
    set bbox [$inst getBBox]
    set x [expr {min(max([$bbox xMin], $x0), $x1 - [$bbox getDX])}]
    set y [expr {min(max([$bbox yMin], $y0), $y1 - [$bbox getDY])}]
    $inst setLocation $x $y
  }
}

write_db $out/place_global.odb
