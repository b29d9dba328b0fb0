Release 1.4
===========

Release 1.4 is commit 7696545: release 1.3 with spare cells in the base
layers of both levels, ECO 2 on the top in metal alone (the ``REVISION``
register at 0x018, ``runs/eco_2.rst``), and a build that redoes a stage when
what it was built from changes in content (``runs/content_rebuild.rst``).
The commit was checked out clean beside the machine's kit and tools, and
``make signoff`` was run there (58 minutes on 8 threads, beside the CI run
below; it exited 0). ``make signoff`` builds the partition to GDS and its
views, the top on those views, ECO 1 on the top, ECO 2 on ECO 1 with the
patched copy's synthesis and ECO 2's views, runs the sign-off command for
the partition, the top, ECO 1 and ECO 2, then the project's own checks on
ECO 2's top, ``make handoff`` and ``make check-handoff`` among them, and
each check's failing case. ``signoff run signoff/NAME.toml --release`` then
ran for each configuration on that build, each with an ``--out`` of its
own, and ``signoff lock`` passed on the checkout, with the bench equal to
the locked one.

The partition is strip run 31, the top is top run 34, ECO 1 is run E6 and
ECO 2 is run R4 of the run table. The release build's DEF files of the
partition (after placement and finished), the top, ECO 1 and ECO 2 are byte
for byte the same as those of the working build, on which the record runs
wrote their rows of ``runs/signoff.csv``, and the ``record`` check of the
release build passed for all four (16, 18, 18 and 18 figures).

What changed since release 1.3
------------------------------

* Spare cells: 270 in 30 groups in the top, among the logic they may
  serve, with scan flops on their clock's tree, and 192 in 24 groups
  without flops in the partition (``flow/lib/spares.tcl``; floorplan guides,
  "Spare cells"). Their lists are in the hand-off.
* ECO 2: the RTL and bench patches, the gate list, the metal-only stage that
  holds every other wire and splices the routed nets into ECO 1's DEF, and
  its configuration, with the base layers and the masks from Via4 up held.
* The top's flow keeps hold repair off the sticky status registers' next
  states, so the partitions' status outputs stay within their 4.0 ns budget
  (top runs 33 and 34).
* The scan chain tracer and the top's floorplan check count unused spare
  flops apart from the chains.
* Each stage depends on a content stamp of its inputs, settings and the
  stage before it; the top takes the finished partition's views by
  default; plain ``make`` builds both ECOs.
* ``make handoff`` carries each level's spare list and names both ECOs.

make signoff
------------

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    figures: ... cell_area_um2=5.9704e+05 power_mw=79.143 period_ns=6.6667 setup_slack_ns=0.13553 hold_slack_ns=0.086751 ... layout_cells=38834
    SIGNOFF PASS pienzara_c2c: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... cell_area_um2=4.9344e+05 power_mw=345.23 period_ns=6.6666 setup_slack_ns=0.52123 hold_slack_ns=0.070623 ... die_aspect=3.497
    SIGNOFF PASS pienzara_c2c_eco1: 32 passed; not applicable: rebuilt, faults
    figures: ... cell_area_um2=4.9289e+05 power_mw=345.23 period_ns=6.6666 setup_slack_ns=0.52104 hold_slack_ns=0.070627 ... die_aspect=3.497
    SIGNOFF PASS pienzara_c2c_eco2: 33 passed; not applicable: faults
    figures: ... cell_area_um2=4.9289e+05 power_mw=345.23 period_ns=6.6666 setup_slack_ns=0.52104 hold_slack_ns=0.072212 ... die_aspect=3.497
    signoff: every level and every own check passed

