Bench and mutants on the full RTL
=================================

The twelve testbench runs passed on the RTL at both levels with
``signoff run --only lock,design,bench`` at commit a55406b (62 s for the
twelve runs, 3 jobs). The first mutant run then stopped before drawing a
mutant, because the bench failed on the RTL as Yosys reads it::

    ERROR mutants  0 of 1 items passed, 121 s
      error run: with no mutant on, run test=workload of clu_top_tb does not
      pass on the RTL as Yosys reads it: ... 33 words, expected 297

Cause and fix
-------------

Each wedge sent one cluster where twelve were due. We wrote the design out
through the same Yosys passes, one unit at a time, and ran the bench with that
unit replaced. Only ``clu_fill`` failed, and the partition's front unit bench
showed wrong histogram bins. The fill's lane update,
``updated[BIN_BITS*lane3 +: BIN_BITS] = saturated``, comes out of Yosys as a
select with a negative base (``_142_[$signed(_014_) +: 64]``), which Verilator
reads differently from Yosys. The update is now four constant selects under a
lane compare (commit 8ec08ae), and all twelve runs pass on the Yosys-read
design.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - bench
     - mutants
   * - function_1a
     - a55406b
     - 12 of 12 runs pass
     - not drawn: bench fails on the Yosys-read RTL
   * - function_1b
     - 8ec08ae
     - 12 of 12 runs pass
     - pass, 3 survivors (26 of 30 and 14 of 20 needed)

Survivors
---------

- Mutant 5 (a stuck low bit of a histogram word on the seed-pass read, wedge
  1) survived because no run put a smoothed bin exactly one unit above the
  threshold in that word lane. The smoothing run now has lone bins of 11
  against a threshold of 10 in every wedge, word lane, row parity and bank,
  and the mutant fails it (commit 6fd4234).
- Mutant 21 (the clamp enable of a partition scan output stuck low) cannot
  show in RTL simulation, because the partitions' scan outputs are tied low
  until the chains are stitched in the flow. The scan shift simulation on the
  final netlist is the test that can catch it; it is not written yet.
- Mutant 93 (reset no longer forcing a seed-list entry's clock gate on) leaves
  stale values in entries that are always written before they are read, so
  we know of no test that can catch it. The mutant check's proof did not
  decide it within its time.

Figures: ``bench_event_interval_cycles`` 478, ``bench_latency_cycles`` 342
(run function_1b).
