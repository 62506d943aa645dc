=========================================
Run record: flow and sign-off timing
=========================================

1. Run
======

The signed-off base layout of the RTL freeze was timed again in short
sessions of the layout tool, with the flow's routed timing report and with
copies of it that take one ingredient of the sign-off at a time. The
database, the flow's parasitics and the sign-off command's own files were
those of the run in the record of the sign-off at RTL freeze, read in place.
On that run the flow read 11.2 ps less setup slack at SS in the functional
mode than the sign-off command, and 3.2 ps less hold slack at FF in the
shift mode.

Both sides read the same SDC with the same derates (5 % on cells and nets,
10 % on the macros), the same RVT and LVT Liberty at each corner, propagated
clocks and one set of parasitics for both corners. The sign-off writes its
SS, TT and FF files from one extraction, and they are byte for byte equal.

2. Cause
========

The ingredients were swapped one at a time in the flow's report. The
results for the two figures that disagreed are given below.

===============================================  =============  ==============
Report session                                   Setup, func    Hold, shift
                                                 SS (ps)        FF (ps)
===============================================  =============  ==============
Flow's report as it stood, flow's parasitics     31.2           5.9
Sign-off's parasitics, read after the SDC        41.8           4.9
Sign-off's parasitics, read before the SDC       41.8           9.1
Same, with the sign-off's copy of the            41.8           9.1
sequential Liberty and its check switches
Flow's parasitics, read before the SDC           31.2           9.1
Sign-off command                                 42.4           9.1
===============================================  =============  ==============

Two causes were found, and a third, smaller one in the timer.

The shift hold difference came from the report. It read the SDC before the
parasitics, and the SDC counts the port delays from the register nearest
the mean clock arrival. Without wires the mean at FF was 95.5 ps, and the
register chosen then (``g_lane[0].u_fit_lane.sums[1096]``) arrives at 152.7
ps once the wires are read, 3.3 ps ahead of the extracted mean of 156.0 ps.
Every scan input therefore arrived 3.3 ps early. The worst path of the
flow's report was a scan input::

    Startpoint: scan_in[4] (input port clocked by core_clk)
    Endpoint: g_lane[1].u_fit_lane.sums[53]$_SDFF_PP0_
       3.56  140.73 ^ g_lane[0].u_fit_lane.sums[1096]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
           5.94   slack (MET)

The sign-off reads its parasitics first and gives the same path 9.44 ps.

The setup difference came from the parasitics. The flow extracts with the
layout tool's own engine, and the sign-off with OpenROAD's extractor, both on
the kit's rules file. Their resistance is close (1.8 % less in total in the
flow's file), but over the 123,128 nets in both files the flow's file holds
8 % more capacitance, as the next table shows.

==========================  ================  ================
Capacitance (pF)            Flow's file       Sign-off's file
==========================  ================  ================
To ground                   113.3             75.1
Coupling, both sides        46.9              73.2
Total                       160.1             148.3
==========================  ================  ================

The excess is largest on short nets (19 % on the median net under 50 ohm,
8 % over 1 kohm). The worst setup path is the same on both sides, and each
stage of it is 1 to 3 % slower with the flow's file::

    flow       116.33  405.67 ^ u_run_former.select_point[82]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
    sign-off   0.1149  0.4060 ^ u_run_former.select_point[82]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
    flow                1350.49   data arrival time
    sign-off             1.3408   data arrival time

With the sign-off's file in the same report, the 1,019 setup endpoints
within 150 ps of zero at SS gain 9.7 ps on the median (5.8 to 13.6 ps for
nine in ten). Hold endpoints lose 1.7 ps on the median and at most 9.3 ps,
so the flow's file can read hold slightly optimistic at SS.

The layout tool's timer also differs from OpenROAD's on cells with
state-dependent arcs, where it takes the slowest arc for late paths and the
fastest for early ones. On the same input pin, slew (29.5 ps) and load
(1.51 fF), a full adder's CI to CON took 51.6 ps in the layout tool and 37.7
ps in OpenROAD. With the sign-off's parasitics the median endpoint differs
by 0.02 ps and the worst setup endpoint by 0.6 ps, but single endpoints read
up to 48.6 ps less setup and 41.6 ps less hold slack in the layout tool. At
FF the worst functional setup path is a port path through an AO33x2, which
takes 48.0 ps against 43.2 ps, and this gives 5.0 ps of the difference
there. OpenROAD on the sign-off's database and parasitics gave exactly the
sign-off's slack on every path that was compared. On the paths from the
macros both timers give the descriptor table 239.80 ps from clock to
output, so the macros' 10 % derate is applied alike.

3. Fix
======

The routed timing report now reads the parasitics before the SDC, so the
port delays count from a register chosen on extracted clock arrivals, and
again after it, as the sign-off does. The report also stopped with an error
after its first mode and corner since the run-break margin was added, so
``make routed-timing`` wrote no shift or FF report::

    Error: report_routed.tcl, 76 invoked "return" outside of a proc.

The run-break margin is now a block that runs in the functional mode at SS
only, and all four sessions end with exit 0.

4. Figures
==========

The routed timing of the frozen base layout, with the flow's own
parasitics, is given below before and after the fix, beside the sign-off.

=====================  ==========  ==========  ==========
Slack (ps)             Before      After       Sign-off
=====================  ==========  ==========  ==========
Setup, func SS         31.2        31.2        42.4
Hold, func SS          27.1        27.1        26.7
Setup, func FF         383.1       380.3       387.7
Hold, func FF          9.1         9.1         9.1
Setup, shift SS        279.6       279.6       290.9
Hold, shift SS         23.0        27.1        26.7
Setup, shift FF        442.0       442.0       443.2
Hold, shift FF         5.9         9.1         9.1
=====================  ==========  ==========  ==========

Hold now agrees within 0.4 ps in both modes at both corners, and the worst
shift hold path at FF is the sign-off's
(``g_lane[0].u_fit_lane.x_3[0][2]`` to ``xx_4[0][17]/SI``). Setup at SS
stays 11.2 ps under the sign-off in both modes, because of the extraction.
With the sign-off's parasitics the fixed report gives 41.8, 382.7, 291.2 and
443.3 ps of setup and 26.7, 9.1, 26.7 and 9.1 ps of hold in the same order,
within 0.6 ps of the sign-off except func FF setup, which is 5.0 ps under it
for the timer's arcs. The flow's setup figures are therefore pessimistic by
about 11 ps at SS, and the sign-off's are the ones that count. The run-break
margin is unchanged at 294.5 ps from the ring-state read and 362.2 ps from
the break decision.

The run-break check was seen to fail with a least margin of 400 ps in a
copy of the settings::

    Error: report_routed.tcl, 106 run-break margin under 400.0 ps:
        ring_state_read has 294.526855 ps, break_decision has 362.225097 ps

5. Not checked
==============

The sessions ran the report script on copies of the settings at 4 threads,
on the frozen database, and ``make routed-timing`` itself was not run. The
flow has no TT report, so the TT corner was not compared. OpenROAD cannot
read the layout tool's database, so its sessions used the sign-off's own
database, and only single paths were compared there. Endpoint by endpoint
comparisons were made for the functional mode at SS and the shift mode at
FF. No setting of the layout tool's extractor was found that gives the
sign-off's capacitance on short and long nets alike, and none was adopted.

The same order of SDC and parasitics stands in the timing views, the clock
report and the stages from the clock tree on, which read the SDC before
their parasitics. Those scripts were not changed, and their port timing was
not compared with the sign-off.
