# ==============================================================================
# pdn.tcl  Power grid of one level
# ==============================================================================

set level $::env(LEVEL)
set build build/$level-$::env(REV)

source flow/platform.tcl
source flow/$level.cfg
load_design $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 straps cover the whole die of the top, movers included. The deck wants
# 45 nm between V6 cuts where pdngen puts 34, so the cut pitch is set.
if {$level eq "hpe"} {
  add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# SRAM supply stripes run east on M4. Each SRAM gets its own M5 straps, placed
# from its own edge so that every strap lands fully on the stripes.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram_256x64} -orient {R0 MY} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $macro_strap_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

if {$level eq "hpe"} {
  define_pdn_grid -name movers -voltage_domains CORE -macro -cells hpe_mover \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid movers -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

pdngen

write_db $build/3_pdn.odb
