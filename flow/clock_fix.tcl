# Clock tree fixes after the tree is built, with parasitics loaded

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Roots that the tree builder left over the fanout limit of 8 (the gated
# threshold clock and the SPI clock mux each had one buffer for every sink)
# get a buffer for each group of eight sinks, grouped along x.
proc split_clock_fanout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= 8} {
      continue
    }
    set source [$driver getInst]
    if {![string match clkbuf_* [$source getName]] && ![string match *gcp* [[$source getMaster] getName]]} {
      continue
    }
    set ordered [lsort -real -index 0 [lmap iterm $loads {list [lindex [center_of [$iterm getInst]] 0] $iterm}]]
    set groups [expr {([llength $ordered] + 7) / 8}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set start 0} {$start < [llength $ordered]} {incr start $size} {
      set group [lmap entry [lrange $ordered $start [expr {$start + $size - 1}]] {lindex $entry 1}]
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [center_of [$iterm getInst]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
      }
      set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
        -load_pins [lmap iterm $group {pin_of $iterm}] -location $location \
        -buffer_name clk_split_$split -net_name clk_split_net_$split
      incr split
    }
    puts "clock fanout: [$net getName] had [llength $loads] loads, now $groups buffers"
  }
  return $split
}

# Clock tree nets below clk_core, with loads, place and driver arrival
proc tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [center_of $inst] x y
    lappend nets [list $output [expr {[llength [$output getITerms]] - 1}] $x $y \
      [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
  }
  return $nets
}

# The input of a clock cell moves to the tree net nearest it whose arrival
# is earlier by about the given shift.
proc tap_earlier {cell shift} {
  set input [$cell findITerm A]
  set now [get_property [get_pins [$cell getName]/A] arrival_max_rise]
  set target [expr {$now - $shift}]
  lassign [center_of $cell] x y
  set best {}
  foreach window {0.15 0.3 0.6} {
    foreach candidate [tree_nets] {
      lassign $candidate net loads tap_x tap_y arrival
      if {$loads >= 8 || $arrival > $target + 0.05 || $arrival < $target - $window} {
        continue
      }
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {[llength $best]} {
      break
    }
  }
  if {![llength $best]} {
    puts "no tree net for [$cell getName] at [format %.3f $target] ns"
    return 0
  }
  $input disconnect
  $input connect [lindex $best 0]
  return 1
}

# Registers on port paths of clk_core that sit more than 0.25 ns off the
# mean clock arrival. Where a clock cell drives only such registers, it is
# tapped earlier or later on the tree. The falling-edge display registers
# count from the falling edge.
proc port_register_skew {} {
  set block [ord::get_db_block]
  set half [expr {[get_property [get_clocks clk_core] period] / 2}]
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE" || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {$clocks ne "clk_core"} {
      continue
    }
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clk_core mean register arrival %.3f ns" $mean]

  set registers {}
  foreach pin [concat [get_fanin -to [get_ports {disp_* irq}] -startpoints_only -flat] \
                 [get_fanout -from [get_ports {vid_data* vid_valid vid_spoke_start spi_mosi spi_cs_n}] -endpoints_only -flat]] {
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq "NULL" || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {$clocks ne "clk_core"} {
      continue
    }
    dict set registers [$inst getName] $inst
  }
  set moved 0
  set drivers {}
  dict for {name inst} $registers {
    set clock_net [[$inst findITerm CLK] getNet]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set driver [$clock_net getFirstOutput]
    set cell [$driver getInst]
    if {[string match sg13g2_inv* [[$cell getMaster] getName]]} {
      set arrival [expr {$arrival - $half}]
    }
    dict lappend drivers [$cell getName] [list $name [expr {$arrival - $mean}]]
  }
  dict for {cell_name entries} $drivers {
    set cell [$block findInst $cell_name]
    set offsets [lmap entry $entries {lindex $entry 1}]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set sinks [expr {[llength [[[$cell findITerm [expr {[string match sg13g2_inv* [[$cell getMaster] getName]] ? "Y" : "X"}]] getNet] getITerms]] - 1}]
    puts [format "port registers on %s: %d of %d sinks, %+.3f ns from the mean" $cell_name [llength $entries] $sinks $offset]
    if {abs($offset) <= 0.25 || [llength $entries] < $sinks} {
      continue
    }
    if {$offset > 0} {
      incr moved [tap_earlier $cell $offset]
    } else {
      puts "  $cell_name is early; left as it is"
    }
  }
  return $moved
}

