pienzara_c2c placement
======================

The first placement of the top, on early views of the partition (outline
1,267.68 x 1,224.72 um, die 5,169.12 x 1,477.98 um), missed setup by
1.950 ns at the slow corner::

    tns max -717.43
    wns max -1.95
    [WARNING STA-1010] clocks clk and axi_clk have no common period in reach.
       587   -1.556  u_axi_regs -> u_recipe_bus
         1   -1.950  u_axi_regs -> scan_out
         3   -0.696  rst_n -> u_overlap23

Causes:

* ``clk`` at 6.6667 ns and ``axi_clk`` at 13.3333 ns are not exactly two to
  one, so the timer found no common period and timed every crossing
  against edges a fraction of a picosecond apart.
* ``rst_n`` was bounded by one period of ``clk`` on every path. In the flow,
  where ``test_mode`` is free, that includes the reset bypass into every
  register of the core domain, which only shift mode uses.

Fixes: ``clk`` is written as 6.66665 ns, which keeps within the limit of
6.6667 ns and makes 13.3333 ns exactly two periods. The reset pins keep a
bound of one period in func, where only the synchronizer is reached, and
of the 40 ns shift period in the flow and in shift.

The second placement missed by 1.445 ns on three paths from tap staging
into ``u_overlap12``. A gate of the stack's input mux drove 0.223 pF with a
slew of 2.89 ns, and detailed placement had moved cells by up to 659 um::

    0.223    2.890    3.075    6.838 ^ _15765_/Y (sg13g2_a22oi_1)
                                 -1.445   slack (VIOLATED)

Cause: the fence for the link registers covered the whole channel. The
link registers, near the partition pins at mid height, drew the reversing
buffers after them; the placer could not keep those in the channel and
legalized them into the south band, 600 um from their stack.

Fix: the fence covers only the top 200 um of each channel, and the channel
below it has no rows, so that no other cell stands there either. A last
fence holds the line control of tap staging and the core reset
synchronizer in the top rows of the north band, where it had otherwise
followed its line-start outputs into the south band.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS / TNS at placement (ns)
     - worst setup slack (ns)
     - hold before repair (ns)
   * - 1
     - first constraints and fences
     - -1.950 / -717.435
     - -1.950
     - -0.494
   * - 2
     - exact clock ratio, reset bounds
     - -1.445 / -2.315
     - -1.445
     - -0.252
   * - 3
     - link fence at the channel head, no rows below it
     - 0.000 / 0.000
     - +0.478
     - -0.249
   * - 4
     - tap control fence, finished partition views
     - 0.000 / 0.000
     - +0.655
     - -0.167

Runs 3 and 4 are on the final outline (partition 1,203.84 x 1,156.68 um,
die 4,956.96 x 1,417.50 um), with repair keeping 0.4 ns of setup in hand.
Hold is repaired after the clock tree. Not checked here: sign-off's own
timing of the top, and flat timing over the partitions.
