Port conditions
===============

Until this record every port of both levels was driven by ``sg13g2_buf_4``
and loaded with 10 fF, figures that nothing derived. The top's figures now
come from the chip around it and the partition's from the routed top
(specification, "Port conditions at the chip" and "Partition port
conditions").

Partition
---------

``make port-conditions`` reads the routed top and its slow-corner wires and
gives, for each port group, the input pin with the slowest edge over all
four instances, with its driver and net, and the heaviest net on an output
pin. On the routed top of the sign-off run of commit 76b3659 (wires
extracted by the router at max RC)::

    group      dir    pin                        driver                net_ff  slew_ns
    tap        input  u_strip1/tap_data[1]       sg13g2_sdfrbpq_1       188.6 1.193760
    lead       input  u_strip1/lead_data[1]      sg13g2_buf_2           285.7 0.901815
    trail      input  u_strip0/trail_data[4]     sg13g2_sdfrbpq_1       148.7 0.937478
    recipe     input  u_strip1/cfg_wdata[28]     sg13g2_buf_2           285.8 0.928973
    reset      input  u_strip3/rst_n             sg13g2_buf_2           238.8 0.779836
    scan_in    input  u_strip1/scan_in[4]        sg13g2_buf_2           258.1 0.836906
    scan_en    input  u_strip0/scan_en           sg13g2_buf_1           114.1 0.720838
    test_mode  input  u_strip3/test_mode         sg13g2_buf_4           419.5 0.772396
    clock      input  u_strip1/clk               sg13g2_buf_8           101.5 0.098847
    flags      output u_strip3/flag_diff[11]     -                      125.6        -
    status     output u_strip1/stat_overrun      -                       27.5        -
    scan_out   output u_strip2/scan_out[7]       -                      147.3        -

The slowest tap and trail edges come from top registers that drive the
channel and band wires directly. Their ``sg13g2_sdfrbpq_1`` output stage
drives like ``sg13g2_buf_1`` (4.35 kOhm from the slow corner's delay tables,
the same as ``sg13g2_buf_1``, ``sg13g2_inv_1`` and ``sg13g2_mux2_1``), so
the constraints name the buffer. Each load takes a tenth more than the net,
for later builds of the top.

Effect on the partition
-----------------------

The driving cells add their own delay to each input budget, which counts to
the pin, and the loads slow the outputs. The strip's worst path of each
group after routing, from the finish stage's port report (func, both
corners):

.. list-table::
   :header-rows: 1

   * - group
     - setup slack, ``sg13g2_buf_4`` and 10 fF (ns)
     - setup slack, derived (ns)
   * - tap
     - 1.352
     - 0.542
   * - lead
     - 1.681
     - 0.726
   * - trail
     - 1.556
     - 1.010
   * - recipe
     - 1.361
     - 0.514
   * - reset
     - 0.787
     - 0.642
   * - scan in
     - 0.746
     - 0.596
   * - flags out
     - 2.169
     - 1.628
   * - status out
     - 1.544
     - 1.415

Before is the finish stage of the strip on commit 8ace92a with the old
conditions, after is strip run 15 of the run table. Every group keeps over
0.5 ns, so the partition closed again without other changes.

Effect on the top
-----------------

The top's own conditions changed its routed slack little (top run 4), but
flat timing and the partitions' frozen budgets did not hold on the new
partition (top runs 5 to 12). The partition's tree now spreads wider (its
slow view gives a clock tree path of 1.08 to 1.75 ns, against 1.03 to
1.50 ns before), and the top's tree, which balances its own registers
against each partition's latest register, puts them 0.49 ns after the
partitions' mean arrival at the slow corner and 0.28 ns at the fast one
(0.16 and 0.09 ns before). Flat timing counts every budget from the mean
over all registers, so::

    flat: FAIL func-fast WNS 0.000 TNS 0.000 worst hold -0.048     (top run 5, tap_data[44])
    budgets: flag   output u_strip2  20  3.400  0.426  0.426  0.050  -0.014  FAIL   (top run 8)
    budgets: stat   output u_strip3   2  4.000  4.017  1.092  0.200   2.823  FAIL   (top run 8)

Each fix went into the top's flow alone, where the cause lies:

