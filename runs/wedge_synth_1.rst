First synthesis of clu_wedge
============================

The partition was synthesized at full size (``NUM_SEEDS`` = 16) from the RTL
at commit 7e8959d, with the flow settings of ``flow/clu_wedge/config.mk``:
slow corner, LVT RVT SLVT, empty adder map, ``-noabc`` and the ABC speed
script. The count decides ``NUM_SEEDS``, so it is recorded before any layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Synthesized
   * - Cells (11 macros included)
     - 24,000
     - 38,568
   * - Flip-flops (DFFHQNx1, LVT)
     -
     - 6,250
   * - Clock gates (ICGx1)
     -
     - 35
   * - Standard-cell area, LEF (um2)
     -
     - 5,174
   * - Scan swap to SDFH (um2)
     -
     - +456
   * - Macro area, LEF (um2)
     - 3,639
     - 3,639

From ``reports/synth_stat.txt``::

    38568  8668.19 cells
     6250   1822.5   DFFHQNx1_ASAP7_75t_L
       35    9.185   ICGx1_ASAP7_75t_R

The netlist is flat, so we split the logic by unit in a separate Yosys run
that keeps the hierarchy and maps to generic gates. The shares are of about
38,700 generic gates:

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic gates
     - Share
   * - ``clu_seed_finder`` (2,270 flops)
     - 11,290
     - 29%
   * - ``clu_distance``, 16 units
     - 10,660
     - 28%
   * - ``clu_accumulate``
     - 6,330
     - 16%
   * - ``clu_readout``
     - 2,810
     - 7%
   * - ``clu_assign`` (own logic)
     - 2,210
     - 6%
   * - ``clu_min_tree``
     - 1,790
     - 5%
   * - the rest (fill, banks, input, output, records)
     - 3,600
     - 9%

Going from 16 to 12 seeds removes four distance units and a quarter of the
minimum tree, about 3,100 generic gates or 8% of the partition. The seed
finder is the largest unit.

At 54% utilization this netlist needs a core of about 17,400 um2 (standard
cells after the scan swap, macros and taps), against 12,950 um2 for the
planned 70 x 185 um. Kept at the planned aspect ratio, the partition becomes
82.08 x 216.0 um, and the die about 441 x 455 um.

Not checked here: timing, which is judged at placement.
