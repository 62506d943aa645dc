# ----------------------------------------------------------------------------
# pcs_metal.toml
# Sign-off configuration of the metal-only late revision
# ----------------------------------------------------------------------------

# The same limits as the base. The frozen table and the crossing entries of
# the spares are written from the register map (eco/metal_signoff.py).
include = ["signoff/pcs.limits.toml", "signoff/pcs_feeds.toml", "signoff/pcs_common.toml",
           "signoff/pcs_metal_frozen.toml"]
design  = "build/eco/design.json"
patience = 3

[vars]
final = "build/metal/flow/final"
synth = "build/eco/flow/synth/pcs_top.v"

[files]
synth = "$synth"
def   = "$final/pcs_top.def"
gds   = "$final/pcs_top.gds"

# Only metal and via masks change: no cell is added, removed, moved or
# resized, fill included.
[[goal]]
figure = "metal_cells"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0

# Release 2.0: power and area recovery (plan, section 11)
[[goal]]
figure = "power_mw"
max    = 75.0

[[goal]]
figure = "synth_cells"
max    = 88000

[[goal]]
figure = "die_area_um2"
max    = 60100
