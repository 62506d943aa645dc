.. ===========================================================================
.. integration.rst
.. Notes for placing the engine in the chip
.. ===========================================================================

=================================
Tortosa-PCS integration notes
=================================

1. Block and revisions
======================

``pcs_top`` is one flat hard block in ASAP7 with its 13 SRAM macros inside. It
has two clocks, core_clk at 850 MHz and hclk at 400 MHz, and one supply pair,
VDD and VSS. The chip places it as a macro, routes to its pins on the edges and
feeds its supply straps from the chip grid above it.

These notes describe release 2.0. Its outline is smaller than that of
release 1.1 and every pin has moved along its edge, so a chip floorplan made
for release 1.1 must take the new abstract (section 3). The ports, the pin
order and the pin edges are unchanged.

The block ships in two revisions. The base revision keeps the fixed run-break
threshold. The late revision makes the run break range-scaled and is a
functional ECO on the routed base layout, with the macros, pins, power grid
and clock tree frozen. Both revisions have the same ports, outline, pin shapes
and supply straps, so the chip can take either one without a change of its
floorplan or wiring. They differ in one register, given in the next table.

====== ========== ========================= ===================================
Offset Register   Base revision             Late revision
====== ========== ========================= ===================================
0x090  RUN_SCALE  Reads 0, ignores writes   RW, reset 0x0000000F, [3:0] k, the
                                            scale of the run break, [31:4] read 0
====== ========== ========================= ===================================

k is committed with the rest of the configuration. At its reset value the
late revision labels every range below 327.68 m as the base does. The
register map is given in the Tortosa-PCS interface, section 3, and the late
revision's patched copy of it gives the RUN_SCALE row and the rule.

2. Views
========

The views of each revision are written from its routed database by the same
recipe. The targets and folders are given below.

========== ================================ ================================ =================
Revision   Layout                           Views                            Folder
========== ================================ ================================ =================
Base       ``make final``                   ``make views``                   build/views
Late       ``make eco-layout``,             ``make eco-views``               build/eco/views
           ``make eco-gds``
Metal-only ``make metal-layout``,           ``make metal-views``             build/metal/views
late       ``make metal-gds``
========== ================================ ================================ =================

``make eco-views`` and ``make metal-views`` bring their late layout and its
GDS up to date and then run the views recipe with VIEWS_SOURCE and VIEWS_DIR
set to that revision's folders.
The files of each folder are listed below.

=================== ================================================ ==================
File                Contents                                         Corner
=================== ================================================ ==================
pcs_top.gds         Layout, the routed DEF merged with the kit's
                    cell layouts
pcs_top.lef         Abstract with outline, pins and blockages
pcs_top_ss.lib      Timing model of the functional mode              SS, 0.63 V, 100 C
pcs_top_tt.lib      Timing model of the functional mode              TT, 0.70 V, 25 C
pcs_top_ff.lib      Timing model of the functional mode              FF, 0.77 V, 0 C
pcs_top.v           Flat netlist without fillers and taps
pcs_top.spef        Extracted parasitics, one extraction for every
                    corner
pcs_top_func.sdc    Constraints of the functional mode               SS
pcs_top_shift.sdc   Constraints of the scan shift mode               SS
=================== ================================================ ==================

Each view comes from a session of its own, with one corner's libraries
alone. The parasitics are read before the SDC and again after it, because
the SDC counts the port delays from the register nearest the mean clock
arrival, and that register must be found on the extracted clock tree. Each
constraint view names that register in its port delays and, in comments at
its end, gives the register's arrival and the mean arrival at SS. The timing
models are written from the functional SDC without its input driving cell.

The views target fails on any of the following misses:

- the netlist ports, the model pins and the abstract pins differ,
- a read data input lacks setup and hold arcs, or an output a clock-to-output
  arc,
- a mode's constraints have another period, case value or port budget, a
  port lacks a delay or its reference register, or the reference register
  lies more than 0.5 ps from the mean register arrival,
- the clock-to-output of lbl_tvalid, the core_clk insertion or the mean
  core_clk arrival does not grow from FF through TT to SS,
- for the late revision, any pin or supply shape or the outline differs from
  the base abstract.

``make views``, ``make eco-views`` and ``make metal-views`` passed on the
three revisions of release 2.1 in its record run (run record of release
2.1), whose figures are given below. Each range runs from the early to the
late arc, at a clock slew of 0 ps and the least load of the table.

=================================== ================ ================ ================
Figure (ps)                         Base             All-layer late   Metal-only late
=================================== ================ ================ ================
lbl_tvalid after core_clk, SS       405.7 to 663.8   405.7 to 664.3   408.1 to 664.1
lbl_tvalid after core_clk, TT       294.0 to 488.5   294.1 to 488.9   295.9 to 488.7
lbl_tvalid after core_clk, FF       230.8 to 389.7   230.8 to 390.1   232.4 to 389.9
core_clk insertion in the model, SS 181.7 to 292.9   181.7 to 293.0   181.9 to 297.1
core_clk insertion in the model, TT 136.2 to 219.4   136.2 to 219.9   136.4 to 219.7
core_clk insertion in the model, FF 107.8 to 179.1   107.8 to 179.6   107.9 to 179.3
=================================== ================ ================ ================

