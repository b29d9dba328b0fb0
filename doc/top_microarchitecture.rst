Top-level microarchitecture
===========================

The top level ``pienzara_c2c`` feeds four copies of the hardened partition
``c2c_strip`` and turns their flags into records. It holds the tap staging
and the overlap buffers in the north band, and the flag pipes, the record
builder, the record queue and the register block in the south band. Every
module is written by hand for 150 MHz at the slow corner of IHP SG13G2. The
behaviour at the ports is given in the Pienzara-C2C specification and the
Pienzara-C2C interface, and this page describes how the top produces it.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - clock
     - place
     - function
   * - ``tap_stage``
     - ``u_tap_stage``
     - ``clk``
     - north band
     - input registers, line start acceptance, 13-cycle tap delay to the
       strips
   * - ``overlap_retime``
     - ``u_overlap01``, ``u_overlap12``, ``u_overlap23``
     - ``clk``
     - head of each channel
     - reversing buffers for the lead and trail links
   * - ``c2c_strip``
     - ``u_strip0`` to ``u_strip3``
     - ``clk``
     - west to east
     - the hardened partition
   * - ``flag_pipe``
     - ``u_flag_pipe0`` to ``u_flag_pipe3``
     - ``clk``
     - south band
     - 3, 2, 1 and 1 register stages from strips 0 to 3
   * - ``record_builder``
     - ``u_record_builder``
     - ``clk``
     - south band, toward the east end
     - runs, line and scan numbers, record FIFOs, round-robin merge
   * - ``record_queue``
     - ``u_record_queue``
     - ``clk``
     - east end of the south band
     - 512-record queue in two SRAMs, stream output
   * - ``recipe_bus``
     - ``u_recipe_bus``
     - ``clk``
     - south band
     - commit copy and shadow writes, sticky status bits and counters
   * - ``axi_regs``
     - ``u_axi_regs``
     - ``axi_clk``
     - west end of the south band
     - AXI4-Lite slave and the AXI registers

Tap path
--------

The taps are registered at the north pins (``tap_data``, ``tap_valid``,
``tap_sol`` and ``tap_sof``). The line start acceptance works on these input
registers. A spacing counter runs from the last accepted line start and stops
at 520, and it starts at 520 after reset, so the first line start after a
reset is always accepted. A line start that finds the counter below 520 is
refused with its whole line. Its pairs never enter the delay line, the
``DISCARDS`` counter advances, and a ``tap_sof`` that it carried is held and
given to the next accepted line start. An armed commit stays armed, so it
also passes to the next accepted line start. A pair counter closes the
accepted line after its 500th pair.

From the input registers each tap passes through 13 register stages to its
strip. Stages 1 to 10 share one set of control bits (valid, line start, scan
start, commit), and stages 11 to 13 carry a copy of the control bits for each
strip. The last stages are meant for placement along the route to the strip,
about one stage every millimetre from the middle of the north edge. The
nearer strips have the same number of stages, so all four strips see a line
on the same cycles. The data stages of each tap are clocked through a clock
gate that opens while a pair is anywhere in the delay line.

The table gives the cycles at the strip ports, counted from the edge that
samples ``tap_sol`` at the top's pins.

.. list-table::
   :header-rows: 1

   * - stream pairs
     - port
     - cycles after the sample
   * - lead pairs 0 to 5
     - ``lead_data``, ``lead_valid``
     - 7 to 12
   * - own pairs 0 to 499
     - ``tap_data``, ``tap_valid`` (``tap_sol``, ``tap_sof``, ``tap_commit``
       with pair 0)
     - 13 to 512
   * - trail pairs 0 to 5
     - ``trail_data``, ``trail_valid``
     - 513 to 518

Overlap buffers
---------------

Each ``overlap_retime`` holds two six-pair stacks, one for each tap beside
its channel. The stacks are pushed with six consecutive pairs and popped
right after, newest first, so the pair order is reversed. The output
register swaps the two pixels of each pair, which completes the reversal of
the pixel order. Each link has one output register and one shared valid, so
only these registers stand in the channel.

.. list-table::
   :header-rows: 1

   * - instance
     - fed from
     - pairs pushed
     - west output
     - east output
   * - ``u_overlap12``
     - input registers of taps 1 and 2
     - 0 to 5
     - lead of strip 1 (tap 2 reversed)
     - lead of strip 2 (tap 1 reversed)
   * - ``u_overlap01``
     - stage 12 of taps 0 and 1
     - 494 to 499
     - trail of strip 0 (tap 1 reversed)
     - trail of strip 1 (tap 0 reversed)
   * - ``u_overlap23``
     - stage 12 of taps 2 and 3
     - 494 to 499
     - trail of strip 2 (tap 3 reversed)
     - trail of strip 3 (tap 2 reversed)

The lead buffer is fed from the input registers because the last lead pair
must leave six cycles before own pair 0. Its latency of 7 cycles from the
input register of pair 0 to lead pair 0 sets the tap delay at 7 + 6 = 13.
Strips 0 and 3 take 12 zero pixels as lead and hold ``edge_lead`` high. Their
``lead_valid`` is a window that leaves stage 4 of the shared control and
rides the travel stages of those two strips, so it pulses on the same six
cycles as the lead of strips 1 and 2.

Commit sequence
---------------

A commit is carried across the two clock domains as levels. ``axi_clk`` is
``clk`` divided by two with aligned edges, so values cross as ordinary
synchronous paths. A level from the AXI domain lasts two ``clk`` cycles, and
the core domain acts on its first cycle only. A level from the core domain
that the AXI domain must see once is held for two ``clk`` cycles.

