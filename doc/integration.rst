.. ===========================================================================
.. integration.rst
.. Notes for placing the engine in the chip
.. ===========================================================================

=================================
Tortosa-PCS integration notes
=================================

1. Block and views
==================

``pcs_top`` is one flat hard block in ASAP7 with its 13 SRAM macros inside. It
has two clocks, core_clk at 850 MHz and hclk at 400 MHz, and one supply pair,
VDD and VSS. The chip places it as a macro, routes to its pins on the edges and
feeds its supply straps from the chip grid above it.

``make views`` writes the hand-off views from the routed database into
build/views. The files are listed below.

==================== ================================================ ==================
File                 Contents                                         Corner
==================== ================================================ ==================
pcs_top.gds          Layout, the routed DEF merged with the kit's
                     cell layouts
pcs_top.lef          Abstract with outline, pins and blockages
pcs_top_ss.lib       Timing model of the functional mode              SS, 0.63 V, 100 C
pcs_top_tt.lib       Timing model of the functional mode              TT, 0.70 V, 25 C
pcs_top_ff.lib       Timing model of the functional mode              FF, 0.77 V, 0 C
pcs_top.v            Flat netlist without fillers and taps
pcs_top.spef         Extracted parasitics, one extraction for every
                     corner
pcs_top.sdc          Functional constraints as the layout tools read
                     them
==================== ================================================ ==================

Each timing model is written in a session of its own, with only that corner's
libraries and the block's SPEF, from the functional SDC without its input
driving cell. The target checks that the model and abstract pins equal the
netlist ports, that every read data input has setup and hold arcs and every
output a clock-to-output arc, and that the clock-to-output of lbl_tvalid and
the core_clk insertion grow from FF through TT to SS. It prints the figures
below and fails on any miss. VIEWS_SOURCE and VIEWS_DIR
name another routed folder and another output folder, so a later revision
gets its views from the same target.

The views of the frozen layout, written and checked by ``make views`` in the
clean ``make signoff`` of commit ``7f6e27d``, gave the figures below. Each range runs from the early to the late arc, at a
clock slew of 0 ps and the least load of the table.

================================== =============== =============== ===============
Figure (ps)                        SS              TT              FF
================================== =============== =============== ===============
lbl_tvalid after core_clk          511.2 to 552.7  362.5 to 408.2  278.7 to 326.6
core_clk insertion, model          175.2 to 274.2  132.1 to 211.8  106.4 to 177.3
================================== =============== =============== ===============

Note the following about the models.

- The setup and hold arcs of the inputs include the block's OCV derates. The
  clock-to-output and insertion arcs do not, so the chip applies its own
  derate to them. An SS model written with every derate set to 1.0 differed
  from this one only in its setup, hold, pulse width and period arcs.
- scan_out keeps clock-to-output arcs, because the model writer leaves out
  exceptions with ``-to``. They are false paths in the functional mode.
- ahb_haddr[1:0] and ahb_htrans[0] are not read (Tortosa-PCS interface,
  section 2.6) and have no arcs. scan_en, test_mode and scan_in have none in
  the functional mode either.
- The models of the frozen layout hold no arc from core_rst_n to an output.
  core_rst_n reaches the core only through the reset synchronizer in the
  functional mode.

2. Outline and pins
===================

The outline is a rectangle of 299.214 x 201.150 um with its origin at the
south-west corner. The core lies 2.16 um inside each edge. Every signal pin
sits on the die edge as a shape 0.024 um wide and 0.084 um deep. The south
edge has no pins.

North pins run from west to east, and west and east pins from south to north.
A bus is placed from its most significant bit. The north edge starts with
scan_en and test_mode, the scan inputs and the scan outputs. Then follow
core_rst_n, core_clk, hclk and hresetn, then ahb_hsel, ahb_htrans, ahb_hwrite,
ahb_hsize, ahb_hready and ahb_haddr, and last ahb_hwdata, ahb_hrdata,
ahb_hreadyout, ahb_hresp and irq. On the west edge pts_tvalid, pts_tlast and
pts_tready lie below pts_tuser and pts_tdata. On the east edge the label
stream lies below the descriptor stream, each with its valid, last and ready
below its data.

The groups are given below, with the centres of their first and last pins.