.. list-table::
   :header-rows: 1

   * - miss
     - fix
   * - hold of the tap, scan and stream-ready inputs in flat timing
     - the flow holds the inputs of clk 0.15 ns harder than their budget
   * - min budget of the flag outputs (0.05 ns)
     - a ``sg13g2_dlygate4sd3_1`` behind each flag output of a partition
   * - min budget of the status outputs (0.2 ns)
     - a ``sg13g2_dlygate4sd1_1`` behind each status output
   * - max budgets of strip 3's scan ports (4.0 and 3.9 ns)
     - the flow times the top's scan ports at 2 ns instead of 1 ns

Giving the partitions' views no derate at the top (top run 5) was tried and
taken back. That derate is not a second one: the views carry the 5% in
their checks only, and the top's cell-delay derate adds it to their
clock-to-output arcs (integration notes, "Views and corners"). Taking it off
moved the top's hold repair and made the flag
budgets worse. Turning off the tree's useful skew changed nothing (top runs
9 and 10). With the four fixes (top run 13) flat timing passes in both
modes at both corners and every port group of every instance stays within
its frozen budget::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.321
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.067
    budgets: PASS

Not done
--------

The tree's offset between the top's registers and the partitions' is not
removed; the top's registers would need their tree balanced against each
partition's mean arrival, which the views do not give.

The conditions on the released top
-----------------------------------

``make port-conditions`` was run again on the released top (top run 17)
and on the top before its flow held edges to 1.2 ns (top run 14), both on
sign-off's parasitics at the slow corner. The derivation above read the
router's own extraction of an earlier top. The frozen conditions are the
partition's constraints; a mark (over) is where the top exceeds them in
load, or in slew against the edge that the derivation took::

    group      frozen driver, load   derived slew   run 14: net, slew       run 17: net, slew
    tap        buf_1, 210 fF         1.19 ns        142 fF, 0.91 ns         146 fF, 0.92 ns
    lead       buf_2, 315 fF         0.90 ns        154 fF, 0.97 (over)     160 fF, 1.01 (over)
    trail      buf_1, 165 fF         0.94 ns        142 fF, 0.90 ns         142 fF, 0.90 ns
    recipe     buf_2, 315 fF         0.93 ns        189 fF, 1.19 (over)     397 fF (over), 1.10 (over)
    reset      buf_2, 265 fF         0.78 ns        214 fF, 0.76 ns         173 fF, 0.60 ns
    scan_in    buf_2, 285 fF         0.84 ns        512 fF (over), 2.00     415 fF (over), 0.99 (over)
    scan_en    buf_1, 125 fF         0.72 ns        132 fF (over), 0.84     80 fF, 0.51 ns
    test_mode  buf_4, 460 fF         0.77 ns        345 fF, 0.66 ns         330 fF, 0.46 ns
    clock      buf_8, 115 fF         0.10 ns        122 fF (over), 0.07     173 fF (over), 0.15 (over)
    flags      140 fF                               13 fF                   11 fF
    status     30 fF                                79 fF (over)            85 fF (over)
    scan_out   165 fF                               538 fF (over)           433 fF (over)

So the partition was closed under lighter conditions than the released top
gives it on the lead, recipe, scan, clock and status groups; run 14, the
earlier release candidate, broke them as well. The crossings themselves are
judged on the real wires: flat timing of both netlists with sign-off's
parasitics passes in both modes at both corners, every partition port
group of every instance stays within its frozen budget, and the top's
sign-off holds the partition views' pins to their slew and capacitance
limits under the real loads. What stays open is the partition's own
sign-off under these conditions; deriving them again would reopen the
partition's closure, and was not done.

Release 1.1: the conditions kept by the top
-------------------------------------------

