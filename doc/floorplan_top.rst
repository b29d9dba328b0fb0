pienzara_c2c floorplan
======================

The top level places the hardened partition ``c2c_strip`` four times in a
row, with the two record-queue SRAMs and about 13,500 cells of its own
logic in a band north and a band south of the partitions. This guide
derives the die, the channels, the bands, the pins and the power grid from
the partition's outline, and tells you how to rebuild the top. The layout
follows the physical plan of the Pienzara-C2C specification (section
"Physical plan"). The partition itself is described in the c2c_strip
floorplan guide.

.. image:: ../runs/top_layout.png
   :alt: the top after routing, four partitions in a row, the queue SRAMs at the east end of the south band

Building it
-----------

The top reads the partition as a LEF outline and a Liberty view for each
corner, and never its netlist. Synthesis therefore keeps ``c2c_strip`` as a
cell, like the SRAMs. Each stage writes its database and a DEF under
``build/pienzara_c2c/<stage>/``::

    make synth-pienzara_c2c       # netlist, with c2c_strip as a cell
    make floorplan-pienzara_c2c   # die, partitions, SRAMs, pins, scan flops, grid, fences
    make place-pienzara_c2c       # placement, scan chains, repair
    make cts-pienzara_c2c route-pienzara_c2c finish-pienzara_c2c

By default the views are the finished partition's, in
``build/c2c_strip/abstract/``, and make builds the partition to its finish
and views first. Give ``PARTITION_VIEWS=early`` to lay out the top before
the partition is finished, on views from the partition's clock tree stage
that ``make views-c2c_strip`` writes into
``build/pienzara_c2c/partition/``; the top then never starts a stage of the
partition. ``PARTITION_STAGE=place`` takes them from the placed partition.
A change between the two redoes the top from synthesis. Only the LEF's
outline and pins must stay the same between the early and the finished
views.

The sizes below are computed in ``flow/pienzara_c2c/setup.tcl`` from the
partition's LEF, so the floorplan follows the partition when its outline
changes. The floorplan script prints the die, the channels and every macro
place at the start of its log.

Die
---

The four partitions stand in a row, with a channel between each pair and a
margin of the same width at the west and east edges. The width is fixed by
the partitions, and the height then follows from the 3.5:1 shape of the
die. The rules are:

* A partition and its channel together span a whole number of TopMetal1
  strap pitches. The same strap phase then puts a VDD and VSS pair in the
  middle of every channel and of both margins.
* The channel is the one nearest 29 um (30 um at most) for which such a
  pitch exists on the 0.48 um track grid. Of several, the pitch nearest
  72 um is taken.
* The height is the whole number of rows (3.78 um) nearest the width over
  3.5, plus one row of margin at the north and at the south edge.
* The north band has 13 rows. The south band takes the rows that remain.

With the partition outline of the current views this gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition outline
     - 1,203.84 x 1,156.68 um (306 rows)
   * - channels and side margins
     - 28.32 um
   * - partition and channel span
     - 1,232.16 um, 17 TopMetal1 pitches of 72.48 um
   * - die
     - 4,956.96 x 1,417.50 um, 7.03 mm2
   * - width over height
     - 3.497
   * - rows
     - 373 (54 south, 306 beside the partitions, 13 north)
   * - south band
     - 207.90 um from the south edge to the partitions
   * - north band
     - 52.92 um from the partitions to the north edge
   * - core margin
     - one row north and south, 0.96 um west and east

The rows stop 0.96 um inside the west and east edges, because the kit's
cell layouts reach 0.24 um past their outlines. The die is slightly smaller
than the plan's estimate of 4,970 x 1,420 um, since the partition came out
narrower than its estimate of 1,210 um.

Partitions and SRAMs
--------------------

Strips 0 and 2 are placed as drawn (R0), and strips 1 and 3 mirrored in x
(MY). The lead edges of strips 1 and 2 then face each other across channel
1|2, and the trail edges face each other across channels 0|1 and 2|3. The
mirrored copies keep their pins on the track grid, since the partition's
width is a multiple of 0.48 um.

