# ============================================================================
# tdmr_det_meco.toml: sign-off configuration of a metal-only ECO
# ============================================================================

include = ["signoff/tdmr_det.limits.toml", "signoff/tdmr_det.settings.toml"]

# Release 1.4 sources, written by make release-1.4-sources
design = "build/release_1_4/design.json"

# The released build and the ECO's folder; -D base=FOLDER -D eco=FOLDER
# judges another pair
[vars]
base = "build/tdmr_det"
eco  = "build/meco/cmd_lost"

# The synthesized netlist is the patched RTL's, so equivalence compares
# the rewired layout with the changed function.
[files]
synth = "$eco/1_synth.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# Cells, fill, pins and outline stay exactly as released.
[frozen]
start = "$base/6_final.odb"
keep  = ["base_layers", "pins", "outline"]
