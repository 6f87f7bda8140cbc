# ==============================================================================
# hpe_mover.toml  Sign-off configuration of the mover partition
# ==============================================================================

include = "signoff/hpe_mover.limits.toml"
design  = "designs/hpe_mover.json"

[vars]
rev = "base"

[files]
synth = "build/hpe_mover-$rev/1_synth.v"
odb   = "build/hpe_mover-$rev/7_final.odb"
gds   = "build/hpe_mover-$rev/7_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The mover is tested inside the top's bench, whose gather tables need this
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# busy is a net inside the top, so a bench of the mover's own ports checks it.
[[extra_bench]]
top      = "hpe_mover_tb"
files    = ["tb/mover/hpe_mover_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hpe_mover.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hpe_mover.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every mover port is registered on both sides. The top keeps 60% of the
# period for the dispatcher's side, and the AXI4 budget is the top's 500 ps
# plus 25 ps for the top's port buffer and its short wire.
[[timing.port]]
name      = ["job_*", "done_*", "busy"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.525]
output_ns = [0.0, 0.525]

# The reset comes from a release flop beside each mover (clock to output and
# a short wire, 150 ps, plus 50 ps of skew)
[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.200]

# Shift keeps the functional budgets, which the 10 ns clock meets easily
[[timing.port]]
name      = ["job_*", "done_*", "busy"]
modes     = ["shift"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Scan ports keep 40% of the period outside, in each mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan, and the chains are stitched after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["job_zero"]
reason = "zero jobs come with the final revision; the base revision keeps the pin so that both revisions share one outline and pin list"

[[allow]]
what   = "constant_output"
names  = ["done_zero"]
reason = "the base revision reports no all-zero subpage; the pin is fixed for the final revision"

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every burst starts on a 64-byte line, so the low six address bits are always zero, as AXI4 allows for an aligned full-width burst"
