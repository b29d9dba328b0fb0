Pienzara-C2C specification
==========================

Pienzara-C2C is the lattice cell-to-cell comparator of a wafer-inspection
image processor. It takes a 4,000-pixel line from a TDI camera as four sensor
taps of two 8-bit pixels per cycle, compares every pixel with four
interpolated neighbors on the wafer's cell lattice, and sends a 64-bit record
for every run of defect pixels to the classifier over AXI4-Stream. The host
loads recipes over AXI4-Lite.

The block is built in IHP SG13G2 at 150 MHz. The top level ``pienzara_c2c``
places one hardened partition, ``c2c_strip``, four times. Every strip keeps
eight lines in four single-port SRAMs, and the top keeps the record queue in
two more, for 18 SRAMs in all.

This document is the specification that the RTL, the reference model, the
testbench and the constraints follow. Ports and registers are listed in the
interface description (Pienzara-C2C interface). Where this document says
"cycle", it means a cycle of ``clk``.


Data flow
---------

Strips and the tap order
~~~~~~~~~~~~~~~~~~~~~~~~

Strip k (k = 0 to 3, west to east) owns global columns 1000k to 1000k+999 and
is fed by tap k. Taps 0 and 2 read their columns west to east, and taps 1
and 3 read east to west. The columns on both sides of every strip boundary
therefore arrive together: boundary 1|2 at the start of a line, boundaries
0|1 and 2|3 at its end. This tap order is a premise of the design. With every
tap reading west to east, the west overlap of a strip would arrive after the
columns that need it, and the strip would need a ninth stored line that the
four SRAMs cannot hold.

Each strip sees its line in its own reading order as one stream of 1,024
pixels, numbered by the stream index p = 0 to 1023:

.. list-table::
   :header-rows: 1

   * - part
     - stream index p
     - source
   * - lead overlap
     - 0 to 11
     - the first 12 pixels read by the neighbor on the lead side, reversed
   * - own
     - 12 to 1011
     - own pixel j = p - 12 of tap k, in the tap's reading order
   * - trail overlap
     - 1012 to 1023
     - the last 12 pixels read by the neighbor on the trail side, reversed

The lead side of strips 0 and 2 is west, of strips 1 and 3 east. The lead
sides of strips 0 and 3 are the image edges. There the top sends 12 zero
pixels as the lead overlap and holds ``edge_lead`` high. Every trail side has
a neighbor. For own pixel j of strip k, the global column is 1000k + j for
k = 0 and 2, and 1000k + 999 - j for k = 1 and 3.

The stream moves two pixels a cycle as pairs. Pair q (q = 0 to 511) holds
pixels p = 2q (in bits 7:0) and 2q + 1 (in bits 15:8). At the partition's
ports the 512 pairs of a line arrive on 512 consecutive cycles: pairs 0 to 5
on ``lead_data`` with ``lead_valid``, pairs 6 to 505 on ``tap_data`` with
``tap_valid``, and pairs 506 to 511 on ``trail_data`` with ``trail_valid``.
``tap_sol`` is high with pair 6, and ``tap_sof`` and ``tap_commit`` can be
high only with ``tap_sol``. At most one of the three valid inputs is high in
any cycle.

Lines and scans
~~~~~~~~~~~~~~~

A line start is the cycle in which ``tap_sol`` is high. A scan is a run of
lines that starts with a line start that carries ``tap_sof``.

Line starts at the top's pins must lie at least 520 cycles apart. The top
accepts a line start 520 or more cycles after the previous accepted one, and
the first after a reset. An earlier one is discarded with its whole line:
none of its pairs reach a strip, the discard counter advances, and a
``tap_sof`` or a pending recipe commit that it would have carried passes to
the next accepted line start. A line lasts 512 cycles in a strip, and at
280 kHz a line lasts 535.7 cycles, so the limit leaves eight cycles of
blanking between lines at least.

