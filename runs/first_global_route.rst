==============================================
Run record: first global routing of the design
==============================================

1. Run
======

The first global routing took the clock tree of the 98,244-cell netlist,
placed with the channels between the row macros open to logic, and routed it
on M2 to M7 with 25 % of every layer's tracks kept in hand. Overall use was
low (25.5 % of the tracks), but 979 gcell edges ended 1,003 tracks over
the adjusted capacity, 878 of them on M6, all with free tracks. The tightest
area, at (171.0, 14.8) um, needed 111 % of what detailed routing can fill.
The router's lines stand in Tool log excerpts, section 4.

Setup WNS fell from 31.7 ps after the tree to -363 ps on the global routes,
at u_merger.u_beat_fifo, before repair on the routes brought it back.

2. Diagnosis
============

The overflow was horizontal, 878 of the 1,003 tracks on M6, in the lower half
of the macro row between x = 100 and 250 um. The macros block M1 to M4, so
over them only M6 runs east to west. The congested nets were the sector
buffer's read data. Its crossbar takes the 128-bit read data of all eight
bank macros into the lane and label registers in one cycle, and the placer
had put that logic, with run former registers, low in channels 1 and 2.
The read data of macros A3 and B3 (x = 209 and 244 um) thus ran west along
the row to gates near x = 130 um, y = 3 to 12 um::

    _018363_: u_buf_a3.u_macro/rd_out[5] (209,2)  _140768_/B1 (137,11)
    _018876_: u_buf_b3.u_macro/rd_out[6] (244,2)  _140406_/B2 (133,12)

3. Fix
======

``flow/global_place.tcl`` puts a soft placement blockage over each channel
of the row while the cells find their places, and removes it again before
legalization, so the fixed taps in the channels never lie under a blockage
(the cause for which the channel blockages of the first placement were
dropped). The crossbar then stands in the logic band, where M2, M4 and M6
all run east to west, and the read buses leave the channels upward on M5
and M7. Global routing also keeps 15 % of M5 to M7 in hand instead of 25 %,
because these layers hold no cell pins.

The figures before and after are given below. The netlist after the fix is
the 97,181-cell one of the later RTL.

===============================  ==================  ==================  ==================
Figure                           Channels open,      Channels blocked,   Blockages and 15 %
                                 25 % kept           25 % kept           on M5 to M7
===============================  ==================  ==================  ==================
Global placement WNS (ps)        -21.5               -94.8               -94.8
Edges over adjusted capacity     979                 34                  5
Tracks over adjusted capacity    1,003               34                  5
Setup WNS on the routes (ps)     -363.1              11.7                6.6
Setup WNS after repair (ps)      30.9                28.3                23.5
===============================  ==================  ==================  ==================

The five edges left exceed the adjusted capacity by one track each, and all
have free tracks: two at the west pin edge of macro B1 (x = 140.2 um,
y = 13.7 and 27.4 um) and three in the logic band near (168, 124) um.
Neither 100 nor 200 rounds of congestion repair, nor 20 % in hand on M2 to
M4, removed them, so detailed routing was started with them.

The slack at global placement is worse with the channels blocked, because
every read path now leaves its channel. Setup repair at placement closes it
(see the record of setup repair at placement).

4. Not checked
==============

The congestion was judged at global routing only, and the first detailed
routing is recorded on its own.
