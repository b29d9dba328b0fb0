Integration notes
=================

These notes are for the chip team that places ``pienzara_c2c`` between the
sensor receiver and the classifier. The behaviour at the ports is given in
the Pienzara-C2C interface, and the design in the Pienzara-C2C
specification.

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

``axi_clk`` must be derived from ``clk`` by a divide-by-two outside the block,
with every ``axi_clk`` rising edge coincident with a ``clk`` rising edge. At
the block's pins an ``axi_clk`` edge may lag its ``clk`` edge by 0 to 0.3 ns
and must never lead it. A chip-level tree that cannot hold this range must be
timed again with its own figures.

``rst_n`` and ``axi_rst_n`` may be asserted and released at any time, each
for at least four cycles of its own clock. Each is synchronized inside the
block on assertion and release, so its effect begins up to three cycles after
the pin falls. In ``shift`` mode, ``test_mode`` bypasses both synchronizers.

Recipes
-------

A recipe is loaded over AXI4-Lite and takes effect through ``CTRL.COMMIT``.
Strips 1 and 3 read east to west, so their dx start values and their dy
increments are given with the opposite sign of the global values. The
threshold resets to 255, at which no pixel is a defect, and a core reset
returns every strip to that recipe. After a core reset the host must commit a
recipe again.

Records
-------

Records leave on AXI4-Stream at the east end of the south edge, one record a
transfer. The classifier may hold ``rec_tready`` low for any time. The queue
then holds 512 records and each strip's FIFO four more, and later records are
dropped and counted in ``DROPS``. Runs are never joined across strip
boundaries, so a defect that spans columns 999 and 1000 gives two records.