A line start that arrives while the previous accepted line is still sending
its 500 pairs breaks the tap protocol. The top discards it as early, and the
interrupted line reaches the strips without its last pairs and its trail, so
its flags and the record columns of the lines that follow are not defined
until the next scan start.

The strip applies the same rule to the line starts that reach it. With the
top in front of it no line start is ever early. If one is, the strip pulses
``stat_overrun`` for one cycle, ignores the line (no SRAM write and no flag),
and treats the next accepted line as the first after a reset.

Rows, the center line and inspection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each strip numbers the lines that it accepts. While live line n streams in,
the strip computes the flags of center line c = n - 4 from rows c - 4 to
c + 4, which are lines n - 8 to n. The eight older lines come from the SRAMs,
and line n itself is the live row.

A line is inspected only when all nine rows belong to the same scan and were
all received in full since the last reset. Let m be the number of accepted
lines received in full since the later of the last reset and the last scan
start, the live line included. A line start with ``tap_sof`` sets m to 1, and
any other accepted line start adds one to m. Live line n is inspected when
m is 9 or more. The first four and the last four lines of every scan, and the
first eight lines after a reset, are therefore never inspected, and no flag
depends on an SRAM word that was not written in the current scan.

Flags
~~~~~

For every accepted live line the strip sends 500 flag pairs, one for each
own pair, in reading order. Flag pair i (i = 0 to 499) belongs to center
pixels x = 12 + 2i and x + 1, which are own pixels j = 2i and 2i + 1.
``flag_hit[0]`` and ``flag_diff[7:0]`` belong to pixel x, and
``flag_hit[1]`` and ``flag_diff[15:8]`` to pixel x + 1. ``flag_eol`` is high
with flag pair 499.

In every cycle in which ``flag_valid`` is low, ``flag_hit``, ``flag_diff``
and ``flag_eol`` are 0.

For a pixel of an inspected line, ``flag_diff`` carries the smallest of the
four absolute differences, and ``flag_hit`` is 1 when that value is strictly
greater than the threshold. For a pixel of a line that is not inspected, and
for own pixels j = 0 to 11 of a strip whose ``edge_lead`` is high, both are 0.

Neighbors and offsets
~~~~~~~~~~~~~~~~~~~~~

Each strip holds two lattice vectors in its own reading order, v1 = (dx1,
dy1) and v2 = (dx2, dy2), with dx in pixels along the line and dy in lines
across it. Row c + r is line n - 4 + r, so a positive dy points to newer
lines and a positive dx to later pixels in reading order. The four neighbors
of a pixel are at +v1, -v1, +v2 and -v2.

Each of the four components has a start value S and an increment D, loaded
as the recipe:

* S is a signed 16-bit value in units of 1/1024 pixel (or line).
* D is a signed 16-bit value in units of 2^-20 pixel per pixel.

For own pixel j of a line, the component's raw offset in units of 2^-20 is
``o(j) = S * 1024 + j * D``. It fits a signed 28-bit value for every S, D and
j, so no step can overflow. The accumulators in the strip hold o(j) exactly
and advance by 2D every cycle.

The raw offset is rounded to the 1/32 grid, to nearest with ties away from
zero, as ``r = (o + 2^14 - s) >>> 15``, where s is 1 when o is negative and
``>>>`` is an arithmetic shift. A mirrored strip therefore samples the same
place as its neighbor. r is then clamped to -383 to +383 for dx (-12 + 1/32
to 11 + 31/32 pixels) and to -127 to +127 for dy (-4 + 1/32 to 3 + 31/32
lines). The neighbor at -v uses -r of the clamped value.

``stat_clamp`` is high from the first pixel of an inspected line at which a
clamp changed a value, until the next line start that carries
``tap_commit``. Offsets of lines that are not inspected never set it.

Interpolation
~~~~~~~~~~~~~

