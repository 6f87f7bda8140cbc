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

# Start of placement, as the floorplan check measures utilization
write_db $build/4_1_taps.odb

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The placer's own repair strings buffers along high-fanout nets (scan_en
# reached 17 in a row), so its changes are dropped and repair follows below
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
write_db $build/4_2_global.odb

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# repair_design still buffers scan_en as a chain along its wire, and
# repair_timing then splits the chain where it is critical
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 0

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
