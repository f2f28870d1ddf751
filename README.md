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

The design is not signed off. The partition passes its sign-off in full.
The release run of `make signoff` (signoff_run_2, in a clean clone at
commits 311f1a8 to 5c656a4, each change pulled in before the stage that
reads it) rebuilt the partition with SRAM vias that are legal without the
SRAMs' layout, and its sign-off passes (SIGNOFF PASS, 28 checks). The run
then rebuilt the top on that partition with the 9-cycle `pwr_cl_iso` lead.
The top routes clean and passes routing, LVS, the clock checks, IR drop,
the gate-level bench (24 of 24), bench, coverage and mutants. Its
post-route ECO made setup worse, from -59.7 ps before it to -137.3 ps
after it, because the 761 nets that it routed again came out longer than
its estimate, and 34 pins break the slew limit. The earlier top
(top_route_6 with its ECO, top_final_5c) read -7.3 ps and 12 pins, on the
previous partition and RTL. No release is tagged, and Status lists the
open items.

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

![Routed top after its ECO, 425.088 x 454.68 um, release run signoff_run_2](runs/top_route.png)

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
| Mutants, top draw | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20; five survivors proved equivalent, 93 in part | s2_ci, 45574ee; mutants_3 |
| Partition cells after synthesis | planned 37,500 (first estimate 24,000) | 37,425 | signoff_wedge_6 |
| Top cells after synthesis | planned 38,000 (first estimate 15,000) | 38,103 | top_route_6 |
| Partition outline, top outline | at most 17,000 and 195,000 um² | 16,889 and 193,279 um² | signoff_wedge_6; top_final_4 |
| Partition starting utilization | 54% | 53.9% | wedge_grid_2 |
| Partition setup at SS, hold at FF | at least 0 | +14.9 ps, +7.1 ps | signoff_run_2 |
| Partition port-register clock spread | at most 47.05 ps | 33.0 ps at SS | signoff_run_2 |
| Partition static IR drop, its share | at most 0.45% | 0.335% VDD, 0.277% VSS in sign-off; 0.222% in the own check | signoff_run_2 |
| Partition DRC, LVS, routing, equivalence, crossings, electrical, sign-off as a whole | clean, SIGNOFF PASS | SIGNOFF PASS, 28 checks, on the partition that the release run rebuilt with its new SRAM vias | signoff_run_2 |
| SLVT share | at most 32% | partition 16.7% of 44,229 cells, top 3.0% of 44,828 | floorplan check on both final databases |
| Top input registers to router, placed, ideal clocks | at least 0 | +210.7 ps (+104.6 ps with the router free) | top_place_13; top_place_11 |
| Top global-route overflow before detailed routing | none | 191 (10 rounds); 214 in top_route_6 | signoff_run_2; top_route_6 |
| Top detailed routing | clean | 0 violations in 57 min; the ECO's route of 761 nets converged in one attempt with 0 markers; sign-off's routing and LVS checks pass | signoff_run_2 |
| Top DRC in sign-off | no marker beyond a stock block's | none in the 396 of 1,978 windows that the deck ran (2,786 at the partitions' SRAM vias in top_final_5c, before the partition's vias were redrawn) | signoff_run_2; top_final_5c |
| Top setup at SS, hold at FF (sign-off) | at least 0 | -137.3 ps (91 endpoints), hold passes, after the ECO; -59.7 ps and -15.7 ps before it in the flow's extracted report; top_route_6 after its ECO -7.3 ps, +2.1 ps | signoff_run_2; top_final_5c |
| Top clock slew at the registers, TT | at most 60 ps | passes | signoff_run_2 |
| Top port registers from their mean | at most 47.05 ps | passes | signoff_run_2 |
| Top slew limit | every pin | 34 pins over at SS after the ECO (55 in the flow's report before it), worst 0.744 ns; `scan_mode` is now buffered (1.36 ns in top_final_5c) | signoff_run_2 |
| Top static IR drop at the bump sites, each partition at 16.5 mW | at most 1.75% | 0.72% VDD_CL, 0.97% VDD_AON, 0.62% VSS in sign-off | signoff_run_2 |
| Clamp check on the top's final database | no partition output unclamped | 576 of 576 | signoff_run_2 |
| Scan shift through every chain | every chain, `pwr_cl_iso` low | partition final netlist PASS (scan_shift_5); top final netlist of top_route_4 PASS (scan_shift_3); top_route_5's not finished, 2,000 of 5,474 shifts without error (scan_shift_6) | see runs/scan_shift_1.rst |
| Flat timing of the hierarchy, func | at least 0 | setup -30.9 ps at SS, hold -3.4 ps at FF (both at the top); into the partitions +14.0 ps and +23.5 ps | flat_timing_6 |
| Power-cycle simulation on the final netlists | no unknown in always-on state, events exact after restore | all seven cuts pass on the release run's netlists with the 9-cycle lead: fill, readout, ready, unwarned and late in the run's stage, restore and alert in a rerun with the corrected bench | signoff_run_2; power_cycle_gl_4 |

IR maps of the partition's two rails (wedge_7) are in `runs/ir_wedge_vdd.png`
and `runs/ir_wedge_vss.png`, and of the top's three rails (top_final_5a) in
`runs/ir_top_vdd_cl.png`, `runs/ir_top_vdd_aon.png` and `runs/ir_top_vss.png`.
The top's worst points are 5.02 mV on VDD_CL at u_wedge3, 6.46 mV on VDD_AON
at (275.9, 157.4) um in channel 2-3 and 4.95 mV on VSS at (25.9, 223.6) um
at the spine's west end.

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
for five of the six survivors, the constraints of the three modes, and the
partition from synthesis to GDS with its hold and slew ECOs and its full
sign-off. The release run of `make signoff` (signoff_run_2) rebuilt the
partition from its floorplan with SRAM vias that are legal without the
SRAMs' layout, in 1 h 51 min to its views, and its sign-off passes
(SIGNOFF PASS, 28 checks), as do the spine band, floorplan, scan shift and
own IR checks (0.222%). The four-state reset simulation passes in four
scenarios.

The run then rebuilt the top on that partition, with the 9-cycle
`pwr_cl_iso` lead, in 1 h 30 min to its routed database. Detailed routing
ends with no violation, and the post-route ECO's route converged in one
attempt now that the scan-enable nets are routed again with it. Its
sign-off passes 27 checks, among them routing, LVS, DRC (no marker in the
396 windows that the deck ran, where top_final_5c had 2,786 at the
partitions' SRAM vias), clocks, IR on every rail, the gate-level bench (24
of 24), levels and mutants, and the run recorded both levels' figures in
`runs/signoff.csv`. The clamp check passes (576 of 576).

Open, each in `signoff/pending` with its figure:

- The top's setup: -137.3 ps on 91 endpoints at SS after the ECO, on the
  core reset synchronizer's fanout to the FIFO clock gates (signoff_run_2).
  Before the ECO the flow's extracted report read -59.7 ps, and the ECO
  estimated +15.3 ps, but the 761 nets that it routed again came out longer
  than its estimate. The earlier top on the previous partition and RTL read
  -7.3 ps after its ECO of 156 nets (top_final_5c). The next step is an ECO
  that changes fewer nets, and setup repair of that fanout before detailed
  routing.
- The top's electrical check: 34 pins over the slew limit at SS after the
  ECO, worst 0.744 ns (signoff_run_2), mostly long nets from the channels
  to partition scan and reset pins and FIFO data nets. `scan_mode` is now
  buffered after the tree.
- The power-cycle simulation on the release run's netlists passes the runs
  fill,readout, ready,unwarned and late, the last being the cut in the last
  cycle of `pwr_cl_iso` high. The run restore,alert failed there because
  its restore cut fell inside the 9-cycle lead, where the regulator model
  must refuse it. With the bench cutting halfway to the lead it passes on
  the same netlists (power_cycle_gl_4), but the stage of `make signoff` has
  not yet run with that bench.
- The hand-off views: the release run's `views` stage stopped on the UPF
  check, which did not take the ECO's hold buffer on one clamp enable as a
  buffer. The check now does and passes on that database, and the views
  stage has to run again.
- No release is tagged: the top is not signed off.
  The partition's stages have run, and with their stamps kept beside their
  outputs a later `make signoff` reruns them only where their inputs'
  content changed (the partition's sign-off reads the top's RTL, so it runs
  again).
