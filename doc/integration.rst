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

Hand-off
--------

``make handoff`` collects what you need to place the block into
``build/handoff/``, once both levels are finished and ``make flat budgets``
has run. ``manifest.csv`` there names each file with its view, corner or
mode, the stage that made it, its checksum and the commit.

.. list-table::
   :header-rows: 1

   * - files
     - contents
   * - ``pienzara_c2c/pienzara_c2c.gds``
     - the top's layout with the partition placed four times
   * - ``LEVEL/LEVEL.lef``
     - the abstract, with the supply pins at both ends of the top's
       TopMetal2 straps and every used layer blocked
   * - ``LEVEL/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the timing views, each written with one corner loaded
   * - ``LEVEL/LEVEL.v``
     - the final netlist
   * - ``LEVEL/LEVEL.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - the extracted wires, as sign-off extracts them
   * - ``LEVEL/LEVEL.func.sdc``, ``.shift.sdc``
     - the constraints of each mode, with every port budget tied to its
       reference register
   * - ``flat/``
     - the flat timing reports of both modes at both corners and the
       budget table

``make check-handoff`` reads these files back. It checks that the top's
LEF, timing views and netlist agree on every port, that the outline is
4,956.96 x 1,417.50 um, that each SDC loads on its netlist without a
warning or an unconstrained endpoint, and that the slow timing view gives
each port group of the top the setup slack that flat timing gives. The
timing view counts port delays from the clock's edge at the pin, since it
holds no register, so the check moves them by the clock's arrival at the
reference register of the flat run.

The timing view does not yet meet flat timing within 0.02 ns on every
group. The reset inputs read 2.5 ns less slack in the view, because the
view folds the clock's latency into the check of a path that the
constraints bound from the pin. The AXI outputs read 0.53 ns less, and the
other groups differ by 0.04 to 0.07 ns. Until this is resolved, time
across the block's ports with the netlist and its parasitics rather than
with the timing view.
