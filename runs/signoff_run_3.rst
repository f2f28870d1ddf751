Release run 3 of make signoff, and the top's sign-off on its first ECO round
===========================================================================

The run went on in the clone of signoff_run_2 (``build`` there is its own
folder under /var/cache), with the stage stamps of that run. It was pulled
to 6702462, the commit with the two-round top ECO of runs/top_eco_7.rst.
Two invocations ran side by side at eight and five threads: ``make -f
flow/signoff.mk record top-final`` and ``make -f flow/signoff.mk
signoff-wedge``. Every partition stage before sign-off and every top stage
before the ECO was skipped, since its inputs had not changed::

   signoff-wedge  963 s   pass
   top-eco       5739 s   pass
   top-final      348 s   pass

Partition
---------

The partition's sign-off ran again, because the pending list changed, and
passes with the same figures as in signoff_run_2::

   SIGNOFF PASS clu_wedge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Then ``signoff run signoff/clu_wedge.toml --release`` passed as well (setup
+14.9 ps, hold +7.1 ps, IR 0.335% and 0.277%). The partition's IR maps were
drawn again from this run (``runs/ir_wedge_vdd.png``,
``runs/ir_wedge_vss.png``).

Top ECO
-------

The first round started from the routed top of signoff_run_2 (setup -59.7
ps, hold -15.7 ps, 55 slew pins on its extracted wires). It moved six gate
inputs to the reset feed, swapped or upsized 112 drivers, put 8 delay
stages ahead of clock gates, kept 2,408 long nets from setup repair and
routed 494 nets again (254 for scan-enable pins) with no marker::

   after hold repair: setup 11.5 ps (0 endpoints), hold 10.0 ps (0 endpoints), 27 slew and 0 load violations
   round 2 reads round 1's extracted wires: setup 5.9 ps (0 endpoints), hold 7.0 ps (0 endpoints), 27 slew

The second round changed 6 cells and 90 nets and read +20.0 ps and +7.0 ps
on its own extracted wires. But its detailed route stopped on DRT-1231 at a
scan-enable pin, routed that net again in a second attempt, and ended with
922 markers (446 shorts, 276 end-of-line keep-outs, 117 spacing). The
script reported the markers and the stage passed. A round whose route ends
with markers now fails (ba94477). The top's sign-off was not run on this
database, and the views, power-cycle, scan and IR stages of the run did
not run.

The top's sign-off on the first round's database (top_final_7)
---------------------------------------------------------------

We took the first round's database (``5_4_eco_1.odb``, no marker), ran the
flow's finish on it in a separate folder and signed it off with
``signoff run signoff/clu_top.toml --record``. This is not a stage of
``make signoff``. Setup and hold pass in every mode::

   PASS  slack        45 of 45 items passed
   func SS setup +5.9 ps, cl_off SS setup +5.9 ps, shift SS setup +4207 ps
   FF hold +7.0 ps in each mode
   OPEN  electrical   10 of 19 items passed
   PASS  drc          3 of 3 items passed, 1991 s (396 of 1,978 windows)
   SIGNOFF OPEN clu_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing, LVS, IR (0.72% VDD_CL, 0.97% VDD_AON, 0.62% VSS), clocks, the
gate-level bench (24 of 24), bench (16 of 16), mutants, coverage,
equivalence, crossings and levels pass. The run wrote the top's figures to
``runs/signoff.csv``. The layout picture and the top's IR maps were drawn
from this database.

On its netlists the power-cycle simulation passes all four runs (seven
cuts), and the netlist with the clamp of ``u_wedge5`` held open fails as it
must (power_cycle_gl_5)::

   fill,readout: POWER-CYCLE PASS
   ready,unwarned: POWER-CYCLE PASS
   restore,alert: POWER-CYCLE PASS
   late: POWER-CYCLE PASS
   caught: clamp of u_wedge5 cell_buffer_free held open

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_run_2
     - top_final_7
   * - setup at SS
     - -137.3 ps (91 endpoints)
     - +5.9 ps
   * - hold at FF
     - passes
     - +7.0 ps
   * - pins over the slew limit at SS
     - 34, worst 0.744 ns
     - 27, worst 0.385 ns (``_41742_/B2``)

What was not run
----------------

On the release run's own top: sign-off, views, scan shift, the top's own IR
check, the clamp check and flat timing. On top_final_7 the clamp check
passes (576 of 576, clamps_8), flat timing passes in every mode
(``FLAT PASS``, flat_timing_7) and the views are written (views_7), but
scan shift was not run, and the own IR check stopped before its analysis
because ``IR_TOP_MACRO_MW`` was not set when it was called outside ``make
signoff`` (ir_top_8). The ECO now runs one round
(``ECO_ROUNDS = 1``), so a new ``make signoff`` reruns the top's ECO stage
and should give top_final_7's database again at eight threads; that has not
been run.
