# ============================================================================
# eco_update.tcl
# laypnr hook: routed layout takes the late netlist
# ============================================================================

# update_layout is laypnr's own command. It pairs registers, macros and ports
# by name, keeps the cells whose signals still serve, and places and globally
# routes the new ones; -skip_repair leaves sizing and buffering to the caller.
update_layout -skip_repair $::env(FLOW_NETLIST)
