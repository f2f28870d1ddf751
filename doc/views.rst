Hand-off views
==============

The block is handed to chip integration as the views below, written from
the final databases of both levels by ``make views`` (``flow/views.mk``)
into ``build/views``. They are build products and are never committed. Each
view is written in an OpenROAD session of its own on one thread, and the
whole target takes about seven minutes. ``make signoff`` runs it once both
final databases are written.

Views
-----

The views listed here were first written from the top of run top_route_4b
and the partition of run wedge_eco_2 (views_1), and again from the top of
run top_route_5 with the same partition (views_5, ``make -f flow/views.mk
views`` with ``WEDGE_RESULTS`` and ``WEDGE_ABSTRACT`` pointing at that
partition). They were written a third time from the top of run top_route_6
and the partition rebuilt with its spine band (wedge_grid_2 after its ECOs)
(views_6), and a fourth time from top_final_7, the top's first ECO round in
release run signoff_run_3, and that run's partition (views_7, ``make -f
flow/views.mk views``, which ends with ``VIEWS PASS`` after its UPF check).
The latest were written by the ``views`` stage of release run
signoff_run_5 itself, from its final databases: the top that sign-off
passed as top_final_9b and the partition of signoff_run_4, which has not
changed since signoff_run_3 (views_8, 476 s). The table names the first
run.

