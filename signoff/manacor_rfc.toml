# ============================================================================
# manacor_rfc.toml  Sign-off configuration of the top's start layout
# ============================================================================

# Release 1.0.1's RTL and its routed top, from which the functional ECO
# starts (signoff/manacor_rfc_eco.toml signs off the ECO'd top)
include = ["signoff/manacor_rfc.limits.toml", "signoff/manacor_rfc.common.toml",
           "signoff/manacor_rfc.bumps.toml"]
design  = "designs/manacor_rfc.json"

[files]
synth = "build/flow/results/asap7/manacor_rfc/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/manacor_rfc/eco/6_final.odb"
gds   = "build/flow/results/asap7/manacor_rfc/eco/6_final.gds"
