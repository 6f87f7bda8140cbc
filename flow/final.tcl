# ==============================================================================
# final.tcl  Fill, supplies and the final database
# ==============================================================================

set level $::env(LEVEL)
set build build/$level-$::env(REV)

source flow/platform.tcl
source flow/$level.cfg
load_design $build/6_eco.odb slow

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decaps and fillers went in before detailed routing. Plain fillers have no
# metal beyond the rails, so any gap left after an ECO is filled here.
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

filler_placement -prefix LATE_FILLER_ $filler_cells
check_placement -verbose

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

global_connect

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

write_db      $build/7_final.odb
write_def     $build/7_final.def
write_verilog $build/7_final.v

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
write_sdc -no_timestamp $build/7_final.sdc

report_design_area
