# ----------------------------------------------------------------------------
# pcs_eco.toml
# Sign-off configuration of the late revision
# ----------------------------------------------------------------------------

# The same limits as the base. The frozen table is written by the late layout
# stage (eco/frozen_except.py), since it names the base cells that the netlist
# update takes out or moves.
include = ["signoff/pcs.limits.toml", "signoff/pcs_feeds.toml", "signoff/pcs_common.toml",
           "signoff/pcs_eco_frozen.toml"]
design  = "build/eco/design.json"
patience = 3

[vars]
final = "build/eco/flow/final"
synth = "build/eco/flow/synth/pcs_top.v"

[files]
synth = "$synth"
def   = "$final/pcs_top.def"
gds   = "$final/pcs_top.gds"

# A resized cell is a new cell in the old one's place, so it counts with the
# added and moved ones against the late change's limit.
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved + cells_resized"
max    = 250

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
