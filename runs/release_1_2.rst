Release 1.2
===========

Release 1.2 is commit 38f4636: release 1.1's partition and top, and ECO 1 on
the top, which resets ``rec_tdata`` and ``s_axi_rdata`` (``runs/eco_1.rst``).
The commit was checked out clean beside the machine's kit and tools, and
``make signoff`` was run there (48 minutes on 8 threads; it exited 0).
``make signoff`` builds both levels to GDS as release 1.1 built them, then
the ECO on the top and the released top's views, runs the sign-off command
for the partition, release 1.1's top and the ECO, then the project's own
checks on the ECO's top, ``make handoff`` and ``make check-handoff`` among
them, and each check's failing case. ``signoff run signoff/NAME.toml
--release`` then ran for each configuration on that build, each with an
``--out`` of its own.

The partition is strip run 20 and release 1.1's top is top run 28, as in
release 1.1; the ECO is run E3 of the run table. The release build's DEF
files of all three are byte for byte the same as those of the working build,
on which the ECO's record run wrote its rows of ``runs/signoff.csv``, and the
``record`` check of the release build passed for all three.

What changed since release 1.1
------------------------------

* ECO 1 resets the 64 registers behind ``rec_tdata`` and the 32 behind
  ``s_axi_rdata``, each from the synchronized reset of the valid beside it.
  The change is a patch to a copy of the RTL and bench, a scripted stage on
  release 1.1's finished top and a sign-off configuration of its own with a
  frozen table and goals (``eco/README.rst``).
* Every own check of the top runs on the ECO's top, and the hand-off takes
  it. The committed top views are the ECO's.
* The top bench's ``scans`` run passes on the patched copy and on the
  ECO's netlist. It still fails on release 1.1's top and stays listed for
  it, with its reason pointing to the ECO.
* The floorplan guide and the specification give the partition's measured
  utilization (64.7%) and its cause, and the integration notes the reset
  values and the absence of spare cells.

make signoff
------------

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    figures: ... cell_area_um2=6.231e+05 power_mw=78.787 period_ns=6.6667 setup_slack_ns=0.033571 hold_slack_ns=0.090624
    SIGNOFF PASS pienzara_c2c: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... cell_area_um2=4.7937e+05 power_mw=343.4 period_ns=6.6666 setup_slack_ns=0.51747 hold_slack_ns=0.066349
    SIGNOFF PASS pienzara_c2c_eco1: 33 passed; not applicable: faults
    figures: ... cell_area_um2=4.7881e+05 power_mw=343.4 period_ns=6.6666 setup_slack_ns=0.51747 hold_slack_ns=0.066349 ... die_aspect=3.497
    signoff: every level and every own check passed

Release 1.1's top holds no committed views any more, since those are the
ECO's, so its ``rebuilt`` check has nothing to judge. The project's own
checks, on the ECO's top::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.228
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.066
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.228
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.066
    budgets: PASS
    ports: PASS every group keeps the partition's stated drivers and loads
    handoff: 90 files in build/handoff, listed in build/handoff/manifest.csv
    handoff: PASS, 2 listed misses
    tm2: PASS no wide TopMetal2 lines closer than 5 um over 50 um
    scan-sim: every chain of c2c_strip pienzara_c2c shifts
    reset-x-sim: no control output of c2c_strip pienzara_c2c is unknown after reset
    netsim: pienzara_c2c scans                 pass   6363 ms
    netlist-latency: c2c_strip flag latency 11 cycles on the finish netlist
    sim-strip: 0 failed, 0 listed misses
    sim-top: 0 failed, 1 listed misses             (release 1.1's RTL)
    sim-top-eco1: 0 failed, 0 listed misses        (the patched copy)
    check: all 7 items passed                      (c2c_strip)
    check: all 11 items passed                     (the ECO's top)
    equiv: c2c_strip ended with exit 0, verdict EQUIVALENT, after 81 s
    equiv: pienzara_c2c_eco1 ended with exit 0, verdict EQUIVALENT, after 5 s

Every bad case failed as it must, the new one among them::

    netsim: scans on release 1.1's top failed as it must

The four exit criteria held on the ECO's top in this one build: sign-off of
the partition, the top and the ECO; flat timing clean in both modes at both
corners for all four instances; every partition port group of every
instance within its frozen budget; and the 11-cycle flag latency in RTL
(strip bench) and on the routed netlist.

The ECO's sign-off
------------------

::

    PASS  frozen   7 of 7 items passed; note: placement: frozen.except allows 96 changes
    PASS  goals    13 of 13 items passed (cells_added 14, cells_removed 96, cells_resized 0,
                   cells_moved 0, nets_rerouted 113)
    PASS  equiv    6 of 6 items passed
    PASS  rtl      6 of 6 items passed
    PASS  lvs      11 of 11 items passed
    PASS  ir       drop/VDD 0.64633 %, drop/VSS 0.68583 % (each at most 1.5)
    PASS  record   18 of 18 items passed

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the release build:

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pienzara_c2c: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pienzara_c2c_eco1: 33 passed; not applicable: faults

All three pass the release bars, ``record`` and ``goals`` among them. The
mutant checks leave the survivors that ``tb/README.rst`` lists with their
reasons, the same three on the patched copy as on release 1.1's RTL.

Listed misses
-------------

``signoff/pending`` of the release holds the four-state ``scans`` run of
release 1.1's top, whose fix is ECO 1, and the two view read-back rows of
the scan ports (22.5 ps and 33.5 ps against 20 ps). Nothing else stands
open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``c2c_strip``
     - ``pienzara_c2c`` after ECO 1
   * - setup / hold slack (ns)
     - 0.034 / 0.091
     - 0.517 / 0.066
   * - standard-cell area (um2)
     - 623,105
     - 478,811
   * - power (mW, typical, workload, estimate)
     - 78.8
     - 343.4
   * - static drop VDD / VSS
     - 0.128% / 0.154%
     - 0.646% / 0.686%

Not run
-------

The kit's extra design rules and the density check were not run at the
top or in the ECO's configuration, as at every release of over 10,000
cells; the notes of the runs say so. Dynamic drop was not analysed.
