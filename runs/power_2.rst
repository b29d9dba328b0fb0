Power 2
=======

Release 1.5 drew 76.22 mW in the partition, 10.53 mW of it in the clock
tree, and 333.2 mW in the block. Its run record "Power 1" traced the
largest share to the row window, whose 1,872 registers shifted with every
pair and drew 19.5 mW, mostly internal power at their clock pins. Release
1.6 holds each pixel in the register it was written to (strip
microarchitecture, "Window and offsets") and lays out both levels again.
This record gives the change's power, area and timing, the trials that
decided its form, and what failed. Figures are sign-off's unless a row
says otherwise, and power by group comes from ``make power-LEVEL`` on
sign-off's report of each run.

The change
----------

Each of the window's nine rows holds 13 pair columns of 16 bits. A pointer
``head`` names the column that the next valid pair is written to, and each
column's 144 registers sit behind one clock gate enabled by a valid pair
while ``head`` equals its number. The selects carry the rotation. Two parts
of the plan changed in the RTL:

* The center pixels come from a line of seven pair registers that takes
  the center row's entering pair with every valid pair, in place of a
  select of pair column (6 + ``head``) mod 13 out of the center row. The
  select was a ninth load on each of the 1,664 bits of the eight slot rows,
  and synthesis buffered every one of them: strip run 35, built as
  planned, stood at 600,681 um2 after placement (64.94%), 9,300 um2 more
  than the line in strip run 36.
* The rotation stays as two adds modulo 13 a pixel. A form with one add
  modulo 26 a pixel (strip run 37) came out 820 um2 larger from synthesis,
  8,500 um2 larger after placement and 0.12 ns shorter of setup at
  placement, and was backed out.

The earlier-stage fallback for the rotation (design review, W2) was not
needed: the partition meets setup by 0.203 ns at sign-off.

