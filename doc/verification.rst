Pienzara-C2C netlist checks
===========================

This guide describes the project's own checks on the netlists of the layout.
Sign-off already runs both testbenches on the routed netlists. The checks
here cover what it does not: that every scan chain shifts, that no control
output is unknown after reset, and the strip's flag latency as a figure.
The last section describes a check of the strip's RTL, its comparison with
release 1.5.

Each check runs in the simulator in four states, on the kit's cell models
with their timing turned off and the SRAM model in its functional form. The
runs are short, a few seconds each.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make scan-sim``
     - traces every chain of both levels and shifts a pattern through it
   * - ``make reset-x-sim``
     - resets both levels from an unknown start and watches the control
       outputs
   * - ``make netlist-latency``
     - runs the strip testbench's workload on the strip netlist
   * - ``make netsim-bad``
     - runs each check on a faulty copy of the strip netlist, and passes only
       when every check fails there for the expected reason

Each level's netlist comes from its finish stage by default. To take another
stage, for instance a routed top that has not been finished yet, set
``NETSIM_STAGE_pienzara_c2c=route``. The netlist is then written from that
stage's database. ``NETSIM_LEVELS=c2c_strip`` limits ``scan-sim`` and
``reset-x-sim`` to the strip. The targets never start a layout stage. If a
netlist is missing, the check fails and names the file.

Results, logs and the netlists as simulated go to ``build/netsim``. Each
level's ``source.txt`` there records the file that the netlist came from, its
time and a hash. Record the results of a run in the run records.

The top's netlist holds the four strips as cells. The checks load the strip's
netlist for them, so a top run simulates the whole chip down to the cells.

Scan shift
----------

The chain tracer reads the netlist and follows each ``scan_out`` bit back
through buffers, inverters and lockup latches, from each scan flop's scan
input to the one before, until it reaches a ``scan_in`` bit. Inside a strip
instance it follows the strip's own chain. The tracer fails when a chain
starts at the wrong ``scan_in`` bit, passes through any other cell, or leaves
a scan flop out. It also fails when a level's own chain lengths differ from
what scan stitching reported at placement, or when the top's chains 4 to 35
do not pass through strip 0 to 3 in order, as the Pienzara-C2C specification
lays down in section Modes.

The shift run then puts the level in shift mode, with ``scan_en`` and
``test_mode`` high and both clock ports on the 25 MHz shift clock. It shifts
the longest chain's length plus 96 cycles into every chain at once. The
pattern starts with alternating bits, a walking one and a walking zero, and
goes on pseudo-random. Since the flops start unknown, the first known bit at
``scan_out`` must appear after exactly the traced length, and every later
bit must be the one that went in that many cycles before.

Outputs after reset
-------------------

The reset run starts with every flop unknown, resets the level and then
drives traffic, so that the control outputs are exercised after reset.

.. list-table::
   :header-rows: 1

   * - level
     - traffic after reset
     - outputs that must never be unknown
   * - strip
     - three lines
     - ``flag_valid``, ``flag_eol``, ``stat_clamp``, ``stat_overrun``, and
       ``flag_hit`` and ``flag_diff`` whenever ``flag_valid`` is high
   * - top
     - a recipe, a commit, AXI writes and reads, and twelve lines, of which
       the last four give records
     - ``rec_tvalid``, ``rec_tlast``, every AXI ready and valid output,
       ``s_axi_bresp`` and ``s_axi_rresp``

The outputs are watched from two cycles after ``rst_n`` falls in the strip,
and from eight cycles of ``clk`` after both resets fall in the top, which
covers the synchronizers (section Resets of the specification). The run also
fails if no control output was unknown before reset, since it would then not
have started unknown, or if the traffic produced no flags or no records.

The top's ``scans`` run
-----------------------

``make netsim-scans`` runs the top testbench's ``scans`` run, as ECO 1 patches
the bench, on the released top's netlist (after ECO 1) with the strip's
netlist in each instance. The run checks every output for unknown values in
every cycle after reset, and ``rec_tdata`` and ``s_axi_rdata`` for 0 until
the first record and read after each reset. ``make netsim-scans-bad`` runs the
same on release 1.1's top, whose data registers have no reset, and must fail
on an unknown output.

The top's ``registers`` run with ``REVISION``
---------------------------------------------

