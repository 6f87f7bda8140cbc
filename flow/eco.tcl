# ==============================================================================
# eco.tcl  Timing ECO on the routed database
# ==============================================================================

set level $::env(LEVEL)
set build build/$level-$::env(REV)

source flow/platform.tcl
source flow/$level.cfg
load_design $build/6_route.odb {slow fast}

# The ECO works in the functional mode, where sign-off found the last hold
# misses. Shift paths were repaired in the flow's own mode, and the ECO only
# adds delay on them.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set hold_margin      15   ;# ps at FF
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
# Extraction drops the router's patches from the database in memory, and
# the router then finds every patched net in violation (725,782 violations
# 40% into the first pass of a round that routed 1,175 touched nets), so
# the routed database is extracted in a session of its own.
exec env EXTRACT_DB=$build/6_route.odb EXTRACT_SPEF=$build/6_eco_before.spef \
  openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build/6_eco_before.spef
read_spef -corner fast $build/6_eco_before.spef

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: extracted worst slack %.1f ps setup, %.1f ps hold" $setup_slack $hold_slack]

set block [ord::get_db_block]

if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "eco: nothing to repair, the routed database is kept"
  file copy -force $build/6_route.odb $build/6_eco.odb
  exit
}

# ------------------------------------------------------------------------------
# Cells before the repair
# ------------------------------------------------------------------------------

set before_cells [dict create]
set before_places [dict create]
foreach instance [$block getInsts] {
  dict set before_cells [$instance getName] [[$instance getMaster] getName]
  dict set before_places [$instance getName] [concat [$instance getLocation] [$instance getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $pins]
}

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# flow/eco_LEVEL.tcl may define before_repair, which runs on the extracted
# parasitics ahead of the repair. Cells that it adds are new, so they are
# legalized with the repair's own, and it runs inside the incremental global
# route: two mover lead nets made ahead of it got no guide and no wire in the
# first ECO round, with no router violation.
proc before_repair {} {}
if {[file exists flow/eco_$level.tcl]} {
  source flow/eco_$level.tcl
}
before_repair

# One tie cell of each kind drove the whole level (27 loads across the top,
# 1.14 ns of slew on R5), so each load gets its own
foreach tie_pin {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie_pin] 0]
}

# With extracted parasitics the resizer cannot rebuffer (RSZ-0075), so long
# wires with slow edges are buffered by the design repair first
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move, so that the rest keeps its routed place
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

# Only the nets that the repair touched lose their wires: new nets, nets
# whose pins changed, and the nets of every cell that was added, resized or
# moved. The tree's other wires stay, so that hold repaired on the routed
# tree still holds after the round.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before_cells $name] &&
      [dict get $before_cells $name] eq [[$instance getMaster] getName] &&
      [dict get $before_places $name] eq [concat [$instance getLocation] [$instance getOrient]]} {
    continue
  }
  foreach pin [$instance getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# With only the touched nets rerouted, the router's first pass on the top
# stalled at 90% with 6,253 violations for over 40 minutes. Every signal net
# is therefore routed again along its guide, and only the untouched clock
# nets keep their wires, so that hold repaired on the routed tree holds.
if {![info exists eco_keep_clock_wires]} {
  set eco_keep_clock_wires 0
}
set rerouted 0
set kept 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {$eco_keep_clock_wires && $type eq "CLOCK" && ![dict exists $touched [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $rerouted nets to route again, $kept clock nets keep their wires"

global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt

filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Should the router stop on the kept wires (DRT-0206 in a round that kept
# only the tree's), every wire is routed again along the same guides
if {[catch {detailed_route -output_drc $build/reports/6_eco_drc.rpt \
              -droute_end_iter $route_iterations -verbose 1} message]} {
  puts "eco: detailed route stopped ($message), every wire is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -output_drc $build/reports/6_eco_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
}

check_antennas -report_file $build/reports/6_eco_antennas.rpt

# The router reports no violation for a net that it never routed
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  write_db $build/6_eco_unrouted.odb
  error "eco: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}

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
