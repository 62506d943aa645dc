=====================================
Run record: second routed layout
=====================================

1. Run
======

``make final`` ran again from synthesis with the fixes of the first routed
layout's record: both modes in the stages from the clock tree on, the scan
input buffers kept from repair, a copy of the merger's clock gate at the
root of its tables' branches, and the branches checked again on the global
routes. It took 10 minutes 56 seconds at 6 threads, 7 of them in the clock
tree stage, whose branch trials now run on four scenes.

The final files are given below.

===================================  ==========================================
File                                 Contents
===================================  ==========================================
``build/flow/final/pcs_top.odb``     routed and filled database
``build/flow/final/pcs_top.def``     the same as DEF, written before extraction
``build/flow/final/pcs_top.gds``     DEF merged with the kit's cell layouts
``build/flow/final/pcs_top.v``       final netlist without fillers and taps
``build/flow/final/pcs_top.spef``    extracted parasitics
``build/flow/pcs_top.png``           layout picture, 800 px wide
===================================  ==========================================

2. Figures
==========

The figures of each stage are given below. Slack is at SS unless marked,
with ideal clocks up to placement, propagated clocks after the tree, and
placement, global-route or extracted parasitics as the stage has them.
From the tree on, slack is the worst over both modes.

=========================  ===========  ===========  ===========  ================  ===========
Stage                      Setup WNS    Setup TNS    Hold WNS     Cells             Area (um2)
                           (ps)         (ps)         (ps)
=========================  ===========  ===========  ===========  ================  ===========
Placed, stitched           -98.5        -2,613       35.8         --                --
Setup repair               36.5         0            30.9         --                --
Clock tree and repair      31.0         0            10.1 (both)  --                32,360
Global routes, repaired    26.2         0            10.3 (both)  --                32,639
Routed, extracted, SS      32.5         0            26.9         108,964           32,639
Routed, extracted, FF      359.1        0            9.8          108,964           32,639
Shift, extracted, SS       244.8        0            26.9         --                --
Shift, extracted, FF       429.8        0            9.8          --                --
=========================  ===========  ===========  ===========  ================  ===========

Global routing left 7 gcell edges one track over the adjusted capacity,
all with free tracks. The router cleared its 10,029 violations of the first
pass, and none was left. The wire is 960,769 um long (M2 117,574, M3
227,750, M4 206,289, M5 177,600, M6 183,600, M7 47,954, nothing above M7),
with 1,131,237 vias. Filler placement added 818,300 fillers, and the cell
count leaves out 825,600 taps and fillers. No cell is SLVT. Utilization is
57 %. The GDS holds 2,175,525 instances of 200 cells, and 427 port shapes
were copied to the drawing datatype.

The clock tree builder made 539 buffers for the 16,200 core_clk sinks and
65 for the 1,485 hclk sinks. Hold repair added 1,411 buffers after the tree
and 2,427 on the global routes, with 10 ps in hand at both corners and in
both modes.

3. Sign-off checks
==================

The slack, clocks and electrical checks of the sign-off command ran on the
final DEF with their own output folder, at SS, TT and FF in both modes.
Every check item passed. The two items that failed were the rows of the
pending list for the scan inputs' hold and buffers, which now have nothing
under them. The figures are given below.

=============================  =========  =========  =========
Figure (ps)                    SS         TT         FF
=============================  =========  =========  =========
Setup slack, functional        53.1       284.5      363.9
Setup slack, shift             258.7      371.6      437.6
Hold slack, both modes         26.7       16.1       9.9
core_clk mean arrival          252.6      187.0      150.8
hclk mean arrival              148.5      110.9      89.9
=============================  =========  =========  =========

The clocks check passed all 16 items: clock skew 21.0 ps, port registers
within 11.8 ps of their mean (the bar is 58.8 ps), and a clock slew of
33.3 ps at TT against its 60 ps limit. The electrical check passed all 13
items of its own, with a buffer at every port.

4. Not checked
==============

Power, IR drop, DRC, LVS and the logic checks of the sign-off command were
not run on this layout. The equivalence job on the final netlist had not
ended after 25 minutes of its one-hour budget when this record
was written.
