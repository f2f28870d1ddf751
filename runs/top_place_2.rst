Top placement with the partitions as hard macros
================================================

The top (RTL at df6cd8a) was synthesized with ``clu_wedge`` taken from the
Liberty view of the placed partition and placed on a 440.64 x 454.68 um die:
the eight partitions in two rows of four around an 11.88 um spine, the lower
row mirrored, 11.664 um channels, a 15.12 um west strip and a 62.208 um east
strip with the PLL keep-out in its north-east corner. The views come from
the partition's placed database with ideal clocks, one session a corner, so
every top figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (8 partitions included)
     - 38,154
   * - Flip-flops, clock gates, clamp AND gates
     - 10,976, 196, 1,131
   * - Scan chains (clk, one per column group, and pclk)
     - 2,712, 2,713, 2,713, 2,713 and 125 flops

Scan outputs
------------

The first placement failed by 52 ps, all on scan outputs: the isolation flop
drives the clamp enable of 584 AND gates, and the clamped partition scan
outputs cross the die to the east edge::

    Startpoint: u_power_ctrl.isolate$_SDFF_PN1_
    Endpoint: scan_out[10] (output port clocked by clk)
                    -235.25  677.75   output external delay
                              -52.14   slack (VIOLATED)

Scan ports change and are sampled only with the clocks at the 10 ns shift
period, so the functional modes now give paths from ``scan_en`` and
``scan_in`` and to ``scan_out`` ten core cycles, at both levels. The shift
mode times them at 10 ns.

Channels
--------

A global route of the first placement (no clock tree) left 9,906 overflowed
horizontal gcells where the capacity is zero and 187 in the spine. Over a
partition the top has only M7, which runs north-south, so cells placed far
up a channel can reach cells in another channel only around the partitions.
In the second placement the channels are blocked for cells beyond 30 um of
the spine. That gathers the logic in the spine, the channel mouths and the
strips, as ``top_place.png`` shows, but it costs timing on the merge chain,
whose stages now sit farther apart:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Violators
     - Hold WNS, FF (ps)
     - Congestion
   * - top_place_1, channels open
     - +39.1
     - 0
     - 0
     - -0.6
     - 9,906 + 187 overflowed gcells
   * - top_place_2, channels blocked
     - -27.3
     - -295
     - 21
     - -0.7
     - not measured

The worst path of the second run goes from the flush flag of merge stage 1
back into the output entries of merge stage 0, through a 29-load fanout::

    Startpoint: g_merge[1].u_merge_stage.flush_q$_SDFF_PN1_
    Endpoint: g_merge[0].u_merge_stage.u_out.g_entry[0].entry_q[26]$_DFF_P_
                                -27.29   slack (VIOLATED)

The global route of the second placement had not finished after 30 minutes
and was stopped, so its congestion is open. SLVT is 3.6% of the cells. The
checks of ``make -f flow/flow.mk top-check`` passed in all three modes.
