.. ===========================================================================
.. plan.rst
.. Specification of the segmentation engine
.. ===========================================================================

=================================
Tortosa-PCS plan
=================================

1. Design
=========

Tortosa-PCS is the lidar ground segmentation and cluster engine of the
perception chip. It takes points from the sensor packet decoder, converts
them to Cartesian coordinates, fits a ground plane in four range bands for
each sector of eight columns, drops the ground points, breaks each ring into
runs and joins the runs into clusters. One instance serves up to eight
128-ring spinning sensors with two returns, 4,096 columns a turn at 20 Hz.

The block is flat, in ASAP7, with 13 SRAM macros. It runs at 850 MHz on
core_clk, with control on a 400 MHz AHB-Lite port on hclk. The ports and
registers are specified in the Tortosa-PCS interface document. This document
defines what the engine computes, bit for bit, and how it is built.

The workload figures below set the sizes.

================================================ ============================
Quantity                                         Value
================================================ ============================
Points per column (128 rings, two returns)       256
Columns per sector                               8
Points per sector                                2,048 (1,024 words of 128 bits)
Chip demand, 8 sensors x 4,096 columns x 20 Hz   655,360 columns/s, 1,297 cycles a column
Throughput target, averaged over a sector        400 cycles a column
Fit lanes, NUM_LANES                             2 (2 or 3 allowed)
================================================ ============================

2. Units
========

Each sector buffer bank holds one sector and moves through fill, fit and label.
With two banks, the fit of one sector overlaps the fill or the label pass of
the other. The units are listed below, one module each.

================ ================== =========================================================
Unit             Module             Function
================ ================== =========================================================
Ingest           pcs_ingest         Point stream, sector framing, table lookups, x/y/z,
                                    ring words, seed sums
Sector buffer    pcs_sector_buf     Two banks of four macros, write port, read paths to the
                                    lanes and the run former
Fit lane         pcs_fit_lane       One ring word (two points) a cycle, band select,
                                    residual test, exact sums for four bands
Solver           pcs_solver         Plane of each band from its sums
Sequencer        pcs_sector_seq     Bank states, per-bank configuration, pass order, lane and
                                    solver control, counters
Run former       pcs_run_former     Ground test, run break, label allocation, ring state
Merger           pcs_merger         Unions in the equivalence table, descriptors, fold
Output           pcs_out_stream     Label and descriptor streams with skid buffers
Register file    pcs_ahb_regs       AHB-Lite slave, configuration, status, interrupt
Clock crossing   pcs_cdc            Commit, status return and table commands between clocks
Wrappers         pcs_sram_256x128,  Macros, clock gates, two-flop synchronizers and the
                 pcs_sram_256x32,   core reset synchronizer
                 pcs_regfile_64x64,
                 pcs_clock_gate,
                 pcs_sync,
                 pcs_reset_sync
================ ================== =========================================================

3. Points
=========

3.1 Conversion
--------------

Ingest looks up the elevation entry of the beat's sensor and ring and the
azimuth entry of its column (interface document, section 3), each a pair
(cos, sin) of signed values with 15 fraction bits. With r the range (0 when
the intensity is below INTENSITY_MIN), q = column[11:10] and ``>>>`` an
arithmetic shift right (rounding toward minus infinity):

.. code-block:: none

   rxy = (r * cos_el) >>> 15
   rz  = (r * sin_el) >>> 15
   u   = (rxy * cos_az) >>> 15
   v   = (rxy * sin_az) >>> 15
   (x, y) = (u, v), (-v, u), (-u, -v) or (v, -u) for q = 0, 1, 2, 3
   z   = rz + MOUNT_HEIGHT[sensor]

x, y and z are then saturated to the signed 16-bit range. A point with r = 0
is stored as all zeros and takes no part in any sum.

3.2 Buffer word
---------------

A point is 64 bits: x in [15:0], y in [31:16], z in [47:32] and the range in
[63:48]. A buffer word holds both returns of one ring of one column, the first
return in [63:0] and the second in [127:64]. Macro m of a bank holds columns
2m and 2m + 1, at address ``{column[0], ring[6:0]}``.

3.3 Bands
---------

A point takes band 0 when its range is below E1, else band 1 when it is below
E2, else band 2 when it is below E3, else band 3. The band edges are compared
as unsigned values.

4. Ground fit
=============

4.1 Passes
----------

The fit of a sector has a seed pass followed by three refit passes. Each pass
gives, for every band, the exact integer sums below over the points that it
takes, and the solver turns each band's sums into a plane.

.. code-block:: none

   n, Sx, Sy, Sz, Sxx, Sxy, Syy, Sxz, Syz

The seed pass is accumulated by ingest while the sector fills. It takes every
point whose z is below the seed height of its band (``z < SEED_HEIGHT[band]``,
signed). Refit pass p takes every point whose residual to its band's plane
from pass p - 1 is within the threshold:

.. code-block:: none

   h = z - (c + ((a * x + b * y) >>> 14))
   taken when |h| <= RESID_THRESH

Products and sums are exact, so the order in which points are added does not
matter. n needs 12 bits, Sx, Sy and Sz 28 bits signed, and the second-order
sums 43 bits signed (Sxx reaches 2^41). A refit pass starts only when all four
bands of the pass before it are solved.

4.2 Solver arithmetic
---------------------

The solver computes each band's plane from its sums. All values are integers,
``trunc`` divides rounding toward zero, and ``>>>`` rounds toward minus
infinity.

