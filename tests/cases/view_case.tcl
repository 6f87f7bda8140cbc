# ==============================================================================
# view_case.tcl  Timing view of the view check's case, one mode
# ==============================================================================

# Usage: SIGNOFF_MODE=func|shift VIEW_CASE_DIR=DIR openroad -exit tests/cases/view_case.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode         $::env(SIGNOFF_MODE)
set out          $::env(VIEW_CASE_DIR)

read_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef     $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog tests/cases/view_case.v
link_design  view_case

read_sdc tests/cases/view_case.sdc

file mkdir $out
write_timing_model -library_name view_case_$mode $out/view_case_$mode.lib
write_sdc -no_timestamp $out/view_case_$mode.sdc
