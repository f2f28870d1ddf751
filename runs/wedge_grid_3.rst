Partition SRAM vias legal without the SRAMs' layout
===================================================

Sign-off of the top (top_final_5c) failed DRC on 2,636 markers of M4.W.3
and 150 of M4.S.2, all inside the partitions. The top reads the
partitions' GDS, in which the kit's SRAMs have no layout, so whatever the
partition's grid puts on their supply pins stands alone there. Two probes
of the top database traced the markers to the partition's SRAM grid::

   M4.W.3 at (285.57, 262.46) in u_wedge6 -> partition (0.68, 29.18)
     VSS via VIA45_1_7_58_58 480 29136 884 29232 on fakeram_256x64 (MY)
   M4.S.2 at (174.41, 166.00) in u_wedge3 -> partition (69.42, 55.41)
     VSS via VIA45_1_7_58_58 69438 55344 69842 55440 on fakeregfile_128x64

The SRAMs' supply pins are M4 bars 0.096 um tall. Each M4-M5 via that
pdngen puts on a bar has an M4 enclosure of the bar's full height (0.404 x
0.096 um for VIA45_1_7), and 0.096 um is four times the M4 width, an even
multiple that M4.W.3 forbids. At the pin side the enclosure starts 0.048 um
before the bar (69.438 against 69.486 um for the register file above), which
brings it within 0.036 um of the router's wires to the SRAM's pins.

Fix
---

``flow/scripts/wedge_sram_vias.tcl`` runs after pdngen (``POST_PDN_TCL``).
It finds every M4-M5 via whose centre lies on a macro supply bar of its own
net and replaces it by a via of the same origin whose M4 enclosure is
0.072 um tall, from the bar's lower edge, and stays 0.096 um inside the
bar's ends. The cuts keep their places (0.012 um of enclosure above them,
0.036 um below), and a cut that no longer lies 0.011 um inside the new
enclosure is dropped. It stops with an error if a via's enclosure is not the
bar's height or if no via is found. On the release run's floorplan::

   [INFO FLW-0306] 6223 M4-M5 vias over the SRAMs' supply bars replaced by 3 legal shapes; 1022 cuts at the bars' ends dropped

The first release run stopped in the PDN step, because the flow sources its
hooks inside a procedure and the script's two settings were not global
(311f1a8 fixed it).

Check on a routed copy
----------------------

Before the partition was rebuilt, the script was applied to the routed
database of signoff_run_1 (``clu_wedge_eco3``), which was then finished and
streamed with the flow's ``do-finish do-gds``. Two windows around SRAMs,
(60, 40)-(78, 62) um with a register file and (0, 20)-(20, 40) um with a
buffer SRAM at the partition's edge, were cut from each GDS with KLayout and
run through the kit's deck. Counts of the M4 rules that sign-off judges:

.. list-table::
   :header-rows: 1

   * - Window
     - M4.W.3 before
     - M4.W.3 after
     - M4.S.2 before
     - M4.S.2 after
   * - register file
     - 2
     - 0
     - 28
     - 0
   * - buffer SRAM
     - 2
     - 0
     - 0
     - 0

The deck counts a marker per edge group, so its counts are not those of
sign-off. The other rules in the windows (M4.S.5, M5.W.2, V4.M5.AUX.2 and
others) are those that stock blocks break, or come from shapes that the
window's edge cut; one M4.W.1 and one V4.M4.EN.1 lie on vias cut by the
window's edge. This was a probe of two windows, not a sign-off. The release
run's top sign-off judges the rebuilt partition's GDS.

The script changes the partition from its floorplan on, so the partition
and the top were rebuilt in the release run (signoff_run_2).
