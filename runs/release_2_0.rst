=========================
Run record: release 2.0
=========================

1. Run
======

Release 2.0 recovers power and area in both revisions (Tortosa-PCS plan,
section 11). Its RTL gates the clocks of the ten 256x128 RAMs of ingest and
the sector buffer, the ring-state file and the receiving registers of the
three crossings, synthesis infers clock gates on register enables of at
least 16 bits, and the die follows the smaller netlist at 56 % and 3:2. The
base layout is that of trial T9, and the late revision is the late change
on it (run record of the layout trials of the gated netlist).

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
``4aacd8b`` with an empty build folder and an empty HOME, starting at 12:39
UTC. The pending list was empty, and the record check compared each
revision with the figures of its record run in runs/signoff.csv. An earlier
clean run of commit ``9356af1`` stopped after the base GDS, because its
picture step needed Pillow, which the machine lacks. The pictures are now
drawn by OpenROAD alone.

2. Verdicts
===========

The base revision gave the verdict below.

.. code-block:: none

   SIGNOFF PASS pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base's own checks passed in the same run: the floorplan check on the
placed and the final layout (55.32 % and 56.80 %), the scan shift
simulation (16 of 16 chains), the four-state reset check (0 unknown control
outputs) and the views check. The run-break margin on the routed base is
294.8 ps from the ring-state read and 319.9 ps from the break decision, and
the merger loop keeps 211.8 ps of setup slack.

The late revision gave the verdict below, and the run ended with ``own
checks and sign-off of both revisions: exit 0`` 111 minutes after it
started.

.. code-block:: none

   SIGNOFF PASS pcs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The late revision's own checks passed in the same run: the late layout check
against the base (0 misses), the scan shift simulation (16 of 16 chains),
the four-state reset check (0 unknown control outputs), the views check and
the equivalence tool's proof of the late synthesis netlist against the late
RTL. The record check passed in both revisions, so the late column below,
taken from the late record run on the same layout, lies within 2 % of the
release run's figures.

3. Figures
==========

The figures of both revisions are given below against release 1.1. Setup
and hold are the sign-off's, at SS and FF in both modes. The base column
comes from the release run, and the late column from the late record run.

============================ ================== ================== ==================
Figure                       1.1, base          2.0, base          2.0, late (record)
============================ ================== ================== ==================
Synthesized cells            100,463            87,161             87,058
Die                          300.252 x 200.168  295.592 x 197.061  same
Die area                     60,101 um2         58,250 um2         same
Core                         295.920 x 195.750  291.222 x 192.510  same
Utilization, placed / final  55.84 / 56.78 %    55.32 / 56.80 %    same outline
Cell area                    16,644 um2         15,600 um2         15,636 um2
Setup, func, SS / FF         +45.7 / +351.3 ps  +48.9 / +405.1 ps  +38.0 / +403.5 ps
Setup, shift, SS / FF        +182.7 / +377.2 ps +242.4 / +450.7 ps +242.4 / +450.6 ps
Hold, func, SS / FF          +20.3 / +9.6 ps    +28.6 / +9.7 ps    +28.7 / +7.1 ps
Hold, shift, SS / FF         +20.3 / +7.9 ps    +28.6 / +9.7 ps    +28.7 / +7.1 ps
IR drop, VDD / VSS           1.38 / 1.50 %      0.75 / 0.61 %      0.75 / 0.61 %
Power at TT                  88.20 mW           58.72 mW           58.75 mW
Wire length                  953,300 um         874,000 um         879,500 um
Cells added, moved, resized  --                 --                 239, 0, 0
Run-break reserve at SS      271.4 ps           294.8 ps           294.3 ps
Mutants, all / control       27 of 30, 17 of 20 28 of 30, 17 of 20 29 of 30, 17 of 20
Coverage, lines / branches   99.54 / 98.71 %    99.54 / 98.71 %    99.54 / 98.85 %
============================ ================== ================== ==================

4. Power
========

The sign-off's power check splits power_mw by function as given below, at
TT on the sustained workload. The macros' figure holds the 35.0 mW that the
sign-off adds for the assumed macro power.

============================ =========== =========== ===========
Function                     1.1, base   2.0, base   2.0, late
============================ =========== =========== ===========
Macros (mW)                  65.8        45.8        45.8
Registers (mW)               13.6        5.4         5.4
Clock trees and gates (mW)   5.9         4.8         4.8
Combinational logic (mW)     3.0         2.7         2.7
Total (mW)                   88.2        58.7        58.8
============================ =========== =========== ===========

The macro gates took the macros' Liberty power from 30.8 to 10.8 mW, a
saving of 20.0 mW against the 18.9 mW that the plan expected from the enable
duties. The register gates, inferred and in the crossings, took the
registers from 13.6 to 5.4 mW (8.2 mW) and the clock trees from 5.9 to 4.8
mW (1.1 mW). Combinational logic fell from 3.0 to 2.7 mW with the smaller
netlist.

5. Mutants
==========

The base's mutant lines of the release run are given below. The late
record run left survivors 11 over all modules and 92, 100 and 103 in
control logic, with the same notes.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 334 s
           note: survivor 11 (all): rtl/pcs_cdc.sv:224: u_cdc.table_start stuck at 1 as the condition of 'if (table_start) begin', in the logic of u_cdc.tbl_sel
           note: survivor 19 (all): rtl/pcs_regfile_64x64.sv:18: u_run_former.u_ring_state.clk inverted at pin wclk of u_run_former.u_ring_state.u_macro
           note: survivor 92 (control): rtl/pcs_merger.sv:194: 'op_first == union_b' stuck at 0, in the logic of u_merger.hit_first
           note: survivor 100 (control): rtl/pcs_run_former.sv:74: '!active' stuck at 1 in 'lbl_start && !active', in the logic of u_run_former.accept_start
           note: survivor 103 (control): rtl/pcs_merger.sv:670: u_merger.root_found stuck at 0 as the condition of 'if (!root_found) begin', in the logic of u_merger.hold_compress

6. Open
=======

The flow's clock trees reach 298.4 ps of insertion at SS against the flow's own
target of 300 ps. The late revision adds 239 of the 250 cells allowed, 16
of them hold buffers on scan hops from its flops on free clock leaves into
gated flops. The part of the run-break check that measures to clock gate
enables found no such path on any layout, so it has not been seen to fail.
The union bound of the label pass (plan, section 6.1) is reached by no
test.
