Top clock tree below the trunk
==============================

Trials of the top's tree stage at four threads from 1.0's placement (the
placement of base_top_cts_1, partition views from the partition's tree
stage, the scan order of 1.0), hold repair at the 10 ps margin. Figures at
FF on placement-estimated wires, with the SDC read after the parasitics, as
the flow and sign-off read it. Hold-buffer counts are the ``hold*`` cells in
each database: the repair's own RSZ-0032 line counts one pass only.

Causes
------

- The leaf cut of 1.0 moves each leaf buffer to its square's centroid and
  hangs it on the old parent net, which then spans far. In the tree of
  ``clock_leaf1_net_regs`` one split leaf came 118 ps after its parent at FF,
  and the FIFO output registers of column 1 about 85 ps after the latest
  leaf's group mean. This is the 90 um net that release 1.0 listed.
- Groups are balanced by their mean at the two corners, and a delay stage
  runs 1.7 to 1.9 times slower at SS than at FF for every size and
  threshold voltage, while groups differ in how much of their offset is
  wire. Across groups, SS minus twice FF spans about 165 ps, which no count
  of delay stages removes.
- The worst input hold (-80.9 ps on ``u_input_stage.cell_data``) is about
  56 ps of early and late derate between the input budget's reference
  register and the input register (an input delay gets no credit for
  shared clock path), 8 ps of uncertainty and 3.6 ps of hold time, less the
  11 ps input buffer.

Changes
-------

``top_post_cts.tcl``: after the leaf cut, a clock net below the trunk with
more than 20 ps of wire at FF gets its loads regrouped behind BUFx12s at
their centroids (27 nets, 185 buffers); a leaf more than 15 ps late against
its group at FF is hung higher up its own path, by the buffer delay that it
skips at both corners (20 leaves); a port leaf or register moves only when
it lies outside 40 ps early or 30 ps late of the mean, and may lose a stage.
``top_clock_trunk.tcl``: the 225 registers that an input register of the
same column feeds through D join that column's port leaf, which took the
input stage to router misses from 117 to 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - T0 (1.0 scripts)
     - T13 (cd54fb3)
   * - Hold endpoints
     - 1,269
     - 1,197
   * - Hold buffers
     - 2,481
     - 2,111
   * - Scan inputs missing hold before repair
     - 191
     - 157
   * - Setup WNS after repair
     - +2.00 ps
     - +3.82 ps
   * - Group spread SS / FF
     - 116 / 37 ps
     - 104 / 35 ps
   * - Leaf spread SS / FF
     - 185 / 123 ps
     - 143 / 94 ps
   * - Port registers from the mean, SS
     - -17.0 to +46.1 ps
     - -39.1 to +27.1 ps
   * - Port registers from the mean, FF
     - -17.7 to +7.2 ps
     - -24.9 to +11.3 ps
   * - Clock slew at registers, TT
     - 21.5 ps
     - 20.1 ps
   * - Clock cells
     - 3,700
     - 3,909

Tried and dropped: delay stages on every leaf (993 stages, more cells than
the hold buffers they saved, T1), resized leaf buffers (TT clock slew to
36.8 ps, T1), group counts weighted toward FF (SS spread 149 ps, T3),
``-num_static_layers 2`` (1,603 endpoints, T5). A port skew plan with the
input registers early was worked out from measured slacks and not run: the
input stage feeds the router, whose paths already miss hold by up to 20 ps,
so moving the input registers 30 ps early would gain about 2,900 ps of
hold deficit at the ports and lose about 4,100 ps downstream.

Left: the latest leaves (+56 to +61 ps at FF) hang on column 1's free tree,
whose level nets still carry 55 to 62 ps of wire to registers up to 130 um
from the spine. About 9,000 ps of hold deficit sits on the 96 cell_data
inputs whatever the tree does. These trials used the scan order of 1.0;
top_dev_2 runs the committed scripts together.
