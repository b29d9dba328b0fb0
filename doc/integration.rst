Integration notes
=================

These notes are for the chip team that places ``pienzara_c2c`` between the
sensor receiver and the classifier. The behaviour at the ports is given in
the Pienzara-C2C interface, and the design in the Pienzara-C2C
specification. The pin and supply figures below were read from the
finished top of commit 2e3edb9, whose outline, pins and straps release 1.0
keeps. The clock figures come from the record runs on the layouts of
release 1.6 (strip run 40, top run 41 with ECO 1 and ECO 2).

Camera and taps
---------------

Four chips share the 16k-pixel TDI camera, one 4,000-pixel section each. The
taps of a chip must arrive in this order:

.. list-table::
   :header-rows: 1

   * - tap
     - columns
     - reading order
   * - 0
     - 0 to 999
     - west to east
   * - 1
     - 1000 to 1999
     - east to west
   * - 2
     - 2000 to 2999
     - west to east
   * - 3
     - 3000 to 3999
     - east to west

This order is a premise of the design. It brings the columns on both sides of
every strip boundary together, so that each strip can receive its overlap
columns without a ninth stored line. A receiver that reads every tap west to
east cannot be used with this block.

The outer 12 columns of the chip's section (columns 0 to 11 and 3988 to 3999)
are never inspected, because their neighbors lie outside the section. Adjacent
chips of the camera must therefore overlap by at least 24 columns, or defects
at chip boundaries go unseen.

Lines must start at least 520 cycles of ``clk`` apart. An earlier line start
is discarded with its whole line and counted in ``DISCARDS``. The first four
and the last four lines of every scan, and the first eight lines after a core
reset, are not inspected, so a scan should carry at least four lines of
margin at each end.

Clocks and resets
-----------------

Clocks
~~~~~~

In ``func`` mode ``axi_clk`` must be derived from ``clk`` by a divide-by-two
outside the block, with every ``axi_clk`` rising edge coincident with a
``clk`` rising edge. At the block's pins an ``axi_clk`` edge may lag its
``clk`` edge by 0 to 0.3 ns and must never lead it. A chip-level tree that
cannot hold this range must be timed again with its own figures. In
``shift`` mode both pins carry the same 25 MHz shift clock, in phase.

Balance your tree against the arrival of each clock at the block's registers
in the table below. The times count from the edge at the input of the clock
driver that the port conditions give (an ``sg13g2_buf_8``), at the slow
corner on max-RC wires and at the fast corner on min-RC wires.

.. list-table:: Clock arrival inside the block (ns), release 1.6 layouts
   :header-rows: 1

   * - corner
     - ``clk``, top's registers, mean
     - ``clk``, partitions' port registers, mean of each
     - ``clk``, partitions' registers, mean of each
     - ``clk`` at the partitions' pins
     - ``axi_clk``, registers, mean
   * - slow, 1.08 V, 125 C
     - 2.078
     - 1.945 to 2.018
     - 1.991 to 2.067
     - 0.774 to 0.841
     - 2.452
   * - typical, 1.20 V, 25 C
     - 1.330
     - not timed flat
     - not timed flat
     - not timed flat
     - 1.544
   * - fast, 1.32 V, -40 C
     - 0.904
     - 0.867 to 0.920
     - 0.907 to 0.959
     - 0.348 to 0.403
     - 1.056

Every register at a data pin of the block belongs to the top, except the
partitions' scan chains.

The top's figures are sign-off's ``clock_arrival_<clock>_func_<corner>_ns``
of the top's record run on the layouts of release 1.6, the mean arrival at
the top's own registers; ECO 1 and ECO 2 leave them within 0.2 ps. The
``axi_clk`` figure there includes 0.15 ns of source latency, the middle of
its 0 to 0.3 ns range (2.602, 1.694 and 1.206 ns); the table gives it from
the pin. The partitions' columns come from flat timing of the same layouts
(``build/flat/func_CORNER/ports.tsv`` and ``summary.txt``), which runs at
the slow and fast corners only. The partitions' ``clk`` pins have a branch
of their own from the port, and the top's tree is balanced against the
partitions' port registers, the registers on their functional ports, as
far as ``clk`` reaches the partitions' pins by 0.87 ns at the slow corner.
The top's registers trail the port registers by 0.06 to 0.13 ns at the
slow corner, where the pins stop at that limit, and stand within 0.04 ns of
them at the fast corner. Counted from the pins, ``axi_clk`` reaches its
registers 0.37 ns (slow corner) and 0.15 ns (fast corner) after ``clk``
reaches the top's; with the middle of its 0 to 0.3 ns lag at the pins, its
mean arrival trails ``clk``'s by 0.30 to 0.53 ns (the flow aims at 0.3 ns
at the fast corner, where the crossings' hold is decided). In release 1.5
``clk`` reached the partitions' pins at 0.779 to 0.829 ns and the top's
registers at 2.070 ns (slow). In release 1.4, whose top tree was
built of buffers over all sinks, ``clk`` reached the partitions' pins at
1.204 to 1.274 ns and the top's registers at 2.540 ns (slow). Balance your
tree to the figures of the release that you take.

