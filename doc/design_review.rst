Design review
=============

The plan was reviewed against the requirements before any design work, and
the revised plan was reviewed again. Each finding is a concrete case that
the plan got wrong, worked through step by step. Every finding below is fixed
in the design as specified, and every high or medium finding names the
testbench runs, simulations and sign-off runs that cover it. Bench runs are
named as in the testbench (``workload``, ``boundary`` and so on), and other
runs as in ``runs/runs.csv``. The bench runs pass on the RTL and on both
partition netlists in signoff_wedge_5 and on the top's final netlist in
top_final_3. Where a covering run still fails, the row says so, and the miss
stands in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The partition chains pass through clamps whose enable flop is itself on
       a chain. Shifting a 0011 pattern zeroes every partition ``scan_out`` on
       half the shift cycles, and ``pwr_cl_iso`` toggles during shift.
     - high
     - Clamp enables forced open while ``scan_en`` is high, ``pwr_cl_iso`` held
       low while ``scan_mode`` is high, VDD_CL on in every test mode.
     - scan shift simulation through every chain of the final netlists:
       scan_shift_3 (top, with ``pwr_cl_iso`` low at every strobe) and
       scan_shift_4 (partition); ``scan-top-bad`` fails on a clamp without
       its scan term (``runs/scan_shift_1.rst``)
   * - R2
     - The histogram banks were cleared only by the seed pass. After power-on,
       a core reset or a VDD_CL restore, the first two events add onto stale
       or unknown bins, and with a power-aware model X reaches ``clu_data``.
     - high
     - A 128-cycle init sweep of the histogram SRAMs after every partition
       reset, a ready flag, clamps opened only after every wedge is ready,
       first-touch bits for the records, clock-gate enables forced on in reset.
     - bench ``resets_alone``, ``resets_both``, ``power_cycle``; four-state
       reset simulation (``runs/reset_x_1.rst``); power-cycle simulation on
       the final netlists, power_cycle_gl_1, where four cuts pass
   * - R3
     - A cut while event N is half sent, for example after two words of a
       cluster, leaves the in-order merge waiting for a wedge that was reset,
       or sends a torn cluster. Events closed but not yet sent had no defined
       end.
     - high
     - The top ends every owed event with a flagged wedge trailer when the
       clamps close, and the output stage sends only whole clusters. The
       reference model follows the same rule.
     - bench ``power_cycle`` (cuts during fill, assignment, readout and
       backpressure); power_cycle_gl_1 (cuts during fill, readout and the
       restore, flagged trailers checked against the model)
   * - R4
     - Readout and accumulation both need the single read port of the record
       SRAMs. With wedges read out in order, wedges 4 to 7 read while the next
       event accumulates in every cycle, and the latency passes 600 cycles.
     - high
     - Readout has priority and inserts at most 16 bubbles per event into
       assignment. The bypass compares are qualified by valid. The latency
       budget becomes 458 cycles.
     - bench ``workload`` (latency figure, back-to-back cells into one cluster
       across a bubble): 342 cycles in signoff_wedge_5 and top_final_3
   * - R5
     - When both lanes hit one wedge in the ``cell_last`` cycle the boundary
       needs a third write, and a full FIFO has no place for it. A lost
       boundary merges two events and puts the wedge one event out of step.
     - medium
     - The last bit rides on the youngest entry, or on a marker-only entry.
       Cells see the FIFO as full at seven entries, so the marker always fits.
     - bench ``fifo_full`` (full FIFO at ``cell_last``, both lanes on one
       wedge at ``cell_last``)
   * - R6
     - Under long output backpressure an event is admitted onto a histogram
       bank whose clear pass has not run, and two events' bins mix without a
       flag.
     - medium
     - Admission only with a free cell buffer and a cleared bank, and a
       double-buffered seed list. S3 later moved this decision to the top.
     - bench ``backpressure`` (released at each phase of a clear pass)
   * - R7
     - 16-bit bins clip an 18-bit cell, so a lone cell of 200,000 cannot pass
       a threshold of 100,000, and seed positions move toward weaker cells.
     - medium
     - Bins sum the energy shifted right by ``HIST_SHIFT`` (at least 2), the
       threshold is in the same units, and the moments keep full precision.
     - bench ``high_energy`` (cells near and above the old clip point,
       and the saturated bins that mutants_2 added)
   * - R8
     - The peak workload gives 239 cells per wedge, below the 256-cell cap
       that defines peak power, so IR would be judged at about 1.17 times peak
       instead of 1.25.
     - medium
     - Partition power scaled by 256/239. The limit is 2.24% in all, 0.45% in
       the partition and 1.75% at the top.
     - sign-off ir at both levels, open at both: signoff_wedge_5 reads
       0.64% with the kit's SRAM power (a tool row), the project's own check
       0.20% and 0.34% on wedge_eco_2; the top at each partition's 16.5 mW
       fails on VDD_AON and VSS (ir_lock_1)
   * - R9
     - With an 82 um partition pitch on a 50 um bump grid, some partitions sit
       under a single bump column and get one or two VDD_CL bumps, for about
       5% drop.
     - high
     - M8 and M9 carry all three nets over the whole die, so every VDD_CL bump
       serves every partition. Bumps are given to sign-off as strap points
       under a 16 um pad, and the drop is read per instance.
     - sign-off ir at the top (top_final_3, ir_lock_1, both fail) and the
       project's own check on the new grid (top_grid_1); IR maps per rail
       from top_final_3
   * - R10
     - Output registers clocked at the partitions' insertion delay cannot meet
       a 380 ps output delay counted from the clock pin.
     - medium
     - Port budgets count from the mean clock arrival at the port registers,
       which are held within 5% of the period of that mean (47.05 ps for
       ``clk`` in the functional modes). A register stage separates the last
       merge stage from the output registers. The integration notes give the
       clock latency at the ports.
     - sign-off slack and clocks at the top and flat timing, all three
       still failing in top_final_3 (port registers up to 74.7 ps from
       their mean)
   * - R11
     - The 790 ps stage budget left out the scan flop's clock-to-output and
       setup at SS, and a 10% derate understates a typical-only SRAM view.
     - medium
     - A stage budget of about 700 ps. SRAM paths designed for about 330 ps,
       with the SRAMs derated by 1.5 late at SS and 0.8 early at FF in every
       SDC.
     - ``signoff run --early`` on each level in CI; sign-off slack at SS,
       +21.0 ps in signoff_wedge_5, -413.7 ps at the top in top_final_3
   * - R12
     - The partition's 45% inside share could not hold its own clock
       insertion delay when counted from an ideal clock.
     - medium
     - Partition budgets count from the mean arrival at its own port
       registers.
     - sign-off slack and clocks at the partition, both passing in
       signoff_wedge_5 (port registers within 32.0 ps); flat timing of the
       hierarchy still failing in top_final_3
   * - R13
     - The output word count left out the eight wedge trailers, giving 385
       words per event instead of 393.
     - low
     - The budget states 393 words.
     - bench ``workload`` (event interval figure): 478 cycles in
       signoff_wedge_5 and top_final_3

