.. ===========================================================================
.. README.rst
.. Late revision of the segmentation engine
.. ===========================================================================

=====================
Late revision
=====================

1. Change
=========

The late revision makes the run break range-scaled. A run continues when
``|R - state[r].range| <= T0 + (R >> k)``, where R is the range of the
selected point and k is RUN_SCALE[3:0]. k resets to 15, which keeps the base
rule for every range below 327.68 m, and it has its own register, so writing
RUN_BREAK never changes it. k is committed with the rest of the
configuration and copied per bank with T0 when a sector opens.

The threshold is an unsigned 17-bit sum, at most 131,070. The run former
registers the scaled range R >> k beside class_range (class_scaled), loaded
at every edge from the value that class_range takes at that edge, and with
the k of the cycle before. k changes only when a sector starts, when the
class stage is always empty, and the run former asserts this
(a_scale_settled). The window stage forms both bounds from the three terms
R, T0 and the scaled range in 18 bits and clamps them as the base does, so a
threshold over 65,535 opens the window to every range. Nothing is added
between the ring-state read data and the decision flop (decide_match). k is
the first member of the configuration structure, so no register bit of the
base changes its place.
The specification of the change is in the patched copies of the Tortosa-PCS
plan (sections 5.2, 5.4 and 8) and the Tortosa-PCS interface (section 3).

The frozen design stays as it is, and the late revision exists only as
``late_change.patch``, a unified diff for ``patch -p1`` against the frozen
tree. The patch is the source of the late revision.

2. Patch
========

The patch touches the files below. Lines are counted as the patch adds and
removes them.

============================ ===== ======= ==================================================
File                         Added Removed Change
============================ ===== ======= ==================================================
rtl/pcs_pkg.sv               2     0       run_scale as the first field, reset value 15
rtl/pcs_ahb_regs.sv          5     0       RUN_SCALE at 0x090, written and read
rtl/pcs_run_former.sv        34    6       k latched with T0, class_scaled, three-term bounds
rtl/pcs_ingest.sv            4     3       run_scale added to the unused fields of the fill
model/pcs_model.py           10    4       RUN_SCALE register and the scaled threshold
model/gen_cases.py           133   1       cases late_scale and late_config
model/check_model.py         30    0       pedestrian and wall at k = 15, 5 and 0
tb/pcs_tb_pkg.sv             1     1       RUN_SCALE as RW, reset 0x0000000F, mask 0xF
tb/pcs_tb.sv                 77    2       runs late_scale and late_config, RUN_SCALE writes
tb/unit/pcs_control_tb.sv    2     3       RUN_SCALE in the configuration image
tb/README.rst                12    1       runs and review coverage
doc/plan.rst                 43    20      continuation tests and section 8
doc/interface.rst            9     4       RUN_SCALE row and text
design.json                  4     5       late bench entries
============================ ===== ======= ==================================================

The crossing and the sequencer need no change, because the commit data, the
core shadow and each bank's copy hold the whole configuration structure.

``make_patch.sh edit`` writes ``build/eco/edit`` as the committed tree with
the patch applied. After editing it, ``make_patch.sh diff`` writes the patch
again, with dateless headers, from the difference to the committed tree.

A commit that changes a file listed above must write the patch again in the
same commit, because the patch must apply with no offset or fuzz. CI runs
``eco-patch`` on every landing to catch a commit that does not.

3. Build targets
================

The targets of ``eco.mk`` are listed below. They work in ``build/eco/src``
and never touch the frozen sources.

=================== ==========================================================
Target              Action
=================== ==========================================================
``eco-src``         Copies rtl, model, tb, tests, doc, models, design.json and
                    the simulator's bench include, applies the patch and
                    writes every case again with the patched generator. A hunk
                    that fails or needs an offset or fuzz stops the target.
``eco-patch``       The dry run of ``eco-src`` on the checkout itself, with
                    the same failure rule. It needs no copy and runs in CI.
``eco-model-check`` Requires the late model to reproduce every frozen case,
                    then runs the patched model check (case check, known
                    scenes, injected fault)
``eco-bench``       The same frozen-case check, then the patched bench on
                    every entry of the patched design.json, closing with
                    ``N passed, M failed``
=================== ==========================================================

