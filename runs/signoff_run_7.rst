Release run 7 of make signoff (1.1)
===================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the repository
(``/work/rel``) with ``build`` linked to an empty folder under /var/cache,
eight threads a flow stage. The first release run of 1.1 (signoff_run_6)
had stopped with its session and its build folder did not survive, so this
run started from an empty build folder again, with no stage stamps of any
earlier run. The times below are from ``build/signoff_run/history.tsv``.

The run has nine invocations, each on a checkout with no local change but
``runs/signoff.csv``, which the sign-off runs wrote under ``--record``.
Each ran again only the stages whose inputs had changed, through the stage
stamps, which hold the content of what each stage read. The partition's
stages all ran in the first invocation, at 2c88fb7, and its sign-off again
in the fourth. The top's ECO and threshold-voltage stages ran again at
each change to them. In the eighth invocation, at c00cb8c, both levels give
SIGNOFF PASS, but two of the project's checks fail (flat timing and the
worst-paths report), so the run ends with ``MAKE SIGNOFF FAIL`` and release
1.1 is not made.

First invocation (2c88fb7), from 14:01 UTC
------------------------------------------

::

   reset-x              24 s   pass
   wedge-synth          60 s   pass
   wedge-floorplan      74 s   pass
   wedge-place         275 s   pass
   floorplan-wedge     106 s   pass
   wedge-cts           187 s   pass   354 hold endpoints, 603 hold buffers (as dev_wedge_1)
   wedge-route        2460 s   pass
   wedge-final         135 s   pass
   wedge-eco          2977 s   pass
   wedge-eco-slew      236 s   pass
   spine-band           31 s   pass
   wedge-views          87 s   pass
   scan-wedge          271 s   pass   SCAN PASS
   signoff-wedge      1186 s   pass   SIGNOFF PASS clu_wedge, 28 passed
   ir-partition         66 s   pass
   top-synth            63 s   pass
   top-floorplan        91 s   pass
   top-place           850 s   pass
   floorplan-top       503 s   pass
   top-cts             399 s   pass   722 hold endpoints, 1,207 hold buffers
   top-global-route    945 s   pass   overflow 300 after the second route
   top-route          4102 s   pass   0 violations
   top-port-nets         2 s   pass

The partition took 1 h 48 min from synthesis to its views. Its sign-off
figures equal those of the development run dev_wedge_2 (b8f431d): setup
+13.885 ps at SS, hold +6.277 ps at FF, cell area 5,480.1 um², power
70.425 mW at TT, wire length 221,219 um. Port registers lie within 11.7 ps
of their mean (33.0 ps in 1.0), clock slew at the registers is 58.5 ps at
TT (limit 60), IR drop 0.335% on VDD and 0.277% on VSS, mutants 29 of 30
and 18 of 20, lines and branches 100%.

``signoff run signoff/clu_wedge.toml --release -j 4 --out
build/signoff/release_clu_wedge`` in the same clone on the same database,
with the record that signoff-wedge had written: ``SIGNOFF PASS clu_wedge:
29 passed`` (wedge_release_12), record check included.

The top's tree stage, on the partition's final views (top-cts, 4_1_cts.log):
the clock target was 759 ps at SS and 548 ps at FF, port registers lay
from -36 to +17 ps of their mean at SS after the trim, 62 scan inputs
missed hold before repair, and hold repair found 722 endpoints and
inserted 1,207 hold buffers; setup after repair +0.82 ps, hold +9.98 ps on
the placement estimate. The estimate from 1.0's placement had been 1,597
(top_dev_5); 1.0 itself had 2,481 at this stage (base_top_cts_1).

The global route (5_1_grt.log): the first route's parasitics gave setup
-115.3 ps and hold -39.4 ps; repair inserted 404 hold buffers at 218
endpoints. After the second route (overflow 300: M7 211, M6 50, M4 36, M2
3) and two slew repairs, setup was -28.4 ps (26 endpoints) and hold -31.6
ps (43 endpoints) on the route's parasitics, with 0 slew violations. Port
registers lay from -64.2 to +38.7 ps of their mean at SS, 57 beyond 47.05
ps, all early, and from -31.9 to -6.3 ps at FF. The detailed route ended
after 68 minutes with 8 violations, all shorts of ``scan_in[29]`` on M6
over ``u_wedge1`` (``5_route_drc.rpt``), and the stage passed, since the
flow's route stage does not fail on markers. This record first said 0
violations; the report, read in the fifth invocation's session, shows 8.

