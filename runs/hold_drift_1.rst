Hold slack from the tree stage's estimate to the routed extraction
==================================================================

Hold repair at the tree stage adds 10 ps of margin over the 8 ps
uncertainty. ``make -f flow/checks.mk hold-drift`` times every endpoint at
FF twice with the flow's SDC: on the tree-stage database with the estimate
that the repair used (placement wires, clock wires on M5), and on the
finished database (after global and detailed routing with the global
route's own repair, before the post-route ECOs) with the flow's extracted
SPEF. It then takes the endpoints that the tree stage left within 10 to
20 ps of hold.

.. list-table::
   :header-rows: 1

   * - Partition tree
     - Endpoints near the margin
     - Worst loss
     - 1st percentile
     - 5th percentile
     - Median
     - Least extracted slack of those endpoints
   * - release 1.0 (base_wedge_cts_1, routed at eight threads)
     - 4,736
     - -9.88 ps
     - -4.96 ps
     - -3.02 ps
     - -0.08 ps
     - 6.98 ps
   * - balanced tree and new scan order (dev_wedge_1)
     - 5,071
     - -8.35 ps
     - -3.15 ps
     - -1.21 ps
     - -0.09 ps
     - 6.28 ps

The largest losses are on scan inputs and on the fill stage's buffer data
registers (for example ``u_seed.pass_buffer[0]/SI``, 19.90 to 11.55 ps). The
partition keeps its margin of 10 ps: it is the worst measured loss rounded
up, so an endpoint repaired to the margin stays at or above zero after
routing, and the partition's post-route hold ECO repairs macro inputs only.
A margin of 5 ps would leave about 1% of these endpoints below zero.

The top has no routed database of the new tree yet, so its margin stays at
10 ps unmeasured; the ``hold-report`` stage of ``make signoff`` measures
both levels on the release run's databases.
