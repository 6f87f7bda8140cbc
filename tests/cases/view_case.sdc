# ==============================================================================
# view_case.sdc  Case for the view check, scan_in held outside shift
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]

set_input_delay  -clock clk -max 400 [get_ports {data_in scan_in}]
set_input_delay  -clock clk -min   0 [get_ports {data_in scan_in}]
set_output_delay -clock clk -max 400 [get_ports {data_out scan_out}]
set_output_delay -clock clk -min   0 [get_ports {data_out scan_out}]

# As in the top, the scan input is held at 0 in every mode but shift
if {$::env(SIGNOFF_MODE) ne "shift"} {
  set_case_analysis 0 [get_ports scan_in]
}
