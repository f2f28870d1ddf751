Specification
=============

The clusterer finds energy clusters in the trigger cells of one endcap
sector. Cells arrive two per cycle on the west edge, one sector event every
478 cycles. The top (``clu_top``) splits the sector into eight phi wedges and
routes every cell to the partition (``clu_wedge``) that owns its wedge, with a
copy to the neighbor when the cell lies near the edge. Each partition bins its
cells into an energy histogram, finds seeds as smoothed local maxima, assigns
every cell to the nearest seed and sums the cluster moments. The top merges
the eight wedges' clusters, in wedge order, onto one 64-bit valid/ready output
on the east edge.

The eight partitions run on a switchable supply (VDD_CL) that the board cuts
on a latch-up overcurrent. The top stays on VDD_AON, so it keeps the APB
registers, the counters and the output stream going while the partitions are
off. The core clock (``clk``) is 1.0625 GHz (0.941 ns) and the APB clock
(``pclk``) is 100 MHz, asynchronous to it. The kit is ASAP7.

The ports, registers, output words, resets and parameters are given in the
interface specification, and this page refers to them by name. Where the two
pages seem to differ, the interface specification is the one to follow.

Data flow
---------

Routing and copies
~~~~~~~~~~~~~~~~~~

The input registers in the west strip pass both lanes to the router, which
sits beside them. Its registered outputs reach the wedge FIFOs in the spine
in a cycle of their own. A cell goes to wedge ``phi[11:9]`` and gets the local phi
``phi[8:0]``. A cell within ``BOUNDARY_WIDTH`` (64) units of an inner wedge
edge is also sent to that neighbor, with its local phi moved by 512 so that
it lands just outside the neighbor's own range. Local phi is therefore a
signed 12-bit value from -64 to 575. For example, a cell at sector phi 1030
goes to wedge 2 with local phi 6, and because 6 is below 64 a copy goes to
wedge 1 with local phi 518.

A copy is handled exactly like an own cell from then on. It is stored,
histogrammed and assigned, which is what keeps showers across a wedge edge
intact (see the seed finder).

Wedge FIFOs
~~~~~~~~~~~

A wedge can receive two entries in one cycle but takes only one per cycle, so
each wedge has an 8-entry FIFO in the spine with two write ports and one read
port. A cell sees the FIFO as full at seven entries, which keeps one place for
the event boundary. The boundary travels as a last bit on the youngest entry
of the ``cell_last`` cycle, or as a marker-only entry if that wedge got no
cell in that cycle, so it is never lost. A cell that finds its FIFO full, or
that would exceed ``CELL_CAP`` (256) cells for its wedge in the event, is
dropped and counted. The exact write rule is in the interface specification.

Admission and settings
~~~~~~~~~~~~~~~~~~~~~~

The top decides once per event, in the first cycle of its window, whether the
event is admitted in all wedges. It keeps, per wedge, a credit count of free
cell buffers and of cleared histogram banks, which the partitions return as
one-cycle pulses. An event is admitted only in the run state, with a credit
of each kind in every wedge, and at least ``MIN_EVENT_GAP`` cycles after the
previous admitted event opened. A refused event leaves no trace in the output
except the gap in the event numbers.

The three settings (``HIST_SHIFT``, ``SEED_THRESHOLD`` and ``RADIUS_SQ``) are
committed together from the APB side through a handshake. The top samples the
active set when an event is admitted and drives it to every wedge until the
next admitted event, and each wedge samples it with the event's first entry.
An event thus uses one set of settings from fill to assignment, whatever is
committed while it is in flight.

Fill and histogram
~~~~~~~~~~~~~~~~~~

A partition takes one entry per cycle. Each cell is written to the current
cell buffer, one of three 256x64 SRAMs used in rotation, and added into the
current histogram bank. The bank holds 32 x 32 bins of 16 bits. The row is
``rz[11:7]`` and the column is ``(phi + 256) >> 5`` with the local phi, so the
bins are 32 phi units wide and aligned to the wedge. Columns 8 to 23 are the
wedge's own 512 units, and columns 6, 7, 24 and 25 hold the copies. In the
example above the cell falls in column 8 of wedge 2 and in column 24 of
wedge 1.

A bin adds ``energy >> HIST_SHIFT`` and saturates at 65535. ``HIST_SHIFT`` is
never below 2, so a single 18-bit cell cannot clip a bin. A bank is 256 words
of four bins each, held in two 128x64 two-port SRAMs, and the two banks take
four SRAMs in all. The add is a read-modify-write over two cycles with a
bypass of the write data, so back-to-back cells into one bin accumulate at one
per cycle.

