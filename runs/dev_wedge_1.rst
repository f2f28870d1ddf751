The partition of the 1.1 flow, routed and signed off as a development run
=========================================================================

``make -f flow/signoff.mk wedge-views`` ran at eight threads in a clean
worktree at b8f431d (the partition's flow as committed since), from an
empty build folder: synthesis 49 s, floorplan 75 s, placement 324 s (the
same placed database as 1.0 byte for byte), tree 188 s, route 2,813 s,
finish 189 s, hold ECO 2,838 s, slew ECO 230 s, views 85 s, 1 h 53 min in
all beside other runs. Release 1.0's partition was rebuilt to its routed
database (before its post-route ECOs) at eight threads for comparison
(base_wedge_route_1).

The tree stage's repair found 354 hold endpoints and inserted 603 hold
buffers (1.0: 2,586 and 5,769); setup after repair was +8.26 ps (+2.48)::

   [INFO FLW-0198] slow: register mean 344.9 ps, clock gate groups 336.1 to 349.1, SRAM clock pins 244.6 to 262.9
   [INFO FLW-0198] fast: register mean 196.9 ps, clock gate groups 192.7 to 200.2, SRAM clock pins 142.4 to 151.1
   [INFO RSZ-0046] Found 354 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 603 hold buffers.

Hold buffers of the routed databases at FF on the flow's extracted wires
(``hold-report``), release 1.0 before its post-route ECOs::

   Chains by the worst min-delay path through their last buffer (clock arrivals and slack in ps)
   Launch is the early clock arrival at the launching clock pin (at a port, the port's arrival on the path), capture the late arrival at the capturing clock pin.
   class                           chains  buffers  launch mean  launch min  launch max  capture mean  capture min  capture max  capture-launch mean  worst slack  mean slack  worst slack without hold buffers
   ------------------------------  ------  -------  -----------  ----------  ----------  ------------  -----------  -----------  -------------------  -----------  ----------  --------------------------------
   scan shift, same leaf                0        0
   scan shift, same gate group        202      204        176.1       155.4       202.8         205.0        184.0        233.7                 28.9         10.0        20.8                              -9.1
   scan shift, across gate groups    1084     2921        176.7       149.3       202.4         217.2        190.7        233.4                 40.5          7.1        18.9                             -60.6
   functional, same group               6        6        165.9       155.5       192.9         198.5        186.4        226.6                 32.6         18.6        20.7                               4.9
   functional, across groups          495      636        173.1       157.2       195.6         220.1        212.9        233.7                 47.1          9.0        18.9                             -34.8
   SRAM input                         929     1741        168.4       149.3       197.5         231.5        213.7        253.8                 63.0          7.0        20.7                             -96.1
   port input                         184      494        180.5       180.5       180.5         224.0        216.2        227.9                 43.5         13.8        25.8                             -56.4
   port output                          0        0

The 1.1 partition's final database (after both post-route ECOs, which
added no hold buffer)::

   Chains by the worst min-delay path through their last buffer (clock arrivals and slack in ps)
   Launch is the early clock arrival at the launching clock pin (at a port, the port's arrival on the path), capture the late arrival at the capturing clock pin.
   class                           chains  buffers  launch mean  launch min  launch max  capture mean  capture min  capture max  capture-launch mean  worst slack  mean slack  worst slack without hold buffers
   ------------------------------  ------  -------  -----------  ----------  ----------  ------------  -----------  -----------  -------------------  -----------  ----------  --------------------------------
   scan shift, same leaf                0        0
   scan shift, same gate group         16       16        172.1       166.6       176.6         200.8        192.6        209.9                 28.7         13.5        20.4                              -2.5
   scan shift, across gate groups      23       26        171.8       166.1       178.1         196.4        186.6        209.1                 24.6         11.0        20.5                              -6.0
   functional, same group               5        5        171.7       169.7       176.2         206.7        205.3        208.4                 34.9         17.9        19.4                               4.5
   functional, across groups          268      308        173.7       166.8       180.8         201.9        193.2        210.2                 28.2          6.3        19.3                             -13.8
   SRAM input                           1        1        170.8       170.8       170.8         146.7        146.7        146.7                -24.1         21.0        21.0                               6.9
   port input                         177      333        174.8       174.8       174.8         204.7        198.7        208.8                 29.8          9.7        18.0                             -43.4
   port output                          0        0

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 1.1 development run
   * - Hold buffers, routed
     - 6,002
     - 689
   * - Cells without fill and decap, taps included
     - 47,239
     - 41,999
   * - Cell area in sign-off
     - 5,867.5 um² (signoff_run_4)
     - 5,480.1 um²
   * - Power at TT on sign-off's workload
     - 70.739 mW (signoff_run_4); 70.738 mW on the routed database
     - 70.425 mW
   * - of which hold buffers
     - 0.152 mW
     - 0.021 mW
   * - of which clock tree
     - 3.897 mW
     - 3.676 mW
   * - Setup at SS, hold at FF in sign-off
     - +14.9 ps, +7.1 ps (wedge_release_11)
     - +13.9 ps, +6.3 ps

Power by group is the hold-buffer report's sum of sign-off's own table of
the workload's power by instance. Sign-off's total adds the
specification's 7.5 mW of SRAM power to the table (62.925 mW for 1.1 and
63.238 mW for 1.0's routed database); the other groups are logic 1.23 and
1.20 mW, flops 3.31 and 3.30 mW, macros 54.68 mW in both. The 1.0 figures
by group come from ``signoff run --only power`` on 1.0's routed database
before its ECOs, whose total equals 1.0's sign-off within 0.001 mW.

Sign-off of the development run (``signoff run signoff/clu_wedge.toml -j 6``
in the worktree, 984 s): 27 checks pass, among them slack (36 of 36),
clocks, electrical, DRC, LVS, routing, IR, gatesim (24 of 24), bench (15 of
15), coverage and mutants. The record check fails on cell area (5,480.1
against 5,867.5 um² in runs/signoff.csv, 6.6% less), as it must until a
release run records its figures; lock was not applicable outside the
project's place. ``make -f tb/sim.mk scan-wedge`` on the final netlist
gives SCAN PASS: chains of 1,479, 1,479, 1,479 and 1,480 stages, each
judged over 1,521 shifts.
