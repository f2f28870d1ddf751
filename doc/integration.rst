Integration notes
=================

``clu_top`` is a hard block of 425.088 x 454.68 um in ASAP7 that takes the
trigger cells of one endcap sector, two per cycle at 1.0625 GHz, and sends
out its clusters on one 64-bit valid/ready stream. It contains eight
hardened ``clu_wedge`` partitions on a switchable supply (VDD_CL) and a top
level on an always-on supply (VDD_AON), with a common VSS. Its behavior at
the ports and registers is given in the interface specification, and its
design in the specification. This page gives what the chip team needs to
place, supply, clock, reset, test and program the block.

The block is signed off. Its final databases come from release run
signoff_run_5 of ``make signoff`` (commit 0436c20), and the sign-off of the
top's final database, run top_final_9b, reads ``SIGNOFF PASS clu_top: 29
passed`` (verdict ``PASS`` in its report). The partition did not change
after release run signoff_run_4, whose sign-off of it reads ``SIGNOFF PASS
clu_wedge: 28 passed`` (verdict ``PASS``). Both levels pass with
``--release`` on these databases as well (wedge_release_11 and
top_release_1), and this is release 1.0. Each figure below names the run that gave it,
and Known limits and open items says what was not run.

Views
-----

``make views`` writes the hand-off views from the final databases of both
levels, last in release run signoff_run_5 from the top signed off as
top_final_9b and the partition of signoff_run_4 (run views_8). The page
Hand-off views lists each file and how it is written.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - ``clu_top``, with the partitions merged in
     -
   * - LEF abstract
     - ``clu_top``, and ``clu_wedge`` for reference
     - supply pins on the M9 straps, PLL keep-out blocked on every layer
   * - Liberty timing model
     - ``clu_top`` and ``clu_wedge``
     - one file per corner (SS, TT and FF)
   * - Verilog netlist
     - ``clu_top`` and ``clu_wedge``
     - with and without physical cells
   * - SPEF
     - ``clu_top`` and ``clu_wedge``
     - one extraction corner, the kit's only one, with the partition's read
       under its instance path
   * - SDC
     - ``clu_top`` and ``clu_wedge``
     - one per mode (``func``, ``shift``, ``cl_off`` at the top), resolved
   * - UPF
     - ``clu_top``
     - the two domains, isolation and power states

Pins
----

Every signal pin is an M4 shape of 0.384 x 0.024 um on the west or east
edge. Cells, the core reset and the scan inputs enter on the west edge.
Clusters, APB, the regulator pins, the clock and the scan outputs are on the
east edge, and ``clk`` sits just below the PLL keep-out, which takes the
top 60 um of that edge. No pin is on the north or south edge. A position is
the pin's center in y, measured from the die's south edge, and a bus runs
from its lowest bit to its highest at the pitch given.

The table is written by ``make -f flow/checks.mk pin-map`` from the final
database of signoff_run_5 (top_final_9b), where it reads the same as on
top_route_4b, so the pins have not moved since. It covers all 330 ports.