The project's own checks, on ECO 2's top::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.225
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.071
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.225
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.071
    budgets: PASS
    ports: PASS every group keeps the partition's stated drivers and loads
    handoff: 92 files in build/handoff, listed in build/handoff/manifest.csv
    handoff: PASS, 1 listed misses
    tm2: PASS no wide TopMetal2 lines closer than 5 um over 50 um
    scan-sim: every chain of c2c_strip pienzara_c2c shifts
    reset-x-sim: no control output of c2c_strip pienzara_c2c is unknown after reset
    netsim: pienzara_c2c scans                 pass
    netsim: pienzara_c2c registers (REVISION)  pass
    netsim: [4868] REVISION checked in 24 reads
    netlist-latency: c2c_strip flag latency 11 cycles on the finish netlist
    sim-strip: 0 failed, 0 listed misses
    sim-top: 0 failed, 1 listed misses             (the frozen RTL)
    sim-top-eco1, sim-top-eco2: 0 failed, 0 listed misses
    check: all 7 items passed                      (c2c_strip, utilization 61.94%)
    check: all 11 items passed                     (ECO 2's top, 30 spare flops apart)
    equiv: c2c_strip ended with exit 0, verdict EQUIVALENT, after 81 s
    equiv: pienzara_c2c_eco1 ended with exit 0, verdict EQUIVALENT, after 5 s
    equiv: pienzara_c2c_eco2 ended with exit 0, verdict EQUIVALENT, after 5 s

Every bad case failed as it must: the floorplan checks of both levels, flat
timing, budgets, port conditions, TM2 spacing, the hand-off read-back, the
netlist simulations (chain tracer, dead scan enable, register without
reset, late flags, ``scans`` on the top before ECO 1, ``registers`` on ECO
1's netlist, where ``REVISION`` answers SLVERR), the four-state benches
without the pending list, the equivalence proof on a changed gate, and the
flow gate.

The four exit criteria held on ECO 2's top in this one build: sign-off of
the partition, the top and both ECOs; flat timing clean in both modes at
both corners for all four instances; every partition port group of every
instance within its frozen budget; and the 11-cycle flag latency in RTL
(strip bench) and on the routed netlist. The partition stands at 61.94%
after placement, under 62.0%, with sign-off setup +0.136 ns (release 1.3:
+0.067 ns) and hold +0.087 ns.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the release build:

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pienzara_c2c: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pienzara_c2c_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS pienzara_c2c_eco2: 33 passed; not applicable: faults

All four pass the release bars, ``record`` and ``goals`` among them, and
``rebuilt`` where a configuration compares committed views. ECO 2's
``frozen`` check holds its base layers and every mask from Via4 up, and its
goals give 0 cells added, removed, moved or resized and 38 nets rerouted of
at most 50. The mutant checks leave the survivors that ``tb/README.rst``
lists with their reasons.

``signoff lock`` on the checkout::

    pass files: 0 of 10 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 7696545, with an empty ``HOME``,
passed in 25 minutes (``ci: every step passed``), while the release build
ran beside it.

Listed misses
-------------

``signoff/pending`` of the release holds the four-state ``scans`` run of
the frozen top, whose fix is ECO 1, and the view read-back row of the scan
outputs (21.5 ps against 20 ps). The scan inputs' row left the list (9.2
ps). Nothing else stands open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``c2c_strip``
     - ``pienzara_c2c`` after ECO 2
   * - spare cells
     - 192 in 24 groups (release 1.3: none)
     - 270 in 30 groups, 13 of them used by ECO 2
   * - utilization after placement
     - 61.94% (release 1.3: 61.70%)
     - not held (the top floorplan sets no target)
   * - setup / hold slack (ns)
     - 0.136 / 0.087 (release 1.3: 0.067 / 0.083)
     - 0.521 / 0.072 (release 1.3: 0.594 / 0.072)
   * - standard-cell area (um2)
     - 597,036 (release 1.3: 598,097)
     - 492,885 (release 1.3: 479,399)
   * - hold buffers
     - 149 (release 1.3: 232)
     - 1,259 (release 1.3: 1,003)
   * - power (mW, typical, workload, estimate)
     - 79.1 (release 1.3: 79.1)
     - 345.2 (release 1.3: 344.4)
   * - static drop VDD / VSS
     - 0.127% / 0.169%
     - 0.651% / 0.678%

Working-build notes
-------------------

In the working build, the record runs of the top and ECO 1 first failed
DRC and LVS on GDS files older than their databases: ``make eco2`` rebuilt
the top's and ECO 1's databases, which ECO 2 takes as order-only
prerequisites, but not their GDS, which only their own targets and ``make``
build. ``make finish-pienzara_c2c eco1`` wrote them again and the runs were
repeated. ECO 2's first record run lacked the patched copy's synthesis,
which its target now builds. A clean ``make signoff`` builds every one of
them in order, as the release build shows.

Not run
-------

The kit's extra design rules and the density check were not run at the
top or in the ECOs' configurations, as at every release of over 10,000
cells; the notes of the runs say so. Dynamic drop was not analysed. No
spare flop and no spare of the partition has been used in a fix.
