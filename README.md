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

The design is not signed off. The partition passes its sign-off in full:
`make signoff` rebuilt it from a clean clone into an empty build folder
(signoff_run_1, two hours to its views) and came out with a database
byte-identical to the one signed off before, and its sign-off passes at
commit 3afc1b1 (SIGNOFF PASS, 29 checks, wedge_7). The top was
rebuilt on that partition with the router's state held beside the input
registers (top_route_6). Its detailed route ends with no violation, and the
post-route ECO stage repairs setup, hold and slew (top_eco_2). The full
sign-off of the ECO's database (top_final_5c) passes routing, LVS, the
clock checks, the levels check, hold, IR drop on every rail and the
gate-level bench. Setup (-7.3 ps on 5 endpoints) and 12 pins over the slew
limit stay open, and DRC finds markers inside the partitions, at the M4-M5
via arrays of their SRAM grid, which the partition's own sampled DRC did
not reach (see Status). The database before the ECO was signed off too
(top_final_5a). The top stages of `make signoff` have not yet run, so no
release is tagged.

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
top_route_6 was built with the RTL of 3afc1b1; the 9-cycle lead of 951c0a5
is not yet in a layout. CI measures line and branch coverage at both levels.

![Routed partition with its spine band at the bottom, 78.192 x 216 um, run wedge_grid_2](runs/wedge_final.png)

![Routed top, 425.088 x 454.68 um, run top_route_6](runs/top_route.png)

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
| Partition setup at SS, hold at FF | at least 0 | +13.1 ps, +4.7 ps | signoff_wedge_6 |
| Partition port-register clock spread | at most 47.05 ps | 38.8 ps | signoff_wedge_6 |
| Partition static IR drop, its share | at most 0.45% | 0.33% VDD, 0.28% VSS in sign-off; 0.23% in the own check | signoff_wedge_6; ir_partition of this database |
| Partition DRC, LVS, routing, equivalence, crossings, electrical, sign-off as a whole | clean, SIGNOFF PASS | SIGNOFF PASS, 29 checks, on the database that `make signoff` rebuilt from a clean clone and at 3afc1b1 | signoff_run_1, c1b24ae; wedge_7, 3afc1b1 |
| SLVT share | at most 32% | partition 16.7% of 44,229 cells, top 3.0% of 44,828 | floorplan check on both final databases |
| Top input registers to router, placed, ideal clocks | at least 0 | +210.7 ps (+104.6 ps with the router free) | top_place_13; top_place_11 |
| Top global-route overflow before detailed routing | none | 214 (10 rounds) | top_route_6 |
| Top detailed routing | clean | 0 violations after 30 rounds; the ECO's route of 156 nets ended with 469 router markers, and sign-off's routing and LVS checks pass on both databases | top_route_6, top_eco_2; top_final_5a, top_final_5c |
| Top DRC in sign-off | no marker beyond a stock block's | 2,786 markers of two M4 rules, all inside the partitions at the M4-M5 via arrays of their SRAM grid (396 of 1,978 windows), the same before and after the ECO | top_final_5a; top_final_5c |
| Top setup at SS, hold at FF (sign-off) | at least 0 | -7.3 ps (5 endpoints), +2.1 ps after the ECO; -30.9 ps (29), -2.8 ps (4) before it | top_final_5c; top_final_5a |
| Top clock slew at the registers, TT | at most 60 ps | passes | top_final_5a; top_final_5c |
| Top port registers from their mean | at most 47.05 ps | passes | top_final_5a; top_final_5c |
| Top slew limit | every pin | 12 pins over at SS after the ECO (38 before), worst the unbuffered `scan_mode` input net (1.36 ns) | top_final_5c; top_final_5a |
| Top static IR drop at the bump sites, each partition at 16.5 mW | at most 1.75% | 0.72% VDD_CL, 0.92% VDD_AON, 0.71% VSS in sign-off | top_final_5a; top_final_5c |
| Clamp check on the top's final database | no partition output unclamped | 576 of 576 | clamps_6 on top_route_6 |
| Scan shift through every chain | every chain, `pwr_cl_iso` low | partition final netlist PASS (scan_shift_5); top final netlist of top_route_4 PASS (scan_shift_3); top_route_5's not finished, 2,000 of 5,474 shifts without error (scan_shift_6) | see runs/scan_shift_1.rst |
| Flat timing of the hierarchy, func | at least 0 | setup -30.9 ps at SS, hold -3.4 ps at FF (both at the top); into the partitions +14.0 ps and +23.5 ps | flat_timing_6 |
| Power-cycle simulation on the final netlists | no unknown in always-on state, events exact after restore | six cuts pass (fill, readout, restore, alert, ready, unwarned) on top_route_6 with RTL 3afc1b1; the cut `late` of the 9-cycle lead not yet run | power_cycle_gl_3 |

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
| `make -f tests/equivalence/equivalence.mk equivalence equivalence-bad` | formal proofs that the surviving mutants are equivalent to the design, and one that must fail |
| `make -f tb/sim.mk reset-x scan-wedge scan-top power-cycle-gl` | four-state reset simulation in Icarus, scan shift through every chain, power cycles on the final netlists (`power-cycle-gl` takes `TOP_DB` and `WEDGE_DB`; `power-cycle-gl-bad` runs it on a netlist with one clamp held open) |
| `make signoff` | both levels from the checkout to GDS with their ECOs, sign-off of each level, the project's own checks and the views; each stage runs again only when what it reads has changed, and `build/signoff_run/summary.txt` gives the commit, each stage's time and the verdict |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of every mode, UPF) under `build/views` (see Hand-off views) |

