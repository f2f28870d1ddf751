Top clock tree balanced group by group
======================================

The clock tree of top_place_5 (commit 2aa6c85, ``top_clock_trunk.tcl``
before the tree builder, ``top_post_cts.tcl`` after it). The trunk is that
of top_cts_1. What changed is below the taps:

- The tree builder now builds a tree under each of the top's 188 clock
  gates as well as on the five leaves (194 nets with pclk). In top_cts_1 an
  ICGx5 drove each gate's registers directly, and the registers behind one
  gate spread over 175 ps at FF.
- The balancing aims every group at one target for the whole die: the
  latest of the columns' partition clock pins plus the view's insertion
  delay (300 ps at SS) and of the groups' mean arrivals. A group is the
  registers behind one clock gate, or a leaf's registers that no gate
  drives. Each leaf moves as a whole by delay buffers (BUFx4f) ahead of its
  root until its latest group meets the target, and each group still early
  gets buffers ahead of its own gate or branch root. Each column's partition
  clock gates get buffers up to the target.

From the stage's log::

    [INFO FLW-0073] clock target 752 ps at SS
    [INFO FLW-0071] round 0: 197 groups and columns, -375 to 0 ps from target, 160 changed
    [INFO FLW-0071] round 1: 197 groups and columns, -39 to 5 ps from target, 116 changed
    [INFO FLW-0071] round 2: 197 groups and columns, -11 to 7 ps from target, 15 changed
    [INFO FLW-0071] round 4: 197 groups and columns, -9 to 7 ps from target, 0 changed

Timing repair then ran with the SDC read again with the tree built:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS
     - +0.63 ps
   * - Hold WNS at FF after repair
     - -37.05 ps
   * - Hold endpoints failing before repair
     - 9,140
   * - Hold buffers inserted
     - 13,527
   * - Stage time, 8 threads
     - 384 s

Why hold fails at FF
--------------------

The groups are balanced at SS only, and the delay that balances them is of
two kinds. Delay buffers take about 18 ps each at SS and 9 ps at FF, while a
long clock wire keeps most of its delay at FF. The worst path (a scan link
inside column 3's FIFO 0) shows both::

    launch  ... clock_leaf3_delay0_0..6, clock_leaf3_regs_delay0_0..7 (16 BUFx4f)
            cell_data[13]/CLK            463.5 ps at FF
    capture ... clkbuf_leaf_1_clock_leaf2 (60.4 ps), wire5583 (39.0 ps)
            g_entry[7] gate, entry_q[12]/CLK 578.3 ps at FF
                                         -37.1   slack (VIOLATED)

The capture side also shows a gate of column 3's FIFO hung on column 2's
leaf: the trunk script assigns each sink to the tap nearest its own x, so a
gate placed across the channel from its registers is clocked from the
neighbouring column, through long wires.

Next steps, not yet made: assign each clock gate to the leaf nearest its
registers' centroid, and balance at both corners (or with delay that scales
like the wires it matches), so that hold repair no longer has to cover up
to 115 ps of FF skew on a scan link.
