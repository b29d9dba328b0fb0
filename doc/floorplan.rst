c2c_strip floorplan
===================

The strip partition holds four line SRAMs and about 31,000 logic cells, and
is placed four times in ``pienzara_c2c``, twice as drawn (R0) and twice
mirrored in x (MY). This guide derives its outline, bands, macro places,
pins and power grid, and tells you how to rebuild and check them. The
layout follows the physical plan of the Pienzara-C2C specification (section
"Physical plan").

.. image:: ../runs/c2c_strip_layout.png
   :alt: the strip after routing, SRAMs on the east side, grid straps on TopMetal1

Building it
-----------

Each stage reads the database of the one before and writes its own, with a
DEF beside it, under ``build/c2c_strip/<stage>/``::

    make synth-c2c_strip       # netlist
    make floorplan-c2c_strip   # outline, SRAMs, pins, scan flops, power grid
    make place-c2c_strip       # placement, scan chains, repair
    make check-c2c_strip       # floorplan and scan check of the placement
    make cts-c2c_strip route-c2c_strip finish-c2c_strip abstract-c2c_strip

``make eco-c2c_strip`` runs an ECO round on the finished layout when
``flow/c2c_strip/eco.tcl`` defines the edit (``eco_edit``). Make reruns
only the stages whose inputs changed. The sizes below live in
``flow/c2c_strip/setup.tcl`` and the placement of macros, pins and capture
flops in ``flow/c2c_strip/floorplan.tcl``; the flow library in
``flow/lib/`` holds nothing that belongs to one level.

Outline
-------

Partition utilization is the standard-cell area after placement (scan flops,
port buffers and repair included) over the core area outside the SRAMs and
their halos. The outline is sized for 62%. The floorplan check accepts 57%
to 62%: the upper bound is the specification's, and the lower one, 5 points
under it, fails an outline about 9% larger than the cells need at 62% or a
netlist that has lost logic.

Release 1.6's row window, which holds each pixel in place, needs 18,700
um2 more after placement than the shifting window of release 1.5: the
center row's line of 112 registers, the live word's 48-bit register and
the buffers of the window's entering bits, each of which drives 13
registers. That takes the partition to 63.96%, over the bound. The
partition routes clean at 67.3% at the finish, and the miss stands in the
pending list as ``floorplan-c2c_strip-utilization`` with its figure, which
the check accepts and no more (run record "Power 2").

The trial synthesis of the committed RTL gave 33,816 cells (31,345 logic
cells without buffers, 4,224 registers) and 487,510 um2 of cells beside the
SRAMs. Scan flops (63.5 um2 against 49.0 um2 for a plain flop), port
buffers and placement repair bring this to 571,930 um2 after placement.
At 62% that needs 922,000 um2 outside the keep-outs. The two SRAM pairs
with their halos take 417,300 um2 of core, so the core must hold about
1,340,000 um2.

The outline's width must be a multiple of 9.12 um, so that the cell sites
(0.48 um), the vertical tracks (0.48 um) and the TopMetal1 tracks (2.28 um)
all map onto themselves in a mirrored copy. The height is a whole number of
rows (3.78 um). The die of the top is planned at 3.5:1 with the four strips
in a row, 30 um channels and bands of 45 um and 170 um, which ties the
strip's width to its height. Together these give:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 1,203.84 x 1,156.68 um (1.39 mm2)
   * - core margin
     - 10.08 um east and west, 11.34 um north and south
   * - core
     - 1,183.68 x 1,134.00 um, 300 rows
   * - keep-outs (SRAMs and halos)
     - 417,300 um2
   * - area for cells
     - 924,981 um2
   * - utilization after placement, planned
     - 61.8%
   * - utilization after placement, measured
     - 63.96%, 591,654 um2 with 192 spare cells (release 1.6, strip run 40,
       ``make check-c2c_strip``), over the bound and listed open; 61.94% in
       releases 1.4 and 1.5, 61.7% in release 1.3, 64.7% in releases 1.1
       and 1.2
   * - utilization at the finished layout, measured
     - 67.3%, 622,054 um2 (release 1.6, strip run 40; clock tree, hold
       buffers and repairs on the routes included); 64.8% in release 1.5,
       64.5% in release 1.4, 64.7% in release 1.3, 67.4% in release 1.2

Tie cells
~~~~~~~~~

