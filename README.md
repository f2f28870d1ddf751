# hippocampus-clu

The histogram-seeded 3D clusterer of an endcap calorimeter trigger ASIC, in
ASAP7 at 1.0625 GHz (0.941 ns). Trigger cells of one sector arrive two per
cycle, are routed by phi to eight identical wedge partitions (`clu_wedge`, 11
SRAMs each, on the switchable supply VDD_CL), which bin them into a 32 x 32
energy histogram, find seeds as thresholded local maxima of the smoothed
histogram, assign every cell to its nearest seed and accumulate the cluster
moments. The always-on top (`clu_top`, VDD_AON) holds the router, the merge of
the clusters onto one 64-bit valid/ready output, the APB registers on their own
100 MHz clock and the power controller with the partition clamps.

The design is not signed off: the partition is, and the top's last
sign-off (top_final_7, on the first ECO round of the third release run
signoff_run_3, commit 6702462) misses only its electrical check, 27 pins
over the slew limit (worst 0.385 ns). The fourth release run of `make
signoff` (signoff_run_4, in the same clone with its stage stamps) moves
the top's slew repair ahead of detailed routing: its global route puts a
repeater at least every 100 um and repairs slew with a margin on the
route's own parasitics (runs/top_grt_4.rst), and its routed database has 3
pins over the limit in the flow's extracted report, where signoff_run_3's
had 55. The partition's sign-off passes again there (SIGNOFF PASS, 29
checks, and with `--release`). The top's ECO then failed: its route stuck
at 325 markers, on scan-enable nets that it had routed again in the spine
(runs/signoff_run_4.rst), and a second ECO that routed fewer of them
again stuck at 1,318 markers, so that run signed off no top. A new stage
that repairs setup by threshold voltage alone, with no net routed again,
is written and tried (eco_vt_1). No release is tagged, and Status lists
the open items.

RTL freeze: the RTL was frozen at d2cf287. Two changes followed, each with
its reason from a report: the clamp enables moved into a register pair at
each partition (review row S7, commit 1c92000, reviewed), and `pwr_cl_iso`
now comes from its own always-on register and falls 9 cycles before the
ready clamps open, so that the regulator can cut VDD_CL only while every
clamp is closed (review row S8). The second was reviewed at 3afc1b1, and
the review's one finding, a cut in the last cycles of the partition reset,
was fixed in 45574ee. A review of 45574ee found that the bench could not
see a lead that was too short and that the regulator's 5 cycles did not
allow for the pin's output delay, so the lead is now 9 cycles (951c0a5) and
the bench dates the lead from the run state's start (bench-lead-bad fails
it on leads of 8 and 6).
top_route_6 was built with the RTL of 3afc1b1, and the release run's top
(signoff_run_2) with the 9-cycle lead. CI measures line and branch coverage at both levels.

![Routed partition with its spine band at the bottom, 78.192 x 216 um, run wedge_grid_2](runs/wedge_final.png)

![Routed top after the first round of its ECO, 425.088 x 454.68 um, top_final_7 on release run signoff_run_3](runs/top_route.png)

