# ECO on the routed database, in rounds. Each round repairs on the
# extracted wires as the sign-off reads them, legalizes only the new and
# changed cells, gives the new and changed nets guides by the incremental
# global route, routes the whole chip again on its guides and extracts the
# result; the next round starts from that extraction. The rounds end when
# the router leaves no marker and the extraction shows no antenna, slew,
# capacitance, setup or hold miss, or after ECO_ROUNDS. Writes eco.odb and
# the final files.
set out $::env(FLOW_OUT)
set reports $out/reports
# ECO_ROUNDS caps the rounds (1 unless set): each round's route takes as
# long as the first detailed route. ECO_RESUME=N starts from the database
# and extraction that round N wrote (eco_round_N.odb, eco_N_max.spef,
# eco_N_min.spef) and goes on with round N + 1, or only writes the final
# files when N has reached the cap.
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : 0}]
# ECO_DR_ITERS caps the detailed-route passes of a round (20 unless set,
# as in flow/route.tcl).
set dr_iters [expr {[info exists ::env(ECO_DR_ITERS)] ? $::env(ECO_DR_ITERS) : 20}]
read_db [expr {$resume ? "$out/eco_round_$resume.odb" : "$out/route.odb"}]
source flow/setup.tcl
# Pinned, like every stage, so that it repeats exactly. 12 threads: the
# routes here are the longest steps of the stage, as in route.tcl.
set_thread_count 12
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
# No capacity held back for the incremental routes. The stock adjustments
# of the first route (route_global.tcl) keep Metal2 and Metal3 free for the
# detailed router's pin access; here every other net is already routed,
# and r10's first ECO with those adjustments sent nets round the full
# gcells: the net of fanout27405, 891 um between its pins, went from
# 0.46 pF after the detailed route to 1.37 pF, and the register before it
# drove 1.36 pF.
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0
}
source flow/repair_guides.tcl
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

proc summary {file} {
  # The STA's own figures are in seconds
  set out [open $file w]
  puts $out "worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
  puts $out "setup TNS [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
  puts $out "worst hold slack [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
  close $out
  puts "[file tail $file]: [string map {\n ", "} [string trim [exec cat $file]]]"
}

proc connectivity {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc places {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $result
}

# Parasitics: placement estimates with the corner wire RC for the nets
# that the repair makes or changes, the latest extraction for every other
# net, capacitance times 1.12 at the slow corner and 0.88 at the fast one
# as the sign-off reads it (route.tcl wrote route_max.spef and
# route_min.spef, each round here writes its own). The estimates take
# k = 1.4 rather than the global route's 1.2: the nets that r10's ECO
# routed again came out longer than their estimates, and the next round
# repairs on their extraction in any case.
wire_rc_for_corners 1.4
set ::spef_max [expr {$resume ? "$out/eco_${resume}_max.spef" : "$out/route_max.spef"}]
set ::spef_min [expr {$resume ? "$out/eco_${resume}_min.spef" : "$out/route_min.spef"}]
proc annotate {} {
  estimate_parasitics -placement
  foreach {corner file} [list slow $::spef_max fast $::spef_min] {
    if {![file exists $file]} {
      error "eco_incr: $file missing"
    }
    read_spef -corner $corner $file
  }
}

# Buffers that the ECO adds drive wires that are routed only after the
# repair: none under sg13g2_buf_4. On r10 the worst path after the ECO
# ran through an sg13g2_buf_1 that repair_design had put on a 525 fF net
# (2.45 ns, 3.31 ns of slew). The delay cells are buffers to the repair
# as well, so they are kept out of it until the hold repair: with only
# sg13g2_buf_1 and sg13g2_buf_2 barred, r11e's first round put
# sg13g2_dlygate4sd3_1 in as fanout buffers, one of them 5.45 ns on the
# worst path (-7.979 ns).
set eco_dont_use [concat $dont_use_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]

# Delay cells that the flow and the ECO put in on purpose: hold cells
# (hold*), the clock tree's skew cells and the SRAM clocks' delay cells,
# the scan enable's delay cells and the removal cells. Any other delay
# cell stands where a buffer was meant (r11e's first round) and becomes an
# sg13g2_buf_4. (r11i, at commit 90c5684, still took the five SRAM clock
# delay cells clk_sram_delay_* for such.)
proc swap_stray_delay_cells {} {
  set buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]
        || [string match hold* $name] || [string match clk_skew_delay* $name] || [string match clk_sram_delay* $name]
        || [string match scan_en_delay* $name] || [string match *_removal_* $name]} {
      continue
    }
    $inst swapMaster $buffer
    incr count
  }
  return $count
}

