Top to GDS and its first sign-off checks
========================================

The routed top of top_route_2 (commit a8a77ee; GDS merge settings of
2775f39) went through the flow's fill, finish and GDS stages with the final
partition's layout (wedge_eco_2) merged in. Detailed routing stopped after
its six rounds with 560 markers. Sign-off ran in two parts, because the
session had no room for a full run: ``signoff run signoff/clu_top.toml
--only slack,clocks,electrical,parasitics,routing,macros,grid,placement,power,corners,sdc,constrained,exceptions
-j 8 --out build/signoff/top_1a`` and ``--only drc,lvs,antenna -j 5 --out
build/signoff/top_1b``. Neither is a sign-off run, and neither is recorded in
``runs/signoff.csv``. The ``drc`` check had not finished when this record
was written; lock, design, bench, coverage and mutants are run by CI, and
gatesim, size, equiv, rtl, structure, crossings, frozen, ir, rebuilt and the
rest were not run on this layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (top_1a, top_1b)
   * - placement, grid, macros, corners, sdc, constrained, exceptions
     - pass
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - routing
     - fail: 556 router markers, among them cut spacing on V3 and V4 and
       one cut short, in the spine between x = 200 and 300 um
   * - lvs
     - fail: 61 shorts, one of them joining VDD_AON, VDD_CL and VSS
       (metal and vias traced to the cells' pins; the kit has no LVS deck)
   * - parasitics
     - fail: 943 of 41,725 nets with no or partial parasitics, among them
       every clock trunk net (``clock_root``, ``clock_spine`` ...)
   * - power
     - error: Yosys stops on the final netlist, since an instance and a
       net are both named ``clock_branch_east``
   * - slack
     - fail: setup -342.3 ps at SS in func (scan_in[28] to
       u_wedge7/scan_in[0]; 286 of 22,900 endpoints), hold -299.4 ps
       (scan links into SI pins; 2,721 to 5,471 endpoints by corner)
   * - clocks
     - fail: clock slew at the registers up to 308.6 ps at TT (1,978 of
       10,976 pins over 60 ps)
   * - electrical
     - fail: 158 pins over the slew limit at SS (worst 1.66 ns);
       scan_in[32] and scan_out[33] meet logic without a port buffer

Causes found
------------

- The trunk script and the balancing script name each new clock buffer and
  its output net alike. The final netlist then has an instance and a net of
  one name, which stops the power check's Yosys and leaves those nets
  without parasitics in sign-off's reading. Distinct net names are the fix;
  it needs the clock tree stage again.
- The clock slew and the routing markers come from the spine's congestion
  and from the clock nets losing their double-spacing rule there; the
  setup miss at ``scan_in[28]`` and the hold misses on the scan links are
  those of top_cts_3 and top_route_1.

The flow's own final report read WNS -196.6 ps and 321 hold violations
with its constraints, which leave the scan inputs out of hold.
Picture of the routed top: ``runs/top_route.png``.

Clamp check
-----------

``make -f flow/checks.mk clamps`` on ``results/6_final.odb``::

    Partition outputs: 576
    Clamped outputs: 576
    Unclamped partition outputs: 0
    CHECK PASS: clamps: 576 partition outputs, each into exactly one clamp
