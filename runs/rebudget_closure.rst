Rebudget and closure of both levels
===================================

These runs applied and froze the port budgets of the rebudget, rebuilt both
levels on them, and closed what a full sign-off of each level then found.
Each level was built with ``make finish-c2c_strip abstract-c2c_strip`` and
``make finish-pienzara_c2c VIEWS_c2c_strip=build/c2c_strip/abstract``, then
judged with ``make flat budgets`` and the sign-off command. The full
sign-off runs of this record (commit 62435b2) ran both levels side by side,
so the top's drc, lvs and levels checks read a partition that no run of its
own had yet judged. Those three results are left out below.

Mutant baseline of the top
--------------------------

The top's mutant check failed before any mutant was on::

    with no mutant on, run test=workload of pienzara_c2c_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL

Every run read 0 from the recipe registers and received no record. The
recipe write in ``axi_regs`` placed each byte by a computed part-select.
The mutant check writes the RTL back from Yosys, which turned that write
into a shift by a negative amount, and Verilator read the shift as out of
range, so no recipe write landed. The write now decodes one enable a byte
with constant part-selects, which is the same function. The next mutant
run of the top caught 27 of 30 mutants overall and 18 of 20 in control
logic, and the top's mutants joined CI.

Frozen budgets
--------------

The strip's constraints now give each port group its own func budget from
the rebudget, and the strip's sign-off configuration holds them to the same
figures. Flat timing of the rebuilt levels then missed two minimums at the
fast corner:

::

    budgets: lead   input  u_strip1      18    3.950    0.663    0.539    0.150    0.137  FAIL
    budgets: tap    input  u_strip0      20   20.000    0.493    0.728    0.100    0.078  FAIL   (shift)

The shift mode had kept the first budget's 0.1 ns minimum on every input,
above the frozen func minimums of the tap (0.05) and scan (0.05) groups. Hold
paths are the same at either period, so shift now keeps each group's func
minimum. The lead miss went away with the top's new clock routing below.

Full sign-off of both levels
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - check
     - line
   * - c2c_strip
     - electrical
     - ``capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer9226/X 302.4 fF (at most 300)``
   * - pienzara_c2c
     - slack
     - ``hold/func/fast_1p32V_m40C: -0.076362 ns, tap_sol to u_tap_stage.in_sol$_DFF_PP0_/D; 34 of 10640 endpoints miss``
   * - pienzara_c2c
     - clocks
     - ``port_skew/func/slow_1p08V_125C/clk: 0.5274 ns (at most 0.5), u_tap_stage.in_data[23]$_DFF_P_/CLK at 2.997, mean 2.47``

Every other check of the strip passed, among them drc, lvs, mutants and
slack (setup +0.125 ns, hold +0.033 ns). The top passed its remaining
checks except ``record``, and its drc found no well-spacing marker beside
the queue SRAMs any more.

Strip load
  A ``sg13g2_buf_1`` drove a 386 um net of 268 fF in the flow's extraction.
  The routed repair acts only on limits that are broken there, and sign-off
  reads the slow corner about a tenth heavier. The route stage now repairs
  slew and load with their 15% margins on the extracted wires after the
  timing repair, and routes the changes.

Top clock
  The tree's branches from the south band to the north band cross 1.2 mm
  through a channel. After routing on Metal2 to Metal5 one such net,
  ``clknet_7_6_0_clk`` (393 fF), delayed the tap input registers by
  0.38 ns at the fast corner, where the placement estimate had balanced
  them within 0.06 ns of the mean. Those registers then stood 0.32 ns after
  the mean in the flow's extraction and 0.53 ns in sign-off's, which
  failed the port skew and left the tap inputs short of hold. The top's
  clock now routes on Metal4 and Metal5, and the tree is estimated on
  Metal4. The tap and AXI port registers then lay within 0.073 ns of the
  mean after routing.

Status budget
  With the new clock the status output ``stat_clamp`` of ``u_strip1`` left
  0.123 ns outside the strip at the fast corner, against the frozen minimum
  of 0.2 ns. Its register in the top, ``u_recipe_bus.status[1]``, is
  clocked 0.14 ns after the strip's mean arrival. A delay cell
  (``sg13g2_dlygate4sd1_1``) now follows each status output of each strip,
  since status has about 1 ns of setup to spare.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - strip, sign-off load at the slow corner
     - 302.4 fF (over)
     - within limits, electrical passes
   * - strip, sign-off setup / hold
     - +0.125 / +0.033 ns
     - +0.125 / +0.033 ns
   * - top, sign-off hold at the fast corner
     - -0.076 ns
     - +0.042 ns
   * - top, sign-off setup
     - +0.487 ns
     - +0.477 ns
   * - top, worst port register from the mean (slow)
     - 0.527 ns
     - within the limit, clocks passes
   * - flat timing, worst hold (fast)
     - 0.019 ns
     - 0.041 ns
   * - budgets, min misses
     - lead 0.137 (u_strip1), then status 0.123 (u_strip1)
     - none, every group of every instance passes
   * - top cell area
     - 453,558 um2
     - 448,057 um2

Flat timing on commit a867717 (``make flat budgets tm2-spacing``) passed
in both modes at both corners, and every port group of every instance met
its frozen budget::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.119 | u_strip0 setup 1.446 hold 0.866 | u_strip1 setup 2.434 hold 0.762 | u_strip2 setup 1.783 hold 0.727 | u_strip3 setup 0.845 hold 0.846
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.041 | u_strip0 setup 4.467 hold 0.265 | u_strip1 setup 4.361 hold 0.223 | u_strip2 setup 4.185 hold 0.218 | u_strip3 setup 3.805 hold 0.269
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.119 | ...
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.041 | ...
    budgets: PASS
    tm2: PASS no wide TopMetal2 lines closer than 5 um over 50 um

The worst flat setup slack was +0.102 ns (func, slow corner).

The after figures of the top come from
``signoff run signoff/pienzara_c2c.toml --only slack,electrical,clocks,sdc,constrained``
on commit a867717, and those of the strip from ``--only
slack,electrical,clocks`` on commit da53a31. The full sign-off of both
levels on the final commit is recorded in ``runs/signoff.csv`` and in the
README.