Resets
~~~~~~

``rst_n`` and ``axi_rst_n`` are asynchronous and low-active. You may assert
and release either at any time, with no timing relation to either clock.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - held low at least
     - domain in reset
   * - ``rst_n``
     - core (``clk``)
     - 4 cycles of ``clk``
     - from at most 3 cycles of ``clk`` after the pin is sampled low until
       edge 2 after it is sampled high
   * - ``axi_rst_n``
     - AXI (``axi_clk``)
     - 4 cycles of ``axi_clk``
     - from at most 3 cycles of ``axi_clk`` after the pin is sampled low
       until edge 2 after it is sampled high

The table counts edges of the domain's own clock from the edge that first
samples the pin high, edge 0, as the Pienzara-C2C specification does
("Resets"): the domain takes inputs sampled from edge 3 on, so a transfer
or a line start may start there, and its outputs may change from edge 3.
Each reset passes through a two-stage synchronizer on assertion and release.
The block bounds its own path from each pin to its synchronizer at one
period of that reset's clock. While the core domain is in
reset the top ignores the taps and holds ``rec_tvalid`` low. While the AXI
domain is in reset the AXI4-Lite readies and response valids are low.

From release 1.2 ``rec_tdata`` and ``s_axi_rdata`` are reset as well. Each
goes to 0 on the clock edge at which its domain enters reset, together with
its valid, and stays 0 until the first record or read after the reset
(Pienzara-C2C interface, "Outputs in reset"). Release 1.2 is release 1.1's
top with ECO 1, which makes that change, and the same partition. Up to
release 1.1 both outputs are unknown from power-up until their first load.
Release 1.3 keeps this; its partition differs only in its layout.

In ``shift`` mode ``test_mode`` takes both reset pins around the
synchronizers to every register of their domains, so hold both high while
the chains shift.

Recipes
-------

A recipe is loaded over AXI4-Lite and takes effect through ``CTRL.COMMIT``.
Strips 1 and 3 read east to west, so their dx start values and their dy
increments are given with the opposite sign of the global values. The
threshold resets to 255, at which no pixel is a defect, and a core reset
returns every strip to that recipe. A commit that was already waiting in the
AXI domain is carried out after the core reset, at the time that the
Pienzara-C2C specification gives ("Recipes"). Otherwise the host must
commit a recipe again, and the AXI registers still hold the last one written.

Records
-------

Records leave on AXI4-Stream between the two queue SRAMs near the east end
of the south edge, one record a transfer, with ``rec_tlast`` high on every
transfer. The classifier may hold ``rec_tready`` low for any time. The queue
then holds 512 records and each strip's FIFO four more, and later records are
dropped and counted in ``DROPS``. Runs are never joined across strip
boundaries, so a defect that spans columns 999 and 1000 gives two records.

Outline and pins
----------------

The die is 4,956.96 um wide and 1,417.50 um tall, with its origin (0, 0) at
the lower left corner. The LEF abstract has the same size and origin. All
signal pins stand on the routing tracks at the die edge, in the order of the
tables below. A pin on the north or south edge is a Metal2 shape 0.20 um
wide that reaches 0.72 um into the die. A pin on the west edge is a Metal3
shape 0.20 um tall that reaches 0.72 um in. Positions are the pin centers.
The east edge holds supply pins only.

