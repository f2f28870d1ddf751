Top on the banded partition (top_route_6)
=========================================

The top was built again from synthesis on the views of the partition with
its M6-free spine band (wedge_grid_2, after its hold and slew ECOs, signed
off as signoff_wedge_6), with the RTL of the regulator contract
change (review row S8) and with the flow changes below. Seven threads,
``make -f flow/flow.mk`` targets in ``build/dev7`` and ``build/dev7b`` of
the cache. The partition that ``make signoff`` rebuilt from the checkout in
parallel (release folder, eight threads) came out with a byte-identical
database and identical views, so this top stands on the same partition.

Placement: where the router goes
--------------------------------

top_final_4's setup misses all ran from the input registers in the west
strip to the router's occupancy and capacity counters, and hold buffers sat
on the same paths. The placed databases show why. Left free, the placer
puts the router's registers 80 to 130 um up the channel between columns 2
and 3 (x 190 to 280 um, y 310 to 360 um), about 390 um from the input
registers, and the three bits of one wedge's occupancy counter on leaves of
two columns. We held the router's state registers in the west strip beside
the input registers through global placement (``top_place_anchor.tcl``), so
that its logic stays short and its registered outputs take the long wires
to the spine FIFOs in a cycle of their own.

.. list-table:: Placed databases, ideal clocks, worst slack at SS
   :header-rows: 1

   * - Paths
     - top_place_11, router free
     - top_place_12, router held, drop flags too
     - top_place_13, router held, drop flags free
   * - input registers to router
     - +104.6 ps
     - +208.2 ps
     - +210.7 ps
   * - router to wedge FIFOs
     - +455.7 ps
     - +483.9 ps
     - +493.6 ps
   * - router to anything
     - +116.6 ps
     - +25.9 ps (drop flags to the drop counters)
     - -11.9 ps (drop flags to the drop counters)
   * - anything to router
     - +104.6 ps
     - +35.5 ps (core reset)
     - -78.4 ps (core reset)

The drop flags feed the drop counters in the east strip through an adder,
so they were left free for top_place_13. The worst paths of both held
placements run from the core reset synchronizer through the buffer tree that
placement gave the reset net, which the later repairs rebuild.

The tree
--------

The tree stage of top_place_11 (top_cts_7) stopped in our own script::

    [ERROR FLW-0078] clock net clonenet_1_clock_ports_1_net is driven by clone_1_clock_ports_1 (BUFx12f_ASAP7_75t_L), whose input is unconnected

The tree builder clones the driver of a clock root net whose sinks fall in
separate clusters, and here it left the clone's input unconnected, so the
registers below it had no clock. ``top_post_cts.tcl`` now joins every
unconnected clone input to the net of its original's pin::

    [INFO FLW-0161] clone_1_clock_ports_1/A joined to clknet_leaf_12_clock_leaf1_net, as clock_ports_1/A

top_place_13's tree (top_cts_8) made no clone, and balanced every group to
within -17 to +60 ps of a target of 738 ps at SS and -30 to +9 ps of 515 ps
at FF. The port registers stood at -9 to +37 ps from their mean at SS and
-19 to +11 ps at FF after the trim of 12 registers.

Global route
------------

A port register trim between the first route and the repairs stopped the
stage twice on ``[ERROR EST-0104] inconsistent parasitics state``
(top_route_6a, and 6b with the trimmed nets routed incrementally and the
parasitics estimated again), so the trim moved to the post-route ECO stage,
where the extracted wires are read from SPEF.

