Top IR drop with each partition's current at its grid contacts
===============================================================

``make -f flow/checks.mk ir-top`` (``flow/scripts/top_ir.tcl``) on the
final database of top_route_3, with the cell power of sign-off run
top_final_2 and the bump points of ``signoff/clu_top.bumps.toml`` as the
only sources, 0.7 V supply, 3 threads, 163 s, 2.1 GB. Each partition's
70.76 mW (sign-off's macro power shared equally between the eight) is put
on small stand-in instances, one at each of the top grid's M6-to-M7 vias
onto the partition's supply pins (400 on VDD_CL and 350 on VSS per
partition).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Sign-off (top_final_2)
   * - VDD_CL
     - 50.27 mV, 7.18%
     - u_wedge7 contact (362.23, 205.78) um
     - 6.30%
   * - VDD_AON
     - 20.44 mV, 2.92%
     - clock leaf buffers in the spine near (281.7, 232.5) um
     - 3.02%
   * - VSS
     - 37.89 mV, 5.41%
     - u_wedge6 contact (352.35, 438.60) um
     - 5.15%

The check was written on the assumption that sign-off injects a
partition's current at one node. It does not: OpenROAD's grid analysis
joins the instance's node to all 50 of its M6 pin shapes, and sign-off's
current file shows the current leaving through 7,592 M6-to-M7 vias, none
over 4.7 mA. Its voltage file reports the instance's node, which sits near
the mean of the pins, so spreading the current at the real contacts reads
worse, not better.

Where the drop is: zero-power probes every 2 um along the VDD_CL straps
(a diagnostic run, not part of the check) show M9 over a partition within
1 to 2 mV of the partition's contacts, and M9 already 4.5 mV down 2 to 4 um
from a bump point and about 16 mV down 8 to 10 um away. Each bump site
lands on one 1.6 um M9 strap of its net, so the current of a site crowds
into that strap. The mesh near the bumps, not the partitions' pins, takes
most of the drop.

Of the 70.76 mW per partition, about 62 mW is the kit's placeholder
Liberty power of the SRAMs (the ``clu_wedge:ir`` row). With each partition
at the specification's SRAM figures (16.08 mW,
``IR_TOP_PARTITION_MW=16.08``) the check reads VDD_CL 1.63%, VSS 2.42% and
VDD_AON 2.92%, so VSS and VDD_AON miss the 1.75% limit even then; the
VDD_AON worst point is among the spine's clock buffers, local to the top's
own cells.

Faulty inputs (``make -f flow/checks.mk ir-top-cases``, 7 min 27 s) are all
caught: a bump file without VDD_AON sources, a database without the M7
straps over u_wedge3, and a bump file without the VDD_CL points east of
x = 200 um (43.7% against a case limit set above the intact top's figure).

Next step for the grid: wider M8 and M9 straps, so that a site's pad covers
more metal of its net, and more supply over the spine's clock buffers.