.. Written by flow/scripts/report_pins.tcl (make -f flow/checks.mk pin-map) from top_final_9b.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Edge
     - Layer
     - Position, lowest bit first (um)
     - Pitch (um)
   * - ``cell_valid[1:0]``
     - input
     - 2
     - west
     - M4
     - 274.860 to 273.900
     - 0.960
   * - ``cell_last``
     - input
     - 1
     - west
     - M4
     - 272.940
     -
   * - ``cell_data[95:0]``
     - input
     - 96
     - west
     - M4
     - 271.980 to 180.780
     - 0.960
   * - ``rst_n``
     - input
     - 1
     - west
     - M4
     - 159.804
     -
   * - ``scan_en``
     - input
     - 1
     - west
     - M4
     - 157.884
     -
   * - ``scan_mode``
     - input
     - 1
     - west
     - M4
     - 155.964
     -
   * - ``scan_in[36:0]``
     - input
     - 37
     - west
     - M4
     - 154.044 to 84.924
     - 1.920
   * - ``clk``
     - input
     - 1
     - east
     - M4
     - 392.700
     -
   * - ``pclk``
     - input
     - 1
     - east
     - M4
     - 384.684
     -
   * - ``presetn``
     - input
     - 1
     - east
     - M4
     - 383.724
     -
   * - ``apb_psel``
     - input
     - 1
     - east
     - M4
     - 382.764
     -
   * - ``apb_penable``
     - input
     - 1
     - east
     - M4
     - 381.804
     -
   * - ``apb_pwrite``
     - input
     - 1
     - east
     - M4
     - 380.844
     -
   * - ``apb_paddr[11:0]``
     - input
     - 12
     - east
     - M4
     - 379.884 to 369.324
     - 0.960
   * - ``apb_pwdata[31:0]``
     - input
     - 32
     - east
     - M4
     - 368.364 to 338.604
     - 0.960
   * - ``apb_prdata[31:0]``
     - output
     - 32
     - east
     - M4
     - 337.644 to 307.884
     - 0.960
   * - ``apb_pready``
     - output
     - 1
     - east
     - M4
     - 306.924
     -
   * - ``apb_pslverr``
     - output
     - 1
     - east
     - M4
     - 305.964
     -
   * - ``pwr_cl_alert``
     - input
     - 1
     - east
     - M4
     - 301.020
     -
   * - ``pwr_cl_good``
     - input
     - 1
     - east
     - M4
     - 299.100
     -
   * - ``pwr_cl_iso``
     - output
     - 1
     - east
     - M4
     - 297.180
     -
   * - ``clu_ready``
     - input
     - 1
     - east
     - M4
     - 259.500
     -
   * - ``clu_valid``
     - output
     - 1
     - east
     - M4
     - 258.540
     -
   * - ``clu_last``
     - output
     - 1
     - east
     - M4
     - 257.580
     -
   * - ``clu_data[63:0]``
     - output
     - 64
     - east
     - M4
     - 256.620 to 196.140
     - 0.960
   * - ``scan_out[36:0]``
     - output
     - 37
     - east
     - M4
     - 175.164 to 106.044
     - 1.920

Clock
-----

``clk`` (1.0625 GHz, 0.941 ns) enters on the east edge just below the
60 x 60 um PLL keep-out in the northeast corner, where the PLL output is.
The keep-out holds no cells, no routing and no bumps of the block. Inside
the block the clock runs down the east strip and along the spine to a
balanced tree with one tap per partition column, and the top's registers
are balanced to the partitions' insertion delay. ``pclk`` (100 MHz) is
asynchronous to ``clk`` and clocks only the APB block in the east strip. In
the ``shift`` mode both clocks run at 100 MHz.

The chip team needs the latency from each clock pin to the mean arrival at
the port registers, since the port budgets count from there. Sign-off run
top_final_9b gives, with the farthest port register from the mean:

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival, SS
     - TT
     - FF
     - Farthest from the mean, SS, TT, FF
   * - ``clk`` in ``func``
     - 174
     - 728.5 ps
     - 568.7 ps
     - 476.3 ps
     - 41.4, 34.7, 31.3 ps
   * - ``clk`` in ``shift``
     - 177
     - 728.5 ps
     - 568.7 ps
     - 476.3 ps
     - 52.7, 34.7, 31.3 ps
   * - ``clk`` in ``cl_off``
     - 174
     - 729.1 ps
     - 568.8 ps
     - 476.0 ps
     - 42.1, 34.8, 30.9 ps
   * - ``pclk``
     - 103
     - 134.4 ps
     - 103.8 ps
     - 87.7 ps
     - 3.6, 3.1, 3.2 ps

