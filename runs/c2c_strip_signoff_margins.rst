c2c_strip repair margins from sign-off timing
=============================================

The strip met timing in the flow's own reports from the first routed run on
the committed RTL (run 4 of the run table), yet sign-off's timing checks
found misses. Each round below was judged with::

    signoff run signoff/c2c_strip.toml --only slack,electrical,clocks

on the finished DEF, which takes about four minutes.

Cause
-----

The flow extracts with the kit's nominal rules, and sign-off reads the slow
corner at max RC, about 11% more resistance and capacitance. On the paths
from the offset accumulators to the tap select, weak gates drive long wires
(a ``sg13g2_nand4_1`` on 58 fF), and the same path read 0.38 ns slower at
sign-off::

    flow:      2   0.0579  1.0724  1.0742  5.9396 v _46397_/Y (sg13g2_nand4_1)
    sign-off:  2  64.7125  1.1908  1.1878  6.3220 v _46397_/Y (sg13g2_nand4_1)

Limits that the flow met with a few percent to spare broke there too. One
clock leaf, finally, took in a window flop 330 um away from its other seven
sinks, and that pin's clock slew reached 226 ps at the typical corner
against a limit of 150 ps.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off setup / hold (ns)
     - misses left
   * - 4
     - none
     - 0.151 / 0.019
     - clock slew at 1 pin; SRAM data input slew (0.609 ns for 0.595)
   * - 5
     - leaf clusters within 60 um; slew margin 10%
     - 0.231 / 0.045
     - 6 slew and 2 load misses at the slow corner
   * - 6
     - slew and load margins 15%
     - 0.238 / 0.013
     - 1 load at 300.1 fF for 300
   * - 7
     - limits repaired on global routes too
     - -0.0001 / 0.023
     - 1 setup endpoint
   * - 8
     - setup margin 0.2 ns
     - -0.137 / -0.008
     - 18 setup endpoints, 1 hold into SRAM 1
   * - 9
     - setup margin 0.4 ns, hold margin 0.1 ns
     - 0.069 / 0.058
     - none

Run 9 passed::

    PASS  slack        42 of 42 items passed, 60 s
    PASS  electrical   19 of 19 items passed, 60 s
    PASS  clocks       10 of 10 items passed, 110 s
    figures: period_ns=6.6667 setup_slack_ns=0.068678 hold_slack_ns=0.058103

The margins cost little: the cell area after routing rose from 582,954 to
592,173 um2 (1.6%), and placement utilization stayed at 61.6%.

A margin smaller than the gap between the two readings did not help. In
run 8 the flow's own worst slack fell from 0.356 ns to 0.236 ns, still over
its 0.2 ns margin, and sign-off's fell below zero with it.

Not checked
-----------

Only these three checks were run on run 9. The full sign-off of the strip,
with DRC, LVS, power and drop, was run by the sign-off configuration's own
run and is recorded apart. A better fix than a fixed margin would let the
flow's extraction read max RC at the slow corner; the rules file has a
nominal model only.
