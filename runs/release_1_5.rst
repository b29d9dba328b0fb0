Release 1.5
===========

Release 1.5 is commit 37012d0: release 1.4 laid out again for power
on the same RTL, constraints and outlines, with base-layer revision 2 and
ECO 2 on it as metal revision 1 (``REVISION`` reads 0x0000_0201). The run
record "Power 1" (``runs/power_1.rst``) gives the causes, the trials and
the figures before and after. Commit 1ebbd7b, which differs from 37012d0
only in documents and in the flow gate's reading of the pending list (a
check of CI, which ``make signoff`` runs on its own bad-case list alone),
was checked out clean beside the machine's kit and tools, and ``make
signoff`` was run there (69 minutes on 8 threads, beside two CI runs; it
exited 0). ``make
signoff`` builds the partition to GDS and its views, the top on those
views, ECO 1 on the top, ECO 2 on ECO 1 with the patched copy's synthesis
and ECO 2's views, runs the sign-off command for the partition, the top,
ECO 1 and ECO 2, then the project's own checks on ECO 2's top, and each
check's failing case. ``signoff run signoff/NAME.toml --release`` then ran
for each configuration on that build, each with an ``--out`` of its own,
and ``signoff lock`` ran on the checkout.

The partition is strip run 33, the top is top run 37, ECO 1 is run E8 and
ECO 2 is run R8 of the run table. The release build's DEF files of the
partition (after placement and finished), the top, ECO 1 and ECO 2 are
byte for byte the same as those of the working build, on which the record
runs wrote their rows of ``runs/signoff.csv``.

What changed since release 1.4
------------------------------

* The partition's clock tree is built of inverters and buffers, with
  ``sg13g2_inv_2`` leaves of eight within 120 um under a 0.2 ns leaf edge
  for the tree builder, and every level at minimum width.
* The top's trees are built of inverters and buffers; the partitions'
  ``clk`` pins have a branch of their own from the port, the top's tree is
  delayed where its registers lead the partitions' port registers, and
  ``axi_clk`` lags ``clk`` by 0.3 ns.
* Power goals stand in the sign-off configurations, and ``make
  power-LEVEL`` groups sign-off's power report.
* ECO 2 reads 0x0000_0201, its gate list matched again on the routed top
  (``scripts/match_nets.py``; 13 gates, 36 nets rerouted of at most 50);
  its stage takes the top's and ECO 1's GDS by content.

make signoff
------------

::

    SIGNOFF OPEN c2c_strip: 29 passed; open: goals; not applicable: lock, frozen, levels, faults
    figures: ... cell_area_um2=5.9966e+05 power_mw=76.216 period_ns=6.6667 setup_slack_ns=0.21365 hold_slack_ns=0.048389 ... layout_cells=39528
    SIGNOFF OPEN pienzara_c2c: 28 passed; open: levels, goals; not applicable: lock, frozen, rebuilt, faults
    figures: ... cell_area_um2=4.7925e+05 power_mw=333.23 period_ns=6.6666 setup_slack_ns=0.5213 hold_slack_ns=0.069352 ... die_aspect=3.497
    SIGNOFF OPEN pienzara_c2c_eco1: 29 passed; open: levels, goals; not applicable: lock, rebuilt, faults
    figures: ... cell_area_um2=4.7869e+05 power_mw=333.23 period_ns=6.6666 setup_slack_ns=0.5213 hold_slack_ns=0.069563 ... die_aspect=3.497
    SIGNOFF OPEN pienzara_c2c_eco2: 31 passed; open: levels, goals; not applicable: faults
    figures: ... cell_area_um2=4.7869e+05 power_mw=333.23 period_ns=6.6666 setup_slack_ns=0.5213 hold_slack_ns=0.069654 ... die_aspect=3.497
    signoff: every level and every own check passed

``lock`` was not applicable in the first three runs, since the link to the
locked copy beside the checkout was broken while they ran; it passed in ECO
2's run, in each release run and in ``signoff lock`` below.

The project's own checks, on ECO 2's top::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.261
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.048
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
    check: all 11 items passed                     (ECO 2's top)
    equiv: c2c_strip ended with exit 0, verdict EQUIVALENT, after 66 s
    equiv: pienzara_c2c_eco1 ended with exit 0, verdict EQUIVALENT, after 5 s
    equiv: pienzara_c2c_eco2 ended with exit 0, verdict EQUIVALENT, after 5 s

Every bad case failed as it must (``make signoff-bad``): the floorplan
checks of both levels, flat timing, budgets, port conditions, TM2 spacing,
the hand-off read-back, the netlist simulations, the four-state benches
without the pending list, the equivalence proof on a changed gate, and the
flow gate.

The exit criteria held on ECO 2's top in this one build, apart from the
listed power goals: every sign-off check but those passed at each level;
flat timing is clean in both modes at both corners for all four
instances; every partition port group of every instance is within its
frozen budget; and the flag latency is 11 cycles in RTL and on the routed
netlist. The partition stands at 61.94% after placement.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the release build:

::

    SIGNOFF FAIL c2c_strip: 30 passed; failed: goals; not applicable: frozen, levels, faults
    SIGNOFF FAIL pienzara_c2c: 29 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL pienzara_c2c_eco1: 30 passed; failed: levels, goals; not applicable: rebuilt, faults
    SIGNOFF FAIL pienzara_c2c_eco2: 31 passed; failed: levels, goals; not applicable: faults

Each fails on its power goals alone (``power_mw``, and ``clock_power_mw``
in the partition), and each top on ``levels``, since the partition's own
verdict is open. Every other check passes the release bars, ``lock``,
``record`` and ``rebuilt`` among them; ECO 2's ``frozen`` check holds its
base layers and every mask from Via4 up, and its goals give 0 cells added,
removed, moved or resized and 36 nets rerouted of at most 50.

``signoff lock`` on the checkout::

    pass files: 0 of 10 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 37012d0, with an empty ``HOME``,
passed in 35 minutes (``ci: every step passed``) beside the release build
and three release runs, and on a fresh clone of commit 87d5652 (documents
after it) in 26 minutes, beside ECO 2's release run alone. On commit
1ebbd7b it had failed: the flow gate read the pending list as Tcl lists
and stopped on the quotes of the power rows, which 37012d0 mends.

Listed misses
-------------

``signoff/pending`` of the release holds the power goals of both levels
(partition 76.22 mW against 71.0, its clock tree 10.53 mW against 10.0,
the block 333.2 mW against 315.0), the view read-back row of the scan
outputs (31.2 ps pessimistic against 20 ps, in shift alone) and the
four-state ``scans`` run of the frozen top, whose fix is ECO 1. They make
each level ``SIGNOFF OPEN``, and the release runs, whose bars allow
nothing open, fail on the power goals and, at the top, on the partition's
open verdict (``levels``).
