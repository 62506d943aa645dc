=================================================
Run record: first whole sign-off of the layout
=================================================

1. Run
======

The first routed and streamed layout (routed, filled, 0 router violations)
was copied and judged by a whole ``signoff run`` in both modes and at the SS,
TT and FF corners, with the chip grid's feed points from feed_points.py as the
IR-drop sources. The layout came from the flow at commit ``f06ca81`` together
with clock-tree and routing scripts that were still being changed, so its
figures are a snapshot. The verdict was SIGNOFF FAIL, with 22 checks passed.

The main figures of the run are given below.

==============================  =========================================
Figure                          Value
==============================  =========================================
Setup slack, func               +43.3 ps SS, +305 ps TT, +376 ps FF
Hold slack, func                +26.6 ps SS, +17.2 ps TT, +9.0 ps FF
Hold slack, shift               -61.6 ps SS, -36.5 ps FF (scan_in ports)
Clock skew, latency             18 ps, 252 ps at SS
Power (workload, TT)            91.3 mW, of which 68.8 mW in the macros
Static IR drop                  1.56 % (10.95 mV)
Router violations, DRC, LVS     0, 0 beyond the stock markers, clean
Utilization, placed cells       56.7 %, 108,497
Synthesized cells               97,168
Bench, coverage, mutants        329 cycles a column, 99.4 % lines and
                                98.3 % branches, 26 of 30 and 17 of 20
==============================  =========================================

2. Failures
===========

The failing items and their causes, as the report gives them::

    FAIL  structure    unread inputs: ahb_haddr[0], ahb_haddr[1], ahb_htrans[0]
    FAIL  crossings    4900 crossings with no [[crossing]] entry
    FAIL  equiv        2 of 1716 macro inputs differ from the synthesised netlist:
                       u_merger.u_equiv_table.u_macro/clk, u_merger.u_desc_table.u_macro/clk
    FAIL  rtl          the same two pins; 1443 registers undecided
    FAIL  electrical   9 ports meet logic with no buffer or pad between: scan_in[0] ...
    FAIL  slack        hold/shift/SS: -0.061608 ns, scan_in[2] to
                       g_lane[0].u_fit_lane.sums[713]$_DFF_P_/SI
    ERROR record       runs/signoff.csv has no row for pcs

The unread inputs are listed under ``[[allow]]`` with their reason, and the
crossings of the clock-crossing unit are now listed by scheme. A run of the
structure and crossing checks on the same layout passed the first and all
crossing items but one: the core reset pin is still traced through the scan
bypass of the reset synchronizer in the functional mode.

The merger's two table macros were hung on the free-running core_clk tree by
the clock-tree stage, which moves every macro clock pin to its own early
branch. Those two belong behind the merger's clock gate, so the netlist no
longer matches the RTL there. The scan inputs have no input buffer, which
also leaves their first flops short of hold in shift mode.

3. Open
=======

Each remaining failure stands in signoff/pending. The whole run was not
repeated after the changes to the configuration, and the record file was not
written, because a recorded run must come from a clean build.
