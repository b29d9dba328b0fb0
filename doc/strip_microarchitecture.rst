Strip microarchitecture
=======================

The partition ``c2c_strip`` takes one stream of pixel pairs, keeps the eight
previous lines of its strip in four SRAMs, and sends one flag pair for every
own pair of the live line. It is written by hand for 150 MHz at the slow
corner of IHP SG13G2 and built with two pixels a cycle. The behaviour at its
ports is given in the Pienzara-C2C specification and the Pienzara-C2C
interface, and this page describes how the partition produces it.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - function
   * - ``strip_input``
     - ``u_input``
     - port registers, stream merge, pair numbering, line start acceptance,
       inspection count
   * - ``strip_regs``
     - ``u_regs``
     - configuration port register, shadow and active recipe registers
   * - ``line_store``
     - ``u_line_store``
     - SRAMs ``u_sram0`` to ``u_sram3``, read prefetch, capture registers,
       serializers, live word register and write
   * - ``row_window``
     - ``u_window``
     - nine rows of 13 pair columns, written in place, and the center
       row's line
   * - ``offset_accum``
     - ``u_offsets``
     - write pointer ``head``, offset accumulators, rounding and clamping,
       rotated selects, clamp status
   * - ``tap_select``
     - ``u_taps``
     - the taps of the eight neighbors (two pixels, four neighbors each)
   * - ``bilinear``
     - ``u_bilinear``
     - interpolation of each neighbor
   * - ``compare``
     - ``u_compare``
     - differences, minimum and threshold

Pipeline
--------

A pair that is valid at the ports in cycle T gives the flag pair 12 pairs
older at the outputs in cycle T + 11. The table gives the registers that a
flag pair passes through. The total and the split match the latency table of the Pienzara-C2C
specification (Latency). The taps are chosen in one cycle and the
comparison takes four, because an intermediate tap register would cost
about 400 registers while the comparison stages are narrow.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - contents
   * - T + 1
     - port registers
     - the pair, its valid and the line start bits
   * - T + 2
     - window, selects
     - the pair in the window, the selects of the flag pair
   * - T + 3
     - taps
     - even and odd column of the upper and lower row for each neighbor,
       column and row weights, center pixels
   * - T + 4
     - interpolation 1
     - upper row value ``h0`` and step ``h1 - h0``
   * - T + 5
     - interpolation 2
     - ``v``, bits 17 to 9
   * - T + 6
     - interpolation 3
     - ``N``
   * - T + 7
     - compare 1
     - ``|I[c][x] - N|`` for each neighbor
   * - T + 8
     - compare 2
     - smaller difference of each vector's two neighbors
   * - T + 9
     - compare 3
     - smallest difference of each pixel
   * - T + 10
     - compare 4
     - ``flag_hit`` and ``flag_diff``, forced to 0 where required
   * - T + 11
     - output registers
     - ``flag_*`` ports

Valid, first-six and last bits travel beside the data in reset registers,
and the output registers hold 0 on ``flag_hit`` and ``flag_diff`` whenever
``flag_valid`` is low.

Stream and lines
----------------

Each input port has its own register, and the merge behind them makes one
pair stream. Pairs are numbered from the first lead pair of a line, so that
lead pair 0 is index 0 and the last trail pair is index 511. The phase of a
pair is its index modulo 4, and its word is the index divided by 4.

A spacing counter counts cycles from the last accepted line start and stops
at 520. It starts at 520 after reset, so the first line start is accepted.
The line start acceptance has to act on the lead pairs, which arrive six
cycles ahead of ``tap_sol``. The first lead pair therefore opens the line
when the counter reads 514 or more, and advances the slot number n mod 8.
The line start then settles it. An accepted line start applies
``tap_commit`` and decides inspection, and a refused one closes the line,
clears the inspection count and raises ``stat_overrun`` for one cycle. The
pulse appears two cycles after ``tap_sol`` at the ports. A refused line
writes no SRAM word and gives no flag.

The inspection count saturates at 8. A line start with ``tap_sof`` sets it
to 1, and the live line is inspected when the count stood at 8 before its
accepted line start that carries no ``tap_sof``.

Line store
----------

Slot s is words 128(s mod 2) to 128(s mod 2) + 127 of SRAM s/2, and line n
is written to slot n mod 8. Every SRAM operation takes place in a cycle with
a valid pair, driven from the port registers.

.. list-table::
   :header-rows: 1

   * - phase
     - every SRAM
     - SRAM (n mod 8)/2
   * - 0
     - reads word w + 1 of its first slot
     -
   * - 1
     - reads word w + 1 of its second slot
     -
   * - 2
     -
     -
   * - 3
     -
     - writes word w of the live line into slot n mod 8

The read of word w + 1 wraps to word 0 in the last group of a line, so the
first words of the next line are fetched before its blanking. The live word
is the current pair and the three earlier pairs of its group. A 48-bit
register takes those one 16-bit part a cycle, the pair of phase p into part
p, each part behind its own clock gate. Pair indices only count up by one or
restart at 0, so the pairs of phases 0 to 2 are always the three valid pairs
just before a phase 3 pair.
Slot n mod 8 holds line n - 8, whose word w was read one group before it is
overwritten.

Read data is captured by registers whose D inputs are the SRAM outputs, with
no logic between. The first slot of an SRAM is captured in the cycle after
its read. Its last two pairs are still needed then, so they are moved into a
32-bit register at the same edge. The second slot is captured at phase 3,
just before its first pair is needed, which works because an SRAM output
holds until the next read. A four-way choice by phase then gives each slot
one pair a cycle.

