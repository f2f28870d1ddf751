Top placed and clock tree built again, with the grid's via stacks held to four rows
===================================================================================

The top from floorplan to clock tree on the committed flow with three
changes (run top_place_6 and top_cts_5, 8 threads):

- The grid's M5-to-M8 stacks are held to four rows of cuts
  (``add_pdn_connect ... -max_rows 4`` in ``top_pdn.tcl``). Across a whole
  1.6 um M8 strap the stack's M6 pad was 1.5 um tall, over the 640 nm that
  M6.W.2 allows, and its 32 nm M7 pad left V7's end cuts without
  enclosure (V7.M7.EN.1), the two rules that failed in top_final_2. A
  trial of the grid alone in a 40 x 40 um window at (171, 209) um, checked
  with the kit's own deck, gave 26 M6.W.2 markers with the old stack and
  none with the new one. A measurement of the cuts' enclosure found 54 V7
  cuts short of M7 with the old stack and none with the new one, where each
  end cut has exactly 11 nm. The deck shows V7.M7.EN.1 only where a window
  edge crosses a stack, so the clip alone could not show it. A stack now
  has 4 cuts on each via layer instead of about 20 (about 7 ohm a stack).
- After the chains are stitched again by clock group, ``repair_design``
  runs before timing repair: it buffered 24 nets (52 buffers) that the
  chains made new, among them the 400 um net from a scan input port to a
  partition's scan input that stayed unbuffered in top_route_3.
- Clock cells (clock gates and every cell that drives a clock net) are
  held in place through the stage's legalizations. In top_route_3 the
  legalizer had moved a leaf buffer 80 um from its registers.

Synthesis ran again, since the partition views (wedge_eco_2) are newer
than the last top synthesis.

From the logs::

    3_detailed_place:  worst slack max 33.91
    [INFO FLW-0075] 1741 clock cells from the tree stage
    [INFO FLW-0073] clock target 734 ps at SS, 501 ps at FF
    [INFO FLW-0071] round 4, slow: 197 groups and columns, -9 to 56 ps from target, 4 changed
    [INFO FLW-0071] round 4, fast: 197 groups and columns, -27 to 4 ps from target, 4 changed
    [INFO FLW-0074] 170 scan inputs miss hold before repair
    [INFO RSZ-0038] Inserted 52 buffers in 24 nets.
    [INFO RSZ-0032] Inserted 1651 hold buffers.
    worst slack max -5.24
    worst slack min 9.69

Setup at SS is -5.24 ps and hold at FF +9.69 ps on estimated wires, against
+1.28 and +9.92 ps in top_cts_4. The tree stage took 5 min 32 s.

Repairs on the global route's parasitics (trials, not kept)
-----------------------------------------------------------

Three things were tried in the global route stage on top_cts_4's and this
run's databases and then left out:

- ``set_global_routing_region_adjustment`` on M6 over each partition's 20 um
  next to the spine raised the router's M6 resource from 2.1 to 89.1
  million and its overflow from 2,718 to 3,440. The command did not do
  what it was meant to, so it was dropped.
- ``repair_design`` inside an incremental global route rerouted each
  repaired net as it went: 1,000 of 43,462 nets in over ten minutes, so the
  run was stopped. That is why the post-tree stage now runs
  ``repair_design`` on estimated wires.
- Two rounds of clock balance on the global route's parasitics took hold
  from -244.2 to -131.5 ps and setup from -306.4 to -314.2 ps. The setup
  repair after them stopped on EST-0104 ("inconsistent parasitics state"),
  as in top_route_3's trial.

Scan ports timed in one cycle (placement trials)
------------------------------------------------

Sign-off's functional modes time the scan data ports in one cycle, while
the flow's functional SDC gave them ten, so the flow never saw the
scan-port paths that fail at sign-off (-413.7 ps, top_final_3). With the
ten cycles kept for scan_en alone, the SDC committed from here on, the placement
from a fresh synthesis (top_place_7, 8 threads) reads WNS -74.7 ps and TNS
-272 ps at SS, against +33.9 ps with the old SDC. The worst path runs from
a partition's scan output into its clamp, whose net is kept from repair
(66 fF, 852 ps of slew), and on to the scan_out port.

A second trial (top_place_8) moved each of the 576 clamps next to its
partition pin after global placement. WNS fell to -349.9 ps and TNS to
-5,439 ps. The worst path now starts at the isolation register, whose
enable net reaches every clamp, so that change was not kept. Neither trial
went beyond placement, and the routed runs above used the old SDC.