Every flip-flop of the kit has a reset pin, so a register without a reset
holds it high from a tie cell: 3,866 reset pins. The SRAMs' unused inputs
are tied as well, 260 high and 564 low. Releases 1.1 and 1.2 gave every tied
pin a tie cell of its own, 4,698 cells (8 of them tie-low cells that drove
nothing) and 34,096 um2, which put the
partition at 64.7%. The layout tool's timer does not follow edges on a
constant net, so a tie net that the repairs had buffered into a tree had
reached a 1.55 ns edge at sign-off, over the 1.2 ns limit (strip run 16).

From release 1.3 the placement first gives every tied pin a tie cell of its
own, so that the placer's repairs meet no tie net with many loads, and once
the cells have their places shares each tie cell among neighbouring pins
(flow library, ``flow/lib/ties.tcl``; ``tie_sharing`` in the partition's
settings):

* at most 8 pins a tie cell: the kit's fanout limit, which the sign-off
  command's electrical check holds on every net;
* within a box of 60 um (half perimeter) around the pins: the clock tree's
  leaf cluster diameter, the neighbourhood of one register group. A tie net
  then has under about 75 um of wire and a few hundredths of a picofarad,
  needs no buffer, and its edges stay far under the 1.2 ns limit; 40 um
  split most groups of eight flops (strip run 21), and 80 um saved only
  938 um2 more (run 23);
* the shared nets are dont_touch, so that no repair buffers, splits or
  merges them, and the tie cells are fixed once the placement is legal,
  since later repairs move cells off sagging rails and had taken a tie
  cell 125 um from its loads (run 22).

This leaves 937 tie cells (6,800 um2), 352 of them with eight loads; the
step reports the count, the loads per cell and the longest span after
placement and at the finish (``tie_cells.txt`` in the stage folders). The
top keeps a tie cell for each pin, as its scripts did for releases 1.1 and
1.2. Run record ``area_1`` gives the runs and the area by class.

When the RTL changes by more than a few percent of cell area, rerun
``make check-c2c_strip``. If the utilization leaves the window, scale the
outline with the same rules and record the new trial in ``runs/``.

Spare cells
-----------

The partition carries 192 spare cells in 24 groups of eight: a NAND2, a
NOR2, an inverter of each of two sizes, an AND-OR (``sg13g2_a21o_1``), an
OR-AND-invert (``sg13g2_o21ai_1``), a MUX2 and a buffer (``sg13g2_buf_2``),
with two tie-low cells beside them, 2,177 um2 in all. Eight groups lie
among the row window, and four each among the line store, the taps, the
offset accumulators and the registers with the comparator, each at the
median of an equal share of those cells. They are added after the
timing-driven global placement, inputs tied low and ``dont_touch``, as in
the top (pienzara_c2c floorplan guide, "Spare cells"), and the tie sharing
leaves their ties alone.

The count is what the utilization target after placement allows: 24
groups come to 61.94% (strip run 31), where 30 came to 61.999% (strip run
29), too close to the 62.0% bound to hold for a change elsewhere. The
groups carry no flop, since with a scan flop in each only 12 groups fit,
and those flops on ``clk`` lengthened the partition's clock tree by about
0.1 ns, which the top's tree is balanced to. A fix in the partition that needs a register
therefore needs a new base layer. The stages list every spare in
``build/c2c_strip/place/spares.txt`` and ``build/c2c_strip/finish/spares.txt``.

Bands and SRAMs
---------------

From north to south the core holds a logic band, SRAM 0 (MX, pins up),
SRAM 1 (R0, pins down), the center band, SRAM 2 (MX, pins up), SRAM 3 (R0,
pins down) and a logic band. Each pair stands back to back, so that every
SRAM faces a band with its pin edge. The SRAMs stand flush with the east
side of the core. The column west of them is 398.88 um wide and carries the
traffic between the bands, since the SRAMs block Metal1 to Metal4.

The rows left over by the two pairs are shared 22%, 56% and 22% between the
north, center and south bands: 38, 96 and 38 rows. The center band holds
the window and the datapath, and the outer bands hold the port registers
and the capture flops of SRAMs 0 and 3.

.. list-table::
   :header-rows: 1

   * - SRAM
     - instance
     - lower left (um)
     - orientation
   * - 0
     - ``u_line_store.u_sram0.u_macro``
     - 408.96, 880.74
     - MX
   * - 1
     - ``u_line_store.u_sram1.u_macro``
     - 408.96, 759.78
     - R0
   * - 2
     - ``u_line_store.u_sram2.u_macro``
     - 408.96, 275.94
     - MX
   * - 3
     - ``u_line_store.u_sram3.u_macro``
     - 408.96, 154.98
     - R0

