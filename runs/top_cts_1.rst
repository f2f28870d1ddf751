Top clock tree with its own trunk and column taps
=================================================

The clock tree of top_place_3 was built as the specification's clocking
section plans it (``top_clock_trunk.tcl``, before the tree builder, and
``top_post_cts.tcl``, after it). Seven BUFx24 cells and five BUFx16f taps
form the trunk, and the tree builder's wire repair added two BUFx12f on its
two longest segments: from a root beside the ``clk`` pin on the east edge, below the
PLL keep-out, down the east strip to the spine, along the spine to the
midpoint between columns 1 and 2, then to one branch point between columns
0 and 1 and one between 2 and 3, and to one tap per column under the
partitions' clock pins. A sixth branch of the same depth leaves the spine's
east end for the east strip. Each tap drives the two partitions' clock
gates directly, and a leaf root (BUFx12f) for the top's registers of its
column, the west strip on column 0. The tree builder (``-clk_nets``) builds
only the five leaves and pclk. The partition views are those of the routed
partition (wedge_route_2), so the partition's insertion delay is real.

Balance
-------

The partition view gives a clock tree path of 234 to 370 ps at SS, 302 ps
midway, which the flow reads from the view. After the tree is built, delay
stages (BUFx4f, about 10 ps each at SS) go ahead of each leaf root until
its registers' mean arrival is within 10 ps of its partitions' clock pins
plus 302 ps, and ahead of the branch that the tree builder makes for the
registers that no clock gate drives, until these meet the gated registers
of their leaf. Four rounds sufficed::

    round 3, clock_leaf0: registers 677 ps, target 675 ps
    round 3, clock_leaf3: registers 667 ps, target 673 ps
    round 3, clock_leaf_east: registers 674 ps, target 674 ps
    round 3, clock_leaf0_regs: registers 675 ps, target 677 ps
    round 3, clock_leaf_east_regs: registers 669 ps, target 674 ps

The top's 196 clock gates were moved from ICGx1 to ICGx5 and drive their
registers without a tree of their own. With a tree behind each gate (first
try), every gated net was built alone and not balanced against its leaf,
and the gated registers spread over 400 ps at SS (544 to 941 ps).

.. list-table:: Clock arrival after the tree, placement parasitics
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Partition clock pins (u_wedge0, 3, 6)
     - 372 to 373 ps
     - 254 to 256 ps
   * - Partition pins plus the view's insertion delay
     - 674 ps
     -
   * - Mean of the top's 10,851 registers
     - 678 ps
     - 439 ps
   * - Range of the top's registers
     - 566 to 782 ps
     - 373 to 549 ps
   * - Input and output stage registers (165)
     - 660 to 694 ps
     - 417 to 460 ps

Timing repair ran after the SDC was read again with the tree marked built
(SKIP_CTS_REPAIR_TIMING = 1, the SDC's path in TOP_CLOCK_SDC). Setup then
met at SS (+0.86 ps) and hold was left at -150.8 ps at FF on 688 endpoints,
after 14,063 hold buffers (52,355 cells in all). The worst hold paths are
scan links between a register of column 3's FIFO on tap 3 and one on tap 2
whose clock gate, with a repair buffer on its net, is 84 ps slower than
its neighbors'. The registers behind one gate spread over 175 ps at FF,
because the gates' delays run from 33 to 155 ps with their loads; the
resizer needed more than its default fifth of the instances as buffers, so
the flow allows half.

Misses and open points
----------------------

- Hold at FF is -150.8 ps on 688 endpoints after the tree; the global
  route stage repairs again.
- The spread of the gated registers (175 ps at FF) is the cause of most
  hold buffers. Ordering each chain through the registers of one gate at a
  time, or splitting the widest gate nets, would cut it; neither is done.
- Only the input and output stage registers were measured against the
  30 ps window; the APB registers (pclk) and the scan chains' end
  registers were not, and sign-off's clocks check has not been run.
- Arrivals are from placement parasitics with the clock wire at M5's
  resistance.
