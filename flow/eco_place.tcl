# ECO on the routed database, first part: clock, electrical and timing
# repair on extracted wires. The touched nets lose their wires;
# eco_route.tcl routes them.
#
# ECO_IN names the database to start from (the routed one by default), so
# that a second round can start from the first one's result.
set out $::env(FLOW_OUT)
set reports $out/reports
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$out/route.odb"}]
read_db $eco_in
source flow/setup.tcl
# The ECO runs alone; pinned, like every stage, so that it repeats exactly
set_thread_count 12
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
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

# Extracted wires, read into each corner as the sign-off reads them: its
# slow corner takes the extraction's capacitance times 1.12 and its fast
# corner times 0.88. On r3 the flow read -4.145 ns on nominal wires where
# the sign-off read -5.610 ns.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/eco_before_max.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $out/eco_before_min.spef
read_spef -corner slow $out/eco_before_max.spef
read_spef -corner fast $out/eco_before_min.spef
summary $reports/eco_before.txt
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/eco_before_setup.txt
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 3 > $reports/eco_before_hold_slow.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/eco_before_hold_fast.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.txt

# Connectivity and cell places before the ECO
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
remove_fillers
set nets_before [connectivity]
set places_before [places]

source flow/clock_fix.tcl

# Antenna diodes on clock nets: the far leaves' nets carried up to 36 each.
# The clock nets are short once their leaves move, and the antenna repair
# after routing adds what is still needed.
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "ECO: $diodes antenna diodes removed from clock nets"
# The antenna repair names its diodes ANTENNA_1, ANTENNA_2 and so on from
# the first free number, and does not check the names after it: with gaps
# left by the removal above, its next diode took a name already in use,
# got no instance, and the repair crashed (signal 11 in setDiodeLoc) on r2's
# ECO. The diodes that stay are renamed out of that series.
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    $inst rename ANTENNA_kept_$number
    incr renamed
  }
}
puts "ECO: $renamed antenna diodes renamed"

puts "ECO: longest clock net before: [longest_clock_net]"
puts "ECO: [relocate_far_leaves 150] clock leaves moved to their registers"
puts "ECO: [remove_idle_tree_buffers] idle clock buffers removed"
puts "ECO: [split_clock_fanout] clock buffers for fanout"
puts "ECO: [port_register_skew] clock cells retapped for port registers"
puts "ECO: [test_leg_delay] delay cells on the test legs of the clock muxes"
puts "ECO: longest clock net after: [longest_clock_net]"

# Hold delay cells on paths that now miss setup. In r2 the repair at
# global route had strung them on paths whose capture clock came 1.2 ns
# late through a far leaf; with the leaf moved they only cost setup. The
# hold repair below puts back what hold still needs.
set hold_cells {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/X] slack_max]
  if {$slack < 0.1} {
    lappend hold_cells [$inst getName]
  }
}
puts "ECO: [llength $hold_cells] hold delay cells on paths under 0.1 ns of setup slack"
# By hand: remove_buffers stopped the incremental global router
# (GRT-0703)
foreach name $hold_cells {
  set inst [$block findInst $name]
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
}

# Port budgets follow the mean register arrival: read the SDC again
read_sdc $::env(FLOW_SDC)

# The repair runs on the extracted wires, so that it sees the wires the
# router made. A net that the repair makes has no parasitics until it is
# routed (EST-0027): on r2 the repair then left a sg13g2_buf_1 on a wire of
# several hundred um. The repair on estimated wires that replaced it there
# missed the long wires of the routed chip (r2's ECO: -7.252 ns). The
# repair on the router's wires in eco_route.tcl now catches new nets of
# that kind before detailed routing.

# Repair. Slew and capacitance first, then setup and hold. The margins
# cover nets whose wires the repair changes, which it estimates.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
repair_timing -hold -hold_margin 0.08

# Removal: asynchronous resets from a port (spi_cs_n at frame_active in
# r2) are not taken by the hold repair. A delay cell at the pin.
set removal 0
foreach path [sta::find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set pin [$path pin]
  set slack [expr {[$path slack] * 1e9}]
  if {$slack >= 0.05 || ![string match */RESET_B [get_full_name $pin]]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name eco_removal_$removal -net_name eco_removal_net_$removal
  puts "ECO: delay cell at [get_full_name $pin], removal slack [format %.3f $slack] ns"
  incr removal
}

detailed_placement -max_displacement {500 100}
check_placement -verbose
summary $reports/eco_placed.txt
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/eco_placed_setup.txt
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 3 > $reports/eco_placed_hold_slow.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/eco_placed_hold_fast.txt

# Nets whose pins changed, or whose cells moved or changed, lose their
# wires, so that the router takes them again from fresh guides.
set nets_after [connectivity]
set places_after [places]
set changed {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set changed $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO: [dict size $changed] cells new, moved or changed; $touched nets to route again"
write_db $out/eco_placed.odb

