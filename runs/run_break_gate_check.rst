================================================
Run record: run-break check on a gate enable
================================================

1. Run
======

The run-break margin check closes the flow's routed timing report in the
functional mode at SS. It times the paths from the ring-state read pins and
from the break decision flop, and again only those of them that end at a
clock gate's enable, against the reserve of 100 ps. On the routed base
layout of release 2.0 (commit ``4aacd8b``, read in place from that
release's build folder) both gate-enable lines print ``no path to a clock
gate enable``, so that part of the check had never been seen to fail.

The release layout was first examined in short sessions of the layout tool
with the report's own timing setup. The check's query finds all 712 clock
gates of the layout and their 712 enable pins. These pins are timed as
gating checks, and the worst of them has 135.8 ps of setup slack
(``u_sector_buf_u_buf_a0_u_macro_clock_tap/ENA`` from
``u_sector_buf.fit_base[1]``). The fan-out of the 64 ring-state read pins
(369 pins, ending at ``decide_match`` and ``decide_state_label``) and of the
decision flop's output (382 pins, 103 endpoints in label allocation, the
label stream and the ring-state write data) reaches no enable pin, through
the timer's arcs or through any arc. The message is therefore true, and no
reserve can make the gate-enable part fail on the release layout.

2. Bad input
============

``make break-margin-bad`` makes a scratch copy of the routed layout in the
build folder. Its script reads the layout with the report's timing setup,
takes the worst path from the decision (319.9 ps to
``u_run_former.overflow_count[10]$_SDFFE_PP0P_/D``) and adds a BUFx2 from
that endpoint's net to the enable of the nearest clock gate
(``clockgate$_677``, an inferred gate 1.6 um away under ``u_merger_gate``).
The gate leaves its own enable net. The SPEF still holds the gate's old
connection and lacks the buffer and its output net, and the timer warned
about each, so the copy is good for this check only.

The tap sits at the end of the decision path because a first copy with the
buffer on the decision flop's own output gave 869.4 ps to the gate
(``clockgate$_193``). That is more than every ordinary path, so any reserve
that failed it would also have failed the ring-state read at 294.8 ps.

The raised reserve for the failing run is 250 ps, above the 234.4 ps that
the copy has to the gate and below the 294.8 ps of the ring-state read. The
settings set the reserve in every session, so the check now takes a higher
reserve from ``RUN_BREAK_SLACK_LEAST`` and refuses a lower one (50 ps and a
word were both refused). Without the variable, the release layout gives a
log and seven reports that are byte for byte those before the change.

3. Command
==========

The failing run was made with the command below, in the routed report's
setup for mode func and corner ss at six threads.

.. code-block:: none

   make break-margin-bad BREAK_GATE_IN=/var/cache/tortosa-pcs/rel20_build/flow/final/pcs_top.odb

The target takes the SPEF beside the layout and passes the reserve of
``BREAK_GATE_RESERVE`` (250.0 by default) to the check. It succeeds only
when the check ends with a margin error that names the gate-enable path.
With ``BREAK_GATE_RESERVE=100.0`` the check passed and the target failed,
as it must.

4. Result
=========

The check failed with exit 1 and the lines below.

.. code-block:: none

   run_break_reserve            250.0 ps from the environment
   run_break_ring_state_read    294.8 ps to u_run_former.decide_match$_DFFE_PP_/D
   run_break_ring_state_read_gates no path to a clock gate enable
   run_break_break_decision     234.4 ps to clockgate$_677/ENA
   run_break_break_decision_gates   234.4 ps to clockgate$_677/ENA
   merger_loop                  211.8 ps to u_merger.u_equiv_table.u_macro/addr_in[3]
   Error: report_routed.tcl, 80 run-break margin under 250.0 ps: break_decision
       has 234.404785 ps, break_decision to gate enables has 234.404785 ps

The normal run of the release layout at the committed reserve prints the
lines below and exits 0. At 250 ps it prints the same lines after the
reserve line.

.. code-block:: none

   run_break_ring_state_read    294.8 ps to u_run_former.decide_match$_DFFE_PP_/D
   run_break_ring_state_read_gates no path to a clock gate enable
   run_break_break_decision     319.9 ps to u_run_former.overflow_count[10]$_SDFFE_PP0P_/D
   run_break_break_decision_gates no path to a clock gate enable
   merger_loop                  211.8 ps to u_merger.u_equiv_table.u_macro/addr_in[3]
   RUN BREAK PASS

Both decision lines of the failing run name the same path into
``clockgate$_677/ENA``. The ordinary line times every endpoint from the
decision, gate enables included, and the gate path is now its worst. The
register that was its worst endpoint keeps 315.5 ps (4.4 ps less, for the
buffer's load), as a separate session of the copy measured, and the
ring-state read passes. The miss comes from the gate-enable path alone.

The gate path has 85.5 ps less than the ordinary one. The buffer adds
29.2 ps and its load 3.6 ps, the gate's clock arrives 45.1 ps ahead of the
register's, and the gate's setup is 7.6 ps longer.

It also follows that the gate-enable line can never miss alone. Its slack
is the worst over part of the endpoints of the ordinary line from the same
pins, so it is never below that line's slack. It names a gate path in the
error, but it cannot fail when the ordinary line passes.

5. Figures
==========

The slack of each path and the verdict are given below for the release
layout and the scratch copy at both reserves.

==================================  ==========  ==========  ==========  ==========
Path (ps)                           Release,    Release,    Copy,       Copy,
                                    100 ps      250 ps      100 ps      250 ps
==================================  ==========  ==========  ==========  ==========
Ring-state read                     294.8       294.8       294.8       294.8
Ring-state read to gate enables     no path     no path     no path     no path
Break decision                      319.9       319.9       234.4       234.4
Break decision to gate enables      no path     no path     234.4       234.4
Decision to overflow_count[10]      319.9       319.9       315.5       315.5
Merger loop                         211.8       211.8       211.8       211.8
Check                               pass        pass        pass        fail
==================================  ==========  ==========  ==========  ==========

The routed report's own figures are unchanged on the copy (setup +27.7 ps,
hold +24.0 ps at SS, one cell more).

6. Not checked
==============

The copy is neither legal nor routed. Its buffer stands on the register's
site, and its new net was timed without wire. Only the functional mode at
SS was run, as the check runs there alone. The ring-state read's
gate-enable line was not made to find a path, and the placed timing report,
which sources the same check, was not run on a bad input. No sign-off
command was run.
