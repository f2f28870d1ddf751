Release run 5 of make signoff
=============================

The run goes on in the clone of the earlier release runs (``/work/rel``,
its ``build`` a folder of its own under /var/cache) with their stage
stamps, so that a stage runs only where its inputs changed. Each
invocation is ``make signoff SIGNOFF_ARGS=--record`` at eight threads a
flow stage, on a checkout with no local change. The times below are from
``build/signoff_run/history.tsv``.

Every stage up to ``top-port-nets`` was skipped in both invocations: the
partition (signed off in signoff_run_4) and the top's route of
signoff_run_4 (top_grt_4, top_route_7) had not changed.

First invocation (264f958 and df1422c)
--------------------------------------

264f958 changed the top's post-route stages, from what signoff_run_4 and
top_final_8 showed (runs/signoff_run_4.rst, runs/top_final_8.rst):

- The ECO repairs slew, load and hold only (``ECO_SETUP`` = 0) and leaves
  setup to ``top-eco-vt``, which moves nothing.
- A port register more than 40 ps late at either corner loses a delay
  stage of its own clock chain in the ECO (``ECO_PORT_LATE``), as long as
  no corner comes out more than 30 ps early.
- After the ECO's edits and its incremental global route, every signal
  net with guides loses its wires and the detailed router routes the whole
  top again from the guides (``ECO_ROUTE_ALL`` = 1). In signoff_run_4 the
  ECO's routes around the finished route ended with 325 and 1,318 markers
  or stopped on a pin without access point, all in the spine.
- ``top-eco-vt`` also swaps the buffers of a late port register's own
  clock chain and the drivers of pins above 300 ps to SLVT.
- ``top-eco`` knows ``top-eco-vt``'s result as one of its own.

df1422c took the top's electrical, slack and clocks rows out of
``signoff/pending``::

   top-eco          3386 s   pass   (top_eco_11)
   top-eco-vt        129 s   pass
   top-final         365 s   pass
   floorplan-final    14 s   pass
   clamps              3 s   pass
   views             463 s   pass
   power-cycle-gl   1160 s   pass
   signoff-top      1913 s   FAIL   (top_final_9a)

``scan-top`` was still running when the invocation was stopped, once
``signoff-top`` had failed, to make room for the second one; ``ir-top``
and ``flat-timing`` wait on ``signoff-top`` and did not run.

The ECO (top_eco_11)
~~~~~~~~~~~~~~~~~~~~

On the extracted wires of the routed database::

   routed database: setup -59.6 ps (47 endpoints), hold -10.9 ps (7 endpoints), 3 slew and 0 load violations

17 port registers lost one stage of their own clock chain, among them
``u_power_ctrl.all_clamped`` (49.6 ps late at SS and 0.7 ps early at FF
before), 8 drivers were upsized, and hold repair inserted buffers::

   after upsizing:    setup -59.6 ps (47 endpoints), hold -10.9 ps (8 endpoints), 0 slew and 0 load violations
   after hold repair: setup -59.6 ps (48 endpoints), hold 10.0 ps (0 endpoints), 0 slew and 0 load violations
   65 new and resized cells to legalize
   every signal net with guides is routed again from them (45048 nets lost their wires)
   detailed route after 1 attempts: 0 markers

The detailed route took 48.5 minutes at eight threads (21,344 violations
after the first iteration, 0 after the last). The stage's own report on
the result, one corner a session: setup -67.2 ps at SS (60 endpoints),
hold +8.6 ps at FF, 0 slew pins (worst ``u_wedge7/cell_data[13]`` 315.7
ps).

The threshold-voltage stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port register was left later than 40 ps (the latest at 38.9 ps), one
driver above 300 ps was swapped, and 254 cells on the worst paths of the
103 endpoints under 20 ps of setup went to SLVT; 3 swaps went back on
paths under 10 ps of hold::

   result: setup -0.5 ps (1 endpoints), hold 8.6 ps (0 endpoints), 0 slew and 0 load violations

The report in sessions of one corner gave setup -0.5 ps at SS and hold
+6.4 ps at FF.