.. code-block:: none

   Cxx = n * Sxx - Sx * Sx
   Cxy = n * Sxy - Sx * Sy
   Cyy = n * Syy - Sy * Sy
   Cxz = n * Sxz - Sx * Sz
   Cyz = n * Syz - Sy * Sz

   m = max(|Cxx|, |Cxy|, |Cyy|, |Cxz|, |Cyz|)
   s = max(0, bitlength(m) - 24)
   cxx = Cxx >>> s   (and so on for the other four)

   det = cxx * cyy - cxy * cxy
   na  = cxz * cyy - cyz * cxy
   nb  = cyz * cxx - cxz * cxy

   a = trunc(na * 2^14 / det)
   b = trunc(nb * 2^14 / det)
   c = trunc((Sz * 2^14 - a * Sx - b * Sy) / (n * 2^14))

bitlength(m) is the number of bits of m without leading zeros (0 for m = 0).
The C values are below 2^53 in magnitude, the normalized ones within
[-2^24, 2^24], so they need 25 bits signed, and det, na and nb are below 2^49.

A band is degenerate when n < 3, when det <= 0, or when a, b or c falls
outside the signed 16-bit range. A degenerate band takes its programmed
default plane (DEFAULT_AB and DEFAULT_C of the bank's configuration) and is
flagged, and the next refit pass uses that plane. The point count of a final
plane is n of the third refit pass. The default plane is the band's own, never another sensor's or an
earlier sector's.

The normalization keeps 24 bits of the largest centred sum. Its error in the
plane follows how far det cancels, not the size of the sums. Over point sets
spread in both x and y the result stays within about two units of a and b of
the exact least-squares plane. A sector is only 0.7 degrees wide, so within
one band the points lie close to a line through the sensor and det cancels
strongly. There the slope across the sector can be off by a few hundred units
(a few percent), which moves the plane by well under the ground threshold
within the sector. The reference model computes exactly the same values.

4.3 Fit lanes
-------------

A lane takes one buffer word (two points) a cycle, computes band and residual
of each point, and adds the taken points' products to its own sums for the
four bands. With NUM_LANES lanes, a refit pass reads the 1,024 words of the
bank in ``ceil(1024 / NUM_LANES)`` cycles: in cycle t, lane l reads macro
``(NUM_LANES * t + l) mod 4`` at that macro's next address, so no macro is read
twice in one cycle. The lanes' sums are added together before the solve.

4.4 Sequence
------------

A bank moves through the states free, fill, full, fit, fitted and label. A
sector opens in a free bank, which takes its copy of the configuration then.
When the sector closes, its seed sums go to the solver, and then the three
refit passes run, each followed by a solve. Only one bank fits at a time.
After the third solve the bank waits for the run former, whose label pass reads
it once. The bank is free again when the label pass has read its last word.
Sectors leave the engine in the order in which they opened.

4.5 Solver gap
--------------

The solver gap of a pass is the number of core_clk cycles from the cycle
after the last word of the pass is read (for the seed pass, the cycle after
the sector closes) to the cycle in which all four planes are ready. The design
keeps it at or below 160 cycles. SOLVE_GAP_MAX reports the largest gap seen.

5. Labels
=========

5.1 Ground test
---------------

The label pass reads the bank one word a cycle at most, in column order (column
0 rings 0 to 127, then column 1, and so on). For each return with a range
other than 0 it computes h against the final plane of the point's band, as in
section 4.1. The point is ground when ``|h| <= GROUND_THRESH``, otherwise an
obstacle point. The thresholds are unsigned, and the ground and refit tests
use the exact h. Only the height sent on the label stream is saturated to 16
bits.

5.2 Runs
--------

Runs follow one return a ring: the selected point is the first return if it is
an obstacle point, else the second return if that is one, else none. The ring
state memory holds, for each ring, the selected point of the previous column:
its range, its label and a valid flag.

For ring r of column k with a selected point of range R and label to decide:

.. code-block:: none

   cont  = k > 0 and state[r].valid and |R - state[r].range| <= T0
   below = r > 0 and ring r - 1 of column k has a selected point
           (range Rb, label Lb) and |R - Rb| <= MERGE_THRESH

   if cont:     L = state[r].label
   elif below:  L = Lb
   else:        L = next free label (1 to 254), or 255 when none is left

   if cont and below and L != Lb and neither is 255:  union(L, Lb)

A run that opens with label 255, newly allocated or taken from the ring below,
counts as an overflow run. A run continued from the previous column is not
counted again, and a second return that joins a run of label 255 is an
overflow point. The other return of the
ring, when it is an obstacle point, takes L if its range is within
MERGE_THRESH of R, and is otherwise unclustered (label 0, class 3). Every
point that takes a label adds to that label's descriptor: its point count and
its bounding box in x, y and z. The ring state of ring r becomes (R, L, valid)
or, without a selected point, invalid.

Labels restart at 1 in every sector, so column 0 never continues a run of the
previous sector.

5.3 Unions
----------

The equivalence table holds, for each label, its parent and a rank of three
bits. A new label is its own parent with rank 0. ``find(x)`` follows the
parents to the root. ``union(p, q)`` finds both roots and, when they differ,
links the root of lower rank under the other; with equal ranks the higher
label is linked under the lower, whose rank grows by one. The ranks bound
every chain to seven links. When a find of a union ends two or more links
from the label it started from, that label's parent is rewritten to the
union's root once the union is done. The fold's finds rewrite their start
label in the same way. Neither rewrite changes a root.

Unions are carried out in the order in which the run former raises them. The
roots, and so every output, depend only on that order.

5.4 Continuation
----------------

The engine remembers the sensor and sector of the previous label pass. When
that pass was the same sensor's preceding sector (sector number one lower,
modulo 512), the sector is linked: the ring state then holds that sector's
column 7. For ring r of column 0 of a linked sector, a selected point with
``state[r].valid`` and ``|R - state[r].range| <= T0`` sets the continuation
flag of its label, with the T0 of the sector being labelled. The first sector
after a core reset is not linked.