## Targets and results

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Event interval, peak workload | at most 478 cycles | 478 | signoff_wedge_6, 99db71c |
| Last input cell to first cluster out | at most 600 cycles | 342 | signoff_wedge_6, 99db71c |
| Testbench on the RTL at both levels | every run passes | 16 of 16 at the top, 15 of 15 at the partition | s2_ci, s2_wedge, 45574ee |
| Testbench on the partition's netlists | every run passes, every initial state | pass | signoff_wedge_6, 99db71c |
| Testbench on the top's final netlist | every run passes, every initial state | 24 of 24 | top_final_5a, 3afc1b1 |
| Line and branch coverage, both levels | at least 90% | 100% and 100% (five exclusions with reasons) | coverage_1, 8f16220; top_final_4 |
| Mutants, partition draw | 26 of 30 and 14 of 20 | 28 of 30, 18 of 20 | signoff_wedge_6, 99db71c |
| Mutants, top draw | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20; the survivors 21 and 93 proved equivalent | s2_ci, 45574ee; mutants_3, mutants_4 |
| Partition cells after synthesis | planned 37,500 (first estimate 24,000) | 37,425 | signoff_wedge_6 |
| Top cells after synthesis | planned 38,000 (first estimate 15,000) | 38,103 | top_route_6 |
| Partition outline, top outline | at most 17,000 and 195,000 um² | 16,889 and 193,279 um² | signoff_wedge_6; top_final_4 |
| Partition starting utilization | 54% | 53.9% | wedge_grid_2 |
| Partition setup at SS, hold at FF | at least 0 | +14.9 ps, +7.1 ps | signoff_run_3 |
| Partition port-register clock spread | at most 47.05 ps | 33.0 ps at SS | signoff_run_2 |
| Partition static IR drop, its share | at most 0.45% | 0.335% VDD, 0.277% VSS in sign-off; 0.222% in the own check | signoff_run_3; signoff_run_2 |
| Partition DRC, LVS, routing, equivalence, crossings, electrical, sign-off as a whole | clean, SIGNOFF PASS | SIGNOFF PASS, 29 checks, and SIGNOFF PASS with `--release` | signoff_run_3, 6702462 |
| SLVT share | at most 32% | partition 16.7% of 44,229 cells, top 3.0% of 44,828 | floorplan check on both final databases |
| Top input registers to router, placed, ideal clocks | at least 0 | +210.7 ps (+104.6 ps with the router free) | top_place_13; top_place_11 |
| Top global-route overflow before detailed routing | none | 212 after the second route (10 rounds), in M6 and M7 over the partitions' pins, which the detailed router cleared; 191 in signoff_run_2 | signoff_run_4 (top_grt_4); signoff_run_2 |
| Top detailed routing | clean | 0 violations in 58 min (signoff_run_4); its ECO routed 455 nets again and stuck at 325 markers (stage failed); in signoff_run_3 the first ECO round routed 494 nets again with 0 markers, and sign-off's routing and LVS checks pass on that database | signoff_run_4; signoff_run_3; top_final_7 |
| Top DRC in sign-off | no marker beyond a stock block's | none in the 396 of 1,978 windows that the deck ran | top_final_7 |
| Top setup at SS, hold at FF (sign-off) | at least 0 | +5.9 ps (func, cl_off), +7.0 ps at FF, on the first ECO round's database of signoff_run_3; on signoff_run_4's routed database with setup repaired by threshold voltage alone, setup passes and hold misses by 10.9 ps on 8 endpoints (no hold repair ran) | top_final_7; top_final_8 |
| Top clock slew at the registers, TT | at most 60 ps | passes | top_final_7 |
| Top port registers from their mean | at most 47.05 ps | passes (top_final_7); 49.6 ps for `u_power_ctrl.all_clamped` on signoff_run_4's routed database, the other 173 within | top_final_7; top_final_8 |
| Top slew limit | every pin | 3 pins over at SS, worst 0.406 ns, on signoff_run_4's routed database with no post-route ECO (27 pins, worst 0.385 ns, in top_final_7; 34, worst 0.744 ns, after the ECO of signoff_run_2) | top_final_8; top_final_7 |
| Top static IR drop at the bump sites, each partition at 16.5 mW | at most 1.75% | 0.72% VDD_CL, 0.97% VDD_AON, 0.62% VSS in sign-off | top_final_7 |
| Clamp check on the top's final database | no partition output unclamped | 576 of 576 | clamps_8 on top_final_7 |
| Scan shift through every chain | every chain, `pwr_cl_iso` low | top final netlist of top_final_7 with the partition: SCAN PASS, 37 chains, 5,474 shifts, `pwr_cl_iso` low at every strobe (scan_shift_7); partition final netlist PASS (scan_shift_5) | see runs/scan_shift_1.rst; runs/runs.csv |
| Flat timing of the hierarchy, every mode | at least 0 | FLAT PASS: func setup +5.9 ps at SS, hold +6.8 ps at FF (both at the top); into the partitions +49.1 ps and +20.6 ps; shift and cl_off pass too (-30.9 ps and -3.4 ps in flat_timing_6) | flat_timing_7 on top_final_7 |
| Power-cycle simulation on the final netlists | no unknown in always-on state, events exact after restore | all seven cuts pass on the netlists of top_final_7 with the 9-cycle lead (four runs), and the netlist with one clamp held open fails as it must; run by hand, not yet as a stage of `make signoff` | power_cycle_gl_5 |

