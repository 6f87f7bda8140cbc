# ==============================================================================
# cts_hpe.tcl  Top level's own steps around the clock tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

# Hold repair takes the two smallest HB delay cells only. HB4xp67 gives 40 ps
# at the fast corner but 219 ps at the slow one, and on the AXI4 ready inputs
# it turned 18 ps of missing hold into 150 ps of missing setup.
set hold_cells {HB1xp67* HB2xp67*}

# ------------------------------------------------------------------------------
# Tree wires
# ------------------------------------------------------------------------------

# The builder's upper buffers drove leaves up to 107 um away beside the gather
# row, and those wires read 1.6 times their estimate at global route (X6).
# Repeaters every 40 um brought the groups' 10th to 90th percentile from 102
# to 67 ps at global route; every 25 um added 129 repeaters and spread them
# again.
set clock_wire_length 40

# ------------------------------------------------------------------------------
# Lead of the mover clock pins
# ------------------------------------------------------------------------------

# The mover's registers follow its pin by 165 ps at the slow corner, the
# latency that its port budgets assume, so the pin leads the top's registers
# by as much. The lead scales less than the trees between corners (C5: 48 ps
# at the fast one), and the AXI4 and job inputs then need hold cells. Before
# the port buffer strip such cells landed away from the south edge and cost
# up to 178 ps of setup, and the pins led by 200 ps; in the strip they stand
# beside the pins.
set block_pin_lead 165

# Buffer of each SRAM clock pin (isolate_macro_clocks)
set macro_clock_buffer BUFx4_ASAP7_75t_L

# Port buffers and mover output buffers, placed ahead of the tree
source flow/hpe_buffers.tcl

# ------------------------------------------------------------------------------
# Root clock gates
# ------------------------------------------------------------------------------

# The placer puts a root gate amid its branch, and the tree from the clock pin
# to the gates then crosses the die. The gates on the clock sources' nets
# stand in a row under the clock pin instead.
proc before_tree {} {
  global block clock_nets root_gate_offset clone_sinks

  clone_gates $clone_sinks
  buffer_bare_ports cts
  buffer_mover_outputs cts

  # Before the tree the SDC gives each mover pin its lead as ideal latency.
  # Reading the SDC again after the tree does not remove it, and in the
  # session it hid the built tree at the pins (WNS -472 ps at
  # u_mover0/axi_wready, TNS -1,070 ns, against -194 ps and -130 ns read
  # afresh), so it goes before the tree is built.
  unset_clock_latency [get_pins {u_mover0/core_clk u_mover1/core_clk u_mover2/core_clk u_mover3/core_clk}]

  set root_gates {}
  foreach instance [$block getInsts] {
    if {[string match ICG* [[$instance getMaster] getName]] && [[$instance findITerm CLK] getNet] in $clock_nets
        && $instance ni $::gate_clones} {
      lappend root_gates $instance
    }
  }
  foreach net $clock_nets {
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] - [ord::microns_to_dbu $root_gate_offset]}]
      set step [ord::microns_to_dbu 1.0]
      set index 0
      foreach instance $root_gates {
        if {[[$instance findITerm CLK] getNet] ne $net} {
          continue
        }
        set width [[$instance getMaster] getWidth]
        $instance setLocation [expr {$x + ($index - 3) * ($width + $step)}] $y
        incr index
      }
    }
  }
  set repeaters 0
  foreach instance $root_gates {
    incr repeaters [buffer_trunk $instance]
  }

  detailed_placement
  foreach instance $root_gates {
    $instance setPlacementStatus FIRM
  }
  nearer_scan_leaves cts
  puts "cts: [llength $root_gates] root clock gates under the clock pins, $repeaters trunk repeaters"
}

# ------------------------------------------------------------------------------
# Clock gate clones
# ------------------------------------------------------------------------------

