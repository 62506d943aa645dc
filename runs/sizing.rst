======================================
Run record: size of each unit
======================================

1. Run
======

The RTL at commit ``6424475`` was synthesized with every unit kept as its own
module (medium effort, RVT and LVT, the functional constraints), so that the
cells of each unit can be counted. The flat build of the flow, at high
effort, gives 98,244 cells for the same design, about 8% fewer, because
logic is then optimized across the units' borders.

The count of each unit is given below, against the plan's estimate. Macros
count as one cell each.

=================================  ========  =========  ==========  ===========
Unit                               Cells     Registers  Area (um2)  Estimate
=================================  ========  =========  ==========  ===========
Fit lane 0                         19,502    2,302      2,572       11,000
Fit lane 1                         19,392    2,302      2,563       11,000
Ingest, two table macros           15,839    2,837      4,970       7,500
Sequencer, per-bank configuration  15,449    2,536      2,021       part of 7,000
Run former, ring state macro       12,413    2,696      1,997       part of 7,000
Solver                             8,407     1,260      1,168       10,000
Clock crossing                     4,712     1,481      698         part of 7,000
Merger, two table macros           3,484     608        2,196       part of 7,000
Register file                      3,316     829        474         part of 7,000
Sector buffer, eight macros        2,986     409        11,421      part of 7,000
Output streams                     1,391     393        203         part of 7,000
Top                                32        2          4           --
Total                              106,923   17,655     30,287      53,500
=================================  ========  =========  ==========  ===========

2. Decision
===========

NUM_LANES stays at 2, the smallest number of lanes that the specification
allows. A third lane would add about 19,500 cells and take the design further
from the estimate of about 50,000 cells. The function is neither padded nor
cut to reach the estimate.

The design is about twice the estimate for three reasons, each seen in the
units' netlists:

- ASAP7 has no flop with an enable, so each of the 17,655 registers that
  holds its value takes a multiplexer, and registers are 16% of the cells.
- The exact sums of the four bands (nine sums of up to 43 bits each) are
  kept in each lane and in ingest, with their adders, about 1,250 registers a
  unit.
- The configuration is held three times on the way to the core (registers,
  held copy of the crossing, shadow) and once more in each bank, 505 bits
  each.

3. Not checked
==============

Clock gating inferred by synthesis would remove most of the enable
multiplexers, but it needs the scan enable on every inferred gate and was not
tried. The figures are synthesis estimates before placement.
