# ==============================================================================
# hpe_mover.sdc  Timing constraints of the mover partition
# ==============================================================================

set typical_macros {fakeregfile_128x64}
source constraints/common.tcl

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

set core_period [dict get {flow 1000 func 1000 shift 10000} $mode]

create_clock -name core_clk -period $core_period [ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Functional: the chains and the clock gates' test enables are idle
if {$mode eq "func"} {
  set_case_analysis 0 [ports scan_en]
}

# Shift: the chains shift, and the reset is held released so that they keep
# their contents
if {$mode eq "shift"} {
  set_case_analysis 1 [ports scan_en]
  set_case_analysis 1 [ports core_rst_n]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# Jobs and completions (north edge, from and to the dispatcher)
# ------------------------------------------------------------------------------

# Both sides are registered, and the top keeps 60% of the period for its flop
# and the wire across the dispatcher's band.
set job_inputs  [ports job_valid job_entry* job_src* job_dst* job_mask* job_zero]
set job_outputs [ports job_ready done_* busy]

set_input_delay  {*}$core -max 600 $job_inputs
set_input_delay  {*}$core -min   0 $job_inputs
set_output_delay {*}$core -max 600 $job_outputs
set_output_delay {*}$core -min   0 $job_outputs

# ------------------------------------------------------------------------------
# AXI4 manager (south edge, straight above the top's axiK_* pins)
# ------------------------------------------------------------------------------

# The top's budget of 500 ps, plus 25 ps for its port buffer and the short
# wire down to its pin
set axi_inputs  [ports axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* \
                       axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*]
set axi_outputs [ports axi_arvalid axi_araddr* axi_arid* axi_rready \
                       axi_awvalid axi_awaddr* axi_awid* axi_wvalid axi_wdata* \
                       axi_wlast axi_bready]

set_input_delay  {*}$core -max 525 $axi_inputs
set_input_delay  {*}$core -min   0 $axi_inputs
set_output_delay {*}$core -max 525 $axi_outputs
set_output_delay {*}$core -min   0 $axi_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# Each mover's reset comes from a release flop of its own beside its pin, on
# the mover's own gated clock. The flop's clock to output with its inverter
# (about 120 ps at the slow corner) and the short wire (about 30 ps) leave
# 50 ps for skew: 200 ps. The reset-gated valid and ready outputs then keep
# 1000 - 200 - 600 - 30 = 170 ps.
set_input_delay {*}$core -max 200 [ports core_rst_n]
set_input_delay {*}$core -min   0 [ports core_rst_n]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max [expr {0.4 * $core_period}] [ports scan_in*]
set_input_delay  {*}$core -min 0                          [ports scan_in*]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [ports scan_out*]
set_output_delay {*}$core -min 0                          [ports scan_out*]

# As at the top, scan_en is free in the flow but static, and its net is
# bounded to a fifth of the 10 ns shift period
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [ports scan_en]
  set_input_delay {*}$core -min 0 [ports scan_en]
  set_max_delay 2000 -from [ports scan_en]
}
