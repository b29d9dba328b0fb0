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
conditions, after is strip run 13 of the run table. Every group keeps over
0.5 ns, so the partition closed again without other changes. The top's own
conditions changed its routed slack little (top run 4).
