Design repair on the global routes
==================================

Release 1.5's partition (strip run 32) holds 2,700 design repair cells
(instances named ``fanout``, ``load_slew``, ``remap`` and ``wire``), which
draw 2.42 mW, against 1,590 cells and 1.84 mW in release 1.4 (strip run
31). The RTL, the synthesis and the placement of both are the same, and
only the clock tree changed. This record finds the step that adds the cells,
the nets they serve and why, and tries a change to the route stage. Power
by group comes from ``make power-c2c_strip`` on sign-off's report.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - folder
   * - strip run 31
     - release 1.4's partition, rebuilt at four threads, whose finish equals
       the record run's (597,036 um2)
     - 7696545
     - ``/var/cache/pienzara/wt_rep14_build``
   * - strip run 32
     - release 1.5's partition: the release build, and a rebuild at four
       threads with equal figures at every stage
     - 1ebbd7b, 93a96a5
     - ``/var/cache/pienzara/release9/build``,
       ``/var/cache/pienzara/wt_rep_build``
   * - D1 to D11
     - sessions that repeat the route stage's first repairs, or the tree
       stage and those repairs, from run 31's or run 32's databases
     - 93a96a5
     - ``trace_*`` and ``trial_*`` under ``c2c_strip`` in the rebuild
       folders
   * - strip run 34
     - run 32 with the change below, through finish, and sign-off's
       power, slack, electrical, size and placement groups
     - 665f218
     - ``/var/cache/pienzara/wt_rep_build``

Where the cells come in
-----------------------

Design repair cells in each stage's database:

.. list-table::
   :header-rows: 1

   * - stage
     - strip run 31
     - strip run 32
   * - placement
     - 943
     - 943
   * - clock tree
     - 1,097
     - 1,053
   * - route: after the design repair on global routes
     - 1,643 (+546)
     - 1,877 (+824)
   * - route: after the setup repair on global routes
     - 1,565 (-78)
     - 2,700 (+823)
   * - route: after the routed rounds
     - 1,590 (+25)
     - 2,700

The whole difference arises in the route stage, in two steps of about the
same size:

* The design repair on the global routes adds 824 buffers in 802 nets,
  against 546 in 529.
* The setup repair that follows adds 823 design repair cells more, where
  release 1.4's took 78 away.

The nets
--------

Of the 1,680 design repair cells that run 32's route stage adds (1,573
``fanout``, 94 ``load_slew``, 8 ``remap`` and 5 ``wire``), counted by the
net whose driver is not a repair buffer:

.. list-table::
   :header-rows: 1

   * - nets
     - cells
   * - data nets of 7 or 8 loads
     - 969
   * - data nets of 9 loads or more
     - 482
   * - data nets of fewer loads
     - 99
   * - last level of the ``scan_en`` buffer tree (``SCE`` pins)
     - 118
   * - last level of the ``rst_n`` buffer tree (``RESET_B`` pins)
     - 9
   * - clock gate enables
     - 3

No design repair cell sits on a clock net, on a clock gate's output or on
a tie net. 1,424 of the cells sit on nets driven by the setup repair's
buffers and inverters (``rebuffer``), most of them put in by the
timing-driven placement.

What the repairs answer
-----------------------

No limit asks for the buffers. On the global routes of run 32 the timer
counts 35 slew misses and no net over the kit's fanout limit of 8 or its
load limit. The design repair counts 759 fanout violations because it
takes its 15% slew margin off the fanout limit too, so that nets of 7 and
8 loads count as over it. At margins of 0% (D1) it counts none and still
adds 886 buffers in 864 nets, for its own aim on edges and loads. Of the
2,561 nets of eight loads it buffered 418, of which 414 load their driver
with 45 fF or more. Of the 2,143 it left alone, 1,094 load it with less.

The setup repair's cells are the larger share. Its own steps end at
+0.519 ns, but timed in full its result stands at -0.431 ns, worse than
the -0.340 ns it began with (D2 leaves out its finishing step, and the
repair is then taken back with that message). The finishing step resizes
1,015 cells and adds 975 buffers on the same kind of nets to reach
+0.150 ns, and the step for near misses then resizes 1,204 cells to reach
+0.453 ns. Release 1.4's setup repair agreed with its full timing
(+0.491 ns) and took no finishing step.

Why the new tree causes it
--------------------------

