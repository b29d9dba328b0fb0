Release 1.0
===========

Release 1.0 is commit c8512f5. It was checked out clean beside the
machine's kit and tools, and ``make signoff`` was run there (36 minutes on
8 threads; it exited 0). ``make handoff`` and ``make check-handoff`` run
inside it. On that build, ``signoff run signoff/NAME.toml --record`` then
wrote ``runs/signoff.csv`` at each level, and ``signoff run
signoff/NAME.toml --release`` ran at each level, each in a folder of its
own. The sign-off command takes no ``--record`` in a release run, so the
figures were recorded in a run of their own first.

An earlier attempt at this release, on commit 0e0b9cc, ended with ``make
signoff`` at exit 2: the equivalence proof's bad case, which turned the
first two-input NAND of the strip's netlist into a NOR, ended undecided
after 1,120 s. The bad case now swaps the AND gate in front of the
register of ``flag_hit[0]``, and the proof refutes it in 17 s. Between the
two commits, the view read-back also changed: the read-back keeps the top's
derates on the view and takes flat timing's in-block reconvergence credit
off. Neither change touches a layout, and every sign-off figure below
equals that of the earlier build.

make signoff
------------

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    figures: ... power_mw=78.873 period_ns=6.6667 setup_slack_ns=0.18231 hold_slack_ns=0.086002
    SIGNOFF OPEN pienzara_c2c (not signed off): 31 passed; open: goals; not applicable: frozen, faults
    figures: ... power_mw=343.25 period_ns=6.6666 setup_slack_ns=0.39366 hold_slack_ns=0.032012
    signoff: every level and every own check passed

The partition is signed off. The top is not: its one open item is the
locked goal ``die_aspect``, whose formula divides ``width_um`` by
``height_um``. Sign-off measures ``die_width_um`` (4,956.96) and
``die_height_um`` (1,417.50), which give 3.497:1, within the goal's 3.45 to
3.55, but no figure of those names, so the goal cannot be judged. The row
stands in the pending list. The outline goals ``die_area_um2`` passed at
both levels.

The project's own checks::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.254
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.030
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.254
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.030
    budgets: PASS
    handoff: 90 files in build/handoff, listed in build/handoff/manifest.csv
    handoff: PASS, 2 listed misses
    tm2: PASS no wide TopMetal2 lines closer than 5 um over 50 um
    scan-sim: every chain of c2c_strip pienzara_c2c shifts
    reset-x-sim: no control output of c2c_strip pienzara_c2c is unknown after reset
    netlist-latency: c2c_strip flag latency 11 cycles on the finish netlist
    sim-strip: 0 failed, 0 listed misses
    sim-top: 0 failed, 1 listed misses
    check: all 7 items passed                      (c2c_strip)
    check: all 11 items passed                     (pienzara_c2c)
    equiv: c2c_strip ended with exit 0, verdict EQUIVALENT, after 93 s
    equiv: pienzara_c2c ended with exit 0, verdict EQUIVALENT, after 5 s

Every bad case failed as it must, the equivalence proof's among them::

    equiv: c2c_strip ended with exit 1, verdict NOT-EQUIVALENT, after 17 s
    equiv: Found difference for PO: flag_hit[0] (index 0)
    equiv: the proof of c2c_strip found the swapped cell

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

    handoff: PASS model-tap-in  ... gap +0.0039 ns
    handoff: PASS model-rec-in  ... gap +0.0043 ns
    handoff: PASS model-rec-out view 1.4966 flat 1.5588 less reconvergence credit 0.0559 ns, gap -0.0063 ns
    handoff: PASS model-axi-in  ... gap +0.0012 ns
    handoff: PASS model-axi-out view 3.2890 flat 3.7710 less reconvergence credit 0.4794 ns, gap -0.0026 ns
    handoff: OPEN model-scan-in (listed as handoff-model-scan-in) ... gap +0.0205 ns
    handoff: OPEN model-scan-out (listed as handoff-model-scan-out) ... gap -0.0260 ns

Record runs
-----------

``signoff run signoff/NAME.toml --record`` on the release build::

    SIGNOFF PASS c2c_strip: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN pienzara_c2c (not signed off): 30 passed; open: goals; not applicable: frozen, faults, record

``runs/signoff.csv`` was written by these runs. The earlier record came
from development runs. The partition's figures moved by under 0.03%. The
top's earlier figures were those of a layout before its last flow changes,
and they moved more:

* hold slack: 0.067 to 0.032 ns;
* setup slack: 0.407 to 0.394 ns;
* cell area: up 0.45%;
* power: down 0.1%.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the release build, with the
record above in place::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    ERROR goals        4 of 5 items passed
    SIGNOFF FAIL pienzara_c2c (not signed off): 31 passed; failed: goals; not applicable: frozen, faults

At a release nothing may stand open, so the locked goal ``die_aspect``,
which cannot be judged, fails the top's release run. Every other check of
the release bars passed at both levels, ``record`` among them. The kit's
extra design rules were not run at either level, as at every release of
over 10,000 cells.

Listed misses
-------------

``signoff/pending`` of the release holds the locked aspect goal above, the
four-state top run ``scans``, and two read-back gaps of the top's slow
timing view against flat timing: scan inputs +0.0205 ns and scan outputs
-0.0260 ns, against 0.020 ns allowed.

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
