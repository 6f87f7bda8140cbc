# ==============================================================================
# eco.tcl  Timing ECO on the routed database
# ==============================================================================

set level $::env(LEVEL)
set build build/$level-$::env(REV)

source flow/platform.tcl
source flow/$level.cfg
load_design $build/6_route.odb {slow fast}

set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# scan_en is held at 0 in the functional mode and at 1 in shift, so its
# setup paths at the functional period bind in no sign-off mode. The ECO
# leaves them out and keeps their hold checks.
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set hold_margin      5
set fill_cells       {}
set route_iterations 64

# Each flavour's implant needs fill of its own flavour beside it
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF.
# Extraction drops the router's patches from the database in memory, so an
# unchanged database is copied, never written from this session.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_eco_before.spef
read_spef -corner slow $build/6_eco_before.spef
read_spef -corner fast $build/6_eco_before.spef

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "eco: extracted worst slack %.1f ps setup, %.1f ps hold" $setup_slack $hold_slack]

if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "eco: nothing to repair, the routed database is kept"
  file copy -force $build/6_route.odb $build/6_eco.odb
  exit
}

# ------------------------------------------------------------------------------
# Cells and nets before the repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc net_signature {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set instance [$pin getInst]
    lappend pins "[$instance getName]/[[$pin getMTerm] getName]@[$instance getLocation]/[$instance getOrient]/[[$instance getMaster] getName]"
  }
  return [lsort $pins]
}

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_signature $net]
  }
}

set before_cells [dict create]
foreach instance [$block getInsts] {
  dict set before_cells [$instance getName] [[$instance getMaster] getName]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move, so that routed neighbours stay in place
set unchanged {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before_cells $name] &&
      [dict get $before_cells $name] eq [[$instance getMaster] getName] &&
      [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend unchanged $instance
  }
}
detailed_placement
foreach instance $unchanged {
  $instance setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt

filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc $build/reports/6_eco_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1

check_antennas -report_file $build/reports/6_eco_antennas.rpt

write_db $build/6_eco.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_eco_after.spef
read_spef -corner slow $build/6_eco_after.spef
read_spef -corner fast $build/6_eco_after.spef

foreach corner {slow fast} {
  puts "eco: corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