5.5 Fold
--------

After the label pass, the merger finds the root of every allocated label and
adds each label's descriptor into its root's: the union of the bounding boxes,
the sum of the points and the OR of the continuation flags. It then sends the
header, the four planes and a record for each label (interface document,
section 2.5). Label 255 is never part of a union and is sent as its own root.

6. Throughput
=============

The cycle budget of one sector is given below for two lanes. The sector period
is the largest stage time or half the sum of the three, whichever is more,
because each bank passes through all three stages and two banks are in flight.

==================================================== ========== ===========
Stage                                                Typical    Worst
==================================================== ========== ===========
Fill, one beat a cycle                               2,048      2,048
Fit: seed solve, 3 passes of 512, 3 solves           2,176      2,176
Label pass, at most two cycles a ring                1,190      2,112
Fold and descriptor output                           256        1,020
Sector period                                        2,835      3,678
Cycles a column                                      354        460
==================================================== ========== ===========

The typical sector is the urban scene of the sustained workload. The worst has
no ground point, a new label on every ring and 254 labels, and stays within
the chip's need of 1,297 cycles a column.

Unions overlap the label pass. The run former queues them, up to four, and
waits only when the queue is full, so the label stage of a sector lasts at
most the pass plus the cycles in which the union engine is busy. The fold and
the descriptor output follow, and the next label pass starts only after the
last descriptor beat. With the union bound of section 6.1, the worst sector
holds the run former and the merger for 2,112 + 5,588 + 1,020 = 8,720
cycles, 1,090 cycles a column.

6.1 Union bound
---------------

The union engine makes one equivalence-table access a cycle. At most 254
labels take part in unions, and a sector raises at most one union a ring in
columns 1 to 7. The engine's busy cycles in one sector are bounded as
follows.

A root of rank k holds at least 2^k labels, so no rank exceeds 7. The depth
of a label, its number of links to the root, grows only when its root is
linked under another root, and the rank of its root then grows by at least
one. A label therefore gets deeper at most seven times in a sector, and the
first of these starts at depth 0, when the label itself is linked.

The potential P is the sum over all labels of max(depth - 1, 0). It starts at
0 and never falls below it. Only links raise it, by at most 6 for each label
that is linked, and at most 253 labels are linked, so P rises by at most
1,518 in a sector.

A find from a label at depth d takes d + 1 cycles, one read a link and one
for the root. When the memo of the last union's root ends a find one read
early, its last cycle is idle instead. When d is 2 or more, the start label is
rewritten after the union, one more cycle, which lowers P by at least d - 1.
A find therefore costs at most 2 + 2 max(d - 1, 0) cycles, and the part above
2 adds up to at most 2 x 1,518 cycles in a sector.

The memo also holds the labels of the last union. The union of ring r names
the label of ring r - 1, which the union of ring r - 1 named as well, so only
the first union of a run of consecutive union rings needs two finds. A union
whose labels both hit the memo takes one idle cycle and no find. A column of
127 rings therefore takes at most 128 finds and memo cycles, which cost at
most 2 x 128 cycles besides the part above.

The terms of the bound are listed below.

==================================================== ===========
Term                                                 Cycles
==================================================== ===========
Finds and memo cycles, 2 x 128 a column, 7 columns   1,792
Reads past depth 1 and rewrites, 2 x 1,518           3,036
Links and rank writes, 2 x 253                       506
New labels, one write each                           254
Union engine, worst sector                           5,588
==================================================== ===========

Without the rewrite a find can take 8 cycles at any time, and the same count
gives 8 x 896 + 506 + 254 = 7,928 cycles, which with the pass and the fold
comes to 11,060 cycles, above the chip's 10,376 cycles a sector.

No case comes near the bound. The deepest case is the sector of binomial
label trees in the review scenes, where column k joins ring blocks of 2^(k-1)
rings in pairs, so the 128 labels of column 0 end in one tree of rank 7 after
769 unions, with its deepest label seven links from the root. The label stage
of four review scenes, from the start of the pass to the start of the fold, is
given below for the merger with and without the rewrite, as measured in
simulation.

=========================== ======= ================ ===============
Scene                       Unions  Without rewrite  With rewrite
=========================== ======= ================ ===============
Merge trees of depth three  160     1,262            1,262
Chain scene                 889     1,935            1,935
Binomial label trees        769     2,960            2,579
Runs on random range levels 152     1,562            1,563
=========================== ======= ================ ===============

In the binomial trees the union engine is busy for 2,562 cycles, against
2,943 without the rewrite. The terms above give 3,698 cycles for its 128
labels and 127 links. On random range levels a rewrite can cost one cycle
more than it saves later.

The directed case union_bound comes nearest, with a star of 66 labels that
loses once a column to binomial trees of rank 1 to 5, so that in columns 2 to
6 the star's labels are found two links deep, and ``make bench-union`` at
commit ``23a5216`` measured its union engine busy for 2,816 of the 5,588
cycles of the bound, in a label stage of 2,833 cycles against 7,700.

7. Clocks, resets and modes
===========================

The two clocks are asynchronous. Every crossing goes through pcs_cdc, a
four-phase request and acknowledge handshake through two-flop synchronizers
that qualifies held data, bounded by set_max_delay of 1.176 ns. The modes are
given below.

