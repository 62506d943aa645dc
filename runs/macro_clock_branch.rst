==============================================
Run record: clock trees and the macro branch
==============================================

1. Run
======

``flow/clock_tree.tcl`` takes the macros' clock pins off the clock nets,
builds the core_clk and hclk register trees from LVT BUFx4, BUFx8 and
BUFx12f cells (BUFx12f at the root, skew bounded at 30 ps, clock wires
priced on M5), reads the constraints of both modes again with the tree
built, so that the port budgets count from the registers' mean arrival,
hangs each macro from the core_clk tree, and repairs setup and hold at SS
and FF with 10 ps in hand. The clock gates of the lanes, the solver and the
merger stay in the tree. ``flow/report_clocks.tcl`` measures the result one
corner a session.

A macro's branch has two cells. The first, a buffer, or for the merger's
two tables a copy of the merger's clock gate with the same enables, taps a
net of the register tree, beside its driver or halfway to the macro. The
second, a buffer, drives the macro's clock pin. Each branch is tried on the
six tree nets within 250 um whose arrival promises the lead, with every size
of both cells and both places of the first, and keeps the try whose lead
lies nearest 60 ps. A try is also charged three times the delay that it
adds at the next level under its tap. After repair, and again on the global
routes, branches more than 10 ps from the middle are hung again.

The macro's lead is the registers' mean clock arrival less the macro's, both
taken midway between early and late arrival. The plan asks for 40 to 80 ps.
The report judges it at SS, where setup is signed off. At FF every delay of
the tree shrinks to about 0.6 of its SS value, so the lead does too, and it
is printed there only.

2. Attempts
===========

The ways of hanging the macros that were run are given below with what each
showed. The first four ran on one placement, the others on the later
netlist.

==================================  ================  ===============  =========================================
Branch                              Lead at SS (ps)   Skew at SS (ps)  Finding
==================================  ================  ===============  =========================================
BUFx4 at the macro, tap chosen      23 to 81          --               BUFx4 drives the 25 fF clock pin with
by an estimate of its delay                                            85 to 165 ps of slew, and the estimate
                                                                       missed by up to 50 ps
Buffer at the macro, tap and size   55 to 79          64               long tap wires loaded a BUFx4 on the
chosen by measured trials                                              first level: 101 ps of slew there, and
                                                                       its registers 40 ps late
Buffer beside the tap driver,       36 to 60          27               the tree holds, but the long wire ends
measured trials                                                        at the macro pin, and the lead at FF
                                                                       fell to 0 to 30 ps
BUFx4 beside the tap driver and     44 to 68          20               kept; the tree holds and FF keeps
a buffer at the macro in four                                          26 to 44 ps, but the west and east
sizes                                                                  tables missed the window on another
                                                                       netlist
Both buffers in three and four      46 to 73          16               routed; the merger's tables had lost
sizes, tap nets within 150 um                                          their clock gate, and the final netlist
                                                                       failed equivalence at their clock pins
Copy of the merger's gate,          49 to 80          20               A3 led by 80.2 ps after routing, 22 ps
250 um, first cell halfway too                                         over its estimate on a 250 um trunk
Checked again on global routes      56 to 69          20               in the flow
==================================  ================  ===============  =========================================

3. Results
==========

The figures of the routed design, from the extracted parasitics, are given
below.

=============================  ===============  ===============
Figure                         SS               FF
=============================  ===============  ===============
core_clk mean insertion (ps)   250.0            148.6
core_clk registers (ps)        239.3 to 259.0   140.3 to 160.3
core_clk skew (ps)             19.7             20.0
Port registers from the mean   10.1 (bar 58.8)  10.5 (bar 58.8)
hclk mean insertion (ps)       148.1            89.4
hclk skew (ps)                 5.1              4.1
Port registers from the mean   2.4 (bar 125)    2.3 (bar 125)
Macro lead (ps)                56.0 to 69.0     28.1 to 44.1
=============================  ===============  ===============

The tree builder reported 539 buffers for 16,200 core_clk sinks (latency
253 to 267 ps, skew 14.1 ps, slew at a register 45.2 ps at SS) and 65 for
the 1,485 hclk sinks.

The lead shortens the macros' read paths. On the first routed layout the
ring-state read into the run break (u_run_former.decide_match) had 331.6 ps
of setup slack at SS, the writes into the macros, which lose the lead, kept
226 ps, and hold into bank macro A0 over 145 ps.

4. Check shown failing
======================

The clock report fails on a bad input. The database after the tree of the
first routed layout, with the equivalence table's clock pin moved from its
branch onto a leaf net of the register tree, gave::

    u_merger.u_equiv_table.u_macro/clk     core_clk       277.4      -12.1
    CLOCKS FAIL u_merger.u_equiv_table.u_macro/clk leads the core_clk
        registers by -12.1 ps, outside 40.0 to 80.0 ps

5. Not checked
==============

The clock slew at the typical corner, which sign-off bounds at 60 ps, is
not measured by the flow. The port-spread failure of the report was not
provoked. The branch trials take 7 of the 11 minutes of the flow.
