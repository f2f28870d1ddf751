Release run on the rebuilt partition (signoff_run_2)
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone whose build
folder held the stage stamps of signoff_run_1, at eight threads a flow
stage. The partition's SRAM vias (wedge_grid_3) change its floorplan, and
the power controller's 9-cycle lead changes the top's RTL, so every stage
from the partition's floorplan on ran again; the partition's synthesis and
the four-state reset run were skipped with unchanged inputs. Three fixes
went into the clone while the run went on, each before the stage that
reads it: the via script's settings as globals (the first run stopped in
its PDN step), the 9-cycle lead with its bench, and the top ECO's changes
below. The clone's ``signoff/pending`` had the top's slack, drc and record
rows taken out before the top's sign-off, to see whether they close.

Partition
---------

Placement to views took 1 h 51 min (route 46 min, hold ECO 48 min). The
route ended with 0 violations. Sign-off passes::

   SIGNOFF PASS clu_wedge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_run_2
     - signoff_run_1
   * - setup at SS, hold at FF
     - +14.9 ps, +7.1 ps
     - +13.1 ps, +4.7 ps
   * - IR drop VDD, VSS
     - 0.335%, 0.277%
     - 0.33%, 0.28%
   * - clock slew at TT
     - 59.9 ps (limit 60)
     - passes
   * - port registers from their mean
     - 33.0 ps at SS
     - 38.8 ps
   * - mutant survivors
     - 14, 91, 102
     - 14, 22, 91, 102

The partition's record figures were written to ``runs/signoff.csv``.

Top
---

Synthesis to the routed database took 1 h 30 min. After the tree,
``scan_mode`` now drives a buffer 96 um from the port (1.36 ns of slew on
its unbuffered net before). Global routing left 191 overflows (214 in
top_route_6), and detailed routing ended with 0 violations after 57 min.
The flow's report on the extracted wires, before the ECO::

   ECO REPORT 5_4_eco_in slow setup_wns_ps -59.7      (57 endpoints)
   ECO REPORT 5_4_eco_in slow slew_pins 55
   ECO REPORT 5_4_eco_in fast hold_wns_ps -15.7       (7 endpoints)

The ECO stage (39 min) repaired with a 20 ps setup margin, upsized 89
drivers of pins above 272 ps and routed 761 nets again, 265 of them for
scan-enable pins. Its route converged in one attempt with 0 markers, where
earlier ECOs stopped on DRT-1231 at scan-enable pins. But the result was
worse than the routed database it started from::

   after hold repair: setup 15.3 ps (0 endpoints), hold 10.0 ps (0 endpoints), 15 slew and 0 load violations
   ECO REPORT 5_4_eco slow setup_wns_ps -137.3        (92 endpoints)
   ECO REPORT 5_4_eco slow slew_pins 34
   ECO REPORT 5_4_eco fast hold_wns_ps 6.4

No existing cell moved more than 7.7 um in the ECO's legalization, so the
loss comes from the routes. The stage estimates the nets that it changes
from placement, and about 760 nets routed again around a finished route
come out longer than that estimate. The worst path after the ECO is the
core reset synchronizer's fanout to the FIFO clock gates (a BUFx2 with 14
loads takes 200 ps). The ECO of top_route_6 (top_eco_2), which routed 156
nets again, lost 7 ps against its estimate. Routing the scan-enable nets
again is what made the route converge, and also what made it long.

Sign-off of the top
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -137.3 ps at SS in func and cl_off (91 endpoints, core reset
       synchronizer to the FIFO clock gates); hold passes
   * - electrical
     - 34 pins over the slew limit at SS, worst ``_41594_/A3`` 0.744 ns
   * - drc
     - passes: no marker in the 396 of 1,978 windows that the deck ran,
       where top_final_5c had 2,786 at the partitions' SRAM vias
   * - ir
     - 0.72% VDD_CL, 0.97% VDD_AON, 0.62% VSS
   * - routing, lvs, clocks, levels, gatesim (24 of 24), bench (16 of 16),
       mutants, coverage, equiv, crossings and the rest
     - pass (27 checks)
   * - record
     - not applicable: the run wrote the top's 15 figures to
       ``runs/signoff.csv``

The verdict::

   SIGNOFF FAIL clu_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The ``views`` stage failed on the UPF check: the ECO's hold repair had put a
hold buffer (``hold9042``, HB4xp67) between ``g_iso[3]``'s clamp enable and
one data clamp, and the check traced the enable through BUF cells only. It
now takes HB cells as buffers too and passes on this database.

Power-cycle simulation
----------------------

On the run's final netlists the runs fill,readout, ready,unwarned and late
pass. The cut of run late falls in the last cycle of ``pwr_cl_iso`` high,
with ``pwr_cl_good`` low six cycles later, and the controller sees it
before the ready clamps open::

   SUMMARY cuts=late slots=4449 known_checks=4449 always_on_cells=11188 ... output_unknown_cycles=0 flop_unknown_cycles=0 errors=0
   late: POWER-CYCLE PASS

The run restore,alert failed with 11 errors, the first of them::

   ERROR slot 658: restore: pwr_cl_iso low in the partition reset state

Its restore cut came RESET_CYCLES / 2 cycles into the partition reset,
which with the 9-cycle lead is inside the window where ``pwr_cl_iso`` is
low and the regulator model must refuse a cut. The bench now cuts halfway
to the lead, and restore,alert then passes on the same netlists
(power_cycle_gl_4, 574 s)::

   restore,alert: POWER-CYCLE PASS

The netlist with one clamp held open (``power-cycle-gl-bad``) was not run
on these netlists, and the stage of ``make signoff`` has not yet run with
the corrected bench.

What follows
------------

The post-route ECO has to change fewer nets. Next: route again only the
scan-enable nets of flops within reach of a changed cell, and move setup
repair of the reset and clock-gate fanout ahead of detailed routing, where
the global route's stage repairs on its own estimate.
