Release 1.0
===========

Release 1.0 is commit 585724a. It was checked out clean beside the
machine's kit and tools, and ``make signoff`` was run there (40 minutes on
8 threads; it exited 0). ``make handoff`` and ``make check-handoff`` run
inside it. ``signoff run signoff/NAME.toml --release`` then ran at each
level on that build, each in a folder of its own.

The figures in ``runs/signoff.csv`` were written by record runs
(``signoff run signoff/NAME.toml --record``; the sign-off command takes no
``--record`` in a release run) on clean builds of the same layouts: the
partition's on commit c8512f5, the top's on commit 799f116, whose top
layout (top run 17) the release keeps.

Two earlier attempts came before it:

* Commit 0e0b9cc: ``make signoff`` exited 2, since the equivalence proof's
  bad case (the first two-input NAND of the strip's netlist turned into a
  NOR) ended undecided after 1,120 s. The bad case now swaps the AND gate
  in front of the register of ``flag_hit[0]``, which the proof refutes in
  under 20 s.
* Commit c8512f5: ``make signoff`` exited 0, with the top's view read-back
  short of the 20 ps on its scan ports (+20.5 ps and -26 ps, listed). The
  top's flow then held every edge to 1.2 ns (top run 17, commit 799f116),
  and the read-back met the 20 ps on every group. The clean build of
  799f116 failed only ``record`` at the top, on its better setup slack
  (0.617 ns against the recorded 0.394), until the top's record run.

make signoff
------------

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    figures: ... power_mw=78.873 period_ns=6.6667 setup_slack_ns=0.18231 hold_slack_ns=0.086002
    SIGNOFF OPEN pienzara_c2c (not signed off): 31 passed; open: goals; not applicable: frozen, faults
    figures: ... power_mw=343.05 period_ns=6.6666 setup_slack_ns=0.61662 hold_slack_ns=0.034849
    signoff: every level and every own check passed

The partition is signed off. The top is not: its one open item is the
locked goal ``die_aspect``, whose formula divides ``width_um`` by
``height_um``. Sign-off measures ``die_width_um`` (4,956.96) and
``die_height_um`` (1,417.50), which give 3.497:1, within the goal's 3.45 to
3.55, but no figure of those names, so the goal cannot be judged. The row
stands in the pending list. The outline goals ``die_area_um2`` passed at
both levels, and ``record`` passed at both.

The project's own checks::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.275
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.031
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.275
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.031
    budgets: PASS
    handoff: 90 files in build/handoff, listed in build/handoff/manifest.csv
    handoff: PASS, 0 listed misses
    tm2: PASS no wide TopMetal2 lines closer than 5 um over 50 um
    scan-sim: every chain of c2c_strip pienzara_c2c shifts
    reset-x-sim: no control output of c2c_strip pienzara_c2c is unknown after reset
    netlist-latency: c2c_strip flag latency 11 cycles on the finish netlist
    sim-strip: 0 failed, 0 listed misses
    sim-top: 0 failed, 1 listed misses
    check: all 7 items passed                      (c2c_strip)
    check: all 11 items passed                     (pienzara_c2c)
    equiv: c2c_strip ended with exit 0, verdict EQUIVALENT, after 94 s
    equiv: pienzara_c2c ended with exit 0, verdict EQUIVALENT, after 5 s

Every bad case failed as it must, the equivalence proof's among them::

    equiv: c2c_strip ended with exit 1, verdict NOT-EQUIVALENT, after 19 s

The four exit criteria held in this one build: sign-off at both levels (the
top open on the locked goal above), flat timing clean in both modes at both
corners for all four instances, every partition port group of every
instance within its frozen budget, and the 11-cycle flag latency in RTL
(strip bench) and on the routed netlist.

View read-back
--------------

The top's slow timing view, timed in a one-instance wrapper with the top's
func constraints and derates, against flat timing less the path's
reconvergence credit::

    handoff: PASS model-tap-in   ... gap +0.0036 ns
    handoff: PASS model-rec-in   ... gap +0.0031 ns
    handoff: PASS model-rec-out  view 1.7155 flat 1.7475 less reconvergence credit 0.0235 ns, gap -0.0085 ns
    handoff: PASS model-axi-in   ... gap -0.0009 ns
    handoff: PASS model-axi-out  view 3.3012 flat 3.7764 less reconvergence credit 0.4733 ns, gap -0.0019 ns
    handoff: PASS model-scan-in  ... gap +0.0013 ns
    handoff: PASS model-scan-out ... gap +0.0027 ns
    handoff: NOTE model-reset not compared, since the view cannot hold a bound that ignores the clock's latency

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the release build::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    ERROR goals        4 of 5 items passed
    SIGNOFF FAIL pienzara_c2c (not signed off): 31 passed; failed: goals; not applicable: frozen, faults

At a release nothing may stand open, so the locked goal ``die_aspect``,
which cannot be judged, fails the top's release run. Every other check of
the release bars passed at both levels, ``record`` among them. The kit's
extra design rules were not run at either level, as at every release of
over 10,000 cells.

Record runs
-----------

On the clean build of c8512f5 (partition) and of 799f116 (top)::

    SIGNOFF PASS c2c_strip: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN pienzara_c2c (not signed off): 30 passed; open: goals; not applicable: frozen, faults, record

The partition's figures moved by under 0.03% from the earlier record, which
came from development runs. The top's moved with its new layout: setup
slack 0.394 to 0.617 ns, hold slack 0.032 to 0.035 ns, cell area up 0.25%.

Listed misses
-------------

``signoff/pending`` of the release holds the locked aspect goal above and
the four-state top run ``scans``. Nothing else stands open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``c2c_strip``
     - ``pienzara_c2c``
   * - setup / hold slack (ns)
     - 0.182 / 0.086
     - 0.617 / 0.035
   * - cells at synthesis
     - 33,859
     - 13,395 own, 148,831 with four partitions
   * - standard-cell area (um2)
     - 596,063
     - 455,576
   * - power (mW, typical, workload, estimate)
     - 78.9
     - 343.1
   * - static drop VDD / VSS
     - 0.175% / 0.162%
     - 0.639% / 0.673%
