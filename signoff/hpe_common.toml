# ==============================================================================
# hpe_common.toml  Sign-off settings shared by both revisions of the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros and the hardened mover
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "hpe_mover"
lef  = "build/hpe_mover-$rev/hpe_mover.lef"
gds  = "build/hpe_mover-$rev/7_final.gds"
lib  = { slow = "build/hpe_mover-$rev/hpe_mover_slow.lib", typical = "build/hpe_mover-$rev/hpe_mover_typical.lib", fast = "build/hpe_mover-$rev/hpe_mover_fast.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hpe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hpe.sdc"]

# ------------------------------------------------------------------------------
# Port budgets in shift
# ------------------------------------------------------------------------------

# Shift keeps the functional budgets, which the 10 ns clocks meet easily
[[timing.port]]
name      = ["host_req_*", "host_fwd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["axi*"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.100]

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
# Crossings
# ------------------------------------------------------------------------------

# Synthesis names an output register after the parent's net, so the names
# below are those of the netlist, not of the RTL's own instances

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.request"]
reason = "four-phase request of an AHB-Lite access, fabric_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_crossing.acknowledge"]
reason = "four-phase acknowledge of an AHB-Lite access, core_clk to fabric_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["core_reset_n"]
reason = "the fabric side's view of the core reset, which ends an access with ERROR"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.interrupt_pending"]
reason = "interrupt status to the irq flop, a level that is held for many fabric cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_control.request_address", "u_control.request_size",
          "u_control.request_write", "u_control.request_write_data"]
reason = "held stable while the request is high; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.response_error", "u_control.response_read_data"]
reason = "loaded with the rise of the acknowledge when an access completes, not reset, so held through a core reset until the fabric side has read it on the synchronized acknowledge and started the next access"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are served alike by a single-beat slave, so only HTRANS[1] is decoded"
