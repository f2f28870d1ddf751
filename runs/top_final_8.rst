The top of release run 4 with setup repaired by threshold voltage alone
=======================================================================

Both post-route ECOs of signoff_run_4 failed on route markers
(runs/signoff_run_4.rst). Its routed database (``5_4_eco_in.odb``: the
detailed route of top_grt_4 after the port-net renaming) was therefore
taken as it stood into a separate build folder, given only the new
threshold-voltage stage and finished. It was signed off with ``signoff run
signoff/clu_top.toml``, against the partition of signoff_run_4. None of
this is a stage of ``make signoff``, and the database was not ECO'd for
hold or slew.

::

   make -f flow/flow.mk top-eco-vt ECO_LAST=5_4_eco_in    (eco_vt_2, eight threads)
   make -f flow/flow.mk top-final-run
   signoff run signoff/clu_top.toml -j 11 --out build/signoff/top_final_8

Threshold-voltage stage (eco_vt_2)
----------------------------------

97 endpoints had less than 20 ps of setup. The stage swapped 221 cells on
their worst paths to SLVT, undid 10 swaps on paths below 10 ps of hold and
kept 211. Nothing moved and no net was routed again::

   input:  setup -59.6 ps (47 endpoints), hold -10.9 ps (7 endpoints), 3 slew and 0 load violations
   result: setup 7.5 ps (0 endpoints), hold -10.9 ps (7 endpoints), 3 slew and 0 load violations

A fresh extraction of the result in a session of its own gave the same
setup (+7.5 ps at SS) and hold (-10.9 ps at FF, 8 endpoints).

Sign-off (top_final_8)
----------------------

Sign-off read the same figures as the flow's report:

- **Setup** passes in every mode at SS.
- **Hold** fails at FF in every mode: -10.9 ps, 8 of 22,921 endpoints, worst
  ``g_column[1].g_fifo[1].u_wedge_fifo.g_entry[7].entry_q[11]$_DFF_P_/QN``
  to ``...cell_data[11]$_DFF_P_/D``. No hold repair ran on this database.
- **Electrical** is open, with 3 pins over the slew limit at SS in each
  mode (16 of 19 items pass; 27 pins and 10 of 19 in top_final_7):
  ``_44872_/Y`` 0.406 ns, ``_56973_/A2`` 0.324 ns and ``_56945_/Y`` 0.321 ns.
- **Clocks** fail on port skew at SS in func and cl_off: 
  ``u_power_ctrl.all_clamped$_SDFF_PN1_/CLK`` sits 49.6 ps after the mean
  of the 174 port registers, against 47.05 ps. The ECO's port trim only
  delays early registers, and this one is late. It passed in top_final_7.
- **Pass:** placement, size, structure, design, grid, equivalence, macros,
  crossings, coverage, parasitics, corners, bench (16 of 16), power,
  exceptions, constrained, sdc, gatesim (24 of 24), LVS, IR, routing, rtl
  and mutants. DRC passes on the 396 of 1,978 windows that the deck ran
  (2101 s).

The verdict was ``SIGNOFF FAIL clu_top (not signed off): 27 passed;
failed: slack, clocks; open: electrical``. The checkout it ran in had no
pending rows for slack and clocks yet; they are listed now.

A minimal ECO for hold and slew
-------------------------------

What is left needs few cell changes. A trial ECO round with its setup
repairs switched off (``ECO_SETUP=0``, a switch of ``top_eco.tcl`` that
was committed after the trial, default 1) ran on this database in a third build
folder (top_eco_10). It upsized 7 drivers, which cleared the three slew
pins on its estimate, and repaired hold to +10.0 ps, with setup at +0.8
ps. It changed 63 cells and routed 242 nets again, 116 of them
scan-enable. Its route's first attempt stopped on DRT-1231 at the SE pin
of ``g_merge[0].u_merge_stage.g_buffer[1].u_buffer.g_entry[0].entry_q[45]$_DFF_P_``
(net ``net5754``), the same pin as in the second ECO of signoff_run_4, and
the second attempt had not finished when this record was written. That
pin's flop stands among cells that each ECO changes; a way to keep its
access point is the next thing to find.