===================== ====== ===== ===== ============== ============ ====================
Group                 Edge   Layer Pins  First pin      Last pin     Span (um)
===================== ====== ===== ===== ============== ============ ====================
Scan                  north  M5    34    scan_en        scan_out[0]  x 11.100 to 84.828
Clocks and resets     north  M5    4     core_rst_n     hresetn      x 87.084 to 93.756
AHB control, address  north  M5    20    ahb_hsel       ahb_haddr[0] x 96.012 to 138.444
AHB data, response    north  M5    67    ahb_hwdata[31] irq          x 140.652 to 288.108
Points in             west   M4    50    pts_tvalid     pts_tdata[0] y 98.172 to 190.188
Labels out            east   M4    67    lbl_tvalid     lbl_tdata[0] y 97.500 to 128.796
Descriptors out       east   M4    131   dsc_tvalid     dsc_tdata[0] y 129.276 to 190.908
===================== ====== ===== ===== ============== ============ ====================

The floorplan spreads the 125 north pins evenly over the edge less 10 um at
each corner, and the side pins over the logic band above the macro row, from
11.08 um above the 84 um macros to 10 um below the north edge. In the final
DEF of the frozen layout the pins stand about 2.234 um apart on the north
edge, 1.878 um on the west edge and 0.474 um on the east edge, each snapped
to a routing track.

3. Supply
=========

The block's supply pins are its M7 straps, which run north to south over the
whole core. They are given below.

====== ===== =========== ============================ ====== =================
Net    Layer Width (um)  Centres, x (um)              Straps Extent, y (um)
====== ===== =========== ============================ ====== =================
VSS    M7    0.544       7.56 + 10.8 k, k = 0 to 26   27     2.151 to 198.999
VDD    M7    0.544       12.96 + 10.8 k, k = 0 to 26  27     2.151 to 198.999
====== ===== =========== ============================ ====== =================

The block assumes that the chip grid's M8 straps run east to west every 24 um
for each net, VDD at y = 6 + 24 k and VSS at y = 18 + 24 k, and that the chip
places the M7 to M8 vias where they cross the block's straps. That gives 9
feed points on every VDD strap and 8 on every VSS strap, 243 and 216, and the
block's IR-drop check takes its sources at exactly these points. The
sign-off at RTL freeze measured 88.2 mW at TT on the sustained workload
(65.7 mW of it in the macros) and a static drop of 1.43 % on VDD and 1.46 %
(10.2 mV) on VSS, against the 3 % that the block may use. That run took
only 216 VDD points, from the outline before the freeze.

4. Clocks and resets
====================

The two clocks are asynchronous. Their constraints and the insertion delays
of the frozen layout are given below. The mean register arrival is the
one that the sign-off at RTL freeze measured, with the SDC's
driving cell at the clock port. The timing models carry their insertion in
their own arcs (section 1).

============ ========= ============= ============ ========= =====================
Clock        Period    Uncertainty,  Uncertainty, Sinks     Mean register arrival
             (ns)      setup (ps)    hold (ps)              SS / TT / FF (ps)
============ ========= ============= ============ ========= =====================
core_clk     1.176     35            8            16,205    261.5 / 194.1 / 157.3
hclk         2.5       75            8            1,485     137.3 / 103.7 / 85.1
============ ========= ============= ============ ========= =====================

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
1,176 ps and have no hold check. hresetn is
synchronous to hclk. Each reset must be held for at least 40 ns with both
clocks running, and the behaviour of each reset alone is given in the
Tortosa-PCS interface, section 4.

5. Scan
=======

Scan is full scan in 16 chains, each in one clock domain. scan_in[i] starts
chain i and scan_out[i] ends it. In shift both clocks run at 10 ns with
scan_en and test_mode at 1, and the scan ports have 2,000 ps outside the
block both ways. In the functional mode the chip must hold scan_en and
test_mode at 0, and the scan ports carry no data. The chains of the frozen
layout are given below.

============ ========= ========================
Chains       Clock     Flops a chain
============ ========= ========================
0 to 13      core_clk  1,157 or 1,158
14 and 15    hclk      742 or 743
============ ========= ========================

The 16 chains hold 17,690 flops. Every clock gate passes its clock while
scan_en is 1.

6. Layers and blockages
=======================

The block uses M1 to M7 and leaves M8 and M9 to the chip. The use of each
layer and the wire of the frozen layout are given below.

====== ================================================= ============
Layer  Use                                               Wire (um)
====== ================================================= ============
M1     Cell pins, supply rails
M2     Signals, supply rails                             123,203
M3     Signals                                           225,797
M4     Signals, clocks, west and east pins, macro pins   197,952
M5     Signals, clocks, north pins, supply straps        158,552
M6     Signals, clocks, supply straps                    184,595
M7     Signals, clocks, supply pins                      58,044
M8, M9 Not used, the chip's grid and routing             0
====== ================================================= ============

The abstract blocks M1 to M7 over the whole outline, so the chip crosses the
block only on M8 and M9. Pins are reached from outside the edge on their own
layer. The macros and their keep-outs lie inside the outline and need nothing
from the chip.
