# ==============================================================================
# hpe_final.toml  Sign-off configuration of the top level, final revision
# ==============================================================================

include  = ["signoff/hpe.limits.toml", "signoff/hpe_common.toml"]
name     = "hpe-$rev"
design   = "designs/hpe_final.json"
patience = 3

[vars]
rev = "final"

[files]
synth = "build/hpe-$rev/1_synth.v"
odb   = "build/hpe-$rev/7_final.odb"
gds   = "build/hpe-$rev/7_final.gds"

# ------------------------------------------------------------------------------
# Frozen base layout
# ------------------------------------------------------------------------------

# The final revision is the base RTL with the patches of eco/final, built on
# the base floorplan
[frozen]
start  = "build/hpe-base/7_final.odb"
keep   = ["outline", "pins", "pin_order"]
reason = "the final revision keeps the base revision's outline, pins and pin order, so both revisions share one footprint"
