# Global route, antennas and fill; the guides stay in the database
set out $::env(FLOW_OUT)
set reports $out/reports
# ROUTE_GLOBAL_RESUME=1 starts from the first global route
# (route_global_first.odb, and the SPEF of its wires that the repair
# writes), for a change in the repair that follows it; the first route
# takes about 40 minutes.
set resume [expr {[info exists ::env(ROUTE_GLOBAL_RESUME)] && $::env(ROUTE_GLOBAL_RESUME)}]
read_db [expr {$resume ? "$out/route_global_first.odb" : "$out/cts.odb"}]
source flow/setup.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Layers. The SRAMs block Metal1 to Metal4, so TopMetal1 carries the
# vertical routes across them; without it about 36,000 gcells overflowed
# over bank 5 and the notch. Metal2 and Metal3 hold the cells' pin access,
# so the global router is kept below their capacity there, which shortens
# detailed routing. r2 ran with 0.5 on Metal2, 0.35 on Metal3 and 0.1
# above, and used 31% and 28% of Metal2 and Metal3 at 0 overflow. A first
# try on r3 with 0.65, 0.5 and 0.15 overflowed 867 gcell edges on the
# horizontal layers (Metal3 662, Metal5 199) in the channels between the
# banks, after 31 minutes and 13.1 m of wire (r2: 11.4 m). A second try
# with 0.65 on Metal2 alone still overflowed 33 edges on Metal3 and Metal5
# after 24 minutes and 12.5 m: with less Metal2 the router changes layer
# more often. r2's adjustments (0.5 and 0.35) stand. With 0.3 and 0.2
# (runs/r21.rst, r21e) the same placement and tree routed globally with
# 69 detoured nets against 379 and 82 slew misses against 352, but the
# detailed route of that guide set (runs/r22.rst) still held 2,010
# violations after 8 passes, mostly Metal4 and Metal5 shorts, where r19's
# held 179, and it was stopped.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
# TopMetal1 is the only vertical layer over the banks, so the crossings
# between the bottom channel and the channels north of the banks depend
# on all of it
set_global_routing_layer_adjustment TopMetal1 0

# Wire RC per corner for the estimates on the router's wires
# (flow/repair_guides.tcl): the layer values times k = 1.2, times 1.12 at
# slow and 0.88 at fast
source flow/repair_guides.tcl
source flow/route_repeaters.tcl
wire_rc_for_corners 1.2