====== ============================= ============================= ===================
Mode   core_clk                      hclk                          scan_en, test_mode
====== ============================= ============================= ===================
func   1.176 ns, 35 ps setup, 8 ps   2.5 ns, 75 ps setup, 8 ps     0, 0
       hold uncertainty              hold uncertainty
shift  10 ns, 35 ps, 8 ps            10 ns, 75 ps, 8 ps            1, 1
====== ============================= ============================= ===================

core_rst_n passes through two plain flops (pcs_reset_sync), so both its
assertion and its release reach the core on core_clk edges. The synchronized
reset resets the core flops synchronously, gates pts_tready, lbl_tvalid and
dsc_tvalid, and forces the enables of the lane, solver and merger gates on.
The gates that synthesis infers open in reset through the load condition of
their registers, and each macro gate follows its macro's enable (section
11). In test_mode the
synchronizer is bypassed and core_rst_n drives the core reset directly.
hresetn is synchronous to hclk and resets the hclk flops directly. All flops
reset synchronously, because ASAP7 has no scan flop with an asynchronous
reset.

Scan is full scan with 16 chains, each in one clock domain and balanced. ICG
cells gate the clocks of each fit lane, the solver and the merger, with their
test enable on scan_en. Section 11 adds a gate for each of eleven macros and
the gates that synthesis infers on register enables.

The macros' clock pins hang from an early branch of the core_clk tree, 40 to
80 ps ahead of the registers' mean arrival, so that the macros' 50 ps of
input hold needs few buffers and their read paths gain time. The branch of a
gated macro starts at its gate.

8. Late change
==============

The late revision makes the run break range-scaled. With R the range of the
selected point, the continuation test of section 5.2 becomes
``|R - state[r].range| <= T0 + (R >> k)``, where k is a 4-bit field. The
base revision keeps the fixed threshold.

k has a register of its own, RUN_SCALE, which the base reserves (it reads zero
and ignores writes). A driver that writes RUN_BREAK therefore never changes k.
In the late revision RUN_SCALE[3:0] resets to 15, which gives the base rule
for every range below 327.68 m. k is part of the configuration that each bank
copies when its sector opens, like T0, so a commit during a label pass never
mixes the T0 of one configuration with the k of another. The threshold is
computed from R before the ring state is read, so the change does not lengthen
the run-break path, which keeps at least 100 ps of setup slack at SS in the
base for it.

9. Floorplan
============

9.1 Outline
-----------

Utilization is the area of the scan-inserted standard cells and taps plus the
macros, over the core, and is 56% at placement. The macros take 16,034 um²
(eleven 16.72 x 84 um RAMs, one 8.36 x 42 um RAM and one 8.36 x 28 um register
file). The first full-size synthesis gave about 15,300 um² of cells after the
scan swap, and placement adds about 4% in port buffers, the scan-enable tree
and repair, so the core is sized for about 15,900 um² of cells and taps.

The die, which chip integration places, is exactly 3:2 with the long side
east to west. Its height h follows from the core area A that 56% asks for and
the margin m of 2.16 um on every side, (1.5 h - 2 m) (h - 2 m) = A. The core
then starts 2.16 um from the south-west corner and takes whole rows (0.27 um)
and sites (0.054 um) within the die less its margins, so the north and east
margins come out slightly wider. For the netlist of release 1.1 this gave a
die of 300.252 x 200.168 um (60,100 um², aspect 1.5000) and a core of
295.920 x 195.750 um (57,927 um²). The gated netlist of release 2.0 (section
11) gives a die of 295.592 x 197.061 um (58,250 um², aspect 1.5000) and a
core of 291.222 x 192.510 um (56,063 um²), with margins of 2.210 um east and
2.391 um north. Its cells grow by about 9 % from synthesis to the routed
layout, against about 6 % before, because of the trees behind the clock
gates, so the core is sized for 6 % of growth after placement, which puts
the placed layout at 55.3 % and the routed one at 56.8 %.

9.2 Macro row
-------------

The eleven 84 um tall macros cannot stack in a 196 um core, so they form one
row along the south edge, which has no pins, in data-flow order from west to
east.

.. code-block:: none

   ELEV (MY) tch AZIM (R0) | A0 (MY) ch0 B0 (R0) | A1 (MY) ch1 B1 (R0) |
   A2 (MY) ch2 B2 (R0) | A3 (MY) ch3 B3 (R0) | DESC (MY) och

A macro's pins are on one edge, so each pair faces one channel with its pins,
and backs without pins abut. The row holds 183.9 um of macros, which leaves
107.3 um for six channels of 17.9 um in release 2.0 (18.6 um in release 1.1).
The channels hold the read registers and multiplexers of their macros. The
equivalence table and the ring state sit in the east of the logic band, above
the row, beside the run former and merger. The logic band above the row is
108.5 um tall (112 um in release 1.1).

9.3 Pins
--------

The points enter on the west edge (50 pins), both output streams leave on the
east edge (198 pins), and the AHB port, scan, clocks and resets are on the
north edge (125 pins). The south edge has no pin. The pin order is
flow/pin_order.cfg, which the floorplan reads.

9.4 Power grid
--------------

M1 and M2 carry the rails. M5 straps (0.12 um every 5.4 um) and M6 straps
(0.288 um every 5.4 um) form the core grid, and M5 straps every 2.16 um over
each macro pick up its M4 supply stripes. M7 straps (0.544 um every 10.8 um)
are the block's supply pins, so the chip grid feeds the block where its M8
straps cross them, taken as every 24 um for each net. M8 and M9 belong to the
chip and are not used.