# The redirect and dispatch gates each clocked registers over the whole band
# from one gate under the clock pin, so each had a die-wide tree of its own,
# and the tree builder balanced the four trees by delay chains at the root
# (R5: 54 delay buffers, 600 ps of insertion, 56 to 96 ps of spread within a
# branch). A gate with more than clone_sinks registers is split into clones
# beside its register groups, so that one tree from the clock pin reaches
# the free-running registers and every clone, and the clones' own trees stay
# short. The clones share the gate's enable and test enable.
# The channel between gather tables that holds a point, or "open" outside
# the row. A clone group that reached from a channel to the rows below was
# clocked across the tables, and those wires read up to four times their
# estimate at global route (G12).
set macro_boxes {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] in $macros} {
    set box [$instance getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc macro_channel {x y} {
  set left ""
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$y >= $y_min && $y <= $y_max && $x_max <= $x && ($left eq "" || $x_max > $left)} {
      set left $x_max
    }
  }
  if {$left eq ""} {
    return open
  }
  return channel_$left
}

proc kmeans {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {($index * [llength $sorted] + [llength $sorted] / 2) / $count}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set groups [lrepeat $count {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e30
      set centre_index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $centre_index
          set best_distance $distance
        }
        incr centre_index
      }
      lset groups $best [concat [lindex $groups $best] $index]
      incr index
    }
    set centres {}
    foreach group $groups {
      if {![llength $group]} {
        lappend centres {0 0}
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        lassign [lindex $points $member] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend centres [list [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]]
    }
  }
  return [list $groups $centres]
}

