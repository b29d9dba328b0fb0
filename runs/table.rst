Run table
=========

Layout runs of the levels, newest last. WNS, TNS and hold are the flow's
own figures at the stage reached, on extracted wires from the route stage
on, at the slow corner for setup and the worse corner for hold, with 5%
derates and the clocks' uncertainty. "Sign-off" gives the sign-off
command's slack (setup / hold) where it was run with ``--only
slack,electrical,clocks``. Overflow counts global-routing edges without a
free track; every run also had edges over the adjusted capacity, all with
free tracks. Area is standard-cell area without fill. The records named in
the last column tell what each run decided.

c2c_strip
---------

.. list-table::
   :header-rows: 1

   * - run
     - RTL, outline (um)
     - stage
     - WNS at placement (ns)
     - WNS / TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2), utilization
     - sign-off
     - record
   * - 1
     - in progress, 1,212.96 x 1,171.80
     - clock tree
     - -0.012
     - 0.000 / 0.000
     - 0.051
     - -
     - -
     - 689,864, 70.3%
     - -
     - ``c2c_strip_outline``
   * - 2
     - in progress, 1,267.68 x 1,224.72
     - route
     - -0.712 without setup repair, 0.000 with it
     - -0.599 / -3.130
     - -0.453
     - 0
     - 0
     - 607,403, 53.6%
     - -
     - ``c2c_strip_sram_read_path``
   * - 3
     - in progress, 1,267.68 x 1,224.72, capture flops fixed
     - finish
     - 0.000
     - 0.000 / 0.000
     - 0.075
     - 0
     - 0
     - 585,846
     - -
     - ``c2c_strip_sram_read_path``
   * - 4
     - ``84ff42e``, 1,203.84 x 1,156.68
     - finish
     - 0.000
     - 0.000 / 0.000
     - 0.082
     - 0
     - 0
     - 582,954, 61.8%
     - 0.151 / 0.019; clock slew and SRAM input slew fail
     - ``c2c_strip_signoff_margins``
   * - 5
     - as 4, leaf span 60 um, slew margin 10%
     - finish
     - 0.000
     - 0.000 / 0.000
     - 0.087
     - 0
     - 0
     - 587,996
     - 0.231 / 0.045; 6 slew and 2 load misses at max RC
     - ``c2c_strip_signoff_margins``
   * - 6
     - as 5, slew and load margins 15%
     - finish
     - 0.000
     - 0.000 / 0.000
     - 0.063
     - 0
     - 0
     - 589,680
     - 0.238 / 0.013; one load 0.03% over
     - ``c2c_strip_signoff_margins``
   * - 7
     - as 6, limits repaired on global routes
     - finish
     - 0.000
     - 0.000 / 0.000
     - 0.056
     - 0
     - 0
     - 591,580
     - -0.0001 / 0.023
     - ``c2c_strip_signoff_margins``
   * - 8
     - as 7, setup margin 0.2 ns
     - finish
     - 0.000
     - 0.000 / 0.000
     - 0.079
     - 0
     - 0
     - 591,982
     - -0.137 / -0.008
     - ``c2c_strip_signoff_margins``
   * - 9
     - as 7, setup margin 0.4 ns, hold margin 0.1 ns
     - finish
     - 0.000 (worst +0.575)
     - 0.000 / 0.000 (worst +0.435)
     - 0.101
     - 0
     - 0
     - 592,173 (570,003 at placement), 61.6%
     - 0.069 / 0.058; slack, electrical and clocks pass
     - ``c2c_strip_signoff_margins``
   * - 10
     - frozen, frozen port budgets (commit 62435b2)
     - finish
     - 0.000 (worst +0.551)
     - 0.000 / 0.000
     - 0.105
     - 3 edges
     - 0
     - 594,949, 61.6%
     - 0.125 / 0.033; one load 302.4 fF at max RC
     - ``rebudget_closure``
   * - 11
     - as 10, limits repaired with margins on routed wires (da53a31)
     - finish
     - 0.000 (worst +0.551)
     - 0.000 / 0.000
     - 0.105
     - 3 edges
     - 0
     - 594,962, 61.6%
     - 0.125 / 0.033; slack, electrical and clocks pass
     - ``rebudget_closure``

   * - 12
     - as 11, routed rounds on each corner's extracted wires (8ace92a)
     - finish
     - 0.000 (worst +0.544)
     - 0.000 / 0.000
     - 0.091
     - 3 edges
     - 0
     - 596,952, 61.6%
     - 0.107 / 0.091; flow 0.108 / 0.091
     - ``flow_correlation``
   * - 13
     - as 12, derived port conditions, margins 0.3 ns before global
       routing and 0.05 ns at it
     - finish
     - 0.000 (worst +0.122)
     - 0.000 / 0.000 (routed rounds from -0.507)
     - 0.093
     - -
     - 0
     - 603,234
     - -
     - ``flow_correlation``
   * - 14
     - as 13, global routes timed per corner on the kit's wire values
     - route, stopped
     - 0.000 (worst +0.302)
     - -0.602 / -2.403 before the routed rounds
     - 0.039
     - -
     - 0
     - 603,027
     - -
     - ``flow_correlation``
   * - 15
     - as 13, margins before routing back at 0.4 ns, rules-based estimates
       (cafcdd6)
     - finish
     - 0.000 (worst +0.302)
     - 0.000 / 0.000
     - 0.086
     - 2 edges
     - 0
     - 596,063, 61.6%
     - 0.182 / 0.086; flow 0.182 / 0.086
     - ``flow_correlation``, ``port_conditions``
   * - 16
     - as 15, edge limit of 1.2 ns in the constraints, tap driver ``sg13g2_buf_2``, views give the port registers' insertion
     - finish
     - not read
     - 0.000 / 0.000 (worst +0.357)
     - 0.086
     - not read
     - 0
     - 599,998
     - electrical fails: 6 reset pins of registers without reset at 1.55 ns, on a buffered tie net
     - ``clock_balance``
   * - 17
     - as 16, each tie load its own tie cell after the timing-driven placement (not kept)
     - finish
     - not read
     - 0.000 / 0.000 (worst +0.318)
     - 0.073
     - not read
     - 0
     - 599,859
     - electrical fails: 4 pins at 1.46 ns; the tie net was already buffered
     - this table
   * - 18
     - as 16, each tie load its own tie cell after the first placement, 0.5 um apart
     - finish
     - not read
     - 0.000 / 0.000 (worst +0.021)
     - 0.084
     - not read
     - 0
     - 629,882
     - slack, electrical and clocks pass
     - this table
   * - 19
     - as 18, trail condition ``sg13g2_buf_2`` and 190 fF, lead min 0.10 ns
     - finish
     - not read
     - 0.000 / 0.000 (worst +0.135)
     - 0.041
     - not read
     - 0
     - 631,865
     - not run
     - ``port_conditions``
   * - 20
     - as 19, every min budget zero
     - finish
     - 0.000 (worst +0.616)
     - 0.000 / 0.000 (worst +0.032)
     - 0.091
     - 1 edge
     - 0
     - 623,105
     - slack, electrical, clocks, sdc and constrained pass; the layout of release 1.1
     - ``clock_balance``, ``release_1_1``
   * - 21
     - release 1.2's, 1,203.84 x 1,156.68; tie cells shared, fanout 8, span 40 um
     - place
     - 0.000 (worst +0.587)
     - -
     - -
     - -
     - -
     - 573,530, 62.00%
     - not run
     - ``area_1``
   * - 22
     - as 21, span 60 um
     - finish
     - 0.000 (worst +0.584)
     - 0.000 / 0.000 (worst +0.423)
     - 0.077
     - 0
     - 0
     - 570,756 after placement, 61.70%; 598,739 at the finish
     - 0.423 / 0.077; slack, electrical, clocks pass; a tie cell 125 um from its loads
     - ``area_1``
   * - 23
     - as 22, span 80 um
     - place
     - 0.000 (worst +0.562)
     - -
     - -
     - -
     - -
     - 569,818, 61.60%
     - not run
     - ``area_1``
   * - 24
     - as 22, synthesis's buffers taken out before the first placement
     - place
     - 0.000 (worst +0.567)
     - -
     - -
     - -
     - -
     - 571,483, 61.78%
     - not run
     - ``area_1``
   * - 25
     - as 24, timing-driven placement without repairs
     - place
     - 0.000 (worst +0.449)
     - -
     - -
     - -
     - -
     - 580,180, 62.72%
     - not run
     - ``area_1``
   * - 26
     - as 22, tie cells fixed after legalization
     - finish
     - 0.000 (worst +0.584)
     - 0.000 / 0.000 (worst +0.055)
     - 0.083
     - 0
     - 0
     - 570,756 after placement, 61.70%; 598,097 at the finish
     - 0.067 / 0.083; slack, electrical, clocks pass; the layout of release 1.3
     - ``area_1``
   * - 27
     - as 26, placement's timing repair on failing paths alone
     - place
     - -0.496
     - -
     - -
     - -
     - -
     - 573,545, 62.01%
     - not run
     - ``area_1``
   * - 28
     - as 26, 12 spare groups of nine with a scan flop on clk each
     - finish
     - -
     - 0.000 / 0.000 (0.259)
     - 0.074
     - -
     - 0
     - 573,006, 61.95% after placement
     - 0.257 / 0.074
     - backed out: the floorplan check counts the spare flops as unchained,
       and the flops lengthen the tree by 0.1 ns (``eco_2``)
   * - 29
     - as 26, 30 spare groups of eight without a flop
     - finish
     - -
     - 0.000 / 0.000 (0.252)
     - 0.084
     - -
     - 0
     - 573,476, 61.999% after placement
     - 0.253 / 0.084
     - backed out: 12 um2 under the 62.0% bound
   * - 30
     - as 28 with 13 groups
     - place
     - -
     - -
     - -
     - -
     - -
     - 573,506, 62.002%
     - not run
     - stopped over the bound
   * - 31
     - as 26, 24 spare groups of eight without a flop
     - finish
     - 0.000 (worst +0.584)
     - 0.000 / 0.000 (0.135)
     - 0.087
     - 0
     - 0
     - 572,931, 61.94% after placement; 597,036 at the finish
     - 0.136 / 0.087; record run passes; the partition of release 1.4
     - ``eco_2``, ``release_1_4``
   * - 32
     - as 31, clock tree of inverters and buffers, leaves within 120 um,
       every level at minimum width
     - finish
     - 0.000 (worst +0.584)
     - 0.000 / 0.000 (0.213)
     - 0.048
     - 0
     - 0
     - 572,931, 61.94% after placement; 599,657 at the finish
     - 0.214 / 0.048; record run open on the power goals (76.22 mW, clock
       10.53 mW); the partition of release 1.5
     - ``power_1``, ``release_1_5``
   * - 33
     - as 32, ``sg13g2_inv_2`` leaves, leaf edges limited to 0.2 ns for the
       tree builder
     - finish
     - 0.000 (worst +0.584)
     - 0.000 / 0.000 (0.282)
     - 0.084
     - 0
     - 0
     - 572,931, 61.94% after placement; 594,129 at the finish
     - 0.282 / 0.084 (75.60 mW, clock 10.02 mW); backed out: its view gives
       six trail inputs their gates on Metal5 alone, and the top on it broke
       the antenna rule on them (top run 37)
     - ``power_1``

   * - 34
     - as 32, the design repair's buffers on the global routes routed
       before the setup repair reads them
     - finish
     - 0.000 (worst +0.584)
     - 0.000 / 0.000 (0.259)
     - 0.082
     - 0
     - 0
     - 572,931, 61.94% after placement; 594,577 at the finish
     - 0.262 / 0.082 (76.20 mW); design repair 2,700 -> 1,819 cells
     - ``design_repair_trace``
   * - 35
     - row window held in place: 13 gated pair columns written at a
       pointer, the center pair selected out of the window
     - finish
     - 0.000 (worst +0.499)
     - 0.000 / 0.000 (0.022)
     - 0.038
     - 0
     - 0
     - 600,681, 64.94% after placement; 625,251 at the finish
     - not run; the center select is a ninth load on 1,664 window bits
     - ``power_2``
   * - 36
     - as 35, the center pixels from a seven-stage line of the center
       row's pairs
     - finish
     - 0.000 (worst +0.562)
     - 0.000 / 0.000 (0.184)
     - 0.091
     - 0
     - 0
     - 591,389, 63.94% after placement; 625,075 at the finish
     - 0.185 / 0.091 (58.37 mW, clock 6.19 mW)
     - ``power_2``
   * - 37
     - as 36, the selects rotated by one add modulo 26 a pixel
     - finish
     - 0.000 (worst +0.446)
     - 0.000 / 0.000 (0.058)
     - 0.082
     - 0
     - 0
     - 599,911, 64.86% after placement; 623,029 at the finish
     - 0.058 / 0.082 (56.79 mW, clock 5.83 mW); backed out, 8,500 um2
       larger after placement
     - ``power_2``
   * - 38
     - as 37, each clock gate moved to the middle of its registers
     - finish
     - 0.000 (worst +0.446)
     - 0.000 / 0.000 (0.098)
     - 0.101
     - 0
     - 0
     - 599,911, 64.86% after placement; 623,359 at the finish
     - 0.098 / 0.101 (57.14 mW, clock 5.98 mW); skew 230 ps against 306
     - ``power_2``
   * - 39
     - RTL of 36, gates moved, the design repair's buffers routed first
     - finish
     - 0.000 (worst +0.562)
     - 0.000 / 0.000 (0.051)
     - 0.088
     - 0
     - 0
     - 591,389, 63.94% after placement; 618,006 at the finish
     - not run; its view states ``trail_data[3]``'s gate on Metal5 alone
     - ``power_2``
   * - 40
     - as 39, the first cell of each input held beside its pin
     - finish
     - 0.000 (worst +0.472)
     - 0.000 / 0.000 (0.203)
     - 0.089
     - 0
     - 0
     - 591,654, 63.96% after placement (listed open); 622,054 at the finish
     - 0.203 / 0.088; record run passes (58.16 mW, clock 5.79 mW); the
       partition of release 1.6
     - ``power_2``, ``release_1_6``

