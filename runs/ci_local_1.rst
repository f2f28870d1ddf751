CI on a clean checkout, 12-seed partition placed
================================================

``.ci/run`` ran on a fresh clone at commit b5496ed with an empty build folder
and HOME, while other runs shared the machine. It passed in 14 min 14 s
(50 min of CPU). Its flow part took the 12-seed partition through synthesis,
floorplan and placement on the resized floorplan, wrote the partition's views
for each corner in a session of its own, and synthesized the top against
them.

Two earlier attempts failed on the clean checkout and decided the CI's shape.
The top's synthesis found no partition Liberty, so the partition is now
placed and its views written first. Under ``make -j`` the stock floorplan
rules asked for ``2_1_floorplan.sdc`` before the floorplan step wrote it, so
the flow runs without the job server. A third attempt showed what the old
floorplan did to the smaller RTL::

    CHECK FAIL: starting utilization 49.1%, not 54% +- 1

The partition was resized from 82.08 to 74.736 um wide (see the
specification, Sizes as built), and the checks read the legalized placement,
because unlegalized cells overlap the macro keep-outs at global placement.

From the passing run::

    starting utilization 53.9%
    SLVT 3920 of 32552 cells (12.0%)
    chain 0: 1479 flops ... chain 3: 1480 flops
    FLOORPLAN CHECK PASS: 3_place.odb
    CHECK PASS: 3_place.odb with clu_wedge.sdc
    PASS  mutants      2 of 2 items passed, 427 s

The placed partition, read afterwards with the flow's placed-timing report
on the same database (SS, placement parasitics, ideal clock, 5% OCV, SRAM
derates, scan flops)::

    setup WNS slow -45.1 ps
    setup TNS -2312.2 ps
    hold WNS -15.0 ps
    setup violators 142

.. list-table::
   :header-rows: 1

   * - Figure
     - wedge_place_2 (16 seeds, 82.08 um)
     - ci_local_1 (12 seeds, 74.736 um)
   * - Cells after synthesis
     - 38,568
     - 31,159
   * - Cells placed (no macros or taps)
     - 40,300
     - 32,552
   * - Setup WNS / TNS at SS (ps)
     - -35.4 / -779
     - -45.1 / -2,312
   * - Hold WNS at FF before the tree (ps)
     - -15.3
     - -15.0
   * - SLVT share
     - 14.4%
     - 12.0%

The top synthesized to 38,065 cells in this run, with the partitions as
views. Not read in this run: the path list behind the partition's WNS, and
the top's placement, which needs the top flow on the resized partitions.