The static drop must stay within 3% of the supply on each rail. The macros
draw 3 mW each for the eleven 256x128 RAMs and 1 mW each for the other two,
35 mW together. The logic's share follows from the workload's activity at
sign-off. The block is flat, so its own grid takes the whole 3%.

10. Size
========

10.1 Planned size
-----------------

The block is planned at about 100,000 standard cells after synthesis, with
about 17,700 registers, and about 120,000 standard cells in the routed
layout, at NUM_LANES = 2. The frozen RTL synthesizes to 100,463 cells with
17,690 registers, and its routed layout at sign-off holds 119,705 standard
cells, taps included and fillers and macros left out (*Run record:
sign-off at RTL freeze*, sections 2 and 3). This size replaces the early
estimate of about 50,000 cells, which was made before the units were
specified.

The counts that lead to the planned size are given below.

=============================================  ==============  =============
Count                                          Cells           Registers
=============================================  ==============  =============
Units synthesized apart, sum of section 10.2   106,923         17,655
Flat synthesis of the same RTL                 98,244          --
Flat synthesis of the frozen RTL               100,463         17,690
Routed layout of the frozen RTL                119,705         17,690
Planned, after synthesis                       about 100,000   about 17,700
Planned, routed layout                         about 120,000   about 17,700
=============================================  ==============  =============

The flat synthesis of the flow runs at high effort and optimizes logic
across the units' borders, so it needs about 8% fewer cells than the units
synthesized apart. The floorplan adds the taps, placement adds the port and
scan-enable buffers and the setup repair, and the clock trees and hold repair
add their buffers after it. The layout adds no register.

10.2 Size of each unit
----------------------

The count of each unit is given below. It comes from a synthesis of the RTL
before its last changes, in which every unit was kept as its own module, at
medium effort on RVT and LVT cells (*Run record: size of each unit*, section
1). Macros count as one cell each.

=================================  ========  =========  ==========
Unit                               Cells     Registers  Area (um2)
=================================  ========  =========  ==========
Fit lane 0                         19,502    2,302      2,572
Fit lane 1                         19,392    2,302      2,563
Ingest, two table macros           15,839    2,837      4,970
Sequencer, per-bank configuration  15,449    2,536      2,021
Run former, ring state macro       12,413    2,696      1,997
Solver                             8,407     1,260      1,168
Clock crossing                     4,712     1,481      698
Merger, two table macros           3,484     608        2,196
Register file                      3,316     829        474
Sector buffer, eight macros        2,986     409        11,421
Output streams                     1,391     393        203
Top                                32        2          4
Total                              106,923   17,655     30,287
=================================  ========  =========  ==========

Three properties of the design set most of its size.

- ASAP7 has no flop with an enable, so every register that holds its value
  has a multiplexer in front of it. Registers are 16% of the cells.
- The exact sums of section 4.1, nine sums of up to 43 bits for each of four
  bands (1,244 bits), are kept with their adders in each lane and in ingest,
  and once more at the solver's input in the sequencer.
- The configuration of 505 bits is held five times: in the register file,
  twice in the crossing (its held copy and the core shadow) and once for
  each bank in the sequencer.

The units are as large as they are for the following reasons.

- A fit lane takes two points a cycle, so it multiplies 14 pairs of 16-bit
  values every cycle (``a * x`` and ``b * y`` for the residual test and the
  five second-order products, for each point). Each band adds up to two terms a
  cycle into each of its nine sums. The two lanes are 36% of the cells.
- Ingest converts one point a cycle. The four products of the conversion and
  the five of the seed sums are each built from two partial products, split
  at a low byte to fit the cycle, and the four bands share one set of seed
  sum adders. The input buffer, the sector framing and the table access make
  up the rest.
- The sequencer holds both banks' copies of the configuration, the solver's
  input sums, the adders that add the lanes' sums together and the 32-bit
  status counters.
- The run former computes the plane height of both returns of a word in
  each cycle, with four partial products a return, and keeps the bounding
  box of both returns and the ring-state compares of both rings of a word.
- The solver shares one pipelined multiplier of four 15 x 15 pieces between
  the bands, one band entering every 18 cycles, beside its three dividers.
- The clock crossing holds two copies of the configuration, the status
  return and the table command. The register file holds the configuration and the
  status read path.
- The merger keeps only the current label's descriptor in flops, the sector
  buffer's logic is the read registers and multiplexers in the channels, and
  the output streams are skid buffers, so these units are small.

NUM_LANES is 2, the smallest number allowed. Two lanes meet the throughput
target of section 6, and a third lane would add about 19,500 cells. The
units hold the function that this document specifies, with nothing added to
reach a size and nothing left out to save cells.

Clock gating inferred by synthesis could remove most of the enable
multiplexers. Every inferred gate would need the scan enable, and it has not
been tried. The unit counts are synthesis figures before placement.

11. Power
=========

11.1 Baseline
-------------

Release 1.1 draws 88.2 mW at TT on the sustained workload (the sign-off's
power_mw). The sign-off's power report splits it by function as given
below.

==================================  =========  ==========================================
Function                            mW         Content
==================================  =========  ==========================================
Macros, assumed power               35.0       3 mW for each 256x128 RAM, 1 mW for each
                                               other macro (section 9.4), added by the
                                               sign-off to every instance
Macros, Liberty power               30.8       2.43 mW for each sector buffer RAM and
                                               each ingest table, 4.71 mW for the ring
                                               state, 0.87 mW for each merger table
Registers                           13.6       17,690 flops
Clock trees                         5.9        buffers of core_clk and hclk
Combinational logic                 3.0
Total                               88.2
==================================  =========  ==========================================

