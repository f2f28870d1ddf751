Top routed from top_cts_5, with and without a keep-out over the partitions' M6
==============================================================================

top_cts_5's database was routed twice side by side, 7 threads each
(``make -f flow/flow.mk top-route-run``; global route of 10 rounds by the
project's stage script, then the flow's detailed route of up to 30 rounds).

- 4a: an M6 obstruction over each partition's first 25 um from the spine,
  east of x = 29 um in the partition's own frame, where its M6 wiring is
  densest and where top_route_3's shorts were.
- 4b: no obstruction, as in top_route_3.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4a (keep-out)
     - 4b
   * - Global-route overflow (10 rounds)
     - 4,309
     - 2,691 (M7 1,311, M6 790, M4 296, M2 196)
   * - Setup, hold on the global route's parasitics
     - -210.9 ps, -158.2 ps
     - -178.3 ps, -170.4 ps
   * - Router markers by round
     - 27,641, 7,711, 6,172, 2,472, 1,785, 1,485, 1,328 (stopped)
     - 23,004, 5,365, 4,487, 1,368, 857, ... 34 (round 13), 27 (rounds 26 to 29)
   * - Detailed route
     - stopped after round 6
     - 84 min 30 s, 479,838 um, 516,772 vias, 16.7 GB

The keep-out pushed the nets into the spine, whose overflow rose by 1,600,
and the router converged far more slowly there, so 4a was stopped and the
keep-out dropped. 4b's 27 markers (25 M6 shorts, one spacing and one
end-of-line error) sit where top_route_3's did: on M6 at x = 232 to 245 um,
6 to 7 um inside partitions 4 and 5, on the pair of M6 supply pins that
runs across each partition 6.5 to 7.1 um from its spine edge. Four signal
nets carry them.

The flow's final report on 4b (both corners, extracted parasitics): setup
-152.5 ps, hold -125.2 ps, 239 pins over the 320 ps slew limit at SS (worst
2.18 ns, then 600 ps on a scan input and 595 ps on a partition scan output
into its clamp).

The worst hold path ends on a FIFO entry register whose leaf clock net
(a BUFx24 driving 18 registers, 34.9 fF) arrives with 212 ps of slew and
70 ps of wire delay, so the registers of one FIFO entry stand far apart and
their leaf nets are long.

A route ECO of the four nets (trial, not kept)
----------------------------------------------

A stage outside the repository took 4b's routed database, destroyed the
wires of the four signal nets that the router's last report names,
rebuilt their guides by an incremental global route and ran the detailed
router again (10 threads). The router's first round still walks the whole
die. Twice, about ten minutes in, it stopped on a scan-enable pin of a net
that had not been touched (DRT-1231, "does not have access point":
``g_merge[1]...g_entry[5].entry_q[46]$_DFF_P_/SE``, then
``u_router.buffers_q[9]$_SDFF_PN1_/SE``). The second attempt also rerouted
the first pin's net and had 81 markers at 40% of its first round. The
sign-off run took 4b's database without the ECO.

Picture: ``runs/top_route.png`` (``make -f flow/flow.mk top-route-picture``).
