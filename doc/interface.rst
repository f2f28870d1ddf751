Interface
=========

This page gives what is seen at the ports and registers of ``clu_top`` and of
its partition ``clu_wedge``, fully enough to write a testbench and a reference
model from it. Numbers that the RTL takes from ``clu_pkg`` are named in
capitals; their values are in the parameter table at the end.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz (0.941 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cell_valid``
     - in
     - 2
     - clk
     - one valid bit per lane
   * - ``cell_data``
     - in
     - 96
     - clk
     - lane 0 in [47:0], lane 1 in [95:48], trigger cell format
   * - ``cell_last``
     - in
     - 1
     - clk
     - last cycle of an event window, with or without valid cells
   * - ``clu_valid``
     - out
     - 1
     - clk
     - output word valid
   * - ``clu_data``
     - out
     - 64
     - clk
     - output word
   * - ``clu_last``
     - out
     - 1
     - clk
     - high with the event trailer, the last word of an event
   * - ``clu_ready``
     - in
     - 1
     - clk
     - a word moves when ``clu_valid`` and ``clu_ready`` are high at a rising
       edge; while ``clu_ready`` is low, ``clu_valid`` and the word hold
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 3
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - low only while the APB side is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - error response, see the register map
   * - ``pwr_cl_alert``
     - in
     - 1
     - async
     - overcurrent alert from the board regulator
   * - ``pwr_cl_good``
     - in
     - 1
     - async
     - VDD_CL is up and stable
   * - ``pwr_cl_iso``
     - out
     - 1
     - clk
     - every partition output is clamped, VDD_CL may be cut
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - static, high in every test mode
   * - ``scan_in``
     - in
     - 37
     -
     - chain inputs, see below
   * - ``scan_out``
     - out
     - 37
     -
     - chain outputs

Scan chains 0 to 31 belong to the partitions (chain ``4*w + c`` is chain
``c`` of wedge ``w``). Chains 32 to 35 are the top's ``clk`` chains, one per
column group, and chain 36 is the ``pclk`` chain. In the RTL the top's own
scan outputs and the partitions' scan outputs are tied low; the chains are
stitched in the flow.

Trigger cell format
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [47:30]
     - energy
     - unsigned, 18 bits
   * - [29:18]
     - rz
     - unsigned, 12 bits
   * - [17:6]
     - phi
     - sector-global, 4096 units, 512 per wedge
   * - [5:0]
     - layer
     - unsigned, 6 bits

Events
------

An event window starts in the cycle after a ``cell_last`` cycle (or in the
first cycle after the core reset ends) and ends with the next ``cell_last``
cycle, which may carry cells. Every event gets an event number, an 8-bit
count that starts at 0 after a core reset and wraps. The number advances at
every window, whether the event is admitted or refused.

The top decides once, in the first cycle of a window, whether the event is
admitted, for all wedges together. An event is admitted only if all of these
hold in that cycle:

* the power controller is in its run state (clamps open);
* every wedge has at least one free cell buffer and one cleared histogram bank,
  by the top's own credit counts (below);
* the previous admitted event opened at least ``MIN_EVENT_GAP`` cycles earlier,
  or no event has been admitted since the run state began;
* fewer than 16 admitted events have not yet passed their event trailer from
  the merge chain to the output stage. The
  credits keep this below 16 in the run state, so it binds only when flagged
  events are still queued behind a long output stall after a cut.

A refused event produces no output at all. Its cells are not counted as
dropped. The gap in event numbers and the ``REFUSED`` counter show it. The
rule on ``MIN_EVENT_GAP`` keeps the settings of one event apart from the next
(see Settings) and never binds at the normal 478-cycle event spacing.

Credits. The top keeps, per wedge, a count of free cell buffers (3 after the
run state begins) and of cleared banks (2). Admitting an event takes one of
each from every wedge. A wedge returns a buffer with a one-cycle pulse on
``cell_buffer_free`` when the event's assignment ends, and a bank with a pulse
on ``cell_bank_free`` when the event's seed pass has cleared it. The counts
reset to 3 and 2 whenever the run state begins.

Routing and the wedge FIFOs
---------------------------

Each valid cell of an admitted event goes to wedge ``w = phi[11:9]`` with
local phi ``o = phi[8:0]``. It is also copied:

* to wedge ``w - 1`` if ``w > 0`` and ``o < BOUNDARY_WIDTH``, with local phi ``o + 512``;
* to wedge ``w + 1`` if ``w < 7`` and ``o >= 512 - BOUNDARY_WIDTH``, with local phi ``o - 512``.

Local phi is a 12-bit two's complement value, from -64 to 575. A copy is
handled exactly like a wedge's own cell from here on. The word sent to the
wedge is ``{energy, rz, local phi, layer}``, 48 bits.

Each wedge has an 8-entry FIFO with two write ports and one read port. Let
``n`` be its occupancy at the start of a cycle and ``m = n - 1`` if ``n > 0``,
else 0 (the entry read in that cycle). The cycle's entries for that wedge are
taken in order, lane 0's first. A cell is written if ``m`` plus the cells
already written for that wedge in this cycle is below 7, and if fewer than
``CELL_CAP`` cells have been written for that wedge in this event. Otherwise
it is dropped and counted. In a ``cell_last`` cycle the last bit goes on the
youngest entry written to that FIFO in that cycle; if none was written, a
marker-only entry carries it. The marker always fits, so an event boundary is
never lost. A FIFO is read every cycle in which it holds an entry, because a
wedge takes one entry per cycle without backpressure.

The event trailer's ``dropped`` field counts the cells of that event dropped
at the FIFOs, over all wedges. ``DROPPED_w`` counts them per wedge, for all
events.

Cells of refused events, and cells that arrive while the power controller is
not in its run state, are discarded without counting.

Wedge processing
----------------

Every admitted event reaches every wedge as a sequence of entries that ends
with the last bit, and a wedge processes events strictly in order. For each
event a wedge:

1. **Fills.** Each cell is stored in one of three cell buffers and added into
   the current histogram bank. The bin is row ``r = rz[11:7]`` and column
   ``c = (phi + 256) >> 5`` with the local phi, so columns 8 to 23 are the
   wedge's own and columns 6, 7, 24 and 25 hold copies. The bin gains
   ``energy >> HIST_SHIFT`` and saturates at 65535.
2. **Seeds.** After the event closes, the bank is read, smoothed and cleared.
   The smoothed bin is

   ``S(r,c) = (4 H(r,c) + 2 (H(r-1,c) + H(r+1,c) + H(r,c-1) + H(r,c+1)) + H(r-1,c-1) + H(r-1,c+1) + H(r+1,c-1) + H(r+1,c+1)) >> 2``

   with bins outside the 32 x 32 grid read as 0. Bin ``(r,c)`` is a seed if
   ``8 <= c <= 23``, ``S(r,c) > SEED_THRESHOLD``, ``S(r,c)`` is greater than
   ``S`` at ``(r-1,c-1)``, ``(r-1,c)``, ``(r-1,c+1)`` and ``(r,c-1)``, and at
   least equal to ``S`` at ``(r,c+1)``, ``(r+1,c-1)``, ``(r+1,c)`` and
   ``(r+1,c+1)`` (neighbors outside the grid read as 0). Seeds are numbered
   in scan order (``r`` ascending, then ``c`` ascending). The first
   ``NUM_SEEDS`` are kept as seeds 0 upward; all are counted in
   ``seeds_found``.
3. **Assigns.** Each cell of the event, in arrival order, is compared with
   every kept seed ``k`` at ``(r_k, c_k)``:

   ``dr = (rz >> 2) - (32 r_k + 16)``, ``dp = phi - (32 (c_k - 8) + 16)``, ``d = dr*dr + dp*dp``

   which is the squared distance in 1/32 of a bin. The cell joins the seed
   with the smallest ``d`` (the lower index on a tie) if that ``d`` is at
   most ``RADIUS_SQ``; otherwise it is unassigned.
4. **Accumulates.** Each seed's cluster keeps exact sums over its cells: the
   count, ``sum E``, ``sum E*rz``, ``sum E*(phi + 64)``, ``sum E*layer`` and
   ``sum E*layer*layer``.
5. **Reads out.** Clusters whose count is at least 1 leave in seed order,
   three words each, followed by the wedge trailer.

The smoothing weights keep an isolated deposit's seed on its own bin: one
cell alone gives ``S`` of 4, 2 and 1 quarters at its bin, edges and corners.
With copies histogrammed and seeds only in the own columns, a shower that
straddles a wedge edge gives the same smoothed values in both wedges, and
the scan-order rule puts its seed in exactly one of them.

A cell near seeds of both wedges is counted in both, once as a cell and once
as a copy. That is the expected cost of independent wedges.

Output words
------------

Every event gives, in order, the words of wedge 0, then wedge 1 and so on to
wedge 7, and then one event trailer with ``clu_last`` high. A wedge's words
are its clusters and then its wedge trailer. Only whole clusters leave.

Cluster, three words. With the 190-bit payload
``P = {r_k[4:0], c_k[4:0], count[8:0], sum_e[25:0], sum_erz[37:0], sum_ephi[35:0], sum_elayer[31:0], sum_elayer2[37:0], 1'b0}``:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - 0
     - ``{2'b01, P[189:128]}``
   * - 1
     - ``P[127:64]``
   * - 2
     - ``P[63:0]``

Wedge trailer:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:62]
     - type
     - 2'b10
   * - [61:59]
     - wedge
     - 0 to 7
   * - [58]
     - flagged
     - 1 if the top ended this wedge's event after a VDD_CL cut
   * - [57:50]
     - event
     - event number
   * - [49:45]
     - clusters
     - clusters sent by the wedge for the event
   * - [44:36]
     - cells
     - cells received for the event, copies included
   * - [35:27]
     - unassigned
     - cells that joined no seed
   * - [26:17]
     - seeds_found
     - seeds before the ``NUM_SEEDS`` cut
   * - [16:0]
     - zero
     -

A flagged trailer has zero in bits [49:0].

Event trailer, with ``clu_last`` high:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:62]
     - type
     - 2'b11
   * - [61:54]
     - event
     - event number
   * - [53:46]
     - flagged
     - one bit per wedge whose trailer is flagged
   * - [45:38]
     - clusters
     - sum of the clusters fields of the unflagged wedge trailers
   * - [37:27]
     - dropped
     - cells of the event dropped at the FIFOs, saturating at 2047
   * - [26:0]
     - zero
     -

APB registers
-------------

``apb_pready`` is high in every cycle except while the APB side is in reset,
so every transfer takes two ``pclk`` cycles. A write takes effect at the end
of its setup phase. An access to an address not in the table, or a write to
a read-only register, gets ``apb_pslverr`` and changes nothing; a read then
returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x434C5530
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] command busy, [1] run state, [2] isolation flop, [5:3] power state
   * - 0x008
     - ``COMMAND``
     - WO
     - 0
     - [0] commit settings, [1] snapshot counters; reads as 0
   * - 0x010
     - ``HIST_SHIFT``
     - RW
     - 4
     - [3:0], a value below 2 is stored as 2
   * - 0x014
     - ``SEED_THRESHOLD``
     - RW
     - 1024
     - [17:0], in smoothed bin units
   * - 0x018
     - ``RADIUS_SQ``
     - RW
     - 2048
     - [15:0], in (1/32 bin) squared
   * - 0x020
     - ``EVENTS``
     - RO
     - 0
     - [15:0] event windows opened, snapshot
   * - 0x024
     - ``REFUSED``
     - RO
     - 0
     - [15:0] events refused, snapshot
   * - 0x028
     - ``CUTS``
     - RO
     - 0
     - [15:0] VDD_CL cuts seen in the run state, snapshot
   * - 0x040 + 4w
     - ``DROPPED_w``
     - RO
     - 0
     - [15:0] cells dropped at wedge ``w``'s FIFO, snapshot