# A clone takes its test enable from the scan enable leaf nearest to it.
# Hung on the leaf of the gate that it replaces, a clone stood up to 100 um
# from that leaf, and its SE pin saw 0.79 ns of slew at SS (E6), since the
# leaves are kept out of repair. The gate's own net serves where the placed
# top has no leaves.
proc nearest_scan_leaf {x y fallback} {
  global block
  set best $fallback
  set best_distance 1e30
  foreach instance [$block getInsts] {
    if {![string match scan_en_leaf_* [$instance getName]]} {
      continue
    }
    set output [[$instance findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [$instance getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  return $best
}

proc clone_gates {per_clone} {
  global block
  set cloned {}
  set clones {}
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach pin [$gated getITerms] {
      if {[$pin isInputSignal]} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] <= $per_clone} {
      continue
    }

    # Register groups by k-means on the clock pins' locations, apart for
    # each channel between the gather tables and for the rows outside them
    set points {}
    foreach pin $sinks {
      lassign [[$pin getInst] getLocation] x y
      lappend points [list $x $y]
    }
    set zones [dict create]
    set index 0
    foreach point $points {
      dict lappend zones [macro_channel {*}$point] $index
      incr index
    }
    set groups {}
    set centres {}
    dict for {zone members} $zones {
      set count [expr {int(ceil(double([llength $members]) / $per_clone))}]
      lassign [kmeans [lmap member $members {lindex $points $member}] $count] zone_groups zone_centres
      foreach group $zone_groups centre $zone_centres {
        lappend groups [lmap member $group {lindex $members $member}]
        lappend centres $centre
      }
    }

    # One clone a group, at the group's centre
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set name [$gate getName]
    set group_index 0
    foreach group $groups centre $centres {
      if {![llength $group]} {
        continue
      }
      set clone [odb::dbInst_create $block $master ${name}_clone$group_index]
      set net [odb::dbNet_create $block [$gated getName]_clone$group_index]
      $net setSigType CLOCK
      [$clone findITerm CLK] connect $clock
      [$clone findITerm ENA] connect $enable
      set leaf [nearest_scan_leaf {*}$centre $test]
      set kept [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      [$clone findITerm SE] connect $leaf
      $leaf setDoNotTouch $kept
      [$clone findITerm GCLK] connect $net
      foreach member $group {
        set pin [lindex $sinks $member]
        $pin disconnect
        $pin connect $net
      }
      lassign $centre x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lappend clones $clone
      incr group_index
    }
    puts "cts: $name split into $group_index clones of about $per_clone registers"

    # Macro clock pins held off the tree join the nearest clone afterwards
    set entries {}
    foreach entry $::macro_clock_pins {
      lassign $entry pin net
      if {$net eq $gated} {
        lassign [$pin getAvgXY] found pin_x pin_y
        set best_distance 1e30
        foreach clone $clones {
          lassign [$clone getLocation] x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$distance < $best_distance && [string match ${name}_clone* [$clone getName]]} {
            set best_distance $distance
            set net [[$clone findITerm GCLK] getNet]
          }
        }
      }
      lappend entries [list $pin $net]
    }
    set ::macro_clock_pins $entries

    # The clones' nets replace the gate's own among the gated roots
    set ::gated_nets [lsearch -all -inline -not -exact $::gated_nets $gated]
    foreach clone $clones {
      if {[string match ${name}_clone* [$clone getName]]} {
        lappend ::gated_nets [[$clone findITerm GCLK] getNet]
      }
    }
    lappend cloned $gate
  }

  # The gates themselves now drive nothing
  foreach gate $cloned {
    set gated [[$gate findITerm GCLK] getNet]
    set test [[$gate findITerm SE] getNet]
    set kept [$test isDoNotTouch]
    $test setDoNotTouch 0
    odb::dbInst_destroy $gate
    $test setDoNotTouch $kept
    odb::dbNet_destroy $gated
  }
  set ::gate_clones $clones
  return $cloned
}

# The tree builder starts each gated branch at the middle of its sinks and
# leaves the wire from the gate to there unbuffered, up to 130 um from under
# the clock pin to a mover. The later repair then buffered it as a signal
# net. The trunk gets tree buffers every trunk_step um instead.
proc buffer_trunk {gate} {
  global block trunk_step
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        lassign [[$pin getInst] getLocation] x y
      }
      lappend loads $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  set count [llength $loads]
  if {!$count} {
    return 0
  }
  set target_x [expr {$sum_x / $count}]
  set target_y [expr {$sum_y / $count}]
  lassign [$gate getLocation] gate_x gate_y
  set distance [expr {abs($target_x - $gate_x) + abs($target_y - $gate_y)}]
  set stages [expr {int($distance / [ord::microns_to_dbu $trunk_step])}]
  if {$stages < 1} {
    return 0
  }

  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set name [string map {. _ / _ [ _ ] _ \\ _} [$gate getName]]
  foreach pin $loads {
    $pin disconnect
  }
  set driven $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_${name}_$stage]
    set output [odb::dbNet_create $block clknet_trunk_${name}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $output
    # The first repeater stands beside the gate, whose ICGx1 then drives no
    # trunk wire: with the first of them a sixth of the way to a mover, about
    # 35 um off, the mover gates' outputs read 136 to 141 ps of slew on G28's
    # global route and 66 to 76 ps on E10's extraction, and the latest mover
    # pin, which sets the tree's balance target, came 75 ps later on the
    # estimate than on the extraction (400 against 327 ps)
    set fraction [expr {($stage - 1.0) / $stages}]
    set x [expr {$gate_x + int(($target_x - $gate_x) * $fraction)}]
    set y [expr {$gate_y + int(($target_y - $gate_y) * $fraction)}]
    if {$stage == 1} {
      set y [expr {$gate_y - [ord::microns_to_dbu 1.0]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven $output
  }
  foreach pin $loads {
    $pin connect $driven
  }
  return $stages
}

# ------------------------------------------------------------------------------
# Mover clock pins against the top's registers
# ------------------------------------------------------------------------------

# Each mover pin should lead the mean arrival of the top's core_clk
# registers by block_pin_lead. The gate move above aims at it from the delays
# measured before the move, which are off by up to 25 ps afterwards. A pin
# that leads by more than half a buffer too much gets tree buffers in front
# of it, one at a time, each placed beside the pin and measured again. One
# that leads too little has its clock gate moved up the tree, one net at a
# time. The lead is measured on the placement estimate, which the stage's
# repair uses: set on the tree's own global route (C23), the leads read 120
# to 148 ps on that estimate, the repair saw the mover outputs fail by up to
# 115 ps, and they read 134 to 151 ps on the routing stage's global route.
# On R9's extraction, with the lead set this way, they read 173 to 192 ps.
proc after_tree {} {
  global block register_pins clock_nets block_clock_pins

  isolate_macro_clocks
  balance_groups

  set fabric_root [$block findNet fabric_clk]
  set sum 0.0
  set count 0
  dict for {root pins} $register_pins {
    if {$root eq $fabric_root} {
      continue
    }
    foreach pin $pins {
      set sum [expr {$sum + [pin_arrival $pin]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  puts [format "cts: mean slow arrival of %d core_clk registers %.1f ps" $count $mean]

  set buffer BUFx8_ASAP7_75t_L
  set step_estimate 25.0
  foreach entry $block_clock_pins {
    lassign $entry pin net
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set stages 0
    while {1} {
      estimate_parasitics -placement
      set arrival [pin_arrival $pin]
      set excess [expr {$mean - $arrival - $::block_pin_lead}]
      if {$excess < $step_estimate / 2 || $stages >= 8} {
        break
      }
      incr stages
      lassign [$pin getAvgXY] found x y
      set prefix [string map {. _ / _ [ _ ] _ \\ _} $name]
      insert_buffer -load_pins [get_pins $name] -buffer_cell $buffer \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.0 * $stages}]] \
        -buffer_name clkbuf_lead_${prefix}_$stages -net_name clknet_lead_${prefix}_$stages
      set new_net [[$pin getNet] getName]
      [$block findNet $new_net] setSigType CLOCK
    }
    set raised 0
    while {$excess < -$step_estimate / 2 && $raised < 4} {
      set gate [branch_gate $pin]
      if {$gate eq ""} {
        break
      }
      set clock_pin [$gate findITerm CLK]
      set above [driver_net [$clock_pin getNet]]
      if {$above eq ""} {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $above
      incr raised
      estimate_parasitics -placement
      set arrival [pin_arrival $pin]
      set excess [expr {$mean - $arrival - $::block_pin_lead}]
    }
    puts [format "cts: %-24s arrives %.1f ps, leads by %.1f ps (aim %.1f), %d buffers added, gate raised %d nets" \
      $name $arrival [expr {$mean - $arrival}] $::block_pin_lead $stages $raised]
  }

  # Scan chains by clock leaf, once no leaf changes any more
  if {$::scan_reorder} {
    uplevel #0 {source flow/scan_reorder.tcl}
  }
}

# Each SRAM clock pin gets a buffer of its own beside it. On a leaf shared
# with registers the pin's load slowed their clock edges: on E8 three
# registers beside the gather tables saw 63.3 ps of clock slew at TT (at
# most 60). The same step on the routed tree, in the ECO round (E7), moved
# the balanced groups by up to 60 ps; here it goes in ahead of the balance.
# The buffer takes its input one net further up the tree where there is
# one, so that the SRAM keeps about the arrival that the macro move aimed
# at, and stands just outside the macro's edge nearest to the pin.
proc isolate_macro_clocks {} {
  global block
  set isolated 0
  set raised 0
  set clearance [ord::microns_to_dbu 1.5]
  set moves {}
  estimate_parasitics -placement
  foreach entry $::macro_clock_pins {
    set pin [lindex $entry 0]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    lassign [$pin getAvgXY] found x y
    set box [[$pin getInst] getBBox]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    insert_buffer -load_pins [get_pins $name] -buffer_cell $::macro_clock_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_macro_$isolated -net_name clknet_macro_$isolated
    set own [$pin getNet]
    balance_net $own
    lappend moves [list [[[$own getFirstOutput] getInst] findITerm A] [driver_net $net]]
    incr isolated
  }
  # Inputs move up by odb once every buffer is in, since the resizer's
  # parasitics must not see pins moved under them (EST-0104)
  foreach move $moves {
    lassign $move input above
    if {$above ne ""} {
      $input disconnect
      $input connect $above
      incr raised
    }
  }
  estimate_parasitics -placement
  puts "cts: $isolated macro clock pins behind a buffer of their own, $raised of them fed one net further up"
}

# The clock gate that drives a mover pin's branch, up through its buffers
proc branch_gate {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set instance [$driver getInst]
    if {[string match ICG* [[$instance getMaster] getName]]} {
      return $instance
    }
    set net [driver_net $net]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Register groups against one arrival
# ------------------------------------------------------------------------------

# The tree builder's own balancing padded every branch up to its slowest
# estimate (133 delay buffers, 800 ps of insertion with the clones), so the
# tree is built without it and the groups are balanced here. Each clone's
# registers and the free-running registers are brought to the target arrival,
# the third quartile of the groups' means or the latest mover pin plus its
# lead, whichever is later: an early group gets delay buffers ahead of its
# gate or of its tree, each placed beside the pin it drives and measured
# again, and a later group keeps its arrival.
#
# The delay that the movers asked for beyond the quartile went in ahead of
# every group, so it also moved the groups above the quartile: on C20 the
# groups ended at 520 to 602 ps on the tree's global route, nine clones 578
# to 602 ps against a target of 536, and E8's worst paths were launched by
# such groups 80 to 90 ps after the port registers that captured them. Only
# the delay that every group needs, beyond the latest one, is common now.
# Taking the latest group as the target instead (C23) left the groups at
# 554 to 589 ps on the tree's own route, but at 504 to 599 ps (5th to 95th
# percentile 528 to 588 ps) on the routing stage's global route, with 829
# balance buffers against 374 and 24 ps more insertion, which the 5% OCV
# charges on every unshared balance chain: G23 read -170.5 ps (TNS -55.6 ns)
# after its repair against G20's -125.8 ps (TNS -9.1 ns).
proc group_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Pins by their database names, one name at a time. A list of names given
# to get_pins at once lost the escapes of bracketed names, and the buffer
# then went in with no loads (RSZ-3015).
proc sta_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $name]
  }
  return $pins
}

# A net that the balance steps make is a clock net without a non-default
# rule. Split from a trunk, it took the trunk's rule, and the incremental
# global route of the final top's tree stage stopped on such a net of a
# release group's delay chain (GRT-0183, heap underflow in maze routing).
proc balance_net {net} {
  $net setSigType CLOCK
  $net setNonDefaultRule NULL
}

proc delay_pin {pin name} {
  global block
  lassign [$pin getAvgXY] found x y
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  regsub -all {[^A-Za-z0-9_]} $pin_name _ prefix
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $::balance_buffer \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 1.0}]] \
    -buffer_name clkbuf_balance_${prefix}_$name -net_name clknet_balance_${prefix}_$name
  balance_net [$pin getNet]
}