## Status

Closed: the specification, interface and review record, the reference
model, the full RTL at `NUM_SEEDS` = 12, the testbench (100% of lines and
branches, coverage in CI), mutants of both levels in CI with formal proofs
for five of the six survivors, the constraints of the three modes, and the
partition from synthesis to GDS with its hold and slew ECOs and its full
sign-off. `make signoff` has run the partition's stages from a clean clone
into an empty build folder (signoff_run_1): synthesis to views in two hours
at eight threads, a database byte-identical to the one signed off before,
SIGNOFF PASS, and the partition's own checks (spine band, floorplan, scan
shift, IR at 0.228%, four-state reset) all pass. The four-state reset
simulation passes in four scenarios, and the scan shift simulation passes
through every chain of the partition's final netlist.

The top on that partition (top_route_6 and its ECO top_eco_2, sign-off
top_final_5a before the ECO and top_final_5c after it) closes the classes
that top_final_4 left open in routing, LVS, clocks and hold: detailed
routing ends with no violation, since the partition's M6-free band keeps
the channel nets clear of its straps, the port registers and the clock
slew pass, and hold passes after the ECO. With the router's state held
beside the input registers, the input-to-router paths that failed by
104.7 ps in top_final_4 are gone from the reported worst paths. IR drop
passes on every rail, the gate-level bench passes 24 of 24, the clamp check
576 of 576 (clamps_6), and the power-cycle simulation of the final netlists
passes in six cuts, among them a new latch-up in the wait for ready and a
cut there without an alert, which the regulator now refuses
(power_cycle_gl_3).

Open, each in `signoff/pending` with its figure:

- The top's setup: -7.3 ps on 5 endpoints at SS after the ECO, from a
  partition's `cell_ready` register to another partition's ready clamp
  enable (top_final_5c). Hold passes there. Before the ECO it was -30.9 ps
  on 29 endpoints and hold -2.8 ps on 4 (top_final_5a). The ECO's route of
  156 nets ended with 469 markers in the router's own count after 30
  rounds (top_eco_2), while sign-off's routing, LVS and DRC checks find no
  more on its database than on the one before. ECOs by threshold-voltage
  swaps alone stopped in the repair with a segmentation fault (top_eco_3a,
  3b).
- The top's electrical check: 12 pins over the slew limit at SS after the
  ECO (38 before). The worst
  is the `scan_mode` input net (1.36 ns), which runs unbuffered from the west
  edge to the power controller in the east strip, because the flow's port
  buffering skips inputs under case analysis; others are partition input
  pins driven across the channels (up to 0.52 ns).
- DRC: top_final_5a finds 2,786 markers of M4.W.3 (an M4 width that is an
  even multiple of the minimum) and M4.S.2 (M4 spacing), all inside the
  partitions, at the M4 enclosures (0.404 x 0.096 um) of the M4-M5 via
  arrays that the partition's grid puts on its SRAMs' supply bars. The top
  reads the partitions' GDS, in which the kit's SRAMs have no layout, so
  these enclosures stand alone there. The partition's own sign-off takes the
  SRAMs as their LEF pins and met none of them in 36 of its 176 windows,
  with two window draws (wedge_7, wedge_drc_seed2). Whether they lie within
  the SRAMs' M4 bars, and so would be clean with the SRAMs' layout, has not
  been checked; a grid whose via enclosures are legal on their own would
  settle it.
- The project's own top IR check (`make -f flow/checks.mk ir-top`) reads
  0.87% on VDD_AON and 0.71% on VDD_CL on top_route_6 but stops on VSS
  (PSM-0069): the banded partition's abstract has eight short M6 VSS pin
  shapes that no top strap reaches in the check's model, although they join
  the partition's own grid inside (ir_top_6). Sign-off's IR check passes.
- The top's record check: no top run is recorded in `runs/signoff.csv`
  yet. The levels check passes on top_final_5a with the partition's
  sign-off at 3afc1b1 (wedge_7).
- The top of top_route_6 has the RTL of 3afc1b1. The regulator contract's
  9-cycle lead (951c0a5) is not yet in a layout, so its power-cycle cut
  `late` and the scan fault on `pwr_cl_iso` have not run on a netlist.
- Mutant 93 of the top's draw is proved equivalent in its seed-list half
  only (runs/mutants_3.rst).
- The top stages of `make signoff` have not run, so no release is tagged.
  The partition's stages have run, and with their stamps kept beside their
  outputs a later `make signoff` reruns them only where their inputs'
  content changed (the partition's sign-off reads the top's RTL, so it runs
  again).