The layout picture ``c2c_strip_layout.png`` shows run 40; it is made by
``make build/c2c_strip/finish/layout.png``.

pienzara_c2c
------------

Runs of the top before these are recorded in ``top_place``, ``top_route``,
``top_clock_tree`` and ``top_signoff_fixes``. Each run below was built on
the finished partition's views.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, change
     - stage
     - WNS at placement (ns)
     - WNS / TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - sign-off
     - record
   * - 1
     - frozen, recipe write decoded, strip budgets frozen (62435b2)
     - finish
     - 0.000 (worst +0.501)
     - 0.000 / 0.000
     - 0.101
     - 3 edges
     - 0
     - 453,558
     - 0.487 / -0.076; port skew 0.527 ns
     - ``rebudget_closure``
   * - 2
     - as 1, clock on Metal4 and Metal5 (7a9077c)
     - finish
     - as run 1
     - 0.000 / 0.000
     - 0.066
     - 3 edges
     - 0
     - 448,873
     - 0.459 / 0.059 (on the previous partition views); status budget 0.123 ns
     - ``rebudget_closure``
   * - 3
     - as 2, delay cells behind the status outputs (a867717)
     - finish
     - as run 1
     - 0.000 / 0.000
     - 0.101
     - 3 edges
     - 0
     - 448,057
     - 0.477 / 0.042; slack, electrical, clocks, sdc and constrained pass
     - ``rebudget_closure``

   * - 4
     - routed rounds on each corner's extracted wires, derived port
       conditions, on strip run 15's views (cafcdd6)
     - finish
     - 0.000 (worst +0.490)
     - 0.000 / 0.000
     - 0.040
     - 48 edges
     - 0
     - 450,316
     - 0.468 / 0.046; flow 0.459 / 0.040
     - ``flow_correlation``, ``port_conditions``

   * - 5
     - as 4, the partitions' views without a second derate at the top, views
       written again, not committed
     - finish
     - as run 4
     - 0.000 / 0.000
     - 0.036
     - -
     - 0
     - 448,765
     - flat hold -0.048 (fast), -0.103 (slow) at the tap and scan inputs
     - ``port_conditions``
   * - 6
     - as 5, clk inputs held 0.25 ns harder in the flow
     - finish
     - as run 4
     - 0.000 / 0.000
     - 0.074
     - -
     - 0
     - 461,834
     - flat passes; budgets miss flags min (4 instances), lead of strip 0, scan out of strip 3
     - ``port_conditions``
   * - 7
     - second derate back, clk inputs held 0.15 ns harder
     - finish
     - as run 4
     - 0.000 / 0.000
     - 0.073
     - -
     - 0
     - 462,333
     - flat passes; budgets miss flags min (3), scan in and out of strip 3
     - ``port_conditions``
   * - 8
     - as 7, flow scan budget 1.5 ns, delay cells behind flags and status
     - finish
     - as run 4
     - 0.000 / 0.000
     - 0.080
     - -
     - 0
     - 462,258
     - budgets miss flags min (2), status max of strip 3 (4.017)
     - ``port_conditions``
   * - 9
     - as 8, larger flag delay cells, none behind status
     - finish
     - as run 4
     - 0.000 / 0.000
     - 0.081
     - -
     - 0
     - 465,002
     - budgets miss flags min (2), status min of strip 0, status max of strip 3
     - ``port_conditions``
   * - 10
     - as 9, no useful skew in the top's tree
     - finish
     - as run 4
     - 0.000 / 0.000
     - 0.081
     - -
     - 0
     - 465,002
     - the same as run 9 in every figure
     - ``port_conditions``
   * - 11
     - as 10, flag delay cells ``sg13g2_dlygate4sd3_1``
     - finish
     - as run 4
     - 0.000 / 0.000
     - 0.074
     - -
     - 0
     - 464,329
     - budgets miss scan out (3.906) and status max (4.055) of strip 3
     - ``port_conditions``
   * - 12
     - as 11, flow scan budget 2 ns
     - finish
     - as run 4
     - 0.000 / 0.000
     - 0.070
     - -
     - 0
     - 454,244
     - budgets miss status min of strip 0 (0.152)
     - ``port_conditions``
   * - 13
     - as 12, ``sg13g2_dlygate4sd1_1`` behind status (34161f9)
     - finish
     - as run 4
     - 0.000 / 0.000
     - 0.066
     - -
     - 0
     - 452,406
     - flat and budgets pass; sign-off slack, electrical, clocks, sdc and constrained pass
     - ``port_conditions``

   * - 14
     - as 13, constraints read again on each corner's extracted wires
       (0e0b9cc)
     - finish
     - 0.000 (worst +0.473)
     - 0.000 / 0.000 (func 0.384)
     - 0.030
     - 62 edges
     - 0
     - 454,436
     - 0.394 / 0.032; flat and budgets pass
     - ``flow_correlation``
   * - 15
     - as 14, trial: every slew and load repair leaves no wire over 600 um
       unbuffered (not kept)
     - finish
     - 0.000 (worst +0.468)
     - 0.000 / 0.000 (func 0.256)
     - 0.049
     - not read
     - 0
     - 456,701
     - not run; flat passes, view read-back leaves the scan inputs only
     - this table
   * - 16
     - as 15, and setup repair removes no buffer (not kept)
     - finish
     - 0.000 (worst +0.229)
     - 0.000 / 0.000 (func 0.354)
     - 0.045
     - not read
     - 0
     - 470,238
     - not run; flat passes, partition budgets fail in 7 groups
     - this table
   * - 17
     - as 14, the flow's repairs hold every edge to 1.2 ns (799f116)
     - finish
     - 0.000 (worst +0.474)
     - 0.000 / 0.000 (func 0.608)
     - 0.028
     - not read
     - 0
     - 455,576
     - 0.617 / 0.035; flat, budgets and view read-back pass
     - this table, ``release_1_0``
   * - 18
     - buffers at every partition pin, strip run 16's views with the port registers' insertion, edge limit in the constraints, clk input margin and delay cells out
     - finish
     - not read
     - 0.000 / 0.000 (func 0.449)
     - 0.072
     - not read
     - 0
     - 474,146
     - not run; flat and port conditions pass; 2,188 hold buffers
     - ``clock_balance``
   * - 19
     - as 18 on strip run 18, partitions and axi_clk balanced again on the first global routes
     - finish
     - not read
     - 0.000 / 0.000 (func 0.703)
     - 0.064
     - not read
     - 0
     - 480,457
     - not run; 1,418 hold buffers; a trail net 169.1 fF
     - ``clock_balance``
   * - 20
     - as 19, axi_clk 0.15 ns behind clk on the global routes
     - finish
     - not read
     - 0.000 / 0.000 (func 0.695)
     - 0.038
     - not read
     - 0
     - 475,297
     - slack, electrical, clocks pass; 769 hold buffers; lead min 5 ps short
     - ``clock_balance``
   * - 21
     - as 20 on strip run 19
     - finish
     - not read
     - 0.000 / 0.000 (func 0.475)
     - 0.069
     - not read
     - 0
     - 487,988
     - not run; every own check passes; 1,528 hold buffers
     - ``clock_balance``
   * - 22
     - as 21, axi_clk's lag also at the tree
     - finish
     - not read
     - 0.000 / 0.000 (func 0.491)
     - 0.021
     - not read
     - 0
     - 480,304
     - not run; 739 hold buffers; flag min 27 ps short
     - ``clock_balance``
   * - 23
     - as 22, a delay cell as the flags' pin buffer (not kept)
     - finish
     - not read
     - 0.000 / 0.000 (func 0.653)
     - 0.072
     - not read
     - 0
     - 479,051
     - not run; 600 hold buffers; tap min 28 ps short
     - ``clock_balance``
   * - 24
     - as 22 on strip run 20
     - finish
     - not read
     - 0.000 / 0.000 (func 0.645)
     - 0.066
     - not read
     - 0
     - 480,208
     - not run; every own check passes; offsets up to +0.18 ns
     - ``clock_balance``
   * - 25
     - as 24, partitions and axi_clk balanced on the routed rounds' extracted wires
     - finish
     - not read
     - 0.000 / 0.000 (func 0.645)
     - 0.060
     - not read
     - 0
     - 479,381
     - not run; status max 43 ps over
     - ``clock_balance``
   * - 26
     - as 25, the output pins' buffers kept at their size
     - finish
     - not read
     - 0.000 / 0.000 (func 0.562)
     - 0.057
     - not read
     - 0
     - 477,526
     - 0.566 / 0.057 (slack, electrical, clocks, sdc, constrained); view read-back 30 to 38 ps off on tap and record
     - ``clock_balance``
   * - 27
     - as 26, one ``sg13g2_buf_16`` beside the clk pin drives the tree
     - finish
     - not read
     - 0.000 / 0.000 (func 0.517)
     - 0.067
     - not read
     - 0
     - 479,310
     - not run; partitions up to 0.1 ns after the top
     - ``clock_balance``
   * - 28
     - as 27, a partition's insertion read at the edge on its clk pin
     - finish
     - 0.000 (worst +0.559)
     - 0.000 / 0.000 (func 0.516)
     - 0.067
     - 1 edge
     - 0
     - 479,370
     - release record; flat, budgets, port conditions pass; read-back misses on the scan groups listed
     - ``clock_balance``, ``release_1_1``
   * - 29
     - as 28 (the same scripts), on the views of strip run 26
     - finish
     - 0.000 (worst +0.631)
     - 0.000 / 0.000 (func 0.592)
     - 0.072
     - 50 edges at the first global route
     - 0
     - 479,958
     - 0.593 / 0.072; record run passes; the top of release 1.3 under ECO 1
     - ``area_1``, ``release_1_3``
   * - 30
     - as 29, 30 spare groups of nine placed among their logic by cell
       count
     - finish
     - -
     - 0.000 / 0.000 (func 0.617)
     - 0.066
     - -
     - 0
     - 484,476 (964 hold buffers)
     - logic, timing and layout checks pass with the spares
     - ``eco_2``
   * - 31
     - as 30, every area's groups spread by length
     - finish
     - -
     - 0.000 / 0.000 (func 0.537)
     - 0.075
     - -
     - 0
     - 490,470 (1,458 hold buffers)
     - not run; backed out for the hold buffers on the recipe copies
     - ``eco_2``
   * - 32
     - as 30, the AXI groups spread by length, the others by cell count
     - finish
     - -
     - 0.000 / 0.000 (func 0.659)
     - 0.066
     - -
     - 0
     - 488,634 (1,170 hold buffers)
     - not run; ECO 2 developed on it
     - ``eco_2``
   * - 33
     - as 32, on the views of strip run 31
     - finish
     - -
     - 0.000 / 0.000 (func 0.498)
     - 0.057
     - -
     - 0
     - 493,865 (1,313 hold buffers)
     - not run; flat timing passes, but u_strip0's status outputs take
       4.116 ns of their 4.0 ns budget through a hold buffer at the status
       register's D
     - ``eco_2``
   * - 34
     - as 33, the status registers' next states dont_touch
     - finish
     - 0.000 (worst +0.485)
     - 0.000 / 0.000 (func 0.511)
     - 0.069
     - 24 nets at the first global route, rerouted
     - 0
     - 493,444 (1,259 hold buffers)
     - 0.521 / 0.071; record run passes; the top of release 1.4 under both ECOs
     - ``eco_2``, ``release_1_4``
   * - 35
     - as 34, trees of inverters and buffers, ``axi_clk`` 0.3 ns behind
       ``clk``, on the views of strip run 32
     - finish
     - -
     - 0.000 / 0.000 (func 0.175)
     - 0.068
     - -
     - 0
     - 482,110 (858 hold buffers, flow)
     - not completed; the partitions' pins at 0.98 to 1.08 ns (flow, slow)
     - ``power_1``
   * - 36
     - as 35, the partitions' ``clk`` pins on a branch of their own
     - finish
     - -
     - 0.000 / 0.000 (func 0.519)
     - 0.067
     - -
     - 0
     - 479,247 (473 hold buffers)
     - 0.521 / 0.069; record run open on the power goal (333.2 mW);
       the top of release 1.5 under both ECOs
     - ``power_1``, ``release_1_5``
   * - 37
     - as 36, on the views of strip run 33
     - finish
     - -
     - 0.000 / 0.000 (func 0.673)
     - 0.066
     - -
     - 0
     - 478,651 (342 hold buffers)
     - 0.680 / 0.066 (330.6 mW); backed out: antenna failed on five trail
       nets into the partitions (Metal4 ratios 232 to 463), and diodes
       beside their buffers did not mend it
     - ``power_1``

   * - 38
     - as 36, on the views of strip run 40
     - finish
     - -
     - 0.000 / 0.000 (func 0.501)
     - 0.065
     - -
     - 0
     - 495,239
     - sign-off run disturbed by a partition run beside it (not counted);
       flat timing put ``clk`` at the partitions' pins at 1.27 to 1.35 ns:
       the tree took 14 to 17 levels round the die's west end
     - ``power_2``
   * - 39
     - as 38, clock gates moved to their registers, leaves within 120 um,
       skew bound 0.1 ns, the pins balanced only up to 0.87 ns
     - finish
     - -
     - 0.000 / 0.000 (func 0.444)
     - 0.066
     - -
     - 0
     - 480,576
     - not signed off; flat timing put u_strip1's pin at 0.883 ns, which
       the flow's estimate had held at the limit
     - ``power_2``
   * - 40
     - as 39, delay taken back while a pin stands past its limit
     - finish
     - -
     - 0.000 / 0.000 (func 0.444)
     - 0.065
     - -
     - 0
     - 479,909
     - not signed off; u_strip1's pin still 0.883 ns in flat timing
     - ``power_2``
   * - 41
     - as 40, 0.03 ns of the limit kept for the routes after the balance
     - finish
     - -
     - 0.000 / 0.000 (func 0.435)
     - 0.066
     - -
     - 0
     - 480,359 (365 hold buffers)
     - 0.452 / 0.065; record run passes (260.5 mW); the top of release 1.6
       under both ECOs
     - ``power_2``, ``release_1_6``

