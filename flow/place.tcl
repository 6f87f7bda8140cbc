# ==============================================================================
# place.tcl  Taps, timing-driven placement and the placed timing
# ==============================================================================

set level $::env(LEVEL)
set build build/$level-$::env(REV)

source flow/platform.tcl
source flow/$level.cfg
load_design $build/3_pdn.odb slow
read_sdc constraints/$level.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Signal wire estimates of the level, where its extraction asks for them
if {[info exists signal_cap_scale]} {
  source flow/wire_rc.tcl
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo
global_connect

# ------------------------------------------------------------------------------
# Port buffers under the movers
# ------------------------------------------------------------------------------

# Every south port, each of which meets a mover pin, gets a buffer in the
# strip under the movers, in the row-staggered column under its pin, and the buffer is fixed
# there. A buffer that meets a tap takes the next row.
if {[info exists port_strip]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer_cell]
  set width [$master getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set mover_bottom 1e12
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      set mover_bottom [expr {min($mover_bottom, [[$instance getBBox] yMin])}]
    }
  }
  set strip_rows {}
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $mover_bottom} {
      lappend strip_rows $row
    }
  }

  # Occupied spans of each strip row, taps first
  set taken [dict create]
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} &&
        ![string match TAPCELL* [[$instance getMaster] getName]]} {
      continue
    }
    set box [$instance getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  proc span_free {spans left right} {
    foreach span $spans {
      lassign $span low high
      if {$left < $high && $right > $low} {
        return 0
      }
    }
    return 1
  }

  set strip_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $strip_rows]
  set row_count [llength $strip_rows]
  set buffered 0
  set port_index 0
  foreach port [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getBTerms]] {
    set net [$port getNet]
    set box [$port getBBox]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [$box yMin] > 0} {
      continue
    }
    set pin [lindex [$net getITerms] 0]
    if {![[[$pin getInst] getMaster] isBlock]} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set left [expr {(($centre - $width / 2) / $site_width) * $site_width}]
    set placed 0
    for {set attempt 0} {$attempt < 4 * $row_count && !$placed} {incr attempt} {
      set row [lindex $strip_rows [expr {($port_index + $attempt) % $row_count}]]
      set row_box [$row getBBox]
      set x [expr {$left + ($attempt / $row_count) * $site_width}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      set y [$row_box yMin]
      set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      if {![span_free $spans $x [expr {$x + $width}]]} {
        continue
      }
      regsub -all {[^A-Za-z0-9_]} [$port getName] _ name
      set buffer [odb::dbInst_create $block $master port_buffer_$name]
      set inner [odb::dbNet_create $block port_net_$name]
      $pin disconnect
      $pin connect $inner
      if {[$port getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
      } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
      }
      $buffer setOrient [$row getOrient]
      $buffer setLocation $x $y
      $buffer setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set placed 1
    }
    if {!$placed} {
      error "place: no strip row is free under [$port getName]"
    }
    incr buffered
    incr port_index
  }
  global_connect
  puts "place: $buffered port buffers in $row_count strip rows under the movers"
}

# Start of placement, as the floorplan check measures utilization
write_db $build/4_1_taps.odb

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The placer's own repair strings buffers along high-fanout nets (scan_en
# reached 17 in a row), so its changes are dropped and repair follows below.
# Where the level asks for it, the placer also spreads cells by its routing
# estimate, with the capacities that global routing will have: the top's
# gather data packed its west half and left 8,059 overflows at global route.
set placement_options [list -timing_driven -density $place_density -keep_resize_below_overflow 0]
if {$place_routability} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.20
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
write_db $build/4_2_global.odb

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# repair_design buffers scan_en as a chain along its wire, 870 ps through 15
# buffers in the mover, which the top then times through the mover's view.
# The net gets a tree by tiles instead, kept from later repair, so its leaves
# are sized for their tiles here: BUFx4 leaves on 12 um tiles left 2,698 scan
# enable pins at up to 1 ns of slew, BUFx12f on 8 um tiles 147 ps at most.
proc pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  return [list $x $y]
}

proc tile_groups {pins tile} {
  set groups [dict create]
  set tile_dbu [ord::microns_to_dbu $tile]
  foreach pin $pins {
    lassign [pin_location $pin] x y
    dict lappend groups [expr {$x / $tile_dbu}],[expr {$y / $tile_dbu}] $pin
  }
  return $groups
}

# A net never takes its buffer's name: the written netlist would declare one
# name twice, which Yosys refuses
proc buffer_loads {net pins cell name x y} {
  set block [ord::get_db_block]
  set instance [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$instance findITerm A] connect $net
  [$instance findITerm Y] connect $output
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  return $output
}

proc buffer_groups {net groups cell prefix} {
  set index 0
  set outputs {}
  dict for {key pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [pin_location $pin] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $pins]
    lappend outputs [buffer_loads $net $pins $cell ${prefix}_$index \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    incr index
  }
  return $outputs
}

set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
set scan_loads [$scan_enable getITerms]

set leaf_nets [buffer_groups $scan_enable [tile_groups $scan_loads $scan_leaf_tile] \
  BUFx12f_ASAP7_75t_R scan_en_leaf]
set trunk_nets [buffer_groups $scan_enable [tile_groups [$scan_enable getITerms] $scan_trunk_tile] \
  BUFx12_ASAP7_75t_R scan_en_trunk]
set port_box [$scan_port getBBox]
set root_net [buffer_loads $scan_enable [$scan_enable getITerms] BUFx16f_ASAP7_75t_R scan_en_root \
  [$port_box xMin] [$port_box yMin]]

# The root net spans the die and is left to repair_design for repeaters
set tree_nets {}
foreach net [concat $trunk_nets $leaf_nets] {
  lappend tree_nets [get_nets [$net getName]]
}
set_dont_touch $tree_nets
puts "place: scan_en tree of 1 root, [llength $trunk_nets] trunk and [llength $leaf_nets] leaf buffers for [llength $scan_loads] pins"

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
if {![info exists repair_setup_margin]} {
  set repair_setup_margin 0
}
repair_timing -setup -skip_pin_swap -repair_tns 0 -setup_margin $repair_setup_margin

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from repair and the timing-driven passes join the supplies too
global_connect

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area

write_db $build/4_place.odb
