# ==============================================================================
# cts.tcl  Clock tree, timing repair after the tree
# ==============================================================================

set level $::env(LEVEL)
set build build/$level-$::env(REV)

source flow/platform.tcl
source flow/$level.cfg
load_design $build/4_stitch.odb {slow fast}
read_sdc constraints/$level.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set placed_cells [llength [get_cells *]]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set tree_buffers   {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set root_buffer    BUFx12_ASAP7_75t_L
set hold_margin    10
set setup_margin   [expr {[info exists repair_setup_margin] ? $repair_setup_margin : 0}]

# The platform's clock wire estimate is 51 ohm/um, and the tree is routed on
# M4 to M6, where M5 has 19
set_wire_rc -clock -layer M5

# Signal wire estimates of the level, where its extraction asks for them
if {[info exists signal_cap_scale]} {
  source flow/wire_rc.tcl
}

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked them about
# 150 ps before the flops. Their clock pins leave the clock nets, the gated
# ones too, and join the register tree afterwards. A hardened block keeps its
# place, since its own tree follows its pin.
set block [ord::get_db_block]

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net ne "NULL"} {
      lappend clock_nets $net
    }
  }
}

set gated_nets {}
foreach instance [$block getInsts] {
  if {[string match ICG* [[$instance getMaster] getName]]} {
    set net [[$instance findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets $net
    }
  }
}

set macro_clock_pins {}
set block_clock_pins {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [$instance getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ($net ni $clock_nets && $net ni $gated_nets)} {
      continue
    }
    if {[$master getName] in $macros} {
      lappend macro_clock_pins [list $pin $net]
      $pin disconnect
    } else {
      lappend block_clock_pins [list $pin $net]
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# ------------------------------------------------------------------------------
# Steps of the level's own
# ------------------------------------------------------------------------------

# A level's own steps around the tree stand in flow/cts_LEVEL.tcl, which
# defines the procs before_tree and after_tree
proc before_tree {} {}
proc after_tree {} {}
if {[file exists flow/cts_$level.tcl]} {
  source flow/cts_$level.tcl
}

before_tree

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

repair_clock_inverters

# With two corners loaded the tree builder finds no layout for its dummy
# load cell (CTS-0118), so it balances without dummy loads. A level may
# balance its branches itself after the tree (tree_options).
if {![info exists tree_options]} {
  set tree_options {}
}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf $root_buffer \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets \
  {*}$tree_options

# A level may cap the tree's wires harder than the builder's own repair. The
# new repeaters take the tree's prefix, since the steps below find the tree
# by its buffers' names.
if {[info exists clock_wire_length]} {
  set existing [dict create]
  foreach instance [$block getInsts] {
    dict set existing [$instance getName] 1
  }
  repair_clock_nets -max_wire_length $clock_wire_length
  set repeaters 0
  foreach instance [$block getInsts] {
    if {![dict exists $existing [$instance getName]]} {
      $instance rename clkbuf_wire_$repeaters
      incr repeaters
    }
  }
  puts "cts: $repeaters repeaters on tree wires over $clock_wire_length um"
}

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# With the tree built, the port delays count from the registers' mean clock
# arrival, which the SDC finds once it is read again
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

puts "cts: tree as built"
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}

# ------------------------------------------------------------------------------
# Clock gates and macros onto the register tree
# ------------------------------------------------------------------------------

# The tree builder puts the clock gates on a tree of their own beside the
# registers' and balances neither against the other, so gated flops came
# about 150 ps early. Every clock gate and every macro clock pin is moved to
# the register tree net at which its own arrival, plus the delay below it,
# best meets the mean arrival of the free-running registers.
proc driver_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set instance [$driver getInst]
  if {![string match clkbuf* [$instance getName]] && ![string match delaybuf* [$instance getName]]} {
    return ""
  }
  foreach pin [$instance getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return ""
}

proc tree_root {net} {
  while {[set above [driver_net $net]] ne ""} {
    set net $above
  }
  return $net
}

proc pin_arrival {pin} {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [pin_arrival [lindex [$net getITerms] 0]]
  }
  return [pin_arrival $driver]
}

# Registers by the net that clocks them
set register_pins [dict create]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [$instance findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    dict lappend register_pins [tree_root [$pin getNet]] $pin
  }
}

# Register tree of each root, and the mean arrival of its registers
set candidates [dict create]
set targets [dict create]
foreach root [concat $clock_nets $gated_nets] {
  if {![dict exists $register_pins $root]} {
    continue
  }
  set sum 0.0
  set nets [dict create]
  foreach pin [dict get $register_pins $root] {
    set sum [expr {$sum + [pin_arrival $pin]}]
    for {set net [$pin getNet]} {$net ne ""} {set net [driver_net $net]} {
      dict set nets $net 1
    }
  }
  dict set targets $root [expr {$sum / [llength [dict get $register_pins $root]]}]
  dict set candidates $root [dict keys $nets]
}

# A hardened block's clock pin leads the mean arrival of the registers by the
# block's own latency, unless the level's steps set block_pin_lead
if {![info exists block_pin_lead] && [info exists block_clock_latency]} {
  set block_pin_lead $block_clock_latency
}

