Pienzara-C2C netlist checks
===========================

This guide describes the project's own checks on the netlists of the layout.
Sign-off already runs both testbenches on the routed netlists. The checks
here cover what it does not: that every scan chain shifts, that no control
output is unknown after reset, and the strip's flag latency as a figure.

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
each instance. The run reads ``REVISION`` at 0x018 (0x0000_0201 with OKAY),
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
