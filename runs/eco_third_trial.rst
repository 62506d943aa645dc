=======================================
Run record: third trial of the late ECO
=======================================

1. Run
======

The second trial showed that synthesis of the whole late design rebuilds
unchanged logic beside the window. The third trial therefore builds the late
netlist as the routed base netlist plus a patch (``eco/patch_netlist.py``).
Every base gate keeps its name and connections, except the few inputs that
the change takes over. The trials ran with ``make eco-layout`` on the base of
the 3:2 outline, and ``make eco-routed-timing`` timed the routed result with
the layout's own extraction. No sign-off command was run on the trials. The
last design (B2 below) is the one that ``make signoff`` builds.

2. Design
=========

The late RTL registers the scaled range R >> k beside class_range, loaded at
every edge from the value that class_range takes at that edge and from the k
of the cycle before. k changes only when a sector starts, and the class stage
is then empty, which the run former asserts (a_scale_settled). The window
stage adds T0 and the scaled range in a ripple adder whose bits meet the
window's own carry chain in step, so each bound keeps the base's two-term
sum. Bit 16 of T is registered as state_open, which opens the four compares
of the decision.

The patch consists of the parts below. Each new register takes the clock net
and scan enable of a base register beside it and joins that register's scan
chain.

========================== ===== ==========================================================
Part                       Cells Source
========================== ===== ==========================================================
New registers              41    RUN_SCALE, commit, shadow, two bank copies, run former copy,
                                 class_scaled, state_open
Load logic of the copies   34    copies of the exclusive fan-in cone of a base neighbour,
                                 its register inputs moved to the new field
RUN_SCALE write and read   19    module pcs_eco_regs, synthesized alone
Scaled-range shifter       58    module pcs_eco_shift, synthesized alone
Threshold adder            46    module pcs_eco_sum, synthesized alone, SLVT allowed
Opened compares            4     one gate on each compare's last net, found by its support
                                 and its value at the open bound
Inverters for true values  11    one for each new register read in its true value
========================== ===== ==========================================================

3. Figures
==========

The trials are listed below. Added, removed and moved count the layout's
cells against the base, without fillers. Setup is at SS after routing with
the layout's extraction, on the worst endpoint. Hold is the worst of both
modes at FF after routing for A1, B1 and B2, and the global-route figure
for the others, which were not timed in both modes.

===== ================================================ ===== ======= ===== ========== ========
Trial Design                                           Added Removed Moved Setup (ps) Hold (ps)
===== ================================================ ===== ======= ===== ========== ========
A1    Netlist update, shifter on the next k             202   8       1     -365.3     +6.7
A2    Netlist update, shifter on the present k          215   7       1     -165.2     +10.3
B1    A2 with SLVT in the shifter and adder             210   7       1     -89.1      +5.6
C1    Patch placed cell by cell, cells at the middle    213   0       0     -335.9     +4.4
      of their nets
C2    C1 with the window's run_break buffers taken      207   19      0     -550.6     +10.3
      out and each threshold bit in its chain's
      polarity
C3    C2 with loads weighed over sources and the        207   19      0     -345.0     +10.2
      layout tool's placement anneal
D1    Netlist update with the buffers of C2 taken out   201   10      0     -165.9     +8.0
B2    B1 again, committed                               210   7       0     -104.7     +5.7
B3    B2 with a faster adder (63 cells, bits 8 to 15    229   11      1     -116.5     +5.6
      due together)
===== ================================================ ===== ======= ===== ========== ========

The netlist update (A and B) rebuilds part of the adder with inverters of its
own, but places the new cells better than the cell-by-cell script, which put
the adder between the run_break registers and the window and stretched the
threshold's last bits over 300 ps wires. B1 and B2 differ by 15.6 ps with the
same netlist, as the update's placement is not repeatable. Every new register
hangs from a leaf of the base tree, and the router ends each trial with no
violation.

4. Worst path
=============

The worst path of B2 runs from run_break through the threshold adder into
the window's carry chain. The adder's carry reaches bit 13 about 200 ps after
the window's own chain reached that bit in the base, which had 160.1 ps of
slack there. Lines of the report:

.. code-block:: none

   u_run_former.run_break[1]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)   418.2
   eco_sum_086/SN (FAx1_ASAP7_75t_L)                             1249.5
   _142095_/SN (FAx1_ASAP7_75t_L)                                1479.6
   u_run_former.state_high[15]$_DFFE_PP_/D                       1530.3
   slack (VIOLATED)                                              -165.2

(The lines are from A2. B2's path is the same with SLVT adder cells.)

5. Result and open points
=========================

B2 meets the limit of 250 cells added, moved or resized with 210. It misses
setup at SS by 104.7 ps on state_high, 66 ps on state_low and 26 ps on
class_scaled, with no repair. Timing repair would buffer and resize far
beyond the change (the first trial's repair took 154 buffers and 645
resized cells). The three designs of the three trials, each well-founded, all
miss setup, so the miss stays listed as pending with this figure. A window
adder that meets timing needs a faster carry than a ripple, at about 80
cells for the adder alone against 46, which the cell limit does not allow
beside the rest of the patch.

Hold at FF is met in both modes (+5.7 ps). The own checks of the late layout
pass on B2: special wiring and macros unchanged, every new flop on a base
leaf and in a chain, the scan shift simulation of its netlist (16 of 16
chains) and the four-state reset check of the late RTL.

6. Sign-off of the committed design
===================================

``make eco-signoff SIGNOFF_ARGS=--record`` ran at commit ``b971ca6`` on the
build of the base's clean sign-off. The layout came out as B1 (210 added, 7
removed, 1 moved, -89.1 ps by its own report). The sign-off gave:

.. code-block:: none

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 41 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 28 pins over; worst eco17445/A 0.5674 ns (at most 0.32)
           fail port_buffers: ahb_hwdata[0], ahb_hwdata[1], ahb_hwdata[2], ahb_hwdata[3]
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.066464 ns, run_break[4] to state_high[15]
   SIGNOFF FAIL pcs_eco (not signed off): 26 passed; failed: mutants,
           electrical; open: slack

The goal eco_cells read 211 of 250. Hold is +20.7 ps at SS and +4.0 ps at FF
in both modes, IR drop 1.38 % on VDD and 1.51 % on VSS. The slew misses sit
on the inverters that the netlist update added and on the new RUN_SCALE
register outputs, and the update tied the patch to the data ports before
their buffers. Neither was repaired, since every buffer or resized cell
counts against the limit. The own checks of the late revision passed in the
same make: layout, scan shift (16 of 16), reset (0 unknown) and the
run-break margin (274.2 ps).
