========================================================
Run record: spare base and metal-only revision trials
========================================================

1. Runs
=======

Release 2.1 puts spare cells into the base and builds the late change a
second way, as a metal-only revision on those spares (Tortosa-PCS plan,
section 12). On each trial the base was routed, the all-layer late
revision was rebuilt on it by its own scripts, and the metal revision was
mapped and routed on it before the base was judged. The three trials below
used the synthesized netlist of release 2.0, since neither RTL nor synthesis
changed. Figures are the flow's own routed reports at SS and FF unless a
sign-off check is named.

2. Trial 1
==========

The first spare base placed 1,332 spares and 238 tie cells, and derived the
outline again with their area: 296.539 x 197.692 um (58,624 um2) against
58,250 um2 in release 2.0, at 56.73 % final utilization. It routed with
+32.1 ps of setup at SS and +9.2 ps of hold at FF. The base's own stages had
read the SLVT libraries for the spares and had taken SLVT cells for repair
(3.5 % of the cells after global placement, none in release 2.0), so the
run was stopped and restarted with the spares' flavour barred from every
base stage. The restarted base showed two more faults.

- Repair had sized the eight SDFHx4 spare flops of the configuration
  cluster down to SDFHx1, because spare flops were left free for the tree
  builder. Every spare is now dont_touch, and the tree stage frees the
  flops only while the tree is built.
- A partial sign-off of the metal revision on this base failed structure,
  equiv and crossings on a combinational loop through ``scan_en_taps_east``
  and the description table's scan enable tap. The loop was in the base
  itself: an earlier pass had left the east trunk hanging from a tap that a
  later pass moved to the east half. The tap step now puts such a trunk back
  on the root first.

The same sign-off run also failed electrical on the four ahb_hrdata ports,
which the mapped read multiplexer drove without a buffer (slew up to 543 ps
at SS against 320 ps), and structure on one undriven input of a removed
cell. The mapping now keeps a buffer or inverter at every port and ties the
inputs of removed cells to a tie net.

.. code-block:: none

   FAIL  structure    fail loop: 1 combinational loops not listed ... (scan_en_tap_u_merger_u_desc_table_u_macro_clock_tap, scan_en_taps_east)
   FAIL  equiv        fail registers: 722 of 17768 registers' next states differ from the synthesised netlist
   FAIL  electrical   fail slew/func/SS: 50 pins over; worst spare_grid_3_2_0_14/Y 0.5432 ns (at most 0.32)
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed

3. Trial 2
==========

The second base had no loop, but both late revisions missed setup at SS on
the same path, into class_scaled, whose next value is class_range's next
value through the shifter: -11.5 ps in the all-layer revision and -6.3 ps in
the metal revision. class_range's own next value arrived at 1,220.6 ps
against 1,100.2 ps in release 2.0. The clusters beside the change had been
put on the class stage's registers themselves, and legalization had pushed
the class stage's logic apart. Each near group now takes the least dense bin
within 6 um of its register.

The all-layer revision also added 244 cells, and on the next base 264, over
its limit of 250. 22 of the added buffers sat on base nets (driven by base
buffers of a long bus) whose slew the global routes' estimate overstated
and which the base's routed sign-off passes. The late layout now holds every
net without a new cell while it repairs slew and capacitance, as its notes
always said, and added 231 cells on the third base.

4. Trial 3
==========

On the third base class_range's next value arrives at 1,079.5 ps and has
320.2 ps of slack, and both late revisions meet setup. The metal mapping put
the patch's 216 gates and flops on spares, 17 of them on a spare of another
drive or flavour than the patch chose, and joined its 2 constants to tie
nets. Its layout stage then took 13 spare buffers for slew on the new nets
and needed no hold spare. The mask report compared the base's and the metal
revision's GDS layer by layer: every cell instance matches, and the wiring
differs on M1 to M7 and V1 to V6, so a respin needs those 13 masks.

The figures of trial 3 are given below against release 2.0.

==========================================  ====================  ========================  ==========================
Figure                                      Release 2.0           Trial 3 base              Trial 3 late
==========================================  ====================  ========================  ==========================
Spares, tie cells                           none                  1,336, 287                --
Spare area                                  --                    188.6 um2, 1.19 % of the  --
                                                                  cell area
Die                                         295.592 x 197.061 um  296.539 x 197.692 um      same
Utilization, final                          56.80 %               56.73 %                   --
Setup WNS at SS, func                       +48.9 ps              +34.2 ps                  +31.2 ps all-layer, +25.8
                                                                                            ps metal
Hold WNS at FF, func and shift              +9.7, +9.7 ps         +9.4, +7.5 ps             +6.4, +6.4 ps all-layer,
                                                                                            +9.4, +7.8 ps metal
Run-break reserve at SS (ring-state read)   294.8 ps              304.4 ps                  304.0 ps metal
Global-route overflow, router violations    9, 0                  9, 0                      0 router violations
All-layer cells added, removed, moved       239, 11, 0            --                        231, 12, 0
Metal cells added, removed, moved, resized  --                    --                        0, 0, 0, 0
Metal spares used (mapping, slew, hold)     --                    --                        216, 13, 0
Metal nets routed again                     --                    --                        501 and 26
Metal and via masks changed                 --                    --                        13 (M1 to M7, V1 to V6)
SLVT share, spares included                 0 %                   0.17 %                    --
Registers within 20 um of a cluster         --                    95.3 % (largest 25.8 um)  --
==========================================  ====================  ========================  ==========================

A partial sign-off of the metal revision of trial 3 (structure, crossings,
equiv, frozen and electrical) passed structure, crossings, equiv and frozen,
and failed electrical on three pins of base nets that the revision had not
touched.

.. code-block:: none

   FAIL  electrical   fail slew/func/SS: 3 pins over; worst rebuffer7082/Y 0.3269 ns (at most 0.32), rebuffer7097/Y 0.3209 ns (at most 0.32)

These nets belong to a long bus of the base, driven by base buffers whose
slew the base's repair had left within 2 % of the limit. The router had
moved their neighbours' wires, which raised it over. A metal-only revision
can neither size nor move those buffers, so the base's global-route repair
now keeps a margin of 10 % on slew and capacitance, as the late layout's
repair does. The fourth base, routed again from global routing with that
margin, is the one of the record run (release record). On it the metal
revision's slew repair found no base net over a limit, and its routed setup
at SS is +17.6 ps.

The four-state reset check passed on the metal netlist of trial 2 with the
kit's cell models (0 unknown control outputs), which covers E1 on the
netlist rather than on the RTL. The mask report was run once with the GDS
of release 2.0's all-layer late revision in place of the metal revision's,
and failed as it must.

.. code-block:: none

   Cell instances that differ from the base: 1251100 of 910350
   metal report: cell instances differ from the base, so base layers change

5. Not done
===========

No trial was signed off in full; the sign-off run with --record of the
third trial's commit is recorded in the release record. The channels hold
no register in this floorplan, so E5's distance is not measured there. The
leaves that gain a spare flop are routed again whole (finding F2), and
their latency change is seen only in the routed timing above.