The tree changes the state that the repairs on the global routes start
from. Its stage's setup repair only resized cells (1,047), where release
1.4's removed 609 buffers and added 545. Of the 3,052 nets of 7 or 8
loads that both runs have, 1,133 load their driver with over 47 fF on the
global routes, against 997, and the design repair buffers more of them.

Those buffers' nets then go to the setup repair before global routing has
routed them. With run 32's tree the repair's own steps and its full timing
of that netlist disagreed by 0.95 ns, and its finishing step paid for it.
The tree does not ask for the cells in every form: the same tree with its
upper levels at the builder's default rule (D3) or of buffers alone (D4)
took no finishing step. Routed first (D5), run 32's netlist is repaired
to +0.518 ns with no finishing step either. The disagreement itself lies
inside the router's repair and was not traced further.

Trials from run 32's tree stage, all at the same margins:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - design repair cells after the setup repair on global routes
     - worst setup slack after it (ns)
   * - run 32
     - none
     - 2,700
     - +0.453
   * - D5
     - design repair routed before the setup repair
     - 1,806
     - +0.518
   * - D9
     - setup repair without cell moves
     - 2,697
     - +0.443
   * - D10
     - setup repair without placing again
     - 2,700
     - +0.453
   * - D11
     - setup repair on failing paths alone (``-few_cells``)
     - 1,877
     - +0.303, short of its 0.4 ns margin

The change
----------

``flow/lib/route.tcl`` runs the design repair on the global routes inside
an incremental global routing session, and estimates the parasitics again
before the setup repair. The setup repair then reads routes for every net
it times. The change follows no instance of today's netlist, and on other
trees it costs little:

.. list-table::
   :header-rows: 1

   * - tree
     - without the change
     - with it
   * - run 32's
     - 2,700
     - 1,806 (D5)
   * - run 32's, upper levels at the default rule
     - 1,756 (D3)
     - 1,642 (D6)
   * - run 32's, buffers alone
     - 1,835 (D4)
     - 1,860 (D7)
   * - release 1.4's (run 31)
     - 1,565
     - 1,543 (D8)

D3, D4, D6 and D7 build the tree in a session of their own with the tree
stage's steps. The figures count design repair cells after the setup
repair on the global routes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - strip run 31
     - strip run 32
     - strip run 34
   * - design repair: cells, mW
     - 1,590, 1.84
     - 2,700, 2.417
     - 1,819, 1.999
   * - setup repair: cells, mW
     - 7,032, 9.57
     - 7,025, 8.958
     - 7,005, 9.223
   * - hold buffers: cells, mW
     - 149, 0.17
     - 117, 0.165
     - 231, 0.228
   * - power (mW)
     - 79.14
     - 76.216
     - 76.203
   * - clock power, ``clock_power_mw`` (mW)
     - 13.36
     - 10.528
     - 10.533
   * - setup / hold at the finish stage (ns)
     - +0.135 / +0.087
     - +0.213 / +0.048
     - +0.259 / +0.082
   * - setup / hold at sign-off (ns)
     - +0.136 / +0.087
     - +0.214 / +0.048
     - +0.262 / +0.082
   * - cell area at the finish (um2)
     - 597,036
     - 599,657
     - 594,577
   * - utilization after placement
     - 61.94%
     - 61.94%
     - 61.94%

Run 31's power figures are those of its sign-off run (run record "Power
1"). Run 34's placement is run 32's, and the floorplan check passes it at
61.94%. Sign-off's power, slack, electrical, size and placement groups
pass on run 34, and the other groups were not run.

The change takes 881 design repair cells and 5,080 um2 out of the
partition and adds setup and hold slack, but it saves only 0.013 mW. Most
of the group's power is switching power on the nets that its buffers
drive (1.90 of 2.42 mW), and those nets still switch, driven now by
setup repair buffers and synthesized logic: the setup repair group rose
by 0.27 mW. Run 34 also took one routed round, for a single limit miss on
the extracted wires, whose hold repair added 112 hold buffers (0.06 mW).

Seen and left
-------------

* The design repair on the global routes still adds 824 buffers where
  release 1.4's added 546. The change does not touch that step, which
  buffers nets that break no limit.
* The top shares ``flow/lib/route.tcl``. Built with the change at 665f218
  on strip run 32's views (folder ``/var/cache/pienzara/wt_rep_build``),
  its layout has top run 36's figures at every stage, and its finished
  DEF differs only in the names of two hold buffers. It was not signed
  off again.
