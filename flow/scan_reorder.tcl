# ==============================================================================
# scan_reorder.tcl  Scan chains reordered by clock leaf
# ==============================================================================

# The stitch orders each chain by location before the tree exists, so
# consecutive flops often hang on different clock leaves, and the leaves'
# skew lands on the shift path as hold. Here every chain of the level is
# traced from its ports, its flops are grouped by the net on their clock
# pins, and the chain takes the leaves one after another in a short order
# by location. Chains that pass through a block keep the block's order.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

# Input pin and output net of a cell with one input and one output, such as a
# buffer or delay cell, or an empty list
proc scan_stage {instance} {
  set master [$instance getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach pin [$instance getITerms] {
    if {[$pin isInputSignal]} {
      lappend inputs $pin
    } elseif {[$pin isOutputSignal]} {
      lappend outputs $pin
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    return {}
  }
  return [list [lindex $inputs 0] [[lindex $outputs 0] getNet]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Scan inputs of flops and blocks reached from a net, through such cells
proc scan_loads {net} {
  set found {}
  set work [list $net]
  set seen [dict create]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set instance [$pin getInst]
      set name [[$pin getMTerm] getName]
      if {$name eq "SI" || ([[$instance getMaster] isBlock] && [string match scan_in* $name])} {
        lappend found $pin
      } elseif {![dict exists $seen $instance] && [llength [set stage [scan_stage $instance]]]} {
        dict set seen $instance 1
        lappend work [lindex $stage 1]
      }
    }
  }
  return $found
}

# Whether a net reaches the D pin of a flop through such cells
proc feeds_data {net flop {depth 0}} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[$pin getInst] eq $flop && [[$pin getMTerm] getName] eq "D"} {
      return 1
    }
    set stage [scan_stage [$pin getInst]]
    if {$depth < 4 && [llength $stage] && [feeds_data [lindex $stage 1] $flop [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# The pin that joins the last flop to the output port: the input of the
# buffer that drives the port alone, or else the port itself. Cells between
# it and the old last flop go afterwards, since a buffer placed for the old
# flop would take the wire back across the chain.
proc scan_tail {index last} {
  set port [$::block findBTerm "scan_out\[$index\]"]
  set tail $port
  set net [$port getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {[$driver getInst] eq $last} {
      return $tail
    }
    set stage [scan_stage [$driver getInst]]
    if {![llength $stage]} {
      break
    }
    if {$depth == 0 && [load_count $net] == 1} {
      set tail [lindex $stage 0]
    }
    set net [[lindex $stage 0] getNet]
  }
  error "scan_reorder: chain $index does not end at scan_out\[$index\]"
}

# Cells left without loads go, up to the first net that still has one
proc scan_prune {net} {
  while {$net ne "NULL" && [load_count $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set stage [scan_stage [$driver getInst]]
    if {![llength $stage]} {
      return
    }
    set above [[lindex $stage 0] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $above
  }
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Position in a list of the item whose point lies nearest a given point
proc nearest {point items points} {
  set best 0
  set best_distance 1e30
  for {set position 0} {$position < [llength $items]} {incr position} {
    set length [distance $point [dict get $points [lindex $items $position]]]
    if {$length < $best_distance} {
      set best $position
      set best_distance $length
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Chains of the level
# ------------------------------------------------------------------------------

set indices {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    lappend indices $index
  }
}

set total_flops 0
set total_before 0
set total_after 0
set reordered 0
foreach index [lsort -integer $indices] {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set traced [dict create]
  set net $in_net
  set through_block 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] > 1} {
      error "scan_reorder: chain $index forks at [$net getName]"
    }
    if {![llength $loads]} {
      break
    }
    set flop [[lindex $loads 0] getInst]
    if {[[$flop getMaster] isBlock]} {
      set through_block 1
      break
    }
    if {[dict exists $traced $flop]} {
      error "scan_reorder: chain $index loops at [$flop getName]"
    }
    dict set traced $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$through_block || ![llength $flops]} {
    continue
  }
  set tail [scan_tail $index [lindex $flops end]]

  # Units: a flop, or a synchronizer's two stages in order
  set units {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    if {![regexp {_sync\.stage1\M} [$flop getName]]} {
      lappend units [list $flop]
      continue
    }
    set follower [lindex $flops [expr {$position + 1}]]
    if {$follower eq "" || ![feeds_data [[$flop findITerm QN] getNet] $follower]} {
      error "scan_reorder: chain $index does not follow [$flop getName] by its second stage"
    }
    lappend units [list $flop $follower]
    incr position
  }

  # Units by leaf, and each leaf at the centre of its units
  set leaves [dict create]
  set unit_points [dict create]
  foreach unit $units {
    set points [lmap flop $unit {centre [$flop getBBox]}]
    set x [expr {([lindex $points 0 0] + [lindex $points end 0]) / 2}]
    set y [expr {([lindex $points 0 1] + [lindex $points end 1]) / 2}]
    dict set unit_points $unit [list $x $y]
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set leaf_points [dict create]
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      lassign [dict get $unit_points $unit] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set leaf_points $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # Leaves by nearest neighbour from the input pin
  set start [centre [[$block findBTerm "scan_in\[$index\]"] getBBox]]
  set finish [centre [[$block findBTerm "scan_out\[$index\]"] getBBox]]
  set open [dict keys $leaves]
  set route {}
  set here $start
  while {[llength $open]} {
    set best [nearest $here $open $leaf_points]
    lappend route [lindex $open $best]
    set here [dict get $leaf_points [lindex $open $best]]
    set open [lreplace $open $best $best]
  }

  # Segments reversed while that shortens the path to the output pin
  set points [concat [list $start] [lmap leaf $route {dict get $leaf_points $leaf}] [list $finish]]
  set count [llength $route]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set first 1} {$first < $count} {incr first} {
      for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
        set entry [lindex $points [expr {$first - 1}]]
        set exit [lindex $points [expr {$last + 1}]]
        set gain [expr {[distance $entry [lindex $points $first]] + [distance [lindex $points $last] $exit]
                        - [distance $entry [lindex $points $last]] - [distance [lindex $points $first] $exit]}]
        if {$gain > 0} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set route [lreplace $route [expr {$first - 1}] [expr {$last - 1}] \
            {*}[lreverse [lrange $route [expr {$first - 1}] [expr {$last - 1}]]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }

  # Units within a leaf by nearest neighbour. In the last leaf the unit
  # nearest the output pin is kept for the end.
  set order {}
  set here $start
  foreach leaf $route {
    set open [dict get $leaves $leaf]
    set closing {}
    if {$leaf eq [lindex $route end] && [llength $open] > 1} {
      set best [nearest $finish $open $unit_points]
      set closing [lindex $open $best]
      set open [lreplace $open $best $best]
    }
    while {[llength $open]} {
      set best [nearest $here $open $unit_points]
      set unit [lindex $open $best]
      lappend order {*}$unit
      set here [dict get $unit_points $unit]
      set open [lreplace $open $best $best]
    }
    lappend order {*}$closing
  }
  if {[llength $order] != [llength $flops]} {
    error "scan_reorder: chain $index has [llength $order] flops after the reorder, [llength $flops] before"
  }

  # Scan inputs onto their new predecessors. The new first flop takes the
  # net of the old first one, which is the bare port buffer's output where
  # the port has one, not the port's own net.
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set predecessor [dict create]
  set previous port
  foreach flop $flops {
    dict set predecessor $flop $previous
    set previous $flop
  }
  set previous port
  set moved 0
  foreach flop $order {
    if {[dict get $predecessor $flop] ne $previous} {
      set scan_input [$flop findITerm SI]
      set old_net [$scan_input getNet]
      $scan_input disconnect
      if {$previous eq "port"} {
        $scan_input connect $head_net
      } else {
        $scan_input connect [[$previous findITerm QN] getNet]
      }
      scan_prune $old_net
      incr moved
    }
    set previous $flop
  }

  # Output port onto the new last flop
  if {[lindex $order end] ne [lindex $flops end]} {
    set old_net [$tail getNet]
    $tail disconnect
    $tail connect [[[lindex $order end] findITerm QN] getNet]
    scan_prune $old_net
  }

  set before [leaf_changes $flops]
  set after [leaf_changes $order]
  puts [format "scan_reorder: chain %2d  %5d flops  %4d leaves  %5d leaf changes before, %4d after, %5d scan inputs moved" \
    $index [llength $order] [dict size $leaves] $before $after $moved]
  incr total_flops [llength $order]
  incr total_before $before
  incr total_after $after
  incr reordered
}
puts "scan_reorder: $reordered chains, $total_flops flops, $total_before leaf changes before, $total_after after"

estimate_parasitics -placement
