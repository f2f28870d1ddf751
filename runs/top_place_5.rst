Top placement on the final partition views
==========================================

The top (commit 2aa6c85) was synthesized and placed against the views of
the partition's hold-ECO database (wedge_eco_1), each corner written in a
session of its own. The settings are those of top_place_3: channels open to
cells up to 100 um from the spine, the north and south margins closed, scan
chains stitched along the channels and the spine. Two things are new:

- The partition's abstract closes M1 to M5 whole but gives M6 its real
  shapes (the straps and 1,647 um of signal wire), so the top can run
  horizontal M6 between the partition's straps. Over a partition the top
  had only M7, which runs north-south.
- The 576 nets from partition outputs to their clamps are marked
  do-not-touch before placement, so repair puts no always-on buffer between
  a partition pin and its clamp.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (no partitions, no taps)
     - 37,598
   * - Cell area
     - 6,405 um²
   * - Setup WNS, TNS at SS
     - +39.6 ps, 0 ps
   * - Hold WNS at FF
     - -0.5 ps
   * - SLVT, LVT, RVT
     - 2.5%, 35.1%, 62.4%
   * - Global-route overflow, 30 rounds (``make -f flow/flow.mk top-congestion``)
     - 701 (M7 426, M6 170, M4 71, M5 13, M3 0)
   * - Global-route wire length
     - 486,402 um

With the closed abstract (top_place_3) the same estimate left 15,915
overflows, 9,870 of them over the partitions, where 139 nets had no
horizontal track. Usage is 11.0% on M3, 8.5% on M4, 7.3% on M5, 5.1% on M6
and 0.3% on M7; the largest remaining overflows lie in the spine between
columns 1 and 2 and at x = 289 um, where the FIFO data and the clamp
inputs of wedges 2 to 5 meet.

Figures from ``report_placed.tcl`` (ideal clocks, placement parasitics) and
``top_route_estimate.tcl``, run on ``results/3_place.odb``. The placement
picture is ``runs/top_place.png``.