Runs 18 to 28 balanced the top's tree against the partitions' port
registers and buffered every partition pin; ``clock_balance`` and
``port_conditions`` tell what each decided. Run 28 is the layout of
release 1.1, and run 29 the same scripts' top on release 1.3's partition.

The layout picture ``top_layout.png`` shows run 41; it is made by
``make build/pienzara_c2c/finish/top.png``.

pienzara_c2c, ECO 1
-------------------

ECO 1 edits the finished top of run 28 (release 1.1) on the partition of
strip run 20 (``eco_1``), and from release 1.3 that of run 29 on strip run
26 (E5). Figures are the ECO stage's own on its extracted wires;
"sign-off" is the ECO's sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - WNS / TNS (ns)
     - hold (ns)
     - DRC
     - cells added / removed, nets rerouted
     - area (um2)
     - sign-off
   * - E1
     - 96 reset pins from their tie cells to 12 leaf buffers and 2 drivers,
       buffers legalized with every other cell locked
     - ECO
     - 0.000 / 0.000 (worst 0.516)
     - 0.067
     - 0
     - 14 / 96, not read
     - 478,811
     - the netlist was not read: a buffer and its net had one name
   * - E2
     - as E1, buffers and nets named apart
     - ECO
     - 0.000 / 0.000 (worst 0.516)
     - 0.067
     - 0
     - 14 / 96, 120 (8 neighbours)
     - 478,811
     - goals fail on nets rerouted (planned 16); all else run passes
   * - E3
     - buffers on the nearest sites that no cell and no Metal1 or Metal2 wire
       of the start covers
     - ECO
     - 0.000 / 0.000 (worst 0.516)
     - 0.067
     - 0
     - 14 / 96, 113 (1 neighbour)
     - 478,811
     - kept; record run
   * - E4
     - as E3 with two sites of clearance (and once Metal3 too)
     - ECO
     - 0.000 / 0.000 (worst 0.516)
     - 0.067
     - 0
     - 14 / 96, 113 (1 neighbour)
     - 478,811
     - backed out: the same neighbour moved, buffers up to 29 um from their
       targets; with Metal3 no site was free within 60 um
   * - E5
     - as E3 (the same stage and goals), on top run 29
     - ECO
     - 0.000 / 0.000 (worst 0.592)
     - 0.072
     - 0
     - 14 / 96, 113 (1 neighbour, ``_00652_``)
     - 479,399
     - record run passes (frozen, goals); the ECO of release 1.3
   * - E6
     - as E3 (the same stage and goals), on top run 34
     - ECO
     - 0.000 / 0.000 (worst 0.511)
     - 0.069
     - 0
     - 14 / 96, 113
     - 492,885
     - record run passes (frozen, goals); ECO 1 of release 1.4
   * - E7
     - as E6, on top run 36
     - ECO
     - 0.000 / 0.000
     - 0.070
     - 0
     - 14 / 96, 113
     - 478,688
     - 0.521 / 0.070; record run open on the power goal; ECO 1 of release 1.5
   * - E8
     - as E6, on top run 37
     - ECO
     - 0.000 / 0.000
     - 0.066
     - 0
     - 14 / 96, 113
     - 478,088
     - backed out with top run 37

   * - E9
     - as E6, on top run 38
     - ECO
     - 0.000 / 0.000
     - 0.065
     - 0
     - 14 / 96, 113
     - -
     - superseded with top run 38
   * - E10
     - as E6, on top run 41
     - ECO
     - 0.000 / 0.000
     - 0.066
     - 0
     - 14 / 96, 115
     - 479,800
     - 0.452 / 0.065; record run passes; ECO 1 of release 1.6

