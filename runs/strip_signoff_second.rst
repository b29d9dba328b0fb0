Second full sign-off of c2c_strip
=================================

The sign-off command ran in full on the strip built from commit 40114a1, in a
clean worktree (``make finish-c2c_strip abstract-c2c_strip``, then
``signoff run signoff/c2c_strip.toml -j 8``). It took 18 minutes, of which
the DRC deck took 10. The worktree had no lock folder beside it, so ``lock``
read N/A; CI compares the lock on every landing.

Every check of the first run that failed now passes, after the flow's
repairs kept 0.4 ns of setup, 0.1 ns of hold and 15% of slew and load in hand
for the max-RC corner, and the clock tree bounded the span of its leaf
clusters. The only miss is ``record``, since ``runs/signoff.csv`` had no row
yet.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for c2c_strip
    SIGNOFF FAIL c2c_strip (not signed off): 28 passed; failed: record
    figures: bench_flag_latency_cycles=11 synth_cells=33812 die_area_um2=1.3925e+06
             cell_area_um2=5.9217e+05 power_mw=79.84 period_ns=6.6667
             setup_slack_ns=0.068678 hold_slack_ns=0.058103

.. list-table::
   :header-rows: 1

   * - figure
     - first run (894df82)
     - second run (40114a1)
   * - checks failed
     - structure, electrical, clocks, record
     - record
   * - setup slack (ns)
     - 0.146
     - 0.069
   * - hold slack (ns)
     - 0.042
     - 0.058
   * - die area (um2)
     - 1,552,600
     - 1,392,500
   * - cell area (um2)
     - 582,750
     - 592,170
   * - power (mW)
     - 77.5
     - 79.8

Four mutants of 50 survive in both runs, within the bars: ``tap_sof_q``
and ``tap_valid_q`` of ``strip_input`` without reset, one column index of
``tap_select``, and a constant of the ``flag_hit`` mux when no flag is valid.
They are listed in the testbench description as weaknesses to be answered by
better tests.
