Top sign-off on top_route_4's GDS
=================================

``signoff run signoff/clu_top.toml`` (signoff 1.6d) on the database and GDS
of top_route_4 (variant 4b, finished by ``make -f flow/flow.mk
top-final-run``), in two parts run side by side as in top_final_2: every
check but drc (``--only``, 10 cores, ``build/signoff/top_final_3a``) and drc
alone (4 cores, ``top_final_3b``). The partition is judged from
signoff_wedge_5. The flow is that of commit cbf260a; the runs started
before it was committed, with the global route's M6 keep-out, later
removed, switched off by a setting.

Verdict of the first part::

    SIGNOFF PARTIAL clu_top (not signed off): 21 passed; open: routing, ir,
    lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna,
    rebuilt, faults; not run: drc, record

.. list-table:: Figures against top_final_2
   :header-rows: 1

   * - Check
     - top_final_2
     - top_final_3
   * - routing
     - 44 markers, 7 traced shorts
     - 34 markers (32 M6 shorts), 2 traced shorts, all over partitions 4
       and 5 at x = 232 to 245 um
   * - lvs
     - 1 short (VDD_CL, VSS and two nets)
     - 2 shorts: VDD_CL to net3627, VSS to net4388
   * - setup at SS, func
     - -412.5 ps (scan_in[28] to u_wedge7/scan_in[0])
     - -413.7 ps, the same path
   * - hold at FF, func
     - -173.6 ps, 2,175 endpoints
     - -127.0 ps, 1,298 endpoints
   * - output hold at FF
     - -32.0 ps
     - -11.0 ps (58 of 93)
   * - clock slew at the registers (TT)
     - 436.0 ps, 1,872 pins
     - 347.6 ps, 1,882 pins
   * - port registers from their mean
     - 85.8 ps at SS
     - 64.6 ps at SS, 74.7 ps at FF (73 of 174)
   * - slew limit at SS
     - 281 pins, worst 1.91 ns
     - 298 pins, worst 2.18 ns
   * - ir (VDD_CL, VDD_AON, VSS)
     - 6.30%, 3.02%, 5.15%
     - 6.30%, 3.82%, 5.15%
   * - power
     - 580.3 mW
     - 580.2 mW
   * - wire length
     - 476,909 um
     - 479,838 um

The drc part (4 cores, 70 min) ran the deck on 396 of the die's 1,978
windows, as sign-off draws them, and found nothing in the judged rules::

    FAIL  drc          3 of 4 items passed, 4173 s
            fail pending/*: nothing fails under the pending row clu_top:drc: remove the row
            note: the deck ran on 396 of the die's 1978 windows; --seed draws others
            note: 276915 markers lie in 16 rules that stock blocks break too, and are not judged

The only failure is the row that listed top_final_2's M6.W.2 and
V7.M7.EN.1 markers at the grid's via stacks, so the row is removed. The
other 1,582 windows were not run.

The scan-port setup path stays because the flow's functional SDC gives the
scan ports ten cycles (the scan_multicycle row), so the flow never sees it
as failing, while sign-off times it in one. The repair after the chains
were stitched again buffered 24 nets but this one has no slew or length
violation on estimated wires. VDD_AON's drop rose from 3.02% to 3.82% with
the grid's M5-to-M8 stacks cut to four rows (about 7 ohm a stack, against
1.4); its worst point is among the spine's clock buffers.

Project checks on this run
--------------------------

- Flat timing (``make -f flow/checks.mk flat-timing
  SIGNOFF_TOP=build/signoff/top_final_3a SIGNOFF_WEDGE=build/signoff/wedge_5``):
  func SS setup -141.5 ps (into ``u_input_stage.cell_valid[1]``), func FF
  hold -127.0 ps; into the partitions setup +143.1 ps and hold +10.7 ps at
  FF (from -34.1 ps), out of them setup +65.0 ps and hold -114.1 ps at FF.
- The top's own IR check (``make -f flow/checks.mk ir-top
  IR_TOP_SIGNOFF=build/signoff/top_final_3a``): VDD_CL 7.19%, VDD_AON
  3.72%, VSS 5.42%, IR FAIL.
- Clamp check on the final database: 576 of 576 partition outputs clamped.
- Floorplan check on the final database passes; SLVT 1,309 of 42,647
  cells (3.1%).
- Bump sites derived again from the new floorplan are identical to
  ``signoff/clu_top.bumps.toml``.
- IR maps: ``runs/ir_top_vdd_cl.png``, ``runs/ir_top_vdd_aon.png`` and
  ``runs/ir_top_vss.png`` (``make -f flow/checks.mk ir-maps``).