For a neighbor with clamped offsets rx and ry of center pixel x on row c,
write ix = rx >>> 5, fx = rx & 31, iy = ry >>> 5 and fy = ry & 31, so that
ix runs from -12 to 11 and iy from -4 to 3. With I[r][p] the pixel at row r
and stream index p, the four taps are::

    a = I[c + iy][x + ix]        b = I[c + iy][x + ix + 1]
    d = I[c + iy + 1][x + ix]    e = I[c + iy + 1][x + ix + 1]

and the neighbor's value is computed exactly and rounded once::

    h0 = a * (32 - fx) + b * fx
    h1 = d * (32 - fx) + e * fx
    v  = h0 * (32 - fy) + h1 * fy
    N  = (v + 512) >> 10

N is an integer from 0 to 255. For pixel x the taps lie in rows c - 4 to
c + 4 and stream indices x - 12 to x + 12, and for the pair (x, x + 1) in
x - 12 to x + 13. These are the rows and columns that a flag can depend on.

Difference and threshold
~~~~~~~~~~~~~~~~~~~~~~~~

For each neighbor the difference is ``|I[c][x] - N|``, from 0 to 255. The
pixel's value is the smallest of its four differences, and the pixel is a
defect when that value is strictly greater than the threshold T (8 bits).
With T = 255 no pixel is a defect, which is the value after reset.

Latency
~~~~~~~

The requirements bound the time from the last pixel that a flag depends on to
the flag. A flag's dependency set is read as every pixel that the offset
limits allow: rows c - 4 to c + 4 and stream indices x - 12 to x + 13 for the
pair (x, x + 1). The newest of these is always the live row's pair
(x + 12, x + 13), stream pair q = x/2 + 6, which for the last pairs of a line
is a trail pair. The latency of a flag pair is the number of cycles from the
cycle in which pair q is valid at the strip's ports to the cycle in which the
flag pair is valid at its outputs. It is exactly 11 for every flag:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - port register
     - 1
   * - window entry and selects
     - 1
   * - tap select
     - 1
   * - horizontal and vertical interpolation
     - 3
   * - difference, minimum, threshold
     - 4
   * - output register
     - 1
   * - total (limit 12)
     - 11

The offsets depend on no pixel, so the accumulators run two cycles ahead of
the window and reach the tap select as registered selects.


Records
-------

Runs
~~~~

The top turns each strip's flags into runs. A run is a maximal sequence of
defect pixels of one center line of one strip that are adjacent in reading
order. A run ends at the first pixel that is not a defect or at the end of
the line. Runs never join across strips.

Two runs can end in one flag pair only at the end of a line (own pixel 997 a
defect, 998 not, 999 a defect). The run still open at ``flag_eol`` is closed
in the cycle after, which is always blanking, so a strip closes at most one
run a cycle.

Record format
~~~~~~~~~~~~~

Each run gives one 64-bit record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - column
     - the run's first global column, its westmost pixel
   * - 21:12
     - length
     - number of pixels in the run, less one (0 to 999)
   * - 29:22
     - peak
     - largest ``flag_diff`` value in the run
   * - 31:30
     - strip
     - strip index k
   * - 55:32
     - line
     - the center line's number in its scan (24 bits, wraps)
   * - 63:56
     - scan
     - the scan's number (8 bits, wraps)