The script finds the SRAMs as the instances of
``RM_IHPSG13_1P_256x64_c2_bm_bist`` sorted by name, and stops if there are
not four. Each SRAM starts on a row boundary, which leaves 2.18 um between
the two of a pair. Rows are cut 10.08 um to the sides of every SRAM and
11.34 um (three rows) above and below it.

An SRAM gives its read data 5.2 ns after its clock at the slow corner,
which leaves no time for a wire. The two capture flops of each read-data
bit are therefore fixed in the four rows in front of the pin edge, centred
on their pin, even and odd bits in alternate rows since a scan flop
(16.8 um) is wider than the pin pitch (12.3 um). That places 512 flops by
hand; the placer moves none of them.

Pins
----

Pins sit on Metal2 on the north and south edges and on Metal3 on the west
and east edges, centred on a track, so that a copy mirrored in x keeps them
on the top's tracks.

.. list-table::
   :header-rows: 1

   * - ports
     - edge (R0)
     - place
   * - ``tap_*``
     - north
     - from x = 40 um at a 2.88 um pitch, above the column
   * - ``clk``
     - north
     - x = 388.80 um, at the column's east side
   * - ``lead_*``, ``edge_lead``
     - west
     - centred on the center band at a 2.52 um pitch
   * - ``trail_*``
     - east
     - centred on the center band at a 2.52 um pitch
   * - ``rst_n``, ``cfg_*``, ``flag_*``, ``stat_*``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - from x = 40 um at a 2.88 um pitch, below the column

The one cell behind each input (its port buffer, or the cell that a repair
put in its place) is moved beside its pin after the timing-driven
placement, kept from the repairs and fixed once legal (``hold_input_cells``
in the strip's settings). Left to the repairs, 35 of those cells stood
over 30 um from their pins and up to 177 um, and the router reached some
of them over Metal5 alone. The view then stated those inputs' gates on
Metal5, where the top's flow saw no gate under its Metal4 wires while
sign-off counted one, and the top's antenna rule broke in release 1.5's
trial. With the cells held, every input's first cell stands within 22 um
of its pin and the view states each input's gate under Metal4 (strip run
40). ``clk`` is left to the tree, and ``test_mode`` has no load.

Power grid
----------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails along the
rows, TopMetal1 straps for the core and Metal5 straps over the SRAMs:

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - joins
   * - Metal1
     - 0.44 um rails along every row
     - cells; stacked vias up to TopMetal1
   * - Metal5 (over each SRAM)
     - 2.0 um straps at a 19.32 um pitch, VDD and VSS in turn
     - the SRAMs' Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``, and
       TopMetal1
   * - TopMetal1
     - 2.2 um straps at a 72.96 um pitch, VDD and VSS 36.48 um apart
     - the partition's supply pins

The TopMetal1 straps are spaced evenly about the middle of the outline (the
first VDD strap is centred at x = 18.24 um), so that in a mirrored copy every
strap falls on a strap of the same net. The top joins the straps from
TopMetal2 with vias alone.

Clock tree
----------

