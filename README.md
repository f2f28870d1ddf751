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

## Release 1.0

Release 1.0 is signed off at both levels. The fifth release run of `make
signoff` (signoff_run_5, design and flow at commit 0436c20) gives SIGNOFF
PASS for the partition (28 checks passed, the record check being not
applicable under `--record`) and for the top (29 checks, top_final_9b), and
every project check in it passes (`MAKE SIGNOFF PASS`). `signoff run
--release` then passes at both levels on the same databases, with the
record check too (wedge_release_11 with 29 checks, top_release_1 with 30).
The tag v1.0 is on the commit that records this run. Commits after 0436c20
change only the run records, `runs/signoff.csv` (written by that run's
`--record`), the project's own row in `signoff/pending`, the README and the
documents.

The run resumed in the release clone with the stage stamps of the earlier
release runs, so each stage ran only where what it reads had changed. The
partition's stages and sign-off, and the top's stages up to its detailed
route, were skipped there. Their results come from the earlier release
runs: the partition's layout from signoff_run_3 and its sign-off from
signoff_run_4, the top's global and detailed route from signoff_run_4
(top_grt_4, top_route_7). Their stamps hold the content of every input they read. The
only change in the clone during the run was `runs/signoff.csv`, which the
top's sign-off wrote under `--record`, so `summary.txt` reads "0436c20 with
uncommitted changes"; that file is committed as written. The run record is
runs/signoff_run_5.rst. Timing figures that involve the SRAMs rest on the
kit's typical-only SRAM views with the specification's derates, so they are
estimates.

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
it on leads of 8 and 6). CI measures line and branch coverage at both levels.

![Final top, 425.088 x 454.68 um, top_final_9b of release run signoff_run_5](runs/top_route.png)

## Targets and results