.. list-table:: Global route stage, estimated from the routes
   :header-rows: 1

   * - Figure
     - top_route_5, first route
     - top_route_5, after repair
     - top_route_6, first route
     - top_route_6, after repair
   * - setup at SS (endpoints)
     - -353.8 ps (158)
     - -158.9 ps (161)
     - -105.2 ps (71)
     - -54.7 ps (18)
   * - hold at FF (endpoints)
     - -65.5 ps (262)
     - -17.2 ps (2)
     - -19.2 ps (28)
     - -12.3 ps (11)
   * - slew violations
     - 37
     - 35
     - 57
     - 19
   * - overflow
     - 734
     -
     - 207
     - 214
   * - port registers from the mean, SS
     - -80.4 to +52.0 ps
     - -67.4 to +45.7 ps
     - -36.6 to +42.8 ps
     - -31.0 to +66.2 ps

The repair of this stage inserted 19 buffers for slew, resized 22 cells for
setup and inserted 177 hold buffers. The clock mean moved 22 ps earlier at
SS after the second route while the east strip's port leaf kept its
latency, so 72 port registers stood more than 47.05 ps late. The ECO stage
now takes delay stages out of such a leaf's own chain before it trims
single registers (``top_port_trim.tcl``).

Detailed route
--------------

The flow's detailed route (seven threads, 66 minutes, 17 GB at its peak)
started from 20,338 violations after its first round and ended with none
after its thirtieth. The M6 shorts of top_route_5, where channel nets
stepped over the partitions' supply straps near their channel edges, are
gone with the partition's M6-free band. Sign-off's routing and LVS checks
pass on this database (top_final_5a).

Post-route ECO (top_eco_2)
--------------------------

``make -f flow/flow.mk top-eco`` on the routed database, with the
parasitics extracted in sessions of their own::

    [INFO FLW-0110] routed database: setup -30.9 ps (29 endpoints), hold -2.8 ps (3 endpoints), 38 slew and 0 load violations
    [INFO FLW-0122] 0 port registers trimmed, 0 late
    [INFO FLW-0110] after repair_design: setup -30.9 ps (29 endpoints), hold -2.8 ps (3 endpoints), 10 slew and 0 load violations
    [INFO FLW-0110] after setup repair: setup 0.5 ps (0 endpoints), hold -2.8 ps (3 endpoints), 10 slew and 0 load violations
    [INFO FLW-0110] after hold repair: setup 0.5 ps (0 endpoints), hold 10.0 ps (0 endpoints), 10 slew and 0 load violations
    [INFO FLW-0112] 77 new and resized cells to legalize
    [INFO FLW-0114] 156 nets to route again
    [INFO FLW-0120] detailed route after 3 attempts: 469 markers

The repairs worked: measured again on the ECO's extracted wires, setup was
-7.3 ps on 5 endpoints, hold +9.6 ps and 12 pins over the slew limit. The
route did not. Two attempts stopped on scan-enable pins that the ECO had not
touched (DRT-1231), and the third started from 1,879 violations and ended at
its thirtieth round with 469. Both databases were signed off: sign-off's
routing check, which runs the router's checker afresh, and its LVS and DRC
find no more on the ECO's database than on the one before (top_final_5c
against top_final_5a), so the ECO's database is the better one.

Two ECOs by threshold-voltage swaps alone, which would keep every wire,
were tried on the same database (``repair_timing -setup`` with buffering,
cloning, pin swaps and downsizing skipped, first with
``-match_cell_footprint``). Both stopped in ``repair_timing`` with a
segmentation fault (top_eco_3a, 3b), and the script was not kept.

Sign-off
--------

