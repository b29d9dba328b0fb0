First full sign-off of c2c_strip
================================

The sign-off command ran in full on the strip built from commit 894df82
(``make finish-c2c_strip`` in a clean worktree, then ``signoff run
signoff/c2c_strip.toml -j 6``). It took 14 minutes. The run was made outside
the project's lock folder, so ``lock`` read N/A here; CI compares the lock.

Result: ``SIGNOFF FAIL``, 25 checks passed, 4 failed.

::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst remap13458/A 2.843 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer1667/X 319.7 fF (at most 300)
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 282.33 ps (at most 150), u_window.g_row[6].pixels[206]$_DFF_P_/CLK; 4 of 4224 pins over
    ERROR record       runs/signoff.csv has no row for c2c_strip
    figures: bench_flag_latency_cycles=11 synth_cells=33812 cell_area_um2=5.8275e+05 power_mw=77.504
             period_ns=6.6667 setup_slack_ns=0.14631 hold_slack_ns=0.041544

Every other check passed, among them bench, gatesim, coverage, mutants (4
survivors of 50), equiv, rtl, crossings, slack in both modes at both corners,
routing, antenna, drc, lvs, power and ir.

Diagnosis and follow-up:

* ``test_mode`` is unread in the strip by design (its clock gates take
  ``scan_en``, and it has no synchronizer). It is now listed under
  ``[[allow]]`` with that reason.
* The slew and load misses are three pins left after routed repair on one
  high-fanout net each. They go to the flow's routed repair.
* Four window flops see a clock slew of 282 ps at the typical corner, on one
  leaf of the gated window clock. The tree's leaves need a smaller cluster or
  a stronger leaf buffer there.
* ``record`` needs a run with ``--record`` once the figures settle.
* Surviving mutants: ``tap_sof_q`` and ``tap_valid_q`` without reset, one
  tap-select column index, and a constant of the ``flag_hit`` mux when no
  flag is valid. The specification now states that the flag outputs are 0
  when ``flag_valid`` is low, so the bench can check it.
