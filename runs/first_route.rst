=====================================
Run record: first routed layout
=====================================

1. Run
======

``make final`` took the RTL from synthesis to a routed, filled and streamed
layout, with its routed timing and clock reports. Synthesis gave 97,181
cells. The flow then repaired setup at placement, built the clock trees
with the macro branch, routed globally with repair on the routes, routed in
detail on M2 to M7, filled every row, wrote the database and DEF, extracted
the parasitics and streamed the GDS. The whole run took 3 minutes 50 seconds
at 6 threads.

The layout, timing and electrical checks of the sign-off command were then
run on the final DEF with their own output folder, and the equivalence job
on the final netlist.

2. Findings
===========

The router cleared its 10,108 violations of the first pass in five passes
(Tool log excerpts, section 6), and the sign-off layout checks passed:
placement (4 of 4 items), grid (7 of 7), macros (15 of 15) and routing (6 of
6, no marker of the router's checker, no open or short). Antennas are not
applicable, since the kit's technology LEF states no antenna rules.

Setup passed in both modes at every corner, and hold in the functional
mode. Three faults were found.

Hold failed in the shift mode, at the first flop of nine chains::

    fail hold/shift/SS: -0.061608 ns (at least 0), scan_in[2] to
        g_lane[0].u_fit_lane.sums[713]$_DFF_P_/SI; 9 of 36936 endpoints miss

The flow timed the functional mode alone, where the scan inputs are false
paths, so those paths were never repaired.

Nine scan inputs had no buffer::

    fail port_buffers: 9 ports meet logic with no buffer or pad between:
        scan_in[0], scan_in[14], scan_in[15], scan_in[1], scan_in[2] and 4 more

Scan stitching had buffered every scan input. Setup repair after the tree
took the buffers out again, as they carry no functional path.

The equivalence job found the final netlist different from the RTL at the
clock pin of the descriptor table (Tool log excerpts, section 7).

The merger's descriptor and equivalence tables are clocked behind the
merger's clock gate. The macro branch had hung them from the ungated tree,
so their clocks no longer stopped with the merger's.

3. Fixes
========

The stages from the clock tree on read both modes. Each corner carries a
functional and a shift scene, so hold repair sees the scan paths at SS and
FF. The buffers of the scan inputs and of test_mode are kept from repair by
name (``port_buffers_kept``). A macro behind a clock gate gets a copy of
that gate, with the same enable and test enable, as the first cell of its
branch, in LVT sizes x2 to x4. The branch may reach tree nets 250 um away,
and its first cell may stand halfway to the macro, because the east tables
found no early enough net within the former 150 um.

4. Figures
==========

The figures of each stage of the first layout are given below. Slack is at
SS unless marked, with ideal clocks up to placement, propagated clocks after
the tree, and placement, global-route or extracted parasitics as the stage
has them.

=========================  ===========  ===========  ===========  ================  ===========
Stage                      Setup WNS    Setup TNS    Hold WNS     Cells             Area (um2)
                           (ps)         (ps)         (ps)
=========================  ===========  ===========  ===========  ================  ===========
Placed, stitched           -98.5        -2,613       35.8         --                --
Setup repair               32.7         0            35.8         --                --
Clock tree and repair      29.9         0            10.0 (both)  --                32,343
Global routes, repaired    23.5         0            10.6 (both)  --                32,583
Routed, extracted, SS      33.7         0            29.0         108,497           32,583
Routed, extracted, FF      374.3        0            9.3          108,497           32,583
=========================  ===========  ===========  ===========  ================  ===========

Global routing left 5 gcell edges one track over the adjusted capacity, all
with free tracks (see the record of the first global routing). The wire is
949,313 um long, with 1,137,375 vias, and no signal runs above M7. The cell
count leaves out 826,487 taps and fillers, and no cell is SLVT. Utilization
is 57 %. The GDS holds 2,182,083 instances of 198 cells. Every cell but the
three SRAM models has the kit's layout, and the 427 port shapes were copied
from the pin datatype to the drawing one.

The figures after the fixes are in the record of the second routed layout.

5. Not checked
==============

Power, IR drop, DRC and LVS of the sign-off command were not run on this
layout. The clock slew at the typical corner was not read.
