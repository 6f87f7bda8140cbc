# ==============================================================================
# flat_clock_late.sdc  Mover constraints with one register clocked late
# ==============================================================================

source constraints/hpe_mover.sdc

# The last wire of one register's clock takes 200 ps, twice the skew limit
set register [lindex [sta::all_registers -clock_pins] 0]
set driver   [get_pins -of_objects [get_nets -of_objects $register] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $register 200