After every partition reset an init sweep writes zero to all 128 words of the
four histogram SRAMs in parallel, which takes 128 cycles. The partition raises
``cell_ready`` only when the sweep has ended. Clock-gate enables are forced on
during reset, so gated registers see the synchronous reset.

Seed finder
~~~~~~~~~~~

When an event has closed, its bank is read eight bins per cycle (one word from
each SRAM). Only the 96 words of columns 4 to 27 are read, since they hold
every bin that the smoothing of columns 7 to 24 reaches, while a separate
address counter writes zero to all 128 words of the bank. The bank is then clear for the event after next, and the partition
returns the bank credit (``cell_bank_free``). Line buffers hold the rows
needed to smooth each bin over its 3 x 3 neighborhood with weights of 4 at
the center, 2 at the edges and 1 at the corners, and the sum is shifted right
by 2. A bin in the own columns whose smoothed value is above
``SEED_THRESHOLD``, greater than its neighbors earlier in scan order and at
least equal to those after it becomes a seed. The first ``NUM_SEEDS`` (12) in
scan order are kept and all are counted.

The weights matter for an isolated deposit. A lone cell of binned value 100
gives smoothed values of 100 at its own bin, 50 at the four edge neighbors
and 25 at the corners, so the seed sits on its own bin. With equal weights all
nine bins would read the same, and the scan-order rule would place the seed
one row up and one column left.

Because copies are histogrammed, a shower that straddles a wedge edge gives
the same smoothed values on both sides. Seeds are taken only in the own
columns, so the shower's seed appears in exactly one wedge.

The seed list is double-buffered, so the seed pass of one event can run while
the previous event is still being assigned.

Assignment and moments
~~~~~~~~~~~~~~~~~~~~~~

The closed event's cell buffer is read one cell per cycle, in arrival order.
Each cell meets ``NUM_SEEDS`` distance units in parallel. A unit forms the
squared distance from the cell to its seed's bin center in 1/32 of a bin (two
pipeline stages), and a minimum tree picks the nearest seed, the lower index on
a tie (two stages). The cell joins that seed if the distance is at most
``RADIUS_SQ`` and is counted as unassigned otherwise. The buffer credit
(``cell_buffer_free``) returns when the last cell has been read.

Each seed owns a cluster record of 184 bits, split over four 32x46 two-port
SRAMs at one address. The record keeps the count and the exact sums of E,
E times r/z, E times (phi + 64), E times layer and E times layer squared. The
records are double-buffered in two halves of 16 addresses, one half for the
event being assigned and one for the event being read out. A first-touch bit
per record, in flops, turns the first accumulate of an event into a plain
write, so the records never need a clear.

The accumulate is a read-modify-write. Its forward select and its add (the
widest sum is 38 bits) share one cycle, so a run of cells into one cluster
costs one cycle each, as in the histogram.

Records and readout
~~~~~~~~~~~~~~~~~~~

Readout of an event overlaps the assignment of the next. It shares the
record SRAMs' single read port and has priority: it inserts a bubble at the
head of the assignment pipeline and reads a whole record in that slot. A
bubble is taken only when the four-record output FIFO has a free place, and
the place is reserved at the bubble, so a record that has been read always
has room. An event costs at most 16 bubbles. The bypass compares of the
accumulate are qualified by valid, so forwarding still matches across a
bubble.

Records with a count of at least 1 leave in seed order, three words each,
followed by the wedge trailer. The partition sends a word only when it holds
a credit for the top's buffer (``WEDGE_CREDITS`` words per wedge).

Merge and output
~~~~~~~~~~~~~~~~

The merge is a chain along the spine with one stage per partition column. It
sends each event in order: the words of wedge 0, then wedge 1 and so on to
wedge 7, and then the event trailer with ``clu_last``. The top fills in the
wedge and event fields of each wedge trailer. After the last merge stage come
one register stage and the output registers in the east strip. The output
stage raises ``clu_valid`` only when it holds all three words of a cluster,
so only whole clusters leave.