``make netsim-revision`` runs the top testbench's ``registers`` run, as ECO 2
patches the bench, on the released top's netlist with the strip's netlist in
each instance. The run reads ``REVISION`` at 0x018 (0x0000_0301 with OKAY),
writes it (OKAY, no change anywhere), reads 0x01C and other unmapped
offsets (SLVERR and 0), and reads ``REVISION`` first after an AXI reset and
after a core reset. It passes only on ECO 2's top.
``make netsim-revision-bad`` runs the same on ECO 1's routed netlist
(``build/pienzara_c2c_eco1/finish/final.v``), where 0x018 is unmapped, and
must fail on the ``REVISION`` error.

Flag latency
------------

``make netlist-latency`` runs the strip testbench's workload with the strip
netlist in place of the RTL. The bench compares every flag pair with the
reference model and fails on any latency other than 11 cycles. The target
also reads the bench's latency figure and fails unless it is 11.

Failing cases
-------------

.. list-table::
   :header-rows: 1

   * - fault in the strip netlist
     - check that must fail
   * - one flop taken out of chain 2
     - the chain tracer, on a chain of 527 against 528 stitched
   * - the scan enable of one flop in chain 2 tied low
     - the shift run, on a wrong bit from chain 2 (the tracer passes it)
   * - the ``flag_valid`` register without reset, holding its value
     - the reset run, on an unknown ``flag_valid``
   * - one more register on every flag output
     - the workload, on a latency of 12

What is not checked
-------------------

* Timing. The cell models run without delays, so the runs show neither
  setup nor hold, nor what the lockup latch buys between the clock domains.
  Sign-off's timing covers shift mode.
* Capture. Only shift is run, so the capture cycle, a reset through the
  bypass of ``test_mode`` and fault coverage are not checked.
* Data outputs of the top after reset in the reset run. The ``scans`` run
  above checks them on the released top.
* Each reset alone. Both resets of the top are asserted together.
* The top's flag latency and its own testbench runs, which sign-off runs on
  the netlist.
* A stitching report newer than the netlist. The tracer compares with the
  placement log as it stands, so run the checks on a level whose later stages
  were built from that placement.

Comparison with the released strip
----------------------------------

The comparison runs the working strip RTL beside the strip of release 1.5
(commit 37012d0) on the same stimulus and fails on any difference. It guards
changes inside the row window, the selects and the line store that must keep
the partition's ports, the taps and the SRAM writes cycle for cycle.

The released RTL is kept as a copy in ``tests/window_compare/released``,
written by ``scripts/released_rtl.sh`` from ``rtl/strip`` and ``rtl/common``
of that commit. Every module name and instantiation there carries the prefix
``released_``, so that both strips elaborate in one bench
(``tests/window_compare/window_compare_tb.sv``). The copy is committed, so the
comparison also runs in a checkout whose history is shallow. Where the history
holds commit 37012d0, the targets first generate the copy again and fail if it
differs from the committed one. Otherwise they print that this check was not
run. Never edit the copy by hand.

.. list-table::
   :header-rows: 1

   * - signals
     - compared in
     - rule
   * - ``flag_valid``, ``flag_hit``, ``flag_diff``, ``flag_eol``,
       ``stat_clamp``, ``stat_overrun``, ``scan_out``
     - every cycle
     - equal in all four states
   * - ``taps``, ``along_weight``, ``across_weight`` and ``center`` of
       ``u_taps``
     - every cycle in which the taps register holds a flag pair, which is
       when ``stage_valid[1]`` of the released strip is high
     - each field equal where the released field has no unknown bit
   * - ``write`` of ``u_sram0`` to ``u_sram3`` in ``u_line_store``, and their
       ``addr`` and ``wdata`` while ``write`` is high
     - every cycle
     - equal in all four states

Each seed gives eight segments of 14 to 18 lines, and each segment starts
after a reset. A line is 512 pairs on the three pair ports with ``tap_sol`` on
pair 6. After the lead pairs, one pair in 24 comes after a gap of one to three
invalid cycles. The lead pairs stay consecutive, since a gap there restarts
the pair count. Blanking between lines is 1 to 40 cycles and now and then 100
to 600, and the first lead pair of a line comes at least 514 cycles after the
last accepted line start. The first line of a segment carries ``tap_sof``
three times in four, and a later line once in 16. The first segment and about
half of the others hold one line that starts 513 to 519 cycles after the last
accepted one and is refused. That line and the one before it have no gaps, so
that its line start is early. Every segment but the last ends with one more
line, cut by a reset at a random pair. ``rst_n`` falls between 1/16 and 14/16
of a period after a falling edge of ``clk``, away from both edges, stays low
for two to six cycles and rises at a falling edge. Half of the cut lines that
are past their lead pairs go on after the reset, without a line start.

