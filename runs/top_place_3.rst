Top placement with open channels and scan chains along them
=============================================================

The top (RTL at 11e4a7e) was synthesized against the views of the routed
78.192 um partition (wedge_route_2) and placed on the 425.088 x 454.68 um
die. The diagnosis below was made first on the 74.736 um partitions and the
411.264 um die, with the views of the placed partition (runs top_place_3a to
3d, RTL at faafc0d), and the fix was then run on the routed views. The
partition's timing in the routed views is extracted; the top's figures are
at placement, with ideal clocks and without ``repair_timing``, so they are
estimates.

Cause
-----

Over a partition the top has only M7, which runs north-south, so
horizontal wiring exists only in the spine, in the channels' ends and in the
strips. With the channels closed to cells beyond 30 um of the spine (3a, as
in top_place_2), the four columns' FIFOs and merge stages (about 1,280 um²
each) do not fit beside their partition pins, and the placer moves them
east: merge stage 0 spread from x = 0 to 268 um, merge stage 2 sat in the
east strip (mean x = 366 um). The worst path crossed the die four times::

    Startpoint: g_merge[0].u_merge_stage.g_buffer[1].u_buffer.read_ptr[0]$_SDFFE_PP0P_
    Endpoint: g_merge[0].u_merge_stage.u_out.g_entry[0].entry_q[50]$_DFF_P_
       ... cells at x = 51, 95, 178, 98, 21, 193 and 268 um ...
                               -104.12   slack (VIOLATED)

Its global route had not finished after 32 minutes, as in top_place_2.
With the channels opened to 100 um (3b) timing met, and a global route of
ten rip-up rounds, with the unbuffered clock nets left out, gave the map
that named the cause::

    Total          8448957        698286            8.26%            19 / 10 / 40887
    over partition  Horizontal  capacity 0   9,097 gcells   overflow 9,384
    spine           Horizontal               867 gcells     overflow 1,685

The 373 nets that run horizontally over a partition were 111 scan chain
links, 209 functional nets, 35 port nets and 18 gated clocks. The chain
stitcher orders flops by rows of 2 um, so inside a vertical strip of the die
it links a flop in one channel to a flop in the next at the same height,
across a partition. Counting the nets that must cross a column gives 460 to
800 under the four columns, against about 450 horizontal tracks in the
spine after derating.

Fix
---

The channels take cells up to 100 um from the spine (``TOP_CHANNEL_REACH``),
and the north and south margins, 216 um from the spine, are closed to
cells. The top's chains are stitched by ``top_scan_stitch.tcl`` along one
walk: up and down the west strip, along the spine, up and down each channel
where it meets the spine, and row by row through the east strip. On the
placement of 3b, no chain link then crosses a partition away from the
spine, and the 10,971 links take 18,921 um of wire (1.7 um a link). ``top_global_route.tcl``
derates M4 by 0.10 and M6 by 0.05, which carry the spine's buses and have
no cell pins, and M2 by 0.40. Repair buffers on nets that cross a partition
land over it, so detailed placement may move cells 50 um across and 120 um
along (``DETAIL_PLACEMENT_ARGS``).

We also tried fences (``dbRegion`` groups) for each column's FIFOs and
merge buffers. Global placement places a group over the bounding box of its
region and counts every placement blockage of the die against each region,
so fences shaped around the partitions put cells over them, and
rectangular fences in the channels left the cells shared between fences
only the strips: the placed WNS was -1,303 to -1,495 ps. They were dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Partition, die
     - Setting
     - WNS, TNS at SS (ps)
     - Global route overflow
   * - top_place_3a
     - 74.736, 411.264
     - channels closed beyond 30 um
     - -104.1, -2,490
     - not finished in 32 min
   * - top_place_3b
     - 74.736, 411.264
     - channels to 100 um, margins closed
     - +13.9, 0
     - 40,887 (10 rounds)
   * - top_place_3c
     - 74.736, 411.264
     - fences in the channels
     - -1,495.3, -577,413
     - not run
   * - top_place_3d
     - 74.736, 411.264
     - 3b with chains along the channels, layer derates
     - +38.5, 0
     - 23,096 (10 rounds)
   * - top_place_3, first run
     - 78.192 routed, 425.088
     - as 3d
     - +14.3, 0
     - 15,915 (30 rounds)
   * - top_place_3
     - 78.192 routed, 425.088
     - as 3d, scan_en bound to pclk of its own
     - -48.3, -183
     - not run again
   * - top_place_4 (earlier)
     - 78.192 routed, 425.088
     - channels closed beyond 30 um
     - -172.4, -5,532
     - not run

The first run of top_place_3 had 37,692 cells (6,414 um²; SLVT 2.5%) and
hold WNS -0.5 ps at FF with ideal clocks, and passed ``make -f flow/flow.mk
top-check top-check-cases``: the placed checks in all three modes, the
floorplan check, and each of the four faulty cases caught. The clock tree
run then showed that scan_en's paths into the pclk registers took the
one-core-cycle crossing bound, counted from the mean clock arrival, so the
functional SDC now gives them one pclk period of their own. That change
alone reran the flow from synthesis, and the timing-driven placement came
out at -48.3 ps (TNS -183 ps, 8 endpoints, 37,825 cells, 6,431 um²), again
in merge stage 1, between its lower wedge buffer's read pointer and its
output entries::

    Startpoint: g_merge[1].u_merge_stage.g_buffer[1].u_buffer.read_ptr[1]$_SDFFE_PP0P_
    Endpoint: g_merge[1].u_merge_stage.u_out.g_entry[1].entry_q[42]$_DFF_P_
                                -48.34   slack (VIOLATED)

So the placed slack of these settings moves by about 60 ps between runs.
The database in build/flow/clu_top is that second run; the checks were run
on the first one.

What is still open
------------------

The global route of the first run of top_place_3, after 30 rounds in 27
minutes, still overflows (15,915 in all). 139 nets keep 9,870 gcells of horizontal route
over partitions, where the capacity is zero, and the spine overflows by 234.
The spine is full: the nets that must cross a column already use its
horizontal tracks, so the router pushes the rest over the partitions. More
horizontal room is needed rather than a better placement, for example M6
tracks over the partitions if the partition routes its signals on M2 to M5
and its abstract shows its real M6 shapes. The detailed router may route
these segments on M7 against its preferred direction, which has not been
tried.
