# ==============================================================================
# idle_power.tcl  Power of a level on one simulated activity
# ==============================================================================

source scripts/flat_load.tcl

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The SDC is not read, because OpenSTA takes every pin of a clock network at
# its clock's full rate and not at the simulated one, which would count each
# gated branch as running. Deleting the clocks after the SDC crashes it, so
# the ports get the limits' driver and load here.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

sta::with_output_to_variable annotation {
  report_activity_annotation
}
puts $annotation

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

puts "power: $::env(POWER_RUN)"
report_power -digits 6
