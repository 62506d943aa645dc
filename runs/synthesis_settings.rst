==================================================
Run record: synthesis effort and threshold voltage
==================================================

1. Run
======

Three builds of the same RTL text went from synthesis to placement, with
synthesis at medium effort on RVT and LVT cells, at medium effort with SLVT
added, and at high effort on RVT and LVT. Slack is at SS after detailed
placement, with ideal clocks.

The results are compared in the table below.

=========================  ============  ============  ============
Figure                     Medium, R L   Medium, R L   High, R L
                                         SL
=========================  ============  ============  ============
Synthesized cells          101,394       98,740        98,244
Setup WNS (ps)             -33.7         -96.5         -39.8
Setup TNS (ps)             -441          -2,167        -568
Hold WNS (ps)              35.5          25.9          34.7
SLVT share of cells        0             4.6 %         0
=========================  ============  ============  ============

2. Decision
===========

Synthesis runs at high effort on RVT and LVT. It keeps the netlist under the
specification's cell ceiling of 100,000 for the same slack within 6 ps. The
SLVT cells that synthesis chose did not shorten the failing paths, which are
deep datapath logic in the run former's plane products, the fit lanes'
products and the ingest rotation::

    -39.79  u_run_former.select_plane[77]  ->  u_run_former.part_by_high[1][22]
    -32.73  g_lane[0].u_fit_lane.x_3[0][3] ->  g_lane[0].u_fit_lane.xy_4[0][30]
    -22.88  u_ingest.turn_u_low[8]         ->  u_ingest.rotate_u[16]

The ring-state read into the run break (u_run_former.decide_match) has 7.7 ps
of setup slack, short of the 100 ps kept for the late change.

3. Not checked
==============

Each build was placed once with one placement seed, so differences of a few
picoseconds are within the spread of a reseeded placement.
