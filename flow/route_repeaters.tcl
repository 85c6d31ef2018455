# Repeaters along the global router's own routes

# Buffers every SPAN um down each long net's guide tree, and at each end
# of a stretch off the rows (a bank crossing) with EDGE um below it.
# repair_design buffers along the Steiner tree instead, which on a
# detoured net puts the buffers on the banks or away from the wire. Run
# between global_route -start_incremental and -end_incremental, and
# legalize afterwards. Returns nets, buffers and nets skipped.
proc route_repeaters {min_um span_um master_name {edge_um 150}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gcell [expr {int(7.2 * $dbu)}]
  set step_um 7.2
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "route_repeaters: no master $master_name"
  }
  set cell_w [$master getWidth]

  # Row spans by gcell row: {xMin xMax yMin orient}
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set gy [expr {[$box yMin] / $gcell}]} {$gy <= ([$box yMax] - 1) / $gcell} {incr gy} {
      dict lappend rows $gy [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [$row getSite]]
    }
  }
  if {![dict size $rows]} {
    error "route_repeaters: the block has no rows"
  }

  set nets 0
  set buffers 0
  set skipped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] < 2} {
      continue
    }
    set length 0
    foreach guide $guides {
      set box [$guide getBox]
      set long [expr {max([$box dx], [$box dy])}]
      if {$long > $gcell} {
        incr length [expr {$long - $gcell}]
      }
    }
    if {$length < $min_um * $dbu} {
      continue
    }
    set name [$net getName]
    if {[string match clk* $name] || [string match *clk* $name]} {
      continue
    }
    # Driver, loads, and clock pins
    set driver ""
    set loads {}
    set skip 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK"} {
        set skip 1
        break
      }
      if {[$iterm isOutputSignal]} {
        if {$driver ne ""} {
          set skip 1
          break
        }
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      } else {
        set skip 1
        break
      }
    }
    if {$skip || $driver eq "" || ![llength $loads]
        || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }

    # The gcells that the guides cover
    set cells {}
    foreach guide $guides {
      set box [$guide getBox]
      for {set gx [expr {[$box xMin] / $gcell}]} {$gx <= ([$box xMax] - 1) / $gcell} {incr gx} {
        for {set gy [expr {[$box yMin] / $gcell}]} {$gy <= ([$box yMax] - 1) / $gcell} {incr gy} {
          dict set cells "$gx $gy" 1
        }
      }
    }
    set root_cell [pin_gcell $driver $gcell $cells]
    if {$root_cell eq ""} {
      incr skipped
      continue
    }
    # Breadth-first tree from the driver over the guides' gcells
    set parent [dict create $root_cell ""]
    set order [list $root_cell]
    for {set i 0} {$i < [llength $order]} {incr i} {
      set here [lindex $order $i]
      lassign $here gx gy
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set there "[expr {$gx + $dx}] [expr {$gy + $dy}]"
        if {![dict exists $cells $there] || [dict exists $parent $there]} {
          continue
        }
        dict set parent $there $here
        lappend order $there
      }
    }
    # Loads by gcell; every load must be reached
    set at {}
    foreach load $loads {
      set cell [pin_gcell $load $gcell $parent]
      if {$cell eq ""} {
        set skip 1
        break
      }
      dict lappend at $cell $load
    }
    if {$skip} {
      incr skipped
      continue
    }
    # The tree that reaches the loads
    set needed {}
    dict for {cell _} $at {
      while {$cell ne "" && ![dict exists $needed $cell]} {
        dict set needed $cell 1
        set cell [dict get $parent $cell]
      }
    }
    # From the leaves up: wire below each gcell and the pins it feeds
    set below {}
    set pins {}
    set cuts {}
    set places {}
    set off_rows {}
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      set cell [lindex $order $i]
      if {![dict exists $needed $cell]} {
        continue
      }
      set wire [expr {[dict exists $below $cell] ? [dict get $below $cell] : 0.0}]
      set feed [expr {[dict exists $pins $cell] ? [dict get $pins $cell] : {}}]
      if {[dict exists $at $cell]} {
        lappend feed {*}[dict get $at $cell]
      }
      if {![dict exists $places $cell]} {
        dict set places $cell [row_place $rows $cell $gcell $cell_w]
      }
      set place [dict get $places $cell]
      set up [dict get $parent $cell]
      if {$up ne "" && ![dict exists $places $up]} {
        dict set places $up [row_place $rows $up $gcell $cell_w]
      }
      # A wire that leaves the rows (over a bank) starts and ends at a
      # buffer, so that the crossing is a net of its own between two rows
      set edge [expr {$place ne "" && $wire >= $edge_um
        && ([dict exists $off_rows $cell] || ($up ne "" && [dict get $places $up] eq ""))}]
      if {$cell ne $root_cell && ($wire >= $span_um || $edge)} {
        if {$place ne ""} {
          lappend cuts [list $place $feed]
          set wire 0.0
          set feed [list [list cut [expr {[llength $cuts] - 1}]]]
        }
      }
      if {$up ne "" && $place eq ""} {
        dict set off_rows $up 1
      }
      if {$up ne ""} {
        dict set below $up [expr {([dict exists $below $up] ? [dict get $below $up] : 0.0) + $wire + $step_um}]
        dict set pins $up [concat [expr {[dict exists $pins $up] ? [dict get $pins $up] : {}}] $feed]
      }
    }
    if {![llength $cuts]} {
      continue
    }
    # The buffers, from the leaves up, so that each one's input pin
    # exists when a buffer above takes it
    set made {}
    foreach cut $cuts {
      lassign $cut place feed
      lassign $place x y orient
      set inst [odb::dbInst_create $block $master route_rep_$::route_rep_count]
      set out_net [odb::dbNet_create $block route_rep_net_$::route_rep_count]
      incr ::route_rep_count
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $out_net
      foreach pin $feed {
        if {[lindex $pin 0] eq "cut"} {
          set pin [[lindex $made [lindex $pin 1]] findITerm A]
        }
        $pin disconnect
        $pin connect $out_net
      }
      lappend made $inst
      incr buffers
    }
    incr nets
  }
  return [list $nets $buffers $skipped]
}
set ::route_rep_count 0