The first invocation was stopped by hand at 17:50 during ``top-eco``,
after the ECO's input report had shown 42 slew pins on the extracted wires
(below); that stage has no row in the history.

The slew pins of the routed top (slew_probe_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's input report at SS (eco_report_5_4_eco_in_electrical.rpt) had 42
pins over the 320 ps limit: 38 of them are gate inputs of ``net4935``, which
a BUFx10_ASAP7_75t_L from placement repair (``place4941``) drives into 81
NAND2 inputs over a box of 6.5 x 36 um, worst 330.5 ps; the others are
``_44872_/Y`` and ``_44859_/Y``, INVx1 cells that drive 76 um nets to
partition inputs (``u_wedge5/cell_data[4]`` 338.4 ps), and one scan input
at 322.1 ps. In a session of its own on that database and its SPEF, with
cells swapped one at a time: ``place4941`` as BUFx10 SLVT 322.4 ps, BUFx12f
322.2 ps, BUFx16f 312.6 ps, BUFx24 304.8 ps; ``_44872_`` as INVx1 SLVT
240.9 ps and INVx2 181.6 ps. The ECO gives a driver one step of drive
strength and ``top-eco-vt`` the fastest threshold voltage: one step leaves
``net4935`` at 322.2 ps, and BUFx12f in SLVT was not measured. 7b3bc97 lets
the ECO take up to three steps while a pin stays above its target.

Second invocation (7b3bc97), from 17:50 UTC
-------------------------------------------

Every stage before ``top-eco`` was skipped with its inputs unchanged.

::

   top-eco            4464 s   FAIL (exit 2)

On the extracted wires the routed database had setup -44.0 ps (49
endpoints), hold -20.1 ps (15 endpoints) and 44 slew violations. 57 port
registers got delay buffers, none was late. The upsizing took three
passes (12, 2 and 2 drivers), and the scaled wire estimate still showed 39
slew violations after it; hold repair brought hold to +10.0 ps on that
estimate, setup stayed at -75.4 ps on it (setup is left to
``top-eco-vt``). 130 cells changed and every signal net with guides was
routed again from them. The detailed route ended after its iterations with
8 markers, all shorts of ``scan_in[29]`` on M6 at y = 102.53 um, x = 70.7
to 78.3 um, against ``u_wedge1``'s obstruction and the VSS strap, and the
stage failed (FLW-0125) without writing its database.

Third invocation (da31799), from 19:10 UTC
------------------------------------------

da31799 gives the ECO a retry for markers: the signal nets that the
markers name lose their wires and are routed again around the rest,
within the stage's budget of route attempts, and a route that still ends
with markers is written as ``5_4_eco_1_markers.odb`` before the stage
fails. The invocation reruns ``top-eco`` from the routed database and
every stage after it (top_eco_13).

The ECO repeated the second invocation's round exactly, as a run at a
fixed thread count does: the same 57 port trims and 16 upsized drivers,
the same 22,194 violations after the first iteration of the full route,
and the same 8 markers at its end (20:26 UTC). The retry then routed
``scan_in[29]`` again from its guides around the rest. The router checked
the whole top again (27 violations after its first iteration, then 16 or
17) and ended with 16 markers, all shorts of ``scan_in[29]`` on M6: 12
against ``u_wedge1``'s obstruction, 3 against VSS and 1 against VDD_CL, at
the same place (y = 102.53 um, from x = 70.7 um). A third attempt was
running at 21:02 UTC, when this record was last written, and the session
ends before the stage can.

``scan_in[29]`` runs from its port on the west edge to a BUFx16f
(``wire3893``) at (98.3, 98.8) um, across ``u_wedge1`` (x = 15.1 to 93.3
um). This record first said that the route stage had routed it clean and
that the ECO's incremental global route had given it new guides; both were
wrong (fourth invocation, below). A route again from the same guides
cannot change the result, so the retry does not serve this case. The
invocation was stopped with its session during the third attempt.

Fourth invocation (4499de9), from 21:52 UTC
-------------------------------------------

In a new clone at ``/work/rel`` on the same build folder. ``signoff-wedge``
ran again (1,001 s, SIGNOFF PASS with 28 checks), since 8b991cd changed the
bench cases' README, which the stage reads with ``tests/cases``, and
``ir-partition`` after it (64 s, pass). 4499de9 gives the nets of the
markers guides on M5 to M7 over their pins grown by 5 um for the retry.
While the ECO's route ran, the route stage's report and the partition's
abstract were read:

- ``5_route_drc.rpt`` holds the same 8 shorts of ``scan_in[29]``: the
  route stage had ended with them, and the ECO's route from the same
  guides repeated them.
- A copy of the ECO script, stopped after its incremental global route
  (eco_probe_1), showed that the ECO had not touched ``scan_in[29]`` and
  that its guides were the route stage's.
- Those guides cross, on M6, a column of ``u_wedge1`` (x = 75.3 to 77.8 um)
  whose M6 the partition's abstract obstructs from y = 84.7 to 106.9 um,
  8.1 um above the net's pins, and the layers below M6 are the partition's.
  A 5 um halo cannot reach a free track.

``top-eco`` was stopped by hand at 22:12 UTC during its route; a stage
that is stopped so writes no row to the record.

Fifth invocation (80878d8), from 22:13 UTC
------------------------------------------

80878d8 gives the nets that the input route's markers name (here
``scan_in[29]``) the widened guides before the ECO's route, with a halo of
10 um (guides over x = 0 to 108.87 um, y = 88.35 to 109.44 um), and keeps
the retry, with the halo doubled, for markers that this route leaves.

