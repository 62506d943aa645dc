========================================
Run record: fourth trial of the late ECO
========================================

1. Cause
========

The third trial added T0 and the scaled range S in a ripple adder whose bits
fed the base window's own ripple chains in step. Each bound then waited for
two carry chains, and the sign-off at commit ``b971ca6`` missed setup at SS
by 66.5 ps on state_high. The same run failed the slew limit on 28 pins and
the port buffers of ahb_hwdata[3:0]. The shifter ahead of class_scaled had
been synthesized against a budget of 296 ps, was built of RVT gates and
took 275 ps in the layout (-28.9 ps on class_scaled).

2. Design
=========

The late RTL now forms both bounds from three terms, R + T0 + S and
R - T0 - S, in 18 bits, with the base's clamp. A threshold over 65,535 opens
the window through the clamp, so state_open and its four forcing gates are
gone, and the late revision has 40 new flops. The late bench passes all 11
runs on this RTL.

In the netlist each base window adder keeps its place and its R and T0
inputs and takes bit i of S on its carry input, so it compresses the three
terms of bit i to a sum and a carry bit. A new chain of SLVT full adders
beside it adds the sum and carry vectors and drives the base chain's
outputs. The low side's compressed sum is the high chain's sum in the
polarity that the high chain reads, and the reverse, so the row needs no
inverter. Each clamp is the chain's carry out joined with bit 16 of the
carry vector. Bit 0 takes two new adders and the chains' bit 1 a tie cell.
The shifter is synthesized against 146 ps and came out mostly in SLVT.

The layout stage holds every base cell after the netlist update, moves the
new loads that the update had tied to buffered input ports behind the port
buffers, and repairs slew and capacitance on the new nets alone, inside an
incremental global route.

3. Figures
==========

The trials below ran with ``make eco-routed-timing`` on the base of the 3:2
outline. Setup is at SS after routing with the layout's own extraction, hold
the worst of both modes at FF. Added, removed and moved count the layout's
cells against the base, without fillers.

===== ================================================ ===== ======= ===== ============ ========== =========
Trial Design                                           Added Removed Moved Window setup Setup WNS  Hold FF
                                                                           (ps)         (ps)       (ps)
===== ================================================ ===== ======= ===== ============ ========== =========
E1    Compressor row as new cells, base chains kept     213   7       0     -89.7        -89.7      +6.6
E2    Base adders as compressors, new SLVT chains       213   7       0     +65.6        +34.9      +6.6
E3    E2 with the port fix and the repair of new nets   233   7       0     +64.9        +34.9      +7.6
===== ================================================ ===== ======= ===== ============ ========== =========

In E1 the layout tool's update paired the new compressor cells with the base
adders that read the same R and T0 nets, kept those in place and built the
chains again as copies of the base cells (LVT), so the row only added delay.
E2 names the base adders as the compressors and the chains as new SLVT
cells, which the update keeps. The chain then takes 36 to 47 ps a bit
against 37 to 47 ps in the base, and the compressor 117.5 ps at the head.
Lines of the E3 report (state_low[1], the worst window endpoint):

.. code-block:: none

   u_run_former.run_break[1]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)    402.7
   _142081_/SN (FAx1_ASAP7_75t_L)                                 577.2
   eco_window_chain_low_15/CON (FAx1_ASAP7_75t_SL)               1175.5
   eco_window_clamp_low/Y (NAND2x2_ASAP7_75t_SL)                 1187.3
   u_run_former.state_low[1]$_DFFE_PP_/D                         1303.0
   slack (MET)                                                     64.9

The worst endpoint of the whole late layout is then a base path in the fit
lanes (+34.9 ps), as in the base layout. class_scaled has +96.8 ps. The
repair added 20 buffers and sized new cells only, and the flow's reports
show no slew, capacitance or fanout miss in either mode or corner. The
router ended with no violation.

The picture below shows the late layout of E3 in the window around the run
former that the base's room check measures (``make eco-picture``), with the
ring-state and equivalence-table macros. Fill and the supply straps are left
out.

.. image:: pictures/eco_layout.png
   :width: 500

4. Open points
==============

The update still replaces the AND gate of the low clamp by an inverter of
its own behind the NAND gate (60 ps), which the window's margin covers.

5. Sign-off of E3
=================

``make eco-signoff`` ran on E3 at commit ``fa88ed1`` with the base of the
clean sign-off on the 3:2 die. Setup, slew and the port buffers now pass,
and only the mutants stay open, as before:

.. code-block:: none

   PASS  frozen       7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row pcs_eco:electrical: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row pcs_eco:slack: remove the row
   figures: ... setup_slack_ns=0.045629 hold_slack_ns=0.008316 ... eco_cells=233

The two pending rows were taken out after this run. The own checks of the
same make passed: layout (0 misses), scan shift (16 of 16), reset (0 unknown
control outputs) and the run-break margin (271.0 ps).
