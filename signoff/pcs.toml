# ----------------------------------------------------------------------------
# pcs.toml
# Sign-off configuration of the segmentation engine
# ----------------------------------------------------------------------------

include = ["signoff/pcs.limits.toml", "signoff/pcs_feeds.toml", "signoff/pcs_common.toml"]
design  = "design.json"
patience = 3

# A frozen copy of a run can be judged with -D final=FOLDER -D synth=FILE
[vars]
final = "build/flow/final"
synth = "build/flow/synth/pcs_top.v"

[files]
synth = "$synth"
def   = "$final/pcs_top.def"
gds   = "$final/pcs_top.gds"
