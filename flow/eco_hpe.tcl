# ==============================================================================
# eco_hpe.tcl  Top level's own clock steps in the ECO round
# ==============================================================================

# flow/eco.tcl sources this file, if it exists, after extraction and calls
# before_repair ahead of the timing repair. Both steps move clock arrivals on
# the routed tree, where the extracted parasitics show them:
#
# - On the first routed top (R5) one register, ctx_state[7], launched 1,389
#   of the 1,733 failing paths (TNS -48 ns of -66 ns). Its leaf clock came
#   at 632.7 ps, the late end of the free-running tree, while its loads in
#   the gated branches were clocked from 494 ps; its own D input had 232 ps
#   of setup to spare. Such a register takes its clock from a net higher up
#   its own tree, so that it launches earlier. It gets a leaf buffer of its
#   own beside it: tied straight to a net of the upper tree in the first
#   ECO round, ctx_state[6] saw 115 ps of clock slew at the typical corner.
# - The mover pins came 22 to 47 ps further ahead of the top's registers
#   than the tree stage aimed at, and axi3_wready missed setup into mover 3.
#   A mover pin whose inputs miss setup gets tree buffers in front of it,
#   as many as its inputs' hold at the fast corner allows.
# - The tree builder put a few flops up to 100 um from their leaf buffer
#   (candidate[0] of the dispatcher: 108.6 ps of clock slew, 34 ps of wire,
#   and the worst setup path of the first ECO round). Such a flop moves to
#   the nearest leaf of its own branch.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set skew_min_paths     5       ;# failing paths a register must launch
set skew_max_registers 12
set skew_max_advance   100.0   ;# ps at the slow corner
set skew_input_margin  25.0    ;# ps of setup kept at the register's own D
set skew_buffer        BUFx4_ASAP7_75t_L
set skew_buffer_delay  25.0    ;# ps the register's own leaf buffer adds

set clock_pin_slew     55.0    ;# ps at the slow corner, over which a flop changes leaf

set lead_buffer        BUFx8_ASAP7_75t_L
set lead_step_slow     25.0    ;# ps a lead buffer adds at the slow corner
set lead_step_fast     13.0    ;# and at the fast one
set lead_hold_margin   5.0
set lead_max_buffers   3

set eco_keep_clock_wires 1     ;# untouched tree nets keep their routed wires


set hold_spare_margin       25.0   ;# ps of hold kept at FF when a hold buffer goes

# The mover output buffers, which the tree stage places, are checked again
source flow/hpe_buffers.tcl

# ------------------------------------------------------------------------------
# Clock tree helpers
# ------------------------------------------------------------------------------

proc tree_driver_net {net} {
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

# The clock gate above a tree net, or the tree's root net
proc tree_branch {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
    set above [tree_driver_net $net]
    if {$above eq ""} {
      return $net
    }
    set net $above
  }
  return $net
}