The queue SRAMs stand at the east end of the south band, on the core's
south edge, mirrored about x (MX) so that their pins face north into the
band. SRAM 1 lines up with the east edge of strip 3. The record pins leave
through a 149.76 um gap between the two SRAMs.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
   * - ``u_strip0``
     - 28.32, 207.90
     - R0
   * - ``u_strip1``
     - 1,260.48, 207.90
     - MY
   * - ``u_strip2``
     - 2,492.64, 207.90
     - R0
   * - ``u_strip3``
     - 3,724.80, 207.90
     - MY
   * - ``u_record_queue.u_sram_even.u_macro``
     - 3,209.28, 3.78
     - MX
   * - ``u_record_queue.u_sram_odd.u_macro``
     - 4,143.84, 3.78
     - MX

Rows are cut one row above and below every macro, so that no Metal1 rail
lies on a partition's obstruction. A placement blockage of two rows covers
the pin edge of each SRAM, so that the router reaches every pin.

Bands and channels
------------------

The north band holds the clock entry, the core reset synchronizer, tap
staging and the three reversing buffers (``u_overlap01``, ``u_overlap12``
and ``u_overlap23``), each at the head of its channel. The south band holds
the register block at its west end, then the recipe bus, the flag pipes and
the record builder, and the record queue at its east end. Most of this
follows from the pins and the partition ports that each module talks to,
so the placer needs only a few fences and blockages, all found by instance
names of the RTL hierarchy:

.. list-table::
   :header-rows: 1

   * - guidance
     - where
     - cells
   * - fence ``links_01``, ``links_12``, ``links_23``
     - top 200.34 um of each channel
     - ``u_overlapXY.west_link*``, ``east_link*``, ``link_valid*``
       (33 registers a channel)
   * - no rows
     - each channel below its fence
     - none; the link wires run down to the partition pins
   * - fence ``tap_control``
     - top two rows of the north band, 600 um either side of the middle
     - line control of ``u_tap_stage`` (input valid, line start and scan
       start, spacing and pair counters, shared stages 1 to 10) and
       ``u_sync_core`` (81 registers)
   * - fence ``capture_even``, ``capture_odd``
     - three rows along the pin edge of each SRAM
     - ``u_record_queue.even_capture*``, ``odd_capture*`` (64 each)
   * - blockage
     - two rows on the pin edge of each SRAM
     - none

The placer keeps every cell that is not in a group out of a fence, so a
fence cannot be used to hold a whole band. Two earlier fences showed why
the channels are handled as above. A fence over the whole channel drew the
reversing buffers down toward the link registers, and the placer then
pushed them out of the channel into the south band. A channel with rows
below its head took repair buffers and the rail vias of its rows, which
left its vertical tracks over their reserve. The run record on the top's
placement has the figures.

Without the ``tap_control`` fence, the line control of tap staging
followed its line-start outputs, which feed the record builder and the
recipe bus, into the south band. With it, every register of every module
but two lies in its band. The two are edge lead marks of strips 0 and 3,
which stand beside the lead pins of those strips in the side margins.

The delay lines of tap staging spread themselves along the north band.
Lanes 0 and 3 travel about 2.3 mm to the outer strips, with their first
stage about 1.2 mm from the input registers and the others 50 to 320 um
apart. The lines of lanes 1 and 2, whose strips take their taps near the
middle, are pushed about 1 mm out of the crowded middle of the band and
back. This costs wire but no timing.

Pins
----

Signal pins are on Metal2 on the north and south edges and on Metal3 on
the west edge, on the routing tracks, in the order given.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
     - pitch (um)
   * - ``rst_n``, ``clk``
     - north
     - just west of the taps
     - 2.88
   * - ``tap_data[0]`` to ``[63]``, ``tap_valid``, ``tap_sol``,
       ``tap_sof``
     - north
     - centered on the middle of the die, above channel 1|2
     - 2.88
   * - ``rec_tdata[0]`` to ``[63]``, ``rec_tvalid``, ``rec_tlast``,
       ``rec_tready``
     - south
     - centered in the gap between the queue SRAMs
     - 1.92
   * - ``axi_clk``, ``axi_rst_n``, ``s_axi_aw*``, ``s_axi_w*``,
       ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - west
     - from 26.46 um up, beside the register block
     - 1.68
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[35]``,
       ``scan_out[0]`` to ``[35]``
     - south
     - from 832.16 um east, under strip 0
     - 2.88
   * - ``VDD``, ``VSS``
     - west and east
     - the last 20 um of every TopMetal2 strap
     -