``clk`` enters on the north edge. The tree is built of inverters and
buffers of the ``sg13g2_inv`` and ``sg13g2_buf`` families, with every
level at minimum width. The tree builder clusters the leaves by eight
within 120 um and may spend 0.3 ns of skew in all, of it up to 0.3 ns as
useful skew on the data paths (the strip's clock settings).

The leaves follow from the leaf cell's load, the edge that the builder
aims at and the registers' spacing:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - leaf edge aimed at, slow corner
     - 94 ps
     - the builder's aim from the libraries
   * - load that an ``sg13g2_inv_4`` drives within that edge, slow corner
     - about 50 fF
     - the kit's slow Liberty, input edge 20 to 100 ps
   * - eight clock pins (``sg13g2_sdfrbpq_1``, 2.94 fF)
     - 24 fF
     - the kit's Liberty; the fanout limit is 8
   * - wire left to the leaf
     - about 26 fF, some 150 um on Metal2 and Metal3 (0.17 to 0.18 fF/um)
     - the kit's wire values
   * - distance from a register to its seventh nearest register
     - median 18 um, 90th percentile 24 um, alike in every unit
     - placement of release 1.5
   * - span of eight neighbouring registers
     - 36 to 48 um, about 100 um of wire
     - twice the distance above

Eight sinks within 50 um therefore fit one ``sg13g2_inv_4`` leaf, with a
margin of wire for the registers that stand apart. The diameter is a
bound, within which the builder fills a leaf up to eight sinks, and it
gathers on average 5.3 sinks a leaf at 120 um. At 60 um the leaves took
3.3 sinks on average and the tree 1,571 cells; at 90 um the tree grew to
1,172 cells, and at 200 um the longer leaf wires cost more than the fewer
cells saved. Clock power is 10.53 mW, against 13.36 mW for release 1.4's
tree of buffers with leaves within 60 um. ``sg13g2_inv_2`` leaves under a
0.2 ns leaf edge drew 10.02 mW in a trial, but that layout's view gave
six trail inputs their gates on Metal5 alone, and the top's Metal4 wires
to them then broke the antenna rule in sign-off (run record "Power 1").

Release 1.6 moves every clock gate to the middle of the registers that it
clocks before the tree is built, so that each gated branch starts among
its registers (the strip's clock script). The placer had left the
window's 13 pair-column gates beside the pointer's decode, some 500 um
from their registers. A pair column's 144 registers spread over the
datapath with the taps that read them, so that a register's seventh
nearest register of the same column lies 98 um away at the median and
160 um at the 90th percentile (strip run 40). Eight of them span about
200 um, more wire than an ``sg13g2_inv_4`` leaf drives within the aim, so
the same bound of 120 um serves: the builder gathers 3.4 sinks a leaf on
those branches (548 leaves for 1,872 registers). Those leaves switch only
with their column's pairs, one in 13, and the ungated trunk above the
gates is what the clock power follows. Moving the gates took the skew
from 306 to 230 ps and the clock power from 5.83 to 5.98 mW in a trial
(strip runs 37 and 38). Release 1.6's tree draws 5.79 mW (strip run 40),
against 10.53 mW in release 1.5, since 1,872 of the 4,385 registers now
see a clock edge only with their pair column's pairs.

The spread of the tree is intended within those bounds. Release 1.0's
partition (strip run 15) had a slow view whose clock tree path ran from
1.08 to 1.75 ns. Its earliest end was an SRAM clock pin; the four SRAMs
arrive at 1.08 to 1.46 ns. The registers ran from 1.28 to 1.75 ns about a
mean of 1.42 ns, 3,966 of the 4,224 within 0.1 ns of it; the late ones
were registers that the builder delayed on purpose, the tap input
registers by 0.26 ns and one register behind a buffer of its own by
0.33 ns. In release 1.1's partition (strip run 20) the registers run from
1.13 to 1.37 ns about 1.23 ns, 4,133 within 0.1 ns of the mean. The SRAMs
arrive 0.2 to 0.3 ns early there too (0.90 to 1.02 ns). Nothing asks for
that offset: the paths from and into the SRAMs keep 0.64 to 1.51 ns of
setup slack, so no timing relies on it. Figures are nominal delays at the
slow corner without drivers, as the views are written (run record "The
top's tree balanced to the partitions' port registers").

The timing views give the mean insertion of the 114 registers on the
functional ports as their clock tree path (1.245 ns slow, 0.817 ns
typical, 0.569 ns fast in release 1.1), since those are the registers that
the top's own registers exchange data with.

Scan chains
-----------

Every flop becomes its scan twin (``sg13g2_sdfrbpq_1`` for
``sg13g2_dfrbpq_1`` and so on) right after the floorplan and before the
power grid, keeping its name, nets and place, and its scan enable joins
``scan_en``. After a first placement for wire length, the flops are ordered
along a serpentine in 40 um bands of rows, grouped by clock domain, and cut
into chains that differ by one flop at most. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``; the tie cell that the RTL puts on
``scan_out`` is removed. A chain that changes clock domain gets a lockup
latch (``sg13g2_dllrq_1``, reset tied high) on the launching clock, and no
chain may end on a synchronizer's first stage; the strip has one domain
and no synchronizer, so neither occurs.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - lengths
   * - 8
     - 4,385
     - 548 and one of 549 (release 1.6)

Placement repair builds a buffer tree on ``scan_en``, since the flow leaves
it free of case analysis.

The check
---------

``make check-c2c_strip`` reads the placed DEF and holds it to the targets
above: utilization, keep-outs, macro order and orientation, pin edges,
layers, the mirror rule for pins and straps, and the scan chains (8 chains
that differ by one flop at most, every scan flop chained, no flop left
without scan). A utilization over the window that the pending list names
(``floorplan-c2c_strip-utilization``) is reported as open up to the
figure that its row records, and fails above it. ``make
check-bad-floorplan`` runs the same script on a small broken floorplan in
``tests/cases/`` and passes only when the check fails there, and ``make
check-bad-utilization`` passes only when a row that records 60.0% fails
the placed partition.
