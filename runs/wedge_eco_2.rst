Partition clock ECO and fourth sign-off
=======================================

signoff_wedge_3 left one port register outside the clock spread:
``u_assign.u_accumulate.oldest[5]``, the first flop of scan chain 1 and the
last through ``scan_out``, sits on a short branch behind a clock gate and is
clocked 48.7 ps before the mean arrival of the port registers at SS, against
47.05 ps. Every other port register lies within +32.1 ps of the mean.

``make -f flow/flow.mk wedge-eco-clock`` is the ECO stage, on the hold ECO's
final database, in ``build/flow/clu_wedge_eco2``. At SS it lists the port
registers clocked more than 35 ps early (only this one) and tries chains of
one and two stock buffers ahead of the clock pin. Two BUFx2_ASAP7_75t_R came
nearest the mean (-2.2 ps estimated, +2.6 ps after routing). The later
clock leaves the flop's scan input from ``scan_in[1]`` at about -17 ps of
hold at FF, so the FF session adds two more BUFx2 ahead of that pin (+12.5 ps
estimated). The four buffers are legalized alone, with every other cell
locked, and the fillers go back in at the fill step. The whole stage takes
8 minutes on four threads.

The routed partition's M6 shapes must stay as they are, because the top's
abstract gives them exactly and routes M6 between them. The detailed router
reroutes neighbours of an ECO whatever their wire type, so the six nets on
the new cells are routed in a scratch session read from the DEF, where every
other net is a special net whose shapes are special wires, with M2 to M5 as
routing layers. The router reached 0 violations in two passes, in under a
minute against 38 minutes for a full detailed route, and the routes are then
copied into the patched database. A check compares the M6 shapes of the new
database with the old one, after routing and after the finish stage, and
fails on any shape outside the old ones (``wedge-m6-check``). It is seen to
fail on a copy with one M6 wire added (``wedge-m6-check-case``).

Sign-off then found one M2 corner spacing error between a new net and a held
one that runs over a new buffer::

   Corner Spacing/M2: eco_clock_1_0_net8469 and u_assign.u_accumulate.middle[5] at 31.020 2.763 um

The detailed router had not reported it, because it does not hold a new
route to the corner spacing rules against special wiring. Two repairs were
tried and are left in the script, switched off:

* Routing again every net with a wire over a new cell (17 more nets) moved
  the problem to the edge of that group: four corner spacing errors at M2
  and M3 against other held nets.
* A spacing rule on the routed nets in the route session, at twice the LEF's
  spacing on M2 to M5 or at the corner spacing of 0.02 um on M2 and M3,
  stalled at 27 and 20 router violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_wedge_3
     - signoff_wedge_4 (after the ECO)
   * - Port registers' clock spread at SS (limit 47.05 ps)
     - 48.7 ps, 1 of 164 over
     - 32.0 ps, 0 of 164 over (``u_input.entry_data[24]``, late)
   * - ``oldest[5]`` against the mean at SS (own check)
     - -48.7 ps
     - +2.6 ps
   * - Setup at SS
     - +21.0 ps
     - +21.0 ps
   * - Hold at FF
     - +4.5 ps
     - +4.5 ps
   * - M6 shapes (signal and supply)
     - 6,414
     - 6,414, none moved or added
   * - Routing rule errors
     - 0
     - 1 (M2 corner spacing, above)
   * - Placed cells
     - 44,111
     - 44,115
   * - IR drop at sign-off's SRAM power (VDD, VSS)
     - 0.60%, 0.64%
     - 0.60%, 0.64%

The ECO's own timing check (``wedge-eco-clock-check``) reads the final
database with its extracted SPEF, one corner a session. It gives +20.4 ps of
setup at SS and +4.5 ps of hold at FF, both as before the ECO, and fails on
the hold ECO's database because of the spread (``wedge-eco-clock-check-case``).

signoff_wedge_4 (``signoff run signoff/clu_wedge.toml --out
build/signoff/wedge_4 -j 4 --record``, signoff 1.6d, 26 minutes) passed 25
checks, ``clocks`` among them, and failed ``routing`` on the corner spacing
error above, which now stands in ``signoff/pending``. ``ir`` is still open on
its tool row: the updated tool gives the same 0.60% and 0.64%, because it
still adds the specification's SRAM power to the kit's Liberty power. The
run's figures were recorded in ``runs/signoff.csv``; cell area, power and
wire length moved by less than 0.01%. The project's own IR check was not run
again on this database.

Corner spacing repair and fifth sign-off
----------------------------------------

The error sat at the input pin of the second hold buffer on the scan input
(``eco_clock_1_1``), which legalization had put at (30.996, 2.700) um with the
end of the held ``middle[5]`` wire 9 nm below its pin. The patch step now
moves each cell named in ``ECO_CLEAR_CELLS`` to the nearest free site, up to
20 sites along its row or two rows away, where no held M1 or M2 corner lies
within 0.03 um of its signal pins. Only this buffer is named, because two of
the other three buffers also have held corners that close to their output
pins and they routed clean, so applying the rule to every new cell would have
moved cells that had no error. The buffer had 13 such corners and went one
row up and one site over, to (31.050, 2.970) um, in that row's flipped
orientation. The other buffers stay where legalization put them, and the
same six nets are routed with every other net held, as before. The router
again ended with 0 violations, and both M6 comparisons passed with the 6,414
shapes unchanged. ``make -f flow/flow.mk wedge-eco-clear-case`` shows the
step failing when the buffer is not allowed to move.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_wedge_4
     - signoff_wedge_5
   * - Routing rule errors
     - 1 (M2 corner spacing)
     - 0
   * - Port registers' clock spread at SS (limit 47.05 ps)
     - 32.0 ps
     - 32.0 ps
   * - ``oldest[5]`` against the mean at SS (own check)
     - +2.6 ps
     - +2.6 ps
   * - Setup at SS, own check (sign-off)
     - +20.4 ps (+21.0 ps)
     - +20.4 ps (+21.0 ps)
   * - Hold at FF, own check (sign-off)
     - +4.5 ps (+4.5 ps)
     - +4.5 ps (+4.5 ps)
   * - M6 shapes
     - 6,414
     - 6,414, none moved or added

A sign-off run on routing, DRC, LVS, clocks and slack alone
(``signoff run signoff/clu_wedge.toml --only routing,drc,lvs,clocks,slack -j 4
--out build/signoff/wedge_5a``) found no routing rule error and failed
``routing`` only on the pending row, which had nothing left to cover. The row
was then taken out of ``signoff/pending``. signoff_wedge_5 (``signoff run
signoff/clu_wedge.toml -j 4 --out build/signoff/wedge_5 --record``, signoff
1.6d, 25 minutes) passed 26 checks, ``routing`` among them with 0 violations,
0 opens and 0 shorts. ``ir`` stays open on its tool row at 0.60% and 0.64%.
Wire length (222,906 um), cell area and the other recorded figures are as in
signoff_wedge_4. The DRC deck ran on 36 of the die's 176 windows, as in every
partition sign-off.
