=======================================
Run record: first trial of the late ECO
=======================================

1. Run
======

The late change of the plan, section 8, was applied as a patch to a copy of
the frozen sources (eco/late_change.patch, ``make eco-src``) and passed the
late revision's 15 bench runs. ``make eco-layout`` then synthesized the
patched RTL with the base recipe, gave the netlist the base layout's scan
chains and macro clock taps (eco/scan_netlist.py), and had the routed base
layout of ``9da1ca8`` take the new netlist with repair off, before detailed
routing. The base layout that the trial started from was rebuilt in the
working tree and is byte for byte the signed-off one. A second trial ran on a
scratch copy of the patch in which the new field k is the first member of the
configuration structure. The late revision is not signed off, and no ECO
sign-off configuration exists yet.

2. Figures
==========

The figures of both trials are given below. Cells added and removed are
counted without fillers, as the layout's netlist update reported them.

================================  ====================  ====================
Figure                            Patch as committed    k as the top field
================================  ====================  ====================
New registers                     24                    24
Registers renamed                 12                    0
Register and port inputs changed  228                   106
Gates taken from the new netlist  719                   286
Cells added, removed              1,051, 502            444, 133
Base cells moved                  84                    42
Setup WNS, global routes, SS      -1,021.5 ps           -792.9 ps
Hold WNS, global routes           +8.1 ps               +11.5 ps
Router violations, first, last    765, 0                204, 0
================================  ====================  ====================

All 24 new registers (k in the register file, the held commit data, the core
shadow, both bank copies and the run former) took their clocks from existing
leaf nets of the tree, and the router ended both trials with no violation.

3. Diagnosis
============

The patch inserts k between the merge threshold and T0 in the configuration
structure. Every field below it moves up by four bits, so twelve register
bits of the register file and the core shadow change name and reset value,
and their cones come in again. With k as the first member no register is
renamed, and the change falls to 444 added cells, still above the 250 that
the requirements allow.

The worst path of both trials runs from the run former's copy of k through
the shifter and both window adders into state_high, 2,074.6 ps of arrival
against a 1,176 ps period in the second trial. The window stage of the base
had only 5.6 ps of slack in the synthesis estimate, and the late RTL puts the
shift and a 17-bit add in front of its adders. Repair on the first trial
reached +7.3 ps of setup slack on the global routes, but inserted 154 buffers
and resized 645 cells, so repair cannot be the answer either.

4. Next steps
=============

The patch must make k the first member of the configuration structure, and
bring T0 + (R >> k) to the window stage from a register, computed a stage
earlier, so that the window adders keep the base's depth. Both ways of doing
that (a shifter on each return before the select, or the threshold after the
select) add flops and logic, and the total must be counted against the 250
cells before the layout is tried again. The ECO's sign-off configuration,
with the same limits, a [frozen] table and a goal on added and moved cells,
follows once a trial meets timing within the limit.
