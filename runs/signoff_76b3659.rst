Full sign-off of both levels at commit 76b3659
==============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean checkout of commit
76b3659. It built both levels to GDS, ran the sign-off command on the
partition and then on the top, ran the project's own checks on the
finished layouts, and saw each own check fail on its bad case. The whole
run took 51 minutes 39 seconds. The strip's testbench there is the one
whose four survivors are listed in ``tb/README.rst``; the top's bench
includes the neighbour sweep of the ``mirror`` run.

Sign-off command
----------------

::

    SIGNOFF PASS c2c_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_flag_latency_cycles=11 synth_cells=33927 cell_area_um2=5.9496e+05
             power_mw=78.772 period_ns=6.6667 setup_slack_ns=0.12459 hold_slack_ns=0.033375

    SIGNOFF PASS pienzara_c2c: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_pixels_per_cycle=8 bench_line_rate_khz=288.46 synth_cells=13549
             cell_area_um2=4.4806e+05 power_mw=342.43 period_ns=6.6666
             setup_slack_ns=0.47678 hold_slack_ns=0.041871

Every check passed at both levels, among them slack, clocks, electrical,
drc, lvs, ir, equiv, crossings, bench, coverage, mutants, levels and record.
The top's drc and lvs took the strip as a black box, passed in the strip's
own run of the same GDS. ``levels`` is not applicable at the strip, which
holds no hardened block. The mutant check left these survivors, within its
bars:

::

    survivor 18 (all): rtl/strip/strip_input.sv:64: u_input.tap_sof_q is never reset
    survivor 20 (all): rtl/strip/tap_select.sv:30: 'index == 4'(i)' stuck at 0, in the logic of u_taps.g_neighbor[0].odd_pixels
    survivor 30 (all): rtl/strip/c2c_strip.sv:230: bit 1 of a constant inverted in 'stage_valid[STAGES-1] ? compare_hit : 2'd0'
    survivor 31 (all): rtl/strip/strip_input.sv:64: u_input.tap_valid_q is never reset
    survivor 13 (all): rtl/top/recipe_bus.sv:84: u_recipe_bus.cfg_we is never reset
    survivor 99 (control): rtl/strip/strip_input.sv:64: u_strip1.u_input.tap_valid_q is never reset
    survivor 102 (control): rtl/strip/strip_input.sv:125: u_strip2.u_input.line_open stuck at 1

The three survivors of the top are shown in ``tb/README.rst`` to be
equivalent under every stimulus that the specification allows. The strip's
bench was improved after this run (below), which caught two of its four.

Own checks
----------

::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.119 | u_strip0 setup 1.446 hold 0.866 | ...
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.041 | u_strip0 setup 4.467 hold 0.265 | ...
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.119 | ...
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.041 | ...
    budgets: PASS
    tm2: PASS no wide TopMetal2 lines closer than 5 um over 50 um
    netsim: c2c_strip scan shift               pass    622 ms
    netsim: pienzara_c2c scan shift            pass   1773 ms
    netsim: c2c_strip outputs after reset      pass    621 ms
    netsim: pienzara_c2c outputs after reset   pass   3138 ms
    netsim: c2c_strip workload                 pass   2108 ms
    check: all 7 items passed      (c2c_strip)
    check: all 11 items passed     (pienzara_c2c)
    equiv: c2c_strip ended with exit 0, verdict EQUIVALENT, after 97 s
    equiv: pienzara_c2c ended with exit 0, verdict EQUIVALENT, after 6 s

The top's equivalence proof starts from a reset with no clock tick counted
and without the control rule, since it has two clocks, so its reset
assumption is weaker than the strip's (``tools/README.rst``).

Every bad case failed as it must: the floorplan checks of both levels, flat
timing with a late clock (``WNS -3.698``), the budget check with late ports,
the TopMetal2 spacing check, the four netlist simulations, the flow gate,
and the equivalence proof on a strip netlist with one NAND turned into a
NOR (``NOT-EQUIVALENT``, the swapped cell named as the suspect, after
820 s).

Benches after this run
----------------------

Commit 51a0a9a merged later changes of both benches: the top's ``mirror``
run sweeps every neighbor over its tap columns and row slots, and the strip
bench checks its flag outputs at 0 while ``flag_valid`` is low, drives its
ports through resets and adds the ``taps`` run. The layout and RTL are those
of 76b3659. On 51a0a9a, ``signoff run --only lock,design,bench,coverage,mutants``
passed at both levels, and ``--only gatesim`` passed on the layouts of
76b3659::

    c2c_strip      PASS bench 14 of 14, coverage, mutants (28 of 30 caught, 20 of 20 in control)
    pienzara_c2c   PASS bench 16 of 16, coverage, mutants (29 of 30 caught, 18 of 20 in control)
    c2c_strip      PASS gatesim 22 of 22
    pienzara_c2c   PASS gatesim 24 of 24

The survivors left are those of ``tb/README.rst``: two registers of
``strip_input`` without reset, and at the top ``cfg_we`` without reset,
``tap_valid_q`` of strip 1 without reset and ``line_open`` of strip 2 stuck
at 1, each argued there to change no output.