proc balance_groups {} {
  global block register_pins gate_clones

  # The mover pins must lead the registers by block_pin_lead. Their gates
  # move to the clock root first, where the pins are earliest.
  # A buffer of their own at the clock pin drives them, so that the port's
  # edge stays fast, and the tree builder's buffers below each trunk go: the
  # trunk's last repeater drives the pin and the branch's own flops directly.
  set core_net [$block findNet core_clk]
  set port_box [[lindex [$core_net getBTerms] 0] getBBox]
  set mover_root [odb::dbInst_create $block [[ord::get_db] findMaster $::mover_root_buffer] clkbuf_mover_root]
  set mover_net [odb::dbNet_create $block clknet_mover_root]
  $mover_net setSigType CLOCK
  [$mover_root findITerm A] connect $core_net
  [$mover_root findITerm Y] connect $mover_net
  $mover_root setLocation [$port_box xMin] [expr {[$port_box yMin] - [ord::microns_to_dbu 3.0]}]
  $mover_root setPlacementStatus PLACED
  set flattened 0
  foreach entry $::block_clock_pins {
    set pin [lindex $entry 0]
    set gate [branch_gate $pin]
    if {$gate eq ""} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $mover_net
    incr flattened [flatten_below_trunk $pin]
  }
  estimate_parasitics -placement
  puts "cts: mover gates on their own root buffer, $flattened tree buffers under their trunks removed"

  # Registers that the tree builder hung on a leaf beside a clone get a
  # buffer of their own on that leaf, so that they take their delay apart
  # from the clone. Moving the clone up the tree instead loaded the upper
  # nets and made other groups late by up to 150 ps (C9).
  set split 0
  foreach clone $gate_clones {
    set net [[$clone findITerm CLK] getNet]
    set registers {}
    set register_terms {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && ![string match ICG* [[[$pin getInst] getMaster] getName]]} {
        lappend registers "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        lappend register_terms $pin
      }
    }
    if {[llength $registers] && [$net getFirstOutput] ne "NULL"} {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      insert_buffer -load_pins [sta_pins $registers] -buffer_cell $::balance_buffer \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 1.0}]] \
        -buffer_name clkbuf_split_$split -net_name clknet_split_$split
      balance_net [[lindex $register_terms 0] getNet]
      incr split
    }
  }
  estimate_parasitics -placement
  puts "cts: $split leaves shared by a clone and registers split"

  # Groups: each clone's registers, and the free-running core_clk registers
  # under each top net of their own, that is the highest tree net above them
  # that clocks no gate, macro or mover
  set core_root [$block findNet core_clk]
  set groups {}
  foreach clone $gate_clones {
    set net [[$clone findITerm GCLK] getNet]
    if {[dict exists $register_pins $net]} {
      lappend groups [list [$clone findITerm CLK] [dict get $register_pins $net] 1]
    }
  }

  # The registers of a mover gate's branch, the mover's reset release stage,
  # share the branch with the mover pin, which leads the top's registers by
  # block_pin_lead. Left there, the stage's clock came 241 ps ahead of the
  # port registers' mean at SS (E6; sign-off allows 50). They get a buffer of
  # their own beside them and join the groups, which brings them to the
  # target arrival by delay buffers ahead of that buffer.
  set release 0
  foreach entry $::block_clock_pins {
    set gate [branch_gate [lindex $entry 0]]
    if {$gate eq ""} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {![dict exists $register_pins $gated]} {
      continue
    }
    set by_net [dict create]
    foreach pin [dict get $register_pins $gated] {
      dict lappend by_net [[$pin getNet] getName] $pin
    }
    dict for {net_name pins} $by_net {
      set names [lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $pins]
      insert_buffer -load_pins [sta_pins $names] -buffer_cell $::balance_buffer \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
        -buffer_name clkbuf_release_$release -net_name clknet_release_$release
      set net [[lindex $pins 0] getNet]
      balance_net $net
      set buffer [[$net getFirstOutput] getInst]
      lappend groups [list [$buffer findITerm A] $pins 0]
      incr release
    }
  }
  estimate_parasitics -placement
  puts "cts: $release reset release groups of the mover gates' branches"
  set shared [dict create]
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[string match ICG* [$master getName]]} {
      set pins [list [$instance findITerm CLK]]
    } elseif {[$master isBlock]} {
      set pins [$instance getITerms]
    } else {
      continue
    }
    foreach pin $pins {
      for {set net [$pin getNet]} {$net ne "" && $net ne "NULL"} {set net [driver_net $net]} {
        dict set shared $net 1
      }
    }
  }
  # Registers on a leaf that also clocks a gate, a macro or a mover get a
  # buffer of their own there, so that they form a group. Left as built,
  # the mover gates' enable registers came about 200 ps ahead of the
  # groups that feed them (C13).
  set leaves [dict create]
  foreach pin [dict get $register_pins $core_root] {
    set net [$pin getNet]
    if {[dict exists $shared $net] && [$net getFirstOutput] ne "NULL"} {
      dict lappend leaves $net $pin
    }
  }
  dict for {net pins} $leaves {
    set names [lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -load_pins [sta_pins $names] -buffer_cell $::balance_buffer \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 1.0}]] \
      -buffer_name clkbuf_split_$split -net_name clknet_split_$split
    balance_net [[lindex $pins 0] getNet]
    incr split
  }
  estimate_parasitics -placement
  puts "cts: [dict size $leaves] leaves shared by registers and a gate, macro or mover split"

  set free_groups [dict create]
  set unbalanced 0
  foreach pin [dict get $register_pins $core_root] {
    set top ""
    for {set net [$pin getNet]} {$net ne "" && ![dict exists $shared $net]} {set net [driver_net $net]} {
      set top $net
    }
    if {$top ne ""} {
      dict lappend free_groups $top $pin
    } else {
      incr unbalanced
    }
  }
  puts "cts: $unbalanced free-running registers share a net with a gate, macro or mover and stay as built"
  dict for {top pins} $free_groups {
    set driver [[$top getFirstOutput] getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend groups [list $pin $pins 0]
      }
    }
  }

  tree_parasitics
  set means {}
  foreach group $groups {
    lappend means [group_mean [lindex $group 1]]
  }
  set sorted [lsort -real $means]
  set latest_group [lindex $sorted end]

  # The latest mover pin can raise the target
  set latest_pin 0.0
  foreach entry $::block_clock_pins {
    set latest_pin [expr {max($latest_pin, [pin_arrival [lindex $entry 0]])}]
  }
  set quartile [expr {(3 * [llength $sorted]) / 4}]
  set target [expr {max([lindex $sorted $quartile], $latest_pin + $::block_pin_lead)}]
  puts [format "cts: %d register groups from %.1f to %.1f ps (median %.1f, third quartile %.1f), latest mover pin %.1f ps, target %.1f ps" \
    [llength $groups] [lindex $sorted 0] $latest_group [lindex $sorted [expr {[llength $sorted] / 2}]] \
    [lindex $sorted $quartile] $latest_pin $target]

  # Delay that every group needs, that is beyond the latest one, is common:
  # it goes in once, on the clock pin's loads other than the movers' root
  # buffer, so that it stays on the common path of every register pair
  set common [expr {int(($target - $latest_group) / $::balance_step)}]
  set added 0
  set mover_input [$mover_root findITerm A]
  if {$common > 0} {
    set loads {}
    set load_pins {}
    foreach pin [$core_net getITerms] {
      if {[$pin isInputSignal] && $pin ne $mover_input} {
        lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        lappend load_pins $pin
      }
    }
    set driver [[lindex $load_pins 0] getInst]
    lassign [$driver getLocation] x y
    for {set stage 0} {$stage < $common} {incr stage} {
      insert_buffer -load_pins [sta_pins $loads] -buffer_cell $::balance_buffer \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 1.0 - $stage}]] \
        -buffer_name clkbuf_balance_common_$stage -net_name clknet_balance_common_$stage
      balance_net [[lindex $load_pins 0] getNet]
      incr added
    }
    tree_parasitics
    set means {}
    foreach group $groups {
      lappend means [group_mean [lindex $group 1]]
    }
    puts "cts: $common common balance buffers ahead of every group, before [$driver getName]"
  }

  # A late group keeps its arrival. Moving its gate up the tree hung the gate
  # on an upper net with a long wire, whose load the placement estimate
  # missed: one such net read 89.6 fF and its gate 224 ps at global route (C9).
  set tolerance [expr {$::balance_step / 2}]
  set means {}
  foreach group $groups {
    lappend means [group_mean [lindex $group 1]]
  }

  # Early groups get buffers by the step estimate. The step is then measured
  # on them, and each group gains or loses buffers by the measured step.
  set counts {}
  foreach group $groups mean $means {
    set count [expr {max(0, int(round(($target - $mean) / $::balance_step)))}]
    for {set stage 0} {$stage < $count} {incr stage} {
      delay_pin [lindex $group 0] $stage
      incr added
    }
    lappend counts $count
  }
  tree_parasitics
  set steps {}
  set after {}
  foreach group $groups mean $means count $counts {
    set now [group_mean [lindex $group 1]]
    lappend after $now
    if {$count > 1} {
      lappend steps [expr {($now - $mean) / $count}]
    }
  }
  set step $::balance_step
  if {[llength $steps]} {
    set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  # Buffers go in first and come out after, since the resizer's parasitics
  # must not see pins moved by odb
  set changes {}
  foreach group $groups now $after count $counts {
    set change [expr {int(round(($target - $now) / $step))}]
    for {set stage 0} {$stage < $change} {incr stage} {
      delay_pin [lindex $group 0] [expr {$count + $stage}]
      incr added
    }
    lappend changes $change
  }
  set removed 0
  foreach group $groups change $changes {
    for {set stage 0} {$stage < -$change && [remove_delay [lindex $group 0]]} {incr stage} {
      incr removed
    }
  }
  tree_parasitics
  foreach group $groups {
    lassign $group pin pins
    puts [format "cts: %-56s %4d registers at %.1f ps" [[$pin getInst] getName] [llength $pins] [group_mean $pins]]
  }
  puts [format "cts: balance step measured at %.1f ps, %d buffers taken out again" $step $removed]
  puts "cts: $added balance buffers"
  global_route -end_incremental -allow_congestion
  estimate_parasitics -placement
}

