# ==============================================================================
# hpe.toml  Sign-off configuration of the engine's top level
# ==============================================================================

include  = ["signoff/hpe.limits.toml", "signoff/hpe_common.toml"]
design   = "design.json"
patience = 3

[vars]
rev = "base"

[files]
synth = "build/hpe-$rev/1_synth.v"
odb   = "build/hpe-$rev/7_final.odb"
gds   = "build/hpe-$rev/7_final.gds"
