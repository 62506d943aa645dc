.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their coverage
.. ===========================================================================

=================================
Tortosa-PCS design review
=================================

1. Scope
========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time later from the same material.
Each finding below was shown with a concrete failing case. The fix is now part
of the specification (the Tortosa-PCS plan and interface documents), and every
finding names the bench run or layout run that covers it. Bench runs are the
``+test=`` names of the top-level testbench (Top-level testbench, section 3).

2. First review
===============

The findings of the first review are listed below.

==== ============================================ ======== ================================================ =====================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ =====================
R1   A truck beside the road makes every point    high     A new run takes the label of the ring below;     workload (dense
     read and write its descriptor, so the label           the current descriptor stays in flops and is     sector, FIGURE
     pass needs 2,689 cycles and the period 416            written back only when the label changes         cycles_per_column)
     cycles a column
R2   A fence on the first return and a wall on    high     Runs follow the first obstacle return; the other review_scenes
     the second over 30 rings break the unstored           return joins it within the merge threshold or    (fence and wall)
     return in every column, past 255 labels               is unclustered
R3   Column 0 inherits label 41 of the previous   high     Column 0 always opens new runs; a continuation   review_scenes (wall
     sector, which this sector never allocated             flag is set only for the same sensor's           across sectors, with
                                                           preceding sector                                 and without another
                                                                                                            sensor between)
R4   Unions of clusters that already hold merges  high     Each find follows the parents to the root, one   review_scenes (chains
     drop a link after one parent read                     read a level; roots are linked by rank           of depth three)
R5   A stream transfer completes after            high     core_rst_n passes through two flops whose        reset_core
     core_rst_n asserts                                    output gates pts_tready, lbl_tvalid and
                                                           dsc_tvalid
R6   An AHB access in the first cycle after       high     hresetn is synchronous to hclk and resets the    reset_ahb
     hresetn is lost                                       hclk flops directly
R7   A reset of one side zeroes data that the     high     Crossings reset only their request and           reset_both
     other side is capturing                               acknowledge flags, never the held data
R8   Gated flops miss their synchronous reset     high     Clock-gate enables are forced on during reset    reset_both, and the
                                                                                                            four-state reset
                                                                                                            simulation
R9   One configuration copy serves two sectors    medium   Each bank copies the configuration when its      config
     in flight                                             sector opens
R10  Seed heights and fallback planes are shared  medium   Ingest adds each sensor's mount height to z;     review_scenes (mixed
     by sensors mounted at different heights               a degenerate band takes its own default plane    mounts), degenerate
R11  The macro row was wider than the core        medium   ELEV and AZIM share one table channel            floorplan run and
                                                                                                            floorplan check
R12  The solver cannot finish four bands in 96    medium   Sums are normalized to 24 bits before the        workload
     cycles                                                solve; the gap is budgeted at 160 cycles         (SOLVE_GAP_MAX),
                                                                                                            degenerate
R13  k resetting to zero would join a near        medium   k resets to 15, which gives the base rule below  late revision's
     object to the wall behind it                          327.68 m                                         bench, base runs
                                                                                                            with k at reset
                                                                                                            on the frozen
                                                                                                            cases, late_scale
==== ============================================ ======== ================================================ =====================

3. Second review
================

The findings of the second review are listed below.

==== ============================================= ======== ================================================ ====================
ID   Failing case                                  Severity Fix                                              Covered by
==== ============================================= ======== ================================================ ====================
S1   After 255 labels, the shared overflow label   high     Runs take labels 1 to 254; label 255 is never    overflow
     joins two unrelated clusters through unions            joined and is sent as its own root
S2   Linking lower roots under higher ones         high     Unions link by rank, which bounds every chain    review_scenes (chain
     builds a 128-deep chain, so later columns              to seven links                                   scene), workload
     need 8,128 reads each
S3   Software that writes RUN_BREAK sets k to 0    high     k gets its own register, RUN_SCALE, which the    late revision's
     in the late revision                                   base reserves and ignores on writes              bench, tables
S4   A lost packet leaves another sector's points  high     A sector closes when its sensor or sector        malformed
     in the bank                                            changes, and every missing position is written
                                                            as no return
S5   The asynchronous reset reaches the stream     high     The reset synchronizer is two plain flops, so    reset_core
     handshakes inside the receiver's setup window          assertion and release both follow core_clk
S6   The late change has no per-bank copy of k,    medium   k is part of the configuration copied per bank   late revision's
     so a sector mixes two configurations                                                                    bench, late_config
==== ============================================= ======== ================================================ ====================

4. Open points
==============

The one open point left after the second review is now closed. It is listed
below.

==== ============================================ ======== ================================================ ====================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ====================
O1   One union may take 18 table cycles (two      high     A find of a union that ends two or more links    review_scenes
     finds of eight reads and two writes), so a            from its start label rewrites that label's       (binomial label
     sector with a union on every ring of                  parent to the root after the union. The union    trees), bound in
     columns 1 to 7 could need 16,002 cycles,              engine then needs at most 5,588 cycles a sector, plan section 6.1
     above the chip's 10,376 cycles a sector               and the worst sector 8,720 with pass and fold
==== ============================================ ======== ================================================ ====================
