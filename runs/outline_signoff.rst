==========================================
Run record: sign-off on the 3:2 die
==========================================

1. Run
======

The locked limits now hold the outline as two goals: a die of at most
60,190 um2 and an aspect between 1.497 and 1.503. The layout signed off at
RTL freeze had a 3:2 core with equal margins, so its die was 1.4875:1. The
floorplan now derives the die at exactly 3:2 from the core area and the
margin, and fits the core inside it on the row and site grid (Tortosa-PCS
plan, section 9.1). The scan stitch also ends each slice before the unit that
would take it further past its share, which the new placement needed to keep
the two hclk chains at 742 and 743.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``76b4349`` inside the project folder, so the lock was compared, with an empty
build folder and an empty HOME. It rebuilt the frozen RTL to GDS, wrote the
views and the feed points, ran the whole sign-off in both modes at SS, TT and
FF and then the base's own checks. The sign-off passed:

.. code-block:: none

   PASS  goals        4 of 4 items passed, 0 s
           die_area_um2 60101 (at most 60190), die_aspect 1.5 (1.497 to 1.503)
   PASS  ir           2 of 2 items passed
           drop/VDD 1.3754 % (at most 3), drop/VSS 1.5046 % (at most 3)
   SIGNOFF PASS pcs: 28 passed; not applicable: frozen, antenna, rebuilt,
           levels, faults, record

The same make then went on to the late revision, whose GDS step failed (the
merge had no SLVT cell layouts and wrote no file without an exit status).
That was mended in ``b971ca6`` and the late revision was signed off from the
same build folder (run record of the third trial of the late ECO). The base
part of the run is unaffected.

2. Figures
==========

The main figures are given below beside those of the sign-off at RTL freeze.

==============================  ==========================  ==========================
Figure                          At RTL freeze               On the 3:2 die
==============================  ==========================  ==========================
Die                             299.214 x 201.150 um,       300.252 x 200.168 um,
                                1.4875:1                    1.5000:1
Die area                        60,187 um2                  60,101 um2
Core                            294.894 x 196.830 um        295.920 x 195.750 um
Utilization, placed / final     55.74 % / 56.62 %           55.84 % / 56.78 %
Setup at SS, func / shift       +42.4 / +290.9 ps           +45.7 / +182.7 ps
Hold at SS, func / shift        +26.7 / +26.7 ps            +20.3 / +20.3 ps
Hold at FF, func / shift        +9.1 / +9.1 ps              +9.6 / +7.9 ps
Setup at FF, func / shift       +387.7 / +443.2 ps          +351.3 / +377.2 ps
Clock skew, latency at SS       25.6 ps, 261.5 ps           25.2 ps, 267.6 ps
Port-register skew              7.3 ps                      12.0 ps
IR drop VDD / VSS               1.43 % / 1.46 %             1.38 % / 1.50 %
Power at TT, workload           88.2 mW                     88.2 mW
Wire                            948,143 um                  953,300 um
Router violations, DRC          0, 0                        0, 0
Global-route edges over         10, one track each          2, one track each
adjusted capacity
Run-break margin at SS          294.5 ps                    306.9 ps
Free sites for the late change  --                          47.40 %
==============================  ==========================  ==========================

Shift setup at SS is lower because the scan paths of the new stitch are
longer, and it stays far above the bar. The feed points were written from
the run's own final DEF (216 a net).

3. Flow against sign-off
========================

The flow's routed report read setup +34.8 ps at SS in func and hold +6.7 ps
at FF in shift, against +45.7 and +7.9 ps from the sign-off. The difference
is the one found in "Run record: flow and sign-off timing": the flow's own
extraction gives about 8 % more capacitance than the sign-off's, so the flow
reads setup 11 ps pessimistic. The hold difference at the ports is closed
there.

4. Room for the late change
===========================

The floorplan check measures the free sites in a window around the run
former's class, window and decision registers, grown by 5 um (229.4 to
298.1 um east, 82.2 to 144.3 um north, 3,292 um2 of rows). 47.40 % of it is
free in the routed layout, against the 8 % that the plan keeps, so no screen
was needed. The window is drawn in runs/pictures/eco_room.png.

5. Not checked
==============

The run took the base alone through ``--record``. No ``--release`` run was
made.
