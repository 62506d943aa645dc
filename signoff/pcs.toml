# ----------------------------------------------------------------------------
# pcs.toml
# Sign-off configuration of the segmentation engine
# ----------------------------------------------------------------------------

include = ["signoff/pcs.limits.toml", "signoff/pcs_feeds.toml"]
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

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pcs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcs_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Own models: the kit's register file model has other ports, and the RAM
# models here replace words on a write instead of ORing them in.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
