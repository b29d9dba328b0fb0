Release 1.0
===========

Release 1.0 is commit 0e0b9cc. It was checked out clean beside the
machine's kit and tools, and ``make signoff`` was run there (63 minutes on
8 threads). ``make handoff`` ran inside it. ``signoff run --release`` was
then run at each level on that build.

make signoff
------------

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    figures: ... power_mw=78.873 period_ns=6.6667 setup_slack_ns=0.18231 hold_slack_ns=0.086002
    SIGNOFF OPEN pienzara_c2c (not signed off): 31 passed; open: goals; not applicable: frozen, faults
    figures: ... power_mw=343.25 period_ns=6.6666 setup_slack_ns=0.39366 hold_slack_ns=0.032012
    OPEN  goals        4 of 5 items passed
            error die_aspect: this run measured no figure width_um; ... [open: the locked goal's formula ...]

The partition is signed off. The top is not: its one open item is the
locked goal ``die_aspect``, whose formula divides ``width_um`` by
``height_um``. Sign-off measures ``die_width_um`` (4,956.96) and
``die_height_um`` (1,417.50), which give 3.497:1, within the goal's 3.45 to
3.55, but no figure of those names, so the goal cannot be judged. The row
stands in the pending list. The outline goals ``die_area_um2`` passed at
both levels, and the ``record`` check held both levels' figures within 2%
of ``runs/signoff.csv``.

The project's own checks::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.254
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.030
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.254
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.030
    budgets: PASS
    handoff: 86 files in build/handoff, listed in build/handoff/manifest.csv
    handoff: PASS, 4 listed misses
    tm2: PASS no wide TopMetal2 lines closer than 5 um over 50 um
    scan-sim: every chain of c2c_strip pienzara_c2c shifts
    reset-x-sim: no control output of c2c_strip pienzara_c2c is unknown after reset
    netlist-latency: c2c_strip flag latency 11 cycles on the finish netlist
    sim-strip: 0 failed, 0 listed misses
    sim-top: 0 failed, 1 listed misses
    check: all 7 items passed                      (c2c_strip)
    check: all 11 items passed                     (pienzara_c2c)
    equiv: c2c_strip ended with exit 0, verdict EQUIVALENT, after 91 s
    equiv: pienzara_c2c ended with exit 0, verdict EQUIVALENT, after 7 s

The four exit criteria held in this one build: sign-off at both levels (the
top open on the locked goal above), flat timing clean in both modes at both
corners for all four instances, every partition port group of every
instance within its frozen budget, and the 11-cycle flag latency in RTL
(strip bench) and on the routed netlist.

Every bad case failed as it must but one. The equivalence proof's bad case,
which turned the first two-input NAND of the strip's netlist into a NOR,
ended undecided::

    equiv: c2c_strip ended with exit 2, verdict INCONCLUSIVE, after 1120 s
    equiv: c2c_strip FAILED, expected exit 1 and verdict NOT-EQUIVALENT

so ``make signoff`` exited 2. The swapped gate lay too deep to refute within
the budget. Commit 8477df3 swaps the AND gate in front of the register of
``flag_hit[0]`` instead, which the proof refutes in 29 s on the same
netlist::

    equiv: Found difference for PO: flag_hit[0] (index 0)
    equiv: the proof of c2c_strip found the swapped cell

A whole ``make signoff`` has not been run since that change.

Listed misses
-------------

``signoff/pending`` of the release holds the locked aspect goal above, the
four-state top run ``scans``, and four read-back gaps of the top's slow
timing view against flat timing (record outputs +0.148 ns, AXI outputs
-0.274 ns, scan outputs +0.207 ns, scan inputs +0.0204 ns). The inputs of
taps, stream ready and AXI agree within 4 ps.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the release build, each in a
folder of its own::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    ERROR goals        4 of 5 items passed
    SIGNOFF FAIL pienzara_c2c (not signed off): 31 passed; failed: goals; not applicable: frozen, faults

At a release nothing may stand open, so the locked goal ``die_aspect``,
which cannot be judged, fails the top's release run. Every other check of
the release bars passed at both levels. The kit's extra design rules were
not run at either level, as at every release of over 10,000 cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``c2c_strip``
     - ``pienzara_c2c``
   * - setup / hold slack (ns)
     - 0.182 / 0.086
     - 0.394 / 0.032
   * - cells at synthesis
     - 33,859
     - 13,395 own, 148,831 with four partitions
   * - standard-cell area (um2)
     - 596,063
     - 454,436
   * - power (mW, typical, workload, estimate)
     - 78.9
     - 343.2
   * - static drop VDD / VSS
     - 0.175% / 0.162%
     - 0.666% / 0.674%
