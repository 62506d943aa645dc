=================================================
Run record: layout trials of the gated netlist
=================================================

1. Runs
=======

Release 2.0 gates the clocks of eleven macros in the RTL and has synthesis
turn register enables into clock gates (Tortosa-PCS plan, section 11). The
layout trials below each ran the whole base flow from the changed stage to
GDS, and were judged by the flow's routed reports and its clock report at
SS and FF. The outline comes from the floorplan script's rule: a die of
294.611 x 196.407 um (57,864 um2) for T1 to T3, 294.267 x 196.178 um
(57,728 um2) for T5 to T8, whose netlist has the crossing gates, and
295.592 x 197.061 um (58,250 um2) for T9, whose core is sized for more
growth, against 300.252 x 200.168 um in release 1.1.

The trials are given below. Slack and hold are the flow's own routed
figures, which read about 11 ps more pessimistic in setup than the sign-off's
(run record of the flow and sign-off timing). Insertion is the latest
register clock arrival at SS, midway between early and late, against the
flow's target of 300 ps.

===  ==================================  =======  ========  ==========  ==========  =========  ==============================
ID   Change                              Cells    Setup SS  Hold FF     Insertion   Skew       Result
                                         synth.   (ps)      func/shift  (ps)        (ps)
===  ==================================  =======  ========  ==========  ==========  =========  ==============================
T1   macro gates, gates inferred at 16   87,983   +32.8     9.4 / 7.5   300.9       27.3       clock report fails on
     bits, test enables joined to                                                              insertion
     scan_en in one band order
T2   gates in the clock buffers' LVT     87,983   +35.3     9.1 / 9.1   311.4       26.3       clock report fails on
     flavour                                                                                   insertion; power 59.8 mW
T3   leaves aim at 45 ps of slew         87,983   +32.7     5.4 / 2.5   289.5       25.9       clock report passes; the
                                                                                               sign-off finds 0.95 ns of
                                                                                               slew on the gates' scan
                                                                                               enable leaves
T5   crossing gates in the RTL, scan     87,161   +26.6     6.0 / 6.0   324.7       28.0       clock report fails on
     enable of the gates in slices                                                             insertion; sign-off slew
                                                                                               left on the scan enable
                                                                                               root (0.46 ns)
T6   strongest gate for the seven gates  87,161   +40.2     8.1 / 8.1   284.7       37.2       clock report fails: buffer
     with more than 64 registers, scan                                                         macro B2 leads by 38.8 ps
     enable roots in branches,
     electrical repair after the tree
     and on the global routes
T7   branch tap nets ranked with a       87,161   +36.0     3.2 / 3.2   303.9       53.4       clock report fails on
     gate's own delay                                                                          insertion; leads 48.5 to
                                                                                               66.3 ps
T8   branch taps beside their tree       87,161   +28.2     8.5 / 8.5   281.4       35.2       clock report passes; leads
     net's driver                                                                              40.7 to 64.4 ps, router
                                                                                               DRC 0, overflow 1
T9   scan enable leaf of each branch     87,161   +27.7     6.3 / 6.3   298.4       29.6       every own check passes;
     gate, core sized for 6 % growth                                                           leads 54.1 to 75.3 ps;
                                                                                               SIGNOFF PASS with
                                                                                               --record
===  ==================================  =======  ========  ==========  ==========  =========  ==============================

2. Causes and fixes
===================

T1 met setup and hold, but the clock trees reached 300.9 ps at SS. Most
inferred gates drive at most 16 registers, and the tree builder balances
every register against the deepest gated branch, so the whole tree grew by
the gates' delay. T2 put the gates in the LVT flavour of the clock buffers,
and the builder, which balances to the slowest branch, came out later still
(311.4 ps). The builder reported that its leaves aimed at 37.5 ps of slew,
well under the sign-off's clock slew limit of 60 ps at TT. T3 set the aim to
4/5 of 45 ps, which took a level off the tree (nine to eight levels, 289.5
ps).

The sign-off's electrical check on T3 found 240 pins over the slew limit of
0.32 ns at SS. Every one was on the scan enable of the clock gates, whose
leaves each served 24 gates in a band 20 um tall across the die, with up to
0.95 ns of slew:

