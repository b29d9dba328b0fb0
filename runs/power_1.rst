Power 1
=======

Release 1.4 drew 79.14 mW in the partition and 345.23 mW in the block, on
the ``workload`` test at the typical corner and 150 MHz. This record finds
where that power goes, what in the layout asks for it, and what release 1.5
recovers. Figures are sign-off's unless a row says otherwise. Power by
group comes from ``make power-LEVEL`` on sign-off's report of each run.

Where the partition's power goes
--------------------------------

``make power-c2c_strip`` on release 1.4's sign-off run (strip run 31):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - ``u_window`` registers
     - 1,872
     - 16.99
     - 2.69
     - 19.69
   * - clock tree
     - 1,571
     - 5.71
     - 7.50
     - 13.22
   * - SRAMs
     - 4
     - 12.29
     - 0.06
     - 12.35
   * - setup repair
     - 7,032
     - 1.29
     - 8.28
     - 9.57
   * - synthesized logic
     - 22,968
     - 2.48
     - 4.66
     - 7.14
   * - other units' registers
     - 2,352
     - 13.50
     - 1.39
     - 14.89
   * - design repair
     - 1,590
     - 0.39
     - 1.45
     - 1.84
   * - hold, port buffers, clock gates
     - 271
     - 0.25
     - 0.19
     - 0.44
   * - total
     - 79,168
     - 52.91
     - 26.23
     - 79.14

Registers take 34.6 mW, nearly all of it internal power at their clock
pins and in their own switching. The clock tree and the SRAMs take 13.2
and 12.4 mW.

Setup repair
~~~~~~~~~~~~

Of the 7,032 setup repair cells, the timing-driven global placement puts
in almost all: it adds 6.3% of the cell area in buffers before the first
repair runs, and the repair after placement then removes 957 buffers and
adds 459. The buffers sit on 3,617 nets, 3,384 of them with one to four
buffers. Two of the largest, of 250 and 70 cells, drive ``scan_en`` and
``rst_n``, which the fanout limit of 8 asks for and which do not switch
in the workload.

The group's 9.57 mW is 8.28 mW of switching power on the nets that the
buffers drive, which carry the same loads without the buffers, and 1.29 mW
of the buffers' own internal power. Removing buffers therefore recovers at
most their internal power and their input pins, about 2 mW. Four trials
that repair less all drew more, since the later repairs put back what the
earlier ones left out:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup repair cells
     - combinational (mW)
     - power (mW)
     - setup / hold (ns)
     - cell area (um2)
   * - P2
     - leaves of eight within 120 um, of buffers
     - 7,080
     - 18.99
     - 78.61
     - 0.215 / 0.095
     - 600,067
   * - P1
     - release 1.4's tree, timing-driven placement without its repairs
     - -
     - -
     - -
     - stopped at global routing, -0.909 ns after repair
     - 624,264 at global routing
   * - P3
     - P2 with power recovery after the repairs of the tree and global
       routing
     - 6,954
     - 19.08
     - 78.74
     - 0.101 / 0.085
     - 607,744
   * - P4
     - P2 with setup margins of 0.2 ns for placement and global routing
     - 7,274
     - 19.11
     - 78.51
     - 0.031 / 0.093
     - 600,126
   * - P7
     - P5 with timing-driven placement giving slack for area and power
     - 6,803
     - 19.29
     - 77.83
     - 0.168 / 0.087
     - 599,924

A smaller margin (P4) left global routing 0.307 ns short, and the routed
rounds bought it back on extracted wires. Power recovery (P3) shrank
cells after the tree, and the repair on global routes then added 19,000
um2. The margins therefore stay at 0.4 ns. The repair's own cost is about
2 mW, and the settings tried do not remove it. The column select's
fanout, release 1.3's worst path, was not traced again, and no RTL change
was made.

Clock tree
~~~~~~~~~~

The partition's tree was built of buffers alone. Left to choose, the tree
builder kept to the ``sg13g2_buf_*`` family, whose two stages drew 5.71
mW of internal power. Its 1,571 cells had 1,287 leaves, on average 3.3
sinks a leaf within the span of 60 um, although eight neighbouring
registers span 36 to 48 um in every unit. The trials:

.. list-table::
   :header-rows: 1

   * - trial
     - leaves, cells
     - tree cells, leaves
     - clock tree wire (um)
     - clock power (mW)
     - power (mW)
     - setup / hold (ns)
   * - strip run 31
     - eight within 60 um, buffers
     - 1,571, 1,287
     - 131,452
     - 13.36
     - 79.14
     - 0.136 / 0.087
   * - P2
     - eight within 120 um, buffers
     - 1,015, 836
     - 123,973
     - 12.80
     - 78.61
     - 0.215 / 0.095
   * - P5
     - eight within 120 um, inverters and buffers
     - 1,057, 793
     - 124,042
     - 10.75
     - 76.49
     - 0.261 / 0.052
   * - P6
     - eight within 200 um, inverters and buffers
     - 901, 671
     - 123,051
     - 10.98
     - 76.92
     - 0.261 / 0.087
   * - P8
     - P6 with placement that prices clock power
     - 892, 667
     - 121,571
     - 10.71
     - 77.61
     - 0.326 / 0.082
   * - P9
     - P5 with every level at minimum width
     - 1,057, 793
     - 124,042
     - 10.53
     - 76.22
     - 0.214 / 0.048
   * - P10
     - eight within 90 um, inverters and buffers
     - 1,172, 898
     - 124,969
     - 11.23
     - 77.09
     - 0.381 / 0.078
   * - P11
     - P9, leaf edges to 0.15 ns (aim 116 ps)
     - 1,144, 850
     - 126,072
     - 10.80
     - 76.61
     - 0.057 / 0.072
   * - P12
     - P9, leaf edges to 0.13 ns (aim 100 ps)
     - 1,109, 798
     - 123,509
     - 11.29
     - 77.05
     - 0.280 / 0.053
   * - P13
     - P9, ``sg13g2_inv_2`` leaves (aim 94 ps)
     - 1,470, 1,000
     - 131,788
     - 10.77
     - 76.58
     - 0.119 / 0.021
   * - P14
     - P13, leaf edges to 0.16 ns (aim 123 ps)
     - 1,298, 980
     - 128,024
     - 10.26
     - 75.98
     - 0.243 / 0.054
   * - P16
     - P13, leaf edges to 0.2 ns (aim 154 ps)
     - 1,176, 888
     - 126,101
     - 10.03
     - 75.60
     - 0.282 / 0.084
   * - P17
     - P16 within 150 um, edges to 0.18 ns
     - 1,185, 852
     - 130,898
     - 10.31
     - 76.17
     - 0.196 / 0.088
   * - P18
     - P16, edges to 0.25 ns (aim 167 ps, the builder's cap)
     - 1,126, 856
     - 125,773
     - 10.09
     - 75.84
     - 0.195 / 0.088
   * - P19
     - P16, edges to 0.3 ns (aim 167 ps)
     - 1,127, 862
     - 126,231
     - 10.05
     - 75.94
     - 0.069 / 0.082
   * - P20
     - P16 with inverters alone
     - -
     - -
     - -
     - -
     - the builder found no tree that reaches its root
   * - P21
     - P16 within 100 um
     - 1,252, 930
     - 131,439
     - 10.65
     - 77.72
     - 0.064 / 0.089
   * - P22
     - P16 within 140 um
     - 1,106, 847
     - 127,454
     - 10.10
     - 75.83
     - 0.251 / 0.079

Inverters cut the tree's internal power from 5.71 to 2.10 mW (P5). Of
P9's 10.53 mW, the sinks' clock pins (4,224 registers at 2.9 fF and four
SRAMs) take about 2.7 mW, the tree cells' inputs about 2.5 mW, the wire
about 3.3 mW and the cells' internal power 2.1 mW. Wider leaves cut the
count of tree cells but lengthen the leaf wires and need larger leaf
cells (P6, P8), and narrower ones add cells (P10, P21). The clock wire is
set by where the registers stand: 4,228 sinks across the core take 121 to
132 mm whichever way the tree is built.

The leaf cell's input is the load of the level above. At the builder's
94 ps aim the leaves were ``sg13g2_inv_4`` (11.2 fF); an ``sg13g2_inv_2``
(5.7 fF) drives eight sinks only with a slower edge, and at that aim it
took more leaves (P13). A limit of 0.2 ns on the clock path, which the
builder aims at 154 ps, lets it drive them (P16): 10.03 mW of clock
power, and the registers' internal power did not rise with the slower
edge (34.40 against 34.46 mW). Above 0.2 ns the builder holds its aim at
167 ps and the results scatter (P18, P19).

P16 was laid out as strip run 33 and the top built on its views as top
run 37, and both were backed out. The new layout's view gives six trail
inputs (``trail_data[2]``, ``[7]``, ``[8]``, ``[9]``, ``[13]`` and
``[15]``) their gates on Metal5 alone, since the partition now reaches
them through Metal5. The top's flow then sees no gate on the Metal4 wires
that run down the channels from the trail pins' buffers, while sign-off
counts the gate on every layer: five of those nets broke the antenna rule
on Metal4 (ratios 232 to 463 against 200). Diodes beside the buffers at
the channel heads did not help, since the Metal4 piece at the pin joins
the rest of the net through Metal5, and the channels have no rows for a
diode at the pin. On that top awaddr[5] also ran on Metal5 alone, which
ECO 2 could take only from the port's own net, against sign-off's rule of
a buffer at every port. Release 1.5 keeps P9, strip run 32: 10.53 mW of
clock power and 76.22 mW in all. The derivation of its leaves is in the
floorplan guide, "Clock tree".

A synthesis that prices power (P15) gave 33,685 cells and 586,746 um2
after placement, 63.4% against the bound of 62.0%, and drew 78.49 mW: it
was not taken further.

Trials P1 to P22 ran in working copies at four threads from strip run 31's
placement (P1, P4, P7 and P8 placed again, P15 synthesized again), each
through routing and finish, with ``signoff run --only power,slack`` (and
``electrical`` from P16 on, which passed).

The top
-------

Why ``clk`` reaches the partitions later
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's top tree (top run 29) was built of inverters. Release 1.4's
(top run 34) was built of buffers alone, for the same reason as the
partition's, with the same settings. Traced from the ``clk`` port to each
partition's ``clk`` pin at the tree stage, on placement estimates at the
slow corner:

.. list-table::
   :header-rows: 1

   * - layout
     - path from the root buffer
     - first branch cell
     - arrival at the partitions' ``clk`` (ns)
   * - top run 29 (release 1.3)
     - four ``sg13g2_inv_16`` or ``inv_8`` levels
     - at x = 2,351 um, beside the root buffer at 2,382 um
     - 0.592 to 0.645
   * - top run 34 (release 1.4)
     - four ``sg13g2_buf_16`` levels, one ``buf_1``
     - at x = 3,136 um
     - 0.898 to 1.038
   * - trial T1, run 34 with the spare flops off the tree
     - four ``sg13g2_buf_16`` levels
     - at x = 3,038 um
     - 0.84 to 0.92
   * - trial T2, run 34 with inverters named
     - inverters and ``sg13g2_buf_16``
     - at x = 2,973 um
     - 0.739 to 0.820

A buffer level costs about twice an inverter level, and the first branch
cell stands 600 to 750 um east of the root in both trees of release 1.4,
where release 1.3's stood beside it. The spare flops are not the cause
(T1). The partitions' views also give a longer insertion than release
1.3's (1.29 against 1.20 ns at the slow corner). Since the top's
registers are balanced to the partitions' registers, the pins' arrival
sets the latency of the whole tree.

Release 1.5 names inverters among the top's tree cells and takes the
partitions' pins off the tree: they get a branch of their own from a
buffer beside the ``clk`` port, and the top's tree is delayed where its
registers lead the partitions' port registers. Each partition pin loads
140 fF, so it needs a driver beside it:

.. list-table::
   :header-rows: 1

   * - trial
     - partitions' branch
     - arrival at the partitions' ``clk``, placement estimate (ns)
   * - T5
     - one buffer at the port, one between each pair of partitions
     - 0.727 to 0.748
   * - T6
     - one buffer at the port driving the nearer pins, repeaters 650 um
       apart toward the outer ones
     - 0.303 to 1.042
   * - T7
     - as T6, a driver beside each pin, repeaters 1,000 um apart
     - 0.346 to 0.675
   * - T8
     - as T7, repeaters evenly spaced at most 1,100 um apart
     - 0.346 to 0.585

T8 is the flow of release 1.5. The nearer pins are delayed to the outer
ones when the flow balances the partitions against the top's registers on
global routes and extracted wires. Routed, the flow's slow extraction puts
the four pins at 0.709 to 0.761 ns, against 0.983 to 1.085 ns for the
tree of inverters over all sinks (top run 35), and the top's setup in the
flow rose from +0.175 to +0.519 ns (top run 36).

Hold buffers
~~~~~~~~~~~~

Release 1.4's 1,259 hold buffers form 964 chains. 527 end at the recipe
copies of ``u_recipe_bus`` on ``clk``, fed from ``u_axi_regs`` on
``axi_clk``, 113 at the record builder, 86 at the record queue, 65 at the
tap stage and 36 at the AXI registers. The recipe copies are the paths
from ``axi_clk`` to ``clk``, so the lag of ``axi_clk`` behind ``clk``
decides them. On the tree of inverters at a lag of 0.15 ns the route took
2,548 hold buffers (trial T3), and at the whole source range of 0.3 ns
769 (trial T4). Release 1.5 lags ``axi_clk`` by 0.3 ns; with the
partitions' own branch the route takes 473. The paths the other way end at
the status and read-data registers and keep their setup.

Trials T1 to T4 ran the top's tree and route stages in working copies at
four threads from top run 34's placement, on release 1.4's partition
views; T5 to T8 ran the tree stage, and T8 route and finish as well, from
the placement of release 1.5 on its partition views.

ECO 1 and ECO 2 on the new top
------------------------------

ECO 1 applies to each new top by its own stage with its goals unchanged:
14 cells added, 96 removed, none moved or resized, 113 nets rerouted.

ECO 2's gate list names nets of the routed top. The new partition views
make synthesis build the top anew, and the repairs rename and rebuild
cones, so the list was written again for each new top. Each net of the
old list was found as the net of the new routed netlist with the same
truth table over the same address ports and registers
(``scripts/match_nets.py``), and the layers of the candidates were read
from ECO 1's DEF, since the fix may change Metal1 to Metal4 alone. The
runs R5 to R10 of the run table record the steps:

* Nets matched on the synthesized netlist (R5) gave the upper-address
  decode in its complement, which the routed top names otherwise: the
  proof against the patched RTL failed, and 0x118 read ``REVISION`` in
  ``netsim-revision``. Matched on the routed netlist (R6), the list proved
  equal and read 0x0000_0201.
* On the top with the partitions' own clock branch, awaddr[4]'s buffered
  net runs on Metal5, and rerouting it took away a Via4 (R7); the
  complement of a decode of awaddr[4] on Metal3 served in its place (R8).
* On top run 37, built on the views of strip run 33 and later backed
  out (R9, R10), awaddr[5] was carried only by its buffered net on
  Metal5. A list of 16 gates took it from the port's own net ahead of its
  input buffer, and the read handshake through spare inverters from a
  copy of its complement; it proved equal, read 0x0000_0201 and passed
  ``frozen`` with 42 nets rerouted, but sign-off's electrical check
  failed it for the port that meets logic without its buffer.

Release 1.5's ECO 2 is R8 on top run 36: 13 gates, 36 nets rerouted
against the bound of 50, +0.594 ns of setup and +0.193 ns of hold
through the new nets.

Before and after
----------------

Release 1.4 is strip run 31 and top run 34 with both ECOs, release 1.5
strip run 32 and top run 36 with both ECOs. Figures are those of the
levels' record runs, power by group from ``make power-LEVEL``, and the
arrivals at the partitions' pins from flat timing.

.. list-table:: The partition
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - power (mW)
     - 79.14
     - 76.22
   * - clock tree: cells, mW (``clock_power_mw``)
     - 1,571, 13.22 (13.36)
     - 1,057, 10.39 (10.53)
   * - setup repair: cells, mW
     - 7,032, 9.57
     - 7,025, 8.96
   * - design repair: cells, mW
     - 1,590, 1.84
     - 2,700, 2.42
   * - synthesized logic: cells, mW
     - 22,968, 7.14
     - 23,101, 7.21
   * - registers (sequential power, mW)
     - 34.58
     - 34.46
   * - SRAMs (mW)
     - 12.35
     - 12.35
   * - hold buffers: cells, mW
     - 149, 0.17
     - 117, 0.17
   * - cell area (um2); utilization after placement, at the finish
     - 597,036; 61.94%, 64.5%
     - 599,657; 61.94%, 64.8%
   * - setup / hold at sign-off (ns)
     - +0.136 / +0.087
     - +0.214 / +0.048
   * - clock insertion, mean at the slow / fast corner (ns)
     - 1.517 / 0.645
     - 1.448 / 0.620
   * - clock skew; largest clock edge at a register
     - 0.270 ns; 82 ps
     - 0.174 ns; 88 ps

.. list-table:: The top, after ECO 2
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - power of the block (mW); the top's own cells
     - 345.23; 28.66
     - 333.23; 28.37
   * - clock trees (``clock_power_mw``)
     - 8.19
     - 7.66
   * - hold buffers
     - 1,259
     - 473
   * - cell area (um2)
     - 492,885
     - 478,688
   * - setup / hold at sign-off (ns)
     - +0.521 / +0.072
     - +0.521 / +0.070
   * - ``clk`` at the top's registers, slow / fast (ns)
     - 2.540 / 1.127
     - 2.070 / 0.914
   * - ``clk`` at the partitions' pins, slow / fast (ns)
     - 1.204 to 1.274 / 0.563 to 0.590
     - 0.779 to 0.829 / 0.343 to 0.386
   * - clock skew; largest clock edge at a register
     - 0.329 ns; 82 ps
     - 0.239 ns; 108 ps