``eco-model-check`` and ``eco-bench`` redo ``eco-src`` when the patch or a
frozen source is newer than the copy. The copy keeps its own build folder,
so the bench is compiled again only for changed sources.

4. Tests
========

None of the frozen cases writes RUN_SCALE, so on the late revision they run
with k at reset. The late model reproduces all of them bit for bit, and the
twelve base runs must pass on them unchanged. The late cases and the findings
of the design review that wait for the late revision are covered as given
below.

======= ================================= ====================================================
Finding Run                               Check
======= ================================= ====================================================
R13     every base run, late_scale        Frozen labels and descriptors with k at reset.
                                          RUN_SCALE reads 15 after reset. The first sector of
                                          late_scale breaks the wall in every column.
S3      tables, late_scale                RUN_BREAK writes of 0 and 0xFFF00032 leave
                                          RUN_SCALE at 15 and at 5, and RUN_SCALE writes leave
                                          RUN_BREAK. late_scale writes RUN_BREAK after
                                          RUN_SCALE = 5 before its commit.
S6      late_config                       T0 and k are committed together during the label
                                          pass of sector 200 while sector 201 is open. Sector
                                          201 must keep the old pair and sector 202 take the
                                          new one. The commit must end within the 1,024
                                          label beats of sector 200.
R/W     tables, reset_ahb, reset_both     RUN_SCALE reset value, writable bits [3:0] and
                                          reserved bits, also after hresetn
======= ================================= ====================================================

The late cases hold the scenes below.

=========== ======= =========================================================================
Case        Sectors Scenes
=========== ======= =========================================================================
late_scale  7       A pedestrian at 10 m before a wall at 30 m that steps 80 cm a column,
                    with k at reset, 5 and 0 (the pedestrian joins the wall only at 0), and
                    again after a write of 15. Steps of T0 + 1 at 400 m continue with k =
                    15 and break at 300 m. From 32,767 to 32,823 runs continue and break in
                    turn. T0 = 40,000 with k = 0 needs the 17th bit of the threshold. Blocks
                    on the second return alone continue only with that return's range
                    scaled.
late_config 3       Blocks whose steps continue only with T0 = 55 and k = 5, so a sector that
                    takes T0 of one commit and k of another changes its labels
=========== ======= =========================================================================

5. Results
==========

``make eco-bench`` passes all 11 runs of the patched design.json in Verilator,
and ``make eco-model-check`` passes with 8 of 8 frozen cases reproduced. The
runs are listed below, with the times of one run on this machine.

=========================================== ======== ====================================
Run                                         Time (s) Result
=========================================== ======== ====================================
workload                                    0.56     pass, 329 cycles a column (base 329)
review_scenes                               0.67     pass
cases overflow, malformed, config,          0.96     pass, each case from its own reset
degenerate
backpressure, seed 7                        0.15     pass
tables, seed 11                             0.13     pass
reset_core                                  0.30     pass
reset_ahb                                   0.10     pass
reset_both, seed 3, random start            0.50     pass
backpressure, review_scenes, seed 5         0.47     pass
late (late_scale, then late_config)         0.25     pass, commit at label beats 566 to 584
backpressure, late_scale, seed 13           0.21     pass
=========================================== ======== ====================================

The sign-off command allows at most twelve runs, so the late revision plays
the four short base cases in one run and both late tests in another. Each
case of such a run starts from both resets.

6. Faults seen
==============

Each new check was run once on a faulty copy of the late revision, and each
failed. The faults and the first failing line are given below.

=========================================== ====================================================
Fault                                       Failing check and line
=========================================== ====================================================
Hunk 3 moved by three lines                 ``make eco-src``: ``Hunk #3 succeeded at 427 (offset
                                            -3 lines).`` then ``eco-src: the patch does not
                                            apply cleanly``
A context line of hunk 3 changed            ``make eco-src``: ``1 out of 3 hunks FAILED`` then
                                            ``eco-src: the patch does not apply``
Interface hunk 2 moved by six lines         ``make eco-patch``: ``Hunk #2 succeeded at 359
                                            (offset 6 lines).`` then ``eco-patch: the patch does
                                            not apply cleanly``
Leading context of interface hunk 2 changed ``make eco-patch``: ``1 out of 2 hunks FAILED`` then
                                            ``eco-patch: the patch does not apply``
