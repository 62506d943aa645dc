# ============================================================================
# eco_place.tcl
# laypnr hook: placement of the late revision's new cells
# ============================================================================

# improve_placement is laypnr's own command. It anneals the unlocked cells,
# here only the new ones, for wire length and, from effort 2 on, timing.
estimate_parasitics -placement
improve_placement -effort 4
