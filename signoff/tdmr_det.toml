# ============================================================================
# tdmr_det.toml: sign-off configuration of the detector block
# ============================================================================

include = ["signoff/tdmr_det.limits.toml", "signoff/tdmr_det.settings.toml"]

# Release 1.5 sources
design = "design.json"

# Build folder of the flow; -D build=FOLDER judges another run
[vars]
build = "build/tdmr_det"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"