Model with k resetting to 0                 ``make eco-model-check``: ``eco: 0 of 8 frozen cases
                                            reproduced by the late model``
Model that ignores k                        ``check_model.py``: ``FAIL  range-scaled run break``,
                                            ``k = 5: largest wall cluster 0.15 of the wall``
k read from the core shadow, not the bank   late_config: ``lbl case late_config beat 1152
                                            (sector 1): expected ... 0x70d08020001, got ...
                                            0x70d08020003``
k resetting to 0 in the RTL                 workload: ``lbl case workload beat 1330 (sector 1)``,
                                            review_scenes at beat 1258, tables: ``reset value:
                                            register 0x090 expected 0x0000000f got
                                            0x00000000``, late_scale: ``RUN_SCALE after reset``
Commit 4,000 idle cycles after sector 201   late_config: ``commit ended at label beat 2048,
                                            outside the first label pass (1 to 1023)``
RUN_BREAK[19:16] also written into k        tables: ``RUN_SCALE after a RUN_BREAK write of 0:
                                            register 0x090 expected 0x00000005 got
                                            0x00000000``, late_scale: ``lbl case late_scale
                                            beat 200 (sector 0)``
Threshold wrapped to 16 bits                late_scale: ``lbl case late_scale beat 4224
                                            (sector 4): expected ... 0x800008020001, got ...
                                            0x800008020003``
a_scale_settled asking for height_valid     every run, at its first sector start: ``Assertion
                                            failed in pcs_tb.dut.u_run_former.a_scale_settled``,
                                            11 of 11 runs failed
class_scaled always from the first return   late_scale: ``lbl case late_scale beat 5248
                                            (sector 5): expected ... 0x8000000008080100, got
                                            ... 0x8000000008080300`` (design of the second
                                            trial)
=========================================== ====================================================

7. Layout
=========

``make eco-layout`` builds the late netlist as the routed base netlist plus a
patch (``patch_netlist.py``): new registers beside base neighbours in their
scan chains, copies of their neighbours' load logic, the small modules in
``logic/``, each synthesized on its own, and the window's carry-save row,
written cell by cell. Each base window adder becomes the compressor of its
bit, with bit i of the scaled range on its carry input, and a new chain of
SLVT full adders beside it adds the sum and carry vectors and drives the base
chain's outputs. The routed base takes the netlist through the layout tool's
netlist update with every base cell locked. The new loads that the update
ties to buffered inputs are then moved behind the port buffers, slew and
capacitance are repaired on the new nets alone, and hold is repaired under 3
ps at FF, all with every base cell held.

A new register takes its neighbour's clock leaf where both load under the
same enable. In release 2.0 synthesis puts class_range and the RUN_SCALE
words' neighbours behind clock gates, while class_scaled loads at every edge
and RUN_SCALE under a write enable of its own. Those 20 flops take the
nearest free leaf of the tree, by the routed DEF, which the tree balances
with the gated registers. class_range's D input then carries only the new
range, so the shifter module rebuilds the next range from that input,
class_range's output and its gate's enable. The 16 class_scaled flops form
one stretch of their chain behind class_range[0], so only the last of them
leads a gated flop in scan shift.

The figures of the late layout of release 2.0, made by the scripts of commit
``6ba854f``, are given below (the flow's own routed reports).

============================================ ==============================
Figure                                       Late
============================================ ==============================
New registers                                40
Cells added, removed                         239, 11
Base cells moved, resized                    0, 0
Hold buffers among the added cells           16
Setup WNS at SS, routed, own extraction      +22.5 ps
Run-break margin at SS, from the decision    319.8 ps
Run-break margin at SS, from the ring state  294.3 ps
Hold WNS at FF, routed, both modes           +6.3 ps
Router violations at the end                 0
============================================ ==============================

On the first late layout of release 2.0 each class_scaled flop hung on
class_range's gated leaf with class_range's D input shifted, as in release
1.1. The sign-off's equiv and rtl checks then found the 16 registers'
next states different from the late synthesis netlist and the late RTL
(run record of the layout trials of the gated netlist, section 5).

Release 1.1's late revision added 233 cells and removed 7 (run records of
the third and fourth trials of the late ECO). Its late bench caught 26 of 30
mutants over all modules and 17 of 20 in control logic (sign-off mutant
group at commit ``39149d3``), with survivors 1, 10, 17 and 19 over all
modules. Survivor 1 holds ``compress_b`` at 0 in the merger's
``UNION_COMPRESS`` state. The command proves it equivalent on the frozen
RTL, whose merger is the same text, but on the late RTL its proof ends at
the proof's CPU limit without an answer, so it counts as a survivor there.
The survivors of the release 2.0 draw are given in the run record of
release 2.0.