``STATUS[5:1]`` reach ``pclk`` through a synchronizer and change only when two
``pclk`` samples agree, so a read can show a state up to ten ``pclk`` cycles
old, a state shorter than two ``pclk`` cycles may not show, and they read 0
until two samples agree after an APB reset.

The counters behind the snapshots saturate at 65535 and live in the ``clk``
domain. Snapshot registers are read when ``STATUS[0]`` is low; while it is
high they can be in the middle of an update. A core reset (``rst_n``) clears
them at any time, whatever ``STATUS[0]`` shows, so a read that meets a core
reset can return a mix of old and cleared bits: software reads the counters
only while the core is out of reset. STATUS [5:3] gives the power state: 0 off, 1 settle, 2 partition
reset, 3 wait for ready, 4 run.

Settings
--------

``HIST_SHIFT``, ``SEED_THRESHOLD`` and ``RADIUS_SQ`` are staged on the APB
side and take effect together. A ``COMMAND`` write with bit 0 set copies the
staged set into a held set and starts a four-phase handshake to ``clk``, where
the held set becomes the active set. A write with bit 1 set asks the ``clk``
side to copy the live counters into the snapshot registers. Both bits may be
set in one write. ``STATUS[0]`` is high until the ``clk`` side has answered. A
``COMMAND`` write while busy is ignored and answered with ``apb_pslverr``.
Staged registers can be written at any time.

