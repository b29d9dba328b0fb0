The top's tree balanced to the partitions' port registers
=========================================================

Until release 1.0 the top's tree balanced the top's own registers against
each partition's latest register. The tree builder takes a hardened
block's insertion delay from the ``max_clock_tree_path`` figure of its
timing view, and the view as written gave the partition's latest register
there (1.75 ns at the slow corner). The top's registers then arrived 0.25
to 0.36 ns after the partitions' port registers at the slow corner (0.43
ns after the mean over all of a partition's registers). The flow made up
for it in three ways: the top's inputs of ``clk`` held 0.15 ns harder than
their budget, a delay cell behind every flag and status output of every
partition, and hold buffers.

The spread of the partition's own tree
--------------------------------------

The slow view of release 1.0's partition (strip run 15) gives a clock tree
path of 1.08 to 1.75 ns. On that layout, read in one session at the slow
corner without drivers, as the view is written, and taken at nominal
delay:

* The earliest end is an SRAM: the four SRAM clock pins arrive at 1.08 to
  1.46 ns, the registers' mean being 1.42 ns.
* The registers span 1.28 to 1.75 ns, and 3,966 of the 4,224 lie within
  0.1 ns of their mean. The late ones are registers that the tree builder
  delayed on purpose: the tap input registers ``u_input.tap_data_q`` at
  1.68 ns, and ``u_input.next_index[2]`` at 1.75 ns behind a buffer that
  the builder added for it. The strip's clock settings allow the builder
  0.3 ns of such useful skew and 0.3 ns of skew in all.

The spread of the registers is intended within those 0.3 ns. The SRAMs'
early clocks are not asked for by anything: in this release's partition
(strip run 20) they arrive 0.2 to 0.3 ns before the registers' mean
(0.90 to 1.02 ns against 1.23 ns) while the paths from and into the SRAMs
keep 0.64 to 1.51 ns of setup slack, so the offset is the builder's and no
timing relies on it. That partition's registers span 1.13 to 1.37 ns, with
4,133 of 4,224 within 0.1 ns of the mean. The floorplan guide says the
same under "Clock tree".

The fix
-------

* The partition's views now give, as both clock tree path figures, the
  mean clock arrival at the 114 registers that its functional ports reach
  or are reached from (scan, test and reset ports left out), at each
  view's corner: 1.245 ns slow, 0.817 ns typical and 0.569 ns fast for the
  partition of this release (flow library, ``view_clock.tcl``). Each
  port's arc keeps the latency of its own register. The tree builder
  balances the top's registers against that figure.
* After the first global routes and again in the routed rounds, on each
  corner's extracted wires, the top puts ``sg13g2_buf_16`` cells ahead of
  a partition's ``clk`` pin while the top's registers trail that
  partition's port registers by more than 0.05 ns at the slow corner,
  taking the view's figure at the edge that reaches the pin. The
  global-route estimate alone left them up to 0.18 ns apart (top run 24).
* One ``sg13g2_buf_16`` beside the ``clk`` pin drives the tree, so that
  the chip's clock driver sees a short net (top runs 26 and 27).
* ``axi_clk`` trails ``clk`` by half its source-latency range (0.15 ns at
  the fast corner, setting ``axi_clock_lag``), so that its earliest edge
  meets ``clk``'s mean and the 512 recipe copies need no hold buffers for
  the range.