When the clamps close after a VDD_CL cut, the top ends every event still owed
by a wedge with a flagged wedge trailer, and it discards a cluster that was
cut short. The interface specification gives the exact rule, which the
reference model follows.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The partition is split into a front and a back. The front holds the input
stage, event sequencing, fill, histogram, init sweep, cell buffers and seed
finder. The back holds the distance units, the minimum tree, the accumulator,
the record store, the readout and the output stage. Every signal between
them is driven from a flop.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - ``asg_valid``, ``asg_ready``
     - front, back
     - handshake for one closed event with its seeds
   * - ``asg_buffer[1:0]``
     - front
     - cell buffer that holds the event
   * - ``asg_cells[8:0]``
     - front
     - cells in the event, 0 to 256
   * - ``asg_seed_count[4:0]``, ``asg_seeds_found[9:0]``
     - front
     - kept seeds (0 to ``NUM_SEEDS``) and seeds found
   * - ``asg_seed_row``, ``asg_seed_col``
     - front
     - ``NUM_SEEDS`` entries of 5 bits each
   * - ``asg_radius_sq[15:0]``
     - front
     - the event's radius setting
   * - ``cbuf_rd_en``, ``cbuf_rd_addr[7:0]``, ``cbuf_rd_buffer[1:0]``
     - back
     - cell buffer read request
   * - ``cbuf_rd_data[47:0]``
     - front
     - the cell, two cycles after its request
   * - ``asg_done``
     - back
     - one-cycle pulse when every cell of the event has been read

At ``asg_valid && asg_ready`` the back copies the seeds into its distance
units, so the front's seed-list slot is free from the next cycle. The front
never writes the buffer that the back is reading. It frees that buffer on
``asg_done`` and pulses ``cell_buffer_free``.

Throughput and latency
----------------------

The peak load is back-to-back events at the full input rate with every cell
copied. Two lanes over 478 cycles give at most 956 cells, which become 1,912
wedge entries, or about 239 per wedge. That is below the 256-cell cap, so the
cap sets the peak power but not the peak rate. Each wedge needs 140 cycles
for the seed pass and 286 for assignment, 426 in all, which fits the
478-cycle period. A cell buffer is busy for about 920 cycles per event (the
478-cycle window, 16 cycles of drain and fill pipeline, and then the seed pass
and assignment), below the 1,434 cycles that three buffers allow.

With the planned 16 seeds the output carries at most 8 x (16 x 3 + 1) + 1 =
393 words per event, so the port is busy in at most 82% of the cycles of the
period. The first synthesis set ``NUM_SEEDS`` to 12 (see the run record
wedge_synth_1), which gives at most 297 words. The peak workload run of the
testbench has ``NUM_SEEDS`` clusters in wedges 0 to 7 (wedges 1 to 6 at the
cell cap) to exercise this.

.. list-table:: Latency from an event's last input cell to its first cluster out
   :header-rows: 1

   * - Step
     - Cycles, worst case
   * - FIFO drain and spine pipeline
     - 12
   * - Fill pipeline
     - 4
   * - Histogram read, smoothing and maxima
     - 140
   * - Assignment of 256 cells, 16 readout bubbles and pipeline
     - 286
   * - Record read and merge chain to the first output word
     - 14
   * - Whole-cluster output stage
     - 2
   * - Total, against a limit of 600
     - 458

These are design budgets. The workload run of the testbench measures them and
prints ``FIGURE event_interval_cycles`` (the mean spacing of event trailers
over the steady part of the run) and ``FIGURE latency_cycles`` (the worst
latency in the run, to the event's first output word, which in the workload
run is always a cluster). Sign-off holds them to 478 and 600.

Timing budget
-------------

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
The logic budget of one flop-to-flop stage at SS is derived below.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 941
   * - Setup uncertainty
     - -28
   * - Scan flop clock-to-output, with its output inverter at a normal load
     - about -105
   * - Scan flop setup
     - about -35
   * - Synchronous reset gate in front of the flop
     - about -25
   * - 5% OCV on the launch clock and data path
     - about -40
   * - Logic per stage
     - about 700

The kit's SRAM views are typical-only, with a clock-to-output of 218 ps and a
setup of 50 ps. The kit's flops slow by about 1.5 times from TT to SS, so
every SDC derates the SRAM instances by 1.5 late at SS and 0.8 early at FF,
beyond the usual 10% for a typical-only view. The SRAM clock-to-output is
then about 330 ps at SS, and we design SRAM paths around it. SRAM outputs
are registered before any logic, and SRAM inputs come from flops through at
most a small mux. Every figure that rests on these views is an estimate.

The critical loops are the accumulate (the bypass mux and the 38-bit add)
and the histogram add, and each must close in one stage. The distance units
take two stages and the minimum tree two.

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