.. list-table:: North edge, Metal2 (x in um)
   :header-rows: 1

   * - pins
     - direction
     - x
     - pitch
   * - ``rst_n``
     - in
     - 2,376.00
     - 2.88
   * - ``clk``
     - in
     - 2,378.88
     - 2.88
   * - ``tap_data[0:63]``
     - in
     - 2,381.76 (bit 0) to 2,563.20 (bit 63)
     - 2.88
   * - ``tap_valid``, ``tap_sol``, ``tap_sof``
     - in
     - 2,566.08, 2,568.96, 2,571.84
     - 2.88

The north pins form one row, centered near channel 1|2 in the middle of the
die.

.. list-table:: South edge, Metal2 (x in um)
   :header-rows: 1

   * - pins
     - direction
     - x
     - pitch
   * - ``scan_en``, ``test_mode``
     - in
     - 831.84, 834.72
     - 2.88
   * - ``scan_in[0:35]``
     - in
     - 837.60 to 938.40
     - 2.88
   * - ``scan_out[0:35]``
     - out
     - 941.28 to 1,042.08
     - 2.88
   * - ``rec_tdata[0:63]``
     - out
     - 4,004.16 to 4,125.12
     - 1.92
   * - ``rec_tvalid``, ``rec_tlast``
     - out
     - 4,127.04, 4,128.96
     - 1.92
   * - ``rec_tready``
     - in
     - 4,130.88
     - 1.92

.. list-table:: West edge, Metal3 (y in um)
   :header-rows: 1

   * - pins
     - direction
     - y
     - pitch
   * - ``axi_clk``, ``axi_rst_n``
     - in
     - 26.46, 28.14
     - 1.68
   * - ``s_axi_awaddr[0:11]``
     - in
     - 29.82 to 48.30
     - 1.68
   * - ``s_axi_awready``, ``s_axi_awvalid``
     - out, in
     - 49.98, 51.66
     - 1.68
   * - ``s_axi_wdata[0:31]``
     - in
     - 53.34 to 105.42
     - 1.68
   * - ``s_axi_wready``
     - out
     - 107.10
     - 1.68
   * - ``s_axi_wstrb[0:3]``
     - in
     - 108.78 to 113.82
     - 1.68
   * - ``s_axi_wvalid``, ``s_axi_bready``
     - in
     - 115.50, 117.18
     - 1.68
   * - ``s_axi_bresp[0:1]``, ``s_axi_bvalid``
     - out
     - 118.86 to 122.22
     - 1.68
   * - ``s_axi_araddr[0:11]``
     - in
     - 123.90 to 142.38
     - 1.68
   * - ``s_axi_arready``, ``s_axi_arvalid``
     - out, in
     - 144.06, 145.74
     - 1.68
   * - ``s_axi_rdata[0:31]``
     - out
     - 147.42 to 199.50
     - 1.68
   * - ``s_axi_rready``
     - in
     - 201.18
     - 1.68
   * - ``s_axi_rresp[0:1]``, ``s_axi_rvalid``
     - out
     - 202.86 to 206.22
     - 1.68

The west pins form one unbroken row of 108 pins from 26.46 um to 206.22 um,
beside the register block at the west end of the south band.

Supply and routing layers
-------------------------

You feed the block at the west and east ends of its TopMetal2 straps. The
straps run across the whole die from x = 0 to x = 4,956.96 um, and the last
20 um of each strap at each end is a supply pin.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - centers (y in um)
     - pitch
   * - ``VDD``
     - 39, on TopMetal2
     - 10 um
     - 12.78 to 1,380.78
     - 36 um
   * - ``VSS``
     - 39, on TopMetal2
     - 10 um
     - 30.78 to 1,398.78
     - 36 um

A ``VDD`` strap and the ``VSS`` strap above it are 18 um apart center to
center, which leaves 8 um between their edges. The kit's TopMetal2 rule for
lines wider than 5 um (5 um of spacing where they run side by side for over
50 um) also binds the wires that you bring to the strap ends. Below the
straps the block has its own grid on TopMetal1, Metal5 and the Metal1 rails.
The block's static drop of 3% at most (1.5% in the partition and 1.5% in the top)
counts from the strap ends, so the drop of your grid up to them comes on top.

The block routes signals on Metal1 to Metal5, has the partitions' grid on
TopMetal1 and the top's straps on TopMetal2. These are all seven routing
layers of the SG13G2 stack, so no layer remains for the chip over the
block. Route signals, clocks and supply around the outline, and reach the
supply only at the strap ends. The LEF abstract blocks every one of the
seven layers over the whole outline.