Sign-off holds every port register within 5% of the period from the mean
(47.05 ps for ``clk`` in ``func`` and ``cl_off``, 500 ps in ``shift`` and
for ``pclk``), and every one is within it. The farthest ``clk`` port
register in the functional modes is
``g_merge[3].u_merge_stage.source_q[0]``, 41.4 ps early at SS in ``func``
and 42.1 ps in ``cl_off``. In ``shift`` it is
``u_core_regs.snapshot_cuts[8]``, 52.7 ps late at SS. Because ``clk``
reaches the port registers 476.0 to 729.1 ps after the pin, a chip flop
that exchanges data with the block should be clocked at about that
latency, or its own budget will shift by the difference.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port
registers, not from the ``clk`` pin (see Clock for that latency). An input
budget is the time that the outside may use after that mean arrival, and an
output budget is the time that the outside needs before the next one. For
example, at SS a chip flop that drives ``cell_data`` must have its data at
the pin within 420 ps after the ``clk`` edge has reached the block's port
registers, which is 728.5 + 420 = 1,148.5 ps after that edge at the ``clk``
pin. Every minimum delay is 0, so the outside must hold its data until that
same mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``cl_off``
     - ``shift``
   * - ``cell_valid``, ``cell_data``, ``cell_last``
     - ``clk``
     - 420 ps input
     - 420 ps input (10 ns period)
   * - ``clu_ready``
     - ``clk``
     - 380 ps input
     - 380 ps input
   * - ``clu_valid``, ``clu_data``, ``clu_last``
     - ``clk``
     - 380 ps output
     - 380 ps output
   * - ``pwr_cl_iso``
     - ``clk``
     - 380 ps output
     - held low
   * - ``apb_*`` inputs and outputs
     - ``pclk``
     - 5 ns input and output
     - 5 ns input and output
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 36 on ``pclk``
     - 235.2 ps input, ``scan_out`` untimed
     - 2.5 ns input and output
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - held low
     - held high
   * - ``rst_n``, ``pwr_cl_alert``, ``pwr_cl_good``
     - none
     - pin to synchronizer within 941 ps
     - within 10 ns
   * - ``presetn``
     - none
     - pin to synchronizer within 10 ns
     - within 10 ns

The ``cell_*``, ``clu_*`` and ``apb_*`` budgets are the specification's and
are locked for sign-off. The scan budgets are a quarter of the mode's
``clk`` period. ``scan_en`` and ``scan_mode`` are constants in each mode, so
they have no budget of their own (see Scan for when they may change). Every
port is characterized with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

The worst slack of each port group in sign-off run top_final_9b is given
below, over the SS, TT and FF corners, with the corner in parentheses. It
is read from the endpoint table that sign-off writes for each mode and
corner (``timing/MODE/CORNER/sta.tsv``). A figure counts the endpoints whose
worst path starts or ends at a port of the group, so an input that is never
an endpoint's worst path gives none.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
     - ``cl_off`` setup
     - ``cl_off`` hold
   * - ``cell_*``
     - +49.6 (SS)
     - +28.4 (FF)
     - +9,108.6 (SS)
     - +28.4 (FF)
     - +49.0 (SS)
     - +27.8 (FF)
   * - ``clu_ready``
     - +78.0 (SS)
     - +25.7 (SS)
     - +9,137.0 (SS)
     - +25.7 (SS)
     - +77.4 (SS)
     - +26.3 (SS)
   * - ``clu_valid``, ``clu_data``, ``clu_last``
     - +88.3 (SS)
     - +43.5 (FF)
     - +9,147.3 (SS)
     - +43.5 (FF)
     - +88.9 (SS)
     - +44.1 (FF)
   * - ``pwr_cl_iso``
     - +272.0 (SS)
     - +83.1 (FF)
     -
     -
     - +272.6 (SS)
     - +83.7 (FF)
   * - ``apb_*`` inputs
     - +4,230.1 (SS)
     - +34.1 (FF)
     - +4,230.1 (SS)
     - +34.1 (FF)
     - +4,230.1 (SS)
     - +34.1 (FF)
   * - ``apb_*`` outputs
     - +4,570.0 (SS)
     - +80.5 (FF)
     - +4,570.0 (SS)
     - +80.5 (FF)
     - +4,570.0 (SS)
     - +80.5 (FF)
   * - ``scan_in``
     - +56.3 (SS)
     - +11.8 (FF)
     - +6,850.6 (SS)
     - +11.8 (FF)
     - +55.7 (SS)
     - +11.2 (FF)
   * - ``scan_out``
     -
     -
     - +6,851.5 (SS)
     - +124.8 (FF)
     -
     -
   * - ``rst_n``, ``pwr_cl_alert``, ``pwr_cl_good``
     - +850.1 (SS)
     -
     - +9,909.1 (SS)
     -
     - +850.1 (SS)
     -
   * - ``presetn``
     - +9,856.5 (SS)
     -
     - +9,856.5 (SS)
     -
     - +9,856.5 (SS)
     -