# Hold misses that the ECO takes: register inputs and ports' flops. With
# both corners loaded, the display outputs' clock (generated at its port)
# takes the slow corner's latency at the fast one as well, and their
# output ports then read misses of over 1 ns that the sign-off, one corner
# at a time, does not see (runs/r10.rst); output ports are left out here.
proc hold_misses {} {
  set count 0
  set worst 0.0
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
    if {![string match */* [get_full_name [$path pin]]]} {
      continue
    }
    incr count
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  return [list $count [format %.3f $worst]]
}

# Pins over their slew and capacitance limits at either corner
proc electrical_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set drc [open $file]
  set count [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  return $count
}

# Extraction of the routed database as the sign-off reads it, into
# NAME.spef, NAME_max.spef and NAME_min.spef, read back into both corners.
# The database is written to DB first and extracted in a session of its
# own (flow/eco_extract.tcl): the extraction rewrites every wire in the
# session's database as continuous paths, and the detailed router then
# misreads a jog followed by a stub into an SRAM pin (DRT-1010,
# "Unsupported non-orthogonal wire", on 62 nets in r11h's second round,
# whose database r11e's first round had written after its extraction).
proc extract {name db} {
  global out
  write_db $db
  exec env ECO_EXTRACT_DB=$db ECO_EXTRACT_NAME=$out/$name openroad -no_init -exit flow/eco_extract.tcl \
    >& $out/logs/eco_extract_$name.log
  set ::spef_max $out/${name}_max.spef
  set ::spef_min $out/${name}_min.spef
  foreach file [list $out/$name.spef $::spef_max $::spef_min] {
    if {![file exists $file]} {
      error "eco_incr: the extraction wrote no $file"
    }
  }
  read_spef -corner slow $::spef_max
  read_spef -corner fast $::spef_min
}

# Legalizes the cells that are new or moved since the round began (the
# others are locked), buffers over a bank first put on a row
# (cells_onto_rows), and estimates again the nets of every cell that this
# moved, so that the next repair reads them where they stand.
proc legalize {places_before} {
  set block [ord::get_db_block]
  set places_repaired [places]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [dict get $places_before $name] eq [dict get $places_repaired $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set onto [cells_onto_rows]
  detailed_placement -max_displacement {1500 300}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets {}
  set moved 0
  dict for {name place} [places] {
    if {![dict exists $places_repaired $name] || [dict get $places_repaired $name] eq $place} {
      continue
    }
    incr moved
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  return "[llength $locked] cells locked, $onto put on rows, $moved moved, [dict size $nets] nets estimated again"
}

# The guides that the detailed route followed, written from route.odb
# in a session of its own (flow/eco_guides.tcl): the rounds below clear
# the guides of the nets that keep their wires.
set route_guides $out/route_guides.txt
if {![file exists $route_guides]} {
  exec env ECO_GUIDES_DB=$out/route.odb ECO_GUIDES_FILE=$route_guides.part openroad -no_init -exit flow/eco_guides.tcl \
    >& $out/logs/eco_guides.log
  file rename -force $route_guides.part $route_guides
}

# The guides on record for the nets of NAMES (a dict): FILES in order,
# each in the format of write_guides, a later file's boxes for a net
# replacing an earlier one's. Returns a dict of net name to boxes
# {x0 y0 x1 y1 layer}.
proc read_guide_files {files names} {
  set known {}
  foreach file $files {
    if {![file exists $file]} {
      continue
    }
    set guides [open $file]
    set name ""
    set fresh {}
    while {[gets $guides line] >= 0} {
      set fields [split [string trim $line]]
      if {[llength $fields] == 1 && $fields ni {( )}} {
        set name [expr {[dict exists $names [lindex $fields 0]] ? [lindex $fields 0] : ""}]
        if {$name ne ""} {
          dict set fresh $name {}
        }
      } elseif {[llength $fields] == 5} {
        if {$name ne ""} {
          dict lappend fresh $name $fields
        }
      } elseif {$fields ni {( )} && [string trim $line] ne ""} {
        error "eco_incr: unparsed line '$line' in $file"
      }
    }
    close $guides
    set known [dict merge $known $fresh]
  }
  return $known
}

# Gives each net of UNWIRED (name to net) that has no guides its boxes
# in KNOWN (read_guide_files); stops if KNOWN has none for such a net
# The box of whole global-route gcells (7.2 um from the die's origin)
# around every pin of NET, in database units; empty for a net without pins
set ::eco_gcell [expr {int(7.2 * [[ord::get_db_block] getDbUnitsPerMicron])}]
proc pin_gcells {net} {
  set g $::eco_gcell
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {![llength $boxes]} {
    return ""
  }
  set x0 [[lindex $boxes 0] xMin]
  set y0 [[lindex $boxes 0] yMin]
  set x1 [[lindex $boxes 0] xMax]
  set y1 [[lindex $boxes 0] yMax]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {$x0 / $g * $g}] [expr {$y0 / $g * $g}] [expr {($x1 - 1) / $g * $g + $g}] [expr {($y1 - 1) / $g * $g + $g}]]
}

proc restore_guides {known unwired} {
  set tech [[ord::get_db] getTech]
  set restored 0
  set missing {}
  dict for {name net} $unwired {
    if {[llength [$net getGuides]]} {
      continue
    }
    if {![dict exists $known $name] || ![llength [dict get $known $name]]} {
      # A net that the incremental router left without guides, and that
      # has none on record, gets one box over its pins' gcells on Metal1
      # to Metal5, so that it may cross a bank on Metal5.
      # r23's second round, resumed from round 1, stopped with 5 such
      # nets (the first a net of g_lane[0]'s c_covered[4] logic), unwired
      # because a cell on them had changed, that the router had not
      # routed again; 4 of them span more than three gcells. Marker nets
      # that no record holds come here too.
      set box [pin_gcells $net]
      if {$box eq ""} {
        lappend missing $name
        continue
      }
      foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $layer_name] [odb::new_Rect {*}$box] 0
      }
      puts "ECO: $name, no guides from the router or on record, guided over its pins' gcells $box"
      incr restored
      continue
    }
    foreach box [dict get $known $name] {
      lassign $box x0 y0 x1 y1 layer_name
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "eco_incr: guide box '$box' of $name has no layer"
      }
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr restored
  }
  if {[llength $missing]} {
    error "eco_incr: [llength $missing] nets without wires or guides, and none on record (first: [lindex $missing 0])"
  }
  return $restored
}

# Writes the guides of NETS (name to net) to FILE in the format of
# write_guides
proc write_guide_file {file nets} {
  set out [open $file.part w]
  dict for {name net} $nets {
    puts $out "$name\n("
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $out ")"
  }
  close $out
  file rename -force $file.part $file
}

# One line per state of the database in eco_rounds.txt
set rounds_file [open $reports/eco_rounds.txt [expr {$resume ? "a" : "w"}]]
proc state {label antennas markers} {
  set hold [hold_misses]
  set electrical [electrical_misses]
  set line [format "%-22s setup %8.3f ns  tns %9.3f ns  hold %3d endpoints worst %7.3f ns  slew %4d  cap %4d  antenna nets %4s  router markers %s" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [lindex $hold 0] [lindex $hold 1] [lindex $electrical 0] [lindex $electrical 1] $antennas $markers]
  puts $::rounds_file $line
  flush $::rounds_file
  puts "ECO: $line"
  return [expr {[sta::worst_slack_cmd max] >= 0 && [lindex $hold 0] == 0 && [lindex $electrical 0] == 0
    && [lindex $electrical 1] == 0 && ($antennas eq "-" || $antennas == 0) && $markers == 0}]
}

annotate
summary $reports/eco_before.txt
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/eco_before_setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.txt
if {$resume} {
  set drc_report $reports/eco_drc_$resume.rpt
  set antenna_report $reports/eco_antennas_resumed_$resume.txt
  set clean [state "resumed after round $resume" [check_antennas -report_file $antenna_report] [markers $drc_report]]
} else {
  set drc_report $reports/route_drc.rpt
  set antenna_report $reports/eco_antennas_routed.txt
  set clean [state "detailed route" [check_antennas -report_file $antenna_report] [markers $drc_report]]
}

for {set round [expr {$resume + 1}]} {$round <= $max_rounds && !$clean} {incr round} {
  remove_fillers
  set nets_before [connectivity]
  set places_before [places]

  # Antennas on the present wires get diodes; their nets count as changed
  # below and are routed again with the repair's nets. The margin of 30%
  # allows for the new route's layers: on r10 a margin of 10% left 70 of
  # the 414 repaired nets over the ratio after the ECO's route.
  set antenna_nets [check_antennas -report_file $reports/eco_antennas_round_$round.txt]
  if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -diode_only
  }
  puts "ECO round $round: $antenna_nets antenna nets"

  # The cells that exist now stay where they are while the new and
  # resized ones are legalized
  global_route -start_incremental -allow_congestion
  puts "ECO round $round: [swap_stray_delay_cells] delay cells that stood for buffers made sg13g2_buf_4"

  if {$round == 1} {
    # Hold delay cells on paths under 0.1 ns of setup slack come out
    # first. On r4 the worst setup path at the end of global routing
    # (-4.307 ns, bank 5's written_word[3] to write_data[61]) ran through
    # 13 of them, put there while the two registers' clocks stood 1.17 ns
    # apart; the hold repair below puts back what hold still needs,
    # within setup. By hand, as remove_buffers stopped the incremental
    # global router (GRT-0703) in r2's ECO; the router sees each change
    # through the database.
    set hold_cells {}
    foreach inst [$block getInsts] {
      if {![string match hold* [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
      }
      if {[get_property [get_pins [$inst getName]/X] slack_max] < 0.1} {
        lappend hold_cells $inst
      }
    }
    set removed 0
    foreach inst $hold_cells {
      set feed [[$inst findITerm A] getNet]
      set delayed [[$inst findITerm X] getNet]
      if {[llength [$delayed getBTerms]]} {
        continue
      }
      foreach iterm [$delayed getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $feed
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $delayed
      incr removed
    }
    puts "ECO: $removed of [llength $hold_cells] hold delay cells on paths under 0.1 ns of setup slack removed"
  }
  # The diodes and the removed cells leave the estimator with changed
  # nets, and repair_design then stops (EST-0104, inconsistent parasitics
  # state; a trial on r10's globally routed database). Estimated again,
  # with the extraction read over it once more, the repair starts from a
  # clean state.
  annotate

  # Margins: the repair's new nets are estimates until the next round's
  # extraction. The first round's hold margin of 0.05 ns on r10 left 2 to
  # 12 endpoints per corner under 0 by up to 0.18 ns at the sign-off.
  set_dont_use $eco_dont_use
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
  # The buffers that repair_design drops on a wire over a bank go to a row
  # (cells_onto_rows), and the legalizer moves others: in r11i 613 went
  # onto rows and the legalizer's total displacement came to 88,317 um
  # (690 um at most), after the repair had judged them where they were
  # dropped. They are legalized here, their nets estimated again where
  # they now stand, and the repair runs once more before the hold repair.
  puts "ECO round $round, first legalization: [legalize $places_before]"
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
  unset_dont_use {sg13g2_dlygate*}
  # The display outputs' hold, as read here with both corners loaded, is
  # not the sign-off's (hold_misses above), and the hold repair stops on
  # it: in r11h's second round it found 64 endpoints, began with
  # disp_data[1] at -2.986 ns and stopped (RSZ-0064) with hold TNS at
  # -31.4 ns from -32.2 ns. For this session
  # only, their hold is not repaired; the sign-off times them one corner
  # at a time (r10: no miss there).
  set_false_path -hold -to [get_ports {disp_data[*] disp_valid disp_line_start disp_frame_start}]
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.1
  unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  # Removal at RESET_B pins, which the hold repair does not take
  set removal 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins {}
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      set slack [expr {[$path slack] * 1e9}]
      set name [get_full_name [$path pin]]
      if {$slack < 0.1 && [string match */RESET_B $name]} {
        dict set pins $name $slack
      }
    }
    if {![dict size $pins]} {
      break
    }
    dict for {name slack} $pins {
      set pin [get_pins $name]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name eco${round}_removal_$removal -net_name eco${round}_removal_net_$removal
      puts "ECO: delay cell at $name, removal slack [format %.3f $slack] ns"
      incr removal
    }
  }
  puts "ECO round $round: $removal removal delay cells"
  puts "ECO round $round, second legalization: [legalize $places_before]"

  # The round's detailed route routes the whole chip again: every net
  # loses its wires and keeps its guides, those that the detailed route
  # followed (route.odb's nets still carry them) or, for the nets that the
  # repair made or changed, the incremental global route's. Up to e19c5ff
  # only the changed nets and those in or next to the last route's markers
  # lost their wires, and the router routed them around the rest: r25's
  # rounds came down to 451 and 543 markers in 10 passes, where the first
  # detailed route, on the same guides, ends with 2 (flow/route.tcl), and
  # the nets and layers of those markers changed between runs of the same
  # sources.
  set nets_after [connectivity]
  set places_after [places]
  set changed 0
  dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      incr changed
    }
  }
  set touched 0
  set redrawn 0
  set unwired {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set other_pins [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    incr redrawn $other_pins
    # A net that had no wires and kept its pins (a pin that drives
    # nothing, such as the line buffer's unused read port) stays unrouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    } elseif {!$other_pins} {
      continue
    }
    dict set unwired $name $net
    incr touched
  }
  puts "ECO round $round: $changed cells new, moved or changed, $redrawn nets new or with other pins; $touched nets to route again"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion_$round.rpt
  # A net that has no guides after the incremental global route takes
  # those that the detailed route followed (route_guides.txt), or of the
  # last round that routed it (eco_guides_N.txt)
  set guide_files [list $route_guides]
  for {set earlier 1} {$earlier < $round} {incr earlier} {
    lappend guide_files $out/eco_guides_$earlier.txt
  }
  set unguided {}
  dict for {name net} $unwired {
    if {![llength [$net getGuides]]} {
      dict set unguided $name $net
    }
  }
  set known_guides [read_guide_files $guide_files $unguided]
  puts "ECO round $round: [dict size $unguided] nets without guides after the global route, [dict size $known_guides] of them with guides on record"
  puts "ECO round $round: [restore_guides $known_guides $unguided] nets given guides on record or over their pins"
  set guided {}
  dict for {name net} $unwired {
    if {[llength [$net getGuides]]} {
      dict set guided $name $net
    }
  }
  # This round's guides, for a later round
  write_guide_file $out/eco_guides_$round.txt $guided
  set guided [dict size $guided]
  puts "ECO round $round: $guided nets with guides to route"
  if {$guided < $touched} {
    error "eco_incr: $touched nets lost their wires, but only $guided have guides"
  }
  write_db $out/eco_placed_$round.odb

  # At most ECO_DR_ITERS passes, as many as the first detailed route
  # (flow/route.tcl)
  set drc_report $reports/eco_drc_$round.rpt
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -verbose 1 -droute_end_iter $dr_iters
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  extract eco_$round $out/eco_round_$round.odb
  set antenna_report $reports/eco_antennas_$round.txt
  set clean [state "round $round" [check_antennas -report_file $antenna_report] [markers $drc_report]]
}
close $rounds_file
if {[file exists $drc_report]} {
  file copy -force $drc_report $reports/eco_drc.rpt
} else {
  file delete $reports/eco_drc.rpt
}
file copy -force $antenna_report $reports/eco_antennas.txt

# Databases, DEF and netlist
write_db $out/eco.odb
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v

# The last round's extraction is the final one
set base [string range $::spef_max 0 end-[string length _max.spef]]
foreach suffix {"" _max _min} {
  file copy -force $base$suffix.spef $out/final$suffix.spef
}
summary $reports/eco_summary.txt
set file [open $reports/eco_summary.txt a]
puts $file "router markers [markers $drc_report]"
close $file
report_design_area >> $reports/eco_summary.txt
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