The assumed macro power is part of the IR-drop budget and no design change
moves it, so 53.2 mW can be reduced. The Liberty power of a macro comes from
its clock pin and hardly depends on how often the macro is enabled. Every
flop of the kit is a plain D flop, so a register that holds its value has a
multiplexer in front of it and is clocked in every cycle. About 17,650
registers are built that way, and their multiplexers are about 17 % of the
100,463 synthesized cells.

11.2 Macro clock gates
----------------------

The ten 256x128 RAMs of ingest and the sector buffer and the ring-state file
each get a clock gate of their own (pcs_clock_gate), placed beside the macro
in the unit that owns it. Its enable is the macro's own enable for that
cycle. A macro whose enable is low neither reads nor writes and keeps its
output, so a gated clock changes no value at a macro output, and nothing
changes at the block's ports. The gates are listed below.

=====================================  ===================================  ============  ==========
Gate                                   Enable                               Enabled       Saving, mW
=====================================  ===================================  ============  ==========
u_sector_buf.u_buf_a0_gate to          macro_ce of the macro (write, fit    about 24 %    14.8
u_buf_b3_gate (8)                      read or label read)
u_ingest.u_elev_gate, u_azim_gate      the table's ce (lookup or table      about 72 %    1.4
                                       command)
u_run_former.u_ring_state_gate         read enable or write enable          about 42 %    2.7
Total                                                                                     18.9
=====================================  ===================================  ============  ==========

A buffer macro is enabled in about 1,280 of the 5,414 cycles of its bank's
turn at the typical sector period (256 writes, 768 fit reads and 256 label
reads). Each saving is the macro's Liberty power times the share of cycles in
which it is not enabled.

The merger's two tables stay behind the merger's gate and get no gate of
their own. Their next access is decided from the data that they have just
returned, in the single cycle of section 5.3, and a gate enable must be
ready before the clock edge of that cycle, so a gate would add a cycle to
every find level.

Each gate's test enable is scan_en, as for the gates of the lanes, solver and
merger, so every macro is clocked in shift. The units' port lists stay as
they are, so the RTL ties the test enable low and the layout's scan step
connects it to scan_en, as for the inferred gates of section 11.3. The gates are not forced open in
reset, because a macro holds no state that a reset defines. Every macro
enable comes from registers that the core reset clears, so it is low from the
third core_clk edge after core_rst_n is asserted. An access in the two cycles
before that completes as it would with an ungated clock. After power-up the
enables are unknown until the reset has cleared their registers, and the
four-state reset check starts the design in that state.

The gate stands at the root of the macro's early clock branch (section 7),
so its enable is checked against that early edge, about 100 ps ahead of the
macro's own clock pin once the branch buffer, the gate's delay and its setup
time are counted. In the routed layout of release 1.1 the enables had at
least 257 ps of setup slack at the macro pins at SS (sector buffer), 582 ps
(tables) and 556 ps (ring state), so every enable stays in its cycle. An
enable that misses the earlier check is registered a cycle earlier, with the
macro's address and data moved with it.

11.3 Register clock gates
-------------------------

Synthesis turns the enables of registers into ICG cells (ICGx1), one gate for
each enable that at least 16 register bits share. The minimum was chosen
from synthesis trials of the release 1.1 RTL, given below with all ICG
cells counted. Gates for smaller sets need their own enable logic and add
cells, and larger minimums leave more multiplexers. The exclusions below
changed no count at 16 bits. With the macro gates and the crossing gates
below, the release 2.0 RTL synthesizes to 87,161 cells, against 87,983
without the crossing gates.

============  ========  ==========
Minimum bits  Gates     Cells
============  ========  ==========
none          4         100,476
2 or 4        1,827     89,745
8             1,368     88,423
12            940       88,752
16            696       87,921
24            455       88,359
32            341       89,176
============  ========  ==========

The gates of the fit lanes, the solver and the merger stay as they are, and
inferred gates may stand behind them. Two groups of registers keep their
multiplexers or have nothing to gate.

- The merger's find-loop registers (union, find, rank, memo, root-walk and
  pair registers) are left out, because their enable is decided from the
  equivalence-table data in the single cycle of section 5.3.
- Registers without an enable (pipeline stages, synchronizers and counters
  that count in every cycle) have nothing to gate.

Synthesis gates no register whose data path has a timing exception, so the
receiving registers of the crossings in pcs_cdc would keep 794 multiplexers.
They get gates in the RTL instead, listed below. Each opens in the cycles in
which its registers load, and the configuration shadow's gate also opens
while the core is in reset, so the shadow takes its reset value. Every
enable is formed from a listed synchronizer's output, so each crossing's
receiving register still follows from its synchronizer, now through the
gate. Each gate opens in exactly the cycles in which the multiplexer that it
replaces selected new data, so the reset behaviour of every crossing stays as
the interface document gives it (Tortosa-PCS interface, section 4.2). The
test enables are tied low in the RTL and joined to scan_en by the layout's
scan step.

==========================  =============  ================================================
Gate                        Registers      Enable
==========================  =============  ================================================
u_cdc.u_shadow_gate         cfg_shadow     core reset, or the synchronized commit request
                            (505 bits)     before its acknowledge
u_cdc.u_status_gate         status_held,   status capture (the core is out of reset, its
                            events_held    request is low and the synchronized
                            (165 bits)     acknowledge is low)
u_cdc.u_table_gate          table_data     start of a table command, or the end of a
                            (128 bits)     table read
==========================  =============  ================================================

The run former's label and run registers, whose enable is the break
decision, are gated. Their gate's check ends the break path ahead of the
flops by the gate and its local tree, about 30 to 50 ps at SS, against a
reserve of 271.4 ps in release 1.1. The reserve of at least 100 ps at SS
(section 8) is measured on every placed and routed layout to the flops and to
the gate enables, and these registers are left out of inference if it falls
below that.