.. code-block:: none

   fail slew/func/SS: 240 pins over; worst scan_en_leaf_gates_72/A 0.9473 ns (at most 0.32)

T5 cut the gates into eight slices west to east, each with its own trunk
and a leaf for every 12 gates. Only the root nets of the scan enable stayed
over the limit (0.46 ns at the trunks), and T6 grouped the trunks of each
root under branch buffers, four trunks a branch.

T5 also added the three crossing gates to the RTL. The tree then had eleven
levels and 324.7 ps of insertion. The fit lanes' gates drive 2,302 registers
each, and from an ICGx1 their own trees set the insertion of the clock. T6
gave the seven gates with more than a leaf's 64 registers the ICGx4 cell,
which took insertion to 284.7 ps. The macros' branches then came out at 38.8
to 68.4 ps of lead, and the sector buffer macros, now behind gates of their
own, sat at the low end. The branch trials rank the tree nets by an estimate
of the branch's delay, which counted a clock gate as a buffer, so the six
nets tried were too late for a gate. T7 counts a gate 20 ps slower. Its
leads came out at 48.5 to 66.3 ps, but the latest registers, behind the
merger's gate, reached 303.9 ps: the tree net above that gate took 88 ps,
because branch taps placed halfway to their macros hung their long wires on
it. T8 sets every tap beside its tree net's driver, so a branch's wire hangs
on the tap's own output. Insertion fell to 281.4 ps with leads of 40.7 to
64.4 ps, and T8's settings are those of the release.

The run-break margin held on every trial, at 262.9 ps from the break
decision and 322.9 ps from the ring-state read on T8 (271.4 and 306.9 ps in
release 1.1). The merger's loop kept 144.0 to 177.9 ps of setup slack on
the routed trials, against 140.1 ps at the equivalence table's enable in
release 1.1.

3. Power of T2
==============

The sign-off's power check ran on T2 (``signoff run signoff/pcs.toml --only
power``), with the workload's activity. It gave power_mw=59.812 against
88.197 in release 1.1. The split below sums its instance report by kind of
cell.

============================  ===========  ===========
Function                      Release 1.1  T2
============================  ===========  ===========
Macros, assumed power (mW)    35.0         35.0
Macros, Liberty power (mW)    30.8         10.8
Registers (mW)                13.6         6.2
Clock buffers and gates (mW)  5.9          5.1
Combinational logic (mW)      3.0          2.7
Total (mW)                    88.2         59.8
============================  ===========  ===========

Each sector buffer macro fell from 2.43 to 0.57 mW, each ingest table to
1.49 mW and the ring-state file from 4.71 to 1.51 mW, so the macro gates
saved 20.0 mW against the 18.9 mW that the plan expected from the enable
duties. The register gates saved 7.4 mW in the registers and 0.8 mW in the
clock trees.

4. Sign-off of T8
=================

``signoff run signoff/pcs.toml --record`` ran on the base layout of T8 (the
flow of commit ``ea2a75f``) and was stopped after 18 of its checks had
passed and one had failed, because both misses below change the layout.
Its record was not written.

.. code-block:: none

   PASS  equiv        ...
   PASS  crossings    8 of 8 items passed, 215 s
   PASS  slack        36 of 36 items passed, 998 s
   PASS  power        4 of 4 items passed, 1068 s
   FAIL  electrical   11 of 13 items passed, 989 s
           fail slew/func/SS: 22 pins over; worst u_merger_gate.u_icg/SE 0.4114 ns (at most 0.32), u_merger_u_desc_table_u_macro_clock_tap/SE 0.4106 ns (at most 0.32)

The branch copies of the macro gates took the scan enable net of the gate
that they replace, and stand far from its leaf. The flow's final floorplan
check also failed on the routed layout of T8:

.. code-block:: none

   FLOORPLAN FAIL utilization 57.27 % misses 56 %

The placed layout held 55.81 %, and the cells grew by 5.4 % from placement
to the routed layout (release 1.1: 1.7 %), in the trees behind the gates and
in hold and electrical repair. The next layout gives each branch gate a
scan enable leaf of its own, beside it, under a trunk for each half of the
die, and sizes the core for 6 % of growth in place of 4 %, which puts the
placed layout near 55.3 % and the routed one near 56.7 %.

5. Sign-off of T9
=================