Second review
-------------

The second review worked through the fixed plan and found six more faults.
Their fixes are part of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A shower across a wedge edge was lost or counted twice. Copies were
       not histogrammed, so each wedge saw only its own part of the shower,
       and both wedges or neither could seed it.
     - high
     - Phi bins 32 units wide and aligned to the wedge, covering its 512
       units and 64 units on each side. Copies are histogrammed, copies go
       64 units across the edge, and seeds are taken only in the own 16
       columns.
     - bench ``boundary``
   * - S2
     - With 16 clusters in every wedge, readout through a single three-word
       register could not deliver the event's 393 words within 478 cycles.
     - high
     - A four-record output FIFO in the partition, with a place reserved at
       each readout bubble. The peak workload has ``NUM_SEEDS`` clusters
       (12) per wedge.
     - bench ``workload`` (event interval figure): 478 cycles in
       signoff_wedge_5 and top_final_3
   * - S3
     - Each wedge refused events on its own during an output stall, and such
       an event had no bounded place in the output order.
     - high
     - One admission decision per event at the top, from buffer and bank
       credits and a minimum gap between events. A refused event gives no
       output. Every trailer carries the event number.
     - bench ``backpressure``
   * - S4
     - Plain 3 x 3 smoothing gives an isolated deposit nine equal values, and
       the scan-order rule then puts its seed one bin off on the diagonal.
     - medium
     - Weights of 4, 2 and 1 at the center, edges and corners, with the sum
       divided by 4.
     - bench ``smoothing``
   * - S5
     - The clamps held the wedges' ready outputs low, but the power
       controller needs them before it may open the clamps, so it waited
       forever after every reset.
     - high
     - A separate always-on enable flop for the ready clamps, opened after the
       partition reset cycles.
     - bench ``power_cycle``, ``resets_alone``; power_cycle_gl_1 (the
       clamps open 208 to 248 cycles after the restore is allowed)
   * - S6
     - A configuration change took effect as each register was written, so
       an event in flight could be filled under the old ``HIST_SHIFT`` and
       assigned under a new ``RADIUS_SQ``.
     - medium
     - All settings are committed together through a handshake, sampled when
       an event opens and carried with it to every wedge.
     - bench ``config_change``, ``resets_alone``, ``resets_both``
   * - S7
     - One enable net from the power controller fed all 576 clamps. The net
       from a partition output to its clamp is kept from repair, so a clamp
       left away from its pin gives a long unbuffered net (-74.7 ps through a
       partition scan output's clamp net, 66 fF and 852 ps of slew, in the
       placement trial top_place_7), and with every clamp moved to its pin
       the single enable net spans the die and becomes the worst path
       (-349.9 ps, top_place_8).
     - high
     - Each partition has its own always-on enable registers in
       ``clu_wedge_iso`` (``clamp_enable_q``, ``ready_clamp_enable_q``) amid
       its clamps at the pin edge. They load the power controller's next
       values in the same cycle as the isolation flop, each is ORed with
       ``scan_en`` at its partition, and synthesis keeps the eight pairs
       apart. A second read of the change against the requirements worked
       the cut, restore, core reset, scan and ``cl_off`` cases and found no
       fault. It corrected one sentence of the specification on the
       registers' data path, which carries the controller's next-state logic
       across the die in one cycle.
     - clamp check (576 of 576 on the synthesized netlist), bench
       ``power_cycle``, ``resets_alone`` and ``resets_both``, four-state reset
       runs, placement trials top_place_9c and 9e; the scan shift and
       power-cycle simulations on the final netlist of the next routed run
   * - S8
     - The power-cycle simulation on the final netlists cut VDD_CL without an
       alert in the wait-for-ready state. ``pwr_cl_iso`` was high through the
       whole restore, so the specification allowed that cut, but the ready
       clamps were already open, and unknown ``cell_ready`` values reached
       the always-on registers (power_cycle_gl_1). A review of the fix, with
       a lead of 8 cycles, found two more faults. The bench judged the ready
       clamps ``ISO_LEAD`` cycles after ``pwr_cl_iso`` fell, but with a
       shorter lead the controller raised ``pwr_cl_iso`` again before that,
       so RTL copies with leads of 6 and 4 cycles passed although their ready
       clamps had opened during a cut. The regulator's 5 cycles were counted
       from the ``clk`` edge, while the pin may settle 561 ps after it, so a
       regulator within its 4.7 ns could reach the synchronizer just at the
       last edge that the lead allowed, and a first stage that resolves a
       cycle late then opened the ready clamps for one cycle during the cut.
     - high
     - ``pwr_cl_iso`` comes from its own always-on register (``all_clamped``)
       and is high only while every clamp is closed. It falls 9 cycles before
       the ready clamps open, in the partition reset state, and rises again
       with them closed, within 8 cycles of an alert or at a core reset. The
       regulator starts a cut only while it sees ``pwr_cl_iso`` high and must
       lower ``pwr_cl_good`` or raise ``pwr_cl_alert`` within 5 cycles
       (4.7 ns) of the last moment at which it saw the pin high, which leaves
       at least 380 ps beyond the wire to the synchronizer (integration
       notes, Reset and power cycle). A review of the first version of this
       change, in which ``pwr_cl_iso`` fell when the ready clamps opened,
       found that a cut beginning in the last two cycles of the partition
       reset reached the controller through its synchronizer only after the
       ready clamps had opened (``cell_ready`` unknown for one to two cycles
       in an RTL simulation of the controller with one wrapper). The early
       fall closes that case. The bench, which may not look inside the
       design, dates the ready clamps from the pins: after the last restore
       a train of one-cycle windows finds the first admitted one, which must
       open exactly 141 cycles after ``pwr_cl_iso`` fell, and the lead found
       that way must cover every cut.
     - bench ``power_cycle`` (a latch-up with a cut halfway through the
       sweep, a short alert in the wait for ready, and cuts at the end of the
       partition reset: an alert in each of its last 9 cycles and cuts
       decided in the last cycle of ``pwr_cl_iso`` high with reactions up to
       7 cycles, the last standing in for a synchronizer that resolves late),
       with the train of windows; RTL copies with leads of 8 and 6 cycles
       fail it (``make -f tb/sim.mk bench-lead-bad``); power-cycle
       simulation cuts ``ready``, ``unwarned`` and ``late``, not yet run on
       final netlists of this RTL, which the release run will give
