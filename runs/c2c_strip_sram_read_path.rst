c2c_strip SRAM read path
========================

The first routed strip met setup after the clock tree but missed it by
0.599 ns at global routing, on the read data of SRAM 3. The placer had left
the capture flops of the read word up to 0.55 ns of wire away from the
SRAM's pins, and repair had put a buffer on each of these nets because the
kit's SRAM view allows no load at all on its outputs::

    1.797 ^ u_line_store.u_sram3.u_macro/A_CLK
    5.445    7.242 ^ u_line_store.u_sram3.u_macro/A_DOUT[50]
    0.614    7.856 ^ rebuffer13768/X (sg13g2_buf_2)
    0.548    8.404 ^ u_line_store.g_capture[3].second_word[50]$_DFF_P_/D
    -0.626    7.805   library setup time
             -0.599   slack (VIOLATED)

Cause: an SRAM gives its read data 5.2 ns after its clock at the slow
corner, so the path has room for no wire. The SRAM views also state their
output capacitance limit as 6.4e-14 pF, a value in farads under a picofarad
unit.

Fix:

* The floorplan fixes the two capture flops of every read-data bit in the
  four rows in front of the SRAM's pin edge, centred on the pin (512 flops).
* The flow times against run-time copies of the SRAM views that state the
  limit as 0.064 pF, the largest load of their tables.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at global routing (ns)
     - -0.599
     - 0.000
   * - worst hold at global routing (ns)
     - -0.453
     - 0.079
   * - router violations
     - 0
     - 0

The same runs showed a second fault, in the flow's own reports: the finish
stage extracted the routed wires without handing them to the timer, and
reported a hold miss of 0.701 ns into SRAM 3's data inputs that came from
timing without wires. The extraction now runs with ``-for_timing`` at the
route and finish stages, and the estimates read the kit's extraction rules,
so that they foretell it. The router's timing repair on extracted wires was
added after detailed routing at the same time.

Not checked here: the capture flops are clocked by their own clock gates,
and no late clock was given to them on purpose. Sign-off slack passed
without it.