Figures of the top are from top_final_9b (signoff_run_5, 0436c20) unless a
row says otherwise, and those of the partition from wedge_release_11, on the
same partition whose sign-off passed in signoff_run_4.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Event interval, peak workload | at most 478 cycles | 478 at both levels | top_final_9b; wedge_release_11 |
| Last input cell to first cluster out | at most 600 cycles | 342 | top_final_9b; wedge_release_11 |
| Testbench on the RTL at both levels | every run passes | 12 of 12 tests at the top in sign-off's bench; 16 of 16 at the top and 15 of 15 at the partition in CI | top_final_9b; s2_ci, s2_wedge, 45574ee |
| Testbench on the final netlists | every run passes, every initial state | top 24 of 24 (12 tests on the synthesis netlist and 12 on the final one, each from four initial states); partition 24 of 24 | top_final_9b; wedge_release_11 |
| Line and branch coverage, both levels | at least 90% | 100% and 100% (five exclusions with reasons) | top_final_9b; coverage_1 |
| Mutants, partition draw | 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | wedge_release_11 |
| Mutants, top draw | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20; the survivors 21 and 93 proved equivalent | top_final_9b; mutants_3, mutants_4 |
| Partition cells after synthesis | planned 37,500 (first estimate 24,000) | 37,425 | wedge_release_11 |
| Top cells after synthesis | planned 38,000 (first estimate 15,000) | 38,114 | top_final_9b |
| Partition outline, top outline | at most 17,000 and 195,000 um² | 16,889 and 193,279 um² | wedge_release_11; top_final_9b |
| Partition starting utilization | 54% | 53.9% | wedge_grid_2 |
| Partition setup at SS, hold at FF | at least 0 | +14.9 ps, +7.1 ps | wedge_release_11 |
| Partition port-register clock spread | at most 47.05 ps | 33.0 ps at SS | wedge_release_11 |
| Partition static IR drop, its share | at most 0.45% | 0.335% VDD, 0.277% VSS in sign-off | wedge_release_11 |
| Partition sign-off as a whole | SIGNOFF PASS, and with `--release` | SIGNOFF PASS, 28 checks; `--release` passes, 29 checks | signoff_run_5 (skipped, from signoff_run_4); wedge_release_11 |
| SLVT share | at most 32% | partition 16.4% of 45,044 cells, top 3.3% of 45,376 | floorplan_final_1 (signoff_run_5) |
| Top input registers to router, placed, ideal clocks | at least 0 | +210.7 ps (+104.6 ps with the router free) | top_place_13; top_place_11 |
| Top global-route overflow before detailed routing | none | 212 after the second route (10 rounds), in M6 and M7 over the partitions' pins, which the detailed router cleared | top_grt_4 (signoff_run_4) |
| Top detailed routing | clean | 0 violations after the route stage (58 min, top_route_7) and after the ECO's route of every net from its guides (48.5 min, top_eco_11); sign-off's routing check passes | top_final_9b |
| Top DRC, LVS in sign-off | clean | DRC passes in the 396 of 1,978 windows that the deck ran (258 rules, 1,942 s); LVS passes (0 opens of 45,244 nets, 0 shorts; the kit has no LVS deck, so metal and vias are traced to the cells' pins) | top_final_9b; top_release_1 |
| Top setup at SS, hold at FF (sign-off) | at least 0 | setup +5.2 ps (func, cl_off), hold +6.4 ps at FF in every mode | top_final_9b |
| Top clock slew at the registers, TT | at most 60 ps | 22.0 ps | top_final_9b |
| Top port registers from their mean | at most 47.05 ps | 41.4 ps at SS (func), 0 of 174 over | top_final_9b |
| Top slew and load limits | every pin | 0 pins over; worst slew 0.286 ns at SS (limit 0.32 ns) | top_final_9b |
| Top static IR drop at the bump sites, each partition at 16.5 mW | at most 1.75% | 0.72% VDD_CL, 0.97% VDD_AON, 0.62% VSS in sign-off; 0.71%, 0.92%, 0.60% in the own check | top_final_9b; ir_top_10 |
| Clamp check on the top's final database | no partition output unclamped | 576 of 576 | clamps_9 |
| Scan shift through every chain | every chain, `pwr_cl_iso` low | top's final netlist with the partition's: SCAN PASS, 37 chains, 10,992 scan flops, 5,474 shifts with 0 errors, `pwr_cl_iso` low at all 5,475 strobes (4,607 s); partition final netlist PASS | scan_shift_8; scan_shift_5 |
| Flat timing of the hierarchy, every mode | at least 0 | FLAT PASS in func, shift and cl_off at SS and FF: setup +5.2 ps at SS and hold +4.3 ps at FF (cl_off; +5.0 ps in func), both at the top; into the partitions +21.2 ps and +21.5 ps | flat_timing_8 |
| Power-cycle simulation on the final netlists | no unknown in always-on state, events exact after restore | all four runs pass (fill,readout, ready,unwarned, restore,alert, late), 0 unknown cycles at the outputs and in always-on flops; the final top netlist with one clamp held open fails as it must, run by hand (power_cycle_gl_7) | power_cycle_gl_6; power_cycle_gl_7 |
| Hand-off views and UPF | every view written, UPF consistent with the netlist | VIEWS PASS, UPF PASS (8 partitions in PD_CL, 16 isolation strategies, 576 outputs each on one clamp, 2 legal supply states) | views_8 |

IR maps of the partition's two rails and of the top's three rails, from the
sign-off folders of this run, are in `runs/ir_wedge_vdd.png`,
`runs/ir_wedge_vss.png`, `runs/ir_top_vdd_cl.png`, `runs/ir_top_vdd_aon.png`
and `runs/ir_top_vss.png`. The top's worst points are 5.02 mV on VDD_CL at
u_wedge3, 6.77 mV on VDD_AON at a clock buffer on the spine at (276.0,
238.4) um and 4.33 mV on VSS at a clock buffer at the spine's west end,
(12.2, 221.4) um (top_final_9b).

## Release 1.1, in progress

Release 1.1 takes out most of the hold buffers at their cause: scan links
between clock groups, gated groups and SRAM clocks skewed against the free
registers, and long clock nets in the top's tree. It also brings the
documents' statements of STATUS lag, APB write timing, resets during a
commit, the bound of 16 outstanding events, clusters after a cut, the
port-register spread and the latency's end point to what the design does,
and the bench cases' word counts to their files.

Release 1.1 is not made. Its release run, signoff_run_7
(runs/signoff_run_7.rst), started from an empty build folder at 2c88fb7 in
a clone of its own. Its eighth invocation, at c00cb8c, reached every stage:

- Both levels give SIGNOFF PASS: the partition with 28 checks (its
  stages ran at 2c88fb7, its sign-off again at 4499de9) and the top with
  29 (top_final_10).
- Both also pass with `--release`: the partition with 29 checks
  (wedge_release_13) and the top with 30 (top_release_2), record checks
  included.
- Two of the project's own checks fail, so the eighth invocation ends with
  `MAKE SIGNOFF FAIL`; the ninth, at ccc33f1, ends so with flat timing
  alone:
  - Flat timing of the hierarchy reads -8.9 ps of setup in func and -10.6
    ps in cl_off at SS (flat_timing_9, and again in the ninth invocation,
    flat_timing_10). Both are on one path, from the port
    `scan_in[26]` into `u_wedge6`, where sign-off's views read +83.0 ps
    (flat_probe_1).
  - The worst-paths report failed on its own reading of a report with two
    path groups (worst_paths_2). 5ad87a3 mends that, and in the run's
    ninth invocation the stage passes (worst_paths_4; excerpt in
    runs/worst_paths_clu_top_1.txt).

Until a release run ends with `MAKE SIGNOFF PASS`, the targets table above
is release 1.0's. The table below sets the 1.1 run's figures beside 1.0's.

![Final top of signoff_run_7's eighth invocation (c00cb8c, not released), drawn by flow/scripts/layout_png.py as in `top-route-picture`](runs/top_route_1_1.png)

What changed since 1.0:

- Partition clock tree (runs/wedge_clock_1.rst). The SRAM clock pins stay
  off the tree builder's macro tree and hang on the register tree with a
  lead of 90 ps at SS and 50 ps at FF. Every subtree that is early against
  the latest clock-gate group gets delay buffers.
- Scan order after the tree at both levels (runs/scan_order_1.rst). Each
  chain takes whole clock leaves, from the latest clock to the earliest
  within 5 ps, so a scan link needs no hold delay. The chain count, their
  lengths and the scan ports are unchanged. The top's flow SDC gives the clk
  chains' scan_out ports ten core cycles, as sign-off times them only in
  shift.
- Top clock tree below the trunk (runs/top_clock_1.rst). Long clock nets
  left by the leaf cut are regrouped, late leaves hang higher up their own
  path, and port registers move only when they leave a window of 40 ps
  early and 30 ps late of the mean. A clock gate that the tree builder
  leaves without a clock is joined again to its net before the tree.
- Top ECO (runs/signoff_run_7.rst). A driver of a pin above the ECO's
  slew target takes up to three steps of drive strength, one a pass
  (`ECO_UPSIZE_STEPS`). Nets that the markers of the input's route name
  get guides on M5 to M7 over their pins grown by `ECO_RETRY_HALO` (10 um)
  before the ECO's route, and nets of markers that this route leaves are
  routed again so, with the halo doubled at each attempt. The route before
  those attempts is kept as `5_4_eco_N_markers.odb` while they run, and
  again if the stage fails. A net that is still above 300 ps of slew after
  the upsizing, with 16 loads or more within 50 um, gets repeaters from
  repair_design with a 15 um wire limit, every other net kept from it
  (`ECO_SPLIT_*`).
- Threshold-voltage stage (`top-eco-vt`). The setup swaps go in passes,
  up to `ECO_VT_PASSES` (4), while an endpoint below the margin has a cell
  left to swap on its worst path.
- Reports: hold buffers by class, cells by function and power by group
  (`hold-report`), hold drift from the tree stage's estimate to the routed
  extraction (`hold-drift`), and the five worst setup and hold paths of each
  mode (`worst-paths`). `make signoff` runs the last three as stages.

| Figure | Release 1.0 | 1.1 run so far | Runs, commits |
| --- | --- | --- | --- |
| Partition sign-off as a whole | SIGNOFF PASS (28 checks), and with `--release` (29 checks) | SIGNOFF PASS (28 checks), and with `--release` (29 checks) | signoff_run_5, wedge_release_11, 0436c20; signoff_run_7, wedge_release_13, 80878d8 |
| Partition setup at SS, hold at FF in sign-off | +14.9 ps, +7.1 ps | +13.9 ps, +6.3 ps | wedge_release_11, 0436c20; wedge_release_13, 80878d8 |
| Partition port registers from their mean | 33.0 ps at SS | 11.4 ps at SS, 11.7 ps at FF | wedge_release_11; wedge_release_13 |
| Partition hold buffers at the tree stage | 5,769 (2,586 endpoints) | 603 (354 endpoints) | base_wedge_cts_1, 1f2655b; signoff_run_7 (wedge-cts), 2c88fb7 |
| Partition hold buffers on the final database | 6,002 routed (1.0 rebuilt at eight threads, before its post-route ECOs) | 689 | base_wedge_route_1, 1f2655b; hold_report_2, 2c88fb7 |
| Partition cell area, power at TT in sign-off | 5,867.5 um², 70.739 mW (hold buffers 0.152 mW) | 5,480.1 um², 70.425 mW (hold buffers 0.021 mW) | signoff_run_4, base_wedge_route_1, 97f7751; wedge_release_13, hold_report_2 |
| Partition SLVT share | 16.4% of 45,044 cells | 18.5% of 39,790 cells | floorplan_final_1, 0436c20; floorplan_final_2, c00cb8c |
| Partition scan shift on the final netlist | SCAN PASS | SCAN PASS | scan_shift_5; signoff_run_7 (scan-wedge), 2c88fb7 |
| Top sign-off as a whole | SIGNOFF PASS (29 checks), and with `--release` (30 checks) | SIGNOFF PASS (29 checks), and with `--release` (30 checks) | top_final_9b, top_release_1, 0436c20; top_final_10, top_release_2, c00cb8c |
| Top setup at SS, hold at FF in sign-off | +5.2 ps, +6.4 ps | +19.7 ps (func, cl_off), +7.3 ps in every mode | top_final_9b; top_final_10 |
| Top port registers from their mean | 41.4 ps at SS, 0 of 174 over | 29.6 ps at SS, 0 of 174 over | top_final_9b; top_final_10 |
| Top clock slew at the registers, TT | 22.0 ps | 21.4 ps | top_final_9b; top_final_10 |
| Top slew limit | 0 pins over, worst 0.286 ns at SS | 0 pins over, worst 0.2748 ns at SS and 0.2484 ns at FF | top_final_9b; top_final_10 |
| Top static IR drop in sign-off | 0.72% VDD_CL, 0.97% VDD_AON, 0.62% VSS | 0.72% VDD_CL, 0.93% VDD_AON, 0.77% VSS | top_final_9b; top_final_10 |
| Top own IR check | 0.71%, 0.92%, 0.60% | 0.71%, 0.86%, 0.75% | ir_top_10; ir_top_11 |
| Top hold buffers at the tree stage, at the global route | 2,481; not counted | 1,207 (722 endpoints); 404 more (218 endpoints) | base_top_cts_1, 1f2655b; top_cts_9, top_grt_7, 2c88fb7 |
| Top hold buffers on the final database | not counted | 2,428 in 1,525 chains | hold_report_3, c00cb8c |
| Top detailed route | 0 violations (top_route_7), ECO route 0 | 8 violations, all on `scan_in[29]` (top_route_8); ECO route 0 with widened guides for that net | signoff_run_4; top_route_8, 2c88fb7; top_eco_15, c00cb8c |
| Top SLVT share | 3.3% of 45,376 cells | 3.3% of 45,118 cells | floorplan_final_1; floorplan_final_2 |
| Flat timing of the hierarchy | FLAT PASS: setup +5.2 ps at SS, hold +4.3 ps at FF | FLAT FAIL: setup -8.9 ps (func) and -10.6 ps (cl_off) at SS, from `scan_in[26]` into `u_wedge6`; hold +1.1 ps at SS, +2.5 ps at FF | flat_timing_8; flat_timing_9, c00cb8c |
| Clamp check | 576 of 576 | 576 of 576 | clamps_9; clamps_10 |
| Power-cycle simulation on the final netlists | all four runs pass | all four runs pass | power_cycle_gl_6; power_cycle_gl_8 |
| Hand-off views and UPF | VIEWS PASS, UPF PASS | VIEWS PASS, UPF PASS | views_8; views_9 |
| Scan shift at the top on the final netlists | SCAN PASS, 37 chains, 5,474 shifts with 0 errors | SCAN PASS, 37 chains, 10,992 scan flops, 5,474 shifts with 0 errors, `pwr_cl_iso` low at all 5,475 strobes (5,247 s) | scan_shift_8; scan_shift_9, c00cb8c |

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
| `make -f flow/flow.mk top-from-place` | from the top's placed database on, each stage as the flow's own step: tree, global and detailed route, port-net names, the post-route ECO with its port-register trim and full route from the guides, the threshold-voltage setup stage, finish and GDS (`top-cts-run`, `top-global-route`, `top-route-run`, `top-port-nets`, `top-eco`, `top-eco-vt`, `top-final-run`); `top-route-picture` draws the result |
| `make -f flow/checks.mk top-bumps` | the top's bump sites from its floorplan, written as sign-off's power sources to `signoff/clu_top.bumps.toml` |
| `signoff run signoff/clu_wedge.toml` | the partition's sign-off, on the ECO's database |
| `make -f flow/checks.mk ir-partition ir-top clamps flat-timing ir-maps` | the project's own checks: partition IR at the specification's SRAM power, top IR with each partition's current at its grid contacts, clamps, flat timing, IR maps (`check-cases` runs each on its faulty inputs) |
| `make -f flow/checks.mk hold-report hold-drift worst-paths` | hold buffers of a database by the path each chain fixes, with cells by function and power by group (`HOLD_ODB`, `HOLD_POWER_TABLE`); endpoint hold slack from the tree stage's estimate to the routed extraction; the five worst setup and hold paths of each sign-off mode with their clock arrivals |
| `make -f tests/equivalence/equivalence.mk equivalence equivalence-bad` | formal proofs that the surviving mutants are equivalent to the design, and two that must fail |
| `make -f tb/sim.mk reset-x scan-wedge scan-top power-cycle-gl` | four-state reset simulation in Icarus, scan shift through every chain, power cycles on the final netlists (`power-cycle-gl` takes `TOP_DB` and `WEDGE_DB`; `power-cycle-gl-bad` runs it on a netlist with one clamp held open) |
| `make signoff` | both levels from the checkout to GDS with their ECOs, sign-off of each level, the project's own checks and the views; each stage runs again only when what it reads has changed, and `build/signoff_run/summary.txt` gives the commit, each stage's time and the verdict |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of every mode, UPF) under `build/views` (see Hand-off views) |

## Status

Closed: the specification, interface and review record, the reference
model, the full RTL at `NUM_SEEDS` = 12, the testbench (100% of lines and
branches, coverage in CI), mutants of both levels with formal proofs for
the survivors, the constraints of the three modes, the partition from
synthesis to GDS with its hold and slew ECOs, the top from synthesis to GDS
with its post-route ECO, sign-off of both levels with and without
`--release`, the power-cycle simulation, the UPF, the hand-off views and
the integration notes. The routed partition, with its spine band at the
bottom, is drawn in `runs/wedge_final.png` (wedge_grid_2). Every project
check passes in signoff_run_5. Scan shift at the top, the power-cycle
simulation, the floorplan and SLVT check of both final databases, the clamp
check, the top's own IR check, flat timing and the views with their UPF
check ran there on the final databases. The four-state reset simulation,
the partition's scan shift, floorplan and own IR checks, the spine band
and the top's placed floorplan check were skipped, because nothing that
they read had changed since they passed in earlier release runs.

The top's post-route stages, as signoff_run_5 ran them
(runs/signoff_run_5.rst):

- The global route places a repeater at least every 100 um and repairs
  slew with a 30% margin on its own parasitics (runs/top_grt_4.rst), so
  the routed database has only 3 slew pins (55 in signoff_run_3).
- The ECO (`top-eco`) repairs slew, load and hold on the extracted wires.
  A port register more than 40 ps late loses a delay stage of its own
  clock chain, and an early one gains delay buffers. Every signal net is
  then routed again from its guides. In signoff_run_4 the ECO's routes
  around the finished route had ended with 325 and 1,318 markers in the
  spine; this route ended with none in 48.5 minutes (top_eco_11).
- `top-eco-vt` repairs setup by threshold voltage alone, with no cell
  moved and no net routed again. The cells on the worst paths go to SLVT,
  a clock gate whose enable still misses takes the next faster flavor,
  and swaps that bring a path under 10 ps of hold go back. It took setup
  from -67.2 ps to +5.2 ps with 252 swaps and one clock gate.

Open items and known weaknesses:

- A few mutants survive at each level. Those listed in `signoff/pending`
  are proved equivalent to the design (`tests/equivalence`), but the
  mutants check does not read these proofs. Both levels pass its bars.
- `power-cycle-gl-bad`, which shows that the power-cycle check fails on a
  netlist with one clamp held open, is not a stage of `make signoff`. It
  ran by hand on this run's final netlists and failed as it must
  (power_cycle_gl_7).
- Setup at the top has 5.2 ps of margin and hold 6.4 ps. Flat timing of
  the hierarchy, which reads the partitions' netlists and parasitics
  instead of their timing views, gives 4.3 ps of hold at the top
  (flat_timing_8).
- The top's clock tree in release 1.0 has a net of about 90 um in the
  `clock_leaf0_net_regs` tree (from `wire6026` to `clkbuf_leaf_48`), which
  put the FIFO output registers of column 1 about 165 ps after their entry
  registers at FF (top_final_8). Hold repair covers it there. The 1.1 flow
  regroups such nets after the leaf cut, which took the latest leaf from
  85 to 61 ps after its group at FF at the tree stage (top_clock_1); the
  routed top of signoff_run_7 has not been measured for it.
- The top's tree stage needs 1,207 hold buffers in 1.1's release run
  (top_cts_9), and the global route adds 404 (top_grt_7), against a
  quarter of 1.0's count (about 650) as the aim; the final database has
  2,428 (hold_report_3). On 1.0's placement, 880 of about 1,600 sat
  on the cell_* input registers: their input delays count from the mean
  clock arrival, and the 5% derate on both clock paths (about 56 ps at FF,
  with no credit for shared path on an input delay) falls on every input.
  Clocking the input registers early moves the misses into the router
  (runs/top_clock_1.rst). The kit's delay cells for hold repair took the
  partition's tree stage from 603 to 385 hold buffers but stalled the
  top's repair at -16 ps, and are not used.
- Flat timing of the 1.1 top fails: -8.9 ps of setup in func and -10.6
  ps in cl_off at SS, on the path from the port `scan_in[26]` through four
  top buffers into `u_wedge6` and its scan input `distance[8]` of
  `g_seed[7]` (flat_timing_9). Sign-off, which times the partition by its
  views, reads +83.0 ps from the same port to `u_wedge6/scan_in[2]`, and
  the input delay's reference clock arrives 40 ps later in flat timing
  than there (839.9 against 799.9 ps, flat_probe_1). The cause of the gap
  is not found. A 40 ps margin in `top-eco-vt` does not reach the path
  (vt_probe_2), so the fix is still to be found.
- The route stage of the top can end with markers and still pass, since
  the flow's route stage does not fail on them: signoff_run_7's ended with
  8 shorts of `scan_in[29]` over `u_wedge1` (top_route_8). The ECO now
  routes the nets that such markers name with widened guides, and its own
  route fails on any marker.
- In 1.1's ECO, two nets got repeaters for slew at FF behind a driver that
  could grow no further (top_eco_15). The ECO's reports judge slew at SS
  only; the split reads both corners.
- A top built on the partition's placement-stage views stopped in its tree
  stage with FLW-0020 (top_dev_6); the cause was not looked into.
- On 1.0's placement the tree builder left one FIFO entry's clock gate
  without a clock, so that 50 registers had none and fell off the chains.
  The 1.1 flow joins such a gate again to its net before the tree and
  stops if that net is unknown (top_dev_5); the cause inside the tree
  builder was not found.
- The top's scan shift is one simulation of all 37 chains. Running groups
  of chains side by side needs a chain-subset option in the locked scan
  bench (row `scan_top_split` in `signoff/pending`).
- The partition's clock balance stops when no tree net is early enough to
  hang an SRAM on, or when an SRAM clock pin is left off the clock. Neither
  stop has been seen to fire.
- Sign-off's DRC deck ran on 396 of the top's 1,978 windows (a seeded
  draw), and the kit has no LVS deck, so LVS traces metal and vias to the
  cells' pins and extracts no device.
- Each run of the ECO routes the whole top again from its guides, which
  takes about 50 minutes at eight threads; the whole ECO stage of
  signoff_run_7's eighth invocation took 79 minutes on a slower host.
- CI runs the partition's flow only through global placement and the
  top's only through synthesis; the layouts come from `make signoff`.