The top samples the active set in the first cycle of every admitted event,
and that event uses it in every wedge, from filling to assignment, whatever
is committed later. A commit whose handshake completes while an event is
open applies from the next admitted event.

Clusters and power
------------------

When ``pwr_cl_alert`` rises, the power controller clears the clamp enable
registers of every wedge within 8 cycles, which closes the clamps, and in
the same cycle it sets the isolation flop, raises ``pwr_cl_iso``, stops the
partition clocks and holds the partition reset. The regulator starts a cut
of VDD_CL only while ``pwr_cl_iso`` is high, and it holds ``pwr_cl_good``
low until VDD_CL is back. The controller waits for ``pwr_cl_good`` high and
``pwr_cl_alert`` low, waits ``SETTLE_CYCLES`` and runs the partition clocks
under reset for ``RESET_CYCLES``. It lowers ``pwr_cl_iso`` 9 cycles before
the end of the partition reset, with every clamp still closed, and then
opens the clamps of the wedges' ready outputs and releases the partition
reset. It waits until every wedge reports ready after its 128-cycle
histogram sweep, opens the other clamps and enters the run state, 141
cycles after ``pwr_cl_iso`` fell. A window that opens at the pins in that
cycle is the first that can be admitted, and one that opens a cycle earlier
is refused. A core reset goes through the same sequence from the off state.

