Top ECO: why its estimate missed, and the reset feed
====================================================

The release run's post-route ECO (top_eco_4, signoff_run_2) read +15.3 ps
of setup on its own estimate and -137.3 ps once routed. We took the routed
database that it started from (``5_4_eco_in.odb`` of signoff_run_2, setup
-59.7 ps on its extracted wires) and ran the ECO on copies of it, one change
at a time, at seven threads. Each figure below is the flow's own report on
the extracted wires of the result (``top_eco_report.tcl``, SS for setup and
slew, FF for hold), which read within a few picoseconds of sign-off on
earlier ECOs.

Where the estimate went wrong
-----------------------------

The worst path of signoff_run_2 ran from the core reset synchronizer to a
FIFO clock gate. Its nets were the same before and after the ECO, but one
of them (the output of ``place4406``) was routed again because a load on it
was upsized, and came back with 45.8 fF where it had 33.4 fF. Its wire
delay went from 44 to 120 ps::

   before: place4406/Y  5  36.5 fF  88.7   50.3 | place4405/A 151.7  44.0
   after:  place4406/Y  5  48.9 fF  90.7   45.2 | place4405/A 365.4 120.4

eco_calibration_1 compared the placement estimate with the extracted wires
of the 1,339 nets that top_eco_4 had routed again. On the 725 nets above
10 fF, routed over estimated capacitance has a median of 1.27, an upper
quartile of 1.40 and a 90th percentile of 1.53. Resistance has 0.95, 1.18
and 1.44. The ECO now scales its wire estimate by 1.4 and 1.2, the upper
quartiles.

That alone was not enough (top_eco_5). With the scaled estimate,
repair_design and repair_timing reached only -38.8 ps, and the route gave
-142.2 ps with 13 pins over the slew limit, up to 739 ps. The worst path
now ran through two repeaters that repair_design had put on a 60 fF net
from a spine register to the FIFO entries. Once routed, they cost 314 ps.
Long nets that the ECO changes come back far worse than any scale of the
estimate covers.

Changes
-------

- **Reset feed** (``top_eco_reset_fanout.tcl``). The failing paths from
  the core reset synchronizer enter their logic at six gate inputs. Each is
  cut from the placement's buffer tree, which wound 127, 91, 49 and 50 um
  between its buffers on the worst path, and fed from a root buffer beside
  the synchronizer. The feed runs along the spine through a repeater every
  60 um and ends at one inverter for each group of gates within 40 um. On
  the estimate, every reset path then had at least +20.6 ps, where the worst
  was -58.1 ps.
- **Clock gate skew** (``top_eco_gate_skew.tcl``). A clock gate whose
  enable still misses gets delay buffers ahead of its clock pin, one at a
  time, while its registers' launch paths keep the setup margin and every
  hold check at the gate and its registers keeps 10 ps after one more stage.
  Most gates on the reset paths were held back by hold on their registers'
  data inputs (13 to 30 ps), so the reset feed does the work there. The
  skew serves the merge stage's output gates.
- **No repeaters** (``ECO_REPEATERS = 0``). repair_design does not run, and
  repair_timing runs with ``-skip_buffering -skip_gate_cloning``.
- **Long nets kept** (``ECO_LONG_NET = 50``). Nets whose cells span more than
  50 um keep their routes. Their drivers are not upsized for slew but
  swapped to the SLVT cell of the same size, which keeps the footprint, and
  setup repair does not touch them or their cells (2,408 nets, 9,409 cells).
  Hold repair does, since with them kept it stopped on a net whose loads
  were all kept (RSZ-3009).
- **Two rounds.** A second round repairs, on the first round's extracted
  wires, what its routes cost.
- Scan-enable nets are routed again only for flops within 10 um of a new or
  resized cell. This saved little (241 of 265 nets), since each such net
  reaches many flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Estimate
     - Routed: setup, hold, slew pins
   * - top_eco_4 (signoff_run_2)
     - the release run's ECO
     - +15.3 ps
     - -137.3 ps, +6.4 ps, 34
   * - top_eco_5
     - scaled estimate
     - -38.8 ps
     - -142.2 ps (19 endpoints), not read, 13
   * - top_eco_5c
     - and the reset feed and gate skew
     - -23.1 ps
     - routed with no marker, then lost: the script stopped while writing
       the database
   * - top_eco_6
     - and no repeaters
     - -23.1 ps
     - -55.0 ps (9 endpoints), +5.5 ps, 30
   * - top_eco_7
     - second round on top_eco_6, long nets kept
     - -23.1 ps (1 endpoint), 120 nets routed again
     - stopped in its detailed route to free the cores for the release run
   * - signoff_run_3, round 1
     - all of the above, long nets kept, from the release run's routed top
     - +11.5 ps, 494 nets routed again
     - +5.9 ps, +7.0 ps, 27 (sign-off as top_final_7: +5.9 ps, +7.0 ps,
       27 pins, worst 0.385 ns)
   * - signoff_run_3, round 2
     - a second round on round 1
     - +20.3 ps, 90 nets routed again
     - +20.0 ps, +7.0 ps, 27, but 922 markers after a DRT-1231 retry

In top_eco_6 the reset paths and the isolation path of ``g_iso[6]`` (-59.7
ps before) met timing once routed (+52.1 ps on ``buffer_free``). What
failed was a spine register's net to the FIFO entries' bit 16 (-55.0 ps),
whose driver ``load_slew8601`` had been upsized for slew. Its net was routed
again and the slew at its loads went from 347 to 683 ps. That is what the
long-net rule now prevents. The scan output ``scan_out[4]`` read -43.5 ps.

The release run (signoff_run_3) ran the ECO with all of these changes. Its
first round met setup and hold on its extracted wires and in sign-off
(top_final_7). Its second round's route stopped on DRT-1231 at a
scan-enable pin, and the attempt after it ended with 922 markers, which the
stage did not catch. The ECO now runs one round, and a route that ends with
markers fails it.