# A clock gate's output drives one tree buffer. A register's leaf buffer
# hung there as well loads the gate: in E10 two such buffers on the dispatch
# gate's clone 5 took its output to 103 ps of slew at SS and its other 72
# registers to 587 ps, 45 to 80 ps after every other group's mean (505 to
# 543 ps), and those registers launched the worst classes of the round.
proc gate_output {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

proc net_driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

# ------------------------------------------------------------------------------
# Earlier launch for registers that start many failing paths
# ------------------------------------------------------------------------------

proc advance_launch {} {
  global block skew_min_paths skew_max_registers skew_max_advance skew_input_margin
  global skew_buffer skew_buffer_delay

  set counts [dict create]
  set worst  [dict create]
  set total  [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $start]]
    # Names keep the netlist's escapes, as OpenSTA gives them
    set slack [get_property $path slack]
    dict incr counts $cell
    if {![dict exists $total $cell]} {
      dict set total $cell 0.0
    }
    dict set total $cell [expr {[dict get $total $cell] + $slack}]
    if {![dict exists $worst $cell] || $slack < [dict get $worst $cell]} {
      dict set worst $cell $slack
    }
  }

  # Registers are taken by the total slack of the failing paths they launch
  set ranked {}
  dict for {cell count} $counts {
    if {$count >= $skew_min_paths} {
      lappend ranked [list $cell $count [dict get $worst $cell] [dict get $total $cell]]
    }
  }
  set ranked [lrange [lsort -real -increasing -index 3 $ranked] 0 [expr {$skew_max_registers - 1}]]

  set moved 0
  foreach entry $ranked {
    lassign $entry cell count out_slack sum
    set instance [sta::sta_to_db_inst [get_cells $cell]]
    set clock_pin [$instance findITerm CLK]
    set data_pin [get_pins -quiet "$cell/D"]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![llength $data_pin]} {
      puts "eco: $cell launches $count failing paths but has no clock and data pin to move"
      continue
    }
    set in_slack [get_property $data_pin slack_max]
    set arrival [get_property [get_pins "$cell/CLK"] arrival_max_rise]
    set desired [expr {-$out_slack + 10.0}]
    set limit [expr {min($in_slack - $skew_input_margin, $skew_max_advance)}]
    if {$limit < 20.0} {
      puts [format "eco: %s launches %d failing paths (worst %.1f ps), its D leaves %.1f ps: kept" \
              $cell $count $out_slack $in_slack]
      continue
    }
    # Of the nets above the register's own leaf net, the one whose advance
    # comes nearest the wanted one within the limit
    set chosen ""
    set chosen_arrival $arrival
    set best_error 1e30
    for {set net [tree_driver_net [$clock_pin getNet]]} {$net ne ""} {set net [tree_driver_net $net]} {
      if {[gate_output $net]} {
        break
      }
      set net_arrival [net_driver_arrival $net]
      if {$net_arrival eq ""} {
        break
      }
      set advance [expr {$arrival - $net_arrival - $skew_buffer_delay}]
      if {$advance > $limit} {
        break
      }
      set error [expr {abs($advance - $desired)}]
      if {$error < $best_error} {
        set chosen $net
        set chosen_arrival $net_arrival
        set best_error $error
      }
    }
    if {$chosen eq "" || $arrival - $chosen_arrival - $skew_buffer_delay < 15.0} {
      puts [format "eco: %s launches %d failing paths (worst %.1f ps), no tree net within %.1f ps above its own: kept" \
              $cell $count $out_slack $limit]
      continue
    }
    lassign [$instance getLocation] x y
    set suffix [string map {. _ / _ [ _ ] _ \\ _ $ _} [$instance getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $skew_buffer] clkbuf_eco_skew_$suffix]
    set output [odb::dbNet_create $block clknet_eco_skew_$suffix]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    $clock_pin connect $output
    incr moved
    puts [format "eco: %s launches %d failing paths (worst %.1f ps, D %.1f ps): clock %.1f ps now behind a buffer on %s at %.1f ps" \
            $cell $count $out_slack $in_slack $arrival [$chosen getName] $chosen_arrival]
  }
  puts "eco: $moved registers launch earlier"
}

# ------------------------------------------------------------------------------
# Mover pins whose inputs miss setup
# ------------------------------------------------------------------------------

proc retard_movers {} {
  global block lead_buffer lead_step_slow lead_step_fast lead_hold_margin lead_max_buffers

  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock] || [[$instance getMaster] getName] ne "hpe_mover"} {
      continue
    }
    set name [$instance getName]
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "core_clk"} {
        continue
      }
      set pin_setup [get_property $pin slack_max]
      set pin_hold  [get_property $pin slack_min]
      if {$pin_setup ne "INF" && $pin_setup < $setup} {
        set setup $pin_setup
      }
      if {$pin_hold ne "INF" && $pin_hold < $hold} {
        set hold $pin_hold
      }
    }
    if {$setup == 1e30 || $hold == 1e30} {
      puts "eco: $name has no timed input"
      continue
    }
    set wanted 0
    if {$setup < 0} {
      set wanted [expr {int(ceil(-$setup / $lead_step_slow))}]
    }
    # Each lead buffer makes the mover's outputs later by as much: on E7 a
    # buffer at mover 0 for -5.1 ps at its inputs took its done outputs into
    # the tracker's write port to -110 ps
    set output_setup 1e30
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] eq "output"} {
        set pin_setup [get_property $pin slack_max]
        if {$pin_setup ne "INF" && $pin_setup < $output_setup} {
          set output_setup $pin_setup
        }
      }
    }
    set allowed [expr {int(floor(($hold - $lead_hold_margin) / $lead_step_fast))}]
    set allowed_out [expr {int(floor(($output_setup - $setup) / (2.0 * $lead_step_slow)))}]
    set buffers [expr {max(0, min($wanted, $allowed, $allowed_out, $lead_max_buffers))}]
    set pin [$instance findITerm core_clk]
    lassign [$pin getAvgXY] found x y
    for {set stage 1} {$stage <= $buffers} {incr stage} {
      set prefix [string map {. _ / _ [ _ ] _ \\ _} "$name/core_clk"]
      insert_buffer -load_pins [get_pins $name/core_clk] -buffer_cell $lead_buffer \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.0 * $stage}]] \
        -buffer_name clkbuf_eco_lead_${prefix}_$stage -net_name clknet_eco_lead_${prefix}_$stage
      [$pin getNet] setSigType CLOCK
    }
    puts [format "eco: %s inputs %.1f ps setup, %.1f ps hold, outputs %.1f ps setup: %d lead buffers" \
            $name $setup $hold $output_setup $buffers]
  }
}