Outside the test modes ``pwr_cl_iso`` is high only while every clamp is
closed. It is low in the last 9 cycles of the partition reset, in the wait
for ready and in the run state. The regulator may decide to cut VDD_CL in
any cycle in which it sees ``pwr_cl_iso`` high, and within 5 cycles of the
last moment at which it saw the pin high it must have lowered
``pwr_cl_good`` or raised ``pwr_cl_alert``. The
controller then sees the cut through its synchronizer (at most 3 cycles)
before the ready clamps open and returns to the off state. A regulator that
reacts more slowly must raise ``pwr_cl_alert`` first and cut only once
``pwr_cl_iso`` is high again. A latch-up in the last cycles of the
partition reset or while the wedges sweep is handled like one in the run
state: the regulator raises ``pwr_cl_alert``, the controller closes the
ready clamps and raises ``pwr_cl_iso`` within 8 cycles, and only then may
VDD_CL be cut. A cut decided while ``pwr_cl_iso`` is low, or one that the
controller sees too late, would send the partitions' unknown ready outputs
into always-on registers.

At the cycle in which the clamps close, every event that was admitted and
for which a wedge has not yet delivered its wedge trailer into the top is
owed by that wedge. The top ends each owed event itself: when the merge
reaches that wedge for that event, it sends a flagged wedge trailer. The top's
per-wedge output buffers and the wedge FIFOs are emptied when the clamps
close. Whole clusters that had left the wedge's buffer in the top before the
cut still leave; a cluster cut short is discarded. An alert in any state
other than the run state sends the controller back to the off state, with the clamps still
closed. ``pwr_cl_good`` falling outside the off state counts as an alert. Each of these events still ends with its event
trailer, whose flagged field names the wedges concerned. An event whose
window is still open at the cut is ended the same way, so its trailers can
leave before its ``cell_last`` cycle.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The whole ``clk`` domain, the partitions through the power controller
       sequence, the active settings and the counters. Events in flight are
       lost without trailers, a cluster being sent can be cut short, and
       numbering restarts at 0. ``clu_valid`` is
       low from the fourth ``clk`` cycle of the reset. The APB side keeps its state.
       A handshake under way completes after the reset, and its set may be
       active or not, so software commits again after a core reset.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB side: staged settings to their reset values, busy cleared,
       ``apb_pready`` low until two ``pclk`` cycles after the reset ends. The
       ``clk`` side keeps its active settings. A ``COMMAND`` write whose setup
       phase has ended counts as a commit under way. A commit under way at
       the reset may be applied or not; the order is free.

