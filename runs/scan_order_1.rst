Scan chains stitched again after the clock tree
===============================================

In release 1.0 the partition's chains were stitched once, after global
placement, by place alone in four vertical strips. After the tree, nearly
every link joined two clock groups, and with 5% OCV on the clock path that
two groups do not share, a link between groups misses hold even at zero
nominal skew. At the tree stage 1,311 chains of hold buffers ended at a scan
input.

``wedge_scan_order.tcl`` (sourced from ``post_cts.tcl`` after the clock
balance) stitches the partition's chains again from the arrivals of the
built tree. Each chain takes whole leaves within one of four horizontal
bands. Leaves follow one another from the latest clock at FF to the
earliest, and the next leaf must arrive within 5 ps of the latest one left;
among those the order prefers the same clock group and then the nearest
leaf, and inside a leaf each flop takes the nearest one left. The 5 ps
tolerance comes from SDFHx1 at FF: clock to QN is about 28.5 ps with the
early derate, SI needs about 5 ps of hold, and after the 8 ps uncertainty a
link with no skew keeps about 15 ps, of which the 10 ps repair margin takes
10. A link's skew is the capturing flop's late arrival less the launching
flop's early arrival, less the credit for their shared clock path. The
top's grouped stitch (``top_scan_stitch.tcl``) orders each group's run in
its walk the same way. Common procedures are in ``scan_links.tcl``; the
stitch after placement gives the same connections as before.

Partition, tree stage from 1.0's placement, hold-only repair at the 10 ps
margin (four threads):

.. list-table::
   :header-rows: 1

   * - Tree and order
     - Hold buffers
     - Chains ending at SI
     - SI links below 0 ps before repair
     - Scan wire (HPWL of SI nets, um)
   * - 1.0 tree, 1.0 order
     - 5,690
     - 1,311
     - 749
     - 32,644
   * - 1.0 tree, new order
     - 3,329
     - 28
     - 2
     - 38,394
   * - balanced tree, 1.0 order
     - 2,881
     - 1,844
     - 617
     - 32,650
   * - balanced tree, new order
     - 591
     - 38
     - 2
     - 38,292

Chains stay at 1,479, 1,479, 1,479 and 1,480 flops. Crossings between clock
groups are 6 to 17 per chain, against 357 to 520 in 1.0. The flop-to-flop
links grew from 8,456 to 13,689 um, with the longest at 118 um. The scan_in
link of each chain now reaches the latest leaf and still needs a few
buffers. ``tb/scan_chains.tcl`` traces all four chains (5,917 flops) on the
new order, the floorplan check passes, and ``make -f tb/sim.mk scan-wedge``
gives SCAN PASS on a tree-stage database.

Each chain now ends in its last leaf, up to 216 um from the partition's
scan_out pin, so the partition views' clock to scan_out arcs grew from 477
to 545 ps to 487 to 777 ps at SS. The top's flow timed scan_out in one core
cycle while scan_en is free, and its tree stage came out at -234 ps of
setup on scan_out[3] (top_dev_1). Sign-off never times scan_out in one core
cycle (its functional modes false-path it, its shift mode runs at 10 ns),
so the top's flow SDC now gives the clk chains' scan_out ports ten cycles,
as it already did for scan_en.

On a copy of 1.0's top tree stage stitched again and repaired as
``top_post_cts.tcl`` repairs, SI links below 0 ps fell from 190 to 70 and the
hold buffers from 1,038 to 372, for 12% more scan wire (77,923 to
87,622 um). About 180 of the 271 links left under the margin join two clock
groups, where the top's 580 ps tree carries about 30 ps of derate on the
unshared path. The top's new order has not run inside a full tree stage of
its own.

In shift mode OpenSTA passes no clock through a gate whose enable is held,
so the flow's shift timing covers only about 1,960 of the 5,917 SI links;
sign-off times all of them.
