=========================
Run record: release 1.1
=========================

1. Run
======

Release 1.0 signed off the base revision only, because the late revision's
bench caught 25 of 30 mutants against the 26 asked. Release 1.1 adds the
sector open time to the interface document (section 2.3) and a check of it
to the workload run, which catches survivor 5 (``seed_taken`` held at 1
opens a sector one cycle early, 13 stall cycles instead of 14). Neither the
RTL nor any layout script changed, so both layouts are those of release 1.0.

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
``5ae93ff`` with an empty build folder and an empty HOME. It built both
revisions to GDS and their views, ran the sign-off command with
``--release`` on each and every own check, and ended with
``own checks and sign-off of both revisions: exit 0``. The pending list was
empty. The recorded figures of release 1.0 stood, and the record check of
both revisions passed against them.

2. Verdicts
===========

The release run gave the verdicts below.

.. code-block:: none

   SIGNOFF PASS pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of both revisions passed: the floorplan check on the placed
and the final base layout, the scan shift simulation (16 of 16 chains in
each revision), the four-state reset check (0 unknown control outputs in
each), the views check of each revision, the late layout check against the
base (0 misses) and the run-break margin, the worse of the ring-state read
and the break decision (306.9 and 271.4 ps in the base, 307.3 and 271.0 ps
in the late revision).

3. Figures
==========

The release figures of both revisions are given below. Setup and hold are
the sign-off's, at SS and FF in both modes.

============================ ==================== ====================
Figure                       Base                 Late
============================ ==================== ====================
Setup, func, SS / FF         +45.7 / +351.3 ps    +45.6 / +351.3 ps
Setup, shift, SS / FF        +182.7 / +377.2 ps   +182.1 / +376.8 ps
Hold, func, SS / FF          +20.3 / +9.6 ps      +21.2 / +9.6 ps
Hold, shift, SS / FF         +20.3 / +7.9 ps      +21.2 / +8.3 ps
IR drop, VDD / VSS           1.38 / 1.50 %        1.38 / 1.51 %
Power at TT                  88.19 mW             88.25 mW
Clock skew                   25.2 ps              25.1 ps
Wire length                  953,300 um           960,529 um
Cells added, moved, resized  --                   233, 0, 0
Mutants, all / control       27 of 30, 17 of 20   26 of 30, 17 of 20
Coverage, lines / branches   99.54 / 98.71 %      99.54 / 98.84 %
============================ ==================== ====================

The mutant lines of the run are given below. The late revision's survivors
over all modules are 1, 10, 17 and 19, and the base's are 10, 17 and 19.

.. code-block:: none

   pcs      PASS  mutants      2 of 2 items passed, 365 s
   pcs_eco  PASS  mutants      2 of 2 items passed, 375 s
            note: survivor 1 (all): .../rtl/pcs_merger.sv:630: the value after 'compress_a <= 1'b0;'
                  stuck at 0 in 'UNION_COMPRESS: begin', in the logic of u_merger.compress_b

4. Open
=======

Survivor 1 of the late draw is proved equivalent on the frozen RTL, whose
merger is the same text, but its proof on the late RTL ends at its CPU
limit without an answer, so it counts as a survivor. The bar is met
without it.

``make eco-equivalence``, the equivalence tool's own proof of the late
netlist against the late RTL, ran on a separate build of the same commit
and ended undecided after 2,443 s. Three other jobs on that netlist ended
undecided too, and only the first step of a proof in two steps (the late
synthesis netlist against the late RTL) was proved (Tools, section 6). The
sign-off's equiv and rtl checks of the late revision passed in this run.
