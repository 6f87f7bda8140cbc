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
# Lead of the mover clock pins
# ------------------------------------------------------------------------------

# The mover's registers follow its pin by 165 ps at the slow corner, but the
# top's tree and the mover's own scale differently between corners: on the
# spread placement's tree (C5) the pins led the top's mean arrival by 165 ps
# at the slow corner and by only 48 ps at the fast one, where the mover's
# own tree is about 100 ps. Its inputs' fast hold constraints reach 60 ps
# (axi_rdata) and 69 ps (job_*), so every AXI4 input missed hold by about
# 20 ps, and the delay cells that repaired them, placed away from the south
# edge, cost up to 178 ps of setup at the slow corner. A lead of 200 ps at
# the slow corner gives about 74 ps at the fast one, while the slowest input
# setup constraint (axi_wready, 199 ps) still leaves about 10 ps to spare
# after the clock paths' 5% derate.
set block_pin_lead 200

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

# ------------------------------------------------------------------------------
# Mover clock pins against the top's registers
# ------------------------------------------------------------------------------

# Each mover pin should lead the mean arrival of the top's core_clk
# registers by block_pin_lead. The gate move above aims at it from the delays
# measured before the move, which are off by up to 25 ps afterwards. A pin
# that leads by more than half a buffer too much gets tree buffers in front
# of it, one at a time, each placed beside the pin and measured again. One
# that leads too little has its clock gate moved up the tree, one net at a
# time.
proc after_tree {} {
  global block register_pins clock_nets block_clock_pins

  hold_south_nets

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
# AXI4 nets between the south pins and the movers
# ------------------------------------------------------------------------------

# Each axiK_* pin lies straight under its mover pin, about 1 um away, with no
# rows between, since the movers stand flush with the core's south edge. A
# repair cell on such a net lands in the band or a channel, up to 65 um away:
# the 1,489 hold cells of C5 turned into 105,286 overflows, nearly all on M3
# and M5, in global routing. Their hold and setup are set by the lead of the
# mover pins above, so the nets are kept out of repair, in this stage and
# after it.
proc hold_south_nets {} {
  global block
  set kept 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    set pin [lindex [$net getITerms] 0]
    if {![[[$pin getInst] getMaster] isBlock]} {
      continue
    }
    set box [$port getBBox]
    lassign [$pin getAvgXY] found x y
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > [ord::microns_to_dbu 5.0]} {
      continue
    }
    $net setDoNotTouch 1
    incr kept
  }
  puts "cts: $kept port nets to the movers kept out of repair"
}