A scan's number counts the accepted scan starts since reset, and lines before
the first scan start belong to scan 0. A line's number counts accepted line
starts since the scan start (the scan start's line is 0) or since reset, and
a center line's number is its live line's number less 4. The first record of
a scan can therefore carry line 4 at the earliest.

Record queue
~~~~~~~~~~~~

Each strip has a record FIFO of four entries. A record that finds its strip's
FIFO full is dropped, and the drop counter advances. A round-robin merge
moves up to two records a cycle from the FIFOs into the queue, in FIFO order
within a strip, and the order between strips is free. The queue holds 512
records in two single-port SRAMs, even entries in one and odd entries in the
other. Records leave it in the order they entered. Queue writes take
priority over reads, since the camera cannot be stalled while the classifier
can.

Records leave on the AXI4-Stream interface, one record a transfer. Each
record is a packet of its own, so ``rec_tlast`` is high with every transfer.
``rec_tready`` acts in the cycle it is seen, so a transfer takes place in
every cycle in which ``rec_tvalid`` and ``rec_tready`` are both high.


Recipes
-------

Each strip has its own four vector components (its start values and
increments in its own reading order) and shares one threshold. For strips 1
and 3 the host gives dx start values and dy increments the opposite sign of
the global ones, since those strips read east to west.

The host writes the recipe registers on AXI4-Lite and then writes 1 to
``CTRL.COMMIT``. The commit then proceeds in the core domain:

1. When no earlier commit is in flight, all recipe registers and the
   threshold are copied into core registers in one cycle.
2. The copy is written to every strip's shadow registers over ``cfg_*``.
3. The next accepted line start carries ``tap_commit``. It reaches all four
   strips on the same cycle through tap staging of equal latency, and each
   strip copies its shadow registers to its active registers there.
4. ``CTRL.COMMIT`` reads 1 from the write until the strips have switched.

A line start whose ``tap_sol`` is sampled at the top's pins 16 or more cycles
after the commit write's data handshake carries the commit, unless an
earlier commit is still in flight. One sampled less than 8 cycles after never
does. A commit still waiting in the AXI domain when the core domain leaves
reset is timed as if its data handshake were at edge 2 after the core reset
pin is sampled high. A commit written while an earlier one is in flight
waits until the strips have switched to the earlier one, and is then
carried out as above. Writes to ``COMMIT`` while a commit waits in the AXI
domain merge with it. Recipe register writes after the copy change only the
AXI registers, as does an AXI reset.

The strips switch recipe only at a line start that carries ``tap_commit``.
The recipe of live line n is used for every flag computed while line n
streams in, which are those of center line n - 4.

Revision
--------

A host tells the layout it talks to by the read-only register ``REVISION``
at AXI4-Lite offset 0x018. Bits 7:0 hold the metal revision and bits 15:8 the
base-layer revision, and bits 31:16 read 0. Release 1.6 is base-layer
revision 3, and ECO 2 on it is metal revision 1, so the register reads
0x0000_0301. A read returns OKAY and that value from the first read after
either reset. A write returns OKAY and changes nothing. Offset 0x01C and
every other unmapped offset still answer SLVERR and read 0. The base layers
of release 1.6 and ECO 1 on them leave 0x018 unmapped. The next metal-only
fix raises bits 7:0, and a new base-layer release raises bits 15:8 and
clears bits 7:0. ECO 2 read 0x0000_0101 on release 1.4 (base-layer revision
1) and 0x0000_0201 on release 1.5 (base-layer revision 2).


Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 6.6667 ns (150 MHz)
     - 40 ns (25 MHz)
   * - ``axi_clk``
     - ``axi_clk``
     - 13.3333 ns (75 MHz)
     - 40 ns, in phase with ``clk``

``axi_clk`` is divided from the core clock outside the block, and every
rising edge of ``axi_clk`` comes with a rising edge of ``clk``. At the block's
ports an ``axi_clk`` edge may lag its ``clk`` edge by 0 to 0.3 ns, and never
lead it. The constraints carry this as an early and a late source latency of
``axi_clk`` (0 and 0.3 ns), so that both ends of the range are timed in both
directions, and the clock trees are balanced for the middle of the range.
Values pass between the two domains as ordinary synchronous paths.

Resets
~~~~~~

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
low-active and passes through one two-stage ``c2c_sync`` synchronizer in the
top, on its assertion as well as its release, so that every register of a
domain enters and leaves reset on a clock edge of that domain. No register
read by the other domain can then change between clock edges. The
synchronized core reset reaches the top's core logic and the four strips'
``rst_n`` ports after the same number of register stages, so the whole core
domain leaves reset on one cycle.

Each reset must be held low for at least 4 cycles of its own clock (4 cycles
of ``clk`` for ``rst_n``, 4 cycles of ``axi_clk`` for ``axi_rst_n``). Its
domain is in reset from at most 3 cycles of that clock after the pin is
sampled low until 3 cycles after it is sampled high. Counting the edge that
first samples the pin high as edge 0, the reset ends at edge 2: inputs
sampled from edge 3 on are taken, and outputs may change from edge 3.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - ``rst_n`` alone
     - line and scan counters, strips' recipes (threshold 255), flag and
       record pipelines, FIFOs, the record queue (its records are lost),
       counters of drops and discards, a commit in progress
     - AXI registers; a commit already in the AXI domain starts again after
       the reset (timed as in "Recipes")
   * - ``axi_rst_n`` alone
     - AXI registers (recipe registers 0, threshold 255), a commit not yet
       copied, an AXI transfer in progress
     - the strips' recipes, the flag and record paths, a copy already made
       (which completes)

While the core domain is in reset the top ignores the taps and
``rec_tvalid`` is low. While the AXI
domain is in reset ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A transfer may start in the
first cycle after a reset ends.

From release 1.2 the data outputs are reset too. ``rec_tdata`` is 0 from
the clock edge at which the core domain enters reset until the first record
after the reset is loaded, and ``s_axi_rdata`` is 0 from the edge at which
the AXI domain enters reset until the first read after it. Each register
takes the synchronized reset of its own domain, the same one as the valid
beside it, so a record or read data that a reset cuts off is lost with its
valid. Up to release 1.1 both outputs have no reset. They are unknown from
power-up until their first load and keep their last value through a reset,
which a receiver that reads data only with its valid never sees.

Modes
~~~~~

``func`` is the mission mode. In ``shift`` mode ``scan_en`` and ``test_mode``
are 1, both clock ports carry the 25 MHz shift clock, ``test_mode`` bypasses
the reset synchronizers, and every clock gate is forced on. The strip has 8
scan chains and the top 4 of its own, so the top's 36 chains are its own
chains 0 to 3 and chains 4 + 8k to 11 + 8k of strip k. A chain stays in one
clock domain, or has a lockup latch where it changes.

Clock gating
~~~~~~~~~~~~

The window advances only with a valid pair, and its clock is gated by that.
The tap select, interpolation and compare registers are gated off when no
flag pair is in flight, which is every blanking cycle once the last flag of
a line has left.


Throughput and line rate
------------------------

Each strip takes two pixels a cycle, so the four strips take eight. A line
occupies 512 cycles of a strip and needs 8 cycles of blanking at least, so
the shortest line period is 520 cycles (288 kHz) against the required
535.7 cycles (280 kHz).

``PIXELS_PER_CYCLE`` is the sizing parameter of ``c2c_strip``. The design is
built at 2, the planned value. A strip at 1 would take a pair at most every
other cycle (lines up to 140 kHz) and miss the throughput target; it is not
built.


Physical plan
-------------

Partition
~~~~~~~~~

Each strip keeps eight lines of 1,024 pixels in four single-port
``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros, two lines a macro and eight
pixels a 64-bit word, so a line is 128 words. Line n is written to slot
n mod 8, in place of line n - 8 as its words leave the window. Slot s is
words 128(s mod 2) to 128(s mod 2) + 127 of macro s/2. At two pixels a cycle
a stored row needs one word every four cycles, so in every four-cycle group
a macro reads one word for each of its two lines and may write one word of
the live line: 75% busy at most.

An SRAM gives read data 5.2 ns after its clock at the slow corner, so each
read word is captured by flops at the macro's pin edge with no logic in
between.

The macros form two back-to-back pairs. From north to south: a logic band,
SRAM 0 (MX, pins up), SRAM 1 (R0, pins down), the center band, SRAM 2 (MX),
SRAM 3 (R0), and a logic band. Each macro is 784.48 um by 118.78 um and
blocks Metal1 to Metal4, so the column beside the macros carries the traffic
between bands. The window and datapath sit in the center band.

The partition routes signals on Metal1 to Metal5 and has its grid on Metal5
and TopMetal1, with Metal5 straps crossing the SRAMs' Metal4 supply pins.

Top
~~~

The four strips stand in a row, strip 0 at the west. Strips 0 and 2 are
placed R0 and strips 1 and 3 MY, so channel 1|2 carries the lead links and
channels 0|1 and 2|3 the trail links, each between facing edges. Channels
are 30 um wide at most. The north band holds the clock entry and tap staging,
with the reversing buffers at each channel's head. The south band holds the
flag pipes, the recipe bus, the record builder and the queue SRAMs, which
stand at its east end, placed MX with their pins facing north, beside the
record pins. ``axi_regs`` sits at the west end of the south band. The top
routes signals on Metal1 to Metal5 and adds TopMetal2 for power. TopMetal2
lines wider than 5 um keep 5 um apart where they run side by side for over
50 um. The 3% static drop is shared as 1.5% in the partition and 1.5% in the
top.

Sizes and margins
~~~~~~~~~~~~~~~~~

The RTL is frozen at the sizes below. A later RTL change needs its reason
from a report, a review finding or a failing test, and is recorded in the
run records.

The trial synthesis of the strip gives 33,812 cells (4,224 registers) and
about 570,000 um2 of standard cells after placement, scan flops and repair
included. At the partition utilization of 62% (standard-cell area over the
core area outside the SRAMs and their halos) that needs about 922,000 um2
beside the four macros (373,000 um2). The outline that results, on the
cell-site and row grid, is 1,203.84 um by 1,156.68 um (1.39 mm2). Release
1.6's row window, which holds each pixel in place (strip microarchitecture,
"Window and offsets"), has 4,385 registers and measures 63.96% after
placement (591,654 um2, strip run 40), over the bound; the miss stands
open with its causes (run record "Power 2"), and the finished layout
measures 67.3%. The placed partition of releases 1.4 and 1.5 measured
61.94% with its 192 spare cells (572,931 um2, strip runs 31 and 32), and
its finished layout 64.8% of the same area, with the clock tree and hold
buffers (release 1.4: 64.5%); release 1.3 measured 61.7%
without spares, and releases 1.1 and 1.2 64.7% after placement, because
every tied pin had a tie cell of its own (floorplan guides, "Tie cells" and
"Spare cells"). The four
macros and their halos take 475 um of its height, and the column beside
them is 399 um wide.

