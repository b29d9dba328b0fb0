Pienzara-C2C interface
======================

This page lists what is seen at the ports and registers of ``pienzara_c2c``
and of its partition ``c2c_strip``. Behaviour behind the ports is given in the
Pienzara-C2C specification. Where two requests can meet on one register or
resource, the outcome is given here, or the order is stated to be free.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 150 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core domain reset, low-active
   * - ``tap_data``
     - in
     - 64
     - ``clk``
     - tap k in bits 16k+15:16k; bits 7:0 of a tap are the earlier pixel in
       the tap's reading order
   * - ``tap_valid``
     - in
     - 1
     - ``clk``
     - high for the 500 consecutive cycles of a line
   * - ``tap_sol``
     - in
     - 1
     - ``clk``
     - line start, with the first pair of a line
   * - ``tap_sof``
     - in
     - 1
     - ``clk``
     - scan start, only with ``tap_sol``
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 75 MHz, divided from the core clock
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI domain reset, low-active
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - byte address; bits 1:0 are ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - AXI4-Lite request valids
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - AXI4-Lite request readies, from registers
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - write data and byte strobes
   * - ``s_axi_bresp``, ``s_axi_bvalid``
     - out
     - 2, 1
     - ``axi_clk``
     - write response, from registers
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - write response ready
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``
     - out
     - 32, 2, 1
     - ``axi_clk``
     - read data and response, from registers
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - read data ready
   * - ``rec_tdata``, ``rec_tvalid``, ``rec_tlast``
     - out
     - 64, 1, 1
     - ``clk``
     - records, from registers; ``rec_tlast`` is high with every record
   * - ``rec_tready``
     - in
     - 1
     - ``clk``
     - record ready, acts in the cycle it is seen
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - shift clock
     - chains 0 to 3 are the top's own, 4 + 8k to 11 + 8k strip k's

AXI4-Lite slave
---------------

The slave takes one write and one read at a time, each independent of the
other. ``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle
once both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high and no write
response is waiting, and ``s_axi_bvalid`` rises in the next cycle.
``s_axi_arready`` rises for one cycle once ``s_axi_arvalid`` is high and no
read data is waiting, and ``s_axi_rvalid`` rises in the next cycle. A
response stays valid until its ready input is seen high. A response counts
as waiting up to and including the edge at which it is taken. Every
response is OKAY (0) for a mapped address and SLVERR (2) for any other. A
write to an unmapped address or to a read-only register changes nothing,
and a read of an unmapped address returns 0. Up to release 1.3, 0x018 is unmapped like 0x01C.

A read and a write of the same register accepted in the same cycle return
the value from before the write. ``s_axi_wstrb`` selects the bytes written
in the recipe and threshold registers. In ``CTRL`` and ``STATUS`` only byte
0 acts, and only when its strobe is set. A write to a counter clears it
whatever the strobes.

Outputs in reset
----------------

Each output below takes its value at the clock edge at which its domain
enters reset, and keeps it until the reset ends at edge 2; it may change
from edge 3, in the count of the Pienzara-C2C specification, "Resets". The
other outputs are driven from these or, like ``scan_out``, carry data only
in ``shift``.

.. list-table::
   :header-rows: 1

   * - output
     - reset
     - value
     - from release
   * - ``rec_tvalid``, ``rec_tlast``
     - core
     - 0
     - 1.0
   * - ``rec_tdata``
     - core
     - 0, until the first record after the reset is loaded
     - 1.2
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - AXI
     - 0
     - 1.0
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - AXI
     - 0
     - 1.0
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - AXI
     - ``OKAY`` (0)
     - 1.0
   * - ``s_axi_rdata``
     - AXI
     - 0, until the first read after the reset
     - 1.2