Both late abstracts equal the base abstract in all 375 pins (373 signal
pins, VDD and VSS) and in its outline. The three netlists have 373 ports and
the same three unread inputs.

Note the following about the models.

- The setup and hold arcs of the inputs include the block's OCV derates. The
  clock-to-output and insertion arcs do not, so the chip applies its own
  derate to them.
- scan_out keeps clock-to-output arcs, because the model writer leaves out
  exceptions with ``-to``. They are false paths in the functional mode.
- ahb_haddr[1:0] and ahb_htrans[0] are not read (Tortosa-PCS interface,
  section 2.6) and have no arcs. scan_en, test_mode and scan_in have none in
  the functional mode either.
- No timing model is written for the shift mode. The chip times shift flat
  with the netlist, the SPEF and pcs_top_shift.sdc.
- The constraint views name reference registers chosen at SS. A flat timing
  run at another corner that needs the budgets from that corner's own mean
  arrival must choose the register again, as sign-off does with the mode
  files of the constraints folder.

3. Outline and pins
===================

The outline is a rectangle of 295.592 x 197.061 um with its origin at the
south-west corner, in both revisions. Every signal pin sits on the die edge
as a shape 0.024 um wide and 0.084 um deep. The south edge has no pins.

North pins run from west to east, and west and east pins from south to north.
A bus is placed from its most significant bit. The north edge starts with
scan_en and test_mode, the scan inputs and the scan outputs. Then follow
core_rst_n, core_clk, hclk and hresetn, then ahb_hsel, ahb_htrans, ahb_hwrite,
ahb_hsize, ahb_hready and ahb_haddr, and last ahb_hwdata, ahb_hrdata,
ahb_hreadyout, ahb_hresp and irq. On the west edge pts_tvalid, pts_tlast and
pts_tready lie below pts_tuser and pts_tdata. On the east edge the label
stream lies below the descriptor stream, each with its valid, last and ready
below its data.

The groups of the abstract are given below, with the centres of their first
and last pins.

===================== ====== ===== ===== ============== ============ ====================
Group                 Edge   Layer Pins  First pin      Last pin     Span (um)
===================== ====== ===== ===== ============== ============ ====================
Scan                  north  M5    34    scan_en        scan_out[0]  x 11.100 to 83.868
Clocks and resets     north  M5    4     core_rst_n     hresetn      x 86.076 to 92.700
AHB control, address  north  M5    20    ahb_hsel       ahb_haddr[0] x 94.860 to 136.764
AHB data, response    north  M5    67    ahb_hwdata[31] irq          x 138.972 to 284.508
Points in             west   M4    50    pts_tvalid     pts_tdata[0] y 98.124 to 186.156
Labels out            east   M4    67    lbl_tvalid     lbl_tdata[0] y 97.452 to 127.404
Descriptors out       east   M4    131   dsc_tvalid     dsc_tdata[0] y 127.884 to 186.828
===================== ====== ===== ===== ============== ============ ====================

The floorplan spreads the 125 north pins evenly over the edge less 10 um at
each corner, and the side pins over the logic band above the macro row, from
the macro row to 10 um below the north edge. In the abstract the pins stand
2.160 to 2.208 um apart on the north edge, 1.776 to 1.824 um on the west edge
and 0.432 to 0.480 um on the east edge, each snapped to a routing track.

4. Supply
=========

The block's supply pins are its M7 straps, which run north to south over the
whole core. The straps of the abstract, the same in both revisions, are
given below.

====== ===== =========== ============================ ====== =================
Net    Layer Width (um)  Centres, x (um)              Straps Extent, y (um)
====== ===== =========== ============================ ====== =================
VSS    M7    0.544       7.56 + 10.8 k, k = 0 to 26   27     2.151 to 194.679
VDD    M7    0.544       12.96 + 10.8 k, k = 0 to 25  26     2.151 to 194.679
====== ===== =========== ============================ ====== =================

The block assumes that the chip grid's M8 straps run east to west every 24 um
for each net, VDD at y = 6 + 24 k and VSS at y = 18 + 24 k, and that the chip
places the M7 to M8 vias where they cross the block's straps. On this outline
that gives 8 feed points on every strap, 208 for VDD and 216 for VSS, and the
block's IR-drop check takes its sources at these points.

The sign-off runs of both revisions of release 2.0 with ``--record`` measured
the power at TT on the sustained workload and the static drop given below,
against the 3 % that the block may use. The macros' figure is their Liberty
power of 10.8 mW plus the 35.0 mW assumed for them (section 8).

======== ============ ============= ============ ============
Revision Power (mW)   Macros (mW)   Drop, VDD    Drop, VSS
======== ============ ============= ============ ============
Base     58.7         45.8          0.75 %       0.61 %
Late     58.8         45.8          0.75 %       0.61 %
======== ============ ============= ============ ============

