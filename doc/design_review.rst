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
or layout change of release 2.0, and its section on spare cells and the
metal-only revision (section 12) before any layout change of release 2.1,
each by one reader who had only the requirements and the changed plan.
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

6. Review of the spare cells and the metal-only revision
========================================================

The findings on section 12 of the plan are listed below. E1 to E5 come from
an earlier reading of the same plan, and F1 to F11 from the review of the
section before the layout changes. Runs named pcs_metal are the metal-only
revision's sign-off and its own checks.

==== ============================================ ======== ================================================ ====================
ID   Failing case                                 Severity Fix                                              Covered by
==== ============================================ ======== ================================================ ====================
E1   A spare flop with an asynchronous reset      high     Spare flops are SDFHx1 and SDFHx4, which have no pcs_metal equiv and
     takes another next state under hresetn than           asynchronous pin, and every reset of a new       rtl, four-state
     the late netlist, whose flops reset                   register is part of its D logic from spare       reset check
     synchronously (RUN_SCALE to 15)                       gates, as in the late netlist
E2   A window chain on RVT spares up to 20 um     high     A reserve of 36 SLVT full adders (16 a bound and pcs_metal setup at
     away is about 100 ps slower in carry and 60           four to spare) with the window's NAND2, AND2 and SS and run-break
     to 80 ps in wire at SS than the all-layer             inverters sits beside class_range and            margin check, on
     revision's SLVT chain                                 decide_match. The window's cells map onto it     every base trial
                                                           alone, and the revision is mapped and routed on
                                                           every base trial
E3   A frozen table without clock_tree lets a     medium   keep holds clock_tree, the used spare flops are  pcs_metal frozen
     spare buffer on a clock net pass                      the only exceptions, and no buffer is put on a   check
                                                           clock net
E4   The metal netlist keeps spare names, the     medium   The mapping writes a register map. The crossing  pcs_metal equiv and
     late netlist names its 40 new registers from          entries of pcs_metal name the held bits' spares  crossings
     the RTL, so equivalence and every constraint          from it, and the constraints bound the crossing
     that names a register miss them                       by clock, so they name no register
E5   Registers along the 84 um macro channels are low      The channels take no spares, a mouth cluster     spare report (reach
     60 to 80 um from any spare                            sits at each channel's north end, and a fix on a of every register)
                                                           read path inside a channel is not covered
F1   A free leaf may also clock a gate or a macro medium   A free leaf is a last-level net of a tree buffer pcs_metal setup at
     branch, whose net runs 30 to 80 ps early, so          with no gate above it and only flops as sinks,   SS, hold at FF, both
     a new register on it loses setup and its              below the largest leaf's load                    modes
     scan hop fails hold at FF
F2   A leaf that gains a spare flop loses its     high     Not fixed. The router keeps no wires of a net    pcs_metal clock and
     wires and is routed again whole, which moves          whose pins change, so each changed leaf is       routed timing;
     the latency of its other sinks                        routed again whole. The clock_tree check         listed as open
                                                           compares cells, places and sinks, and the
                                                           latency change is measured by the revision's
                                                           routed timing at both corners
F3   The frozen table has no entry for the power  medium   The late layout check compares every special     pcs_metal late
     grid, which lies on the metal masks that the          wire of the grid, the macros and the pins with   layout check, layer
     revision remakes                                      the base's, and the layer report names the       report
                                                           layers that differ
F4   Mapping the all-layer layout's netlist takes medium   The mapping reads the patched netlist ahead of   spare report of
     its 16 hold buffers onto spare delay cells            the all-layer layout's repair, so none of its    pcs_metal
     before the revision's own repair                      hold or slew buffers is mapped
F5   21 um is a straight-line half-diagonal       low      The spare report gives the measured distance     spare report (reach
     before the cluster moves, and grid points             from every register to its nearest cluster       of every register)
     lost to the band macros leave registers 30
     um or more from a cluster
F6   Hold is repaired at FF only, with no         low      The repair takes every endpoint under 3 ps at    pcs_metal hold at SS
     distance limit, while sign-off also checks            either corner and in both modes, and a spare     and FF, electrical
     hold at SS, capacitance and fanout                    over 30 um away stops the stage. Slew and
                                                           capacitance misses are reported before routing
F7   The reserve has no margin, and swaps between low      The reserve holds four adders to spare, and      pcs_metal spare
     spares of one kind may move a window adder            swaps and moves keep window cells on the reserve report
     onto an RVT adder                                     and every other cell off it
F8   The base sign-off's treatment of about 200   low      Spare flops have clock, D, SI and SE tied low.   base sign-off, scan
     spare flops with a tied clock and an unknown          They are no sink of any clock, are timed by no   shift, four- state
     QN is not stated                                      path, are in no chain, and drive nothing         reset check
F9   A constant of the patch joins a tie cell     low      A tie cell drives at most 24 spare inputs, which electrical
     that already drives 32 inputs                         pcs_metal leaves room for the constants of the
                                                           patch
F10  A new flop's hop has no delay cell, and the  low      The new flop takes the hop's SI net with its     scan shift of the 16
     chain report is not written again                     delay cells, and the mapping writes the chain    chains on the metal
                                                           report of the metal netlist                      netlist
F11  The revision takes release 2.0's goals while low      The die goal is below 60,100 um2, which the      pcs_metal die_area
     the outline grows with the spares                     outline with spares meets. The floorplan counts  goal, floorplan
                                                           the spares' area from their mix                  check
==== ============================================ ======== ================================================ ====================