if {!$resume} {
# Diodes at the gates that an SRAM drives. The SRAMs' abstracts carry no
# antenna values, so the flow's antenna check passes these nets while the
# sign-off's found 12 of them over the ratio on r3 (worst 281.6, a bank's
# read data on Metal4). A diode goes in beside each such gate before
# routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink getInst] eq $inst || ![$sink isInputSignal]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
      $diode setLocation {*}[[$sink getInst] getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "diodes at gates driven by SRAMs: $diodes"
if {$diodes == 0} {
  error "no gate driven by an SRAM found"
}

# Repair on placement estimates with the corner wire RC first, which is
# fast; the repair on the router's wires follows
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
puts "cells put on rows before legalizing: [cells_onto_rows]"
global_connect
detailed_placement -max_displacement {1500 300}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Global route
pin_access
# The worst tenth of the nets by slack keep their routes while the
# router clears congestion: on r6 the overflow passes of the first route
# gave net14170, on the worst path, 10 mm of guides for a 1.5 mm span
global_route -allow_congestion -congestion_iterations 30 -critical_nets_percentage 10 \
  -congestion_report_file $reports/route_congestion.rpt -verbose

# Antennas on the first route's wires, before the timing repair so that
# it sees the diodes' load. The round after detailed routing then takes
# few nets (on r4, with no repair here, 580 nets failed the check after
# the detailed route, 998 diodes went in and the second detailed route
# took the whole chip again for over 2 hours). The ratio margin of 30%
# covers the detailed router's layer choice. r4's repair at this point,
# run after the timing repair, put a buffer's net round banks 4 and 5;
# here the repair that follows sees the rerouted nets.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30 -allow_congestion
write_guides $out/route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/route_global_summary.txt
report_tns -digits 3 >> $reports/route_global_summary.txt
report_worst_slack -min -digits 3 >> $reports/route_global_summary.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 3 > $reports/route_global_first_setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/route_global_first_electrical.txt
puts "failing endpoint groups at the first global route: [setup_groups $reports/route_global_first_groups.txt]"
write_db $out/route_global_first.odb
} else {
  # The first route's wires, as the repair below first reads them: the
  # SPEF that it wrote from them (read_guide_parasitics). Its slack must
  # come out within 0.2 ns of the first route's: on r4 the SPEF read back
  # gave -7.449 ns where the router's own estimate gave -7.563 ns, and the
  # repair reads the SPEF in a whole run as well. read_guides alone does
  # not give the router's wires back to the estimates (-0.180 ns).
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/route_guides_$corner.spef
  }
  set first [lindex [exec head -1 $reports/route_global_summary.txt] end]
  set again [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts "resumed from the first global route: worst slack $again ns, written: $first ns"
  if {abs($again - $first) > 0.2} {
    error "route_global: the resumed first route reads $again ns, not $first ns"
  }
  set ::reuse_guide_spef 1
}

# Repair on the routed wires (flow/repair_guides.tcl)
repair_on_guides $reports route 0.05 0.05

# Antennas once more, on the repaired route, with diodes only. The repair
# above routes the whole chip again and puts buffers at the ends of long
# wires, and the first repair's work does not reach those: on r18, 341 of
# the 354 nets over the ratio after the detailed route were nets of the
# first route, most of them now driving a buffer that the repair had put
# in (net24713 at 1,812.7 on Metal5 into fanout30852 and fanout30853,
# sg13g2_buf_2 and sg13g2_buf_1), and the ECO after the detailed route
# then routed 1,110 nets again. Diodes change no route, so the timing
# repair's routes stay; the jumpers of r4's repair at this point sent
# nets round banks 4 and 5 (below).
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30 -diode_only
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/route_global_diodes.txt
report_tns -digits 3 >> $reports/route_global_diodes.txt

# The diode pass routes its nets again, and in the full chip some of them
# come back long: on r19 the stage ended at -1.982 ns (TNS -10.09 ns, 15
# endpoints of u_lane.out_data), where r18, without the pass, ended at
# -0.734 ns. The worst path ran through the net of an sg13g2_nor3_2 at
# (838, 1429) um whose one load stands at (1171, 1293) um: 1,670 um of
# guides, west to x = 533 um and back. One more setup and hold repair in
# an incremental session takes such nets; on r19's database it went from
# -1.748 to +0.088 ns (TNS 0, hold +0.050 ns) with 14 buffers, 17 cells
# sized up and 16 hold cells, and a diode pass after it found 5 nets
# (a trial in a session of its own, not committed). The diodes leave
# their nets marked changed in the estimator, which only an estimate on
# placement clears; the repair would stop on them (EST-0104, r19's first
# start), so the placement estimate comes first.
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
# Repeaters along the long nets' own routes (flow/route_repeaters.tcl),
# a trial step, off unless ROUTE_REP_MIN is set: a buffer wherever
# ROUTE_REP_SPAN um (900 unless set) of a net's route lies below it, on
# nets with ROUTE_REP_MIN um of guides or more. On r19's first route
# they took the slew misses from 410 to 132 where they went in, but the
# session's closing route laid the new nets round the full channels
# again (runs/r21.rst), so the flow does without them.
if {[info exists ::env(ROUTE_REP_MIN)] && $::env(ROUTE_REP_MIN) > 0} {
  set rep_span [expr {[info exists ::env(ROUTE_REP_SPAN)] ? $::env(ROUTE_REP_SPAN) : 900}]
  report_check_types -max_slew -max_capacitance -violators > $reports/route_global_before_repeaters.txt
  puts "before the route repeaters: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
  lassign [route_repeaters $::env(ROUTE_REP_MIN) $rep_span sg13g2_buf_4] rep_nets rep_buffers rep_skipped
  puts "route repeaters: $rep_buffers buffers in $rep_nets nets ($rep_skipped nets skipped, guides not joined to a pin)"
  # The new nets leave the estimator in a changed state that only an
  # estimate on placement clears (EST-0104 in the repair below otherwise)
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators > $reports/route_global_after_repeaters.txt
  report_worst_slack -max -digits 3
  puts "after the route repeaters: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}
repair_timing -setup -setup_margin 0.05
# The display outputs as in repair_on_guides (flow/repair_guides.tcl)
set_false_path -hold -to [get_ports {disp_data[*] disp_valid disp_line_start disp_frame_start}]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
detailed_placement -max_displacement {500 100}
check_placement -verbose
global_route -end_incremental -allow_congestion
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -diode_only
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/route_global_setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/route_global_electrical.txt
puts "end of the stage's repairs: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/route_global_hold.txt

# No other antenna repair on the router's wires. On r4 it inserted 461 jumpers
# and 908 diodes after the timing repair, and the nets it took again came
# back round banks 4 and 5: setup went from -1.298 to -11.534 ns (a
# sg13g2_buf_8 on 2.3 pF, nine diodes on its net). The round after
# detailed routing (route.tcl) repairs the antennas on the real wires.

# Fill cells only, before detailed routing. Decap cells break M1.b here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose


# The clock trunk's guides are those that the global router gives it on
# an otherwise empty chip (flow/trunk_guides.tcl, in a session of its
# own). On r10, routed with the other nets, clk_trunk_3_1 (1,466 um
# between its pins) took 3.0 mm of wire round the line buffer and the
# crowded channel west of banks 3 and 5, the buffer after it switched in
# 1.03 ns, and that tap's registers came 0.8 ns after the others at slow;
# on an empty chip the router takes it straight up Metal2. Only the
# guides are replaced: r13g routed the trunk in detail in this session
# instead, and the global router then held wires for 21,676 of 103,153
# nets and the detailed route stopped on 75 pins without an access point
# (DRT-1231). The estimates below still read the trunk's first routes.
write_db $out/route_global_trunk.odb
exec env TRUNK_DB=$out/route_global_trunk.odb TRUNK_GUIDES=$out/trunk.guide \
  openroad -no_init -exit flow/trunk_guides.tcl >& $out/logs/trunk_guides.log
proc replace_trunk_guides {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set guides [open $file]
  set net NULL
  set nets 0
  set boxes 0
  while {[gets $guides line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $fields ni {( )}} {
      set net [$block findNet [lindex $fields 0]]
      if {$net eq "NULL" || ![string match clk_trunk_* [$net getName]]} {
        error "route_global: [lindex $fields 0] in $file is no trunk net"
      }
      $net clearGuides
      incr nets
    } elseif {[llength $fields] == 5} {
      lassign $fields x0 y0 x1 y1 name
      set layer [$tech findLayer $name]
      if {$net eq "NULL" || $layer eq "NULL"} {
        error "route_global: guide line '$line' in $file has no net or layer"
      }
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      incr boxes
    } elseif {$fields ni {( )} && [string trim $line] ne ""} {
      error "route_global: unparsed line '$line' in $file"
    }
  }
  close $guides
  set trunk [llength [lsearch -all -glob [lmap n [$block getNets] {$n getName}] clk_trunk_*]]
  if {$nets == 0 || $nets != $trunk} {
    error "route_global: $file gave guides for $nets nets, the trunk has $trunk"
  }
  return "$nets trunk nets, $boxes guide boxes"
}
puts "clock trunk guides from the empty chip: [replace_trunk_guides $out/trunk.guide]"

# The estimate's wires, for comparison with the extraction after
# detailed routing (flow/rc_correlation.py)
estimate_parasitics -global_routing -spef_file $out/route_global_est.spef
report_worst_slack -max -digits 3 > $reports/route_global_final.txt
report_tns -digits 3 >> $reports/route_global_final.txt
report_worst_slack -min -digits 3 >> $reports/route_global_final.txt
puts "failing endpoint groups at the end of global routing: [setup_groups $reports/route_global_groups.txt]"
write_db $out/route_global.odb