The partition is planned at 24,000 standard cells and 11 SRAMs, at a starting
utilization of 54%. Utilization counts standard-cell and macro area over the
core area after taps, before repair. We assume an average cell of 0.14 um²,
which follows if one cell in five is a scan flop (SDFHx1, 0.36 um²) and the
rest average 0.085 um² (a NAND2xp5 is 0.058 um² and a full adder 0.20 um²).
The synthesis run of the partition replaces this with the real figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Count
     - Area (um²)
   * - Cell buffer, fakeram_256x64
     - 16.72 x 42.0
     - 3
     - 2,106.7
   * - Histogram, fakeregfile_128x64
     - 8.36 x 33.6
     - 4
     - 1,123.6
   * - Cluster records, fakeregfile_32x46
     - 6.08 x 16.8
     - 4
     - 408.6
   * - Standard cells, 24,000 at 0.14 um²
     -
     -
     - 3,360.0
   * - Total
     -
     -
     - 6,998.9

At 54% this needs 12,961 um² of core. Synthesis gave more cells than this
estimate, and the partition as built is 78.192 x 216 um (see Sizes as built).
The long side runs north to south, so the pins sit on the 78.192 um edge
that faces the spine. The partition has 168 signal pins, which take
about 32 um of that edge at four M5 tracks (0.192 um) apart.

Inside a partition the data flow runs from the spine edge outward. The four
record SRAMs sit in a row near the spine edge, beside the readout (as built
they stand just beyond the spine band, see below). The three
cell buffers stand in one column along one long side (126 um of height) and
the four histogram SRAMs along the other (134.4 um), with their pin edges
turned toward the logic between them. The two columns take 25.1 um of the
78.192 um width and leave about 53 um for the logic and the halos. The
tallest column, 134.4 um of histogram SRAMs, and the 16.8 um record row
together leave about 65 um of the 216 um height for halos, the spine band
and the pin area.

Spine band
~~~~~~~~~~

The top has little room for east-west wiring. The spine is 11.88 um tall, and
over a partition the top could only use the gaps between the partition's M6
straps, so the top's nets crowded the spine and its router left shorts on the
partition's M6 supply pins next to it (runs top_route_4 and top_final_3). Each
partition therefore keeps a band of 21.6 um along its spine edge free of every
M6 shape, supply and signal, and the top routes its own M6 there. An M6
keep-out covers the band from the floorplan to the end of detailed routing,
so the grid's M6 stops at the band and no signal uses it, and it is removed
afterwards so that the abstract shows the band empty. The rows in the band
draw their current up the M5 straps to the first M6 pair above it. No SRAM
may stand in the band, so the four record SRAMs sit at y = 23.76 um, in line
with the cell buffers, rather than at the spine edge. ``make -f flow/flow.mk
wedge-band-check`` checks the final database for M6 shapes in the band.

The partition's grid was strengthened at the same time to meet its 0.45%
share of the drop in sign-off, which counts each SRAM at the kit's placeholder
power as well as the figure of this specification. The record SRAMs' current
came up 0.12 um M5 straps through two-cut vias. The M5 straps over every SRAM
are now 0.504 um wide, those over the rows 0.216 um, and the record SRAMs'
straps stand either side of their supply bars' midpoints. Sign-off reads
0.33% on VDD and 0.28% on VSS (run signoff_wedge_6), against 0.60% and 0.64%
before.

The SRAMs' supply pins are M4 bars 0.096 um tall, and pdngen joins each bar
to an M5 strap with a via array whose M4 enclosure is the bar's whole height
and, at the pin side, reaches 0.048 um past the bar's end. The kit ships no
layout for these SRAMs, so in the GDS that the top merges the enclosures
stand alone. A height of 0.096 um is an even multiple of the M4 width, which
the deck forbids (M4.W.3), and near the pins the enclosure comes within
0.036 um of the router's pin wires (M4.S.2). Sign-off of the top met 2,786
such markers (run top_final_5c). After pdngen the flow therefore replaces
each of these vias by one whose M4 enclosure is 0.072 um tall, from the
bar's lower edge, and stays 0.096 um inside the bar's ends
(``flow/scripts/wedge_sram_vias.tcl``). The cuts keep their places, and
those at a bar's end that lose their enclosure are dropped. In the
partition of the release run this replaced 6,223 vias by three via shapes
and dropped 1,022 of their cuts (run signoff_run_2). The kit's deck, run by
hand on two windows of a routed copy around a register file and a buffer
SRAM, found both rules there before the change and neither after it (run
wedge_grid_3).

