==========================================
Run record: last RTL changes before freeze
==========================================

1. Changes
==========

Two RTL changes followed the first whole sign-off and the design review's
open point on the union bound. No other RTL file changed after them, and the
RTL of commit ``dc7351d`` is the frozen RTL. The changes are given below.

=========  ===============  ==========================================  ===================================
Commit     Module           Reason                                      Change
=========  ===============  ==========================================  ===================================
54adce9    pcs_reset_sync   Sign-off crossing check, reset/core_rst_n:  Scan bypass built from an inverter
                            core_rst_n reached 3,818 clock-gate         and an AO22 of the kit, so the
                            enables and flops in the functional mode    functional mode's case analysis on
                                                                        test_mode cuts it
dc7351d    pcs_merger       Design review, second round, open point:    Every find of a union that ends two
                            a sector could in principle need 16,002     or more links from its start label
                            cycles of unions against the chip's 10,376  rewrites that label's parent to the
                                                                        root, one table write a cycle
=========  ===============  ==========================================  ===================================

2. Reset bypass
===============

Synthesis had mapped ``rst_out_n = test_mode ? rst_in_n : sync`` to an
OA222 whose third term, the consensus of the other two, holds rst_in_n
without test_mode. The function is a plain multiplexer, but with test_mode
held at 0 by case analysis the timer and the crossing check still see a path
from core_rst_n through that term to every flop of the core reset. The first
whole sign-off reported::

    FAIL  crossings    7 of 8 items passed
            fail reset/core_rst_n: core_rst_n reaches g_lane[0].u_lane_gate.u_icg.ENA,
            which is no flip-flop, ... and 3815 more

The wrapper now instantiates INVx1 and AO22x1 of the kit for the bypass, and
synthesis keeps both instances. On the placed layout of ``54adce9`` the
crossing check passes its 9 items, with core_rst_n reaching only the first
stage of the synchronizer in the functional mode.

3. Union bound
==============

The union engine did not shorten any path during the label pass, so unions
on labels deep in their trees could cost up to 18 table cycles each. The
change rewrites the start label of a find that ended two or more links from
the root, after the union's link and rank writes. Roots do not change, so
every output stream and every expected case output stays the same. The plan,
section 6.1, derives at most 5,588 cycles of the union engine in a sector,
and 8,720 cycles for the worst sector's label pass, unions and fold, 1,090
cycles a column against the chip's need of 1,297. Without the rewrite the
same count gives 11,060.

The label stage (start of the pass to the start of the fold) of four review
sectors was measured with a probe in the simulator, before and after the
change.

================================  ======  ==========  ==========
Sector                            Unions  Before      After
================================  ======  ==========  ==========
Binomial label trees              769     2,960       2,579
Runs on random range levels       152     1,562       1,563
Chain scene                       889     1,935       1,935
Merge trees                       160     1,262       1,262
================================  ======  ==========  ==========

The binomial sector builds one tree of rank 7 from 128 labels, the deepest
union load of the cases. No ring-order scene comes near the bound, because
the memo of the last union's root serves most unions. The bound itself is a
derivation and no case reaches it. The testbench can only catch a rewrite
fault that changes a root: a rewrite to the wrong label, tried in a scratch
copy, failed the review_scenes run at descriptor beat 690.

A standalone synthesis of the merger at SS put the latest read-to-address
arrival at 506.4 ps instead of 498.4 ps. The whole design synthesized to
100,476 cells with 17,690 registers, against 97,235 and 17,685 before.

4. Checks after the changes
===========================

The checks run on the changed RTL are given below.

====================================  ==========================================
Check                                 Result
====================================  ==========================================
Testbench, Verilator and simulator    12 of 12 runs, 329 cycles a column
Merger unit bench                     26 sectors at 100, 45 and 70 % ready
Coverage                              99.54 % lines, 98.71 % branches
Mutants                               26 of 30 and 17 of 20 caught, no survivor
                                      in the changed code
====================================  ==========================================

The routed layout and the whole sign-off of the frozen RTL have a run record
of their own, the sign-off at RTL freeze.
