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
Its power section (Tortosa-PCS plan, section 11) was reviewed before any RTL
or layout change of release 2.0, by one reader who had only the
requirements and the changed plan.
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
     sector with a union on every ring of                  parent to the root after the union. The union    trees), union_bound
     columns 1 to 7 could need 16,002 cycles,              engine then needs at most 5,588 cycles a sector, (make bench-union),
     above the chip's 10,376 cycles a sector               and the worst sector 8,720 with pass and fold    bound in plan
                                                                                                            section 6.1
==== ============================================ ======== ================================================ ====================

5. Review of the power section
==============================

The findings on the power section are listed below. P1 to P4 come from an
earlier reading of the same section, Q1 to Q4 from the review before the
RTL and layout changes, and C1 to C3 from a review of the crossing gates that
were added to the section after the first placed trials.

==== ============================================ ======== ================================================ ====================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ====================
P1   A gate on the merger's tables must take its  high     The merger's tables stay behind the merger's     merger loop slack at
     enable from the data read in the same cycle,          gate, and its find-loop registers are left out   SS in the break
     so it adds a cycle to every find level                of inference                                     margin report of
                                                                                                            every placed and
                                                                                                            routed layout
P2   An inferred gate ends the run-break path at  medium   The reserve of at least 100 ps at SS is          run-break margin
     its enable, 30 to 50 ps ahead of the flops            measured to the flops and to the gate enables,   check of every
                                                           and the run former's registers are left out of   placed and routed
                                                           inference if it falls short                      layout
P3   A commit during a label pass labels part of  medium   Each bank holds its own copy of k, as the late   late revision's
     a sector with each value of k                         revision of release 1.1 does                     bench (config),
                                                                                                            rebased patch
P4   The power baseline did not add up (30.75 mW  medium   The macros' figure is split into 35.0 mW of      power by function
     of macro instances against 65.8 mW for                assumed power, which no change moves, and        and by instance of
     macros)                                               30.8 mW of Liberty power, and each lever's       every routed trial
                                                           saving is given from its enable duty             against release 1.1
Q1   The outline derived again moves every pin    high     The release derives the outline again at 56 %    floorplan check on
     and narrows the six channels from 18.6 to             and 3:2. The plan gives the new die, core,       the placed and final
     17.75 um and the logic band from 112 to 108           channel width and band height, the pin order     layout, global-route
     um, where the requirements place the                  stays, and the integration notes give the new    overflow of every
     routability risk                                      pin positions                                    trial, early
                                                                                                            sign-off in CI
Q2   A new register of the late change on a       medium   Each new register of the late change joins an    late layout check
     gated leaf whose gate opens only on another           ungated leaf of its clock with a hold            (clock leaves), late
     register's load (RUN_SCALE under RUN_BREAK's          multiplexer, or a gate whose enable is its own   bench (tables,
     gate) never loads                                     load condition; the late layout check holds      config), equivalence
                                                           every new flop to an existing clock net          to the late RTL
Q3   The plan said that every gate is forced on   low      Section 7 gives the reset behaviour of each      reset runs, four-
     in reset, and that every macro enable is low          class of gate. A macro enable can stay high for  state reset check
     while core_rst_n is low, which is false for           the two cycles that the reset takes through the
     the cycles of the reset synchronizer                  synchronizer, which completes that access as an
                                                           ungated clock would
Q4   The limit of 88,000 synthesized cells lies   low      The target is the release's and stays. The       synth_cells goal of
     within the draw-to-draw variation of the              crossing gates (plan, section 11.3) took the     both revisions
     trials (hundreds of cells)                            base to 87,161 cells and the late revision to
                                                           87,058, which leaves about 840 cells of margin
C1   hresetn during a commit or table command     high     None needed. The case assumes that hresetn       reset_ahb,
     resets the held word while the core takes             clears the held configuration and table command, reset_both (hresetn
     it, so the shadow loads a mix                         but the crossing never resets held data          in every cycle of a
                                                           (interface, section 4.2). The held word stays    transfer)
                                                           until the next command, so the core takes it
                                                           whole, once
C2   A core reset during a status return reopens  medium   None needed. Status capture requires the core to reset_core,
     the status gate while hclk samples the held           be out of reset, so the gate stays shut through  reset_both, four-
     status                                                the reset, and the minimum reset length          state reset check
                                                           (interface, section 4.3) lets hclk see the
                                                           request fall before the core can capture again.
                                                           The plan's enable text now names the reset term
C3   A commit written during the core reset is    low      None needed. While the core is in reset a        reset_core (access
     taken after the first sector has opened               command ends with ERROR and is not carried out   in the first cycle
                                                           later, and software commits again after the      after the reset)
                                                           reset (interface, section 4.2)
==== ============================================ ======== ================================================ ====================