# The groups are measured on global-route parasitics: the placement estimate
# missed the tree's own wires beside the gather row by up to 3.1 times, and
# a tree balanced on it moved by up to 180 ps at global route (G10). The
# route is made once and kept up to date incrementally.
set tree_routed 0
# The route serves only the tree's estimate, so congestion left in it does
# not stop the stage: the final top's tree stage stopped on GRT-0116 in one
# incremental round of the balance step.
proc tree_parasitics {} {
  global tree_routed max_routing_layer
  if {$tree_routed} {
    global_route -end_incremental -allow_congestion
  } else {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
    global_route -allow_congestion
    set tree_routed 1
  }
  # The placement estimate goes first: it clears the nets that odb edits
  # left invalid, which the global-route estimate keeps, and the next buffer
  # insertion then stopped on them (EST-0104)
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# The tree builder's buffers between a mover trunk's last repeater and the
# mover pin go, and their loads move onto the trunk
proc flatten_below_trunk {pin} {
  global block
  set buffers {}
  set net [$pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set instance [$driver getInst]
    if {![string match clkbuf* [$instance getName]] || [string match clkbuf_trunk_* [$instance getName]]} {
      break
    }
    lappend buffers $instance
    set net [driver_net $net]
    if {$net eq ""} {
      return 0
    }
  }
  set trunk $net
  set loads {}
  foreach buffer $buffers {
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ni $buffers} {
        lappend loads $load
      }
    }
  }
  foreach load $loads {
    $load disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach load $loads {
    $load connect $trunk
  }
  return [llength $buffers]
}

# Takes out the balance buffer right in front of a pin, if there is one
proc remove_delay {pin} {
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set buffer [$driver getInst]
  if {![string match clkbuf_balance_* [$buffer getName]] || [string match clkbuf_balance_common_* [$buffer getName]]} {
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  foreach load $loads {
    $load disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  foreach load $loads {
    $load connect $input
  }
  return 1
}