pienzara_c2c, ECO 2
-------------------

Runs of ECO 2, the ``REVISION`` register in metal (``eco_2``). No run adds,
removes, moves or resizes a cell. Slack is the flow's through the new nets.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - start
     - setup / hold through the new nets (ns)
     - DRC
     - nets rerouted, masks changed
     - sign-off
   * - R1
     - 16 gates, decodes from the address ports, each spare at the middle of
       its inputs, routed on Metal1 to Metal3
     - top run 30 with ECO 1
     - -0.741 / +0.252
     - 0, after one attempt that avoided a spare
     - 33, Metal1 to Metal3
     - not run; the chains crossed the band between groups 500 um apart
   * - R2
     - each spare beside the register whose next state it takes, decodes
       where their inputs are, the read handshake last, buffers across the
       band
     - top run 32 with ECO 1
     - +0.430 / +0.182
     - 0
     - 45, Metal1 to Metal3
     - not run
   * - R3
     - the list written again on the release build's netlist; the write
       side takes ``_01849_`` on Metal4
     - top run 33 with ECO 1
     - +0.354 / +0.145
     - 0
     - 37, Metal1 to Metal4
     - not run
   * - R4
     - as R3, the write decode buffered and joined last
     - top run 34 with ECO 1 (E6)
     - +1.090 / +0.080
     - 0
     - 38, Metal1 to Metal4
     - 0.521 / 0.072; record run passes (frozen, goals 38 of at most 50); the ECO of release 1.4
   * - R5
     - R4's list, its nets found again by function on the synthesized
       netlist
     - top run 35 with ECO 1
     - -
     - 0
     - -
     - not run; the proof failed: the upper-address net had been taken in
       its complement, and 0x118 read ``REVISION``
   * - R6
     - R5 with its nets found on the routed netlist (``scripts/match_nets.py``)
     - top run 35 with ECO 1
     - -
     - 0
     - 36, Metal1 to Metal4
     - proof, ``netsim-revision`` and ``scans`` pass; not signed off
   * - R7
     - R6
     - top run 36 with ECO 1 (E7)
     - -
     - 0
     - 36
     - ``frozen`` failed: rerouting awaddr[4]'s buffered net took away a
       Via4 on Metal5
   * - R8
     - R7, awaddr[4] from the complement of a decode of it on Metal3
     - top run 36 with ECO 1 (E7)
     - +0.594 / +0.193
     - 0
     - 36
     - 0.521 / 0.070; record run open on the power goal; frozen 13 of 13;
       the ECO of release 1.5
   * - R9
     - nets found again on top run 37; awaddr[5] from its port net
       (``B:``), the low pair at a MUX2 beside the port
     - top run 37 with ECO 1 (E8)
     - -0.823 / +0.221
     - 0
     - 38
     - not run; the read handshake's copy behind an ``sg13g2_inv_1`` took
       three more loads, and the write response's MUX2 stood 353 um from
       its register
   * - R10
     - R9, the handshake through a spare inverter beside each register from a
       copy of its complement, the write side as R4 with awaddr[5] from its
       port net; 16 gates
     - top run 37 with ECO 1 (E8)
     - +0.574 / +0.220
     - 0
     - 42, Metal1 to Metal4
     - proof, ``netsim-revision`` and ``frozen`` pass; electrical failed, since
       the port meets logic without its buffer; backed out with top run 37
   * - R11
     - the list for 0x0000_0301 (bit 8 joins bits 9 and 0) matched on the
       routed netlist; the read decode a MUX2, awaddr[5] from its port net
       through a spare buffer; 15 gates
     - top run 38 with ECO 1 (E9)
     - -0.222 / +0.187
     - 0
     - 43, Metal1 to Metal4
     - not run; rdata[9]'s gate stood after a hold chain and 121 um from
       its register
   * - R12
     - R11, rdata[9]'s gate chosen first among the data bits
     - top run 38 with ECO 1 (E9)
     - -0.012 / +0.187
     - 0
     - 43
     - not run; the write decode's wire to a spare 430 um from its weak
       driver cost 0.096 ns on another path of that net
   * - R13
     - R12, the gate in place of the hold chain's closing buffer
     - top run 38 with ECO 1 (E9)
     - +0.044 / +0.161
     - 0
     - 50
     - not run; the write decode's path as in R12
   * - R14
     - R13, the write decode's gates beside their sources
     - top run 38 with ECO 1 (E9)
     - +0.036 / +0.162
     - 0
     - 50
     - proof and ``netsim-revision`` pass; superseded with top run 38
   * - R15
     - R14
     - top run 39 with ECO 1
     - -
     - -
     - -
     - not run: the read handshake's copies below Metal5 had no room for
       another load
   * - R16
     - R15, the handshake joined once, as its complement, through a MUX2;
       each data bit's AND-OR gate takes the match on both AND inputs
     - top run 41 with ECO 1 (E10)
     - +0.039 / +0.176
     - 0
     - 42, Metal1 to Metal4
     - 0.104 / 0.066; record run passes (frozen 13 of 13, goals, 42 nets
       rerouted of at most 55); the ECO of release 1.6