Both resets are asynchronous at the pins and synchronized to their own clock
by two flops; both may be asserted together and in any order. From an
unknown state, such as power-up, ``rst_n`` must stay asserted until
``presetn`` has been released. The ``clk`` side samples the APB side's
command request without a reset of its own, so a request flop that comes up
high before the APB side has seen its reset would commit random staged
settings as the active ones. No cell is
accepted while the ``clk`` side is in reset or outside the run state, and no
APB transfer completes while the APB side is in reset.

Partition ports
---------------

``clu_wedge`` registers every input and every output inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset from the power controller, active low
   * - ``cell_valid``, ``cell_last``
     - in
     - 1, 1
     - entry with a cell, entry that ends the event; both low is no entry
   * - ``cell_data``
     - in
     - 48
     - ``{energy, rz, local phi, layer}``
   * - ``cell_ready``
     - out
     - 1
     - the histogram sweep after reset has ended
   * - ``cell_buffer_free``, ``cell_bank_free``
     - out
     - 1, 1
     - one-cycle credit pulses, see Events
   * - ``cfg_hist_shift``, ``cfg_seed_threshold``, ``cfg_radius_sq``
     - in
     - 4, 18, 16
     - the event's settings, sampled with the event's first entry
   * - ``clu_valid``, ``clu_data``
     - out
     - 1, 64
     - output words, wedge and event fields of trailers zero
   * - ``clu_credit``
     - in
     - 1
     - one pulse per word slot freed in the top's buffer for this wedge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

A wedge starts with ``WEDGE_CREDITS`` output credits after reset, spends one
per word and gains one per ``clu_credit`` pulse.

The top drives each wedge's ``cfg_*`` from a register of its own. That
register takes the settings of the newest admitted event whenever the wedge's
FIFO and the spine registers behind it hold no last entry of an older event,
and holds its value otherwise. A wedge samples ``cfg_*`` with the first entry
of each event, so it sees that event's settings even when the entry arrives
late in the window behind a backlog. ``MIN_EVENT_GAP`` is longer than the
FIFO and spine latency, so an older event's last entry has always left before
the next admitted event opens.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``NUM_SEEDS``
     - 12
     - seeds kept per wedge and event
   * - ``BOUNDARY_WIDTH``
     - 64
     - phi units copied across an inner wedge edge
   * - ``CELL_CAP``
     - 256
     - cells per wedge and event
   * - ``MIN_EVENT_GAP``
     - 24
     - cycles between the openings of two admitted events
   * - ``SETTLE_CYCLES``
     - 64
     - wait after ``pwr_cl_good`` returns
   * - ``RESET_CYCLES``
     - 16
     - partition clock cycles under reset
   * - ``WEDGE_CREDITS``
     - 8
     - words of the top's buffer for each wedge
