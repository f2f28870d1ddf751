Hold buffers of release 1.0 by class
====================================

The hold-buffer report (``make -f flow/checks.mk hold-report``) ran on the
tree-stage databases of release 1.0 rebuilt from an empty build folder
(base_wedge_cts_1 at eight threads, byte for byte the same database twice,
and base_top_cts_1 at four threads on partition views written from that
tree stage, so the top's figures are estimates). Each chain of hold
buffers is classed by the worst min-delay path through its last buffer, at
FF on the level's flow SDC (scan_en free, as repair saw it) with
placement-estimated wires. Launch is the early clock arrival at the
launching pin, capture the late arrival at the capturing pin, both in ps.
The last column takes the hold buffers' own cell delay off the path, an
estimate of what repair started from.

Partition (clu_wedge, 4_cts.odb of base_wedge_cts_1)::

   Chains by the worst min-delay path through their last buffer (clock arrivals and slack in ps)
   Launch is the early clock arrival at the launching clock pin (at a port, the port's arrival on the path), capture the late arrival at the capturing clock pin.
   class                           chains  buffers  launch mean  launch min  launch max  capture mean  capture min  capture max  capture-launch mean  worst slack  mean slack  worst slack without hold buffers
   ------------------------------  ------  -------  -----------  ----------  ----------  ------------  -----------  -----------  -------------------  -----------  ----------  --------------------------------
   scan shift, same leaf                0        0
   scan shift, same gate group        169      169        185.0       164.7       207.8         214.4        193.3        237.7                 29.4         11.9        20.8                              -2.4
   scan shift, across gate groups    1062     2820        184.7       161.1       211.8         226.0        201.0        243.2                 41.3          7.2        17.7                             -60.0
   functional, same group               2        2        184.8       164.9       204.7         218.2        198.7        237.7                 33.4         20.6        20.9                               6.8
   functional, across groups          481      581        182.2       166.1       203.8         228.2        220.1        239.0                 46.1         10.1        19.3                             -35.3
   SRAM input                         923     1704        176.4       161.2       207.1         236.4        223.1        247.7                 60.0          9.7        18.8                             -94.3
   port input                         183      493        190.1       190.1       190.1         235.5        231.1        237.9                 45.4         11.2        23.2                             -58.2
   port output                          0        0
   total                             2820     5769        181.9       161.1       211.8         229.7        193.3        247.7                 47.8          7.2        18.9                             -94.3

Top (clu_top, 4_cts.odb of base_top_cts_1)::

   Chains by the worst min-delay path through their last buffer (clock arrivals and slack in ps)
   Launch is the early clock arrival at the launching clock pin (at a port, the port's arrival on the path), capture the late arrival at the capturing clock pin.
   class                           chains  buffers  launch mean  launch min  launch max  capture mean  capture min  capture max  capture-launch mean  worst slack  mean slack  worst slack without hold buffers
   ------------------------------  ------  -------  -----------  ----------  ----------  ------------  -----------  -----------  -------------------  -----------  ----------  --------------------------------
   scan shift, same leaf                0        0
   scan shift, same gate group        683      864        525.3       106.9       600.6         606.5        126.6        687.1                 81.2         10.2        19.4                             -99.5
   scan shift, across gate groups      91      166        525.9       505.8       538.4         605.6        578.9        619.0                 79.7         10.1        16.4                             -43.8
   functional, same group              69      105        525.6       496.8       560.0         620.1        594.9        686.0                 94.4         11.3        18.0                             -65.3
   functional, across groups          497      511        529.5       496.9       540.6         634.1        591.0        688.5                104.6         10.2        29.0                             -50.0
   port input                         210      835        523.0       523.0       523.0         599.2        579.4        621.2                 76.2         11.9        20.7                             -94.5
   port output                          0        0
   total                             1550     2481        526.4       106.9       600.6         614.9        126.6        688.5                 88.5         10.1        22.4                             -99.5
   

Cells by function:

.. list-table::
   :header-rows: 1

   * - Group
     - Partition
     - Top
   * - Logic
     - 31,454
     - 26,161
   * - Flops
     - 5,917
     - 10,992
   * - Clock gates
     - 31
     - 196
   * - Clock tree
     - 1,130
     - 4,343
   * - Hold buffers
     - 5,769 (12.3%)
     - 2,481 (4.2%)
   * - Taps and end caps
     - 2,198
     - 14,667
   * - Clamps
     - 0
     - 576
   * - Ties
     - 494
     - 8
   * - Macros
     - 11
     - 8
   * - Total
     - 47,004
     - 59,432

In the partition, 1,231 of the 2,820 chains are scan shift and none of
them joins two flops on one leaf: the stitch after placement orders flops
by place alone, so nearly every link crosses between clock gates, whose
trees share only the clock port with the free registers' tree. The SRAM
class (923 chains, 1,704 buffers) comes from skew and the macros' own
50 ps hold constraint: the SRAM clock pins hang on the tree builder's macro
tree, which reached them about 60 ps after the registers that drive them.
The derate (0.8 early on the SRAM cells) scales the macros' delays, not
their hold constraint. At the top, the chains within one gate group come
from the tree below the cut leaves (a buffer 118 ps behind its parent on a
long net), and the port-input chains from input registers clocked about
45 ps after the register that the input delays reference.

Power by group was not measured here: no workload activity exists for a
tree-stage database. The report fails when asked for power without one.
The report fails as it must on a copy of the partition's database in which
the last hold buffer of one chain drives nothing (``hold-report-case``:
"HOLD REPORT FAIL: 1 chain ends without a sink").