# ------------------------------------------------------------------------------
# Flops far from their leaf buffer
# ------------------------------------------------------------------------------

proc nearer_leaves {} {
  global block clock_pin_slew

  set leaves [dict create]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} {
      continue
    }
    dict lappend leaves [tree_branch $net] [list $net [$driver getInst] [net_driver_arrival $net]]
  }

  set moved 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$instance findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set sta_pin [get_pins -quiet "[$instance getName]/CLK"]
    if {![llength $sta_pin]} {
      continue
    }
    set slew [get_property $sta_pin slew_max]
    if {$slew eq "" || $slew <= $clock_pin_slew} {
      continue
    }
    set net [$clock_pin getNet]
    set branch [tree_branch $net]
    if {![dict exists $leaves $branch]} {
      continue
    }
    set arrival [net_driver_arrival $net]
    lassign [$instance getLocation] x y
    set best ""
    set best_distance 1e30
    foreach entry [dict get $leaves $branch] {
      lassign $entry leaf buffer leaf_arrival
      if {$leaf eq $net || $leaf_arrival eq "" || abs($leaf_arrival - $arrival) > 15.0} {
        continue
      }
      lassign [$buffer getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] own_x own_y
    set own_distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
    if {$best eq "" || $best_distance >= $own_distance / 2} {
      puts [format "eco: %s has %.1f ps clock slew, %.1f um from its leaf, no leaf of its branch within half that" \
              [$instance getName] $slew [ord::dbu_to_microns $own_distance]]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "eco: %s has %.1f ps clock slew, %.1f um from its leaf: moved to %s, %.1f um away" \
            [$instance getName] $slew [ord::dbu_to_microns $own_distance] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
  puts "eco: $moved flops moved to a nearer leaf"
}

# A clock gate clone that the tree stage left driving both a register beside
# it and two macro clock buffers 50 um away gave that register 85.7 ps of
# clock slew at TT in E10 (u_engine.u_table_access.cleared_read; at most 60).
# The gate is an ICGx1, so a gate output over the slew limit drives only a
# buffer beside it, and the buffer drives the gate's loads. With only the
# far loads moved (E11), the register's clock came 74 ps earlier than
# before (412.9 ps at SS, the earliest of the hierarchy, and the skew across
# both levels read 136.4 ps), since the tree had balanced it against the
# slow output. Each register on the gate therefore keeps its arrival: delay
# buffers go in front of it until it is back within half a step.
set gate_buffer      BUFx8_ASAP7_75t_L
set gate_max_delays  6

proc buffer_gate_outputs {} {
  global block clock_pin_slew gate_buffer gate_max_delays release_buffer release_step
  set buffered 0
  set delays 0
  foreach instance [$block getInsts] {
    # The mover gates' outputs are the trunks to the mover pins, which the
    # steps above time on their own
    if {![string match ICG* [[$instance getMaster] getName]] || [string match *mover_gate* [$instance getName]]} {
      continue
    }
    set output [$instance findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set slew [get_property [get_pins "[$instance getName]/GCLK"] slew_max]
    if {$slew eq "" || $slew <= $clock_pin_slew} {
      continue
    }
    set names {}
    set terms {}
    set registers {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      lappend terms $pin
      set master [[$pin getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers [list [$pin getInst] [clock_arrival [$pin getInst]]]
      }
    }
    lassign [$instance getLocation] gate_x gate_y
    regsub -all {[^A-Za-z0-9_]} [$instance getName] _ prefix
    insert_buffer -load_pins [sta_pins_by_name $names] -buffer_cell $gate_buffer \
      -location [list [ord::dbu_to_microns $gate_x] [expr {[ord::dbu_to_microns $gate_y] + 1.0}]] \
      -buffer_name clkbuf_eco_gate_$prefix -net_name clknet_eco_gate_$prefix
    # The resizer numbers the buffer's name, so its net is found from a load
    set buffered_net [[lindex $terms 0] getNet]
    $buffered_net setSigType CLOCK
    $buffered_net setNonDefaultRule NULL
    incr buffered
    puts [format "eco: %s drives %.1f ps of clock slew: its %d loads behind a buffer" \
            [$instance getName] $slew [llength $names]]

    foreach entry $registers {
      lassign $entry register before
      if {$before eq ""} {
        continue
      }
      set clock_pin [$register findITerm CLK]
      set now [clock_arrival $register]
      set added 0
      while {$now ne "" && $now < $before - $release_step / 2 && $added < $gate_max_delays} {
        regsub -all {[^A-Za-z0-9_]} [$register getName] _ name
        lassign [$register getLocation] x y
        insert_buffer -load_pins [get_pins "[$register getName]/CLK"] -buffer_cell $release_buffer \
          -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 1.0 + $added}]] \
          -buffer_name clkbuf_eco_hold_${name}_$added -net_name clknet_eco_hold_${name}_$added
        set delayed [$clock_pin getNet]
        $delayed setSigType CLOCK
        $delayed setNonDefaultRule NULL
        incr added
        incr delays
        set now [clock_arrival $register]
      }
      puts [format "eco: %s clock %.1f ps before, %.1f ps after with %d delay buffers" \
              [$register getName] $before $now $added]
    }
  }
  puts "eco: $buffered clock gate outputs buffered, $delays delay buffers to keep their registers' clocks"
}

