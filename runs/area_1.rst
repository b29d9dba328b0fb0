Partition area 1: utilization back to 62%
=========================================

Release 1.2's partition measured 64.7% after placement against the
specification's 62% ("Sizes and margins"), inside the floorplan check's old
window of 62% plus or minus 3 points. This record finds where the area goes,
states what each run changed and decided, and gives the figures before and
after. The RTL, the partition's constraints and port budgets, the outline,
the pins and the top's scripts are those of release 1.2.

Where the area goes
-------------------

Standard-cell area and count by class, of the release 1.2 build (clean
checkout of commit 38f4636, strip run 20), after placement (stage place)
and at the finished layout (stage finish). Made by ``make area-c2c_strip``
(``scripts/area_table.py``), which puts each cell into the first class that
takes it: cells that synthesis made count at the size that synthesis chose,
and what scan and the repairs changed in their size has rows of its own.
Macros and filler are left out, as in the flow's cell area.

.. list-table:: Release 1.2 (strip run 20)
   :header-rows: 1

   * - class
     - place, count
     - place, um2
     - finish, count
     - finish, um2
   * - logic from synthesis, at its size
     - 21,986
     - 228,027
     - 21,816
     - 226,341
   * - buffers and inverters from synthesis, at their size
     - 1,304
     - 7,165
     - 1,287
     - 7,073
   * - registers from synthesis, at their size
     - 4,224
     - 206,952
     - 4,224
     - 206,952
   * - scan: flops swapped for scan flops
     -
     - 61,312
     -
     - 61,312
   * - clock gates
     - 25
     - 771
     - 25
     - 771
   * - tie cells
     - 4,698
     - 34,096
     - 4,698
     - 34,096
   * - port buffers
     - 106
     - 898
     - 103
     - 816
   * - design repair buffers (fanout, slew, load, wire)
     - 594
     - 4,607
     - 1,136
     - 9,003
   * - placement and timing repair buffers and inverters
     - 7,023
     - 50,834
     - 7,100
     - 51,025
   * - timing repair rebuilt logic
     - 286
     - 2,818
     - 465
     - 4,676
   * - resized by repairs (area change of synthesis's cells)
     -
     - 1,036
     -
     - 1,221
   * - clock tree buffers
     - 0
     - 0
     - 1,557
     - 17,983
   * - hold buffers
     - 2
     - 31
     - 185
     - 1,820
   * - antenna diodes
     - 0
     - 0
     - 3
     - 16
   * - total standard cells
     - 40,248
     - 598,547 (64.7%)
     - 42,599
     - 623,105 (67.4%)

What the table says, class by class:

* Tie cells: 34,096 um2, 3.7 points, 4,698 cells, one for each tied pin
  (3,866 reset pins of registers without a reset, 260 SRAM inputs held high
  and 564 held low) and 8 tie-low cells that drive nothing. This serves no
  function beyond one cell near each group of pins. Fix: share each tie
  cell among neighbouring pins.
* Placement and timing repair buffers: the timing-driven placement takes
  out the 2,574 buffers of synthesis (of 2,566 that it names as chosen
  before the cells had places, none are left after placement) and buffers
  anew by place, 33,396 um2 in its first repair pass. The design repair
  then finds 1,028 nets over the fanout limit and adds 733 buffers. The
  limit is the kit's (``default_max_fanout : 8`` in every corner's
  Liberty); the sign-off command's electrical check holds every net to it,
  so those buffers serve the limit. Whether fewer buffers could serve the
  same nets was tried in runs 24 and 25 below.
* Timing repair: it resized 3,550 cells, 2,603 up and 947 down, removed 954
  buffers and added 484. The net change is small: 1,036 um2 of resizing
  (0.1 point) and 2,818 um2 of rebuilt logic. The repair before routing
  keeps 0.4 ns in hand for the slow corner's wires (run record "Flow timing
  correlated with sign-off"), and sizing it down would give that margin
  away for area. Run 27 below tried the repair on failing paths alone.
* Scan (61,312 um2) and clock gates are what the specification asks for.
* After placement the tree (17,983 um2), the hold buffers and a second
  design repair on the global routes (667 nets over the fanout limit, 681
  buffers) add 24,558 um2, 2.7 points, which do not count towards the
  utilization target but do count in the finished figure.

Decided for the first changed run: share the tie cells; test, one at a
time and judged after placement, the two changes the placement log
suggests for the buffers (take synthesis's buffers out before the first
placement; let the timing-driven placement leave the netlist alone so that
only the design and timing repairs buffer).

Tie cells
---------

``flow/lib/ties.tcl`` holds the step, which the partition's settings turn
on with ``tie_sharing {fanout 8 span 60}``; the top keeps a tie cell for
each pin, as before. After the timing-driven placement:

1. It finds every tie cell by query and the pins that its net drives. Nets
   that reach a port are left as they are; a tie cell that drives nothing
   is removed (the 8 tie-low cells above).
2. It sorts the pins of each tie cell type into groups by cutting their
   bounding box across its longer side, at a multiple of 8 pins while a
   group holds more than 8, and in halves while a group's box is over 60 um
   (half perimeter).
