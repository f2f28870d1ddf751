Proof of the top's mutant 93, assignment half
=============================================

Mutant 93 of the top's draw keeps wedge 1's seed-list entry 8 through a
reset, because the reset no longer opens the entry's clock gate. The list
half was already proved (``top_93_list``, ``runs/mutants_3.rst``): the entry
and its copy on the assignment port agree with the design's whenever the seed
count reaches past 8. The assignment half is now proved as well, so both
halves of the written argument of ``runs/mutants_2.rst`` rest on a tool.

How the proof works
-------------------

The proof ``top_93_assign`` runs on the assignment side alone
(``clu_assign_env``), which gets two new free inputs, ``stale_row`` and
``stale_column``. The patch adds the mutant's seed 8 registers beside the
design's. At an event's start they take the handed-over entry 8 when
``asg_seed_count`` is above 8, which is what the list half guarantees, and
the free stale value otherwise. This covers every value that the mutant's
list entry can hold, including the one that it kept through a reset. Every
other output of the mutant's seed finder is the design's.

Seed 8's position has two readers, and the proof asserts that both see the
design's values:

- seed 8's distance unit, where a second unit measures from the mutant's
  registers and its distance must equal the design's in every cycle;
- the readout's bubble position, which must equal the design's in every
  cycle in which a FIFO place loads it (a bubble or a trailer).

Once these agree, every other register of the mutant follows the design's.
The distance unit agrees because a missing seed forces the all-ones
distance. The position agrees only if record 8 is read out just for events
that have seed 8, and that needs the lemmas below. ``half_exists[p]`` is
``seed_exists[8]`` for the current event's half and, for the readout half,
a copy of it taken at the start of the next event.

.. list-table::
   :header-rows: 1

   * - Lemma
     - Reason
   * - A cell in stages 0 to 2 belongs to the current event, and
       ``asg_ready`` is low while a cell is in stage 0 or 1.
     - ``asg_ready`` follows ``pending`` and ``stage_last[0]`` by one
       cycle, so a start comes after the last cell has passed the cell
       buffer read.
   * - Every cell in the pipeline belongs to a busy half, a start finds its
       half idle, and an idle half has no first-touch bit (the lemmas of
       mutant 91).
     - A half is loaded only when it is not busy, so a cell's half keeps
       its seeds until the cell leaves the pipeline.
   * - For a cell whose half lacks seed 8: ``far`` of seed 8's unit in
       stage 3, the all-ones distance in stage 4, and the all-ones distance
       in stages 5 and 6 wherever the minimum tree has picked seed 8.
     - The tree passes the distance of the seed that it picks unchanged.
   * - A cell joins record 8 only if its half has seed 8.
     - The all-ones distance is above every ``RADIUS_SQ``.
   * - First-touch bit 8 of half p is set only if ``half_exists[p]``.
     - A start clears the bits of the half that it loads.
   * - The mutant's registers equal the design's while their seed exists,
       and the two units' ``far`` flags and, when ``far`` is low, their
       spans agree.
     - Both load in the same cycle from the same count.

Together the assertions are inductive in one step. Yosys'
``sat -tempinduct`` proves them with an induction length of 2 in 45 s
(assertions in a clocked block are checked one cycle late, so a length of 2
is a one-step induction on the design's own state). The project's proof
runs ABC's ``pdr``, as for the other mutants.

The earlier attempt followed seed 8's existence in a history register that
shifted every cycle, without the half of the cell in each stage and without
the busy halves, and ``pdr`` did not finish in 10 min. Tying each stage's
lemma to the half of the cell in that stage closed the induction.

Results
-------

All runs are on the RTL of commit ccfdc83 (the RTL last changed in 951c0a5),
on one thread, in ``build/m93``.

.. list-table::
   :header-rows: 1

   * - Proof
     - Environment
     - Registers after cleanup
     - Result
   * - ``top_93_list`` (before)
     - seed finder
     - 1,907
     - proved, 0.33 s
   * - ``top_93_assign``
     - assignment side, with the stale entry free
     - 1,054
     - proved, 166 s
   * - ``top_93_assign_count9`` (must fail)
     - assignment side, with the stale entry free
     - 1,047
     - counterexample in frame 7, 0.69 s

From ``build/m93/equivalence/top_93_assign/proof.log``::

    Invariant F[14] : 613 clauses with 0 flops (out of 1054) (cex = 0, ave = 5.90)
    Verification of invariant with 613 clauses was successful.  Time =    21.12 sec
    Property proved.  Time =   166.02 sec

``make -f tests/equivalence/equivalence.mk equivalence`` passes all eight
proofs in 4 min 37 s (the seven before it took 1 min 47 s), and
``equivalence-bad`` catches both of its cases in 17 s.

The failing case
----------------

``top_93_assign_count9`` is the same proof for a list entry 8 that is also
stale in an event of exactly nine seeds, where seed 8 exists. It leaves out
the lemmas on the mutant's own registers, so the counterexample can only
come from a reader. ``equivalence-bad`` runs it after ``wedge_22_bit8``::

    Output 0 of miter "check" was asserted in frame 7.  Time =     0.69 sec
    caught: top_93_assign_count9

Not proved
----------

The two halves hold in the environments of the other proofs: functional
mode with ``scan_en`` low, every register zero at power-up, reset pulses of
at least two cycles, free SRAM read data, and on the assignment side seeds
only in columns 8 to 23 (``seed_columns``). The mutant's handed-over entry 8
meets that column rule whenever seed 8 exists, because it is then the
design's.

The mutant check does not read these proofs, so it still reports 93 as a
survivor. The proofs hold for today's RTL and must be run again when the
top's draw moves.