proc sta_pins_by_name {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $name]
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Hold buffers on failing setup paths
# ------------------------------------------------------------------------------

# Hold repair ahead of routing left delay cells where the extraction shows
# hold to spare. On R8 an HB2 on axi3_wready cost 56 ps at SS of a path at
# -64.7 ps, whose hold at FF was +65.0 ps. A hold buffer on a failing setup
# path is taken out while its path keeps hold_spare_margin at FF, one at a
# time, since hold buffers stand in chains.
proc pin_delay_min {input output} {
  set delay 0.0
  foreach edge {rise fall} {
    set from [get_property $input arrival_min_$edge]
    set to   [get_property $output arrival_min_$edge]
    if {$from ne "" && $to ne "" && $from ne "INF" && $to ne "INF"} {
      set delay [expr {max($delay, $to - $from)}]
    }
  }
  return $delay
}

proc remove_spare_hold_buffers {} {
  global block hold_spare_margin

  set candidates {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[string match hold* $name] && [llength [get_pins -quiet $name/Y]]} {
      set setup [get_property [get_pins $name/Y] slack_max]
      if {$setup ne "INF" && $setup < 0} {
        lappend candidates [list $name $setup]
      }
    }
  }

  set removed 0
  foreach entry [lsort -real -index 1 $candidates] {
    set name [lindex $entry 0]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set setup [get_property $output slack_max]
    set hold [get_property $output slack_min]
    if {$setup eq "INF" || $hold eq "INF" || $setup >= 0} {
      continue
    }
    set delay [pin_delay_min $input $output]
    if {$hold - $delay < $hold_spare_margin} {
      continue
    }
    remove_buffers [get_cells $name]
    incr removed
    puts [format "eco: %s on a path at %.1f ps setup, %.1f ps hold, %.1f ps at FF: removed" \
            $name $setup $hold $delay]
  }
  puts "eco: $removed of [llength $candidates] hold buffers on failing setup paths removed"
}