# Delay below each clock gate, from its clock pin to its own registers
# Clones that the level's steps made are balanced by the tree builder
if {![info exists gate_clones]} {
  set gate_clones {}
}
set movers {}
foreach instance [$block getInsts] {
  if {![string match ICG* [[$instance getMaster] getName]] || $instance in $gate_clones} {
    continue
  }
  set clock_pin [$instance findITerm CLK]
  set gated [[$instance findITerm GCLK] getNet]
  set below 0.0
  if {[dict exists $register_pins $gated]} {
    set sum 0.0
    foreach pin [dict get $register_pins $gated] {
      set sum [expr {$sum + [pin_arrival $pin]}]
    }
    set below [expr {$sum / [llength [dict get $register_pins $gated]] - [pin_arrival $clock_pin]}]
  } else {
    # A hardened block's registers follow its pin by block_pin_lead
    set sum 0.0
    set count 0
    foreach entry $block_clock_pins {
      lassign $entry pin net
      if {$net eq $gated} {
        set sum [expr {$sum + [pin_arrival $pin] + $::block_pin_lead}]
        incr count
      }
    }
    if {$count} {
      set below [expr {$sum / $count - [pin_arrival $clock_pin]}]
    }
  }
  lappend movers [list $clock_pin [tree_root [$clock_pin getNet]] $below]
}
foreach entry $macro_clock_pins {
  lappend movers [list {*}$entry 0.0]
}

# A far net costs its wire and slows its other sinks, so distance is weighed
set distance_weight 0.5   ;# ps per um

set moved_from {}
foreach entry $movers {
  lassign $entry pin root below
  lassign [$pin getAvgXY] found pin_x pin_y
  if {![dict exists $targets $root]} {
    if {[$pin getNet] eq "NULL"} {
      $pin connect $root
    }
    puts "cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] stays on [$root getName], which clocks no register"
    continue
  }
  set target [dict get $targets $root]
  set best ""
  set best_cost 1e30
  foreach net [dict get $candidates $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs([net_arrival $net] + $below - $target) + $distance_weight * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no register tree net for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  if {[$pin getNet] ne "NULL"} {
    lappend moved_from [[$pin getNet] getName]
    $pin disconnect
  }
  $pin connect $best
  puts [format "cts: %-48s on %-40s %6.1f ps below, cost %5.1f" \
    "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [$best getName] $below $best_cost]
}


after_tree

estimate_parasitics -placement
puts "cts: tree with clock gates and macros moved"
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}

# ------------------------------------------------------------------------------
# Output gates off the reset tree
# ------------------------------------------------------------------------------

# Each valid and ready output is gated by the reset input, and the budgets of
# the two ports leave 70 ps between them. The gates driving output ports take
# that input straight from its port net, ahead of the reset tree's buffers.
proc port_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return $net
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return ""
}

set shortened 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  foreach pin [[$driver getInst] getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set source [port_source [$pin getNet]]
    if {$source ne "" && $source ne [$pin getNet]} {
      $pin disconnect
      $pin connect $source
      incr shortened
    }
  }
}
puts "cts: $shortened output gates take their input from the port net"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# A port that meets logic other than a flop, a buffer, a delay cell or an
# inverter gets a buffer beside its pin, so that the level outside sees one
# known pin
set port_buffer BUFx4_ASAP7_75t_R
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[llength [get_clocks -quiet [$port getName]]]} {
    continue
  }
  set bare 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {![$master isSequential] && ![regexp {^(BUF|HB|INV)} [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$port getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  regsub -all {[^A-Za-z0-9_]} [$port getName] _ name
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -location [list $x $y] -buffer_name port_buffer_$name
  incr buffered
}
puts "cts: $buffered port buffers"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap

# About a thousand port and shift paths miss hold by up to 40 ps at the fast
# corner, which ran plain buffers out (RSZ-0060). The HB delay cells, barred
# from synthesis with the other small cells, serve for hold. A level's
# settings may name fewer of them in hold_cells.
if {![info exists hold_cells]} {
  set hold_cells {HB*}
}
set hold_masters [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
unset_dont_use $hold_masters
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use $hold_masters

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set tree_cells 0
set hold_cells 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[string match clkbuf* $name] || [string match delaybuf* $name]} {
    incr tree_cells
  } elseif {[string match hold* $name]} {
    incr hold_cells
  }
}
puts "cts: $placed_cells cells before the tree and repair, $tree_cells tree cells, $hold_cells hold buffers"

foreach corner {slow fast} {
  puts "cts: corner $corner"
  report_clock_latency -scenes $corner -digits 1
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_design_area

# The clock gates' own tree is left without loads and is removed last,
# because the repair keeps its own view of the clock nets
set removed 0
set work $moved_from
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set instance [$driver getInst]
  if {![string match clkbuf* [$instance getName]] && ![string match delaybuf* [$instance getName]]} {
    continue
  }
  set above [driver_net $net]
  set net_name [$net getName]
  delete_instance [get_cells [$instance getName]]
  delete_net [get_nets $net_name]
  incr removed
  if {$above ne ""} {
    lappend work [$above getName]
  }
}
puts "cts: $removed tree buffers without loads removed"

write_db $build/5_cts.odb