``signoff run signoff/clu_wedge.toml --release -j 4 --out
build/signoff/release_clu_wedge`` in this clone at 80878d8, beside the
top's ECO: ``SIGNOFF PASS clu_wedge: 29 passed`` (wedge_release_13, 22:14
to 22:35 UTC), with the same figures as wedge_release_12.

The ECO (top_eco_14, 3,694 s) made the same round as before: 57 port
trims, 16 drivers upsized in three passes, 68 hold buffers, 130 changed
cells. With the widened guides the full route ended with 0 markers in its
first attempt (53.5 minutes of detailed route). On the extracted wires:
setup -84.1 ps at SS (77 endpoints, left to ``top-eco-vt``), hold +7.8 ps
at FF, no slew pin over the limit at SS (worst 307.8 ps, on ``net4935``'s
loads).

``top-eco-vt`` (top_eco_vt_1, 160 s) swapped 220 cells on the worst paths
of the 108 endpoints below 20 ps and one clock gate, and read -9.5 ps of
setup at SS on the extracted wires: ``g_iso[1].u_wedge_iso.cell_ready`` to
``ready_clamp_enable_q``, on a path with five LVT and three RVT cells that
the swaps had not reached. ``top-final``, ``floorplan-final`` and
``clamps`` passed, and the invocation was stopped by hand at 23:29 UTC
with ``signoff-top`` under way.

Sixth invocation (fb4a66d), from 23:30 UTC
------------------------------------------

fb4a66d repeats the threshold-voltage swaps in passes while an endpoint
below the margin has a cell left to swap on its worst path. On the same
input, in a folder of its own, the second pass swapped 9 more cells and
the third none (vt_probe_1). In the run, ``top-eco`` was skipped (its
inputs unchanged) and ``top-eco-vt`` (153 s) read +16.4 ps of setup at SS
and +7.8 ps of hold at FF on the extracted wires, worst slew 303.6 ps at
SS. ``top-final`` (417 s), ``floorplan-final``, ``clamps``, ``views`` (865
s) and ``power-cycle-gl`` (2,062 s) passed.

``signoff-top`` had reported its electrical check failed when the
invocation was stopped: every other check that had ended passed (timing 45
of 45 items, bench, gatesim, coverage, equiv, LVS, grid, power), but in
each mode at FF 25 pins were over the slew
limit, the worst ``_36908_/A`` at 0.3345 ns (at most 0.32). All 25 are
loads of ``net4935``, whose driver the ECO's upsizing had taken to BUFx24
in SLVT, the largest buffer, so a bigger driver was not available; the
same pins read 303.6 ps at SS. The ECO's own reports judge slew at SS
only. The invocation was stopped by hand at 00:16 UTC, with sign-off's DRC
and the top's scan shift under way, so ``signoff-top`` has no row.

Seventh and eighth invocations (c00cb8c), from 00:15 UTC
--------------------------------------------------------

c00cb8c gives nets that are still above 300 ps of slew after the
upsizing, with 16 loads or more within 50 um, repeaters from
repair_design with a wire length limit of 15 um, every other net kept
from it. On the ECO's input (eco_probe_2), the slew limit alone put one
BUFx24 beside the driver for 75 of the loads over the same wire; with the
wire limit, 7 repeaters went along ``net4935`` and ``net5560``, and the
scaled estimate showed no slew violation. The seventh invocation was
stopped after 34 s, since the sixth was still running in the same build
folder; the eighth started at 00:17 UTC.

