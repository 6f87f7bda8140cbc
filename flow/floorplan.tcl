# ==============================================================================
# floorplan.tcl  Outline, rows and tracks of one level
# ==============================================================================

set level $::env(LEVEL)
set build build/$level-$::env(REV)

source flow/platform.tcl
source flow/$level.cfg
load_design $build/1_synth.v

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The top is as wide as its row of four movers and their channels, and as tall
# as the port buffer strip, a mover and the band that holds the gather tables
# and the select logic.
if {$level eq "hpe"} {
  set mover [[ord::get_db] findMaster hpe_mover]
  set mover_width  [ord::dbu_to_microns [$mover getWidth]]
  set mover_height [ord::dbu_to_microns [$mover getHeight]]

  set die_width  [expr {2 * $core_margin_x + 4 * $mover_width + 3 * $mover_channel}]
  set die_height [expr {2 * $core_margin_y + $port_strip + $mover_height + $band_height}]

  puts [format "mover %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
    $mover_width $mover_height $die_width $die_height [expr {$die_width / $die_height}]]
}

set core_right [expr {$die_width - $core_margin_x}]
set core_top   [expr {$die_height - $core_margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top] \
  -site      $site

make_platform_tracks

write_db $build/2_1_floorplan.odb