Compensations taken out: the 0.15 ns input hold margin on ``tap_*``,
``scan_in*`` and ``rec_tready`` (the AXI outputs keep theirs, which is
for ``axi_clk``'s source latency), and the 88 delay cells behind the flag
(80 ``sg13g2_dlygate4sd3_1``) and status (8 ``sg13g2_dlygate4sd1_1``)
outputs. With the tree balanced, the top can only promise that data
leaves no earlier than the mean clock, so the partition's min budgets
became zero and the partition holds its own inputs and outputs (constraints
guide, "Budgets of the balanced top").

Before and after
----------------

Before is release 1.0 (top run 17 on strip run 15, commit 585724a). After
is top run 28 on strip run 20, the layouts of this release. Offsets are
the top's own registers' mean arrival less each partition's port
registers' mean arrival, from flat timing of both netlists on sign-off's
parasitics (``make flat``, which now prints them); hold and setup are flat
timing's worst in func, and the top's own sign-off slack.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - offset at the slow corner, u_strip0 to u_strip3 (ns)
     - +0.248, +0.358, +0.289, +0.284
     - +0.032, +0.003, -0.026, -0.012
   * - offset at the fast corner (ns)
     - -0.003, +0.075, +0.027, +0.014
     - -0.011, -0.001, -0.029, -0.057
   * - hold buffers in the top (on the 512 recipe copies)
     - 948 (575)
     - 1,169 (738)
   * - delay cells behind partition outputs
     - 88
     - 0
   * - input hold margin on clk inputs
     - 0.15 ns
     - none
   * - clock buffers ahead of partition clk pins
     - 0
     - 2 (u_strip1, u_strip2), and one root buffer at the ``clk`` pin
   * - flat hold, slow / fast (ns)
     - 0.275 / 0.031
     - 0.227 / 0.066
   * - flat setup, slow (ns), the partitions' own paths
     - 0.182
     - 0.034
   * - top sign-off setup / hold (ns)
     - 0.617 / 0.035
     - see release record

Flat setup is set by paths inside the partition, whose own slack fell
with its edge limit and tie cells (run table, strip runs 16 to 20). Every
port group of every instance stays within its budget, and the port
conditions hold. The hold buffers rose: most stand on the recipe copies
from ``axi_clk`` to ``clk``, whose launch may come up to 0.3 ns apart for
``axi_clk``'s source latency and whose registers sit behind a clock gate,
0.04 ns after ``clk``'s mean; the trail of 0.15 ns and the partitions'
delayed clocks did not bring them down to release 1.0's count (runs 20
and 23 had 769 and 600, with a budget or the view read-back missed).

Runs
----

Each run is in the run table. The ones that were tried and changed:

* Top run 18: views with the port-register insertion, the edge limit in
  the constraints, a buffer at every partition pin, compensations out.
  The offset fell to +0.13 to +0.15 ns (u_strip0 +0.41 ns), but the routed
  ``clk`` tree came out about 0.3 ns (slow) and 0.17 ns (fast) later than
  its placement estimate against the compact ``axi_clk`` tree, and the
  recipe copies took 1,867 of 2,188 hold buffers.
* Top run 19: the partitions and ``axi_clk`` balanced again on the first
  global routes. Offsets -0.03 to +0.05 ns; 1,418 hold buffers, 1,038 of
  them on the recipe copies, whose ``axi_clk`` launch comes up to 0.15 ns
  early for its source latency.
* Top run 20: ``axi_clk`` trails ``clk`` by 0.15 ns on the global routes;
  769 hold buffers. The lead inputs of u_strip2 came 5 ps under their min
  budget of 0.15 ns, and a trail pin's net read 169.7 fF against 165.
* Top run 21 (on strip run 19, with the trail condition and the lead min
  derived again): every check passed, but with 1,528 hold buffers, the lag
  being set on the global routes only, and offsets up to +0.16 ns.
* Top runs 22 and 23 (the lag also at the tree; then a delay cell as the
  flags' pin buffer): each left one min budget short, the flags of
  u_strip2 at 0.023 ns and then the taps of u_strip0 at 0.022 ns against
  0.05, since with a balanced tree the top's shortest paths reach the
  partition's pins at about the mean clock. The mins became zero (strip
  run 20, top run 24), which passed.
* Top run 24: offsets +0.03 to +0.18 ns on sign-off's wires, where the
  global-route estimate had read them within 0.05 ns.
* Top run 25: the partitions balanced on the extracted wires of the routed
  rounds; offsets within 0.05 ns, but a status output's pin buffer, sized
  down by repair, took u_strip0's status 43 ps over its max budget.
* Top run 26: the output pins' buffers kept at their size; 870 hold
  buffers. Every check above passed but the view read-back, which stood
  30 to 38 ps off flat timing on the tap and record groups: the tree
  builder had hung its first two buffers 440 um and 1,080 um from the
  ``clk`` pin, 236 fF on the port's net, where the view's wrapper and flat
  timing time the chip's driver differently.
* Top run 27: one ``sg13g2_buf_16`` beside the ``clk`` pin drives the
  tree. The read-back met 5 ps on those groups, but the partitions' port
  registers came up to 0.1 ns after the top's: read at its sharpest edge,
  the view's clock tree path stood 57 ps short of the 0.13 ns edge at the
  partitions' pins.
* Top run 28: the view's figure read at the edge that the pin sees.
  Offsets within 0.06 ns at both corners, and every check above passes;
  the view read-back misses 20 ps on the scan groups only (22.5 and
  33.4 ps, listed). This is the layout of release 1.1.