The eighth invocation (``make_signoff_8``; times from its record):

::

   top-eco            4759 s   pass   7 repeaters on net4935 and net5560, 0 markers (top_eco_15)
   top-eco-vt          201 s   pass   setup +19.7 ps, hold +7.3 ps extracted (top_eco_vt_2)
   top-final           330 s   pass
   floorplan-final      13 s   pass   SLVT 18.5% (partition), 3.3% (top)
   clamps                2 s   pass   576 of 576
   views               509 s   pass   VIEWS PASS, UPF PASS
   power-cycle-gl     1766 s   pass   four runs
   signoff-top        2562 s   pass   SIGNOFF PASS clu_top, 29 passed (top_final_10)
   worst-paths         157 s   FAIL   shift SS: a report with two path groups (worst_paths_2)
   ir-top              414 s   pass   0.8553% worst (ir_top_11)
   hold-report         844 s   pass   2,428 hold buffers on the final top (hold_report_3)
   flat-timing        1213 s   FAIL   setup -8.9 ps func, -10.6 ps cl_off at SS (flat_timing_9)

The host ran the detailed router about 1.5 times slower than in the fifth
invocation (2 h 29 min of CPU time against 1 h 36 min for the first
iteration of the same route), so the ECO took 79 minutes.

Sign-off of the top (top_final_10): setup +19.7 ps at SS in func and
cl_off, hold +7.3 ps at FF in every mode, port registers within 29.6 ps of
their mean at SS, clock slew 21.4 ps at TT, no slew or load pin over its
limit (worst slew 0.2748 ns at SS and 0.2484 ns at FF), IR drop 0.72%
VDD_CL, 0.93% VDD_AON and 0.77% VSS, DRC clean on the 396 windows that the
deck ran, LVS with 0 opens of 45,004 nets, bench 12 of 12, gatesim 24 of
24, lines and branches 100%, mutants 29 of 30 and 19 of 20.

Flat timing (flat_timing_9) fails on one path, in func and in cl_off at
SS: from the port ``scan_in[26]`` (input delay a quarter of the period
after the mean clock arrival of the port registers) through ``wire3895``,
``wire5934``, ``wire8515`` and ``wire8514`` into ``u_wedge6``, its hold
buffer ``hold3576`` and the SI pin of
``u_assign.g_seed[7].u_distance.distance[8]``. Sign-off, which times the
partition by its views, reads +83.0 ps from the same port to
``u_wedge6/scan_in[2]`` (flat_probe_1). Its input delay counts from a clock
arrival of 799.9 ps, flat timing's from 839.9 ps, and the rest of the gap
lies between the view's setup arc at ``u_wedge6/clk`` and the flop inside.
``top-eco-vt`` with a 40 ps setup margin on the same input (vt_probe_2)
swapped none of the four buffers. The cause is not settled, and no layout
change was made for it in this run.

The worst-paths stage failed on its own report reading in shift mode at
SS: ``report_checks -to u_apb_regs.prdata[10]/D`` printed the worst path
of each path group, the set_max_delay path (9,555.3 ps) first, ahead of
the pclk path that the stage had found (4,304.1 ps). 5ad87a3 keeps the
path from the found startpoint with the found slack; by hand on the same
database the stage passes (worst_paths_3).

``signoff run signoff/clu_top.toml -j 8 --release --out
build/signoff/release_clu_top`` in the clone on the eighth invocation's
final top, from 02:40 to 03:24 UTC: ``SIGNOFF PASS clu_top: 30 passed``
(top_release_2), record check included (17 of 17 items, against
``runs/signoff.csv`` as the eighth invocation's sign-off wrote it). The
clone moved from c00cb8c to ccc33f1 during its DRC; those commits change
only ``runs/``, the README and ``report_worst_paths.tcl``.

Ninth invocation (ccc33f1), from 03:20 UTC
------------------------------------------

Every stage but the two that had failed was skipped with its inputs
unchanged.

::

   worst-paths         166 s   pass   WORST PATHS PASS, 3 modes at SS and FF (worst_paths_4)
   flat-timing        1102 s   FAIL   setup -8.9 ps func, -10.6 ps cl_off at SS, as before (flat_timing_10)

``summary.txt``: ``MAKE SIGNOFF FAIL: clu_wedge SIGNOFF PASS, clu_top
SIGNOFF PASS``, every project check passing but ``flat-timing``. Release 1.1
is not made, and no tag is set.
