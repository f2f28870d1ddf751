Top global route: slew repair before detailed routing
=====================================================

The top of the release run signoff_run_3 was signed off as top_final_7 with
27 pins over the slew limit at SS (0.322 to 0.385 ns against 0.320 ns), all
on long nets of the top's logic. Its global route stage had left 41 slew
violations after its second route, and its routed database had 55 before
the ECO. After routing, the ECO can't buffer such nets or upsize their
drivers without routing them again, and routed again they came out worse
(top_eco_5, top_eco_6; see runs/top_eco_7.rst). So the repeaters have to
be placed in the global route stage (``top_global_route_stage.tcl``).

Both runs below start from the clock-tree database of signoff_run_3
(``4_cts.odb``, unchanged) and were run with ``make -f flow/flow.mk
top-global-route`` in a separate build folder, top_grt_1 at eight threads
and top_grt_2 at four. Their first route matches signoff_run_3's to the
digit (74 setup and 322 hold endpoints failing, 177 slew violations). Each
figure is the stage's own report on the global route's parasitics, SS and
FF loaded together.

top_grt_1: a margin, and a third route from scratch
---------------------------------------------------

The first repair on the first route's parasitics got a 20% margin on slew
and load (it had none). It found 92 nets (29 without the margin) and put
98 buffers on 89 of them. Setup repair then needed fewer changes (1 buffer
and 21 resized cells, against 6 and 35). After the second route, a second
``repair_design`` at 20% on placement estimates put 37 buffers on 46 nets,
and the design was routed a third time from scratch:

=================  =============  ============  ===============
route              setup          hold          slew violations
=================  =============  ============  ===============
signoff_run_3, 2nd -64.6 ps (24)  -24.1 ps (6)  41
top_grt_1, 2nd     -31.7 ps (12)  -19.1 ps (4)  36
top_grt_1, 3rd     -28.3 ps (16)  -16.1 ps (37) 18
=================  =============  ============  ===============

Routed once more for a look (``global_route`` again on the written
database), 22 pins were over, worst 433.9 ps. They sit on six nets of 91 to
153 um half-perimeter in the spine, four of them driven by repeaters that
``repair_design`` had just put there (``wire8629``, ``wire8632``,
``wire9014``, BUFx16f, and ``place4874``, BUFx6f with ten loads). The
repairs had judged each new net on the placement estimate, and routed in
the spine the nets came out longer and on thinner layers than that
estimate assumes.

top_grt_2: repairs on the global route's own parasitics
-------------------------------------------------------

The stage as committed in d3435fa keeps the first repair at 20% and, after
the second route, runs ``repair_design`` twice with a 25% slew margin on
the second route's own parasitics. On those parasitics the resizer routes
again each net that it changes and judges it on that route. Legalization
runs between ``global_route -start_incremental`` and ``-end_incremental``,
so that the cells it moves get their nets routed again and no other net
changes. There is no third route from scratch.

=================  =============  ============  ===============
step               setup          hold          slew violations
=================  =============  ============  ===============
second route       -31.7 ps (12)  -19.1 ps (4)  36
slew pass 1        -60.3 ps (12)  -18.8 ps (10) 5
slew pass 2        -32.2 ps (11)  -18.8 ps (10) 0
=================  =============  ============  ===============

Pass 1 found 88 nets over the target with its margin and put 106 buffers
on 87 of them; pass 2 found 25 and put 14 buffers on 25. The second
route's overflow was 165 (191 in signoff_run_3), in M6 and M7 over the
partitions' pins as before, which the detailed router cleared in
signoff_run_3. The stage took about 19 minutes at four threads.

top_grt_2 was launched in the release clone as ``make signoff`` and stopped
in detailed routing once top_grt_1's routed database had been read (below).

top_grt_1 routed: what the global route misses
----------------------------------------------

top_grt_1 was routed in its build folder (53 min at eight threads, 0
violations) and extracted as the ECO's input report does. It read setup
-71.6 ps on 44 endpoints and 30 pins over the slew limit. Its worst pins
were ``_41742_/B2`` and ``_41670_/B2`` at 426 ps, the same pins as in
top_final_7. They sit on ``net5319``, a BUFx6f (``place5325``) driving five
loads over 127 um of half-perimeter, which no repair had touched in either
run: on the global route it read 106 ps. The router took it 231.5 um, 42.5
um on M2 and 94.9 um on M3 (``report_wire_length -detailed_route``).

Over all 27,253 load pins of nets above 20 um, both read with the same
script (``get_property slew_max``; the global route's parasitics against
the extracted SPEF), the 2,503 pins above 200 ps once routed had routed
over global-route slew of 1.10 at the median, 1.26 at the upper quartile,
1.40 at the 90th percentile and 1.47 at the 95th, with net5319's pins at
3.9 to 4.0. The partitions' ``scan_in`` pins read 384 to 449 ps already on
the global route; the ECO's upsizing cleared them in signoff_run_3.

top_grt_3: a maximum wire length
--------------------------------

So no wire should run more than 100 um between repeaters: a segment of
that length on M3 adds about 40 ps of Elmore delay. top_grt_3 (commit
876949b, run by ``make signoff`` in the release clone and stopped in
detailed routing) gave every
``repair_design`` call ``-max_wire_length 100`` and raised the margin of
the passes on the route's parasitics to 30%.

=================  ==============  ============  ===============
step               setup           hold          slew violations
=================  ==============  ============  ===============
second route       -37.0 ps (38)   8 endpoints   1
slew pass 1        -143.5 ps (117) -14.8 ps (8)  0
slew pass 2        -167.1 ps (131) -14.8 ps (8)  0
=================  ==============  ============  ===============

The first repair put 610 buffers on 542 nets, and the second route then
had one slew violation where top_grt_2 had 36, with setup at -37.0 ps. On
the global route's own wires, though, the maximum length split nets
already split: pass 1 put 425 buffers on 388 nets and pass 2 170 on 177,
and setup fell to -167.1 ps (TNS -7.7 ns). The stage now gives the maximum
wire length to the first repair only (97f7751).

top_grt_4: the release run's global route
-----------------------------------------

With the maximum wire length on the first repair only and the passes at
30% without it, the stage of commit 97f7751 ran as the top-global-route
stage of the release run signoff_run_4 (847 s at eight threads):

=================  ==============  ============  ===============
step               setup           hold          slew violations
=================  ==============  ============  ===============
second route       -37.0 ps (38)   -14.8 ps (8)  1
slew pass 1        -37.1 ps (34)   -14.8 ps (8)  2
slew pass 2        -37.1 ps (34)   -14.8 ps (8)  0
=================  ==============  ============  ===============

Pass 1 put 92 buffers on 69 nets and resized 11 cells; pass 2 put 14 on 19
nets. The second route's overflow was 212 (191 in signoff_run_3), in M6
and M7 as before.