Sizes as built
~~~~~~~~~~~~~~

The synthesized partition is larger than planned: 38,568 cells at 16 seeds
(run wedge_synth_1) and 31,159 at the 12 seeds that were then chosen (run
ci_local_1). The first route showed that the flow's default ABC script maps
the accumulate adders as ripple chains, 58 ps short of the stage budget
(run wedge_route_1), so the partition is now synthesized with ABC's
delay-oriented script: 37,436 cells and 8,257 um² after synthesis. The cells,
taps and macros then take about 8,920 um² at the start of placement, so the
54% starting utilization needs about 16,500 um² of core. We keep the height
at 216 um (25 rows of 8.64 um, so that the mirrored copies stay on the track
grid) and take a width of 78.192 um, a multiple of the 0.432 um site pitch,
which gives a core of 77.328 x 213.84 um and 53.9%. The die grows with the
partition to 425.088 x 454.68 um (see Die).
Every SRAM stands on a 2.16 um step in y, the least step on both the row
grid and the M4 track grid, because the SRAM pins are M4 squares that the
router can reach only on a track.
The planned sizes are therefore corrected to the measured ones. The first
synthesis at 16 seeds gave 38,568 partition cells, so ``NUM_SEEDS`` went to
its floor of 12, and the function cannot shrink further without dropping a
part of it. The plan is now 37,500 cells a partition and 38,000 in the top,
against the 24,000 and 15,000 first estimated. Both lie within sign-off's
size check at their level (run top_final_3: 38,057 synthesized cells at the
top, run signoff_wedge_5: 37,425 in a partition). The table under Partition
size keeps the first estimate, against which the built sizes are compared.

Die
~~~

The die holds two rows of four partitions on either side of a horizontal
spine. The lower row is mirrored (MX), so every partition's pins face the
spine. Partition columns are numbered 0 to 3 from west to east, and column
``k`` holds wedge ``2k`` in the upper row and wedge ``2k+1`` in the lower row,
so the merge chain meets the wedges in order as it runs east.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Holds
   * - West strip
     - 15.12 wide
     - input registers, the router's admission and FIFO-occupancy state
   * - Partition columns
     - 4 x 78.192, at an 89.856 um pitch
     - the eight partitions, 216 um tall
   * - Channels between columns
     - 3 x 11.664
     - routing, repeaters, and spine logic up to 150 um from the spine
   * - Spine
     - 11.88 tall
     - wedge FIFOs, settings, wedge output buffers, merge chain
   * - East strip
     - 62.208 wide
     - PLL keep-out, APB block, power controller, last merge stage, output registers
   * - North and south margins
     - 5.4 tall
     - no cells

The width is 15.12 + 3 x 89.856 + 78.192 + 62.208 = 425.088 um, and the
height is 5.4 + 2 x 216 + 11.88 + 5.4 = 454.68 um. The channels (11.664 um)
and the spine (11.88 um) are within the 12 um limit. The core takes the
whole width of the die and stops 0.54 um short of its north and south
edges. Cells may stand in a channel only up to 150 um from the spine, so
that each column's FIFOs and merge stage fit beside their partition pins,
and the north and south margins between the strips are closed to them.

First plan, before synthesis at full size: a 393 x 393 um die with
70 x 185 um partitions at an 82 um pitch, 12 um channels and spine, and
seven bump rows from y = 46.5 to 346.5 um.

The PLL keep-out is 60 x 60 um at the northeast corner, from x = 365.088 um
and from y = 394.68 um. It holds no cells, no routing on any layer and no
bump. The east strip is the keep-out's 60 um plus 2.208 um to the last
partition column. The top's cells (38,000 planned) share about 54,600 um²
outside the partitions and the keep-out, so the top is limited by wiring
along the spine rather than by area.

Cells enter on the west edge. Clusters, APB and the power pins leave on the
east edge, and ``clk`` enters on the east edge just below the keep-out, where
the PLL output is. Partitions route on M1 to M6 and the top on M1 to M7.

Bumps
~~~~~