Port conditions
---------------

Drivers and loads
~~~~~~~~~~~~~~~~~

The block was timed with the weakest driver and the heaviest wire that the
chip may place at each pin, as the specification gives them (section "Port
conditions at the chip"). Your side of each pin must stay within them:

* Drive each input, the two clocks included, from a cell at least as strong
  as the one given, placed no farther from the pin than given.
* Load each output with no more than the given wire and first input.
* Bring the AXI4-Lite signals across the die in a repeated route, with the
  repeater nearest each pin within the given distance. The AXI4-Lite budget
  below covers the route up to that repeater.

A stronger driver or a shorter wire is always allowed. A weaker driver or a
longer wire needs the block timed again with your figures.

Budgets
~~~~~~~

Each port has a budget outside the block, counted from the mean arrival of
its clock at the top's registers (the second and fifth columns of the clock
table). For an input, the maximum is the latest time after that edge at which
a new value may reach the pin. For an output, the maximum is the time that
your side may take from the pin to its capturing register, setup included,
before the next edge. Every minimum is 0, so an input may change at the edge
and no earlier, and an output keeps its old value until the edge at least.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - maximum (ns)
     - minimum (ns)
   * - ``tap_data``, ``tap_valid``, ``tap_sol``, ``tap_sof``
     - in
     - ``clk``
     - 2.7
     - 0.0
   * - ``rec_tready``
     - in
     - ``clk``
     - 2.7
     - 0.0
   * - ``rec_tdata``, ``rec_tvalid``, ``rec_tlast``
     - out
     - ``clk``
     - 2.7
     - 0.0
   * - ``s_axi_*`` inputs
     - in
     - ``axi_clk``
     - 7.3
     - 0.0
   * - ``s_axi_*`` outputs
     - out
     - ``axi_clk``
     - 7.3
     - 0.0
   * - ``scan_in``
     - in
     - ``clk``
     - 8.0 in ``shift``, 1.0 in ``func``
     - 0.0
   * - ``scan_out``
     - out
     - ``clk``
     - 8.0 in ``shift``, 1.0 in ``func``
     - 0.0

The block therefore counts on your interface registers seeing the clock edge
when its own registers do. A register of yours that launches an input before
that edge, or captures an output after it, takes the difference out of the
block's hold margin.

The scan ports carry data in ``shift`` only. Their budget in ``func`` keeps
the chain wires between the partitions and the south pins short. The budgets
of the taps, the record stream and AXI4-Lite hold in both modes.

Scan
----

In ``shift`` mode you hold ``scan_en`` and ``test_mode`` at 1 and clock both
clock pins at 25 MHz. ``test_mode`` forces every clock gate on and takes the
resets around their synchronizers. In ``func`` mode hold both at 0. The block
has 36 chains, each from ``scan_in[k]`` to ``scan_out[k]``:

.. list-table::
   :header-rows: 1

   * - chains
     - path
     - flops each
     - lockup latches
   * - 0 to 2
     - the top's own, on ``clk``
     - 1,262
     - none
   * - 3
     - the top's own, from ``clk`` to ``axi_clk``
     - 1,262
     - one, where the chain changes domain
   * - 4 + 8k to 11 + 8k
     - through chains 0 to 7 of partition ``u_strip<k>`` (k = 0 to 3)
     - 528
     - none, since the partition has one clock

No chain inverts. A full load or unload takes 1,262 shift cycles
(50.48 us at 25 MHz), set by the top's chains, and the partitions' chains
are full after 528. The chain lengths were traced on the finished layouts of
both levels.

Views and corners
-----------------

``make handoff`` builds ``build/handoff/`` from the finished partition and
the released top, which is the top that the top's scripts build on the
partition of the same build, after ECO 1 and ECO 2. Its ``manifest.csv``
names each file with its view, corner or mode, the stage that made it, the
change it carries and the commit. The top's files and the flat timing name
both ECOs.