Slack is in ps, and every group passes. The closest are input hold on
``scan_in`` (+11.2 ps at FF in ``cl_off``, ``scan_in[32]`` into the top's
chain), input hold on the cell inputs (+27.8 ps at FF, ``cell_data[92]``),
output hold on the cluster outputs (+43.5 ps at FF, ``clu_data[6]``) and
input setup on ``cell_data[24]`` (+49.6 ps at SS). The worst output setup,
+88.3 ps at ``clu_valid``, starts at the core reset synchronizer. The
worst ``scan_in`` setup is chain 29's input to ``u_wedge7`` (+56.3 ps).
``clu_ready`` has its least hold slack at SS (+25.7 ps, against +27.9 ps at
FF). The ``scan_en`` and ``scan_mode`` inputs are constant in each mode and
give no figure.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Feeds
     - Power at the workload
   * - VDD_AON
     - 0.7 V
     - the top: router, FIFOs, merge, APB block, power controller, clamps
     - 14.9 mW (21 mA)
   * - VDD_CL
     - 0.7 V, switchable
     - the eight partitions
     - 132.0 mW (189 mA), 16.5 mW a partition
   * - VSS
     - 0 V
     - both domains
     -

The power figures come from the power check of sign-off run top_final_9b,
146.9 mW in all, of which 132.0 mW are the partitions. The top's own cells
are taken at the workload's activity from a simulation without cell delays,
so glitches are left out. Each partition counts at the specification's 16.5
mW (its logic at the partition's own sign-off power and its eleven SRAMs at
the specification's IR figures), because the kit's SRAM views carry
placeholder power (the partition's sign-off in signoff_run_4 gives 70.74 mW
a partition with them). All of these are estimates.

VDD_CL comes from the board regulator, which cuts it on a latch-up
overcurrent (see Reset and power cycle). Both supplies are at the same
voltage, so no level shifters are used. Every partition output is clamped
low on VDD_AON while VDD_CL is off. The UPF states the domains, the
isolation on the clamps (which are already in the netlist, each partition's
enabled from its own register pair) and the legal supply states, both on
and VDD_CL off.

The bumps lie on a 50 um grid with one row along the middle of the spine
(y = 227.34 um) and columns at x = 23 + 50 i um. Supply and VSS sites
alternate, and a supply site over a partition is VDD_CL, any other
VDD_AON. That gives 71 sites: 28 VDD_CL, 8 VDD_AON and 35 VSS. The empty
site at (373, 427.34) falls in the PLL keep-out and is not placed. Each
bump is a 16 um pad over the M9 straps of its net, which sign-off takes as
its supply points. The M8 and M9 mesh carries all three nets over the whole
block outside the keep-out, so every VDD_CL bump serves every partition.

The table is written by ``make -f flow/checks.mk bump-map`` from
``signoff/clu_top.bumps.toml``, which ``make -f flow/checks.mk top-bumps``
derives from the top's floorplan. Positions are bump centers in um from the
die's southwest corner.

.. Written by flow/scripts/report_bumps.py (make -f flow/checks.mk bump-map) from clu_top.bumps.toml.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 23
     - x = 73
     - x = 123
     - x = 173
     - x = 223
     - x = 273
     - x = 323
     - x = 373
   * - 427.34
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     -
   * - 377.34
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_AON
   * - 327.34
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
   * - 277.34
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_AON
   * - 227.34
     - VDD_AON
     - VSS
     - VDD_AON
     - VSS
     - VDD_AON
     - VSS
     - VDD_AON
     - VSS
   * - 177.34
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_AON
   * - 127.34
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
   * - 77.34
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_AON
   * - 27.34
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS
     - VDD_CL
     - VSS

IR drop
-------

The limit is 3% static drop on each rail at 1.25 times the peak power,
which is 2.24% at the workload's power. The specification shares it out as
0.45% inside a partition (its supply pins to its cells) and 1.75% at the top
(bumps to the partition pins and the top's cells), because the two drops
add. ``make -f flow/checks.mk ir-maps`` draws a map of every rail from a
sign-off folder and reads the drop at each partition instance. The maps are
kept as ``runs/ir_top_vdd_cl.png``, ``runs/ir_top_vdd_aon.png``,
``runs/ir_top_vss.png``, ``runs/ir_wedge_vdd.png`` and
``runs/ir_wedge_vss.png``, drawn from the sign-off folders of top_final_9b
and of the partition in signoff_run_4. The top counts each partition at the
specification's 16.5 mW.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Worst drop
     - Share
     - At
     - Run
   * - top, VDD_CL
     - 5.02 mV, 0.72%
     - 1.75%
     - the supply point of ``u_wedge3`` at (144.1, 108.2)
     - top_final_9b
   * - top, VDD_AON
     - 6.77 mV, 0.97%
     - 1.75%
     - clock buffer ``clkbuf_leaf_6_clock_leaf2_net`` at (276.0, 238.4), on
       the spine next to partition column 3
     - top_final_9b
   * - top, VSS
     - 4.33 mV, 0.62%
     - 1.75%
     - clock buffer ``clkbuf_2_0_0_clock_leaf0_net_regs`` at (12.2, 221.4),
       at the spine's west end
     - top_final_9b
   * - partition, VDD (VDD_CL)
     - 2.34 mV, 0.33%
     - 0.45%
     - record SRAM ``u_assign.u_record_store.g_macro[3]`` at (74.7, 32.3)
     - signoff_run_4
   * - partition, VSS
     - 1.94 mV, 0.28%
     - 0.45%
     - record SRAM ``u_assign.u_record_store.g_macro[1]`` at (53.9, 31.5)
     - signoff_run_4

Top positions are in um in the die, and partition positions in the
partition's own frame, whose spine edge is y = 0. The partition's figures
count each SRAM at the kit's placeholder power plus the specification's
figure. For example, a cell in ``u_wedge3`` sees at most 0.72% + 0.33% =
1.05% on VDD_CL, within the 2.24%. The top of top_final_9b was built on the
partition whose own drop is given here.

The drop at each partition's supply point in the top's map (top_final_9b) is:

.. list-table::
   :header-rows: 1

   * - Partition
     - VDD_CL
     - VSS
   * - ``u_wedge0``
     - 4.93 mV, 0.70%
     - 3.40 mV, 0.49%
   * - ``u_wedge1``
     - 4.92 mV, 0.70%
     - 3.45 mV, 0.49%
   * - ``u_wedge2``
     - 5.01 mV, 0.72%
     - 3.43 mV, 0.49%
   * - ``u_wedge3``
     - 5.02 mV, 0.72%
     - 3.49 mV, 0.50%
   * - ``u_wedge4``
     - 4.57 mV, 0.65%
     - 3.08 mV, 0.44%
   * - ``u_wedge5``
     - 4.59 mV, 0.66%
     - 3.13 mV, 0.45%
   * - ``u_wedge6``
     - 4.55 mV, 0.65%
     - 2.99 mV, 0.43%
   * - ``u_wedge7``
     - 4.59 mV, 0.66%
     - 2.91 mV, 0.42%

Sign-off's voltage map gives one supply point for each partition, so each
figure is the drop at that point and not the spread along the partition's
supply pins.

Reset and power cycle
---------------------

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously,
together or apart. Their minimum lengths and effects are given in the
interface specification. At power-on, both supplies must be up, both clocks
running and ``pwr_cl_good`` high before the resets are released, and
``rst_n`` must stay asserted until ``presetn`` has been released. After a
core reset the block puts the partitions through their reset and histogram
sweep and opens the clamps by itself. Events that open before then are
refused and give no output.

The board regulator and the block share three pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Driven by
     - Timing
     - Meaning
   * - ``pwr_cl_alert``
     - regulator
     - asynchronous, two-flop synchronizer on ``clk``
     - high from a latch-up overcurrent until VDD_CL is back and stable
   * - ``pwr_cl_good``
     - regulator
     - asynchronous, two-flop synchronizer on ``clk``
     - VDD_CL is up and stable
   * - ``pwr_cl_iso``
     - block, from a flop in the power controller
     - ``clk``, 380 ps output budget
     - every partition output is clamped (low from the last 9 cycles of the
       partition reset to the run state, and whenever ``scan_mode`` is high)

The power controller steps through five states, which ``STATUS[5:3]`` shows.
The cycle counts are ``clk`` cycles with the parameters as delivered
(``SETTLE_CYCLES`` = 64, ``RESET_CYCLES`` = 16).

.. list-table::
   :header-rows: 1

   * - State
     - ``pwr_cl_iso``
     - Clamps
     - Partitions
     - Leaves for the next state when
   * - 0 off
     - high
     - closed
     - clocks stopped, in reset
     - ``pwr_cl_good`` is high and ``pwr_cl_alert`` low, seen through the
       synchronizer
   * - 1 settle
     - high
     - closed
     - clocks stopped, in reset
     - 64 cycles have passed
   * - 2 partition reset
     - high, low in the last 9 cycles
     - closed
     - clocks running, in reset
     - 16 cycles have passed, when the ready clamps open and the reset is
       released
   * - 3 wait for ready
     - low
     - ready clamps open
     - running, each sweeping its histogram (128 cycles)
     - every wedge shows ``cell_ready``
   * - 4 run
     - low
     - open
     - running
     - ``pwr_cl_alert`` rises or ``pwr_cl_good`` falls

From states 1 to 4 a raised ``pwr_cl_alert`` or a lowered ``pwr_cl_good``
sends the controller back to the off state. A latch-up cut runs as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Regulator
     - Block
   * - 1
     - raises ``pwr_cl_alert``
     - within 8 cycles closes every clamp, stops the partition clocks,
       holds the partitions in reset and raises ``pwr_cl_iso``
   * - 2
     - once ``pwr_cl_iso`` is high, cuts VDD_CL and lowers ``pwr_cl_good``
     - keeps running on VDD_AON: APB works, events are refused, and events
       still owed by a wedge end with flagged wedge trailers
   * - 3
     - restores VDD_CL, raises ``pwr_cl_good`` when it is stable and
       lowers ``pwr_cl_alert``
     - runs states 1 and 2
   * - 4
     -
     - lowers ``pwr_cl_iso``, opens the ready clamps 9 cycles later and
       waits for ready, then opens the other clamps and admits events again

In the power-cycle simulation on the final netlists of top_route_4b and
wedge_eco_2 (run power_cycle_gl_1), the clamps opened 215 cycles after
``pwr_cl_good`` and ``pwr_cl_alert`` allowed a restore, in every restore,
and 216 cycles after the core reset at power-on. The ``STATUS`` register
shows the state, and ``CUTS`` counts the cuts.

The regulator may start a cut of VDD_CL only in a cycle in which it sees
``pwr_cl_iso`` high. It is high from the off state until 9 cycles before
the end of the partition reset, so a cut during the first part of a restore
needs no new alert. Once the ready clamps open, the partitions'
``cell_ready`` reaches always-on registers, and the controller must have
seen any cut before then. It sees the pins through a two-flop synchronizer,
so a regulator that starts a cut must lower ``pwr_cl_good`` or raise
``pwr_cl_alert`` within 5 ``clk`` cycles (4.7 ns) of the last moment at
which it saw ``pwr_cl_iso`` high at the pin.

The lead of 9 cycles covers the pin's output budget. We count from the
``clk`` edge at the port registers on which ``pwr_cl_iso`` falls. The pin
may still be high 561 ps after that edge (941 ps less the 380 ps output
budget), so the regulator's cut reaches the pin by 561 + 4,705 = 5,266 ps.
The ready clamps open on the ninth edge after the fall, and the controller
keeps them closed if the first synchronizer stage has taken the cut on the
seventh edge (6,587 ps). A cut that comes in earlier but close to the sixth
edge may make that stage resolve a cycle late, which the seventh edge still
covers. That leaves 6,587 - 5,266 = 1,321 ps for the wire from the pin to
the synchronizer and the synchronizer's setup time. The constraints bound
that wire at 941 ps, so at least 380 ps remain. With the former lead of 8
cycles the cut had to be taken on the sixth edge (5,646 ps), and a
regulator within its 4.7 ns could reach the synchronizer just at that edge.

A regulator that needs longer, and a latch-up in the last 9 cycles of
the partition reset, in the wait for ready or in the run state, take the
alert path: the regulator raises ``pwr_cl_alert`` and waits for
``pwr_cl_iso`` to rise, which takes at most 8 ``clk`` cycles (7.5 ns), and
only then cuts. A regulator that cannot watch the pin may instead hold the
alert for 8 cycles before every cut. In run power_cycle_gl_1, with the
earlier contract under which ``pwr_cl_iso`` stayed high through the whole
restore, a cut without an alert in the wait for ready made up to 39
always-on flops and latches unknown, starting with the eight ``cell_ready``
registers. The power-cycle simulation now includes that cut, which the
regulator model must refuse because ``pwr_cl_iso`` is low, a latch-up late
in the sweep, cut as soon as ``pwr_cl_iso`` rises, and a cut decided in the
last cycle of ``pwr_cl_iso`` high with ``pwr_cl_good`` falling 6 cycles
later, the 5 cycles and one for the pin's late settling. In release run
signoff_run_5 the ``power-cycle-gl`` stage ran all four of its runs
(fill,readout, restore,alert, ready,unwarned and late) on the final netlists
of both levels. Each passed with no top output and no always-on flop
unknown and every event after a restore as the model gives it.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_mode``
     - 1
     - static, high in every test mode
   * - ``scan_en``
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - 37, 37
     - chains 0 to 31 in the partitions, 32 to 35 in the top on ``clk``,
       36 on ``pclk``

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Stages
   * - 0 to 31, chain ``4w + c`` is chain ``c`` of wedge ``w``
     - ``clk``
     - 1,479 or 1,480
   * - 32 to 35, the top by column group
     - ``clk``
     - 2,716 or 2,717
   * - 36, the APB block
     - ``pclk``
     - 125

The lengths are those of the final netlists of release run signoff_run_5,
through which its ``scan-top`` stage shifted every chain for 5,474 cycles
with no error (``SCAN PASS``), with ``pwr_cl_iso`` low at each of the 5,475
strobes while ``scan_mode`` was high.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Conditions
   * - ``func``
     - 0.941 ns
     - 10 ns
     - ``scan_mode`` and ``scan_en`` low, both supplies on
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_mode`` and ``scan_en`` high, both supplies on
   * - ``cl_off``
     - 0.941 ns
     - 10 ns
     - ``scan_mode`` and ``scan_en`` low, VDD_CL off and the partition
       outputs clamped

``scan_en`` and ``scan_in`` must change within 0.235 ns after a rising
edge, and ``scan_en`` only while both clocks run at the 10 ns shift period,
up to the capture edge. The flow's functional constraints give the paths
from ``scan_en`` ten core cycles on that rule, and the scan shift testbench
asserts it. While ``scan_mode`` is high the block holds ``pwr_cl_iso`` low,
and VDD_CL must stay on. While ``scan_en`` is high the clamps are forced
open, so the partition chains reach ``scan_out``.

Programming
-----------

The three settings are staged over APB and take effect together. A typical
sequence sets a new radius and threshold:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Address
     - Data
   * - 1
     - write ``SEED_THRESHOLD``
     - 0x014
     - 2000
   * - 2
     - write ``RADIUS_SQ``
     - 0x018
     - 4096
   * - 3
     - write ``COMMAND``, commit
     - 0x008
     - 0x1
   * - 4
     - read ``STATUS`` until bit 0 is low
     - 0x004
     -

The new set applies from the next event admitted after the handshake
completes. An event already open keeps its old settings in every wedge. A
``COMMAND`` write while bit 0 is still high is refused with ``apb_pslverr``
and must be repeated after the poll. Counters are read the same way: write
``COMMAND`` with bit 1 set, poll ``STATUS`` bit 0, then read ``EVENTS``,
``REFUSED``, ``CUTS`` and ``DROPPED_w``.

Output stream
-------------

Each admitted event gives a run of 64-bit words on ``clu_data``, moved by
``clu_valid`` and ``clu_ready``. The words of wedge 0 come first, then those
of wedges 1 to 7, and an event trailer with ``clu_last`` high ends the event.
A wedge sends its clusters, three words each, and then one wedge trailer.
Bits [63:62] give the word type (01 cluster, 10 wedge trailer, 11 event
trailer). For example, an event with two clusters in wedge 3 and none
elsewhere gives 15 words: the trailers of wedges 0 to 2, six cluster words and
the trailer of wedge 3, the trailers of wedges 4 to 7, and the event trailer.

An event gives at most 297 words at 12 seeds, and events arrive every 478
cycles, so the receiver should hold ``clu_ready`` high in most cycles. When
it stalls for long, the block refuses new events, which then give no output.
Every trailer carries the event number, so a refused event shows as a gap.
After a VDD_CL cut, every event still owed by a wedge ends with a flagged
wedge trailer, after any whole clusters already sent, and the event trailer
names the wedges concerned.

Known limits and open items
---------------------------

The block is signed off. The second invocation of release run
signoff_run_5 ended with ``MAKE SIGNOFF PASS``: the top's sign-off
(top_final_9b) and the partition's (signoff_run_4) give ``SIGNOFF PASS``,
and every project check of the run passes. The top's sign-off passed 29
checks, among them setup (+5.2 ps at SS), hold (+6.4 ps at FF), clocks
(port registers within 42.1 ps of the mean in the functional modes),
electrical (no pin over the slew limit, worst 0.286 ns against 0.32 ns),
routing, DRC, LVS, static IR drop, the bench (12 of 12 tests) and the
gate-level bench (24 of 24). ``signoff run --release`` passes at both
levels on the same databases (wedge_release_11, 29 checks, and
top_release_1, 30 checks with the record). The project checks that ran on the final databases are
listed below. The earlier checks (the reset simulation, the partition's scan
shift, floorplan and IR drop, the spine band and the top's placed
floorplan) were skipped, since nothing that they read had changed, and
their results stand from the earlier release runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Flat timing of the hierarchy
     - ``FLAT PASS`` in every mode at SS and FF, func setup +5.2 ps at SS
       and hold +5.0 ps at FF, into the partitions +21.2 ps and +22.2 ps
     - signoff_run_5
   * - Scan shift through every chain
     - ``SCAN PASS``, 37 chains, 5,474 shift cycles
     - signoff_run_5
   * - Power cycles on the final netlists
     - all four runs pass
     - signoff_run_5
   * - Top IR drop at each partition's grid contacts
     - ``IR PASS``, worst 0.92% on VDD_AON (0.71% VDD_CL, 0.60% VSS)
     - signoff_run_5
   * - Clamps
     - 576 partition outputs, each into exactly one clamp
     - signoff_run_5
   * - Floorplan and scan targets on both final databases
     - pass, SLVT 16.4% of the partition's cells and 3.3% of the top's
     - signoff_run_5
   * - Hand-off views with their GDS, SDC and UPF checks
     - ``VIEWS PASS``
     - views_8

The limits that remain are those of the checks themselves:

- The DRC deck ran on 396 of the top's 1,978 windows, and markers in the 17
  rules that stock blocks also break (449,987 of them) are not judged.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device, and the partition is traced only to
  its pins at the top.
- The mutants check still lists the survivors 21 and 93 of the top's draw,
  which are proved equivalent to the design on their own (runs mutants_3
  and mutants_4).
- The power-cycle simulation on a netlist with one clamp held open, which
  must fail, is not a stage of ``make signoff``. It ran by hand on the
  final netlists of this run and failed as it must (power_cycle_gl_7).

Timing through the SRAMs and all power figures are estimates, since the
kit's SRAM views are typical only (timed with a 1.5 late and 0.8 early
derate) and carry placeholder power.
