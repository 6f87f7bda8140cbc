# ==============================================================================
# hpe_buffers.tcl  Top level's buffers at the mover outputs and at its ports,
#                  and the clock gates' scan enable leaves
# ==============================================================================

# flow/cts_hpe.tcl runs the buffer steps on the placed top ahead of the
# clock tree, so that the tree stage's repair sizes the new cells and buffers
# their nets, and flow/eco_hpe.tcl runs the mover outputs' step again on the
# routed top. Both stages hang the clock gates' scan enables on their nearest
# leaves.

set mover_output_buffer     BUFx12f_ASAP7_75t_SL
set mover_output_min_length 20.0   ;# um from the pin to its farthest load
set bare_port_buffer        BUFx4f_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Buffers at the mover outputs
# ------------------------------------------------------------------------------

# No repair buffers a net that a mover output drives. On R8 job_ready of
# mover 3 drove 140 um of wire to its first gate, and the mover's clock to
# output grew from 366 to 415 ps at that load. Each output whose loads lie
# farther than mover_output_min_length gets a buffer straight above its pin.
# The AXI4 outputs end on the port buffers under the movers and keep their
# nets. The stage's name keeps the names of two rounds apart.
proc buffer_mover_outputs {stage} {
  global mover_output_buffer mover_output_min_length
  set block [ord::get_db_block]

  set inserted 0
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne "hpe_mover"} {
      continue
    }
    foreach pin [$instance getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lassign [$pin getAvgXY] found x y
      set length 0
      foreach load [$net getITerms] {
        if {[$load getInst] ne $instance} {
          lassign [$load getAvgXY] found load_x load_y
          set length [expr {max($length, abs($load_x - $x) + abs($load_y - $y))}]
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        set length [expr {max($length, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
      }
      if {[ord::dbu_to_microns $length] < $mover_output_min_length} {
        continue
      }
      set name "[$instance getName]_[[$pin getMTerm] getName]"
      set suffix [string map {. _ / _ [ _ ] _ \\ _} $name]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $mover_output_buffer \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 1.5}]] \
        -buffer_name mover_output_${stage}_$suffix -net_name mover_output_net_${stage}_$suffix
      incr inserted
      puts [format "%s: %s drives %.1f um of wire: buffered at its pin" $stage $name [ord::dbu_to_microns $length]]
    }
  }
  puts "$stage: $inserted mover outputs buffered"
}

# ------------------------------------------------------------------------------
# Buffers at bare ports
# ------------------------------------------------------------------------------

# Sign-off asks for a buffer at each port that switches. The strip gives one
# to each AXI4 port under a mover, and the tree stage's own pass to a port
# whose net meets a gate, but a port net that meets only flops or a mover pin
# kept none: both resets (their synchronizers), the movers' scan ports on the
# east edge, and the AHB-Lite outputs whose flops also feed logic (E6: 34
# ports). Such a port gets a buffer beside its pin, which alone meets the
# port: an input's loads move to the buffer's output, and an output's driver
# and loads to its input. Clock ports are the tree's.
proc buffer_bare_ports {stage} {
  global bare_port_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $bare_port_buffer]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set buffered {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getName] in $clock_ports} {
      continue
    }
    set pins [$net getITerms]
    if {![llength $pins]} {
      continue
    }
    if {[llength $pins] == 1 && [llength [$net getBTerms]] == 1} {
      set only [[[lindex $pins 0] getInst] getMaster]
      if {![$only isBlock] && [regexp {^(BUF|HB|INV)} [$only getName]]} {
        continue
      }
    }
    regsub -all {[^A-Za-z0-9_]} [$port getName] _ name
    set buffer [odb::dbInst_create $block $master bare_port_buffer_$name]
    set inner [odb::dbNet_create $block bare_port_net_$name]
    foreach pin $pins {
      $pin disconnect
      $pin connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffered [$port getName]
  }
  global_connect
  puts "$stage: [llength $buffered] bare ports buffered: $buffered"
}

# ------------------------------------------------------------------------------
# Scan enables of the clock gates
# ------------------------------------------------------------------------------

# The tree stage moves the root gates into a row under the clock pins after
# their test enables were hung on their leaves, and the mover gates stood
# 122 to 133 um from their leaves on C20. A clock gate whose scan enable
# leaf is farther than scan_leaf_reach takes the nearest leaf instead. The
# tree stage runs the step once the root gates stand in their row, and the
# ECO round again. The leaves' nets are kept from repair, so each is opened
# for the new pin alone.
set scan_leaf_reach 20.0   ;# um

proc nearer_scan_leaves {stage} {
  global scan_leaf_reach
  set block [ord::get_db_block]
  set leaves {}
  foreach instance [$block getInsts] {
    if {[string match scan_en_leaf_* [$instance getName]] && [[$instance findITerm Y] getNet] ne "NULL"} {
      lappend leaves $instance
    }
  }
  set reach [ord::microns_to_dbu $scan_leaf_reach]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set pin [$gate findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [$gate getLocation] x y
    lassign [[[$net getFirstOutput] getInst] getLocation] own_x own_y
    set own [expr {abs($own_x - $x) + abs($own_y - $y)}]
    if {$own <= $reach} {
      continue
    }
    set best ""
    set best_distance $own
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    set leaf_net [[$best findITerm Y] getNet]
    set kept [$leaf_net isDoNotTouch]
    $leaf_net setDoNotTouch 0
    set old_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $leaf_net
    $net setDoNotTouch $old_kept
    $leaf_net setDoNotTouch $kept
    incr moved
    puts [format "%s: %s took its scan enable %.1f um away, now from %s at %.1f um" \
            $stage [$gate getName] [ord::dbu_to_microns $own] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
  puts "$stage: $moved clock gates moved to a nearer scan enable leaf"
}
