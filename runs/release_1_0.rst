=========================
Run record: release 1.0
=========================

1. Run
======

``make signoff`` ran on a clean checkout of commit ``1364e46`` with an empty
build folder and an empty HOME. It built both revisions to GDS and their
views and ran every own check, but both sign-off runs stopped at once,
because the command refuses ``--release`` and ``--record`` in one run:

.. code-block:: none

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run signoff/pcs_eco.toml --record`` then wrote the late revision's
figures on that build (SIGNOFF OPEN, 28 passed, mutants open), and they
were committed as ``bcde42c``. The base's record stood from its sign-off on
the 3:2 die. ``make signoff SIGNOFF_ARGS=--release`` ran on the same build
after the checkout was moved to ``bcde42c``. Between the two commits only
the plan text inside the late patch, notes and a picture target changed. The
late sources were patched again for that text, and no synthesis or layout
stage ran again, since every stage is redone only when the content of its
inputs changes. The reports, the sign-off runs and the own checks ran.

2. Verdicts
===========

The release run gave the verdicts below.

.. code-block:: none

   SIGNOFF PASS pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pcs_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The same make ran every own check of both revisions, and each passed: the
floorplan check on the placed and the final base layout, the scan shift
simulation (16 of 16 chains in each revision), the four-state reset check
(0 unknown control outputs in each), the views check of each revision, the
late layout check against the base (0 misses) and the run-break margin,
the worse of the ring-state read and the break decision (306.9 and 271.4 ps
in the base, 307.3 and 271.0 ps in the late revision). The make ended with
``own checks and sign-off of both revisions: exit 1``, because of the late
revision's mutants.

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
Power at TT                  88.20 mW             88.25 mW
Clock skew                   25.2 ps              25.1 ps
Wire length                  953,300 um           960,529 um
Cells added, moved, resized  --                   233, 0, 0
Mutants, all / control       26 of 30, 17 of 20   25 of 30, 17 of 20
============================ ==================== ====================

4. Open
=======

The late revision's mutant score is one short of the bar. Its survivors are
described in the README, section 1, and stand in signoff/pending. At a
release an open row fails, so the late revision is not signed off.
