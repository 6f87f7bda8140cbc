# ==============================================================================
# abstract.tcl  Abstract and timing view of the mover for the top
# ==============================================================================

set level $::env(LEVEL)
set build build/$level-$::env(REV)

# The top can start from the placed mover. Once the mover is routed, the
# views are written again from its final database.
set stage 4_place
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}

# One corner a session, because with several loaded every view takes the
# slow corner's clock to output
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

source flow/platform.tcl
load_design $build/$stage.odb $corner

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the mover uses is blocked whole, so the top crosses it on
# M7 only and never meets its wires
write_abstract_lef -bloat_occupied_layers $build/$level.lef

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# Before the clock tree the mover's clock net is one unbuffered wire to every
# register, and write_timing_model turns it into 1.8 to 2.8 ns of clock
# insertion. The view is therefore written only from a stage with a tree, and
# until then the top times no path through a mover.
if {$stage in {4_place 3_pdn 2_floorplan}} {
  puts "abstract: no timing view from $stage, which has no clock tree"
  exit
}

read_sdc constraints/$level.sdc

# write_timing_model would count the SDC's port driver into every arc, so the
# inputs are driven ideally here and the top adds its own drivers
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