Bumps lie on a 50 um grid. One row runs along the middle of the spine
(y = 227.34 um), which puts nine rows from y = 27.34 to 427.34 um, four over
each partition row. The eight columns lie at x = 23 + 50 i um, from 23 to
373 um. Supply and VSS sites alternate in a checkerboard, and the spine's
site at x = 23 um is a supply site. A supply site whose center is over a
partition is VDD_CL, and any other supply site is VDD_AON. A site whose
16 um pad would reach the PLL keep-out or the die's edge is left out.

.. list-table::
   :header-rows: 1

   * - Sites
     - VDD_CL
     - VDD_AON
     - VSS
     - Total
   * - Over partitions
     - 28
     -
     - 28
     - 56
   * - Spine and east strip
     -
     - 8
     - 7
     - 15
   * - Total
     - 28
     - 8
     - 35
     - 71
   * - In the keep-out (x = 373, y = 427.34)
     -
     -
     -
     - 1, not placed

``make -f flow/checks.mk top-bumps`` derives the sites from the top's
floorplan and writes them, as the M9 strap points under each pad, to
``signoff/clu_top.bumps.toml``, which sign-off's configuration includes.
The integration notes give the map site by site.

The partition pitch (89.856 um) does not match the bump pitch (50 um).
Partition columns 0 to 2 have two bump columns over each partition and
column 3 only one, because the column at x = 373 um stands in the east
strip. A partition thus has four VDD_CL bumps of its own, or two in
column 3. The column at x = 273 um lies 0.024 um inside the east edge of
partition column 2, so its supply sites are VDD_CL although almost half of
each pad lies over the channel. The keep-out removes one site in the east
strip and none over a partition, but the mesh stops at its edge, so the
northeast corner of the partition beside it is fed only from the west and
south. We therefore do not rely on the bumps over a partition.
The M8 and M9 mesh carries VDD_CL, VDD_AON and VSS interleaved over the whole
die outside the keep-out, so every VDD_CL bump serves every partition. Below
M8 each domain has its own grid: M1 rails and M5 and M6 straps inside a
partition, and the top's own rails and straps outside. Sign-off sees each bump
as the points of its net's M9 straps under a 16 um pad.

Clocking
--------

``clk`` enters on the east edge just below the keep-out. It runs down the east
strip to the spine and along the spine to the spine's midpoint, between
partition columns 1 and 2. From there a balanced tree reaches one tap per
partition column, on the spine. Each tap drives the clock pins of its two
facing partitions through their clock gates and the column's top logic through
leaf buffers, so the top's registers see about the partitions' own insertion
delay. The input registers of the west strip hang on column 0's tap, and the
east strip's registers on a branch balanced to the same delay.

Port budgets at both levels count from the mean clock arrival at the port
registers, and every port register must lie within 5% of the period of that
mean (47.05 ps for ``clk`` in the functional modes). A
register stage sits between the last merge stage and the output registers, so
the skew between the spine and the east strip falls on a short hop. Inside the
partition the port budget is 55% of the period outside and 45% inside, again
from the mean arrival at its own port registers.

The power controller stops the partition clocks with these gates, one per
partition in the top, next to the column tap. Every clock gate is a
``clu_clock_gate`` with its test enable on ``scan_en``.

``pclk`` enters on the east edge and clocks only the APB block in the east
strip, through a small tree of its own. The commit and snapshot requests
and their acknowledge cross in two-flop synchronizers (``clu_sync``). The
held settings and the snapshot registers cross as buses without
synchronizers: the held settings are stable while the request is high and
are taken in the first cycle of the synchronized request, and the snapshot
registers are read only while ``STATUS[0]`` is low, by the rule of the
interface specification, with nothing in hardware to enforce it.

The latency from the ``clk`` pin to the mean of the port registers, which the
chip team needs for its own budgets, will come from the clock-tree run of the
top and goes into the integration notes.

Power domains
-------------

VDD_CL feeds the eight partitions and VDD_AON the top, both at 0.7 V with a
common VSS, so no level shifters are needed. The UPF states the two domains,
the isolation strategy and the power states. Every partition output, the scan
and ready outputs included, passes a clamp in the top (``clu_clamp``, AND gates
on VDD_AON) and is then registered again in the top. A clamped output reads
0. Each wedge's clamps have two enables, which come from a pair of always-on
registers of that wedge in ``clu_wedge_iso``, placed at the partition's pin
edge beside its clamps. The ready enable covers the wedge's ``cell_ready``
output and the clamp enable covers all the others. The power controller gives
the next value of both, and every wedge's pair loads it in the same cycle as
the controller's isolation flop and ``all_clamped``, the register behind
``pwr_cl_iso``. Each enable is ORed with ``scan_en`` at its wedge (see Scan
and test modes).

