# ==============================================================================
# hpe.sdc  Timing constraints of the engine's top level
# ==============================================================================

set typical_macros {fakeram_256x64 fakeregfile_128x64}
source constraints/common.tcl

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

set core_period [dict get {flow 1000 func 1000 shift 10000} $mode]

create_clock -name core_clk -period $core_period [ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# The mover's registers follow its clock pin by its own tree, 142 to 187 ps
# in its slow view. The top's tree is built so that the mover pins lead the
# top's registers by the mean of the two, and until the tree exists the flow
# gives the pins that lead as ideal latency.
set block_clock_latency 165

if {$mode eq "flow" && ![info exists ::clock_tree_built]} {
  set_clock_latency -$block_clock_latency [get_pins {u_mover0/core_clk u_mover1/core_clk u_mover2/core_clk u_mover3/core_clk}]
}

# ------------------------------------------------------------------------------
# fabric_clk
# ------------------------------------------------------------------------------

set fabric_period [dict get {flow 2500 func 2500 shift 10000} $mode]

create_clock -name fabric_clk -period $fabric_period [ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold   8 [get_clocks fabric_clk]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Functional: the chains and the clock gates' test enables are idle
if {$mode eq "func"} {
  set_case_analysis 0 [ports scan_en]
}

# Shift: the chains shift, and both resets are held released so that the
# chains keep their contents
if {$mode eq "shift"} {
  set_case_analysis 1 [ports scan_en]
  set_case_analysis 1 [ports core_rst_n]
  set_case_analysis 1 [ports fabric_rst_n]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# ------------------------------------------------------------------------------
# Host requests (west edge, core_clk)
# ------------------------------------------------------------------------------

set host_inputs  [ports host_req_valid host_req_addr* host_req_opcode* host_req_tag* \
                        host_fwd_ready]
set host_outputs [ports host_req_ready host_fwd_valid host_fwd_addr* host_fwd_opcode* \
                        host_fwd_tag*]

set_input_delay  {*}$core -max 400 $host_inputs
set_input_delay  {*}$core -min   0 $host_inputs
set_output_delay {*}$core -max 450 $host_outputs
set_output_delay {*}$core -min   0 $host_outputs

# ------------------------------------------------------------------------------
# AXI4 managers (south edge, core_clk)
# ------------------------------------------------------------------------------

set axi_inputs  [ports axi*_arready axi*_rvalid axi*_rdata* axi*_rid* axi*_rresp* \
                       axi*_awready axi*_wready axi*_bvalid axi*_bid* axi*_bresp*]
set axi_outputs [ports axi*_arvalid axi*_araddr* axi*_arid* axi*_rready \
                       axi*_awvalid axi*_awaddr* axi*_awid* axi*_wvalid axi*_wdata* \
                       axi*_wlast axi*_bready]

set_input_delay  {*}$core -max 500 $axi_inputs
set_input_delay  {*}$core -min   0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min   0 $axi_outputs

# Every burst starts on a 64-byte line, so each mover ties the six low address
# bits to zero, and its timing view has no arc to them. They are declared
# constant at the mover pins, where the top's ports take them.
foreach mover {u_mover0 u_mover1 u_mover2 u_mover3} {
  for {set bit 0} {$bit < 6} {incr bit} {
    set_case_analysis 0 [get_pins "$mover/axi_araddr\[$bit\]"]
    set_case_analysis 0 [get_pins "$mover/axi_awaddr\[$bit\]"]
  }
}

# ------------------------------------------------------------------------------
# AHB-Lite and interrupt (north edge, fabric_clk)
# ------------------------------------------------------------------------------

set ahb_inputs  [ports ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* \
                       ahb_hwdata* ahb_hready]
set ahb_outputs [ports ahb_hreadyout ahb_hresp ahb_hrdata* irq]

set_input_delay  {*}$fabric -max 1000 $ahb_inputs
set_input_delay  {*}$fabric -min    0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min    0 $ahb_outputs

# ------------------------------------------------------------------------------
# Scan (east edge)
# ------------------------------------------------------------------------------

# Chains 0 to 19 run on core_clk, chain 20 on fabric_clk
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs  {*}[ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core   -max [expr {0.4 * $core_period}]   $core_scan_inputs
set_input_delay  {*}$core   -min 0                             $core_scan_inputs
set_output_delay {*}$core   -max [expr {0.4 * $core_period}]   $core_scan_outputs
set_output_delay {*}$core   -min 0                             $core_scan_outputs
set_input_delay  {*}$fabric -max [expr {0.4 * $fabric_period}] [ports {scan_in[20]}]
set_input_delay  {*}$fabric -min 0                             [ports {scan_in[20]}]
set_output_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0                             [ports {scan_out[20]}]

# Chains 0 to 15 run from the east pins straight to the movers' own scan
# pins, up to 400 um away, and serve in shift alone. The movers' timing views
# cannot show that scan_en deselects their scan inputs, so outside shift the
# inputs are held at 0, and the outputs, which the tester reads only while
# shifting, are not timed. Shift times both at its 10 ns period.
set mover_scan_inputs  {}
set mover_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend mover_scan_inputs  {*}[ports "scan_in\[$chain\]"]
  lappend mover_scan_outputs {*}[ports "scan_out\[$chain\]"]
}

if {$mode ne "shift"} {
  # Mover chain scan inputs held at 0 outside shift
  set_case_analysis 0 $mover_scan_inputs
  # Mover chain scan outputs, read only while shifting
  set_false_path -to $mover_scan_outputs
}

# The flow leaves scan_en free so that shift paths are timed and repaired. It
# is a static test signal that changes only between shift and capture, with
# the clocks at 100 MHz, and neither signed-off mode times it. The flow
# bounds its net to its 4,800 scan and clock gate pins, in either domain, to
# a fifth of the 10 ns shift period, so that repair does not take its buffer
# chain for a functional path.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [ports scan_en]
  set_input_delay {*}$core -min 0 [ports scan_en]
  set_max_delay 2000 -from [ports scan_en]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a two-stage
# synchronizer, so no clock edge can be related to it. Its assertion must still
# reach every synchronizer and every gated valid and ready output within one
# cycle of the clock that it resets.
set_max_delay 1000 -ignore_clock_latency -from [ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [ports fabric_rst_n]

# An asynchronous assertion has no hold relation to any clock edge
set_false_path -hold -from [ports core_rst_n fabric_rst_n]

# Each mover gates its handshake outputs with its reset pin. The pin's
# release stage falls only by its asynchronous clear, and in the cycle after
# it rises every register behind those gates still holds its reset value, so
# no clock edge reaches an output through the reset pin. Proved by
# scripts/release_proof.sh on both revisions. The paths start at the release
# stages, the only clocked drivers of the pins: OpenSTA matches no path for
# -from core_clk together with -through a macro's reset pin, so that form cut
# nothing (runs E4 to E8).
set mover_handshake_outputs {job_ready done_valid axi_arvalid axi_rready axi_awvalid axi_wvalid axi_wlast axi_bready}
set mover_release_stages [get_cells -filter "ref_name =~ DFF*" *g_mover_reset*u_mover_reset.rst_n_out*]
set_false_path -from $mover_release_stages -through [get_pins u_mover*/core_rst_n] \
  -through [get_pins [lmap output $mover_handshake_outputs {string cat u_mover*/ $output}]]

# ------------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ------------------------------------------------------------------------------

# The AHB-Lite access crosses by a four-phase request and acknowledge through
# two-stage synchronizers, with address, data and response held stable while
# the synchronized handshake that qualifies them is high. Each path is bounded
# by one core_clk period so that held data settles before the two-stage
# synchronized request or acknowledge can select it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