IR maps of the partition's two rails (signoff_run_3) are in
`runs/ir_wedge_vdd.png` and `runs/ir_wedge_vss.png`, and of the top's three
rails (top_final_7) in `runs/ir_top_vdd_cl.png`, `runs/ir_top_vdd_aon.png`
and `runs/ir_top_vss.png`. The top's worst points are 5.02 mV on VDD_CL at
u_wedge3, 6.77 mV on VDD_AON at a clock buffer on the spine at (276.0,
238.4) um and 4.32 mV on VSS at a clock buffer at the spine's west end,
(12.2, 221.4) um.

Timing figures that involve the SRAMs rest on the kit's typical-only SRAM
views with the specification's derates, so they are estimates.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `clu_pkg.sv` holds the parameters |
| `tb/` | the top-level testbench, the local build fragment and the SRAM simulation models |
| `model/` | the bit-exact Python reference model and its directed checks |
| `tests/cases/` | stimulus and expected outputs, generated by `tests/cases/generate.py` |
| `flow/` | constraints by mode, ORFS configurations and hook scripts for both levels, the UPF |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the specification, the interface, the review record and the integration notes |
| `runs/` | the run table, run records and layout pictures |

## Tools

The flow needs the tools of this machine: Yosys (with read_slang), OpenROAD
and OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform,
Verilator, Icarus Verilog 13, KLayout's Python module, Python 3.11 and the
`signoff` command, which is the project's sign-off and is used as installed.
Nothing else is installed by CI.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs: model checks, case check, bench at both levels, mutants at the top, the partition through placement with its floorplan and constraint checks, the top's synthesis, and the early sign-off of both levels |
| `make test` | lock, design and bench at both levels |
| `make cases` | regenerates the testbench cases from the model |
| `make wedge-final`, `make -f flow/flow.mk wedge-eco wedge-views` | the partition to GDS, its hold ECO, and its views for the top, one session a corner |
| `make top-place` | the top through placement |
| `make -f flow/flow.mk top-cts top-route` | the top's clock tree (own trunk, groups balanced at both corners) and routing (the project's global-route stage, then the flow's detailed route) |
| `make -f flow/flow.mk top-from-place` | from the top's placed database on, each stage as the flow's own step: tree, global and detailed route, port-net names, the post-route ECO with its port-register trim, finish and GDS (`top-cts-run`, `top-global-route`, `top-route-run`, `top-port-nets`, `top-eco`, `top-final-run`); `top-route-picture` draws the result |
| `make -f flow/checks.mk top-bumps` | the top's bump sites from its floorplan, written as sign-off's power sources to `signoff/clu_top.bumps.toml` |
| `signoff run signoff/clu_wedge.toml` | the partition's sign-off, on the ECO's database |
| `make -f flow/checks.mk ir-partition ir-top clamps flat-timing ir-maps` | the project's own checks: partition IR at the specification's SRAM power, top IR with each partition's current at its grid contacts, clamps, flat timing, IR maps (`check-cases` runs each on its faulty inputs) |
| `make -f tests/equivalence/equivalence.mk equivalence equivalence-bad` | formal proofs that the surviving mutants are equivalent to the design, and two that must fail |
| `make -f tb/sim.mk reset-x scan-wedge scan-top power-cycle-gl` | four-state reset simulation in Icarus, scan shift through every chain, power cycles on the final netlists (`power-cycle-gl` takes `TOP_DB` and `WEDGE_DB`; `power-cycle-gl-bad` runs it on a netlist with one clamp held open) |
| `make signoff` | both levels from the checkout to GDS with their ECOs, sign-off of each level, the project's own checks and the views; each stage runs again only when what it reads has changed, and `build/signoff_run/summary.txt` gives the commit, each stage's time and the verdict |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of every mode, UPF) under `build/views` (see Hand-off views) |

## Status

Closed: the specification, interface and review record, the reference
model, the full RTL at `NUM_SEEDS` = 12, the testbench (100% of lines and
branches, coverage in CI), mutants of both levels in CI with formal proofs
for all six survivors (mutant 93 in both halves since mutants_4), the
constraints of the three modes, and the partition from synthesis to GDS
with its hold and slew ECOs and its full sign-off. In the third release
run (signoff_run_3) the partition's sign-off passes again (29 checks) and
so does `signoff run --release` on it. The spine band, floorplan, scan
shift and own IR checks pass (signoff_run_2, unchanged since). The
four-state reset simulation passes in four scenarios.