Recipes are written through ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at
random cycles, mostly in the blanking, and the first line of every segment and
one line in three carry ``tap_commit``. A start value or an increment takes
the full 16-bit range once in eight, which clamps in most cases. Otherwise the
start value stays within three quarters of the offset limit and the increment
within 2,048 (512 for dy1 and dy2) of 0. The threshold is below 64 three times
in four. Some writes go to the unused addresses 5 to 15. ``edge_lead`` is
drawn once for each seed (with zero lead pairs when high), and ``scan_en`` and
``test_mode`` stay at 0.

A run fails on the first mismatch (it stops after 20), on its watchdog of
200,000 cycles, and also when it compared too little: fewer than 1,000 flag
pairs or taps cycles, fewer than 100 SRAM writes, no flag with a hit, no
cycle of ``stat_clamp``, no overrun pulse or no reset inside a line. It ends
with a line of counts and ``WINDOW COMPARE PASS`` or ``WINDOW COMPARE FAIL``.

Running the comparison
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make window-compare``
     - the bench on the working RTL for every seed of ``COMPARE_SEEDS``
       (1, 2 and 3), and passes only when every run exits 0 and prints
       ``WINDOW COMPARE PASS``
   * - ``make window-compare-bad``
     - the bench for the first seed on a copy of the working RTL in
       ``build/window_compare/bad``, in which the sed expression
       ``WINDOW_BAD_SED`` has changed ``WINDOW_BAD_FILE``, and passes only
       when the bench runs to its report and fails on a mismatch

The bad case defaults to ``s/, head_next)/, head)/`` on
``rtl/strip/offset_accum.sv``, which rotates the selects by the window's
pointer one column off. On release 1.6's RTL the bench fails on it with 20
mismatches, as it must. The target fails when the expression changes
nothing, so that a bad case that no longer applies is never taken as seen
to fail. Give another case on the command line, for example::

    make window-compare-bad "WINDOW_BAD_SED=s/5'sd12 + 5'(p)/5'sd13 + 5'(p)/"

Logs go to ``build/window_compare``, and a seed takes about a second. The
bench takes the seed as ``+seed=N`` and the number of segments as
``+segments=N`` (8 by default). With one segment a run has no reset inside a
line and fails as too little compared.

On the RTL of commit 93a96a5, which equals the released RTL, and on release
1.6's RTL, with the row window held in place, the three seeds pass with the
same counts and no mismatch:

.. list-table::
   :header-rows: 1

   * - seed
     - cycles
     - flag pairs
     - with a hit
     - taps cycles
     - SRAM writes
   * - 1
     - 79,141
     - 61,813
     - 7,760
     - 61,865
     - 15,858
   * - 2
     - 79,864
     - 62,418
     - 2,852
     - 62,466
     - 16,006
   * - 3
     - 77,048
     - 59,371
     - 5,868
     - 59,419
     - 15,222

The column shift ``s/5'sd12 + 5'(p)/5'sd13 + 5'(p)/`` on
``rtl/strip/offset_accum.sv`` fails at cycle 436, on ``along_weight`` in
the first taps cycles of the first line.

What the comparison leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Scan shift. ``scan_en`` and ``test_mode`` stay at 0, so the clock gates'
  test enables, the chains and capture are not exercised. ``scan_out`` is
  compared only in function, where it is 0.
* Taps fields whose released value holds an unknown bit. These come from
  window columns and SRAM words not yet written after power-up, about 2% of
  the fields. The run counts them.
* The taps register in cycles without a flag pair in it, the SRAM reads and
  the registers inside the window and the selects, whose names change.
* Streams outside the port protocol, such as a line start during a line, a
  gap among the lead pairs or two valid inputs at once. The gaps after the
  lead pairs also go beyond the protocol, which sends a line's 512 pairs on
  consecutive cycles, but the strip advances with each valid pair and takes
  them.
