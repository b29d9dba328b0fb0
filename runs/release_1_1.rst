Release 1.1
===========

Release 1.1 is commit 541a54c. It was checked out clean beside the
machine's kit and tools, and ``make signoff`` was run there (35 minutes on
8 threads; it exited 0). ``make signoff`` builds both levels to GDS and
their views, runs the sign-off command at each level, then the project's
own checks, ``make handoff`` and ``make check-handoff`` among them, and
each check's failing case. ``signoff run signoff/NAME.toml --release``
then ran at each level on that build, each with an ``--out`` of its own.

The layouts are strip run 20 and top run 28 of the run table. The
figures in ``runs/signoff.csv`` were written by record runs
(``signoff run signoff/NAME.toml --record``) on those layouts, in the
working build that the release commit's files made; the release build's
DEF files of both levels are byte for byte the same as those the record
runs read (the GDS files differ in their header's date only), and the
``record`` check of the release build passed at both levels.

What changed since release 1.0
------------------------------

* The locked top limits compute ``die_aspect`` as ``die_width_um /
  die_height_um``; the goal passes at 3.497, and its pending row is gone.
* Every signal edge is held to 1.2 ns in both levels' constraints
  (specification, "Sizes and margins"); sign-off's configurations name
  the limit. Tie cells now drive one pin each, since a buffered tie net
  had 1.55 ns edges that only sign-off followed.
* The top keeps the partition's port conditions: a buffer beside each
  partition pin. The tap driver and the trail group were stated again,
  and ``make port-conditions`` is a check in ``make signoff`` with a
  failing case (run record "Port conditions").
* The top's tree is balanced against the partitions' port registers, and
  the compensations for the old offset are out; the partition's min
  budgets are zero (run record "The top's tree balanced to the
  partitions' port registers", constraints guide, "Budgets of the
  balanced top").
* The flat summaries and the budget table have make rules of their own,
  so ``make -j flat handoff`` cannot copy a stale report.

make signoff
------------

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    figures: ... cell_area_um2=6.231e+05 power_mw=78.787 period_ns=6.6667 setup_slack_ns=0.033571 hold_slack_ns=0.090624
    SIGNOFF PASS pienzara_c2c: 32 passed; not applicable: frozen, faults
    figures: ... cell_area_um2=4.7937e+05 power_mw=343.4 period_ns=6.6666 setup_slack_ns=0.51747 hold_slack_ns=0.066349 ... die_aspect=3.497
    signoff: every level and every own check passed

Both levels are signed off. The project's own checks::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.227
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.066
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.227
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.066
    budgets: PASS
    ports: PASS every group keeps the partition's stated drivers and loads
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
    equiv: c2c_strip ended with exit 0, verdict EQUIVALENT, after 69 s
    equiv: pienzara_c2c ended with exit 0, verdict EQUIVALENT, after 6 s

Every bad case failed as it must, the new one among them::

    ports: FAIL 2 conditions exceeded                (scan outputs at 433 fF, taps driven by sg13g2_buf_1)

The four exit criteria held in this one build: sign-off at both levels,
flat timing clean in both modes at both corners for all four instances,
every partition port group of every instance within its frozen budget,
and the 11-cycle flag latency in RTL (strip bench) and on the routed
netlist. The partition's port conditions hold on every group in the
routed top.

View read-back
--------------

The top's slow timing view, timed in a one-instance wrapper with the top's
func constraints and derates, against flat timing less the path's
reconvergence credit::

    handoff: PASS model-tap-in   ... gap +0.0002 ns
    handoff: PASS model-rec-in   ... gap +0.0001 ns
    handoff: PASS model-rec-out  view 2.1439 flat 2.2736 less reconvergence credit 0.1252 ns, gap -0.0045 ns
    handoff: PASS model-axi-in   ... gap +0.0014 ns
    handoff: PASS model-axi-out  view 3.1141 flat 3.5887 less reconvergence credit 0.4729 ns, gap -0.0017 ns
    handoff: OPEN model-scan-in  (listed) view 1.6718 flat 1.6493 ..., gap +0.0225 ns
    handoff: OPEN model-scan-out (listed) view 1.8517 flat 1.9301 less reconvergence credit 0.0450 ns, gap -0.0334 ns
    handoff: NOTE model-reset not compared, since the view cannot hold a bound that ignores the clock's latency

The scan groups miss the 20 ps; they stand in ``signoff/pending`` with
their figures. The same view written from partition views whose clock
figures were left as written gave the same gaps (top run 27), so they do
not come from the views' clock figures. They lie in the partition's view
against its netlist on the scan paths of ``u_strip3``; the scan ports
carry data in ``shift`` only, at 40 ns.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the release build:

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pienzara_c2c: 32 passed; not applicable: frozen, faults

Both levels pass the release bars, ``record`` and ``goals`` among them.
The kit's extra design rules and the density check were not run at
either level, as at every release of over 10,000 cells; the notes of the
runs say so. The mutant checks leave the survivors that ``tb/README.rst``
lists with their reasons.

Listed misses
-------------

``signoff/pending`` of the release holds the four-state top run
``scans`` and the two view read-back rows above. Nothing else stands
open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``c2c_strip``
     - ``pienzara_c2c``
   * - setup / hold slack (ns)
     - 0.034 / 0.091
     - 0.517 / 0.066
   * - cells at synthesis
     - 33,859
     - 13,396 own, 148,832 with four partitions
   * - standard-cell area (um2)
     - 623,105
     - 479,370
   * - power (mW, typical, workload, estimate)
     - 78.8
     - 343.4
   * - static drop VDD / VSS
     - 0.128% / 0.154%
     - 0.646% / 0.686%
   * - the top's registers against the partitions' port registers (ns)
     -
     - -0.026 to +0.032 (slow), -0.057 to -0.001 (fast)