The late revision's drops peak at the ring-state file, near (245.2, 108.2) um.

5. Clocks and resets
====================

The two clocks are asynchronous. Their constraints and the mean register
arrival of the base views are given below. The arrival at SS with the SDC's
driving cell at the clock port is the one in the constraint views, and the
arrivals without it are those of the timing model sessions. The late views
differ by at most 0.2 ps.

============ ========= ============= ============ ============== ======================
Clock        Period    Uncertainty,  Uncertainty, Mean arrival,  Mean arrival, no
             (ns)      setup (ps)    hold (ps)    SS, SDC (ps)   driver, SS/TT/FF (ps)
============ ========= ============= ============ ============== ======================
core_clk     1.176     35            8            281.6          271.4 / 204.0 / 166.5
hclk         2.5       75            8            174.0          163.8 / 122.7 / 99.7
============ ========= ============= ============ ============== ======================

Port delays count from the mean clock arrival of the block's own registers,
not from the clock pin. Each budget below is therefore the time that the chip
may use outside the block, with its registers at the ports clocked together
with the block's registers. The budgets are given below.

================================================== ========= ======== =========
Ports                                              Clock     Max (ps) Min (ps)
================================================== ========= ======== =========
pts_tdata, pts_tuser, pts_tvalid, pts_tlast (in)   core_clk  470      0
pts_tready (out)                                   core_clk  470      0
lbl_tready, dsc_tready (in)                        core_clk  530      0
lbl_tdata, lbl_tvalid, lbl_tlast (out)             core_clk  530      0
dsc_tdata, dsc_tvalid, dsc_tlast (out)             core_clk  530      0
AHB inputs and hresetn (in)                        hclk      1,250    0
ahb_hrdata, ahb_hreadyout, ahb_hresp, irq (out)    hclk      1,250    0
================================================== ========= ======== =========

The SDC drives every input with BUFx4_ASAP7_75t_R and loads every output with
10 fF. core_rst_n is asynchronous, so its paths from the pin are bounded at
1,176 ps and have no hold check. hresetn is synchronous to hclk. Each reset
must be held for at least 40 ns with both clocks running, and the behaviour
of each reset alone is given in the Tortosa-PCS interface, section 4.

6. Scan
=======

Scan is full scan in 16 chains, each in one clock domain. scan_in[i] starts
chain i and scan_out[i] ends it. In shift both clocks run at 10 ns with
scan_en and test_mode at 1, and the scan ports have 2,000 ps outside the
block both ways. In the functional mode the chip must hold scan_en and
test_mode at 0, and the scan ports carry no data. The chains of the base
layout, from the chain report of ``make final``, are given below.

============ ========= ========================
Chains       Clock     Flops a chain
============ ========= ========================
0 to 13      core_clk  1,157 or 1,158
14 and 15    hclk      742 or 743
============ ========= ========================

The 16 chains hold 17,690 flops. The clocks of eleven macros and of most
registers pass through clock gates inside the block. Every gate is open while
scan_en is 1, and the gates change no value and no cycle at any port
(Tortosa-PCS interface, section 2.1).

The late revision keeps the chains and their ports, and each of its 40 new
flops joins the chain of a base neighbour on its own clock, so chain 5 has
1,165 flops, chain 6 1,162, chain 11 1,177 and chain 15 750 in the late
revision. The other chains keep their base lengths.

7. Layers and blockages
=======================

The block uses M1 to M7 and leaves M8 and M9 to the chip. The use of each
layer is given below.

====== =================================================
Layer  Use
====== =================================================
M1     Cell pins, supply rails
M2     Signals, supply rails
M3     Signals
M4     Signals, clocks, west and east pins, macro pins
M5     Signals, clocks, north pins, supply straps
M6     Signals, clocks, supply straps
M7     Signals, clocks, supply pins
M8, M9 Not used, the chip's grid and routing
====== =================================================

The abstract blocks M1 to M7 over the whole outline, so the chip crosses the
block only on M8 and M9. Pins are reached from outside the edge on their own
layer. The macros and their keep-outs lie inside the outline and need nothing
from the chip.

8. Estimates and open figures
=============================

The kit's SRAM macros have typical Liberty views only. The same typical view
is read at SS, TT and FF, and the constraints derate the macros by 10 %, twice
the cells' derate. The figures below rest on these models and are therefore
estimates in both revisions:

- the macros' clock-to-output, setup and hold at SS and FF, and so the
  internal slack of every path that starts or ends at a macro,
- the macros' power, which is 45.8 mW of the 58.7 mW of section 4,
- the static IR drop, which assumes 3 mW for each 256x128 macro and 1 mW for
  each other macro.

Every port of the block is registered, so no arc of the timing models runs
through a macro, and the models' own figures do not rest on the macro views.

The views of both revisions were written from the layouts of the build of
release 2.0 before its release run. The clean release run of commit 4aacd8b
gave SIGNOFF PASS for both revisions of release 2.0 (pcs 29 passed, pcs_eco
30 passed).
