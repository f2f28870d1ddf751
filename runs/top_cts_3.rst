Top clock tree balanced at both corners, scan links left to sign-off
====================================================================

The third clock tree run of top_place_5, after top_cts_2. Two changes:

- Each clock gate goes on the leaf nearest its registers' centroid, not
  nearest the gate itself (``top_clock_trunk.tcl``).
- Each group's count of delay buffers is the mean of what SS and FF ask for
  (``top_post_cts.tcl``): a buffer takes about 18 ps at SS and 9 ps at FF,
  while long clock wires keep most of their delay at FF.

From the stage's log::

    [INFO FLW-0072] partition insertion delay 300 ps at slow
    [INFO FLW-0072] partition insertion delay 179 ps at fast
    [INFO FLW-0073] clock target 741 ps at SS, 502 ps at FF
    [INFO FLW-0071] round 4, slow: 197 groups and columns, -8 to 49 ps from target, 0 changed
    [INFO FLW-0071] round 4, fast: 197 groups and columns, -26 to 5 ps from target, 0 changed

With both corners weighed, the groups spread over 57 ps at SS and 31 ps at
FF. Hold repair at that spread still found 9,093 failing endpoints, nearly
one per top register: the scan links, each a short path between neighbours
on different gates. Repairing them took 13,527 buffers in top_cts_2, and
global routing of that database grew from 38,884 to 74,830 overflows in the
spine between 5 and 25 rounds, so the run was stopped. Here the flow's hold
repair leaves the scan inputs out (``set_false_path -hold`` to every SI pin,
in the stage's hook only, not in the constraints that sign-off reads).
Sign-off's shift mode reports their hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS
     - +1.05 ps
   * - Hold WNS at FF, scan inputs left out
     - +10.15 ps
   * - Hold endpoints failing before repair, scan inputs left out
     - 235
   * - Hold buffers inserted
     - 873
   * - Stage time, 8 threads
     - 263 s

Open: the scan links' hold. Ordering each chain by clock arrival after the
tree (from the later-clocked register to the earlier one), or a smaller
spread, would leave few of them to repair.
