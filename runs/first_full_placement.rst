==============================================
Run record: first placement of the full design
==============================================

1. Run
======

``make place`` took the full RTL from synthesis to a placed, scan-stitched
DEF, followed by ``make ci-flow`` and ``make check-floorplan``. The RTL was
still being filled in, so cell counts and slack will move. The floorplan,
power grid, scan and placement scripts met their own targets. Timing at SS is
short by about 90 ps on datapath logic, which the flow does not repair before
the clock tree.

The figures of the run are given below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Synthesized cells, registers    101,227 cells, 17,653 registers
Die, core                       299.268 x 201.150 um, 294.948 x 196.830 um
Utilization at placement        55.85 % (cells, taps and macros)
Macro row channels              18.47 um each, 18.69 um at the east edge
Pins                            north 125, west 50, east 198, south 0
Scan chains                     14 of 1,154 to 1,155 flops on core_clk,
                                2 of 742 to 743 on hclk
Setup WNS, TNS at SS            -89.4 ps, -1,156 ps
Hold WNS at SS                  35.6 ps
Layout run time                 about 25 s for all stages, 6 threads
Equivalence, placed to RTL      equivalent, 24 s
==============================  ==========================================

The worst setup paths lie in the run former's products, in the ingest
rotation and on the ring-state read into the run break, which must keep
100 ps of slack for the late change::

    -89.43  u_run_former.select_point[86]  ->  u_run_former.part_by_low[1][23]
    -75.23  u_ingest.azim_cos[11]          ->  u_ingest.turn_u_low[22]
    -75.07  u_run_former.state_word[0]     ->  u_run_former.decide_match

2. Findings and fixes
=====================

The channel blockages were dropped. Partial placement blockages over the
channels covered the fixed taps and endcaps, and the placement check then
failed on 3,432 of them, as not placed in rows. The channels hold
the read muxes and registers of their macros anyway, so they stay open.

The macro grid halo was narrowed from 1.08 to 0.54 um. At 1.08 um the core
straps stopped short of three rail pieces just south of the band macros,
which then had no via up over two strap pitches.

The core is sized for the cells that placement adds. Port buffers, the
scan enable tree and repair grew the cell area by about 4 % after the
floorplan, which put utilization at 56.9 %. With that allowance in the
sizing it lands at 55.9 %.

Scan balance is judged against an equal share of all scan flops. The hclk
domain holds 1,485 flops against 15,445 on core_clk, so no split of 16
chains in one domain each can make all chains equal. Two hclk chains give the
shortest longest chain, 4.7 % over an equal share.

The table compares the figures before and after these changes.

==============================  ===================  ===================
Figure                          Before               After
==============================  ===================  ===================
Cells off their rows            3,432 (taps)         0
Rails without vias              3 pieces             0
Utilization at placement        56.89 %              55.85 %
Longest chain over share        1.49 (by ratio)      1.047
==============================  ===================  ===================

3. Checks shown failing
=======================

The floorplan check fails on a bad input. The placed DEF with the scan_en
pin moved from the north edge to the south edge (its ``FIXED`` y set to 42
database units) gives::

    pins                         north 124, south 1, east 198, west 50
    FLOORPLAN FAIL pin scan_en is on the south edge, not the north

The CI gate fails on each of its four kinds of fault. Constraints with a
misspelt port and without the output delay of irq, and a global placement
with the equivalence table moved onto the ring state macro and one supply pin
disconnected, gave::

    CI FAIL constraint matches nothing: get_ports pts_tredy
    CI FAIL unconstrained endpoint: irq
    CI FAIL macro u_merger.u_equiv_table.u_macro is not fixed
    CI FAIL macro u_run_former.u_ring_state.u_macro overlaps u_merger.u_equiv_table.u_macro
    CI FAIL supply pin _117000_/VDD is open

The equivalence check fails, as not equivalent at ahb_hrdata[0], on a
netlist whose output buffer of ahb_hrdata[0] was made an inverter. Its lines
stand in Tool log excerpts, section 1. An AND2 gate made an OR2 deep in the
datapath stayed unresolved after 33 minutes, and that run was stopped.

Equivalence runs of 18 and 20 minutes came back inconclusive while the RTL
changed between synthesis and the reference. Synthesis now reads a copy of
the RTL that the reference reads too, and the proof takes 24 s. The run
former's return FIFO reads past the end of its three slots, so the reference
holds x there and the check takes it as don't care.

4. Not checked
==============

Routing, the clock tree, hold at FF and IR drop are later stages. The free
sites kept around the run former for the late change are not measured. The
slack figures use placement parasitics and ideal clocks.
