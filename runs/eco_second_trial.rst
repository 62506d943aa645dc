========================================
Run record: second trial of the late ECO
========================================

1. Run
======

The late change was redesigned for the layout and tried again with
``make eco-layout`` on the routed base layout, which was not rebuilt. Each trial edited
the patch through ``eco/make_patch.sh``, synthesized the patched copy with the
base recipe and had the routed base take the new netlist with repair off. The
committed patch passed ``make eco-bench`` with 15 of 15 runs, and its layout
trial was run twice with the same figures. Three further copies (D1 to D3
below) are not the late function. They were laid out only to find where the
added cells come from. No sign-off command was run.

2. Design
=========

k is now the first member of the configuration structure, so no register bit
of the base changes its place. In the stage that forms class_range, each
return of the word is shifted by k beside the ground test, and the scaled
range of the return that the ground test selects is registered as
class_scaled (16 flops). The select takes return 0 when it is an obstacle and
return 1 otherwise, because a word without an obstacle is never selected and
its window is never used. The window stage forms both bounds as one sum of
three terms, R - T0 - S and R + T0 + S, and clamps them as before. The
run former keeps its own copy of k, because the bank can open its next sector
and take a new copy while the last words of a label pass are still in the
pipeline.

3. Figures
==========

The trials are listed below with the two of the first trial. Cells added,
removed and moved are those of the layout's netlist update, without fillers.
A moved cell is one that stays in the netlist but not in its place. Setup and
hold WNS are on the global routes, as the trial prints them.

===== ================================================== ====== ======= ===== ========== ========
Trial Design                                             Added  Removed Moved Setup WNS  Hold WNS
===== ================================================== ====== ======= ===== ========== ========
A     Patch of the first trial, k in the middle          1,051  502     84    -1,021.5   +8.1
B     k first, shift in the window stage, two adders     444    133     42    -792.9     +11.5
1     k first, class_scaled, three-term bounds           479    127     65    -621.7     +9.3
2     k first, shift in the window stage, three terms    456    148     33    -823.5     +11.3
3     Trial 1 with the shifter written as four stages    517    130     61    -590.8     +11.5
D1    RUN_SCALE register only, run former unchanged      36     0       5     +24.0      +11.5
D2    k added to the low bound, no shift                 150    6       28    -135.7     -0.3
D3    Trial 2 with a fixed shift by 5, k unused          281    123     14    -683.1     +11.3
===== ================================================== ====== ======= ===== ========== ========

Trial 1 is the committed patch. Its router started with 264 violations and
ended with none. Every one of its 40 new registers took its clock from a leaf
of the existing tree. Trials 2 and 3 did not go through the bench.

A copy of trial 1 in which class_scaled always takes the first return passed
all 15 runs, because no late case had a run point on the second return. The
patch therefore gives late_scale a seventh sector, with blocks on the second
return alone that continue only with that return's range scaled. The same
faulty copy then failed late_scale and its backpressure run with the line
below, and the patch passed all 15 runs.

.. code-block:: none

   test=late_scale   FAIL (lbl case late_scale beat 5248 (sector 5): expected tlast 0
                     data 0x8000000008080100, got tlast 0 data 0x8000000008080300)
   13 passed, 2 failed

The new cells of trial 1 are grouped below by the registers that they feed.

================================================ =====
Registers fed                                    Cells
================================================ =====
height_close and decide_below (merge compares)   165
class_scaled, shifters, select and flops         134
state_low and state_high (window bounds)         45
k in the commit data, shadow, banks, run former  56
RUN_SCALE and its read data                      36
Not traced to a register                         38
================================================ =====

The finished layout of trial 1 was timed again with its extracted parasitics.
The worst endpoints are given below against the base layout.

============================ ========== =========
Endpoint                     Base       Trial 1
============================ ========== =========
u_run_former.height_close    +111.5 ps  -540.1 ps
u_run_former.decide_below    +148.4 ps  -288.2 ps
u_run_former.class_scaled[0] none       -195.6 ps
u_run_former.state_low[6]    +184.6 ps  -109.3 ps
============================ ========== =========

4. Diagnosis
============

The largest part of every trial lies outside the change. The two compares
against the merge threshold (the returns of one word in the height stage, and
the ring below in the decision stage) share 34 gates in the base netlist and 5
in every late netlist whose window takes a term made from the range, so the
update takes about 165 new gates for them and removes about 110. Their paths
then run through new cells placed beside kept ones and through a carry output
that now drives six loads, and height_close misses by 540.1 ps. D3 does the
same with a fixed shift and no k at all. D2, which adds k itself to one bound,
leaves both compares as they are, and so does D1. Synthesis keeps another of
its own builds for every late revision than for the base (97,652 cells against
100,476 in trial 1), but D1 comes out of the same kind of build and its update
keeps every base gate outside the change.

The window stage itself misses by 109.3 ps, 294 ps later than the base. The
carry chain is about 95 ps longer, and the clamp takes about 200 ps more,
because it now has to look at two bits above the 16-bit range, where the base
needed only the carry out. In the class stage, synthesis selects the return
before it shifts, so class_scaled waits for the ground test. Its select drives
21 loads through an INVx1 (177.8 ps) and class_scaled[0] misses by 195.6 ps.
Writing the shifter as four explicit stages (trial 3) gained 30.9 ps on global
routes and added 38 cells.

D1 and D2 set a floor for this flow. The register and its read cost 36 cells,
and k taken on to the run former with one changed bound costs 150 added and 28
moved. With both bounds changed, about 220 of the 250 cells are spent before
any shift, and a 16-bit shifter by itself takes about 60. D3 adds 169 cells to
the compares with no shifter, so no placement of the shift in the RTL fits the
limit while synthesis builds the whole design again.

5. Open points
==============

The late revision still misses both the cell limit and timing, although the
committed patch adds 572 fewer cells than the first one and its worst setup
slack on global routes is 399.8 ps better. The netlist that the layout takes
has to keep the base's gates outside the change. It can be built from the
base netlist with only the new flops, the shifters and the carry-save layer
added, synthesized on their own, so that the compares keep their gates.
Hold at FF, the ECO's equivalence and its sign-off configuration were not
run.
