Release 1.3
===========

Release 1.3 is commit f71f3a6: release 1.2 with the partition's tie cells
shared among neighbouring pins, which brings its utilization after
placement to 61.7% against the specification's 62% (``runs/area_1.rst``).
The commit was checked out clean beside the machine's kit and tools, and
``make signoff`` was run there (46 minutes on 8 threads; it exited 0).
``make signoff`` builds the partition to GDS and its views, the top on
those views with release 1.1's top scripts, ECO 1 on that top and the ECO's
views, runs the sign-off command for the partition, the top and the ECO,
then the project's own checks on the ECO's top, ``make handoff`` and ``make
check-handoff`` among them, and each check's failing case. ``signoff run
signoff/NAME.toml --release`` then ran for each configuration on that
build, each with an ``--out`` of its own, and ``signoff lock`` passed on the
checkout, with the bench equal to the locked one.

The partition is strip run 26, the top is top run 29 and the ECO is run E5
of the run table. The release build's DEF files of the partition (after
placement and finished), the top and the ECO are byte for byte the same as
those of the working build, on which the record runs wrote their rows of
``runs/signoff.csv``, and the ``record`` check of the release build passed
for all three (16, 18 and 18 figures).

What changed since release 1.2
------------------------------

* The placement shares each tie cell among up to eight neighbouring pins
  within 60 um, sets the tie nets dont_touch and fixes the tie cells once
  legal (``flow/lib/ties.tcl``; ``tie_sharing`` in the partition's
  settings). 937 tie cells stand for 4,698 pins.
* The floorplan check holds the partition's utilization after placement to
  57% to 62%; release 1.2's 64.7% fails it.
* ``make area-c2c_strip`` tables the partition's area by class, and ``make
  tie-edges-c2c_strip`` measures its tie nets on sign-off's parasitics.
* The partition's views and the ECO's top views are renewed; the partition's
  LEF keeps release 1.2's outline, pins and obstructions, and differs only
  in the pins' antenna figures.
* ``make`` rebuilds the top with release 1.1's unchanged top scripts on the
  new partition views, and ECO 1's stage, patches and goals apply to it
  unchanged.

make signoff
------------

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    figures: ... cell_area_um2=5.981e+05 power_mw=79.113 period_ns=6.6667 setup_slack_ns=0.066831 hold_slack_ns=0.083412 ... layout_cells=38828
    SIGNOFF PASS pienzara_c2c: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... cell_area_um2=4.7996e+05 power_mw=344.4 period_ns=6.6666 setup_slack_ns=0.5934 hold_slack_ns=0.072078 ... die_aspect=3.497
    SIGNOFF PASS pienzara_c2c_eco1: 33 passed; not applicable: faults
    figures: ... cell_area_um2=4.794e+05 power_mw=344.4 period_ns=6.6666 setup_slack_ns=0.59355 hold_slack_ns=0.072088 ... die_aspect=3.497
    signoff: every level and every own check passed

The project's own checks, on the ECO's top::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.248
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.071
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.248
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.071
    budgets: PASS
    ports: PASS every group keeps the partition's stated drivers and loads
    handoff: 90 files in build/handoff, listed in build/handoff/manifest.csv
    handoff: PASS, 2 listed misses
    tm2: PASS no wide TopMetal2 lines closer than 5 um over 50 um
    scan-sim: every chain of c2c_strip pienzara_c2c shifts
    reset-x-sim: no control output of c2c_strip pienzara_c2c is unknown after reset
    netsim: pienzara_c2c scans                 pass
    netlist-latency: c2c_strip flag latency 11 cycles on the finish netlist
    sim-strip: 0 failed, 0 listed misses
    sim-top: 0 failed, 1 listed misses             (release 1.1's RTL)
    sim-top-eco1: 0 failed, 0 listed misses        (the patched copy)
    check: all 7 items passed                      (c2c_strip, utilization 61.70%)
    check: all 11 items passed                     (the ECO's top)
    equiv: c2c_strip ended with exit 0, verdict EQUIVALENT, after 97 s
    equiv: pienzara_c2c_eco1 ended with exit 0, verdict EQUIVALENT, after 4 s

Every bad case failed as it must: the floorplan checks of both levels, flat
timing, budgets, port conditions, TM2 spacing, the hand-off read-back, the
netlist simulations (chain tracer, dead scan enable, register without
reset, late flags, ``scans`` on release 1.1's top), the four-state benches
without the pending list, the equivalence proof on a changed gate, and the
flow gate.

The four exit criteria held on the ECO's top in this one build: sign-off of
the partition, the top and the ECO; flat timing clean in both modes at both
corners for all four instances; every partition port group of every
instance within its frozen budget; and the 11-cycle flag latency in RTL
(strip bench) and on the routed netlist.

The ECO's sign-off
------------------

::

    PASS  frozen   7 of 7 items passed; note: placement: frozen.except allows 96 changes
    PASS  goals    13 of 13 items passed (cells_added 14, cells_removed 96,
                   cells_resized 0, cells_moved 0, nets_rerouted 113)
    PASS  rebuilt  4 of 4 items passed
    PASS  ir       drop/VDD 7.86 mV (0.655%), drop/VSS 8.10 mV (0.675%), each at most 1.5%

The partition's static drop is 1.54 mV (0.128%) on VDD and 1.64 mV
(0.137%) on VSS.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the release build:

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pienzara_c2c: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pienzara_c2c_eco1: 33 passed; not applicable: faults

All three pass the release bars, ``record``, ``rebuilt`` and ``goals``
among them. The mutant checks leave the survivors that ``tb/README.rst``
lists with their reasons.

Listed misses
-------------

``signoff/pending`` of the release holds the four-state ``scans`` run of
release 1.1's top, whose fix is ECO 1, and the two view read-back rows of
the scan ports (21.0 ps and 31.7 ps against 20 ps). Nothing else stands
open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``c2c_strip``
     - ``pienzara_c2c`` after ECO 1
   * - utilization after placement
     - 61.70% (release 1.2: 64.71%)
     - not held (the top floorplan sets no target)
   * - setup / hold slack (ns)
     - 0.067 / 0.083 (release 1.2: 0.034 / 0.091)
     - 0.594 / 0.072 (release 1.2: 0.517 / 0.066)
   * - standard-cell area (um2)
     - 598,097 (release 1.2: 623,105)
     - 479,399 (release 1.2: 478,811)
   * - cells of the finished layout
     - 38,828 (release 1.2: 42,599)
     - 23,331
   * - power (mW, typical, workload, estimate)
     - 79.1 (release 1.2: 78.8)
     - 344.4 (release 1.2: 343.4)
   * - static drop VDD / VSS
     - 0.128% / 0.137%
     - 0.655% / 0.675%

Working-build note
------------------

In the working build the top was once rebuilt by a make call without
``VIEWS_c2c_strip=build/c2c_strip/abstract``, which takes the partition's
early views, while its sign-off record run was reading it. The top, its
synthesis and the ECO were built again from scratch on the finished views
(the ECO's DEF then equalled that of the first build byte for byte), and the
top's and the ECO's record runs were run again; the rows of
``runs/signoff.csv`` come from those. The README now says to give the
variable on every make call on the top.

Not run
-------

The kit's extra design rules and the density check were not run at the
top or in the ECO's configuration, as at every release of over 10,000
cells; the notes of the runs say so. Dynamic drop was not analysed.
Sign-off's electrical check cannot judge the placed partition itself,
since it needs routed wires; it ran on the placed partition routed as
placed, where only the unbuilt clock tree fails it (``runs/area_1.rst``).