# The cell that starts a register's clock: a pad, a clock mux or a divider,
# found by walking up through buffers, inverters and clock gates
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match *gcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [$cell getName]
    }
  }
}

proc mean_arrival_of {registers} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# In shift the video and SPI trees hang on clk_core behind their clock
# muxes, and run about 2 ns ahead of the core tree. Delay cells on each
# mux's clk_core input bring them within 0.25 ns of the core registers'
# mean, which touches the shift mode alone.
proc test_leg_delay {} {
  set block [ord::get_db_block]
  set_case_analysis 1 [get_ports test_mode]
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE" || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    dict lappend groups [clock_source [[$inst findITerm CLK] getNet]] [$inst getName]
  }
  set core [mean_arrival_of [dict get $groups u_pad_clk_core]]
  set inserted 0
  foreach mux {u_core.u_vid_clk_mux.u_mux u_core.u_spi_clk_mux.u_mux} {
    if {![dict exists $groups $mux]} {
      puts "no registers behind $mux"
      continue
    }
    set registers [dict get $groups $mux]
    set gap [expr {$core - [mean_arrival_of $registers]}]
    puts [format "%s: %d registers %.3f ns ahead of the core mean in shift" $mux [llength $registers] $gap]
    for {set step 0} {$step < 8 && $gap > 0.25} {incr step} {
      set pin [get_pins $mux/A1]
      set name clk_test_leg_[string map {u_core. "" .u_mux ""} $mux]_$step
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name $name -net_name ${name}_net
      set gap [expr {$core - [mean_arrival_of $registers]}]
      incr inserted
    }
    puts [format "%s: %.3f ns after %d delay cells" $mux $gap $inserted]
  }
  unset_case_analysis [get_ports test_mode]
  return $inserted
}