``make eco-equivalence`` proves the late synthesis netlist equal to the late
RTL with the equivalence tool, and the sign-off's equiv check proves the
routed late netlist equal to that synthesis netlist, so the chain from the
routed netlist to the late RTL is decided. The sign-off's rtl check also
compares the routed late netlist with the late RTL directly. On release 1.1
the target ran on the routed netlist and ended undecided after 2,443 s
(Tools, section 6).

8. Own layout checks
====================

The late layout is held to the base layout on the frozen items that the
sign-off command cannot judge for it. Its frozen table compares wires only
layer by layer, signal wires included, and its placement and clock tree items
fail on any moved cell or added sink, while the late revision moves cells and
adds registers to the tree.
``checks.mk`` holds the targets below. Each reads the databases as they stand
and never rebuilds them.

===================== =======================================================
Target                Action
===================== =======================================================
``eco-check-layout``  ``check_eco.tcl`` writes the special wiring, macros,
                      chains and registers of each database as text, and
                      ``check_eco.py`` compares the two and ends with
                      ``ECO LAYOUT PASS`` or ``ECO LAYOUT FAIL``
``eco-scan-sim``      The scan shift simulation on the late netlist with the
                      late chain report, which the late layout stage must
                      write in the base's format. A missing report fails.
``eco-reset-xcheck``  The four-state reset check on the patched copy of the
                      RTL, with its own testbench and models
===================== =======================================================

The base's leaf nets are the nets at the clock pins of its registers, so
they include the leaves under the four clock gates. A new register is one
that the late layout holds and the base does not. It must sit on a base leaf
net with the same driver and clock port as in the base. Its SI must come from
a scan flop output or a scan input, through buffers and inverters only, its
SE from scan_en without inversion, and its output must reach exactly one SI
or scan output. It must also lie on a chain traced from scan_out back to the
scan_in of the same number, of the clock that the chain is given in the
constraints. The checks were run on a copy of an earlier base layout and on
the trial late layout made on it. They gave the figures below.

============================================ ==================================
Figure                                       Trial
============================================ ==================================
VDD shapes, vias, missing, added             71,243, 54,707, 0, 0
VSS shapes, vias, missing, added             73,708, 56,798, 0, 0
Macros, changed                              13, 0
Registers base, late, new                    17,690, 17,730, 40
Base leaf nets                               510
New registers on base leaf nets              40 of 40
New registers on scan chains                 40 of 40 (chains 4, 6, 12, 15
                                             gain 12, 4, 16, 8)
Scan chains passed, late netlist             16 of 16
Unknown control outputs after reset, late    0
============================================ ==================================

Each check was run once on a faulty copy and failed. The copies were made of
the trial layout, its netlist or the patched RTL, and the targets were run
with ``ECO_LATE_LAYOUT``, ``ECO_LATE_NETLIST`` or ``ECO_SRC`` set to the
copy. The faults and the failing lines are given below.

===================== ============================ =====================================
Check                 Fault                        Failing lines
===================== ============================ =====================================
Special wiring        First M5 strap of VDD        ``MISS not in the late layout: swire
                      shortened by 0.54 um         VDD POWER ROUTED M5 251094 95088
                                                   251214 121296 STRIPE 0``, the same
                                                   with ``120756`` as not in the base,
                                                   ``ECO LAYOUT FAIL``
Macros                Ring-state macro moved       ``MISS macro
                      1.08 um east                 u_run_former.u_ring_state.u_macro: x
                                                   244674 in the base, 245754 in the
                                                   late layout``, ``macros base 13, late
                                                   13, changed 1``
New register clock    run_scale[0] clocked by a    ``MISS
                      new buffer on its leaf net   u_run_former.run_scale\[0\]$_DFFE_PP_
                                                   is clocked by clknet_late_fresh,
                                                   which clocks no base register``,
                                                   ``new registers on base leaf nets 39
                                                   of 40``