Power grid
----------

The top adds TopMetal2 to the partition's grid. Signals stay on Metal1 to
Metal5 in the bands and channels, and nothing but supply runs above.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - joins
   * - Metal1
     - 0.44 um rails on every row
     - TopMetal1 pairs by via stacks
   * - Metal5
     - 2.0 um straps at 19.32 um over each SRAM
     - the SRAM's Metal4 pins, and TopMetal1
   * - TopMetal1
     - pairs of 2.2 um straps 4.0 um apart at 72.48 um, centered in every
       channel and side margin, cut at the partitions
     - Metal1 rails, Metal5 SRAM straps, TopMetal2
   * - TopMetal2
     - 39 pairs of 10 um straps across the whole die, VDD and VSS 18 um
       apart center to center, at 36 um
     - the top's TopMetal1 pairs and the partitions' TopMetal1 pins
   * - pins
     - the last 20 um of each TopMetal2 strap at both edges
     - the chip's supply

The TopMetal2 straps are 10 um wide and 8 um apart, so they keep the 5 um
that lines wider than 5 um need where they run side by side for over 50 um.
``make tm2-spacing`` checks this on the finished GDS. The partitions' pins
are joined by a macro grid that holds only the TopMetal1 to TopMetal2
connection, so the top draws nothing inside a partition.

Clock tree
----------

The tree of ``clk`` drives the top's registers and the queue SRAMs from
one ``sg13g2_buf_16`` beside the ``clk`` pin, so that the chip's clock
driver sees a short net. It is built of inverters and buffers, with leaves
of eight. The four partitions' ``clk`` pins have a branch of their own: a
second ``sg13g2_buf_16`` beside the pin, one repeater on each side at most
1,100 um along the partitions' north edge, and an ``sg13g2_buf_16`` beside
each partition pin, which loads 140 fF. The branch reaches the outer
partitions, 2 mm from the port, in 0.55 to 0.59 ns on placement estimates
at the slow corner, where a tree over all sinks put its first branch 600 to
750 um east of its root and reached them in 0.74 to 0.82 ns (run record
"Power 1").

The leaves follow the partition's derivation (floorplan guide of the
partition, "Clock tree"): the top's registers stand as close as the
partition's, each within median 18.6 um and at the 90th percentile
23.4 um of its seventh nearest register, so eight of them fit a leaf.
From release 1.6 the leaves are bound to 120 um, as the partition's, and
each clock gate is moved to the middle of its registers before the tree
is built; the tap stage's gates had stood up to 1 mm from their
registers, beside their enables. The builder may spend 0.1 ns of skew.
At 0.3 ns, on the views of release 1.6's partition, it took the branch to
the south band's middle round the die's west end, and the tree came to 14
to 17 levels and 1.85 to 2.13 ns from the port on placement wires (top run
38); at 0.1 ns it has 11 levels and 1.32 to 1.42 ns, as release 1.5's
tree had at 0.3 ns (run record "Power 2"). The top's trees keep the
builder's own edge aim, which its leaves meet with the cells it picks.

