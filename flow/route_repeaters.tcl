# Repeaters along the global router's own routes.
#
# The channels and the west street are full: at r19's global route
# Metal2, Metal4 and TopMetal1 are used to 13-15 of 15, 13-15 of 15 and
# 2-3 of 3 tracks a gcell across the street, and Metal3 to 15-17 of 17 in
# the bottom channel (runs/r21.rst). The router meets that demand with no
# overflow by taking some nets round any free room, down to the gap
# between the core and the pad ring (x = 360 um): 379 nets run 3 to 5.7 mm
# for a 1 to 1.4 mm span. repair_design buffers a net along its Steiner
# tree, not along its route, so its repeaters fall on the banks or far
# from the wire, and the slew and capacitance misses stay.
#
# route_repeaters walks each long net's guides as a tree from its driver
# and puts a buffer where the wire below a point of the tree has grown to
# SPAN um, on a row at that point, driving the loads below it, and one at
# each end of a stretch that leaves the rows (a bank crossing), where at
# least EDGE um of wire lies below. The new
# nets are short pieces of the old route, so the incremental route lays
# them where the old wire lay. Nets whose guides are under MIN um of
# wire, clock nets, nets with a port, nets that a tie cell drives and
# nets marked dont_touch are left as they are. Returns the count of nets
# and buffers. Run inside global_route -start_incremental and
# -end_incremental; the new cells need a legalization after it.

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
    set root_cell [proc_pin_cell $driver $gcell $cells]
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
      set cell [proc_pin_cell $load $gcell $parent]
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
        dict set places $cell [proc_row_place $rows $cell $gcell $cell_w]
      }
      set place [dict get $places $cell]
      set up [dict get $parent $cell]
      if {$up ne "" && ![dict exists $places $up]} {
        dict set places $up [proc_row_place $rows $up $gcell $cell_w]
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
proc proc_pin_cell {iterm gcell cells} {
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
proc proc_row_place {rows cell gcell width} {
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
