==========================================
Run record: sign-off at RTL freeze
==========================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``7f6e27d``, with an empty build folder and an empty HOME. It synthesized the
frozen RTL, took it through the floorplan, scan, placement, clock trees,
routing and the GDS, wrote the hand-off views, ran the whole ``signoff run``
in both modes at SS, TT and FF, and then the own checks. It took 43 minutes,
about 14 of them in the flow at 6 threads and 30 in the sign-off command.

The sign-off passed 26 checks. It failed two, rtl and record, only because
their pending rows no longer had anything under them::

    FAIL  rtl          7 of 8 items passed, 1284 s
            fail pending/*: nothing fails under the pending row pcs:rtl:*: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pcs:record:*: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pcs (not signed off): 26 passed; failed: rtl, record; not applicable:
            lock, frozen, antenna, rebuilt, levels, faults

Commit ``9da1ca8`` removed the rows and committed the recorded figures. The
lock check was not applicable in that clone, which lies outside the
project's folder. The kit has no antenna rules, the configuration freezes
nothing and lists no fault or rebuilt view, and the block has no hardened
level. A second ``make signoff`` of ``9da1ca8``, from another fresh clone,
judges the same layout against the recorded figures (section 4).

2. Figures
==========

The main figures are given below beside those of the first whole sign-off.

==============================  ==========================  ==========================
Figure                          First sign-off              At RTL freeze
==============================  ==========================  ==========================
Setup slack, func               +43.3 SS, +305 TT,          +42.4 SS, +318.2 TT,
                                +376 FF ps                  +387.7 FF ps
Hold slack, func                +26.6 SS, +17.2 TT,         +26.7 SS, +15.8 TT,
                                +9.0 FF ps                  +9.1 FF ps
Hold slack, shift               -61.6 SS, -36.5 FF ps       +26.7 SS, +9.1 FF ps
Setup slack, shift              --                          +290.9 SS ps
Clock skew, mean latency (SS)   18 ps, 252 ps               25.6 ps, 261.5 ps
Port register skew (SS)         --                          7.3 ps core_clk, 2.7 ps
                                                            hclk
Clock slew (TT)                 --                          32.1 ps
Power (workload, TT)            91.3 mW, 68.8 in macros     88.2 mW, 65.7 in macros
Static IR drop                  1.56 %                      1.43 % VDD, 1.46 % VSS
Router violations, DRC, LVS     0, clean, clean             0, clean, clean
Utilization, placed cells       56.7 %, 108,497             56.6 %, 112,375
Synthesized cells, registers    97,168, 17,685              100,463, 17,690
Wire                            --                          948,143 um, 1,142,672 vias
Coverage                        99.4 % lines, 98.3 %        99.54 % lines, 98.71 %
                                branches                    branches
Mutants                         26 of 30, 17 of 20          26 of 30, 17 of 20
Checks passed                   22                          26, and 2 failing on
                                                            stale pending rows
==============================  ==========================  ==========================

The worst paths, as the report gives them::

    setup/func/SS   0.042399 ns, u_run_former.select_point[82]$_DFFE_PP_/QN to
                    u_run_former.part_by_low[1][22]$_DFFE_PP_/D
    hold/func/FF    0.009121 ns, g_lane[0].u_fit_lane.x_3[0][2]$_DFF_P_/QN to
                    g_lane[0].u_fit_lane.xx_4[0][17]$_DFF_P_/SI
    drop/VSS        1.4611 % (at most 3), 10.2 mV at u_run_former.u_ring_state.u_macro
    power/total     88.2 mW on the run test=workload, mode func, corner TT

Global routing ended with 10 gcell edges one track over the adjusted
capacity, all with free tracks, so no edge is over its real capacity. The
router's first pass left 9,724 violations and its last none. The layout is
shown below (routed_freeze.png in runs/pictures).

.. image:: pictures/routed_freeze.png
   :width: 600

3. Own checks
=============

The own checks of the same build are given below. The run-break margin was
added to the routed timing report after this run and was run on its
database.

===============================  =============================================
Check                            Result
===============================  =============================================
Floorplan and scan, placed       PASS, utilization 55.74 %, SLVT 0 %, 16
                                 chains of 1,157 or 1,158 (core_clk) and 742
                                 or 743 (hclk) flops, 17,690 of 17,690
Floorplan and scan, routed       PASS, utilization 56.62 %, SLVT 0 % of
                                 119,705 cells, pins north 125, east 198,
                                 west 50, south 0
Clock trees, SS                  PASS, core_clk 16,205 sinks, skew 21.4 ps,
                                 insertion 250.8 to 272.2 ps; hclk skew 5.8
                                 ps; macro clock lead 54.2 to 67.9 ps
Clock trees, FF                  PASS
Routed timing, flow's view       func SS +31.2 ps setup, FF +9.1 ps hold;
                                 shift FF +5.9 ps hold
Run-break margin, SS             294.5 ps from the ring-state read, 362.2 ps
                                 from the break decision (at least 100)
Hand-off views                   PASS, 373 pins a model, lbl_tvalid 511.2 to
                                 552.7 ps at SS and 278.7 to 326.6 ps at FF
Scan shift simulation            16 of 16 chains
Four-state reset check           0 unknown control outputs
===============================  =============================================

The flow's own timing of the routed layout reads 11.2 ps less setup slack at
SS than the sign-off command, and 3.2 ps less hold in shift mode at FF. The
cause of the difference was not looked into. The sign-off's figures are the
ones that count.

4. Confirmation run
===================

``make signoff`` ran again in a fresh clone of ``9da1ca8``, inside the
project's folder so that the lock check had the locked limits to compare,
with an empty build folder and an empty HOME. It rebuilt a layout whose
netlist and final DEF are byte for byte those of the first run, and took 51
minutes. The verdict and the own checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1360 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FLOORPLAN PASS
    FLOORPLAN PASS
    SCAN PASS
    XCHECK PASS
    own checks and sign-off: exit 0

Every figure of runs/signoff.csv came out the same. The base revision is
signed off at this run. The feed points of the IR-drop check were those of
the outline before the freeze, with 216 VDD points where the frozen layout
has 243 (one M8 row more crosses the VDD straps). Commit ``47342b8`` writes
them again. The IR check alone on the same layout with all 243 points
reported::

    PASS  ir           2 of 2 items passed, 1045 s
            note: static, with ideal supplies: VDD at the 243 points of power.sources;
            VSS at the 216 points of power.sources

with the same drop as before, 1.4334 % on VDD and 1.4611 % on VSS, both at
u_run_former.u_ring_state.u_macro, far from the added row.