.. list-table::
   :header-rows: 1

   * - files
     - contents
   * - ``pienzara_c2c/pienzara_c2c.lef``
     - the top's abstract: outline, signal pins, the TopMetal2 supply pins
       at the strap ends and an obstruction on every layer
   * - ``pienzara_c2c/pienzara_c2c_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the top's timing views, with the partitions inside
   * - ``c2c_strip/``
     - the partition's abstract and timing views, as the top's build reads
       them
   * - ``LEVEL/LEVEL.v``
     - the final netlist of each level
   * - ``LEVEL/LEVEL.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - the extracted wires of each level at each corner
   * - ``LEVEL/LEVEL.func.sdc``, ``.shift.sdc``
     - the constraints of each mode, written with every figure resolved
   * - ``pienzara_c2c/pienzara_c2c.gds``
     - the top's layout, with the partition placed four times
   * - ``LEVEL/LEVEL.spares.txt``
     - each spare cell of the level: cell, place, whether a fix uses it and
       the logic nearest it
   * - ``flat/``
     - the flat timing reports of both modes and the budget table

Each timing view was written in a session of its own corner, from the
constraints without their driving cells, so your drivers set the input
slews. The partition's views give, as both clock tree path figures, the
mean insertion of the registers on its functional ports (1.242 ns slow,
0.810 ns typical, 0.564 ns fast; release 1.4: 1.291, 0.829 and 0.568 ns),
not its earliest and latest register:
that is the figure a tree above it balances to. Every written SDC holds
each signal edge to 1.2 ns (specification, "Sizes and margins"). A view's setup and hold checks carry the block's 5% derates, early
and late. Its clock-to-output arcs carry none, since the view writer
derates checks only. Derate the block's instance as you derate your own
cells, with cell-delay derates (``set_timing_derate -cell_delay``), which
leave its checks alone. The top's own sign-off reads the partitions' views
in the same way, so nothing is derated twice.

Timed so in a one-instance wrapper, the slow view gives the worst setup
slack of flat timing within 20 ps on every port group but the scan ports.
Flat timing credits the clock reconvergence between the path's register
and the reference register, which share the block's tree. A register of
yours shares none of it, so the view is compared with flat timing less
that credit (none on the record outputs in release 1.5, 0.503 ns on the
AXI outputs, where it includes the source latency range of ``axi_clk``). The gaps on
the layouts of release 1.5 (``make check-handoff``) are:

* outputs: record 6.2 ps and AXI 2.4 ps, view pessimistic; scan 31.2 ps,
  view pessimistic;
* inputs: within 2.0 ps; scan 16.0 ps, view optimistic.

The scan outputs miss the 20 ps and stand as a listed miss. The gap lies in
the partition's view against its netlist on the scan paths out of
``u_strip2``; the scan ports carry data only in ``shift``, at 40 ns.

The wires were extracted with the kit's nominal rules and scaled as
sign-off scales them. Only the capacitance is scaled, and the resistance
stays nominal at every corner.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - wires
     - views
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - max RC, capacitance times 1.12
     - ``_slow.lib``, ``.slow.spef``
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
     - ``_typ.lib``, ``.typ.spef``
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - min RC, capacitance times 0.88
     - ``_fast.lib``, ``.fast.spef``

``make check-handoff`` reads the hand-off back as you will. It checks that
the top's LEF, each timing view and the netlist agree on every port's name,
direction and width, that the LEF's outline is the frozen 4,956.96 x
1,417.50 um, that each written SDC loads on its level's netlist without a
warning and leaves no endpoint without a check or a bound, and that the
slow timing view, timed in a one-instance wrapper with the top's func
constraints and derates, gives each port group the worst setup slack of
flat timing, less its reconvergence credit, within 20 ps. The resets are not compared, since a view cannot hold their
bound from the pin that ignores the clock's latency. ``make
check-bad-handoff`` sees the check fail on an abstract with a renamed port
and a wider outline.

Sign-off times setup and hold at all three corners in both modes. Setup is
closest at the slow corner and hold at the fast one. The typical corner
serves the power estimate.

Spare cells and metal-only fixes
--------------------------------

From release 1.4 both levels carry spare cells in their base layers, so
that a late fix can change the metal and via masks alone. The top has 270
in 30 groups of nine, among the AXI4-Lite registers, the record builder and
queue, and tap staging with the overlap re-timing. The partition has 192 in
24 groups of eight, without flops. Each top group holds a NAND2, a NOR2, an
inverter of each of two sizes, an AND-OR, an OR-AND-invert, a MUX2, a buffer
and a scan flop that hangs on its clock's tree, and the partition's groups
hold the same without the flop. Every input is tied, to tie cells of the
group's own. The floorplan guides give the places and the reasons
("Spare cells").