``signoff run signoff/clu_top.toml -j 8`` on the routed database without
the ECO (top_final_5a) and on the ECO's database (top_final_5c, after a
first ``--only slack,electrical,clocks,routing`` run, top_final_5b), each
from a checkout at 3afc1b1 whose build folder links to the databases.
top_final_5a::

    OPEN  electrical   10 of 19 items passed, 208 s
            fail slew/func/SS: 38 pins over; worst _56121_/B 1.36 ns (at most 0.32), _44678_/Y 0.4969 ns (at most 0.32)
    OPEN  slack        40 of 45 items passed, 214 s
            fail setup/func/SS: -0.030906 ns (at least 0), g_merge[0].u_merge_stage.g_buffer[1].u_buffer.read_ptr[1]$_SDFFE_PP0P_/QN to g_merge[0].u_merge_stage.u_out.g_entry[1].entry_q[18]$_DFF_P_/D; 29 of 22932 endpoints miss
            fail hold/func/FF: -0.002769 ns (at least 0), g_column[2].g_fifo[0].u_wedge_fifo.g_entry[4].entry_q[42]$_DFF_P_/QN to g_column[2].g_fifo[0].u_wedge_fifo.g_entry[0].entry_q[1]$_DFF_P_/SI; 4 of 22921 endpoints miss
    FAIL  clocks       24 of 25 items passed, 532 s
            fail pending/*: nothing fails under the pending row clu_top:clocks: remove the row
    FAIL  lvs          7 of 8 items passed, 744 s
            fail pending/*: nothing fails under the pending row clu_top:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 1008 s
            fail pending/*: nothing fails under the pending row clu_top:routing: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - top_final_4 (top_route_5)
     - top_final_5a (top_route_6)
     - top_final_5c (top_eco_2)
   * - setup at SS
     - -104.7 ps (232 endpoints)
     - -30.9 ps (29)
     - -7.3 ps (5)
   * - hold at FF
     - -35.6 ps (7)
     - -2.8 ps (4)
     - +2.1 ps
   * - clocks (port registers, clock slew)
     - 57.2 ps port spread
     - pass
     - pass
   * - pins over the slew limit at SS
     - 70, two scan outputs without a port buffer
     - 38
     - 12
   * - routing, LVS
     - 26 M6 shorts, 5 traced shorts
     - pass
     - pass (the router itself counted 469 markers)
   * - IR drop VDD_CL, VDD_AON, VSS
     - 0.72%, 1.28%, 0.72%
     - 0.72%, 0.92%, 0.71%
     - 0.72%, 0.92%, 0.71%
   * - gatesim, bench, mutants, equivalence
     - pass (gatesim after the bench fix)
     - pass, gatesim 24 of 24
     - pass, gatesim 24 of 24
   * - drc
     - no marker in 396 of 1,978 windows
     - 2,786 markers of M4.W.3 and M4.S.2 inside the partitions
     - the same 2,786
   * - verdict
     - SIGNOFF FAIL, 21 passed
     - SIGNOFF FAIL, 22 passed
     - SIGNOFF FAIL, 22 passed

The worst slew is the ``scan_mode`` input net, which runs 370 um from the
west edge to the NOR gate that holds ``pwr_cl_iso`` low in scan, in the
east strip, with no buffer: the flow's port buffering skips inputs under
case analysis, and ``scan_mode`` is held by case analysis in the flow's
constraints, so no repair sees the net. The next worst are partition input
pins driven across the channels by FIFO registers that placement put up to
120 um from the spine. Before the ECO, setup misses on the first merge
stage's read pointer and on the core reset's paths to the FIFOs' clock
gates. After it, five paths from one partition's ``cell_ready`` register to
another partition's ready clamp enable miss by up to 7.3 ps.

The drc markers all lie inside the partitions. A sample of 60 traced 52 to
the M4 enclosures (0.404 x 0.096 um) of the 1 x 7 M4-M5 via arrays that the
partition's grid puts on its SRAMs' M4 supply bars, and 8 to M4 spacing
next to them. The top reads the partitions' GDS, in which the kit's SRAMs
have no layout, so the enclosures stand alone there. The partition's own
sign-off takes the SRAMs as their LEF pins and met none of them in its 36
windows, with the default draw (wedge_7) and another (wedge_drc_seed2).
Whether the enclosures lie within the SRAMs' bars, and so would be clean
with the SRAMs' layout, was not checked.

The power-cycle simulation passes on this run's final netlists in all six
cuts (power_cycle_gl_3), and its faulty copy with one clamp held open is
caught. The clamp check passes (576 of 576).