Window and offsets
------------------

The window keeps 26 pixels of each slot and of the live row, which are
stream indices x - 12 to x + 13 of the flag pair's first pixel x. Its rows
are ordered by slot rather than by distance from the center line, so the
rotation row r = slot (n + r) mod 8 is applied to the row selects and costs
no multiplexer.

Each row holds 13 pair columns of 16 bits, and a pixel stays in the
register it was written to until it is overwritten 13 pairs later. The
pointer ``head`` (0 to 12) names the pair column that the next valid pair is
written to, in all nine rows at once. It advances by one, modulo 13, with
each valid pair, ``rst_n`` clears it, and it is clocked behind the
valid-pair gate of the accumulators. The 144 registers of a pair column (16
bits in each of the nine rows) sit behind one clock gate that is enabled by
a valid pair while ``head`` equals the column's number. A window register's
D input is its row's entering bit, with no multiplexer, so that a valid pair
clocks 144 of the 1,872 window registers instead of all of them.

Logical pair j, which holds window columns 2j and 2j + 1 (stream indices x -
12 + 2j and x - 11 + 2j), is in pair column (head + j) mod 13, with
``head`` as it stands while the taps are read. The even pixel of a pair is
its bits 7 to 0 and the odd pixel its bits 15 to 8. After a reset, the
mapping starts again at column 0. The first flag pair of a line is its pair
12, so all 13 columns have been written since the line's first pair, and
since the reset, when a flag pair's taps are read.

The four accumulators hold the raw offsets of the first pixel of the pair two
cycles ahead of the window. They are loaded with ``S * 1024`` at pair 10 and
advance by ``2 * D`` with every pair. The next register rounds and clamps
both pixels of the pair, and the one after forms the selects. The selects
carry the window's rotation: they are rotated by the value that ``head``
takes at the edge at which they are registered, which is ``head`` + 1 modulo
13, because the selects and ``head`` change only with a valid pair. The
rotation is a 4-bit add and a compare with 13 behind the select's own
arithmetic, and it fits the select stage.

Each neighbor needs columns p and p + 1 of two adjacent rows, where p is the
window column of its integer offset. One of the two columns is even and the
other odd, so the tap select picks column 2e out of 13 even columns and
column 2o + 1 out of 13 odd ones, with e = (p + 1)/2 and o = p/2 rounded
down. The even column 2e is the even pixel of pair column (e + head) mod 13
and the odd column 2o + 1 the odd pixel of pair column (o + head) mod 13.
Which of the two comes first changes only the column weight. With E
and O the even and odd pixel, ``h0 = 32 E + (O - E) w``, where w is the
fraction when p is even and 32 less the fraction when p is odd. The
fractions of the neighbors at -v are those of -r, formed from the fractions
of +v in the tap select.

The center pixels are window columns 12 and 13, logical pair 6 of the
center row, slot (n + 4) mod 8. A line of seven pair registers takes the
center row's entering pair with every valid pair, so that its oldest stage
holds logical pair 6 while the taps are read, and the tap stage registers
that stage. The center row's slot changes only at a line's first lead
pair, and the first flag pair is the line's pair 12, so the line holds
pairs of the live line's center row alone when a flag pair's center is
read. A select of pair column (6 + head) mod 13 out of the center row
would be a ninth load on each of 1,664 window bits, and it came out about
9,000 um2 larger after placement than the line's 112 registers (run record
"Power 2").

Clock gates
-----------

Every gate is a ``c2c_clock_gate`` with ``scan_en`` on its test enable, so all
gates are on during shift.

.. list-table::
   :header-rows: 1

   * - gates
     - enable
     - registers
   * - 13 in ``u_window``
     - valid pair while ``head`` equals the column
     - one pair column of all nine rows each (144 registers)
   * - 1 in ``u_window``
     - valid pair
     - the center row's line
   * - 1 in ``u_offsets``
     - valid pair
     - ``head``, accumulators, rounded offsets, selects
   * - 8 in ``u_line_store``
     - cycle after a phase 0 read, phase 3
     - capture registers of the first and second slots
   * - 3 in ``u_line_store``
     - valid pair of phase 0, 1 or 2
     - one 16-bit part of the live word register each
   * - 1 in ``c2c_strip``
     - a flag pair in the taps or in compare 1 to 3
     - taps, interpolation and compare registers
   * - 6 in ``u_regs``
     - configuration write to the address, line start with ``tap_commit``
     - shadow registers, active registers

Recipe registers
----------------

``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are registered before they write
a shadow register. A line start with ``tap_commit`` copies the shadow
registers to the active ones at the edge that also takes a write from the
same cycle into a shadow register, so that write waits for the next commit.

.. list-table::
   :header-rows: 1

   * - address
     - shadow register
     - reset
   * - 0 to 3
     - ``{INC, START}`` of dx1, dy1, dx2 and dy2
     - 0
   * - 4
     - threshold, bits 7 to 0
     - 255

The active registers reset to the same values.

Resets and test
---------------

``rst_n`` clears the control registers and ``head`` asynchronously. The window, the center row's line, the live word register, the
capture registers, the accumulators and the datapath registers have no
reset. Their contents reach a flag only on inspected lines, whose rows were
all written since the reset, and on other lines the flags are forced to 0.

``scan_out`` is tied to 0 and ``scan_in`` is not read, because the layout
flow stitches the chains. ``test_mode`` is not read in the partition, which
has no reset synchronizer.

A value of ``PIXELS_PER_CYCLE`` other than 2 stops elaboration with a
missing module, ``c2c_strip_builds_two_pixels_per_cycle_only``.