The die follows from the partition. Four partitions stand in a row with a
28.32 um channel between each pair and a margin of the same width at the
west and east edges, so that a partition and its channel span 17 TopMetal1
strap pitches of 72.48 um. That gives a width of 4,956.96 um. At 3.5:1 the
height is 1,416 um, which the row grid makes 1,417.50 um (3.497:1, 7.03
mm2). The partitions take 1,156.68 um of it, the north band 52.92 um
(clock entry and tap staging), and the south band 207.90 um, which holds
the queue SRAMs (118.78 um tall) with room for their capture flops and the
record path.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - partition outline
     - 1,203.84 x 1,156.68 um, 1.39 mm2
   * - die
     - 4,956.96 x 1,417.50 um, 7.03 mm2
   * - channels and side margins
     - 28.32 um
   * - north band
     - 52.92 um
   * - south band
     - 207.90 um

Every signal edge at both levels is held to 1.2 ns at every corner. The
kit's cell tables are characterized at input edges of 0.019, 0.097, 0.174,
0.329, 0.641, 1.263 and 2.507 ns, so beyond 1.263 ns a delay is drawn
from one straight line across a step of 1.24 ns; the cells' own limit of
2.5 ns would let delays be taken from there. 1.2 ns keeps every lookup
within the finer steps, 0.06 ns short of the last of them. The SRAMs'
input tables end at 0.595 ns (slow) and 0.380 ns (fast), and their own
limits, which the sign-off reads from their views, hold those pins
tighter. The partition's stated input conditions (below) give edges of
0.26 to 1.02 ns at its pins, within the limit; the tap group's first
driver, ``sg13g2_buf_1`` into 210 fF, would give 1.32 ns and was replaced.
Both levels' constraints set the limit, so that the flow, sign-off and the
hand-off constraints hold the same figure.

