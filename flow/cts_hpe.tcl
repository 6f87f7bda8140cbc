# ==============================================================================
# cts_hpe.tcl  Top level's own steps around the clock tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Root clock gates
# ------------------------------------------------------------------------------

# The placer puts a root gate amid its branch, and the tree from the clock pin
# to the gates then crosses the die. The gates on the clock sources' nets
# stand in a row under the clock pin instead.
proc before_tree {} {
  global block clock_nets root_gate_offset

  # Before the tree the SDC gives each mover pin its lead as ideal latency.
  # Reading the SDC again after the tree does not remove it, and in the
  # session it hid the built tree at the pins (WNS -472 ps at
  # u_mover0/axi_wready, TNS -1,070 ns, against -194 ps and -130 ns read
  # afresh), so it goes before the tree is built.
  unset_clock_latency [get_pins {u_mover0/core_clk u_mover1/core_clk u_mover2/core_clk u_mover3/core_clk}]

  set root_gates {}
  foreach instance [$block getInsts] {
    if {[string match ICG* [[$instance getMaster] getName]] && [[$instance findITerm CLK] getNet] in $clock_nets} {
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
  puts "cts: [llength $root_gates] root clock gates under the clock pins, $repeaters trunk repeaters"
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
    set x [expr {$gate_x + ($target_x - $gate_x) * $stage / ($stages + 1)}]
    set y [expr {$gate_y + ($target_y - $gate_y) * $stage / ($stages + 1)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven $output
  }
  foreach pin $loads {
    $pin connect $driven
  }
  return $stages
}