``make window-compare`` runs the released partition (taken from release
1.5's commit by ``scripts/released_rtl.sh``) beside the changed one on
random pair streams with line starts, blanking, early lines and resets
inside lines, and compares the ports every cycle, the taps register with a
flag pair in it, and every SRAM write. Three seeds pass with no mismatch
(about 60,000 flag pairs each), and ``make window-compare-bad`` sees a
rotation off by one fail on 20 mismatches. The strip bench, coverage and
the mutants pass on the changed RTL with the locked bench; no new mutant
survives.

The partition
-------------

``make power-c2c_strip`` on the record runs of release 1.5 (strip run 32)
and release 1.6 (strip run 40):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.5: cells, mW
     - release 1.6: cells, mW
   * - ``u_window`` registers
     - 1,872, 19.52
     - 1,984, 7.40
   * - clock tree
     - 1,057, 10.39
     - 1,263, 5.65
   * - SRAMs
     - 4, 12.35
     - 4, 10.50
   * - setup repair
     - 7,025, 8.96
     - 7,097, 8.73
   * - synthesized logic
     - 23,101, 7.21
     - 23,379, 8.23
   * - ``u_bilinear`` registers
     - 440, 4.13
     - 440, 4.17
   * - ``u_taps`` registers
     - 360, 3.49
     - 360, 3.69
   * - ``u_offsets`` registers
     - 341, 2.19
     - 342, 2.51
   * - ``u_line_store`` registers
     - 641, 2.15
     - 689, 2.25
   * - design repair
     - 2,700, 2.42
     - 2,688, 1.73
   * - all others (registers of ``u_input``, ``u_regs``, ``u_compare`` and
       the partition's own, clock gates, hold, port and tie cells)
     - 3.43
     - 3.31
   * - total (``power_mw``)
     - 76.22
     - 58.16
   * - ``clock_power_mw``
     - 10.53
     - 5.79

The window's registers drop from 19.5 to 7.4 mW with the center row's
line (112 registers, clocked with every pair) among them. The 1,872
column registers now see a clock edge once in 13 pairs, but their master
latches stay open to their D inputs while their gate is off, and every
entering bit still reaches 13 D pins (design review, W1): that, the
line and the registers' leakage make the 7.4 mW. The clock tree falls
from 10.4 to 5.6 mW since 1,872 of its 4,389 sinks sit behind gates that
open once in 13 pairs. The selects, which change with every pair, and the
new decodes and rotation add 1.0 mW of logic and 0.3 mW in ``u_offsets``'s
registers. The SRAMs draw 1.85 mW less, since the live word's three
earlier pairs now change once a group, where the window's live row
changed the SRAMs' data pins with every pair.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (strip run 32)
     - release 1.6 (strip run 40)
   * - power; clock power (mW)
     - 76.22; 10.53
     - 58.16; 5.79
   * - registers; clock gates
     - 4,280; 25
     - 4,385; 33
   * - cell area after placement (um2); utilization
     - 572,931; 61.94%
     - 591,654; 63.96%
   * - cell area at the finish (um2); utilization
     - 599,657; 64.8%
     - 622,054; 67.3%
   * - setup / hold at sign-off (ns)
     - +0.214 / +0.048
     - +0.203 / +0.088
   * - flow's last setup / hold (ns)
     - +0.213 / +0.048
     - +0.203 / +0.089
   * - clock tree cells; leaves
     - 1,057; 793
     - 1,263; 969
   * - hold buffers
     - 117
     - 385

Area
----

The change's net area after placement is 18,723 um2 (591,654 against
572,931 um2), which takes the partition from 61.94% to 63.96% of its area
for cells, over the specification's 62% (design review, W3). By class,
after placement, against release 1.5:

.. list-table::
   :header-rows: 1

   * - class
     - change (um2)
     - cause
   * - window registers
     - +6,700
     - the center row's line, 112 scan registers
   * - line store registers
     - +3,100
     - the live word's 48-bit register
   * - synthesized logic kept by placement
     - +5,900
     - pointer decodes and enables, rotation, the center row's select
   * - fanout and slew buffers of placement
     - +3,400
     - the window's entering bits, each of which drives 13 registers
   * - other repair
     - -400
     -
   * - total
     - +18,700
     -

Trials at placement, each from one change to the flow of strip run 36 (the
same RTL as strip run 40, before the gates and inputs were held), kept
within 2,400 um2 of it:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cell area after placement (um2)
     - utilization
   * - strip run 36
     - none
     - 591,389
     - 63.94%
   * - A1
     - a lower price of area against period in timing-driven placement
       (0.6 in place of 1.2)
     - 593,004
     - 64.11%
   * - A2
     - timing-driven placement and setup repair give slack beyond the
       margin to area and power
     - 589,622
     - 63.74%
   * - A3
     - slew and load margins of 5% in place of 15%
     - 591,295
     - 63.93%
   * - A4
     - no spare cells (2,177 um2)
     - 589,003
     - 63.68%
   * - S1
     - synthesis at its highest effort
     - 590,400
     - 63.83%
   * - S2
     - synthesis for area
     - 592,824
     - 64.09%
   * - R1
     - power and area recovery after the placement's setup repair, on strip
       run 37's RTL (599,911 um2 without it)
     - 597,614
     - 64.61%

Synthesis meets the clock with 0.01 ns to spare by its own estimate, so
it has no slack to give to area, and the placement's repairs keep what
the new registers and fanouts need. Reaching 62% would need about 18,000
um2 out of the partition, the area of some 280 scan registers; the row
window and its taps hold no such slack, and the outline is frozen. The
utilization stands open in the pending list at 63.96%, which the
floorplan check accepts and no more. The partition routes clean at 67.3%
at the finish.

Design repair
-------------

Release 1.5's tree took the design repair on the global routes from
1,590 to 2,700 cells. The run record "Design repair on the global routes"
traces the cause to the setup repair on the global routes, which read the
design repair's new buffers before they were routed and then added 975
buffers, and routes them first. With that, release 1.5's partition came
back to 1,819 cells. Release 1.6's partition has 2,688 design-repair
cells (1.73 mW): the window's entering bits now each drive 13 registers
where they drove one.

Clock tree
----------

Each clock gate is moved to the middle of the registers that it clocks
before the tree is built (floorplan guide, "Clock tree"). The placer had
left the window's 13 column gates beside the pointer's decode, about 500
um from their registers, which spread over the datapath with the taps that
read them. Moving the gates took the skew from 306 to 230 ps and the clock
power from 5.83 to 5.98 mW (strip runs 37 and 38); strip run 40 draws 5.79
mW. Leaves keep eight sinks within 120 um, and on the column branches,
whose registers stand 98 um apart at the median, they gather 3.4 sinks a
leaf. Hold across gated and ungated registers is met at the fast corner
(+0.088 ns at sign-off).

Inputs at their pins
--------------------

The view of strip run 39 stated ``trail_data[3]``'s gate on Metal5 alone:
a repair had moved the input's first cell 177 um from its pin, and the
router reached it over Metal5. That is the fault that broke the top's
antenna rule in release 1.5's trial. From strip run 40 the cell behind
each input is moved beside its pin after the timing-driven placement,
held from the repairs and fixed once legal. Every input's first cell then
stands within 22 um of its pin, and the view states every input's gate
under Metal4. The top's antenna check passes at sign-off.

The top
-------

The top is laid out again on the views of strip run 40 with release 1.5's
clock structure: its own tree from a buffer beside the ``clk`` pin, and the
partitions' pins on a branch of their own. On those views the tree builder
took the branch to the south band's middle round the die's west end, with
14 to 17 levels and 1.85 to 2.13 ns from the port on placement wires, and
the partitions' pins, balanced against the top's registers, came to 1.27
to 1.35 ns in flat timing (top run 38). Trials of the tree stage on top run
38's placement:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - levels
     - latency on placement wires (ns)
   * - top run 38
     - release 1.5's settings
     - 17
     - 1.846 to 2.126
   * - C1
     - clock gates moved to their registers
     - 14
     - 1.586 to 1.853
   * - C2
     - leaves within 120 um
     - 15
     - 1.701 to 1.916
   * - C3
     - C1 and C2
     - 13
     - 1.501 to 1.776
   * - C4
     - C3, at most 300 um between two cells of the tree
     - 42
     - 3.707 to 3.883
   * - C5
     - C3, skew bound 0.2 ns
     - 12
     - 1.510 to 1.642
   * - C6
     - C3, leaves within 60 um
     - 13
     - 1.556 to 1.851
   * - C7
     - C3, every level at minimum width
     - 13
     - 1.501 to 1.776
   * - C8
     - C5, the tree built without the data paths' timing
     - 12
     - 1.785 to 1.871
   * - C9
     - C3, skew bound 0.15 ns
     - 12
     - 1.459 to 1.589
   * - C10
     - C3, skew bound 0.1 ns
     - 11
     - 1.322 to 1.425
   * - C11
     - C1, skew bound 0.2 ns
     - 11
     - 1.326 to 1.483

C10 became top run 39. Its partitions' pins came to 0.84 to 0.94 ns in flat
timing: release 1.6's partition brings its port registers 0.06 to 0.08 ns
sooner than release 1.5's (1.17 ns from the pin, against 1.24 to 1.25),
so balance against the top's registers, which arrive as in release 1.5,
puts the pins later. The flow now balances a partition's pin only as far
as 0.87 ns less 0.03 ns kept for the later routes (top runs 39 to 41). In
top run 41 ``clk`` reaches the pins at 0.77 to 0.84 ns, and the top's
registers trail the partitions' port registers by 0.06 to 0.13 ns at the
slow corner and stand within 0.04 ns at the fast corner; flat timing, the
budgets and the port conditions pass.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (top run 36)
     - release 1.6 (top run 41)
   * - power of the block (mW); the top's own cells
     - 333.23; 28.37
     - 260.54; 27.89
   * - clock trees (``clock_power_mw``)
     - 7.66
     - 7.52
   * - hold buffers
     - 473
     - 365
   * - cell area after ECO 2 (um2)
     - 478,688
     - 480,018
   * - setup / hold at sign-off after ECO 2 (ns)
     - +0.521 / +0.070
     - +0.104 / +0.066
   * - ``clk`` at the top's registers, slow / fast (ns)
     - 2.070 / 0.914
     - 2.078 / 0.904
   * - ``clk`` at the partitions' pins, slow / fast (ns)
     - 0.779 to 0.829 / 0.343 to 0.386
     - 0.774 to 0.841 / 0.348 to 0.403

ECO 1 and ECO 2
---------------

ECO 1 applies to the new top by its stage with its goals unchanged: 14
cells added, 96 removed, none moved or resized. ECO 2's list for
0x0000_0301 was matched again against release 1.5's routed top
(``scripts/match_nets.py``), its candidates kept below Metal5, and its
bound on rerouted nets derived before the first run: the 15 gates' output
nets, at most 12 nets that gain an input, the 5 next states, 20 tie nets
and 3 neighbours, 55. The runs R11 to R16 of the run table record the
steps:

* On top run 38 the gate of ``s_axi_rdata[9]`` stood after a hold chain
  of the top and 121 um from its register (-0.222 ns, R11). Chosen first,
  it came 51 um away (-0.012 ns, R12), and in place of the chain's closing
  buffer, which is then left without load, it met setup (+0.044 ns, R13).
* The write decode's gate 430 um from its source, a ``sg13g2_nor2b_1``,
  slowed another path of that net to -0.096 ns; beside its sources the
  fix met timing (R14).
* On top run 39 the read handshake's copies below Metal5 had no room for
  another load (R15). The handshake now joins the match once, taken as its
  complement through a MUX2 with A1 tied low, and each data bit's AND-OR
  gate takes the match on both of its AND inputs, as an OR gate (R16).

Release 1.6's ECO 2 is R16 on top run 41: 15 gates, 42 nets rerouted
against the bound of 55, +0.039 ns of setup and +0.176 ns of hold through
the new nets, ``REVISION`` read as 0x0000_0301 on the routed netlist.
