# Clock trees, SRAM clock advance, and timing repair at both corners
set out $::env(FLOW_OUT)
set reports $out/reports
read_db $out/place.odb
source flow/setup.tcl
set_dont_use $dont_use_cells
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set clock_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]

# SRAM clock pins on clk_core, taken off the net. They are fed by a tree
# of their own once the register tree is built, because the tree builder
# would balance them with the registers and they must run 1.0 to 1.2 ns
# early to cover their input hold (design review DR-9).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {[AB]_CLK} $pin] && [$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend srams [list $inst $iterm [string index $pin 0]]
    }
  }
}
puts "SRAM clock pins on clk_core: [llength $srams]"

# Register trees. The Liberty fanout limit of 8 holds on clock nets too.
repair_clock_inverters
set cts_args {-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -root_buf sg13g2_buf_16 -apply_ndr none -repair_clock_nets}
clock_tree_synthesis {*}$cts_args

# SRAM tree, from a buffer at the clock pad
set pad_box [[$block findInst u_pad_clk_core] getBBox]
set root_x [expr {[$pad_box xMax] + 20000}]
set root_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_sram_root]
set sram_net [odb::dbNet_create $block clk_sram]
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm X] connect $sram_net
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED
foreach sram $srams {
  [lindex $sram 1] connect $sram_net
}
clock_tree_synthesis {*}$cts_args -clk_nets clk_sram

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Registers that drive or capture an SRAM port, through buffers
proc sram_registers {sram port} {
  set registers {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ${port}_* $pin] || [string match *CLK $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    set forward [expr {[$iterm getIoType] eq "OUTPUT"}]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set is_output [$other isOutputSignal]
          if {$forward == $is_output} {
            continue
          }
          set cell [$other getInst]
          set master [$cell getMaster]
          if {[$master isSequential] && [$master getType] eq "CORE"} {
            dict set registers [$cell getName] 1
          } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            set pin_name [expr {$forward ? "X" : "A"}]
            if {[string match sg13g2_inv_* [$master getName]]} {
              set pin_name [expr {$forward ? "Y" : "A"}]
            }
            lappend next [[$cell findITerm $pin_name] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $registers]
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

proc sram_arrival {sram port} {
  return [get_property [get_pins [$sram getName]/${port}_CLK] arrival_max_rise]
}

set partners {}
foreach sram $srams {
  lassign $sram inst iterm port
  set registers [sram_registers $inst $port]
  if {![llength $registers]} {
    error "no registers found at the ports of [$inst getName]"
  }
  dict set partners [$inst getName] $registers
}

proc advances {} {
  global srams partners
  set result {}
  foreach sram $srams {
    lassign $sram inst iterm port
    set registers [dict get $partners [$inst getName]]
    dict set result [$inst getName] [expr {[mean_arrival $registers] - [sram_arrival $inst $port]}]
  }
  return $result
}

# Advance. The target is 1.1 ns at the slow corner. Where the register tree
# is too short for that, the whole register tree is delayed at its root,
# which leaves every other timing relation inside clk_core as it was. Then
# each SRAM that is still too early gets delay cells at its pin. Each delay
# cell starts as the longest and is swapped for shorter ones while the
# advance falls below the window.
set target 1.1
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

proc fit_delay {name measure} {
  global delay_cells target
  foreach cell $delay_cells {
    replace_cell $name $cell
    estimate_parasitics -placement
    set advance [{*}$measure]
    if {$advance >= $target - 0.1} {
      break
    }
  }
  return $advance
}

proc least_advance {} {
  return [tcl::mathfunc::min {*}[dict values [advances]]]
}

set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $sram_root} {
    lappend root_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set least [least_advance]
set root_delays 0
while {$least < $target - 0.1 && $root_delays < 16} {
  incr root_delays
  set name clk_core_delay_$root_delays
  insert_buffer -net [$clock_net getName] -load_pins [get_pins $root_loads] -buffer_cell [lindex $delay_cells 0] \
    -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0 + 4 * $root_delays}]] \
    -buffer_name $name -net_name clk_core_delayed
  set root_loads [list $name/A]
  set least [fit_delay $name least_advance]
  puts "register tree delayed by $root_delays cells: least advance [format %.3f $least] ns"
}

proc sram_advance {name} {
  return [dict get [advances] $name]
}

foreach sram $srams {
  lassign $sram inst iterm port
  set name [$inst getName]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  for {set step 0} {$step < 8 && [sram_advance $name] > $target + 0.1} {incr step} {
    set delay clk_sram_delay_[$inst getId]_$step
    insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $name/${port}_CLK] \
      -buffer_cell [lindex $delay_cells 0] -location [list $x $y] -buffer_name $delay -net_name clk_sram_[$inst getId]
    fit_delay $delay [list sram_advance $name]
  }
}

# Placement of the new clock cells, then setup and hold at both corners.
# The hold margin covers the gap between estimated and extracted wires.
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set report [open $reports/cts_clock.txt w]
puts $report "register tree root delay cells: $root_delays"
puts $report [format "%-32s %8s %8s %8s" SRAM clock_ns registers_ns advance_ns]
dict for {name advance} [advances] {
  set port [lindex [lsearch -inline -index 0 -exact [lmap sram $srams {list [[lindex $sram 0] getName] [lindex $sram 2]}] $name] 1]
  set arrival [get_property [get_pins $name/${port}_CLK] arrival_max_rise]
  puts $report [format "%-32s %8.3f %8.3f %8.3f" $name $arrival [expr {$arrival + $advance}] $advance]
}
set latencies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE" || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set clock clk_core
  foreach name {vid_clk spi_sck} {
    if {$name in $clocks} {
      set clock $name
    }
  }
  dict lappend latencies $clock [get_property $pin arrival_max_rise]
}
dict for {clock arrivals} $latencies {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-8s registers %6d latency min %.3f mean %.3f max %.3f ns" $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
close $report
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/cts_hold.txt
report_worst_slack -max -digits 3 > $reports/cts_summary.txt
report_tns -digits 3 >> $reports/cts_summary.txt
report_worst_slack -min -digits 3 >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt

write_db $out/cts.odb