# ------------------------------------------------------------------------------
# Scan enable leaves
# ------------------------------------------------------------------------------

# The tree stage hangs each root gate clone on the scan enable leaf of its
# original, so that some leaves reach clones up to 100 um away (E4: 53 pins
# over the slew limit, 0.77 ns at the dispatch gate clones' SE). The leaves
# were kept out of repair to hold the tiled tree; here repair may buffer them.
proc free_scan_leaves {} {
  global block
  set freed {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [string match scan_en_* [$net getName]]} {
      lappend freed [get_nets [$net getName]]
    }
  }
  if {[llength $freed]} {
    unset_dont_touch $freed
  }
  puts "eco: [llength $freed] scan enable nets open to repair"
}

# ------------------------------------------------------------------------------
# Hold at the SRAM inputs
# ------------------------------------------------------------------------------

# Routing every signal net again in the round moves hold by up to 31 ps, and
# the gather words into the tables' write data, repaired to the round's
# 15 ps, ended at -15.6 ps at FF (E6). The SRAM inputs need about 50 ps of
# hold at every corner, and their paths have setup to spare, so each input
# under macro_hold_target at FF with macro_hold_setup of setup left gets a
# delay cell at its pin ahead of the repair, which then repairs as before.
set macro_hold_cell   HB1xp67_ASAP7_75t_R
set macro_hold_target 40.0    ;# ps at FF
set macro_hold_setup  100.0   ;# ps at SS

proc pad_macro_hold {} {
  global block macros macro_hold_cell macro_hold_target macro_hold_setup
  set padded 0
  set short 0
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ni $macros} {
      continue
    }
    foreach pin [$instance getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set name "[$instance getName]/[[$pin getMTerm] getName]"
      set sta_pin [get_pins -quiet $name]
      if {![llength $sta_pin]} {
        continue
      }
      set hold [get_property $sta_pin slack_min]
      set setup [get_property $sta_pin slack_max]
      if {$hold eq "INF" || $hold >= $macro_hold_target} {
        continue
      }
      incr short
      if {$setup eq "INF" || $setup < $macro_hold_setup} {
        continue
      }
      lassign [$pin getAvgXY] found x y
      insert_buffer -load_pins $sta_pin -buffer_cell $macro_hold_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name macro_hold_$padded -net_name macro_hold_net_$padded
      incr padded
    }
  }
  puts "eco: $short SRAM inputs under $macro_hold_target ps of hold, $padded of them padded at the pin"
}

# ------------------------------------------------------------------------------
# Reset release stages against the other registers
# ------------------------------------------------------------------------------

# Each mover's reset release stage hangs on its mover gate's trunk, which
# leads the top's registers so that the mover pin can take its own insertion
# delay. The tree stage brings the stage to the groups' target on the tree's
# global route, but the extraction reads the mover trunks faster than it
# reads the other branches: on E9 mover 3's stage came at 375.7 ps at SS
# against a mean of 442.3 ps over the port registers (sign-off allows 50).
# Here each release group whose registers come more than release_window
# ahead of the mean over the core_clk registers near the ports gets delay
# buffers ahead of its own buffer, by the step of the tree stage's balance
# buffers. On R11 the mean was 469.4 ps over 62 registers within three cells
# of a port (the median of all 5,218 core_clk registers 472.1 ps), and mover
# 3's group went from 400.7 to 476.4 ps by three buffers.
set release_buffer BUFx4_ASAP7_75t_L
set release_step   23.0    ;# ps a balance buffer adds at SS (C24: 22.9 to 23.7)
set release_window 10.0    ;# ps

# The clock port at the root of a tree net
proc tree_root_port {net} {
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set above "NULL"
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" &&
          ([[$pin getMTerm] getName] in {A CLK})} {
        set above [$pin getNet]
      }
    }
    set net $above
  }
  return ""
}

