Flow checks on faulty inputs
============================

Each check of ``check_placed.tcl`` and ``check_floorplan.py`` was run once on
an input that breaks it. The faulty databases are made from a placed
database by ``tests/cases/flow_bad_partition.tcl`` and
``tests/cases/flow_bad_top.tcl``, one fault a case, and the faulty
constraints are ``tests/cases/flow_sdc_unmatched.sdc`` and
``tests/cases/flow_sdc_unconstrained.sdc``. ``make -f flow/flow.mk
wedge-check-cases top-check-cases`` builds the cases and requires each
check to fail with its own message. The inputs were the 16-seed partition
of wedge_place_2 and the top of top_place_2.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Message
   * - record macro past the core's east edge
     - placed
     - macro ... lies outside the core
   * - histogram macro on its neighbour
     - placed
     - macros ... overlap
   * - cell buffer 1 nm off the site grid
     - placed
     - macro ... is off the site grid
   * - record macro turned R90
     - placed, floorplan
     - macro ... is rotated; ... not R0 on the south edge
   * - one cell's VDD pin disconnected
     - placed
     - supply pin ... is unconnected
   * - name that matches nothing in the SDC
     - placed
     - SDC: ... not found
   * - SDC without output delays
     - placed
     - check_setup: unconstrained endpoints
   * - cell in a cell buffer's halo
     - floorplan
     - ... lies in a macro keep-out
   * - clu_valid on the west edge, M4
     - floorplan
     - pin ... not M5 on the south edge
   * - one scan flop replaced by DFFHQNx1
     - floorplan
     - ... is a DFFHQNx1_ASAP7_75t_L, not a scan flop
   * - 4,000 cells taken off the floorplan database
     - floorplan
     - starting utilization ..., not 54% +- 1
   * - MAX_ROUTING_LAYER set to M7 for the partition
     - floorplan
     - MAX_ROUTING_LAYER is M7, not M6
   * - two cells in five moved to SLVT
     - floorplan
     - SLVT share ...%, above 32%
   * - scan_out[0] taken off the end of chain 0
     - floorplan
     - chain 0 does not end on scan_out[0]
   * - lower-row partition left at R0
     - floorplan (top)
     - lower partition u_wedge1 is R0, not MX
   * - PLL keep-out without its blockages
     - floorplan (top)
     - no placement blockage over the PLL keep-out
   * - clk moved to the west edge
     - floorplan (top)
     - clk is not on the east edge
   * - second column moved 2 um east
     - floorplan (top)
     - channel of 13.66 um between ...

All eighteen were caught. The clean databases pass every check, and
``signoff run --early`` passed the top's placed database in all three modes
(lock, placement, exceptions, constrained and sdc).

Not covered by a case: the chain-fork message and the spine width at the
top, whose code paths ran only on passing inputs.
