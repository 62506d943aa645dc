=========================================
Run record: release 2.1 record sign-off
=========================================

1. Run
======

Release 2.1 puts 1,336 spare cells into the base and adds the metal-only late
revision (pcs_metal) on them, beside the all-layer late revision (Tortosa-PCS
plan, section 12). The layouts are made by commit ``12dd277``: the fourth
spare base of the run record of the spare base trials, with its clock trees
built again at a leaf slew aim of 55 ps (run record of the core_clk insertion
trials).

The first record run, of commit ``05e2292``, gave SIGNOFF PASS on all three
revisions, but the own clock report failed with core_clk insertion at
306.9 ps against the flow's 300 ps target. A clean run of that commit from
an empty build folder reproduced the base, all-layer and metal DEF files bit
for bit, and was stopped before its sign-off, since the base was to change.

``make signoff SIGNOFF_ARGS=--record`` of commit ``12dd277`` ran in the
working build folder from 01:00 UTC. The base had been built again from the
floorplan with the new setting, since the settings file is an input of every
layout stage, and its repaired placement came out identical to the first
record's. The run signed off the three revisions in turn, ran every own
check and renewed runs/signoff.csv. It is no release run, because the build
folder was not empty.

.. image:: pictures/release_2_1_base.png
   :width: 600

The picture shows the routed spare base. The spares are too small to tell
apart at this scale.

2. Base
=======

The base gave the verdict below after about 50 minutes.

.. code-block:: none

   SIGNOFF PASS pcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The
base's own checks in the same run gave the results below.

=============================  ==============================================
Own check                      Result
=============================  ==============================================
Floorplan, placed layout       FLOORPLAN PASS, 55.30 % utilization
Floorplan, routed layout       FLOORPLAN PASS, 56.71 %, SLVT 0.17 % (170 cells)
Clock report, SS and FF        CLOCKS PASS, core_clk insertion 286.9 ps at SS
                               (skew 24.2 ps), macro lead 51.1 to 69.5 ps
Scan shift                     SCAN PASS, 16 of 16 chains
Four-state reset               XCHECK PASS, 0 unknown control outputs
Run-break margin at SS         RUN BREAK PASS, 331.1 ps (ring state) and
                               355.3 ps (decision), merger loop +194.8 ps
Spare report                   1,336 spares and 287 tie cells, 188.6 um2
                               (1.19 % of the cell area), 95.2 % of the
                               registers within 20 um of a cluster (largest
                               25.7 um)
Views                          VIEWS PASS
=============================  ==============================================

The base's sign-off figures are given below against release 2.0 and the
first record run.

=============================  ==================  ==================  ==================
Figure                         2.0, base           2.1, first record   2.1, base
=============================  ==================  ==================  ==================
Synthesized cells              87,161              87,161              87,161
Die                            295.592 x 197.061   296.539 x 197.692   296.539 x 197.692
Die area                       58,250 um2          58,623 um2          58,623 um2
Core                           291.222 x 192.510   292.194 x 193.320   292.194 x 193.320
Utilization, placed / final    55.32 / 56.80 %     55.30 / 56.88 %     55.30 / 56.71 %
Cell area                      15,600 um2          15,883 um2          15,787 um2
Setup, func, SS / FF           +48.9 / +405.1 ps   +26.1 / +361.7 ps   +41.4 / +363.4 ps
Setup, shift, SS / FF          +242.4 / +450.7 ps  +199.4 / +404.1 ps  +223.7 / +402.4 ps
Hold, func, SS / FF            +28.6 / +9.7 ps     +29.8 / +8.5 ps     +22.7 / +9.4 ps
Hold, shift, SS / FF           +28.6 / +9.7 ps     +27.2 / +8.5 ps     +14.6 / +9.0 ps
core_clk insertion at SS       298.4 ps (own)      306.9 ps (own)      286.9 ps (own)
Clock slew at TT               --                  --                  34.6 ps
IR drop, VDD / VSS             0.75 / 0.61 %       0.75 / 0.60 %       0.74 / 0.60 %
Power at TT                    58.72 mW            59.11 mW            58.52 mW
Wire length                    874,000 um          886,000 um          885,000 um
Mutants, all / control         28 of 30, 17 of 20  28 of 30, 17 of 20  28 of 30, 17 of 20
Coverage, lines / branches     99.54 / 98.71 %     99.54 / 98.71 %     99.54 / 98.71 %
=============================  ==================  ==================  ==================

The tree with fewer buffers took 96 um2 of cell area and 0.59 mW of power
off the first record's base, and setup at SS rose by 15.3 ps. Hold at SS in
the shift mode fell to +14.6 ps but is not the binding corner, which stays
FF at +9.0 ps.

3. Late revisions
=================

