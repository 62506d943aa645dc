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

# Release 2.0: power and area recovery (plan, section 11)
[[goal]]
figure = "power_mw"
max    = 75.0

[[goal]]
figure = "synth_cells"
max    = 88000

# Smaller than the die of release 1.1 (60,101 um2)
[[goal]]
figure = "die_area_um2"
max    = 60100
