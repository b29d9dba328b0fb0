First flat timing of the top with four strips
=============================================

This run timed the whole block flat for the first time, with the scripts of
commit 161c698. The strip was finished (its ``final.v`` and ``final.odb``
from the flow's finish stage). The top was routed but not yet finished, so
its routed database stood in for ``final.odb``, and its netlist was written
from that database without filler cells. The finish stage adds only filler
cells to the routed top, so the timing is the same. The run used a scratch
copy of the project tree whose build folder held the strip's finished layout
and the top's routed one, and ran ``make flat``, ``make budgets`` and the
three bad cases there. All four flat sessions, with the four extractions,
took 21 seconds on four threads.

Run ``make flat budgets tm2-spacing`` again on the finished top to replace
these figures.

Flat timing
-----------

Every mode passes at both corners. There is no negative slack, and every
loaded net has parasitics.

::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.211 | u_strip0 setup 1.775 hold 0.550 | u_strip1 setup 1.812 hold 0.705 | u_strip2 setup 1.502 hold 0.665 | u_strip3 setup 1.081 hold 0.571
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.038 | u_strip0 setup 4.310 hold 0.183 | u_strip1 setup 4.204 hold 0.224 | u_strip2 setup 4.050 hold 0.223 | u_strip3 setup 3.888 hold 0.154
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.211 | u_strip0 setup 28.377 hold 0.550 | u_strip1 setup 28.146 hold 0.705 | u_strip2 setup 27.835 hold 0.665 | u_strip3 setup 27.415 hold 0.571
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.038 | u_strip0 setup 30.643 hold 0.183 | u_strip1 setup 30.538 hold 0.224 | u_strip2 setup 30.383 hold 0.223 | u_strip3 setup 30.221 hold 0.154

.. list-table::
   :header-rows: 1

   * - run
     - worst setup (ns)
     - worst hold (ns)
     - where
   * - func, slow
     - 0.216
     - 0.211
     - setup inside ``u_strip3``, ``u_offsets.even_column[14]`` to
       ``u_taps.taps[100]``; hold at the top's input ``tap_data[43]``
   * - func, fast
     - 2.569
     - 0.038
     - hold from the top's input ``s_axi_wdata[0]`` to ``u_axi_regs``
   * - shift, slow
     - 18.210
     - 0.211
     - as in func
   * - shift, fast
     - 19.236
     - 0.038
     - as in func

The worst setup path lies inside the strip, on the offset-to-tap-select path.
Flat timing gives it 0.216 ns, against 0.486 ns in the strip's own finish
report. The strip's flow extracts at nominal capacitance, and flat timing at
max RC with the clock that the top's tree delivers.

The clock reaches the strips' registers a little earlier than the top's own,
so the top's port budgets count from an earlier point here than in its own
sign-off:

::

    flat: mean clk arrival 2.119 ns at all registers, 2.146 at the top's own     (slow)
    flat: mean clk arrival 0.868 ns at all registers, 0.883 at the top's own     (fast)

An earlier run of the same scripts, on the strip's previous finished layout,
had the strips' registers 0.19 ns ahead of the
top's at the slow corner. The top's input ``tap_data[27]`` then missed hold
at the fast corner by 1 ps, against that earlier point. With the current
strip the difference is 0.03 ns, and the input passes.

The electrical report of the slow corner lists two strip nets over the kit's
capacitance limit at max RC, in every instance:

::

    u_strip0/rebuffer3272/Y                 0.60    0.65   -0.05 (VIOLATED)
    u_strip0/rebuffer3267/Y                 0.60    0.62   -0.02 (VIOLATED)

They lie inside the strip and are for the strip's routed repair.

Port budgets
------------

Every group keeps its first budget of 3.333 ns in every instance, except the
scan ports:

::

    budgets: scan   input  u_strip3       8    3.333    3.448    2.076    0.100    1.226  FAIL
    budgets: scan   output u_strip3       8    3.333    3.865    2.771    0.000    0.942  FAIL
    budgets: scan   input  u_strip1       8    3.333    1.281    0.863    0.100    0.078  FAIL    (fast)
    budgets: FAIL budget-func-slow-scan
    budgets: FAIL budget-func-fast-scan
    budgets: FAIL budget-shift-fast-scan

``u_strip3`` is the farthest from the top's scan pins at the west half of
the south edge. In func the top gives its scan ports 1 ns, so the chains'
wires of up to 4.5 mm leave the strip's scan ports more than half the period.
The scan inputs of ``u_strip1`` arrive 22 ps earlier than the minimum of
0.1 ns at the fast corner, in func and in shift. The flat hold slack of those
paths is still positive (0.224 ns at ``u_strip1``).

The recipe ports of ``u_strip3`` came closest among the data ports, at
3.188 ns against 3.333 ns. In the earlier run they were over, at 3.377 ns.

The check proposes these func budgets, the same for all four instances. The
flat and inside figures are the worst over all instances at both corners.

.. list-table::
   :header-rows: 1

   * - group
     - dir
     - first budget
     - flat
     - inside
     - spare
     - proposed
     - earliest flat
     - proposed minimum
   * - tap
     - in
     - 3.333 / 0.1
     - 2.685
     - 2.053
     - 1.928
     - 3.65
     - 0.100
     - 0.05
   * - lead
     - in
     - 3.333 / 0.1
     - 2.599
     - 1.376
     - 2.692
     - 3.95
     - 0.185
     - 0.15
   * - trail
     - in
     - 3.333 / 0.1
     - 1.419
     - 2.083
     - 3.164
     - 3.00
     - 0.158
     - 0.10
   * - cfg
     - in
     - 3.333 / 0.1
     - 3.188
     - 1.176
     - 2.303
     - 4.35
     - 0.172
     - 0.10
   * - rst_n
     - in
     - 3.333 / 0.1
     - 2.274
     - 2.665
     - 1.728
     - 3.15
     - 0.190
     - 0.15
   * - flag
     - out
     - 3.333 / 0.0
     - 1.805
     - 1.430
     - 3.232
     - 3.40
     - 0.091
     - 0.05
   * - stat
     - out
     - 3.333 / 0.0
     - 3.014
     - 1.510
     - 1.942
     - 4.00
     - 0.234
     - 0.20
   * - scan
     - in
     - 3.333 / 0.1
     - 3.448
     - 2.081
     - 1.138
     - 4.00
     - 0.078
     - 0.05
   * - scan
     - out
     - 3.333 / 0.0
     - 3.865
     - 2.844
     - -0.243
     - 3.90, no spare time
     - 0.150
     - 0.10

The scan outputs have no spare time in func: the longest path out of a strip
and the longest path from a scan output to the top's pin come from different
strips and together take more than the period. The chains carry data in
shift only, where every scan port has more than 20 ns to spare.

TopMetal2 spacing
-----------------

The top's GDS did not exist yet, so the check read the routed DEF. It holds
78 TopMetal2 straps, all 10 um wide and 8 um apart, and passes:

::

    tm2: pienzara_c2c: 78 TopMetal2 shapes, 78 with parts wider than 5 um
    tm2: PASS no wide TopMetal2 lines closer than 5 um over 50 um

Bad cases
---------

Each check failed on its bad case, and each target passed:

::

    check-bad-flat:         flat: FAIL flat-func-slow-setup   (WNS -3.584)
    check-bad-budgets:      budgets: FAIL budget-func-slow-tap, budgets: OPEN budget-func-slow-flag
    check-bad-tm2-spacing:  tm2: violation at (0.000, 25.000) to (200.000, 28.000): 3.000 um apart for 200.000 um

A run with a missing SPEF file stopped at once with
``flat: FAIL func-slow: /nonexistent.spef is missing`` and exit 1, and left
no port table behind.