The all-layer late revision, rebuilt on the base by its own scripts, gave
the verdict below after about 50 minutes.

.. code-block:: none

   SIGNOFF PASS pcs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check held ports, pins, pin order, outline, clock tree and
placement, with the 40 new registers and the 19 base cells that the netlist
update took out as the listed exceptions, and its goal eco_cells was 231 of
250. Its own checks in the same run passed: the late layout check against
the base (``ECO LAYOUT PASS``), the scan shift of the 16 chains, the
four-state reset check of the late RTL and the equivalence tool's proof of
the late synthesis netlist against the late RTL (``EQUIVALENT``). Its own
routed report gives +29.8 ps of setup at SS, +5.8 ps of hold at FF in both
modes, and a run-break reserve of 331.0 ps (ring state) and 355.3 ps
(decision).

The metal-only revision gave the verdict below after about 50 minutes.

.. code-block:: none

   SIGNOFF PASS pcs_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check held base_layers, clock_tree, pins, pin_order, outline and
ports against the base's final layout with 0 changes, the 40 used spare
flops being the listed exceptions, and the goal metal_cells was 0. The
equiv check proved all 17,768 registers' next states, clocks and resets
equal to the late synthesis netlist. The run's own checks gave the results
below.

=============================  ==============================================
Own check                      Result
=============================  ==============================================
Late layout check              ECO LAYOUT PASS (grid, macros, pins, 40 new
                               registers on base leaves and chains)
Scan shift                     SCAN PASS, 16 of 16 chains
Four-state reset, netlist      XCHECK PASS, 0 unknown control outputs
Equivalence of the late        EQUIVALENT
synthesis netlist to the
late RTL
Routed timing (own report)     setup +12.9 ps at SS, hold +9.5 ps at FF in
                               both modes, run-break reserve 323.4 ps (ring
                               state) and 355.1 ps (decision)
Mask report                    0 of 912,145 cell instances differ, wiring
                               differs on M1 to M7 and V1 to V6 (13 masks)
=============================  ==============================================

The flow's own setup at SS reads below the sign-off's +35.1 ps, because its
extraction reads more capacitance (run record of the flow and sign-off
timing).

The figures of both late revisions are given below.

=============================  ==================  ==================  ==================
Figure                         2.0, late           2.1, all-layer      2.1, metal
=============================  ==================  ==================  ==================
Synthesized cells              87,058              87,058              87,058
Cells added, removed, moved,   239, 11, 0, 0       231, 19, 0, 0       0, 0, 0, 0
resized
Spares used, left              --                  --                  231 (12 for slew,
                                                                       0 for hold), 1,105
Nets routed again              --                  --                  532 (sign-off)
Setup, func, SS / FF           +38.0 / +403.5 ps   +41.0 / +363.4 ps   +35.1 / +362.1 ps
Setup, shift, SS / FF          +242.4 / +450.6 ps  +223.4 / +402.2 ps  +223.2 / +402.1 ps
Hold, func, SS / FF            +28.7 / +7.1 ps     +22.2 / +6.5 ps     +22.7 / +9.5 ps
Hold, shift, SS / FF           +28.7 / +7.1 ps     +15.5 / +6.5 ps     +14.7 / +9.5 ps
IR drop, VDD / VSS             0.75 / 0.61 %       0.74 / 0.60 %       0.74 / 0.60 %
Power at TT                    58.75 mW            58.55 mW            58.56 mW
Run-break reserve at SS (own)  294.3 ps            331.0 ps            323.4 ps
Mutants, all / control         29 of 30, 17 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20
Coverage, lines / branches     99.54 / 98.85 %     99.54 / 98.85 %     99.54 / 98.85 %
=============================  ==================  ==================  ==================

The spares used by master are in build/metal/flow/reports/metal.rpt of a
run. The mapping placed the late netlist's 216 patch cells, and the report
counts 231 spares used and 1,105 left. The window's chain took 32 of the 36
SLVT adders of its reserve, the new registers 36 of 198 SDFHx1 and 4 of 8
SDFHx4 spares, and the patch's buffers, the port buffers and slew repair 19
of the 148 BUFx2 spares.

4. Not done
===========

This run is no release run, so release 2.1 is not released by it. A clean
``make signoff SIGNOFF_ARGS=--release`` of commit ``579a528``, which holds
this record, started at 03:51 UTC from a fresh checkout with an empty build
folder and an empty HOME. Its base level gave the verdict below after 55
minutes, with every figure of the record check within 2 % of this run's and
every own check of the base passing. Its all-layer and metal levels had not
finished when this record was written.

.. code-block:: none

   SIGNOFF PASS pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
 The leaves that gain a spare flop
in the metal revision are routed again whole (finding F2).