3. For each group it keeps the tie cell nearest the middle of the box,
   moves the other pins onto its net, removes the other tie cells with
   their nets, and sets the net dont_touch, so that no repair buffers,
   splits or merges it; the repairs' merging of close tie cells is turned
   off too.
4. After the placement's legalization it fixes the tie cells in place
   (status FIRM), since later repairs move cells off sagging rails and
   towards the pins of blocks.

It reports, after placement and at the finish, the tie cells, their loads,
the longest span and whether any tie net drives a buffer or lost its
dont_touch (``build/c2c_strip/place/tie_cells.txt`` and
``build/c2c_strip/finish/tie_cells.txt``).

Fanout 8 is the kit's fanout limit, which the sign-off command holds on
every net. The span of 60 um is the tree's leaf cluster diameter, the same
neighbourhood: within it a tie net's wire stays under about 75 um, a few
hundredths of a picofarad, so the net needs no buffer and its edges stay far
under the 1.2 ns limit.

Runs
----

Runs 21 to 27 start from release 1.2's floorplan stage (the same synthesis,
outline, pins, scan and grid); each is one change against the one it names.
Flow figures are the flow's own; utilization is cell area over the 924,981
um2 for cells.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - area after placement (um2), utilization
     - tie cells
     - setup worst at placement (ns)
     - decided
   * - 21
     - tie cells shared, fanout 8, span 40 um
     - place
     - 573,530, 62.00%
     - 1,356 (113 with one load, 760 with four, 95 with eight); longest
       span 463 um, read at the SRAM's middle: the report then measured pins
       by their cell's middle, and now by the pin
     - 0.587
     - span too tight: 8 flops of a register need about 50 um
   * - 22
     - as 21, span 60 um
     - finish
     - 570,756, 61.70%
     - 937 (352 with eight loads); longest span 71 um after placement, 213 um
       at the finish
     - 0.584
     - sign-off setup 0.423 ns, hold 0.077 ns, electrical pass; but the
       clock tree stage's repairs moved a tie cell 125 um from its loads
   * - 23
     - as 22, span 80 um
     - place
     - 569,818, 61.60%
     - 757; longest span 101 um
     - 0.562
     - 938 um2 less than run 22 for a third more wire on each tie net: not
       taken
   * - 24
     - as 22, synthesis's 2,574 buffers taken out before the first placement
     - place
     - 571,483, 61.78%
     - 919
     - 0.567
     - 727 um2 more than run 22: the timing-driven placement takes them out
       anyway; backed out
   * - 25
     - as 24, and the timing-driven placement leaves the netlist alone
     - place
     - 580,180, 62.72%
     - 1,025
     - 0.449
     - the design repair then adds 5,749 buffers (990 nets over the slew
       limit, 1,515 over fanout, 333 over load), 9,424 um2 more than run
       22; backed out
   * - 26
     - as 22, tie cells fixed in place after legalization
     - finish
     - 570,756, 61.70%
     - 937; longest span 71 um after placement and at the finish
     - 0.584
     - taken: release 1.3's partition
   * - 27
     - as 26, the placement's timing repair on failing paths alone
       (``-few_cells``), against the 2,603 cells that it sized up in run 20
     - place
     - 573,545, 62.01%
     - 937
     - -0.496 (37 of 110 ends still failing its margin)
     - the repair left the paths that fail its 0.4 ns margin unmended and
       the area higher; backed out

Run 26 is the partition of release 1.3, and ``make`` builds it from the
committed files: the release build's placement and finished layout are
byte for byte those of run 26.

After
-----