The synthesized netlist ties each inferred gate's test enable low. The
layout's scan step connects it to scan_en, as for the other gates, so every
register is clocked in shift, and in capture each gate follows its enable.
An inferred gate's enable is the load condition of its registers, which
includes their synchronous reset, so the gate is open while the core is in
reset and every gated register takes its reset value. The gates are leaves
of the clock trees, and the tree builder balances the registers behind
them with the others.

11.4 Outline and expected figures
---------------------------------

The outline is derived again by the rules of section 9.1 from the new
netlist, at 56 % utilization and exactly 3:2. The macro row, the band macros,
the grid, the pins and the chains follow from the same scripts, and the pin
order stays. The new netlist's cell area is about 1,250 um2 less. Its
floorplan gives a die of 295.592 x 197.061 um (58,250 um2) and a core of
291.222 x 192.510 um (section 9.1), so the six channels of the macro row
narrow from 18.6 to 17.9 um and the logic band from 112 to 108.5 um. Every
pin moves with its edge, and the integration notes give the new positions.

The expected figures of the release are given below. The savings of the
register gates are estimates, and the routed layout's power report replaces
them.

==============================  ===============  ===================
Figure                          Release 1.1      Release 2.0
==============================  ===============  ===================
Macros, mW                      65.8             about 46.9
Registers and clock trees, mW   19.5             about 12
Combinational logic, mW         3.0              about 3
power_mw                        88.2             about 62, at most 75.0
Synthesized cells               100,463          about 87,950, at most 88,000
Die, um2                        60,101           58,250
Run-break reserve at SS         271.4 ps         at least 100 ps
==============================  ===============  ===================

The late revision is taken again on the new base. Its patch is rebased on
the new RTL, and its new registers join existing clock leaves and scan
chains. A new register goes on an ungated leaf of its clock with a hold
multiplexer, or behind an existing gate only where that gate's enable is
exactly its own load condition, because a gate that opens for another
register's load would never clock it. Its limits stay: at most 250 cells added, moved or resized,
frozen macros, pins, grid and clock trees, and equivalence to the late RTL.

12. Spare cells and the metal-only revision
============================================

The base carries spare cells from release 2.1 on, so that the late change can
also be made as a metal-only revision (pcs_metal) on the base's silicon, with
only metal and via masks new. The all-layer late revision (section 8) stays
as it is. Both late revisions implement the same late RTL.

12.1 Spare mix
--------------

The mix follows the cells that the all-layer late layout of release 2.0
added (239 cells: 40 scan flops, 32 SLVT full adders, 16 hold buffers and the
gates of the cloned configuration cones, the RUN_SCALE decoder and the
shifter). Each spare is a cell of the kit in the master that the patch used,
so that a patch cell maps onto a spare of the same master where one is free,
and onto a spare of the same function with another drive or flavour where
none is. The spares are grouped in clusters of the kinds below.

==================  ===========================================  ==========================
Cluster             Placed beside                                Mix
==================  ===========================================  ==========================
window              the window's full adders, between            36 SLVT full adders (16 a
                    class_range and decide_match                 bound and 4 to spare), 4
                                                                 NAND2, 2 AND2, 8
                                                                 inverters, all SLVT
run_former          class_range and the run-break registers      twice the patch's cells
                                                                 there (shifter, RUN_SCALE
                                                                 and class_scaled flops)
sequencer           the bank copies (u_sector_seq.bank_cfg)      twice the patch's cells
                                                                 there
configuration       the register file and the crossing's         twice the patch's cells
                    commit and shadow words                      there
grid                points of a 30 um grid over the logic band   the general mix below
mouth               the north end of each macro channel          a reduced general mix
==================  ===========================================  ==========================

The general mix of a grid cluster is three scan flops, one full adder, two
each of NAND2, NOR2, inverters and BUFx2, one each of AOI21, OAI21, AO21,
AO22, AO221, XOR2 and AND2, and one delay cell (HB1xp67), all RVT. A mouth
cluster has one scan flop, one each of NAND2, NOR2 and AO22, two inverters,
two BUFx2 and two delay cells. Every cluster near the change also holds
eight delay cells for hold repair.

The base resets synchronously (section 7), so every reset of a new register
is part of its D logic, and no spare has an asynchronous pin. The spare flops
are SDFHx1 and SDFHx4, the base's own scan flop, whose built-in multiplexer
is the scan multiplexer of a used spare, so that no spare gate is needed for
it. A plain DFFHQN with a multiplexer built from two spare gates would add a
gate delay to D and take three spares for one register.

12.2 Count, placement and ties
------------------------------

The window reserve holds the whole window chain of the late change with
four adders to spare, because a chain mapped onto RVT spares up to 20 um
away would be about 100 ps slower in carry and 60 to 80 ps slower in wire at
SS. Its 50 SLVT cells count against the 25 % SLVT limit with every other
cell. Each cluster near the
change is sized at twice the patch's cells there, by master, so that the
mapping has a choice of place. The grid puts every register of the logic
band within about 20 um of a cluster (half the diagonal of a 30 um square
is 21 um). The macro channels take no spares, because they are the
routability risk, and each channel gets a mouth cluster at its north end.
A later fix on a read path inside a channel is not covered by the spares.