New register chain    run_scale[1] taken off its   ``MISS ... SI comes from
                      chain, its SI on its D net   cell:_137502__eco18891/Y``, ``its
                                                   output reaches 0 scan inputs or scan
                                                   outputs``, ``it lies on no chain
                                                   traced from a scan output``, ``new
                                                   registers on scan chains 39 of 40``
Scan shift            Late netlist with            ``chain 6 core_clk length 1162 seen
                      run_scale[2] shifting from   1161 inverting mismatches 574 FAIL``,
                      run_scale[0]                 ``SCAN FAIL 1 of 16 chains shift
                                                   wrongly``
Scan shift            No late chain report         ``eco-scan-sim: chain report
                                                   build/eco/flow/reports/scan_chains.txt
                                                   not found, the late layout stage must
                                                   write it``
Reset                 Patched copy without the     ``irq unknown in 1 of 623 samples,
                      reset of irq_q               first at 40.000 ns``, ``XCHECK FAIL 1
                                                   of 6 control outputs unknown after
                                                   reset``
===================== ============================ =====================================

The late layout stage does not write its chain report yet, so
``eco-scan-sim`` fails on the present tree. The passing run above took a
report traced from the trial netlist, which gave the base's own report line
for line when traced from the base netlist. The layout check does not time
the new sinks, which the sign-off's timing does, and the reset check watches
the six control outputs only, so the reset value of RUN_SCALE rests on the
bench.

9. Metal-only revision
======================

The metal-only revision makes the same late change on the base's spare cells
(Tortosa-PCS plan, section 12), so that only metal and via masks are new.
It starts from the routed and filled base and from the all-layer revision's
patched netlist as ``patch_netlist.py`` writes it, ahead of that revision's
own repair. ``metal.mk`` holds its targets, which work in ``build/metal``.

========================== ==================================================
Target                     Action
========================== ==================================================
``metal-map``              ``map_spares.py`` maps every added cell onto a
                           free spare of its function, writes the
                           connection changes, the register map and the
                           chain report of the metal netlist
``metal-layout``           ``metal_layout.tcl`` applies only connection
                           changes, mends slew and hold with free spare
                           buffers and delay cells, routes the changed nets
                           and stops if any cell was added, removed, moved
                           or resized. The base's finish stage writes the
                           views and adds no filler.
``metal-gds``,             GDS and hand-off views, as for the base
``metal-views``
``metal-frozen``           ``metal_signoff.py`` writes the sign-off's frozen
                           table and the crossing entries of the spares
                           from the register map
``metal-routed-timing``    Routed timing in both modes at SS and FF
``metal-check-layout``     The late layout check against the base
``metal-scan-sim``         Scan shift of the 16 chains on the metal netlist
``metal-reset-xcheck``     The four-state reset check on the metal netlist
                           with the kit's cell models
``metal-report``           ``metal_report.py``: spares used and left, nets
                           routed again, and the layers whose wiring differs
                           from the base's GDS
``metal-signoff``          The sign-off of ``signoff/pcs_metal.toml`` and
                           every target above, with the equivalence of the
                           late synthesis netlist to the late RTL
========================== ==================================================

The mapping puts the window's cells on the SLVT reserve alone, then the new
registers, then the gates in order of how many of their neighbours are
placed, each on the free spare of its function nearest the median of its
neighbours. A spare of a weaker drive or a slower flavour than the patch
chose costs 40 or 8 um more in that choice. Moves and pairwise swaps between
spares of one function then shorten the half-perimeter wire length of the
nets involved. A new register on an ungated leaf takes the free leaf whose
registers lie nearest its spare. Where the patch drove an output port from a
new gate, the port keeps its base buffer, or gets a spare buffer beside the
gate where the base drove it from an inverter. A base cell that the patch
removes stays as a dead load.

The metal netlist keeps the spares' names, so the sign-off pairs the new
registers with the late synthesis netlist's by function. The register map
(``build/metal/flow/register_map.txt``) gives each late register's spare,
and the crossing entries in ``signoff/pcs_metal_frozen.toml`` name the
spares of the four new bits of the crossing's held words. The constraints
bound the crossing by clock and need no change.