Power is judged at the typical corner on the ``workload`` test of each
level's bench at 150 MHz, from activity without cell delays. The goals
are 71.0 mW for the partition, 10.0 mW of it in the clock tree, and
315.0 mW for the block with each partition counted at its own run's
power. Release 1.6 draws 58.16 mW in the partition, 5.79 mW of it in the
clock tree, and 260.5 mW in the block, within the goals (run record
"Power 2"). Release 1.5 drew 76.22, 10.53 and 333.2 mW, and release 1.4
79.14, 13.36 and 345.2 mW.

Port conditions at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block sits between the sensor receiver to the north and the classifier
to the south, with the control hub across the die to the west. The chip
places a driver at each input and a first input at each output, and the
wire between them and the block's pin counts against the block. Wires are
taken at 0.18 fF/um, the kit's figure for Metal2 to Metal4, and a receiving
buffer input at 5 fF. The constraints of the top time each input with the
weakest driver allowed below and its wire as the load of that driver, and
each output with its wire and first input.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - chip side
     - driver
     - wire
     - load at the pin
   * - sensor receiver clock
     - ``clk``
     - clock buffer at most 200 um from the pin
     - ``sg13g2_buf_8``
     - 40 fF
     - 40 fF
   * - sensor receiver taps
     - ``tap_*``
     - register output buffer at most 200 um from the pin
     - ``sg13g2_buf_4``
     - 40 fF
     - 40 fF
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - reset buffer at most 400 um from the pin
     - ``sg13g2_buf_4``
     - 75 fF
     - 75 fF
   * - classifier
     - ``rec_tready``
     - register output buffer at most 200 um from the pin
     - ``sg13g2_buf_4``
     - 40 fF
     - 40 fF
   * - classifier
     - ``rec_tdata``, ``rec_tvalid``, ``rec_tlast``
     - first input at most 200 um from the pin
     -
     - 40 fF
     - 45 fF
   * - control hub clock
     - ``axi_clk``
     - clock buffer at most 400 um from the pin
     - ``sg13g2_buf_8``
     - 75 fF
     - 75 fF
   * - control hub
     - ``s_axi_*`` inputs
     - last repeater of the chip's route at most 400 um from the pin
     - ``sg13g2_buf_4``
     - 75 fF
     - 75 fF
   * - control hub
     - ``s_axi_*`` outputs
     - first repeater at most 400 um from the pin
     -
     - 75 fF
     - 80 fF
   * - test access
     - ``scan_en``, ``test_mode``, ``scan_in``
     - buffer at most 500 um from the pin
     - ``sg13g2_buf_2``
     - 90 fF
     - 90 fF
   * - test access
     - ``scan_out``
     - first input at most 500 um from the pin
     -
     - 90 fF
     - 95 fF