The spares are inserted by their own layout stage after global placement
and before scan stitching, so that the detailed placement legalizes them
with the logic and the tree builder never sees them. Each near cluster is
spread over the places of the registers that the query names, and each grid
or mouth cluster is put at the point of least cell density within 6 um of
its grid point, from a 3 um density map of the placed logic. A grid point
that lies over a macro or its halo, or farther than 15 um from any logic,
takes no cluster.

Every spare input is tied low through a TIELO cell of its own cluster, at
most 24 inputs a tie cell, so that a tie keeps room for the constants of a
change, and every output is open. Each cluster also has
one TIEHI cell, whose open output is a constant one for the mapping. The
spare gates and tie cells are dont_touch. The spare flops are not, because a
dont_touch flop stops the tree builder. Their clock, D, SI and SE pins are
tied low, so they are no sink of any clock, are timed by no path, are in no
scan chain and drive nothing. The base's own layout stages never take the
spares' SLVT flavour for repair or the tree.

Every spare is named ``spare_<cluster>_<index>``, so that the frozen tables,
the floorplan check, the scan stitcher and the own reports can find them by
the prefix.

12.3 Outline
------------

The outline is derived by the rules of section 9.1 with the spares' area
counted with the netlist's, at 56 % and exactly 3:2. The die must stay below
60,100 um2.

12.4 Metal-only revision
------------------------

The metal-only revision starts from the routed and filled base database. Its
netlist is the all-layer revision's patched netlist (section 8), as the
patch writes it ahead of the all-layer layout's own repair, mapped onto
spares:

1. Each added cell of the patch takes a free spare of the same master, or of
   the same function with another drive or flavour, nearest to the cells that
   it connects to. The window's cells are mapped first and onto the window
   reserve only, then the registers, then the gates in order of how many of
   their pins reach cells already placed. Passes of pairwise swaps between
   spares of one kind then shorten the total half-perimeter wire length.
2. A constant of the patch joins the output net of the nearest TIELO or
   TIEHI cell of a cluster.
3. A base cell that the patch removes stays in place. Its output is cut from
   any net that the patch drives otherwise, and its inputs stay on their
   nets, so that it is a dead load.
4. A new register keeps the clock net that the patch gives it where that net
   is behind a gate whose enable is its own load condition. On an ungated
   leaf it takes the free leaf of its clock whose sinks lie nearest to the
   spare. A free leaf is a last-level net of a tree buffer with no gate above
   it and only flops as sinks, below the largest such leaf's load, so that no
   new register hangs from a net that also clocks a gate or a macro branch.
   No buffer is put on a clock net.
5. A new register keeps the scan hop that the patch gives it. Its SI takes
   the hop's net, with any delay cells on it, and the next flop's SI takes its
   QN, so that each run of new registers costs one rewired hop. SE joins the
   scan enable net of the flop beside it. The mapping writes the chain report
   of the metal netlist for the scan shift check.
6. The mapping writes a register map from each late register name to its
   spare instance, with the spare's master and place. The sign-off's crossing
   entries of the revision name the spares of the crossing's held words
   (commit_data and cfg_shadow) from the map, and the constraints need no
   change, because they bound the crossing by clock (pcs_common.sdc).

The layout stage then applies only connection changes to the routed base:
tie-offs are taken off the used spares' inputs, base nets are cut and
rejoined, every net whose pins changed loses its wires, and those nets are
routed again by incremental global routing and detailed routing. A clock
leaf that gains a sink is routed again whole, because the router keeps no
wires of a net whose pins change, so the latency of its other sinks can move
by a few ps, and the routed timing measures it. Hold under 3 ps at either
corner and in either mode is repaired only with free spare delay cells and
buffers, each put ahead of the failing pin from the nearest cluster, and a
spare more than 30 um away stops the stage. Slew and capacitance misses are
reported before routing. No cell is added, removed, moved or resized, fill
included. The power grid lies on the metal masks that the revision remakes,
so the late layout check compares every special wire of the grid, every
macro and every pin with the base's.

The revision has its own sign-off configuration with the same limits. Its
frozen table keeps base_layers, clock_tree, pins, pin_order, outline and
ports against the base's final layout, with the used spare flops as the only
exceptions, because they are new sinks of the tree, and its goal is 0 for
cells added, removed, moved and resized together. It has the goals of
release 2.0 (power_mw at most 75.0, at most 88,000 synthesized cells, a die
below 60,100 um2). Its own checks are those of the all-layer revision (late layout
check, scan shift of the 16 chains, four-state reset check, views,
equivalence to the late synthesis netlist and the late RTL, run-break reserve
of at least 100 ps at SS), and a report of the spares used and left by kind,
the nets routed again and the metal and via layers whose shapes differ from
the base's GDS, which are the masks that a respin needs.

12.5 Order of work
------------------

Spares cannot move once the base masks are made, so on every trial of the
base the metal-only revision is mapped and routed before the base is judged.
A base whose spares cannot carry the change (a kind used up, setup at SS or
the run-break reserve missed, hold unrepaired) gets a changed mix, reserve or
placement and is not released. The expected figures are given below with
those of the record run of release 2.1 (run record of release 2.1).

==================================  ============  ====================  ========================
Figure                              Release 2.0   Release 2.1, plan     Release 2.1, measured
==================================  ============  ====================  ========================
Spares                              none          about 1,400, 1.3 %    1,336 and 287 tie cells,
                                                  of the cell area      188.6 um2, 1.19 %
Die, um2                            58,250        about 58,650          58,623
All-layer revision: cells added,    239           at most 250           231
moved or resized
Metal-only revision: cells added,   --            0                     0
removed, moved or resized
Metal-only revision: run-break      --            at least 100 ps       323.4 ps (routed
reserve at SS                                                           layout's report)
==================================  ============  ====================  ========================