``make port-conditions`` is now a check. ``scripts/port_conditions.tcl``
writes every connected pin of the four instances, on sign-off's
parasitics at the slow corner, with its driving cell, the load outside the
partition's own pin and the edge at the pin; ``scripts/port_conditions.py``
takes each group's worst pin over the four instances and compares it with
the partition's constraints: the load with the stated load, the driving
cell's edge into the stated load with the stated driver's (both from the
kit's slow Liberty), and the edge at the pin with the stated driver's edge.
It fails where one is exceeded; ``make check-bad-port-conditions`` sees it
fail on the same table with the scan outputs loaded by 433 fF and the tap
inputs driven by ``sg13g2_buf_1``. Both run in ``make signoff``.

The loads in the earlier table above were the whole net, the partition's
own pin included. A partition pin's capacitance in the view is its inner
net (121 fF at ``clk``, 257 fF at ``scan_out[7]``), which the partition's
own sign-off already counts, so the check subtracts it. That is why the
released top's scan outputs read 174 fF here against 433 fF above.

Release 1.0's top (top run 17, commit 585724a), read by the check, fails
14 conditions. The same check on the top of this release (top run 26)
passes every group. Loads in fF, edges in ns at the slow corner; the
driver column gives the worst driving cell's edge into the stated load
against the stated driver's::

    group      stated              release 1.0 (run 17)                    release 1.1 (run 26)
    tap        buf_2, 210 fF (*)   load 197; driver sdfrbpq_1 FAIL          load 2; driver buf_2 0.681 / 0.681
    lead       buf_2, 315 fF       load 154; driver sdfrbpq_1 2.04 FAIL     load 165; driver buf_2 1.008 / 1.008
    trail      buf_2, 190 fF (*)   load 138; driver sdfrbpq_1 FAIL          load 165; driver buf_2 0.626 / 0.626
    recipe     buf_2, 315 fF       load 713 FAIL; driver buf_1 FAIL;        load 1; driver buf_2
                                   edge 1.10 FAIL
    reset      buf_2, 265 fF       driver mux2_1 1.73 FAIL                   load 1; driver buf_2
    scan_in    buf_2, 285 fF       load 412 FAIL; driver inv_1 FAIL;         load 2; driver buf_2
                                   edge 0.99 FAIL
    scan_en    buf_1, 125 fF       load 152 FAIL                             load 1; driver buf_2
    test_mode  buf_4, 460 fF       driver buf_1 2.88 FAIL                    load 1; driver buf_4
    clock      buf_8, 115 fF       load 52; edge 0.15                        load 9; edge 0.12
    flags      140 fF              load 5                                    load 5
    status     30 fF               load 56 FAIL                              load 5
    scan_out   165 fF              load 174 FAIL                             load 5

    (*) release 1.0 stated sg13g2_buf_1 and 210 fF for tap, sg13g2_buf_1
        and 165 fF for trail; the run-17 column is judged against those.

Each group took one of two courses:

.. list-table::
   :header-rows: 1

   * - groups
     - course
     - why
   * - recipe, reset, scan in, scan enable, test mode, tap, status, scan
       out, flags
     - fixed in the top: a buffer beside each partition pin
     - the top hung long wires straight on the partition's pins and drove
       its inputs from small or distant cells (a shared recipe bus net of
       713 fF, a ``sg13g2_buf_1`` on a ``test_mode`` pin, a
       ``sg13g2_mux2_1`` on ``rst_n``). The buffer and its net to the pin
       are left alone by every later repair, so an input sees the stated
       driver and a few fF, and an output drives only the buffer.
   * - tap
     - driver stated again as ``sg13g2_buf_2``, load kept at 210 fF
     - ``sg13g2_buf_1`` into 210 fF gives 1.32 ns at the slow corner, over
       the edge limit of 1.2 ns (specification, "Sizes and margins"); the
       top's buffer at each tap pin is a ``sg13g2_buf_2``.
   * - lead, trail
     - fixed in the top where it can be; trail derived again
     - these pins face the channels below the link registers' fences,
       where the top has no rows (top floorplan guide), so a pin's buffer
       stands at the channel head and drives up to 580 um of channel
       wire. Lead keeps its 315 fF. Trail, stated at 165 fF, read
       169.7 fF (top run 20), so it was derived once from that routed top
       with a tenth added, as ``sg13g2_buf_2`` and 190 fF, and frozen.
   * - clock
     - kept
     - the top's tree drives each partition's ``clk`` with a
       ``sg13g2_buf_16`` or ``sg13g2_inv_16`` close by.

The partition was closed and signed off under these conditions (strip
run 20 and the release build).