The table counts ``clk`` cycles from the edge that completes the data
handshake of the ``COMMIT`` write, for a commit that finds no earlier one in
flight.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - ``CTRL.COMMIT`` is set in the AXI domain and reads 1 from here on
   * - 1
     - all recipe registers and the threshold are copied into core registers
       in one cycle, and the commit is in flight
   * - 2
     - the AXI domain sees the copy and clears its request
   * - 2 to 6
     - ``cfg_we`` writes addresses 0 to 4 to all four strips in parallel
   * - 12
     - the commit is armed: a line start sampled from here on carries it
   * - line start + 13
     - ``tap_commit`` is at the strip ports and the strips switch, so the
       commit leaves flight at the next edge

A line start sampled 12 or more cycles after the handshake therefore carries
the commit, which lies in the middle of the window of 8 to 16 cycles that the
specification allows. A ``COMMIT`` write while a commit is in flight waits in
the AXI domain and is copied in the cycle after the strips have switched, so
no ``cfg_*`` write starts before every strip has applied the previous
``tap_commit``. ``CTRL.COMMIT`` reads the OR of the AXI request and the core
in-flight bit.

A core reset clears the commit in flight, the shadow write sequence and the
armed commit, while a request still waiting in the AXI domain is copied at
edge 3 after the core reset pin is sampled high (edges counted as in the
specification, "Resets"), as at cycle 1 of the table above, and armed at
edge 14. An
AXI reset clears the request and the AXI registers, while a copy already made
completes.

Record path
-----------

Each strip's flags reach the record builder through its flag pipe. The
builder follows one run per strip in reading order, two pixels a cycle, and
tracks the column of the current pair. For strips 0 and 2 a run's column is
taken at its first pixel, and for strips 1 and 3 at its last pixel, which is
the westmost. A run that ends at a clear pixel is written to the strip's
four-entry FIFO in the cycle of that flag pair. The run still open at
``flag_eol`` is written in the next cycle. A record that finds its FIFO full
(four entries before this cycle's merge) is dropped and counted.

The builder counts accepted line starts as center lines, four behind the
live line. The line and scan numbers are latched at the first flag pair of
each line of strip 3, whose flags arrive first together with those of
strip 2, and these two strips take the numbers straight from the counters in
that cycle. The first accepted line after a reset is live line 0 of scan 0.

The merge takes up to two FIFO heads a cycle in round-robin order and
registers them. The queue writes them in the next cycle, even entries to
``u_sram_even`` and odd entries to ``u_sram_odd``. Reads go in order, one
entry a cycle, and wait a cycle where the entry's SRAM is being written. Read
data is captured at the macro pins by registers with no logic in front. The
stream output is a register with three spare slots behind it. A read is
issued only while the output register, the spares and the reads in flight
hold fewer than four records, so the queue can send one record every cycle
and ``rec_tready`` acts in the cycle it is seen. ``rec_tlast`` is driven by
the same register as ``rec_tvalid``.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - newest pair at the strip ports to the flag
     - 11 (inside the strip)
   * - flag pipe
     - 3, 2, 1 and 1 for strips 0 to 3
   * - flag at the builder to the record in the FIFO
     - 1 (2 for the run closed after ``flag_eol``)
   * - FIFO to the merge register
     - 1
   * - SRAM write
     - 1
   * - SRAM read and capture
     - 2
   * - output register to ``rec_tvalid``
     - 1

With an empty queue and ``rec_tready`` high, a record therefore leaves 6
cycles after it is written to its FIFO, one cycle later if its SRAM is
written in the read cycle.

``QUEUE`` counts the records from their SRAM write until their transfer, and
the merge admits a record only while this count and the records being
written stay at 512 or below. With ``rec_tready`` held low the top keeps 512
records in the queue and 4 in each strip's FIFO, and drops every later
record.

Registers and status
--------------------

The sticky status bits and the counters are kept in the core domain by
``recipe_bus`` and read by ``axi_regs`` as synchronous values. A clear from
the AXI domain is a two-cycle level, and the core acts on its first cycle.
The drop counter adds up to four drops a cycle and saturates, and the discard
counter saturates at 65,535. The queue level is registered once on its way
to the register block.

Resets, clock gates and scan
----------------------------

Each reset passes through a ``c2c_sync`` synchronizer and one distribution
register of its own clock. The core reset has one distribution register for
the top and one for each strip, so the whole core domain enters and leaves
reset on one edge: edge 2, counting the edge that first samples the pin
low or high as edge 0 (specification, "Resets"). In test mode the pins drive
the resets directly.

.. list-table::
   :header-rows: 1

   * - clock gates
     - registers behind them
     - open while
   * - 4 in ``u_tap_stage``
     - the delay line of each tap
     - a pair is in the delay line
   * - 1 in each ``overlap_retime``
     - the stacks and link registers
     - pairs are pushed or popped
   * - 1 in ``u_recipe_bus``
     - the recipe copy
     - the copy cycle
   * - 16 in ``u_record_builder``
     - the FIFO entries
     - the entry is written
   * - 3 in ``u_record_queue``
     - the spare output slots
     - the slot is written

Every gate takes ``scan_en`` as its test enable. Scan chains 4 + 8k to
11 + 8k connect straight to strip k, and the top's own chains 0 to 3 are tied
to 0 in the RTL and are stitched by the layout flow.