The top's post-route ECO was rebuilt on what the release runs showed
(runs/top_eco_7.rst). Its first round in signoff_run_3 feeds the failing
gates of the core reset synchronizer from a short buffered line, puts
delay stages ahead of clock gates whose enables still miss, adds no
repeaters, keeps nets longer than 50 um from setup repair and from driver
upsizing, and estimates changed nets with a wire scale taken from the
previous ECO's routes. It routed 494 nets again with no marker. Signed off
as top_final_7, that database passes setup (+5.9 ps), hold (+7.0 ps),
routing, LVS, IR on every rail, clocks, the gate-level bench (24 of 24),
mutants and the rest of the checks listed in runs/signoff_run_3.rst
(SIGNOFF OPEN, 28 passed, electrical open). The power-cycle simulation
passes on its netlists and catches a clamp held open (power_cycle_gl_5),
`make -f flow/views.mk views` writes every hand-off view from it and
passes its UPF check (views_7), the clamp check passes (576 of 576) and
flat timing of the whole hierarchy passes in every mode (flat_timing_7).
The top's own IR check passes on it too (0.71% VDD_CL, 0.92% VDD_AON,
0.61% VSS, ir_top_9); in ir_top_8 it had stopped before its analysis
because it was called outside `make signoff` without the sign-off folder
that it reads, which it now names by default and reports plainly when
missing.

The fourth release run (signoff_run_4) repairs the top's slew at global
route: a repeater at least every 100 um on the first repair, then two
passes with a 30% margin on the second route's own parasitics, whose
resizer routes each changed net again (runs/top_grt_4.rst). That margin
and the wire length come from the routed database of top_grt_1, where
routed slew over global-route slew was 1.40 at the 90th percentile and a
127 um net read 106 ps on the global route and 426 ps routed, taken 231
um, mostly on M2 and M3. The routed database of signoff_run_4 has 3 slew
pins before the ECO (55 in signoff_run_3) and setup -59.6 ps. Its ECO
failed on 325 markers (runs/signoff_run_4.rst).

Open, each in `signoff/pending` with its figure:

- The top's electrical check. The repeaters now go in at global route
  (above). signoff_run_4's routed database, finished with only the
  threshold-voltage stage and signed off by hand as top_final_8, has 3
  pins over the slew limit at SS (worst `_44872_/Y` 0.406 ns; 27 in
  top_final_7). On top_final_8 setup passes, hold misses by 10.9 ps on 8
  endpoints and one port register (`u_power_ctrl.all_clamped`) is 49.6 ps
  from the mean against 47.05 ps (runs/top_final_8.rst). The pins and the
  hold misses need few cell changes: a trial ECO with its setup repairs
  switched off cleared both on its estimate with 63 changed cells, and
  its route was still running at the end of the session (top_eco_10).
- The top's ECO in signoff_run_4 ended its route with 325 markers on
  scan-enable nets that it routed again in the spine (top_eco_8). With
  such nets routed again only for flops within 2 um of a changed cell,
  its route stopped twice on pins without access points and then stuck at
  1,318 markers (top_eco_9). Both changed the same 103 cells, most of them
  in the spine, which now also holds the global route's repeaters. A new
  stage (`top-eco-vt`) repairs setup by threshold voltage alone on the
  paths that the ECO keeps (worst `u_wedge7/scan_in[1]`, -49.4 ps on the
  ECO's estimate); it has run only on top_grt_1's routed database
  (eco_vt_1).
- `make signoff` has not yet given SIGNOFF PASS at the top, so its later
  stages (views, scan, power cycle, IR, clamps, flat timing) have not run
  on a database of signoff_run_4. Their last results are on top_final_7,
  where scan shift (scan_shift_7) and the own top IR check (ir_top_9)
  now pass as well, run by hand.
- A rerun of `top-eco` alone, without a new route, would take the result
  of `top-eco-vt` as its routed input, since it knows only its own
  rounds' databases (a known weakness of the stage chain).
- No release is tagged: the top is not signed off.
