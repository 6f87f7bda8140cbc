# ==============================================================================
# route.tcl  Global route, repair, decaps and detailed route
# ==============================================================================

set level $::env(LEVEL)
set build build/$level-$::env(REV)

source flow/platform.tcl
source flow/$level.cfg
load_design $build/5_cts.odb {slow fast}

set ::clock_tree_built 1
read_sdc constraints/$level.sdc

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set hold_margin      15   ;# sign-off's extraction read 8 ps less hold than global route
set fill_cells       {}
set route_iterations 64

# Each flavour's implant needs fill of its own flavour beside it
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

# Signal wire estimates of the level, where its extraction asks for them
if {[info exists signal_cap_scale]} {
  source flow/wire_rc.tcl
}

# M2 carries most pin access, so global route leaves it the most room. A
# level's settings may give other reductions.
if {![info exists route_adjustments]} {
  set route_adjustments [list M2 0.45 M3 0.30 M4-$max_routing_layer 0.20]
}
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $build/reports/6_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "route: timing at global route, before repair"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

global_route -start_incremental
# A level may repair slew and capacitance short of the Liberty limits, where
# its extraction reads the wires slower than global route does
if {[info exists repair_slew_margin]} {
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
} else {
  repair_design
}
if {![info exists repair_setup_margin]} {
  set repair_setup_margin 0
}
repair_timing -setup -repair_tns 100 -skip_pin_swap -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_congestion_repair.rpt

estimate_parasitics -global_routing
puts "route: timing at global route, after repair"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1

# The routed guides and the repaired netlist, so that detailed routing can be
# judged and run again from here
write_db $build/6_1_global.odb

# ------------------------------------------------------------------------------
# Decaps and fill
# ------------------------------------------------------------------------------

# Decaps carry M1 shapes, which can break spacing to routed wires, so they go
# in before detailed routing, with plain fillers for the gaps too narrow for
# a decap.
filler_placement -prefix FILLER_ $fill_cells
global_connect

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc $build/reports/6_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1

check_antennas -report_file $build/reports/6_antennas.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set markers 0
if {[file exists $build/reports/6_route_drc.rpt]} {
  set channel [open $build/reports/6_route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $channel
}
puts "route: $markers router violations"

report_design_area
write_db $build/6_route.odb