.. list-table::
   :header-rows: 1
   :widths: 18 30 27 25

   * - View
     - Files under ``build/views``
     - Written by
     - Database
   * - GDS
     - ``gds/clu_top.gds`` (partitions merged in), ``gds/clu_wedge.gds``
     - copies of each level's ``6_final.gds``, compared by
       ``check_views_gds.py``
     - top_route_4b, wedge_eco_2
   * - LEF abstract
     - ``lef/clu_top.lef``, ``lef/clu_wedge.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` at the top; the
       partition's abstract from its view stage (``wedge_views.tcl``)
     - top_route_4b; the partition's view stage
   * - Liberty timing model
     - ``lib/clu_top_{ss,tt,ff}.lib``, ``lib/clu_wedge_{ss,tt,ff}.lib``
     - ``write_views_liberty.tcl``, ``write_timing_model``, one corner a
       session
     - both
   * - Netlist
     - ``netlist/LEVEL.v`` without taps, fill and decap,
       ``netlist/LEVEL_physical.v`` with them and with supply pins
     - ``write_views_physical.tcl``, ``write_verilog``
     - both
   * - SPEF
     - ``spef/clu_top_nominal.spef``, ``spef/clu_wedge_nominal.spef``
     - ``write_views_physical.tcl``, OpenRCX with the platform's
       ``rcx_patterns.rules``
     - both
   * - SDC
     - ``sdc/clu_top_{func,shift,cl_off}.sdc``,
       ``sdc/clu_wedge_{func,shift}.sdc``
     - ``write_views_sdc.tcl``, ``write_sdc`` after the mode's SDC is read
     - both
   * - UPF
     - ``upf/clu_top.upf``
     - a copy of ``flow/clu_top.upf``, held to the top's database by
       ``check_upf.tcl``
     - top_route_4b (see below)

In views_8 the top's netlist holds 45,384 instances without its physical
cells (45,376 cells and the eight partitions) and 192,488 with them. The
partition's holds 45,055 (45,044 cells and its 11 SRAMs) and 98,476.

In views_8 the stage checked the following, and its log ends with ``VIEWS
PASS``:

- the top's GDS against the partition's own (``VIEWS GDS PASS``, 8
  instances, see GDS below);
- each of the five written SDC files (three modes at the top, two at the
  partition), none of which holds a ``source`` line, a path of the sign-off
  installation or a call of its procedure;
- the UPF against the top's final database (``UPF PASS``, see Power
  intent).

The LEF, Liberty, netlist and SPEF files are written without a check of
their content. Their OpenROAD sessions gave no error, and the only
warnings are the kit's own (``STA-1212`` on timing groups of output
ports while its Liberty files are read).

Timing views
------------

The Liberty models are written from each level's final database with the
SPEF of this target and the functional SDC as sign-off reads it
(``scan_en`` held low, ``sdc_mode`` = ``func`` at the top). The SDC is read
without port drivers, because ``write_timing_model`` would otherwise count
the clock port's driving cell into every arc, and each corner has a session
of its own, because with several corners loaded every view gets the slow
corner's clock-to-output. The top reads the partition's model of the same
corner. For example, in views_8 clock to ``clu_valid`` at the smallest load
(1.44 fF, the later of the rising and falling edges) is 435 ps (SS), 322 ps
(TT) and 258 ps (FF) at the partition and 1,127 ps, 900 ps and 768 ps at
the top, counted from the ``clk`` pin.

The kit's SRAM views are typical only, so the partition's models at SS and
FF rest on the typical SRAM tables with the SDC's derates (1.5 late, 0.8
early). Every figure of the partition's and the top's Liberty that passes
through an SRAM is an estimate.

The platform gives one set of extraction rules, so each level has one SPEF,
which serves every timing corner, as in sign-off. The top's SPEF covers the
top's own nets; a flat analysis reads each partition's SPEF under its
instance path.

The SDC views are the constraints as the timer holds them after the mode's
SDC has been read on the routed database with the clock tree built. The
port delays of the repository's SDC are set from the mean clock arrival at
the port registers by a procedure of the sign-off installation. The written
files give the result as a ``-reference_pin`` on each input and output delay,
so they need nothing outside themselves. The target fails when a written
file still contains a ``source`` line, a path of the sign-off installation or
a call of that procedure.

.. list-table::
   :header-rows: 1

   * - Mode
     - Level
     - SDC read
     - Variables
   * - ``func``
     - top
     - ``flow/clu_top/clu_top.sdc``
     - ``sdc_mode func``, ``scan_held 1``
   * - ``shift``
     - top
     - ``flow/clu_top/clu_top.sdc``
     - ``sdc_mode shift``
   * - ``cl_off``
     - top
     - ``flow/clu_top/clu_top.sdc``
     - ``sdc_mode cl_off``, ``scan_held 1``
   * - ``func``
     - partition
     - ``flow/clu_wedge/clu_wedge.sdc``
     - ``scan_held 1``
   * - ``shift``
     - partition
     - ``flow/clu_wedge/clu_wedge_shift.sdc``
     -

GDS
---

The top's final GDS already holds the partition's layout, which the finish
stage merges in from the partition's final GDS. The target checks that the
top's file places the partition cell eight times and that the cell holds
the same shapes on every layer and the same instances as the partition's
own file. On the final databases of signoff_run_5 (views_8) it reads::

    VIEWS GDS PASS: 8 instances of clu_wedge, each with 412448 shapes and 609168 instances as in its own GDS

Note that the cells below the partition are kit cells, which both files
bring. In the merged file each standard cell's layout therefore holds its
shapes twice, once from each source, on top of each other. The check compares
only the partition cell itself.

Power intent
------------

``flow/clu_top.upf`` (UPF 2.1) gives the supply ports and nets, the two
domains, the isolation strategies and the supply states. The top is
``PD_TOP`` on VDD_AON and the eight partitions are ``PD_CL`` on VDD_CL, with
VSS common and each partition's own VDD and VSS pins on VDD_CL and VSS.
Both supplies are 0.7 V, so there are no level shifters, and nothing is
retained.

Each partition has two isolation strategies, one for ``cell_ready`` and one
for its other 71 outputs. Both clamp low in the parent, on VDD_AON, with the
existing AND clamps as their cells. The isolation signal is the
partition's enable net in the top, ``g_iso[W]/u_wedge_iso/clamp_enable`` or
``ready_clamp_enable``: the partition's own enable register
(``clamp_enable_q`` or ``ready_clamp_enable_q``, loaded by the power
controller) ORed with ``scan_en``. A low level clamps.

.. list-table:: Legal supply states
   :header-rows: 1

   * - State
     - VDD_AON
     - VDD_CL
     - VSS
   * - ``run``
     - on, 0.7 V
     - on, 0.7 V
     - 0 V
   * - ``cl_off``
     - on, 0.7 V
     - off
     - 0 V

VDD_CL is cut only after ``pwr_cl_iso`` has closed the clamps, and must be
on whenever ``scan_mode`` is high. Both are rules on logic inputs, which the
state table cannot express, so the UPF states them as comments and the
integration notes give the sequence.

What was checked
~~~~~~~~~~~~~~~~

OpenROAD's ``read_upf`` is the only reader of UPF installed here. It takes a
small part of the format: domains with their elements, isolation
strategies without elements or supplies, interface cells without instances,
and domain voltages. It does not check any name against the netlist.
``check_upf.tcl`` therefore reads the file through ``read_upf``, gives
OpenROAD's commands the options that they know, records the rest, and then
holds every name to the database:

- ``PD_CL`` holds exactly the instances of ``clu_wedge``;
- each supply port is a supply pin of the top, and each port named in
  ``connect_supply_net`` is on that net, the partitions' VDD and VSS pins
  included;
- each isolation signal is a net, each interface cell exists as an
  ``AND2x2`` of a threshold flavor that the UPF lists, whose B pin is driven from that net through buffers
  alone, and whose A pin is on a partition output inside the strategy's
  elements;
- every one of the 576 partition outputs is on exactly one clamp;
- each row of the state table gives a declared state for each supply.

On the final database of top_route_4b (views_1) the supply and domain checks pass,
and the isolation checks fail on 15 of the 16 isolation signals and on 575
outputs, because that database was built before the enables moved into
each partition's ``clu_wedge_iso`` and has one enable net for all eight
partitions. On the floorplan of the current RTL (synthesis and floorplan
run on their own, not routed) every check passes, and so it does on the
final database of top_route_5 (views_5)::

    UPF PASS: 8 partitions in PD_CL, 16 isolation strategies, 576 partition outputs each on one clamp, 2 legal supply states

On top_route_6 (views_6) the check first failed on one clamp that repair
had swapped to the SL flavor for timing, since the UPF named the R flavor
alone::

    UPF FAIL: iso_outputs_0: g_iso[0]/u_wedge_iso/u_clamp_scan/g_bit[0]/u_and is a AND2x2_ASAP7_75t_SL

The three flavors of ``AND2x2`` have one function and one supply, so the
UPF now lists all three, and the check passes on that database with the
same line as above, as it does on top_final_7 (views_7) and on the final
database of signoff_run_5 (views_8).

``make -f flow/views.mk views-cases`` shows each check of the target failing
on a faulty input: the top's GDS with the partition cell emptied, the
repository's own SDC (which sources the sign-off installation), and the UPF
with the ready clamps' isolation signal misspelled. The last runs on the
same database as the intact UPF, which must pass there.

Not checked: the UPF's behavior in simulation (no UPF-aware simulator is
installed; the power-cycle simulation on the final netlist covers the
clamps' function), the semantics of the supply and domain states and of
``-exclude_elements``, which OpenROAD does not read, and the ``scan_mode``
rule above.
