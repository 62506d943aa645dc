=========================================
Run record: release 2.1 record sign-off
=========================================

1. Run
======

Release 2.1 puts 1,336 spare cells into the base and adds the metal-only late
revision (pcs_metal) on them, beside the all-layer late revision (Tortosa-PCS
plan, section 12). The layouts are those of the fourth spare base, made by
commit ``05e2292`` (run record of the spare base trials).

``make signoff SIGNOFF_ARGS=--record`` ran in the working build folder from
19:50 UTC. It built what the commit had changed (the base from global
routing, both late revisions, the views), signed off the three revisions in
turn, ran every own check and renewed runs/signoff.csv. It is no release
run: the build folder was not empty, and a clean run with ``--release`` of
one commit is still to be made, so release 2.0 stays the signed-off release.

.. image:: pictures/release_2_1_base.png
   :width: 600

The picture shows the routed spare base. The spares are too small to tell
apart at this scale.

2. Base
=======

The base gave the verdict below after 61 minutes.

.. code-block:: none

   SIGNOFF PASS pcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The
base's own checks in the same run gave the results below. The clock report
is the only miss, and it stands in signoff/pending.

=============================  ==============================================
Own check                      Result
=============================  ==============================================
Floorplan, placed layout       FLOORPLAN PASS, 55.30 % utilization
Floorplan, routed layout       FLOORPLAN PASS, 56.88 %, SLVT 0.15 % (170 cells)
Clock report at SS             CLOCKS FAIL, core_clk insertion 306.9 ps
                               against the flow's 300 ps (skew 23.8 ps)
Scan shift                     SCAN PASS, 16 of 16 chains
Four-state reset               XCHECK PASS, 0 unknown control outputs
Run-break margin at SS         RUN BREAK PASS, 301.5 ps (ring state) and
                               393.2 ps (decision), merger loop +227.5 ps
Spare report                   1,336 spares and 287 tie cells, 188.6 um2
                               (1.19 % of the cell area), 95.3 % of the
                               registers within 20 um of a cluster
=============================  ==============================================

The base's sign-off figures are given below against release 2.0.

=============================  ==================  ==================
Figure                         2.0, base           2.1, base
=============================  ==================  ==================
Synthesized cells              87,161              87,161
Die                            295.592 x 197.061   296.539 x 197.692
Die area                       58,250 um2          58,623 um2
Core                           291.222 x 192.510   292.194 x 193.320
Utilization, placed / final    55.32 / 56.80 %     55.30 / 56.88 %
Cell area                      15,600 um2          15,883 um2
Setup, func, SS / FF           +48.9 / +405.1 ps   +26.1 / +361.7 ps
Setup, shift, SS / FF          +242.4 / +450.7 ps  +199.4 / +404.1 ps
Hold, func, SS / FF            +28.6 / +9.7 ps     +29.8 / +8.5 ps
Hold, shift, SS / FF           +28.6 / +9.7 ps     +27.2 / +8.5 ps
IR drop, VDD / VSS             0.75 / 0.61 %       0.75 / 0.60 %
Power at TT                    58.72 mW            59.11 mW
Wire length                    874,000 um          886,000 um
Mutants, all / control         28 of 30, 17 of 20  28 of 30, 17 of 20
Coverage, lines / branches     99.54 / 98.71 %     99.54 / 98.71 %
=============================  ==================  ==================

Setup at SS fell from +48.9 to +26.1 ps and still meets the clock. The
base flow's setup repair aims at margins of 5 to 10 ps, so the slack above
that is what each layout happens to leave, and it was not chased. Power
rose by 0.39 mW. The spares' clocks and inputs are tied, so they add
leakage alone.

3. Late revisions
=================

The all-layer late revision, rebuilt on the spare base by its own scripts,
gave the verdict below after 53 minutes.

.. code-block:: none

   SIGNOFF PASS pcs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check held ports, pins, pin order, outline, clock tree and
placement, with the 40 new registers and the 12 base cells that the netlist
update took out as the listed exceptions. Its figures against release 2.0's
late revision are given below.