Up to release 1.1, ``rec_tdata`` and ``s_axi_rdata`` have no reset. They are
unknown from power-up until their first load and keep their last value
through a reset.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ``CTRL``
     - 0 ``COMMIT``
     - W1S, R
     - 0
     - write 1 to commit the recipe; reads 1 until every strip has switched
   * - 0x004
     - ``STATUS``
     - 3:0 ``CLAMP``, 4 ``DISCARD``, 5 ``DROP``, 6 ``OVERRUN``
     - R, W1C
     - 0
     - sticky: strip k clamped an offset; a line start was discarded; a
       record was dropped; a strip refused a line start. ``CLAMP[k]`` is set
       again in every cycle until the next recipe switch.
   * - 0x008
     - ``THRESHOLD``
     - 7:0
     - RW
     - 0xFF
     - threshold T for all strips
   * - 0x00C
     - ``DROPS``
     - 31:0
     - R, write clears
     - 0
     - records dropped at full FIFOs, saturating
   * - 0x010
     - ``DISCARDS``
     - 15:0
     - R, write clears
     - 0
     - line starts discarded as early, saturating
   * - 0x014
     - ``QUEUE``
     - 9:0
     - R
     - 0
     - records in the queue
   * - 0x018
     - ``REVISION``
     - 7:0 ``METAL``, 15:8 ``BASE``
     - R
     - 0x0000_0301
     - revision of the layout: metal revision 1 (ECO 2) on base-layer
       revision 3 (release 1.6); bits 31:16 read 0. Present with ECO 2 from release 1.4
   * - 0x100 + 0x10k + 4i
     - ``RECIPE[k][i]``
     - 15:0 ``START``, 31:16 ``INC``
     - RW
     - 0
     - strip k, component i (0 dx1, 1 dy1, 2 dx2, 3 dy2): start value S and
       increment D

Bits without a function read 0, and writes to them change nothing. The
sticky bits and counters live in the core domain and are read as
synchronous values. An event in the same cycle as the write that clears its
bit or counter may be counted or not; the order is free. A ``COMMIT`` write
while a commit is waiting in the AXI domain merges with it. ``THRESHOLD`` and
``RECIPE`` take effect only through a commit.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI write and read of one register in one cycle
     - the read returns the old value
   * - recipe write after the copy of a commit
     - changes the AXI register only; the strips keep the copied recipe
   * - commit while an earlier one is in flight
     - waits until the strips have switched to the earlier one
   * - commit written close to a line start
     - a line start sampled 16 or more cycles after the write's data
       handshake carries it, one sampled less than 8 cycles after does not;
       all four strips always switch on the same line
   * - AXI reset during a commit
     - a copy already made completes; otherwise the commit is dropped
   * - core reset during a commit
     - the strips return to the reset recipe; a commit still waiting in the
       AXI domain is carried out after the reset, timed as the specification's
       "Recipes" states
   * - early line start
     - discarded with its line; its scan start and a pending commit pass to
       the next accepted line start
   * - record at a full strip FIFO
     - dropped and counted in ``DROPS``
   * - queue write and queue read on one SRAM
     - the write goes first and the read waits a cycle
   * - counter event and clearing write in one cycle
     - free
   * - read of ``REVISION`` in the first cycle after either reset
     - returns OKAY and 0x0000_0301
   * - write to ``REVISION``
     - returns OKAY and changes nothing

Partition ports
---------------

All ports of ``c2c_strip`` are on ``clk``, registered inside the partition
near their pins. Edges are given for the R0 placement.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north, south
     - clock; synchronized core reset from the top, low-active
   * - ``tap_data``, ``tap_valid``
     - in
     - 16, 1
     - north
     - own pairs 6 to 505 of the stream
   * - ``tap_sol``, ``tap_sof``, ``tap_commit``
     - in
     - 1, 1, 1
     - north
     - line start, scan start and recipe switch, with own pair 0
   * - ``lead_data``, ``lead_valid``
     - in
     - 16, 1
     - west
     - lead pairs 0 to 5
   * - ``edge_lead``
     - in
     - 1
     - west
     - static; high where the lead side is the image edge
   * - ``trail_data``, ``trail_valid``
     - in
     - 16, 1
     - east
     - trail pairs 506 to 511
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 4, 32
     - south
     - shadow register write: address 0 to 3 the components dx1, dy1, dx2,
       dy2 (``{INC, START}``), 4 the threshold (bits 7:0); others ignored
   * - ``flag_valid``, ``flag_hit``, ``flag_diff``, ``flag_eol``
     - out
     - 1, 2, 16, 1
     - south
     - flag pairs, 11 cycles after their newest pair
   * - ``stat_clamp``, ``stat_overrun``
     - out
     - 1, 1
     - south
     - clamp since the last recipe switch; one-cycle pulse at a refused line
       start
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - south
     - scan

A ``cfg_*`` write in the same cycle as a line start that carries
``tap_commit`` reaches the shadow register but not the active one.