proc clock_arrival {instance} {
  set pin [get_pins -quiet "[$instance getName]/CLK"]
  if {![llength $pin]} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# Registers within release_depth cells of a signal port, through logic
# but not through a macro or a mover
set release_depth 3

proc port_registers {} {
  global block release_depth
  set found [dict create]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getName] in {core_clk fabric_clk}} {
      continue
    }
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    set front [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < $release_depth && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
          if {$output == [$pin isInputSignal]} {
            continue
          }
          set instance [$pin getInst]
          set master [$instance getMaster]
          if {[$master isBlock] || [string match TIE* [$master getName]]} {
            continue
          }
          if {[$master isSequential]} {
            if {![string match ICG* [$master getName]]} {
              dict set found [$instance getName] $instance
            }
            continue
          }
          foreach other [$instance getITerms] {
            if {[$other getNet] ne "NULL" && $output == [$other isInputSignal] &&
                [[$other getNet] getSigType] ni {POWER GROUND}} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $found]
}

proc align_release_stages {} {
  global block release_buffer release_step release_window
  set ports {}
  foreach instance [port_registers] {
    if {[string match *u_mover_reset.* [$instance getName]]} {
      continue
    }
    set clock_pin [$instance findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [tree_root_port [$clock_pin getNet]] ne "core_clk"} {
      continue
    }
    set arrival [clock_arrival $instance]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend ports $arrival
    }
  }
  set sum 0.0
  foreach arrival $ports {
    set sum [expr {$sum + $arrival}]
  }
  set port_mean [expr {$sum / max(1, [llength $ports])}]
  set arrivals {}
  set groups [dict create]
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || ![$master isSequential]} {
      continue
    }
    set clock_pin [$instance findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    if {[tree_root_port [$clock_pin getNet]] ne "core_clk"} {
      continue
    }
    set arrival [clock_arrival $instance]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    if {[string match *u_mover_reset.* [$instance getName]]} {
      dict lappend groups [[$clock_pin getNet] getName] $instance
    } else {
      lappend arrivals $arrival
    }
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "eco: %d core_clk registers, median clock %.1f ps at SS (5th to 95th percentile %.1f to %.1f ps)" \
          [llength $sorted] $median [lindex $sorted [expr {[llength $sorted] / 20}]] \
          [lindex $sorted [expr {(19 * [llength $sorted]) / 20}]]]
  puts [format "eco: %d core_clk registers near the ports, mean clock %.1f ps at SS" [llength $ports] $port_mean]
  if {![llength $ports]} {
    error "eco: no register found near the ports"
  }
  set target $port_mean

  set added 0
  dict for {net_name instances} $groups {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set sum 0.0
    foreach instance $instances {
      set sum [expr {$sum + [clock_arrival $instance]}]
    }
    set before [expr {$sum / [llength $instances]}]
    set count [expr {int(round(($target - $before) / $release_step))}]
    if {$target - $before <= $release_window || $driver eq "NULL" || $count < 1} {
      puts [format "eco: reset release group on %s at %.1f ps: kept" $net_name $before]
      continue
    }
    set input [$driver getInst]
    set input_name "[$input getName]/A"
    lassign [$input getLocation] x y
    regsub -all {[^A-Za-z0-9_]} [$input getName] _ prefix
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -load_pins [get_pins $input_name] -buffer_cell $release_buffer \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 1.0 + $stage}]] \
        -buffer_name clkbuf_eco_release_${prefix}_$stage -net_name clknet_eco_release_${prefix}_$stage
      set buffered [[$input findITerm A] getNet]
      $buffered setSigType CLOCK
      $buffered setNonDefaultRule NULL
      incr added
    }
    set sum 0.0
    foreach instance $instances {
      set sum [expr {$sum + [clock_arrival $instance]}]
    }
    set after [expr {$sum / [llength $instances]}]
    puts [format "eco: reset release group on %s from %.1f to %.1f ps by %d buffers" $net_name $before $after $count]
  }
  puts "eco: $added delay buffers ahead of the reset release groups"
}

proc before_repair {} {
  free_scan_leaves
  nearer_scan_leaves eco
  remove_spare_hold_buffers
  buffer_mover_outputs eco
  nearer_leaves
  buffer_gate_outputs
  advance_launch
  retard_movers
  align_release_stages
  pad_macro_hold
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: after the clock steps %.1f ps setup, %.1f ps hold" $setup_slack $hold_slack]
}