=============================  ==================  ==================
Figure                         2.0, late           2.1, all-layer
=============================  ==================  ==================
Synthesized cells              87,058              87,058
Cells added, removed, moved,   239, 11, 0, 0       230, 12, 0, 0
resized
Setup, func, SS / FF           +38.0 / +403.5 ps   +26.1 / +360.6 ps
Setup, shift, SS / FF          +242.4 / +450.6 ps  +198.4 / +403.6 ps
Hold, func, SS / FF            +28.7 / +7.1 ps     +29.8 / +6.3 ps
Hold, shift, SS / FF           +28.7 / +7.1 ps     +27.3 / +6.3 ps
IR drop, VDD / VSS             0.75 / 0.61 %       0.75 / 0.60 %
Power at TT                    58.75 mW            59.14 mW
Mutants, all / control         29 of 30, 17 of 20  29 of 30, 17 of 20
Coverage, lines / branches     99.54 / 98.85 %     99.54 / 98.85 %
=============================  ==================  ==================

Its own checks in the same run passed: the late layout check against the
base (``ECO LAYOUT PASS``, 0 misses), the scan shift of the 16 chains, the
four-state reset check of the late RTL and the equivalence tool's proof of
the late synthesis netlist against the late RTL (``EQUIVALENT``). Its own
routed report gives +17.7 ps of setup at SS, +6.6 ps of hold at FF in both
modes, and a run-break reserve of 301.5 ps (ring state) and 393.2 ps
(decision).

The metal-only revision gave the verdict below after 58 minutes.

.. code-block:: none

   SIGNOFF PASS pcs_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check held base_layers, clock_tree, pins, pin_order, outline and
ports against the base's final layout with 0 changes, the 40 used spare
flops being the listed exceptions, and the goal metal_cells was 0. The
equiv check proved all 17,768 registers' next states, clocks and resets
equal to the late synthesis netlist, and the crossings check took the four
new held bits under the spares' own crossing entry. The run's own checks
gave the results below.

=============================  ==============================================
Own check                      Result
=============================  ==============================================
Late layout check              ECO LAYOUT PASS, 0 misses (grid, macros, pins,
                               40 new registers on base leaves and chains)
Scan shift                     SCAN PASS, 16 of 16 chains
Four-state reset, netlist      failed to start in the run (a quoting fault
                               of its recipe), mended, then XCHECK PASS, 0
                               unknown control outputs, run alone
Equivalence of the late        EQUIVALENT
synthesis netlist to the
late RTL
Routed timing (own report)     setup +17.6 ps at SS, hold +9.1 / +8.8 ps at
                               FF in func / shift, run-break reserve 301.1 ps
Mask report                    0 of 910,350 cell instances differ, wiring
                               differs on M1 to M7 and V1 to V6 (13 masks)
=============================  ==============================================

Its figures are given below with the all-layer revision's.

=============================  ==================  ==================
Figure                         2.1, all-layer      2.1, metal
=============================  ==================  ==================
Cells added, removed, moved,   230, 12, 0, 0       0, 0, 0, 0
resized
Spares used (mapping, slew,    --                  216, 13, 0
hold), left                                        (1,107 left)
Nets routed again              --                  537 (sign-off)
Setup, func, SS / FF           +26.1 / +360.6 ps   +26.1 / +361.6 ps
Setup, shift, SS / FF          +198.4 / +403.6 ps  +199.3 / +404.1 ps
Hold, func, SS / FF            +29.8 / +6.3 ps     +29.9 / +8.5 ps
Hold, shift, SS / FF           +27.3 / +6.3 ps     +27.8 / +8.5 ps
IR drop, VDD / VSS             0.75 / 0.60 %       0.75 / 0.60 %
Power at TT                    59.14 mW            59.14 mW
Mutants, all / control         29 of 30, 17 of 20  29 of 30, 17 of 20
=============================  ==================  ==================

The spares used by master are in build/metal/flow/reports/metal.rpt of a
run. The window's chain took 32 of the 36 SLVT adders of its reserve, the
new registers 36 of 198 SDFHx1 and 4 of 8 SDFHx4 spares, and the patch's
buffers, the port buffers and slew repair 20 of the 148 BUFx2 spares.

4. Not done
===========

The three revisions gave SIGNOFF PASS in the record run, but no clean
release run of a single commit was made, so release 2.1 is not released.
The record run ended with exit 1, for the clock report and the reset check's
recipe fault above. The own clock report misses the flow's own 300 ps insertion
target by 6.9 ps. The leaves that gain a spare flop in the metal revision
are routed again whole (finding F2).
