Top global routing after the clock tree
=======================================

Global routing of top_cts_3's database with the flow's settings of commit
cdca5dd (30 congestion rounds, layer adjustments of ``top_global_route.tcl``)
and the tree builder's double-spacing rule on every clock net. A first try
on top_cts_2's database (13,527 hold buffers) went from 38,884 overflows at
round 5 to 74,830 at round 25 and was stopped.

With the rule, the overflow stayed near 9,000 (rounds 15 and 20: 9,213 and
8,957), nearly all horizontal, in the spine between columns 1 and 3, where
each column's FIFOs, its partitions' clamps and the merge stage meet: the
largest sources were the clamp inputs of wedges 4 and 5, the FIFOs of
columns 2 and 3, merge stage 1, and the clock trees under the FIFO gates.
A global route of the same database without the rule, 10 rounds on four
threads, ended at 2,387, so ``top_global_route.tcl`` now takes the rule off
all 398 clock nets before routing.

.. list-table:: Overflow by round, rule taken off (8 threads)
   :header-rows: 1

   * - Round
     - Overflow
     - Time
   * - 5
     - 3,362
     - 5 min
   * - 10
     - 2,702
     - 8 min
   * - 15
     - 2,021
     - 14 min
   * - 30
     - 1,188 (M7 733, M6 332)
     - 58 min

The last rounds took about four minutes each. The repair after global
routing then went through 2,000 of 42,592 nets in three minutes, since each
repaired net is routed again at once, so that run was stopped as well. The
flow now stops global routing after 10 rounds and skips the repair after it
(``SKIP_INCREMENTAL_REPAIR = 1``): the clock-tree stage's repairs stand,
and the detailed router takes the remaining overflow. Slew and load limits
on the routed wires are then left to sign-off's electrical check.

Wire length after 30 rounds was 664,915 um, and 41,725 nets were routed.

Global route by the project's stage script
------------------------------------------

The flow's own stage, with its repairs skipped, still routes again once at
the end without ``-allow_congestion``, and stopped there on GRT-0116. The
stage is now ``top_global_route_stage.tcl`` (``make -f flow/flow.mk
top-route-run``): pin access, one global route with the flow's arguments,
guides and database, then the flow's detailed route. After 10 rounds it
left 2,454 overflows (run top_route_2, commit a8a77ee).

Timing with global-route parasitics, in that stage's log::

    worst slack max -311.2
    worst slack min -269.8

The clock trunk was balanced with M5's wire resistance for every clock
wire (``set_wire_rc -clock -layer M5``), but the global router puts the
trunk's long wires on whatever layers are free: ``clock_middle`` and
``clock_branch_west`` take 89.8 and 98.6 ps at SS there, against about 35 ps
in the tree stage, and the columns' and the east strip's arrivals no longer
match. The worst setup path is an input port whose budget counts from a
register picked at the clock tree stage. Holding the trunk and the leaves'
upper levels to M5 to M7 in global routing (``set_routing_layers -clock``)
is the next change; it is not made.

Detailed routing
----------------

Detailed routing of that global route (run top_route_2, commit a8a77ee,
12 threads, held to six rounds by ``DETAILED_ROUTE_END_ITERATION``) ended
its first round after 16 minutes with 24,276 markers; the second round ran
at about the same pace. The run had not finished when this record was
written, so the top has no routed database, GDS or sign-off figures yet.
Before the next attempt, the spine's overflow and the trunk's layers above
come first: a detailed route that starts from 2,454 overflows in the spine
spends most of its rounds there.