# A clock buffer of the register tree: the tree builder's, a split, or a
# skew delay cell
proc is_tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match clk_split_* $name] || [string match clk_skew_delay_* $name]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The row point nearest (x, y) that holds the cell, in database units
proc row_point_near {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set cx [expr {max([$box xMin], min([$box xMax] - $width, round($x - $width / 2.0)))}]
    set cost [expr {abs($cx + $width / 2.0 - $x) + abs([$box yMin] - $y)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $cx [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}

# Leaf buffers of the register tree far from their registers. In r2 the
# leaves of bank 5's and bank 6's logic sat at the west end of the channel
# between the two banks, or in the channel south of bank 4, up to 1.4 mm
# from their registers: their nets reached 983 fF and 2.4 ns of slew. Each
# such leaf moves to its registers' centre. Where its driver is then over
# 600 um away, it is tapped on the nearest tree net that drives buffers,
# has room for one more load and arrives within 0.4 ns before to 0.1 ns
# after its present driver. The leaf's output moves to a new net, so that
# no stale parasitics stay on it. Returns the leaves moved.
proc relocate_far_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set far {}
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set loads [loads_of $net]
    if {![llength $loads]} {
      continue
    }
    set leaf 1
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      set master [[$load getInst] getMaster]
      if {![$master isSequential] && ![string match sg13g2_inv_* [$master getName]]} {
        set leaf 0
        break
      }
      lassign [center_of [$load getInst]] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    if {!$leaf} {
      continue
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    lassign [center_of $inst] x y
    if {abs($cx - $x) + abs($cy - $y) > $limit} {
      lappend far [list $inst $cx $cy]
    }
  }
  # Tap candidates: tree nets that drive other tree buffers
  set taps {}
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set drives_buffers 0
    foreach load [loads_of $net] {
      if {[is_tree_buffer [$load getInst]]} {
        set drives_buffers 1
      }
    }
    if {!$drives_buffers} {
      continue
    }
    lassign [center_of $inst] x y
    lappend taps [list $net [llength [loads_of $net]] $x $y \
      [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
  }
  set added {}
  set moved 0
  foreach entry $far {
    lassign $entry inst cx cy
    set name [$inst getName]
    set input [$inst findITerm A]
    set arrival [get_property [get_pins $name/A] arrival_max_rise]
    lassign [center_of $inst] ox oy
    $inst setLocation {*}[row_point_near $inst $cx $cy]
    set driver [[$input getNet] getFirstOutput]
    set note ""
    if {$driver ne "NULL"} {
      lassign [center_of [$driver getInst]] dx dy
      if {abs($dx - $cx) + abs($dy - $cy) > 600 * $dbu} {
        set best {}
        foreach window {0.4 0.8 1.6} {
          foreach tap $taps {
            lassign $tap net loads tx ty tap_arrival
            set extra [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
            if {$loads + $extra >= 8 || $tap_arrival > $arrival + 0.1 || $tap_arrival < $arrival - $window} {
              continue
            }
            set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
            if {![llength $best] || $distance < [lindex $best 1]} {
              set best [list $net $distance]
            }
          }
          if {[llength $best]} {
            break
          }
        }
        if {[llength $best]} {
          lassign $best net distance
          $input disconnect
          $input connect $net
          dict incr added [$net getName]
          set note [format ", tapped on %s %.0f um away" [$net getName] [expr {$distance / $dbu}]]
        }
      }
    }
    # The output onto a new net
    set old [output_net $inst]
    set new [odb::dbNet_create $block [$old getName]_eco]
    $new setSigType CLOCK
    foreach iterm [$old getITerms] {
      $iterm disconnect
      $iterm connect $new
    }
    odb::dbNet_destroy $old
    puts [format "clock leaf %s moved %.0f um to its registers%s" $name \
      [expr {(abs($cx - $ox) + abs($cy - $oy)) / $dbu}] $note]
    incr moved
  }
  return $moved
}

# Tree buffers left without loads, and then their drivers, are removed
proc remove_idle_tree_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_tree_buffer $inst]} {
        continue
      }
      set net [output_net $inst]
      if {$net ne "NULL" && [llength [loads_of $net]]} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# The longest distance from a clock tree cell to one of its loads, in um
proc longest_clock_net {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set longest {0 none}
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    lassign [center_of $inst] x y
    foreach load [loads_of $net] {
      lassign [center_of [$load getInst]] lx ly
      set distance [expr {(abs($lx - $x) + abs($ly - $y)) / $dbu}]
      if {$distance > [lindex $longest 0]} {
        set longest [list $distance [$net getName]]
      }
    }
  }
  return $longest
}

# Register tree skew. The tree builder balances its tree on the cells'
# first places; putting its buffers on rows and the leaf moves then change
# its wires by region. On r4's tree, after those steps, the leaves' mean
# register arrival ran from 3.85 ns in the west arm to 4.8 ns in the east
# end of the south half (p5 3.83, p95 4.85 ns at the slow corner), and a
# register in the channel between banks 5 and 6 could launch 1.17 ns before
# its neighbour captured. Each subtree that arrives early by more than the
# threshold gets delay in front of its top buffer, the highest such buffer
# first, so that whole regions move with one chain. One cell per subtree
# and pass; the arrivals are estimated again after each pass. Returns the
# cells put in.
proc register_arrival {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
    return ""
  }
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc subtree_latest {root_net} {
  # Nets of the tree in breadth-first order, then the latest register
  # arrival below each, from the leaves up
  set order {}
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend order $net
      foreach load [loads_of $net] {
        if {[is_tree_buffer [$load getInst]]} {
          set output [output_net [$load getInst]]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  set latest {}
  foreach net [lreverse $order] {
    set worst ""
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_tree_buffer $inst]} {
        set output [output_net $inst]
        if {$output ne "NULL" && [dict exists $latest [$output getName]]} {
          set value [dict get $latest [$output getName]]
        } else {
          continue
        }
      } else {
        set value [register_arrival $load]
        # Registers on the falling edge arrive half a period later; they
        # are not balanced against the rest
        if {$value eq "" || $value > 8.0} {
          continue
        }
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    if {$worst ne ""} {
      dict set latest [$net getName] $worst
    }
  }
  return [list $order $latest]
}

proc insert_clock_delay {inst cell index} {
  # A delay cell in front of the input of a tree buffer, at its place
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_skew_delay_$index]
  set delayed [odb::dbNet_create $block clk_skew_net_$index]
  $delayed setSigType CLOCK
  set input [$inst findITerm A]
  set feed [$input getNet]
  $input disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $delayed
  $input connect $delayed
  set box [$inst getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  return $delay
}

proc balance_register_tree {root_net threshold passes} {
  # Delay of each cell at the slow corner, first guesses on the high side,
  # so that a chain falls short rather than overshoots. After each pass
  # the guesses are scaled by what the chains added at their buffers'
  # outputs against what was guessed: a small cell in front of a large
  # tree buffer also slows that buffer. Buffers are used where they
  # suffice, as they follow the tree's buffers across the corners more
  # closely than the delay cells do (on r4's tree sg13g2_buf_2 took 0.15 ns
  # slow and 0.06 ns fast, sg13g2_dlygate4sd1_1 0.23 and 0.09).
  set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set guess [dict create sg13g2_dlygate4sd3_1 0.9 sg13g2_dlygate4sd1_1 0.45 sg13g2_buf_2 0.25]
  set inserted {}
  # The target stays the latest subtree of the first pass, so that an
  # overshoot is not passed on to the rest of the tree
  lassign [subtree_latest $root_net] order latest
  set target [dict get $latest [$root_net getName]]
  for {set pass 0} {$pass < $passes} {incr pass} {
    # Top down: each buffer whose subtree, with the delay put in above it
    # in this pass, is early by more than the threshold gets a chain
    set stack [list [list $root_net 0.0]]
    set chains {}
    set added 0
    set worst 0.0
    while {[llength $stack]} {
      lassign [lindex $stack end] net above
      set stack [lrange $stack 0 end-1]
      foreach load [loads_of $net] {
        set inst [$load getInst]
        if {![is_tree_buffer $inst]} {
          continue
        }
        set output [output_net $inst]
        if {$output eq "NULL" || ![dict exists $latest [$output getName]]} {
          continue
        }
        set need [expr {$target - [dict get $latest [$output getName]] - $above}]
        set worst [expr {max($worst, $need)}]
        set put 0.0
        if {$need > $threshold} {
          foreach cell $cells {
            while {$need - $put >= [dict get $guess $cell]} {
              lappend inserted [insert_clock_delay $inst $cell [llength $inserted]]
              set put [expr {$put + [dict get $guess $cell]}]
              incr added
            }
          }
          # Under the smallest cell's delay: one more of it when that
          # comes nearer
          set small [dict get $guess sg13g2_buf_2]
          if {$need - $put > $small / 2 && $need - $put > $threshold} {
            lappend inserted [insert_clock_delay $inst sg13g2_buf_2 [llength $inserted]]
            set put [expr {$put + $small}]
            incr added
          }
          if {$put > 0} {
            lappend chains [list [$output getName] [expr {$above + $put}]]
          }
        }
        lappend stack [list $output [expr {$above + $put}]]
      }
    }
    puts [format "clock skew pass %d: target %.3f ns, earliest subtree %.3f ns early, %d chains, %d cells, %d in all" \
      $pass $target $worst [llength $chains] $added [llength $inserted]]
    if {!$added} {
      break
    }
    estimate_parasitics -placement
    lassign [subtree_latest $root_net] order moved
    set guessed 0.0
    set got 0.0
    foreach chain $chains {
      lassign $chain name shift
      set got [expr {$got + [dict get $moved $name] - [dict get $latest $name]}]
      set guessed [expr {$guessed + $shift}]
    }
    set latest $moved
    set ratio [expr {min(1.5, max(0.7, $got / $guessed))}]
    dict for {name delay} $guess {
      dict set guess $name [expr {$delay * $ratio}]
    }
    puts [format "  chains added %.3f ns where %.3f ns was guessed; guesses now %s" $got $guessed \
      [join [lmap {name delay} $guess {format "%s %.3f" $name $delay}] ", "]]
  }
  return [llength $inserted]
}

# Spread of the register clock arrivals below a tree net, slow (latest)
# and fast (earliest), for the log
proc register_spread {root} {
  set slow {}
  set fast {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[is_tree_buffer $inst]} {
          set output [output_net $inst]
          if {$output ne "NULL"} {
            lappend next $output
          }
          continue
        }
        set arrival [register_arrival $load]
        if {$arrival eq "" || $arrival > 8.0} {
          continue
        }
        lappend slow $arrival
        lappend fast [get_property [pin_of $load] arrival_min_rise]
      }
    }
    set frontier $next
  }
  set text {}
  foreach kind {slow fast} {
    set values [lsort -real [set $kind]]
    set count [llength $values]
    lappend text [format "%s min %.3f p1 %.3f p50 %.3f p99 %.3f max %.3f" $kind [lindex $values 0] \
      [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count / 2}]] \
      [lindex $values [expr {$count * 99 / 100}]] [lindex $values end]]
  }
  return "[llength $slow] registers, [join $text {; }] ns"
}