.. list-table:: Release 1.3 (strip run 26)
   :header-rows: 1

   * - class
     - place, count
     - place, um2
     - finish, count
     - finish, um2
   * - logic from synthesis, at its size
     - 21,991
     - 228,007
     - 21,737
     - 225,495
   * - buffers and inverters from synthesis, at their size
     - 1,299
     - 7,138
     - 1,276
     - 7,013
   * - registers from synthesis, at their size
     - 4,224
     - 206,952
     - 4,224
     - 206,952
   * - scan: flops swapped for scan flops
     -
     - 61,312
     -
     - 61,312
   * - clock gates
     - 25
     - 771
     - 25
     - 771
   * - tie cells
     - 937
     - 6,800
     - 937
     - 6,800
   * - port buffers
     - 106
     - 898
     - 98
     - 798
   * - design repair buffers (fanout, slew, load, wire)
     - 592
     - 4,570
     - 1,155
     - 9,535
   * - placement and timing repair buffers and inverters
     - 7,036
     - 50,415
     - 7,038
     - 51,611
   * - timing repair rebuilt logic
     - 351
     - 3,402
     - 581
     - 5,830
   * - resized by repairs (area change of synthesis's cells)
     -
     - 474
     -
     - 965
   * - clock tree buffers
     - 0
     - 0
     - 1,525
     - 18,766
   * - hold buffers
     - 1
     - 16
     - 232
     - 2,248
   * - antenna diodes
     - 0
     - 0
     - 0
     - 0
   * - total standard cells
     - 36,562
     - 570,756 (61.70%)
     - 38,828
     - 598,097 (64.66%)

The tie cells give back 27,296 um2 (2.95 points). The other classes move by
the small amounts that a new placement brings; the repairs resized fewer
cells up (474 um2 against 1,036). ``make check-c2c_strip`` reads 61.70%
(window 57% to 62%) on this placement; the same script on release 1.2's
placement (``DEF=`` that file) fails::

    check: FAIL utilization    64.71 % (window 57.0 % to 62.0 %): 598547 um2 of cells in 924981 um2 outside the macros and halos
    check: 1 of 7 items failed

    check: PASS utilization    61.70 % (window 57.0 % to 62.0 %): 570756 um2 of cells in 924981 um2 outside the macros and halos
    check: all 7 items passed

Before and after
----------------

Sign-off figures of the partition (``make signoff``; the ``figures`` line of
its run). Release 1.2 is the release build of commit 38f4636; release 1.3
is the build of run 26.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - utilization after placement (``make check-c2c_strip``)
     - 64.71%
     - 61.70%
   * - utilization of the finished layout (same area)
     - 67.36%
     - 64.66%
   * - cells after placement / at the finish
     - 40,248 / 42,599
     - 36,562 / 38,828
   * - standard-cell area at the finish (sign-off), um2
     - 623,105
     - 598,097
   * - setup slack, slow corner (sign-off), ns
     - +0.034
     - +0.067
   * - hold slack, fast corner (sign-off), ns
     - +0.091
     - +0.083
   * - slew, capacitance and fanout (sign-off's electrical check)
     - pass
     - pass
   * - power, typical corner, the same workload (sign-off), mW
     - 78.787
     - 79.113
   * - tie nets: count, most loads, slowest edge at the slow corner
     - 4,698, 1, not measured
     - 937, 8, 9.2 ps (``make tie-edges-c2c_strip``)
   * - hold buffers
     - 185
     - 232

The worst setup path is the same as in release 1.2: from
``u_offsets.even_column[27]`` to ``u_taps.taps[213]``, now +0.067 ns. It
still runs through a chain of eleven buffers, each driving up to eight
loads and the next buffer, on the column select's fanout; no change was made
for it in this release.

Power rose by 0.33 mW (0.4%). By instance in sign-off's power report, the
clock tree and its gates take 0.35 mW more (13.10 against 12.76 mW), the
added buffers 0.08 mW more, the logic 0.06 mW and the hold buffers 0.03 mW
less; the tie cells draw no switching power and their leakage is below
0.001 mW either way. The new tree has 32 buffers fewer but 783 um2 more.

Tie nets at sign-off
--------------------

Sign-off's electrical check passes on run 26 with all 19 items; it holds
every net, the tie nets among them, to the 1.2 ns edge limit, the
capacitance limits and the fanout limit of 8. On sign-off's slow
parasitics, ``make tie-edges-c2c_strip`` reads 937 tie nets with at most
8 loads and a slowest edge of 9.2 ps, at ``A_BM[28]`` of an SRAM. The step's
report at the finish reads 352 tie cells with eight loads, 379 with four,
1 with six, 147 with two and 58 with one, a longest span of 71.0 um and no
buffer on any tie net.

Sign-off's electrical check needs routed wires: on the placed DEF of run
22 it stopped with "extraction found no routed net". So run 26's placed
database was routed as placed, in a scratch session (global and detailed
routing with the flow's layer settings, no clock tree and no repair; 0
router violations), and sign-off's electrical check ran on that DEF with
the partition's configuration. It fails there on what the placement has
not built yet: the 25 nets over the fanout limit are ``clk`` and the 24
gated clocks, the capacitance misses are led by the clock gates' outputs,
and the 4,181 slew misses are led by registers' clock pins behind them.
The check lists only its worst pins. On that run's slow parasitics ``make
tie-edges-c2c_strip``'s script reads 937 tie nets, at most 8 loads and a
slowest edge of 8.7 ps, at ``A_BIST_EN`` of an SRAM, so no tie net is among the
misses.

Seen and left
-------------

* On the global routes the design repair adds about 620 buffers in 600
  nets (7,535 um2 of design repair buffers more at the finish than after
  placement, with the routed rounds). It counts 589 "fanout violations" at
  the flow's 15% slew margin and none at 0%, while the timer shows no net
  over the limit of 8: the margin seems to be taken off the fanout limit
  too. The buffers come with or without the margin (681 at 0%, 660 at 5%,
  620 at 15%, tried on run 26's clock tree stage), so the margin is not
  their cause, and the step was left as it is. These buffers count in the
  finished figure only.
* The repairs print RSZ-9918 for about 170 tie outputs held by dont_touch,
  which is what the step asks of them.
* The clock tree has 1,212 leaf buffers for 4,228 sinks; the tree's
  settings were not changed in this release.
* 58 tie cells have a single load, most of them at SRAM pins that stand
  apart from other tied pins.

What was not checked
--------------------

* Sign-off's electrical check on the placed layout itself; it ran on the
  placed layout routed as placed, where the unbuilt clock tree fails it
  (above).
* Settings other than those in the runs above, such as the clock tree's,
  the repairs' margins or a second placement seed.
