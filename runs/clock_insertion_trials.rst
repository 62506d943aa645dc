================================================
Run record: core_clk insertion on the spare base
================================================

1. Runs
=======

The record run of the release 2.1 base (commit 05e2292) passed every
sign-off check, but the own clock report failed: core_clk insertion reached
306.9 ps at SS, against the flow's target of 300 ps, a quarter of the core
period. Release 2.0 had 298.4 ps on its smaller die. The trials below
started from the repaired placement of that base (7_place_repair.odb), ran
the tree stage and the clock report at SS on placement estimates, and took
the chosen trial through global and detailed routing to extracted figures.
They ran at four threads, the base at six.

The latest register of the record base sat under twelve LVT buffer stages
and a clock gate, and the ungated branches were padded with single-fanout
buffers to match the gated ones. The insertion was therefore set by the
number of tree levels, not by wire.

.. code-block:: none

   core_clk      16205     283.1     292.8     306.9       23.8       10.2     58.8
   CLOCKS FAIL core_clk insertion delay reaches 306.9 ps, over 300.0 ps

2. Trials
=========

Three changes were tried, each with a different cause in view.

- T1a: the register tree's buffers and clock gates in SLVT, the macro
  branches left in LVT. The register mean fell by 70 ps, but the macro
  branches could not follow it: the description table led the registers by
  26.0 ps and the sector buffer a3 by 38.9 ps, both below the 40 ps window.
- T1b: T1a with the macro taps and branch buffers in SLVT too. The
  description table's branch, which hangs from a copy of the merger's gate,
  still led by only 35.9 ps.
- T2: the leaves' slew aim raised from 45 ps to 55 ps with LVT kept. The
  tree builder then needs fewer buffers (1,439 clock buffers against
  1,593), and every register loses about 20 ps of insertion.

The table below gives the figures of each trial. CTS columns are placement
estimates at SS, routed columns are extracted.

=====================  ========  ========  ========  ==========  =================
Run                    Max (ps)  Mean      Skew      Macro lead  Clock report
                                 (ps)      (ps)      (ps)
=====================  ========  ========  ========  ==========  =================
Record base, CTS       317.8     307.3     18.3      59 to 65    fails insertion
Record base, routed    306.9     292.8     23.8      57 to 67    fails insertion
T1a, CTS               250.8     237.6     27.7      26.0 least  fails macro lead
T1b, CTS               254.0     237.5     29.6      35.9 least  fails macro lead
T2, CTS                304.3     291.3     22.3      57 to 67    fails insertion
T2, global route       302.9     291.1     20.9      --          fails insertion
T2, routed             286.9     273.9     24.2      51 to 70    passes SS and FF
=====================  ========  ========  ========  ==========  =================

The routed T2 layout kept its timing and slew. The flow's own routed reports
compare with the record base as follows.

=========================  ===========  ========
Figure                     Record base  T2
=========================  ===========  ========
Setup, func at SS (ps)     +17.6        +29.9
Setup, shift at SS (ps)    +199.3       +220.4
Hold, func at FF (ps)      +9.1         +9.5
Hold, shift at FF (ps)     +8.3         +8.2
core_clk max at FF (ps)    --           172.7
Worst clock pin slew, TT   42.6         42.5
Router violations          0            0
=========================  ===========  ========

The worst clock pin slew is at a macro's clock pin in both layouts, far
below sign-off's 60 ps at TT.

3. Result
=========

T2 went into the flow settings, and the base of release 2.1 is built again
with it. The SLVT tree would leave more room, but its macro branches would
need new taps, and its leakage was not measured. The figures of the rebuilt
base are those of its record run (runs/release_2_1.rst).
