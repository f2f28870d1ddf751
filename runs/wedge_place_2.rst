Partition placement with scan flops
===================================

The partition (RTL at 7e8959d, 38,568 cells after synthesis) was taken
through placement on the 82.08 x 216.0 um floorplan: macros by script,
taps, grid, scan swap after the floorplan, four chains stitched after global
placement, then ORFS resizing and detailed placement. Timing is read at SS
with placement parasitics, ideal clocks, 5% OCV, the SRAM derates and
28 ps of setup uncertainty. No repair_timing ran at this stage.

Cause and fix
-------------

In the first run every one of the 50 worst paths started at ``scan_en``,
whose 55% input budget was followed by a buffer tree to 6,250 SE pins and
35 clock-gate test enables::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_assign.event_unassigned[8]$_SDFFE_PP0P_
                                    -74.12   slack (VIOLATED)

``scan_en`` stays free in the flow SDC so that the scan paths get timed and
repaired, but it only changes between shift and capture, with the clock at
the 10 ns shift period. The functional SDC now gives the paths from
``scan_en`` ten core cycles (``set_multicycle_path -setup 10``, hold kept on
the launch edge); the shift mode times them at 10 ns. The same rule went
into the top's SDC.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Violators
     - Hold WNS, FF (ps)
   * - wedge_place_1, scan_en at the core clock
     - -74.1
     - -9,523
     - 636
     - -13.2
   * - wedge_place_2, scan_en multicycle
     - -35.4
     - -779
     - 76
     - -15.3

Hold is not repaired before the clock tree, so the hold figure only shows
that nothing is far off.

Remaining paths
---------------

The worst path is the accumulate loop, from the forward select through the
add into the write data, 25 cells deep, with the select fanning out to 44
loads through three buffers::

    Startpoint: u_assign.u_accumulate.add_forward[1]$_DFF_P_
    Endpoint: u_assign.u_accumulate.write_data[143]$_DFF_P_
       110.38  104.90  104.90 v ...add_forward[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        74.10   58.48  291.55 ^ place10231/Y (BUFx3_ASAP7_75t_L)
                       925.24   data arrival time
                       -35.43   slack (VIOLATED)

The other violators are the first stage of the minimum tree
(``u_assign.u_min_tree.group_distance``, up to -35 ps) and the distance
units (``u_assign.g_seed[*].u_distance.distance``). All lie within the
-47 ps target before any timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement (no macros, taps)
     - 40,300
   * - Cell area (um2)
     - 5,771
   * - Vt share: LVT, RVT, SLVT
     - 28.0%, 57.6%, 14.4%
   * - Starting utilization (after taps, before repair)
     - 53.9%
   * - Global placement, overflowed routing tiles (estimate)
     - 1.84%
   * - Scan chains
     - 1,562, 1,563, 1,562 and 1,563 flops

The placement picture is ``wedge_place.png``. The logic fills the middle and
the north-east, and the corner north of the cell buffers stays nearly empty
at a placement density of 0.62.

Not checked in this run: global routing, the clock tree and hold repair.
``signoff run --early`` passed lock, placement (taps), exceptions and
constrained; its sdc check failed only because the partition's configuration
gives no ``[[timing.port]]`` entry for the budgets.
