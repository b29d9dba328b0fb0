pienzara_c2c sign-off fixes
===========================

Fixes to the top's flow after a partial sign-off of the top and the first
full one. Each top was built with ``make finish-pienzara_c2c`` and checked
with ``signoff run signoff/pienzara_c2c.toml --only
antenna,slack,electrical,clocks``.

Failing lines
-------------

.. list-table::
   :header-rows: 1

   * - check
     - line
   * - antenna
     - ``net1559 on Metal4 at u_strip3/lead_valid (ratio 670.91, at most 200.00)``
   * - slack
     - ``output_hold/func/fast_1p32V_m40C: -0.13033 ns, u_axi_regs.s_axi_bresp[0]$_DFFE_PP0P_/Q to s_axi_bresp[0]; 11 of 143 endpoints miss``
       (the same in shift, and -0.018 ns at typical)
   * - drc (full run)
     - ``NW.b1``, ``NBL.c`` and ``NBL.d``: 128 markers at y 84 to 120 um on
       both sides of both queue SRAMs

Causes and fixes
----------------

Antenna
  The top was laid out on the early partition views, whose LEF comes from
  an unrouted stage and has no antenna figures. The top's antenna repair
  then took the partition inputs for no gates at all; sign-off reads the
  finished view, which gives them. Diodes beside the inputs, as the kit
  notes suggest, have no rows to stand on: the lead and trail pins lie
  at mid height in the channels, which have rows only at their heads.
  The early views now carry the gate area behind each input pin, summed
  from the kit's cells on its net inside the partition (103 pins), and the
  top's repair protects those nets like any other.

Output hold
  Sign-off gives an output check against a reference pin no credit for
  reconvergence, and so counts the whole 0 to 0.3 ns source latency range
  of ``axi_clk`` against the AXI outputs. The flow's timer takes that range
  off as reconvergence pessimism (-0.367 ns on the path above), with one
  corner loaded as with two: it read +0.116 ns where sign-off read -0.130.
  The flow now sets the AXI outputs' min output delay 0.3 ns below the
  SDC's 0 (``port_hold_margins`` in ``flow/pienzara_c2c/setup.tcl``), so
  that repair holds them to the whole range. The SDC is unchanged.

Well spacing beside the SRAMs
  The rows reached to 0.48 um from the SRAM sides, where the SRAMs' wells
  and buried n-layer reach their edges. The floorplan now trims the rows
  to 4.32 um from the SRAM sides (``sram_side_gap``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - antenna, nets over the limit
     - 1 (ratio 670.91)
     - 0
   * - output hold, fast corner (ns)
     - -0.130 (11 endpoints)
     - +0.106
   * - output hold, typical corner (ns)
     - -0.018 (6 endpoints)
     - met
   * - flow's AXI output hold at the finish (ns)
     - +0.156 (with credit)
     - +0.124 (without)
   * - slack, electrical, clocks
     - slack failed, others passed
     - all passed
   * - rows beside the SRAMs, nearest (um)
     - 0.48
     - 4.32

The figures after are from a top built on the early views, before the
rows were trimmed. Built again with the trim, the four checks still pass:
worst setup slack +0.432 ns, worst hold slack +0.040 ns, worst output
hold at the fast corner +0.128 ns. The well
spacing fix is checked by the row geometry only; the design rule check
of the full sign-off confirms it.