Sign-off of the top (top_final_9a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF FAIL clu_top (not signed off): 28 passed; failed: slack``. The
one failing item, in func and cl_off at SS, is the endpoint that the
threshold-voltage stage left::

   fail setup/func/SS: -0.000466 ns (at least 0), u_core_reset.u_sync.data_out$_DFF_P_/QN to
        g_column[3].g_fifo[0].u_wedge_fifo.g_entry[5].u_gate.u_icg/ENA; 1 of 22932 endpoints miss

Everything else passed, among them electrical (0 slew pins; worst
``_44872_/Y`` 0.286 ns at SS), clocks (port registers within 41.5 ps of
the mean at SS, against 47.05 ps), hold (+6.4 ps at FF), DRC (1902 s,
258 rules), LVS, routing, IR (0.72% VDD_CL, 0.97% VDD_AON, 0.62% VSS),
gatesim (24 of 24) and bench (16 of 16).

The path into that clock gate's enable was SLVT from the synchronizer to
the gate; the gate itself, an ``ICGx2_ASAP7_75t_R``, has 73 ps of setup
time on its enable at SS, and the threshold-voltage stage left clock
gates alone. In a session of its own on the flow's final database, that
gate as ``ICGx2_ASAP7_75t_L`` gave +20.0 ps at that endpoint; as SLVT,
+34.2 ps; two RVT stages in its own clock chain instead, +9.5 ps.

Second invocation (0436c20)
---------------------------

0436c20 lets ``top-eco-vt`` give a clock gate whose enable has less than
5 ps of setup the next faster threshold voltage (``ECO_VT_GATE_MARGIN``).
By hand on top_eco_11's database it swapped that one gate and gave setup
+5.2 ps and hold +8.6 ps (eco_vt_4).

The second invocation ran only the stages from ``top-eco-vt`` on; the
rest, ``top-eco`` among them, were skipped with their inputs unchanged::

   top-eco-vt         151 s   pass   setup +5.2 ps at SS, hold +6.4 ps at FF, 0 slew pins
   top-final          373 s   pass
   floorplan-final     10 s   pass   SLVT 16.4% (partition), 3.3% (top)
   clamps               2 s   pass   576 of 576 outputs on one clamp (clamps_9)
   views              476 s   pass   VIEWS PASS, UPF PASS (views_8)
   power-cycle-gl    1380 s   pass   four runs (power_cycle_gl_6)
   signoff-top       1954 s   pass   SIGNOFF PASS, 29 passed (top_final_9b)
   ir-top             332 s   pass   0.71%, 0.92%, 0.60% (ir_top_10)
   flat-timing       1041 s   pass   FLAT PASS (flat_timing_8)
   scan-top          4607 s   pass   SCAN PASS, 37 chains, 5,474 shifts (scan_shift_8)

Sign-off of the top (top_final_9b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF PASS clu_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. The figures that moved from top_final_9a:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_final_8
     - top_final_9a
     - top_final_9b
   * - setup at SS (func)
     - +7.5 ps
     - -0.5 ps
     - +5.2 ps
   * - hold at FF
     - -10.9 ps
     - +6.4 ps
     - +6.4 ps
   * - slew pins at SS
     - 3
     - 0
     - 0
   * - farthest port register from the mean at SS
     - 49.6 ps
     - 41.5 ps
     - 41.4 ps
   * - verdict
     - FAIL
     - FAIL (slack)
     - PASS

The partition's sign-off was not run again (its stamp matched); its last
run passed in signoff_run_4 (28 passed, record not applicable under
``--record``). ``make signoff`` ended with ``MAKE SIGNOFF PASS``, both
levels and every project check passing (``build/signoff_run/summary.txt``). ``signoff run --release`` then passed at
both levels on these databases: the partition with ``-j 4``
(wedge_release_11, SIGNOFF PASS, 29 passed) and the top with ``-j 8``
(top_release_1, SIGNOFF PASS, 30 passed, with the record check).

By hand on the final netlists, ``make -f tb/sim.mk power-cycle-gl-bad``
with the clamp of ``u_wedge5``'s ``cell_buffer_free`` held open failed as
it must, on an always-on flop that went unknown at slot 515
(power_cycle_gl_7).

Not run in this release run: the partition's stages and sign-off, and the
top's stages up to its detailed route, which the stamps skipped; the
checks' faulty-input cases (``make -f flow/checks.mk check-cases``), which
are not stages of ``make signoff``.