# The gcell of an instance pin: that of its centre, or else the nearest
# of those round it, that is a key of CELLS; "" if none is
proc pin_gcell {iterm gcell cells} {
  set box [$iterm getBBox]
  set gx [expr {([$box xMin] + [$box xMax]) / 2 / $gcell}]
  set gy [expr {([$box yMin] + [$box yMax]) / 2 / $gcell}]
  foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
    set cell "[expr {$gx + $dx}] [expr {$gy + $dy}]"
    if {[dict exists $cells $cell]} {
      return $cell
    }
  }
  return ""
}

# A place on a row inside gcell CELL for a cell WIDTH wide: {x y orient},
# or "" where no row lies under the gcell (a macro, the notch)
proc row_place {rows cell gcell width} {
  lassign $cell gx gy
  if {![dict exists $rows $gy]} {
    return ""
  }
  set cx [expr {$gx * $gcell + $gcell / 2}]
  set cy [expr {$gy * $gcell + $gcell / 2}]
  set best ""
  set best_d 0
  foreach span [dict get $rows $gy] {
    lassign $span x0 x1 y0 orient site
    if {$cx - $width < $x0 || $cx + $width > $x1} {
      continue
    }
    set d [expr {abs($y0 - $cy)}]
    if {$best eq "" || $d < $best_d} {
      set site_w [$site getWidth]
      set x [expr {$x0 + (($cx - $x0) / $site_w) * $site_w}]
      set best [list $x $y0 $orient]
      set best_d $d
    }
  }
  return $best
}
