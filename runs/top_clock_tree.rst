pienzara_c2c clock trees
========================

The first clock tree of the top met setup, but hold repair needed 1,671
buffers on 685 endpoints. The tree builder takes the latency that the
partition views give as insertion delay at the partitions' ``clk`` pins,
so the top's registers of ``clk`` came out late, while the small tree of
``axi_clk`` did not wait for them::

    [INFO CTS-0901]  Latency 579.0 - 2251.2 ps, skew 1672.1 ps   (clk, partition pins first)
    [INFO CTS-0901]  Latency 702.8 - 718.8 ps, skew 15.9 ps      (axi_clk)
    mean slow clk 2.150 axi_clk 0.854

Cause: the two clocks come from one source outside the block, and their
crossings (the recipe copy, the commit handshake, status and counters) are
ordinary synchronous paths. With ``axi_clk`` 1.3 ns ahead of ``clk``, every
path from the AXI registers into the core domain needed that much delay
for hold.

Fix: after the tree is built, buffers (``sg13g2_buf_4``) are put one by one
after the ``axi_clk`` port until the mean arrival at its registers is
within 50 ps of that of ``clk`` at the slow corner. The source latency of
``axi_clk`` (0 to 0.3 ns at the ports) counts at its middle, so the trees
are balanced for the middle of the range, and both ends stay timed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mean arrival, clk minus axi_clk, slow (ns)
     - 1.297
     - -0.058
   * - the same at the fast corner (ns)
     - not read
     - -0.095
   * - buffers after the axi_clk port
     - 0
     - 11
   * - hold endpoints before repair
     - 685
     - 199
   * - hold buffers
     - 1,671
     - 386
   * - worst setup slack after the tree (ns)
     - +0.371
     - +0.690

The chain took 12 buffers on the finished partition views and 11 on the
last run, which left -0.056 ns at the slow corner and -0.023 ns at the
fast one. Not checked here: the clock slew and skew limits of sign-off,
and whether sign-off's reading of the latencies agrees with the flow's.
