Partition clock tree balanced against its gated groups and SRAMs
================================================================

Trials of the partition's tree stage (``do-cts`` at four threads, seed 1)
from release 1.0's placement, with the stage's own repair at the 10 ps hold
margin. Arrivals are the midpoint of early and late on placement-estimated
wires, measured by ``flow/scripts/wedge_clock_report.tcl``. A group is the
set of registers behind one clock gate, or the free-running registers.

Cause
-----

The stock tree builder puts the 19 SRAM clock pins and the 31 clock gates on
one macro tree and the 1,961 free registers on another, and balances the
two only with chains of delay buffers at their roots::

   [INFO CTS-0011]  Clock net "clk" for macros has 50 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1961 sinks.
   [INFO CTS-0036]  inserted 55 delay buffers

The gated groups came out 40 ps early to 39 ps late of the register mean at
SS, and the SRAM clock pins 6 to 41 ps late. The worst SRAM input path had
124 ps of skew at SS against the macro's own 50 ps hold constraint. The
0.8 early derate of the SRAMs scales their clock-to-output only, which lies
on no SRAM input hold path, so those hold buffers came from skew.

Fix
---

``pre_cts.tcl`` takes the SRAM clock pins off the clock before the tree is
built. After the tree, ``wedge_clock_balance.tcl`` hangs each SRAM clock pin
on a BUFx8 of its own from a nearby free-running tree net, then puts BUFx4f
delay buffers ahead of each subtree that is early against the latest group
at both corners, with the SRAM pins as sinks whose target leads the
registers by 90 ps at SS and 50 ps at FF (setup into the SRAMs keeps 189 ps
at SS, out of them 463 ps). A BUFx4f ahead of a tree buffer takes about
23 ps at SS and 12.5 ps at FF here; the 18 and 9 ps of a plain delay chain
overshot the target by a third (t1).

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Group spread SS / FF (ps)
     - SRAM pins vs mean, SS (ps)
     - Hold endpoints
     - Hold buffers
     - Setup after repair (ps)
   * - t0
     - stock tree (release 1.0 exactly)
     - 79.2 / 44.5
     - +6 to +41
     - 2,586
     - 5,769
     - +2.48
   * - t2
     - SRAMs off the macro tree, balance
     - 22.4 / 10.0
     - -99 to -81
     - 2,212
     - 2,885
     - +3.36
   * - t3
     - one tree for gates and registers (-no_insertion_delay)
     - 27.5 / 14.8
     - -92 to -74
     - 2,499
     - 3,259
     -
   * - t4
     - t2, gates moved onto the register tree
     - 45.1 / 22.1
     - -89 to -55
     - 2,543
     - 3,867
     -
   * - t5
     - t2, input port registers clocked early
     - 22.4 / 10.0
     - -101 to -82
     - 2,276
     - 2,873
     - +15.69
   * - t8
     - SRAMs in the balance (committed form, t9 the same)
     - 13.1 / 7.5
     - -100 to -82
     - 2,178
     - 2,860
     - +11.89

In t8 the leaves spread by 23.1 ps at SS and 15.1 ps at FF (85.8 and
53.6 ps stock), the port registers lie within -4.6 to +8.3 ps of the mean
at SS (limit 47.05 ps) and the register clock slew at TT is 48.1 ps, as
stock. Functional hold buffers alone (repair run again with every SI pin
left out) fell from 3,330 to 602.

t3 left registers that share a leaf net with a gate 179 ps apart, t4 broke
the common path between gated groups, and t5 left only 4.7 ps on the
port-register window for 44 buffers saved; all three were dropped. About
half of the remaining functional buffers are on input ports: the input
delays count from the reference register's early clock, which shares only
the clock port with the port registers' late one, so 5% OCV each way falls
on every input. The rest of the hold buffers are on scan links between
clock groups (1,611 of 1,759 failing scan inputs at FF in t2), which the
scan order takes up. Nothing was run past the tree stage in these trials.