``signoff run signoff/pcs.toml --record`` passed on the base layout of T9
(SIGNOFF PASS, 28 checks), and every own check of the base passed. Its
record gave power_mw=58.719, 87,161 synthesized cells, a die of 58,250 um2,
setup of +48.9 ps at SS and hold of +9.7 ps at FF in both modes. The power
report splits as follows.

============================  ===========  ===========
Function                      Release 1.1  T9
============================  ===========  ===========
Macros, assumed power (mW)    35.0         35.0
Macros, Liberty power (mW)    30.8         10.8
Registers (mW)                13.6         5.4
Clock buffers and gates (mW)  5.9          4.8
Combinational logic (mW)      3.0          2.7
Total (mW)                    88.2         58.7
============================  ===========  ===========

The first sign-off of the late revision on T9 failed its equiv and rtl
checks on the 16 registers of the scaled range:

.. code-block:: none

   FAIL  equiv   5 of 6 items passed, 2130 s
           fail registers: 16 of 17768 registers' next states differ from the synthesised netlist: u_run_former.class_scaled[0], ...
   FAIL  rtl     5 of 6 items passed, 2270 s
           fail registers: 16 of 17829 registers' next states differ from the RTL: u_run_former.class_scaled[0], ...

The late RTL loads class_scaled at every edge, from class_range's next
value, and the late layout hung each class_scaled flop on the clock of its
class_range neighbour with class_range's D net shifted. In release 1.1 that
clock was free and the D net carried the enable's multiplexer, so both were
the same function. On the gated base the D net carries only the new range,
and the flop loaded only when class_range's gate opened, so a change of k
with the class stage held gave a different next state. No port sees the
difference, because the class stage is empty whenever k changes (an
assertion of the late RTL), but the netlist was not equal to its RTL.

Two fixes were tried. Loading class_scaled under class_range's enable in the
late RTL matched the layout, and equiv passed, but the late synthesis then
mapped the fit lanes' adders differently and came out at 88,404 cells
against the goal of 88,000 (87,071 with the RTL unchanged):

.. code-block:: none

   FAIL  goals   7 of 8 items passed, 0 s
           fail synth_cells: 88404 (at most 88000)

That change was taken back, and the late layout now builds the RTL as it
stands. The shifter module rebuilds the next range from class_range's D
input, its output and its gate's enable, and each class_scaled flop takes
the nearest free leaf of the tree. Placed beside their class_range bits in
the chains, the 16 flops each led a gated flop in scan shift and took 29 hold
buffers, for 252 added cells. In one stretch of the chain behind
class_range[0], and with the RUN_SCALE flops also on free leaves, the late
layout added 239 cells (16 hold buffers), with routed setup of +22.5 ps at SS
and hold of +6.3 ps at FF, and equiv passed (6 of 6, ``--only equiv``). The
whole late sign-off with ``--record`` followed and is given in the run
record of release 2.0.

The routed base of T9 is shown below (``make picture``, which OpenROAD draws
from the final DEF).

.. image:: pictures/t9_routed.png
   :width: 600

6. Not checked
==============

T1 to T8 are trials, and the whole sign-off ran on none of them. The late
revision ran on T5 and T8. On T5 it added 229 cells and left a hold miss of
-3.05 ps at FF on the scan hop from a new RUN_SCALE flop, clocked above its
siblings' gate, into the gated flop that follows it in its chain. A buffer
that the patch put on that hop was taken out again by the layout tool's
netlist update, and on T8 the hop missed by 8.1 ps. The late layout stage
now repairs hold under 3 ps at FF with every base cell held, which added 47
hold buffers and took the late revision to 243 cells and +5.4 ps of hold at
FF on T8. The sign-off's equiv and rtl checks did not run on the late
layouts of T5 and T8, which hung class_scaled on a gated leaf as T9's first
late layout did (section 5).

The run-break margin check failed as it should on the placed T1 layout with
its bound raised to 300 ps (``run-break margin under 300.0 ps:
ring_state_read has 258.0 ps``). Its part for gate enables found no path
from the break decision to a gate enable on any trial, so that part has
not been seen to fail.

The late layout's free leaves were chosen by distance to the registers of
each leaf, and their clock arrival against the gated leaves was judged only
by the hold repair and the routed reports.
