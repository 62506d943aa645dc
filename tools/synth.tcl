# ============================================================================
# synth.tcl
# Flat synthesis of pcs_top at the SS corner
# ============================================================================

set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
set lib_dir  $env(PLATFORM_DIR)/lib/NLDM
set vts      $env(SYNTH_VTS)

set_thread_count $env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The first file sets the units, so the flops of the main flavour lead.
foreach vt $vts {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT].lib.gz
    }
}
foreach macro $env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Cell choice
# ============================================================================

# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has a set or clear.
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# ============================================================================
# Design
# ============================================================================

read_rtl -top $top {*}[split [string trim $env(SYNTH_FILES)]]

# Registers keep their names and polarity, so the sign-off RTL check and the
# equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# ============================================================================
# Clock gating
# ============================================================================

# One ICG for each enable that at least 16 register bits share (plan,
# section 11.3). The merger's find-loop registers keep their multiplexers,
# because their enable comes from the equivalence-table read in the same
# cycle. The gates' test enable is tied low here and joins scan_en in the
# layout's scan step.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -except {
    u_merger.union_* u_merger.find_* u_merger.compress_* u_merger.known_*
    u_merger.memo_* u_merger.rank_* u_merger.root_* u_merger.last_root*
    u_merger.hold_* u_merger.pair_*
}

# ============================================================================
# Build
# ============================================================================

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/$top.registers.tsv
report_results                   > $out_dir/results.rpt
report_cell_usage                > $out_dir/cell_usage.rpt
report_checks -path_count 20     > $out_dir/paths.rpt
report_memories                  > $out_dir/memories.rpt