The partition views give the mean insertion of the partition's port
registers, and the top's registers are balanced against the registers
that they exchange data with (run record "The top's tree balanced to the
partitions' port registers"). Where the top's registers lead a partition's
port registers at the slow corner, buffers after the root buffer delay the
top's tree; where they trail, ``sg13g2_buf_16`` cells go ahead of that
partition's pin. A chain of ``sg13g2_buf_4`` after the ``axi_clk`` port
brings the mean arrival of ``axi_clk`` to 0.3 ns after that of ``clk``, the
whole of its source-latency range, so that its earliest edge meets the
registers of ``clk`` that trail their mean. At 0.15 ns the recipe copies
from ``axi_clk`` to ``clk`` took most of the hold buffers (527 chains in
release 1.4).

The placement estimate of the long ``clk`` branches came out up to 0.3 ns
short of the routed wires, so the flow balances both again: after the
first global routes, and in the routed rounds on each corner's extracted
wires, it puts ``sg13g2_buf_16`` cells ahead of a partition's ``clk`` pin
whose port registers lead the top's registers by more than 50 ps at the
slow corner, buffers after the root where the top's registers lead, and
more ``sg13g2_buf_4`` into the ``axi_clk`` chain. The
clock logs of the tree and route stages print each count and the gap
left. A partition's insertion is read from its view's table at the edge
that reaches its ``clk`` pin. In release 1.5 the partitions' branch has
two repeaters, the top's tree two buffers after its root, the ``axi_clk``
chain 13 buffers, and ``u_strip0`` one buffer ahead of ``clk``,
``u_strip1`` and ``u_strip2`` three each and ``u_strip3`` none; the top's
registers stood within 0.048 ns of every partition's port registers at
both corners (flat timing).

The partitions' pins are balanced only as far as ``clk`` reaches them by
0.87 ns at the slow corner (``partition_clock_pin_limit``), of which the
flow keeps 0.03 ns for the routes after its last balance: a buffer that
would bring a pin past 0.84 ns on the flow's estimate is taken back, and
so are buffers of an earlier stage while the pin stands past it. Release
1.6's partition brings its port registers 0.06 to 0.08 ns sooner than
release 1.5's, so full balance would have put an inner partition's pin at
0.88 ns. In release 1.6 (top run 41) ``clk`` reaches the pins at 0.77 to
0.84 ns, and the top's registers trail the partitions' port registers by
0.06 to 0.13 ns at the slow corner and stand within 0.040 ns of them at
the fast corner (flat timing).

Partition pins
--------------

Each partition pin has a buffer of its own beside it, on a net that no
repair changes: ``sg13g2_buf_2`` at the inputs (``sg13g2_buf_4`` at
``test_mode``) and at the outputs, none where a tie cell holds the pin.
The buffers keep the partition's stated drivers and loads
(specification, "Partition port conditions"). The lead and trail pins face
the channels below the link registers' fences, which have no rows, so
their buffers stand at the channel heads and drive up to about 580 um of
channel wire.

Spare cells
-----------

The top carries 270 spare cells for a fix in metal alone, about 2% of its
13,386 synthesized cells, in 30 groups of nine. Each group holds a NAND2,
a NOR2, an inverter of each of two sizes, an AND-OR (``sg13g2_a21o_1``), an
OR-AND-invert (``sg13g2_o21ai_1``), a MUX2, a buffer (``sg13g2_buf_2``) and a
scan flop (``sg13g2_sdfrbpq_1``), with three tie-low cells and one tie-high
cell beside them. With their ties the spares take 5,062 um2, 1% of the
top's cell area.

.. list-table::
   :header-rows: 1

   * - groups
     - among
     - spread
     - flop clock
   * - ``spare_axi_00`` to ``_09``
     - the AXI4-Lite registers (``u_axi_regs``), west end of the south band
     - equal lengths from x = 25 um to 1,273 um
     - ``axi_clk``
   * - ``spare_record_00`` to ``_09``
     - the record builder and queue, east of them in the south band
     - equal cell counts, x = 2,148 um to 4,475 um
     - ``clk``
   * - ``spare_north_00`` to ``_09``
     - tap staging and the overlap re-timing, north band
     - equal cell counts, x = 125 um to 4,661 um
     - ``clk``

``flow/lib/spares.tcl`` adds the groups after the timing-driven global
placement, at the median of their slice of the matching cells, and the
legalization that follows places them. The AXI groups are spread over the
length of their logic, since the interface logic at its west end, by the
ports, is too sparse to draw a group of its own by cell count. Every spare
input is tied, at most eight pins to a tie cell: all to tie-low, except
the flop's ``RESET_B``, which is tied high so that the flop is out of
reset. The logic spares, their ties and tie nets are ``dont_touch``, so no
repair sizes, buffers or removes them.

The spare flops hang on their clock's tree. A flop's ``CLK`` joins the clock
net before the tree is built, and the flop is left free of ``dont_touch``,
since the tree builder stops on a ``dont_touch`` sink. A fix that takes a
spare flop then needs no new clock branch, which a metal-only change could
not balance. Their ``D``, ``SCD`` and ``SCE`` are tied low. The flop is a
scan flop, so that a fix that takes one can also stitch it into a chain in
metal. The floorplan check counts unused spare flops apart from the
chains.

The stages list every spare in ``build/pienzara_c2c/place/spares.txt`` and
``build/pienzara_c2c/finish/spares.txt``, with its cell, place, the logic
nearest it and whether a fix uses it. The released top's list, after its
ECOs, is ``pienzara_c2c.spares.txt`` in the hand-off.

Checking it
-----------

After placement, read the stage report (``build/pienzara_c2c/place/place.txt``)
for slack at the slow corner with 5% derates and the clocks' uncertainty.
The floorplan log must list six groups with their cell counts (33 for each
channel, 81 for the tap control, 64 for each SRAM) and the row pieces taken
out of the channels. A
group that matches no cell stops the floorplan.

Then run ``make check-pienzara_c2c``. It reads the placed DEF and holds it
to the sizes and places derived above, taking every target from
``flow/pienzara_c2c/setup.tcl``, so that its expectations follow the
partition's outline as the floorplan does. Each item prints PASS or FAIL
with its figures, and the target fails if any item fails. The check stops
with an error when the settings find no LEF view of the partition.

.. list-table::
   :header-rows: 1

   * - item
     - holds
     - top placed at commit 42b9689
   * - die
     - the derived width and height
     - pass, 4,956.96 x 1,417.50 um
   * - partitions
     - ``u_strip0`` to ``u_strip3`` from west to east, R0, MY, R0 and MY,
       each at its derived lower left
     - pass
   * - channels
     - the three channels and both side margins at the derived width, and
       30 um at most
     - pass, 28.32 um each
   * - bands
     - the south and north bands at their derived heights
     - pass, 207.90 um and 52.92 um
   * - queue SRAMs
     - two SRAMs on the core's south edge at their derived places, below
       the partitions, placed MX
     - pass
   * - keep-outs
     - no row or cell in the 0.48 x 3.78 um halo of a partition or SRAM,
       and no cell in a placement blockage
     - pass
   * - SRAM sides
     - no row or cell within 4.32 um of a queue SRAM's west or east side
     - pass
   * - utilization
     - reported only
     - 35.6% (421,293 um2 of cells in 1,182,951 um2)
   * - pins
     - every port on its edge as listed under Pins, on Metal2 at the north
       and south edges and on Metal3 at the west edge
     - pass
   * - layers
     - signals, clocks and signal pins on Metal1 to Metal5, the grid on
       Metal1, Metal5, TopMetal1 and TopMetal2, supply pins on TopMetal2
     - pass
   * - chains
     - the top's 4 chains, each from ``scan_in[k]`` to ``scan_out[k]``,
       lengths within one flop, every scan flop chained and no flop left
       without scan, none ending on a synchronizer's first stage, and a
       lockup latch on the launching clock wherever a chain changes domain
     - pass, 4 chains of 1,262 flops, with one lockup latch where chain 3
       goes from ``clk`` to ``axi_clk``
   * - strip chains
     - chains 4 + 8k + i from ``scan_in`` to ``scan_out`` through port i of
       strip k, each partition taken as a path from ``scan_in[i]`` to
       ``scan_out[i]``
     - pass, 32 of 32

Utilization counts the top's own cells over the core outside the
partitions, the SRAMs and their halos, in the same way as the partition's
figure. This guide sets no target for the top, so the check prints the
figure as INFO and holds nothing to it.

An earlier layout, placed at commit 228180a before the rows were kept
4.32 um clear of the SRAM sides, failed the SRAM sides item with 96 row
pieces and 55 cells, where sign-off found its well-spacing markers.

``make check-bad-floorplan-top`` derives a broken top from the placed DEF
with ``tests/cases/pienzara_c2c_bad_floorplan.awk``. Strip 1 is turned to
R0, strip 3 is moved 2.4 um east (a channel of 30.72 um), the east queue
SRAM is lifted by one row, the top's chains 1 and 2 are crossed at their
scan outputs, and chains 0 and 1 of strip 1 are crossed at its scan
inputs. The target passes only when the check fails the partitions,
channels, queue SRAMs, keep-outs, chains and strip chains items. Both
targets run in ``make ci``.