A driver may be stronger and a wire shorter than the table gives. The
AXI4-Lite budget of 7.3 ns each way covers the chip's repeated route across
the die up to the repeater nearest the pin.

Partition port conditions
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's drivers and loads come from the routed top. For each port
group, the driver that makes the slowest edge at the partition's pin (the
weakest driver against the heaviest net it drives) and the heaviest net on
each output were taken over all four instances at the slow corner on
max-RC wires, and a tenth was added to each load for later builds of the
top. A register's output stage drives as a buffer of the same size, so the
top's ``sg13g2_sdfrbpq_1`` outputs count as ``sg13g2_buf_1``. One
constraint set serves all four instances. A load is the net outside the
partition's own pin, whose capacitance the partition's sign-off counts
already.

The top keeps these conditions by design: a buffer stands beside each
partition pin, on a net that no repair changes, so that an input sees at
least the stated driver and an output drives only that buffer's input.
Two groups were stated again. The tap driver is ``sg13g2_buf_2``, since
``sg13g2_buf_1`` into 210 fF would give 1.32 ns at the slow corner, over
the edge limit. The trail pins face the channels below the link
registers, where the top has no rows, so their buffers stand at the
channel heads and drive the channel wire; that group was derived once more
from the routed top (top run 20, 169.7 fF with a tenth added) and frozen.
Every other group was kept, and the top was changed to meet it.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - driver
     - load
     - source
   * - tap
     - ``tap_*``
     - ``sg13g2_buf_2``
     - 210 fF
     - routed top of commit 76b3659; driver raised for the edge limit
   * - lead
     - ``lead_*``, ``edge_lead``
     - ``sg13g2_buf_2``
     - 315 fF
     - routed top of commit 76b3659
   * - trail
     - ``trail_*``
     - ``sg13g2_buf_2``
     - 190 fF
     - routed top run 20
   * - recipe
     - ``cfg_*``
     - ``sg13g2_buf_2``
     - 315 fF
     - routed top of commit 76b3659
   * - reset
     - ``rst_n``
     - ``sg13g2_buf_2``
     - 265 fF
     - routed top of commit 76b3659
   * - scan in
     - ``scan_in``
     - ``sg13g2_buf_2``
     - 285 fF
     - routed top of commit 76b3659
   * - scan enable
     - ``scan_en``
     - ``sg13g2_buf_1``
     - 125 fF
     - routed top of commit 76b3659
   * - test mode
     - ``test_mode``
     - ``sg13g2_buf_4``
     - 460 fF
     - routed top of commit 76b3659
   * - clock
     - ``clk``
     - ``sg13g2_buf_8``
     - 115 fF
     - routed top of commit 76b3659
   * - flags
     - ``flag_*``
     -
     - 140 fF
     - routed top of commit 76b3659
   * - status
     - ``stat_*``
     -
     - 30 fF
     - routed top of commit 76b3659
   * - scan out
     - ``scan_out``
     -
     - 165 fF
     - routed top of commit 76b3659

