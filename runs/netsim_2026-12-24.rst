Netlist checks, 24 December 2026
================================

This record holds the first run of the netlist checks described in the
Pienzara-C2C netlist checks guide. The checks came from commit ``afcdc43``.
The project Makefile does not include their make file yet, so the run was::

    make -f Makefile -f tools/netsim.mk scan-sim reset-x-sim netlist-latency netsim-bad NETSIM_STAGE_pienzara_c2c=route

The whole run took 19 seconds and passed.

Netlists
--------

The top had been routed but not finished, so its netlist was written from the
routing stage. The top run loads the strip netlist for all four strips.

.. list-table::
   :header-rows: 1

   * - level
     - source
     - time of the source
     - SHA-256, first 16 digits
     - cells
   * - ``c2c_strip``
     - finish stage, ``final.v``
     - 08:02:13
     - ``62dde2ff2ea8c1d8``
     - 36,905
   * - ``pienzara_c2c``
     - routing stage, netlist written from its database
     - 08:02:03
     - ``2e1e8cd314611884``
     - 18,692 and four strips

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - length in the netlist
     - length stitched
     - shift run
   * - ``c2c_strip``
     - 0 to 7
     - 528 each, 4,224 scan flops in all
     - 528 each
     - pass, first bit out after exactly 528 cycles
   * - ``pienzara_c2c``
     - 0 to 3, its own
     - 1,262 each, 5,048 scan flops in all
     - 1,262 each
     - pass, first bit out after exactly 1,262 cycles
   * - ``pienzara_c2c``
     - 4 to 35, through strips 0 to 3 in order
     - 528 each
     - 528 each, from the strip's stitching
     - pass, first bit out after exactly 528 cycles

Chain 3 of the top holds the one lockup latch, where it changes from ``clk``
to ``axi_clk``. No chain inverts. Every scan flop of each level lies on
exactly one chain.

Outputs after reset
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - cycles with an unknown control output, before reset
     - after reset
     - traffic seen
   * - ``c2c_strip``
     - 4
     - 0
     - 1,500 flag pairs and 3 line ends
   * - ``pienzara_c2c``
     - 4
     - 0
     - 1,248 records, 10 AXI writes and 3 reads

Flag latency
------------

The strip testbench's workload passed on the strip netlist. It checked
18,000 flag pairs against the reference model, 20 of its 36 lines were
inspected, and every flag came 11 cycles after its newest pair.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``flag_latency_cycles``
     - 11

Failing cases
-------------

Each check failed on its faulty copy of the strip netlist, for the expected
reason.

.. list-table::
   :header-rows: 1

   * - fault
     - failure seen
   * - one flop taken out of chain 2
     - the tracer found 527 flops in chain 2 against 528 stitched
   * - scan enable of one flop in chain 2 tied low
     - bit 1 of chain 2 came out as 0 instead of 1
   * - ``flag_valid`` register without reset
     - ``flag_valid`` unknown from the first watched cycle
   * - one more register on every flag output
     - flag pair 0 of line 0 came 12 cycles after its newest pair