.. list-table::
   :header-rows: 1

   * - Register
     - Instance
     - Reset
     - High in states
     - Drives
   * - ``clamp_enable_q``
     - ``g_iso[w].u_wedge_iso``, one per wedge
     - 0
     - 4
     - clamps of wedge ``w``'s control, cluster and scan outputs
   * - ``ready_clamp_enable_q``
     - ``g_iso[w].u_wedge_iso``, one per wedge
     - 0
     - 3 and 4
     - clamp of wedge ``w``'s ``cell_ready``
   * - ``isolate``
     - ``u_power_ctrl``
     - 1
     - 0 to 3
     - ``STATUS[2]``
   * - ``all_clamped``
     - ``u_power_ctrl``
     - 1
     - 0, 1 and 2 up to its last 9 cycles
     - ``pwr_cl_iso``, ANDed with ``scan_mode`` low

The enables are per partition because one enable net to all 576 clamps cannot
be placed well. The net from a partition output to its clamp is kept from
repair, since a buffer there would sit on VDD_AON with a floating input while
VDD_CL is off, so every clamp must stand at its partition pin. A clamp left
far from its pin makes that net long (66 fF and 852 ps of slew on a partition
scan output in the placement trial top_place_7), and with all clamps moved to
their pins the single enable net spanned the die and became the worst path
(-349.9 ps in top_place_8). With a register pair at each partition, every
enable net stays inside one clamp group. The wire across the die is then the
registers' data input, which starts at the wedges' ready registers and
carries the controller's next-state logic and its synchronous reset in the
same cycle (58 ps of slack at SS in a placement trial with ideal clocks), so
this endpoint group is one to watch in the top's timing. Synthesis keeps the
eight pairs apart, although they load the same value.

The power controller steps through the states that ``STATUS[5:3]`` shows.

.. list-table::
   :header-rows: 1

   * - State
     - Clamps
     - Partition clocks and reset
     - Leaves when
   * - 0 off
     - closed
     - stopped, in reset
     - ``pwr_cl_good`` is high and ``pwr_cl_alert`` is low
   * - 1 settle
     - closed
     - stopped, in reset
     - ``SETTLE_CYCLES`` have passed
   * - 2 partition reset
     - closed
     - running, in reset
     - ``RESET_CYCLES`` have passed, then the ready clamps open and the reset is released
   * - 3 wait for ready
     - ready clamps open
     - running
     - every wedge shows ``cell_ready``, at the end of its 128-cycle sweep
   * - 4 run
     - open
     - running
     - ``pwr_cl_alert`` rises

An alert in any of the states 1 to 3 sends the controller back to the off
state. ``pwr_cl_iso`` is high only while every clamp is closed, in states 0
and 1 and in state 2 until its last 9 cycles, so it falls 9 cycles before
the ready clamps open. The regulator starts a cut of VDD_CL only in a cycle
in which it sees ``pwr_cl_iso`` high. In the wait for ready the ready clamps
pass each wedge's ``cell_ready`` into always-on registers, so a cut there
must wait until an alert has closed them again.

The early fall covers a cut that the regulator starts in the last cycle of
``pwr_cl_iso`` high. The controller sees ``pwr_cl_good`` and
``pwr_cl_alert`` only through a two-flop synchronizer, so a pin change
reaches the state register two or three cycles later. If the regulator
lowers ``pwr_cl_good`` or raises ``pwr_cl_alert`` within 5 cycles of the
last cycle in which it saw ``pwr_cl_iso`` high, the controller leaves the
partition reset for the off state before the ready clamps open. The lead
of 9 cycles allows for a pin that settles late in its cycle, so that the
regulator sees it high one cycle longer, and for a first synchronizer stage
that resolves a cycle late. For example, the last cycle with
``all_clamped`` high is count 6 of the partition reset. A regulator that
still sees the pin high in count 7 and lowers ``pwr_cl_good`` 5 cycles
later has it low in count 12. The synchronized pin is low in count 14, and
the controller goes to the off state at the end of that cycle instead of
the wait for ready at the end of count 15. With a first stage that resolves
late, the off state comes at the end of count 15, and the ready clamps stay
closed. A regulator that reacts more slowly must raise ``pwr_cl_alert``
first and cut only once ``pwr_cl_iso`` is high again. ``all_clamped`` loads
0 when the next state is the partition reset with a next count of
``RESET_CYCLES`` - 9 or more, as well as in states 3 and 4.