``make port-conditions`` checks the finished top against these figures on
sign-off's parasitics: for each group the worst pin's load, its driving
cell's edge into the stated load against the stated driver's, and the edge
at the pin (run record "Port conditions", section "Release 1.1"). It runs
in ``make signoff``. The partition's input budgets count to its pin, so
the driver's own delay in the partition's constraints comes on top of the
budget and leaves the partition that much in hand.

Static drop by level
~~~~~~~~~~~~~~~~~~~~

The drops of the two levels add on each rail, so the 3% of the
requirements is shared as 1.5% in the partition and 1.5% in the top. Each
level's worst static drop comes from its sign-off run on the layouts of
release 1.6 (strip run 40; top run 41, whose drop ECO 1 and ECO 2 leave as
it is), run on a clean build of the release commit (run record "Release
1.6", "Flat timing and static drop").
The partition is fed over its TopMetal1 pins, and the top
over its TopMetal2 straps at both ends, with each partition drawing the
power of its own run.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
   * - ``c2c_strip``
     - 0.103% (1.23 mV)
     - 0.120% (1.44 mV)
     - 1.5%
   * - ``pienzara_c2c``
     - 0.573% (6.88 mV)
     - 0.594% (7.13 mV)
     - 1.5%
   * - sum
     - 0.676%
     - 0.714%
     - 3%

