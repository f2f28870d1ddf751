Release run 4 of make signoff
=============================

The run goes on in the clone of the earlier release runs (``/work/rel``,
its ``build`` a folder of its own under /var/cache) with their stage
stamps, so that a stage runs only where its inputs changed. Each
invocation is ``make signoff SIGNOFF_ARGS=--record`` at eight threads a
flow stage. The times below are from ``build/signoff_run/history.tsv``.

Global route (top_grt_2 to top_grt_4)
-------------------------------------

The top's global route stage now repairs slew before detailed routing
(runs/top_grt_4.rst). Two invocations were stopped in detailed routing, at
d3435fa (top_grt_2) and 876949b (top_grt_3), once the data showed that
their global routes would not do. The third, at 97f7751, ran::

   top-global-route   847 s   pass   (top_grt_4)
   top-route         3482 s   pass   0 violations after the detailed route
   top-port-nets        3 s   pass

The partition's stages were skipped, and its sign-off passed again at the
first invocation (``signoff-wedge`` 1031 s, SIGNOFF PASS, 29 passed);
``signoff run signoff/clu_wedge.toml --release`` passed on it too
(wedge_release_10).

The routed top, before the ECO
------------------------------

The ECO's input report on the extracted wires of the routed database
(``5_4_eco_in``, SS for setup and slew, FF for hold)::

   setup -59.6 ps (47 endpoints), hold -10.9 ps (7 endpoints), 3 slew and 0 load violations
   worst slew: _44872_/Y 406.2 ps, _56973_/A2 323.8 ps, _56945_/Y 320.9 ps

The same report read 55 slew pins in signoff_run_3 (worst 471.5 ps on the
partitions' ``scan_in`` pins), so the repeaters placed at global route
removed most of the slew violations before the ECO.

First ECO: the route stuck at 325 markers
-----------------------------------------

The ECO (one round) moved ten gate inputs to the reset feed, upsized 8
drivers, which cleared the three slew pins on its estimate, put 9 delay
stages ahead of clock gates and repaired setup and hold::

   after upsizing: setup -24.8 ps (15 endpoints), hold -10.9 ps (7 endpoints), 0 slew and 0 load violations
   after setup repair: setup -49.4 ps (2 endpoints), hold -10.9 ps (9 endpoints), 0 slew and 0 load violations
   after hold repair: setup -49.4 ps (2 endpoints), hold 10.0 ps (0 endpoints), 0 slew and 0 load violations

The endpoint left at -49.4 ps is ``u_wedge7/scan_in[1]``, fed from the port
``scan_in[29]`` through six repeaters over about 250 um (-21.1 ps before
the ECO on the extracted wires). Its nets are longer than 50 um, so the
ECO keeps them from setup repair to keep their routes.

103 new and resized cells were legalized and 455 nets routed again, 268 of
them for scan-enable pins within 10 um of a changed cell. The first
attempt of the detailed route stopped on DRT-1231 (no access point on
``g_column[1].g_fifo[1].u_wedge_fifo.g_entry[1].entry_q[3]$_DFF_P_/D``)
after 25 minutes; the second routed that net again and ended after its 30
iterations with 325 markers, unchanged over the last 23::

   [INFO FLW-0120] detailed route after 2 attempts: 325 markers
   [ERROR FLW-0125] the ECO's route ends with 325 markers
   top-eco           4501 s   FAIL (exit 2)

The markers lie along the spine (y from 200 to 250 um): 92 metal spacing,
81 end-of-line keep-out, 58 shorts, 69 rechecks and the rest cut rules.
117 of them name VSS and 27 VDD_AON. The signal nets named most are the
scan-enable nets of the placement's buffer tree (``net5754`` with 49 SE
loads, ``net5756`` 50, ``net5911`` 40, ``net5961`` 55 and more), which the
ECO had routed again only because their flops stood within 10 um of a
changed cell. In signoff_run_3 the same rule routed 254 of them again with
no marker; here the spine also holds the repeaters of the global route.

Changes for the next invocation
-------------------------------

- The ECO routes a scan-enable net again only for flops within 2 um of a
  changed cell (``ECO_SE_HALO``, 7230593).
- A new stage after the ECO, ``top-eco-vt`` (``top_eco_vt.tcl``), swaps the
  cells on the worst paths below 20 ps of setup to SLVT where footprint
  and pins match, so that no net is routed again, and undoes swaps on
  paths below 10 ps of hold. It is meant for paths like the one into
  ``u_wedge7/scan_in[1]``, whose long nets the ECO does not touch. On top_grt_1's
  routed database it took setup from -71.6 to -17.6 ps with 120 swaps and
  left hold as it was (eco_vt_1).

Second ECO
----------

The invocation at 7230593 started at 09:58 UTC with the top's ECO. Its
repairs came out as before (103 cells changed, setup -49.4 ps and hold
+10.0 ps on its estimate). With the 2-um halo it routed 353 nets again,
166 of them for scan-enable pins. The first attempt of its detailed route
stopped on DRT-1231 at the SE pin of
``g_merge[0].u_merge_stage.g_buffer[1].u_buffer.g_entry[0].entry_q[45]$_DFF_P_``
(net ``net5754``, routed again in the next attempt), and the second at 10:53
UTC on the same D pin as in the first ECO
(``g_column[1].g_fifo[1].u_wedge_fifo.g_entry[1].entry_q[3]$_DFF_P_/D``),
after its first iteration had left 1,614 violations. The third attempt
stuck at 1,318 markers from its fifth iteration to its last::

   [ERROR FLW-0125] the ECO's route ends with 1318 markers
   top-eco           4918 s   FAIL (exit 2)

So the smaller halo did not help: fewer scan-enable nets were routed again,
but the router stopped twice on pins without access points, and each net
routed again after such a stop made the spine worse. Both ECOs changed the
same 103 cells, most of them in the spine, which now also holds the
global route's repeaters. The top's later stages did not run in this
session.