In the run state or the wait for ready, a rising ``pwr_cl_alert`` passes a
synchronizer, and within 8 cycles the controller clears both enable
registers of every wedge, raises ``pwr_cl_iso``, stops the partition clocks
and asserts the partition reset. For example, an alert that reaches the pin
halfway through the sweep is seen by the state register three cycles later,
and ``pwr_cl_iso`` rises in that same cycle. The regulator may then cut
VDD_CL, and it holds ``pwr_cl_good`` low until VDD_CL is back. A core reset
clears the same registers, raises ``pwr_cl_iso`` and enters the same
sequence at the off state, so the partitions always go through their reset
and histogram sweep before an event is admitted.

The ready clamps need their own enable because the controller must see
``cell_ready`` before it may open the other clamps. With one enable the ready
signals would stay clamped low and the controller would wait forever.

While VDD_CL is off the top keeps running. APB works, events are refused
because the controller is not in the run state, and owed events end with
flagged trailers. The credit counts restart at 3 and 2 when the run state
begins.

IR budget
---------

The limit is 3% static drop on each of VDD_CL, VDD_AON and VSS at 1.25 times
the peak power. Static drop is linear in current, so at the workload's power
the limit is 3% / 1.25 = 2.4%. The peak workload gives each wedge about 239
cells per event rather than its cap of 256, so we scale the partitions'
power by 256/239 as well, and the limit at the workload's power becomes
2.4% x 239/256 = 2.24%. For IR each 256x64 counts at 0.9 mW, each 128x64 at
0.8 mW and each 32x46 at 0.4 mW.

The drops inside a partition and at the top add, so the limit is shared
between the levels on every rail:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Path
   * - Partition
     - 0.45%
     - 3.2 mV
     - partition power pins to its cells and SRAMs
   * - Top
     - 1.75%
     - 12.3 mV
     - bumps to the partition pins and to the top's cells
   * - Total
     - 2.20%
     - 15.4 mV
     - 0.04% below the 2.24% limit

The top takes the larger share because its mesh carries the current of all
eight partitions from bumps that do not line up with them, across up to one
bump pitch and through the via stacks from M9 down to the partitions' M6
straps. Inside a partition the M5 and M6 straps are close together and the
current of one partition is small, so the drop there is short and local. The
drop at each partition instance is read from the top's voltage map.

Scan and test modes
-------------------

Every flop is a scan flop (SDFH, with the synchronous reset as a gate in front
of its data input). The chains are stitched in the flow, and the RTL ties the
scan outputs low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - 0 to 31
     - ``clk``
     - four per partition, chain ``4w + c`` is chain ``c`` of wedge ``w``
   * - 32 to 35
     - ``clk``
     - the top, one per column group
   * - 36
     - ``pclk``
     - the APB block

No chain mixes ``clk`` and ``pclk``, and no chain ends on the first stage of a
synchronizer. Shift runs at 100 MHz on both clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Description
   * - ``func``
     - 0.941 ns
     - 10 ns
     - normal operation, both domains on
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_mode`` and ``scan_en`` high
   * - ``cl_off``
     - 0.941 ns
     - 10 ns
     - top only, VDD_CL off and the partition outputs clamped

The partition chains leave through the clamps, and the clamp enable
registers are themselves on chains, so shifting would close the clamps
whenever a 0 passed through one of them. Each wedge's clamp enables are
therefore forced open while ``scan_en`` is high. ``pwr_cl_iso`` is held low
while ``scan_mode`` is high, so VDD_CL stays on in every test mode.

The flow's functional constraints leave ``scan_en`` free, so that the flow
also times and repairs the shift paths. Their multicycle paths rest on a test
rule: ``scan_en`` changes only while both clocks run at the 10 ns shift
period, within a quarter of the core period (0.235 ns) after a rising edge,
and the clocks stay at that period until the capture edge. Paths from
``scan_en`` get ten core cycles for setup and keep their hold check on the
launch edge, and in the partition so do the paths from ``scan_in`` and to
``scan_out``. Sign-off's functional modes hold ``scan_en`` low and carry no
such exception. The scan shift testbench (``tb/scan_shift_tb.sv``) asserts
the rule. It fails when ``scan_en`` or ``scan_in`` changes later after an
edge, or when any clock period, before or after ``scan_en`` changes, is not
10 ns, and it passes on the final netlists of both levels.