The hand-off lists every spare in ``pienzara_c2c.spares.txt`` and
``c2c_strip.spares.txt``: its name, cell, place and orientation, whether a
fix uses it, and the logic nearest it. In the released top, ECO 2 uses 13
of the AXI groups' spares for the ``REVISION`` register (run record
``eco_2``), and the other 257 are free.

To make the next metal-only fix on the top:

1. Write the change as RTL and bench patches that apply after ECO 2's, as
   ``eco/README.rst`` shows for ECOs 1 and 2, and raise ``REVISION``'s
   metal revision (bits 7:0) to 2.
2. Synthesize the patched copy and compare it with the released netlist
   to find the registers whose next state changes.
3. List the new gates as ECO 2's settings list its own
   (``flow/pienzara_c2c_eco2/setup.tcl``): a spare cell type for each gate,
   and its inputs as nets of the released netlist, ports, earlier gates or a
   register's next state. A gate's constant inputs stay on the spare's own
   ties. Place the decodes where their inputs are, join the latest signal
   last, and buffer a net that crosses the band with a spare buffer.
4. Run the stage on the released top. It holds every other wire and routes
   only the nets whose pins change, within the layers that you name, then
   splices them into the released DEF and times the result.
5. Sign the fix off with a configuration like
   ``signoff/pienzara_c2c_eco2.toml``: ``[frozen]`` on the released DEF
   with ``base_layers`` kept and the masks that the fix does not need held
   under ``layers``, and goals of no cell added, removed, moved or resized.
   Prove the routed netlist equal to the patched RTL.

A fix inside the partition follows the same steps on the partition's
finished layout. The partition's spares have no flop, so a fix that needs a
new register there needs new base layers.

Estimates and open items
------------------------

These parts of the sign-off rest on estimates, leave something out, or are
open:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - power
     - an estimate at the typical corner from the workload's activity,
       simulated without cell delays, so glitches are not counted, with each
       partition counted at the power of its own run; release 1.6's figures
       and goals stand in the Pienzara-C2C specification, "Sizes and
       margins".
   * - IR drop
     - static only, with each level fed at its own pins or straps; release
       1.6's drops by level and rail stand in the specification, "Static
       drop by level". No dynamic drop was analysed.
   * - design rules
     - the top's sign-off runs the kit's deck without its extra rules, which
       run on one core and take over an hour at this size. The partition's
       DRC runs the kit's deck as the sign-off command runs it, with nothing
       left out. At the top, DRC and LVS take the partition as a black box, which passes in
       its own run. Antenna ratios are held by sign-off's antenna check.
   * - density fill
     - the block carries filler cells but no metal or active fill. The
       density rules are left to the chip's fill.
   * - four-state simulation
     - in release 1.1 the top's bench run ``scans`` fails in the four-state
       simulator, since ``rec_tdata`` and ``s_axi_rdata`` are unknown after
       reset until first loaded, and stands in the pending list. Release 1.2
       resets both. The run passes on its RTL and on its netlist.
   * - spare cells
     - the top's spare flops hang on their clocks' trees, the partition has
       no spare flop, and both levels' spare logic is tied and
       ``dont_touch``. A fix that needs more cells of a kind than the groups
       near its logic hold, or a register in the partition, needs new base
       layers.
   * - partition area
     - open: release 1.6's partition is over the specification's 62% after
       placement, and the miss stands in the pending list; its figure and
       causes are in the c2c_strip floorplan guide, "Outline". Its
       outline, pins, pin order and constraints are release 1.2's, and its
       LEF differs only in the pins' antenna figures, which follow the
       wiring inside (floorplan guide, "Tie cells").
   * - SRAMs
     - timed and simulated with the kit's models of
       ``RM_IHPSG13_1P_256x64_c2_bm_bist``. The fast Liberty of the kit is
       at -55 C, against -40 C for the cells.
   * - scan capture
     - only ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift``
       (both at 1) are timed. A capture cycle with ``test_mode`` at 1 and
       ``scan_en`` at 0 is not a mode of the sign-off.
   * - clock figures
     - from the record runs on the release layouts; the partitions'
       arrivals from flat timing at
       the slow and fast corners only.
