Release 1.6
===========

Release 1.6 is commit c47d89c, which is bd78f91 with one bad case's
expected message mended (below): the partition's row window held in
place, both levels laid out again as base-layer revision 3, and ECO 2 on
them as metal revision 1 (``REVISION`` reads 0x0000_0301). The run record
"Power 2" (``runs/power_2.rst``) gives the change, the trials and the
figures before and after.

The release was built and signed off in a clean checkout beside the
machine's kit and tools. At commit a10842a, whose build inputs are those
of the release commit, ``make signoff-build`` built the partition to GDS
and its views, the top on those views, ECO 1 on the top and ECO 2 on ECO 1
(528 s on 8 threads); its DEF files of the partition (after placement and
finished), the top, ECO 1 and ECO 2 and the partition's LEF are byte for
byte those of the working build. The checkout then took commit 3a32c37
(the pending list), and the record runs of the four configurations
(``signoff run signoff/NAME.toml --record``) ran on that build and wrote
the rows of ``runs/signoff.csv`` that the release commit holds; the
``--release`` run of the partition ran beside them. Commit bd78f91 differs
from that state only in documents and those rows. The checkout took
bd78f91, in which make found every stage up to date, ``make signoff`` ran
there, and ``signoff run signoff/NAME.toml
--release`` ran for the top, ECO 1 and ECO 2, each with an ``--out`` of
its own. ``signoff lock`` passed on the checkout.

The partition is strip run 40, the top is top run 41, ECO 1 is run E10 and
ECO 2 is run R16 of the run table.

What changed since release 1.5
------------------------------

* The row window holds each pixel in place: 13 pair columns behind gates
  of their own, written at the pointer ``head``; the selects are rotated
  by it; the center pixels come from a line of the center row's pairs;
  the live word's earlier pairs from a register of the line store.
* ``make window-compare`` compares the released partition with the
  changed one on the same pair streams, and ``make window-compare-bad``
  sees a rotation off by one fail.
* Each clock gate is moved to the middle of its registers before the tree
  is built, at both levels; the partition's inputs keep their first cells
  beside their pins; the design repair's buffers are routed before the
  setup repair on the global routes reads them.
* The top's tree is built at a skew bound of 0.1 ns with leaves within
  120 um, and the partitions' pins are balanced only up to 0.87 ns.
* ECO 2 reads 0x0000_0301 with 15 gates (42 nets rerouted of at most 55).
* The floorplan check takes a utilization over its window as a listed
  miss up to the figure of its pending row.

make signoff
------------

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    figures: ... cell_area_um2=6.2205e+05 power_mw=58.163 period_ns=6.6667 setup_slack_ns=0.20312 hold_slack_ns=0.088378 ... layout_cells=40474
    SIGNOFF PASS pienzara_c2c: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... cell_area_um2=4.8036e+05 power_mw=260.54 period_ns=6.6666 setup_slack_ns=0.45214 hold_slack_ns=0.065115 ...
    SIGNOFF PASS pienzara_c2c_eco1: 32 passed; not applicable: rebuilt, faults
    figures: ... cell_area_um2=4.798e+05 power_mw=260.54 period_ns=6.6666 setup_slack_ns=0.45215 hold_slack_ns=0.065117 ...
    SIGNOFF PASS pienzara_c2c_eco2: 33 passed; not applicable: faults
    figures: ... cell_area_um2=4.798e+05 power_mw=260.54 period_ns=6.6666 setup_slack_ns=0.10396 hold_slack_ns=0.065766 ...
    make[2]: *** [tools/netsim.mk:179: scan-sim-bad] Error 1
    make: *** [signoff.mk:10: signoff] Error 2

``make signoff`` ran for 3,898 s on 8 threads and exited 2. Every level
gave ``SIGNOFF PASS`` and every own check passed on ECO 2's top: flat
timing in both modes at both corners, the budgets, the port conditions,
the hand-off with its two listed misses, TopMetal2 spacing, scan and reset
runs, ``scans`` and ``registers`` on the routed netlist, latency 11, the
benches of both levels and both patched copies, the floorplan checks (the
partition's with its listed utilization miss), the equivalence proofs and
the window comparison. Of the bad cases, every one failed as it must but
the scan tracer's: it failed on its broken chain, but its make rule looked
for release 1.5's chain length of 528 in the message (``547 flops in the
netlist, 548 stitched``) and so counted the failure as the wrong one.
Commit c47d89c takes a mismatch of any length, and ``make signoff-bad``
then passed in the same checkout on that commit. Its build inputs and
sign-off configurations equal bd78f91's, so the levels' results above
stand for it; ``make signoff`` was not run again in full on c47d89c.

Release runs
------------

Each ran as ``signoff run signoff/NAME.toml --release --out
build/release_NAME`` in the same checkout:

::

    SIGNOFF PASS c2c_strip: 31 passed; not applicable: frozen, levels, faults
    figures: ... cell_area_um2=6.2205e+05 power_mw=58.163 period_ns=6.6667 setup_slack_ns=0.20312 hold_slack_ns=0.088378 ... layout_cells=40474
    SIGNOFF PASS pienzara_c2c: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... cell_area_um2=4.8036e+05 power_mw=260.54 period_ns=6.6666 setup_slack_ns=0.45214 hold_slack_ns=0.065115 ...
    SIGNOFF PASS pienzara_c2c_eco1: 32 passed; not applicable: rebuilt, faults
    figures: ... cell_area_um2=4.798e+05 power_mw=260.54 period_ns=6.6666 setup_slack_ns=0.45215 hold_slack_ns=0.065117 ...
    SIGNOFF PASS pienzara_c2c_eco2: 33 passed; not applicable: faults
    figures: ... cell_area_um2=4.798e+05 power_mw=260.54 period_ns=6.6666 setup_slack_ns=0.10396 hold_slack_ns=0.065766 ...

``signoff lock`` gave ``LOCK PASS``: no locked file missing or changed, and
no pending row off the locked list.

What stays open
---------------

The partition's mutant check draws new mutants on the changed RTL. One
survives that did not stand in release 1.5's draw: mutant 13 inverts bit 0
of the constant in ``raw < 0`` of the offset rounding, which differs only
at raw = 0, where both roundings give 0, so no stimulus can catch it. The
check passes at 90% (at least 85%), and the survivor is listed in the
pending list for the record.

The partition's utilization after placement is 63.96% against the
specification's 62.0%, so the release does not meet that target. It
stands in ``signoff/pending`` as ``floorplan-c2c_strip-utilization`` with
its causes, and the floorplan check reports it as a listed miss up to that
figure. The top's timing view differs from flat timing by more than 20 ps
on the scan ports alone (21.6 and 31.0 ps), and the top that release 1.1's
scripts build keeps its listed four-state miss. Sign-off's checks hold none
of these, so every level is ``SIGNOFF PASS``.

Flat timing and static drop
---------------------------

The flat timing figures and each level's static drop of release 1.6 come
from a later clean checkout of c47d89c on 2026-12-27, built again with
``make signoff-build`` on 8 threads. On that build ``make flat`` ran the
four flat sessions on ECO 2's top, and ``signoff run signoff/NAME.toml -j
8`` ran for the four configurations, the partition first. Each gave
``SIGNOFF PASS``, with its ``record`` check passing against the rows of
``runs/signoff.csv``, so the build's figures are those recorded above.

``make flat``:

::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.241 | u_strip0 setup 1.862 hold 0.608 | u_strip1 setup 2.277 hold 0.537 | u_strip2 setup 2.001 hold 0.587 | u_strip3 setup 1.458 hold 0.583
    flat: PASS func-fast WNS 0.000 TNS 0.000 worst hold 0.066 | u_strip0 setup 4.081 hold 0.143 | u_strip1 setup 4.054 hold 0.204 | u_strip2 setup 3.957 hold 0.251 | u_strip3 setup 3.745 hold 0.222
    flat: PASS shift-slow WNS 0.000 TNS 0.000 worst hold 0.241 | u_strip0 setup 28.919 hold 0.608 | u_strip1 setup 28.610 hold 0.537 | u_strip2 setup 28.334 hold 0.587 | u_strip3 setup 27.791 hold 0.583
    flat: PASS shift-fast WNS 0.000 TNS 0.000 worst hold 0.066 | u_strip0 setup 30.415 hold 0.143 | u_strip1 setup 30.387 hold 0.204 | u_strip2 setup 30.290 hold 0.251 | u_strip3 setup 30.079 hold 0.222

and from each session's ``summary.txt``:

::

    func-slow   setup_worst_ns 0.037   hold_worst_ns 0.241
    func-fast   setup_worst_ns 2.552   hold_worst_ns 0.066
    shift-slow  setup_worst_ns 18.835  hold_worst_ns 0.241
    shift-fast  setup_worst_ns 19.444  hold_worst_ns 0.066

The worst flat setup, +0.037 ns, is the AXI read from ``s_axi_arvalid`` to
``u_axi_regs.s_axi_rdata[8]``, through the spare cells that ECO 2 joins.
The sign-off run of ECO 2 times the same path, cell for cell, at
+0.104 ns. The net into ``spare_axi_03_4`` carries the same 0.1277 pF and
899 ohm in the finish stage's parasitics and in sign-off's extraction, yet
the two differ by 63 ps in the delay of that cell (0.570 against 0.507 ns)
and by 3 ps in the next; this record does not trace the cause. The flat
figure is the lower of the two. The worst flat hold, +0.066 ns at the fast corner, is
the AXI write from ``s_axi_wdata[21]`` to ``u_axi_regs.recipe[117]``, as
in sign-off (+0.0658 ns).

The ``ir`` items of the sign-off runs (the top's three configurations
give the same figures):

::

    c2c_strip          drop/VDD 0.10275 % (at most 1.5), 1.23 mV at _51971_ (657.601, 1028.58)
    c2c_strip          drop/VSS 0.11958 % (at most 1.5), 1.44 mV at _52205_ (603.36, 124.446)
    pienzara_c2c       drop/VDD 0.573 % (at most 1.5), 6.88 mV at input4567 (2422.54, 1405.67)
    pienzara_c2c       drop/VSS 0.59442 % (at most 1.5), 7.13 mV at input4568 (2426.28, 1402.76)
    pienzara_c2c_eco1  drop/VDD 0.573 % ..., drop/VSS 0.59442 % ...
    pienzara_c2c_eco2  drop/VDD 0.573 % ..., drop/VSS 0.59442 % ...

The specification's "Static drop by level" gives them by level and rail,
with their sums.

CI
--

``.ci/run`` on a fresh clone of commit bd78f91 with an empty home folder
passed in 2,129 s (35 minutes), run beside this release's sign-off runs.
A fresh clone of commit ef38dc3 (the release record), run alone, passed in
1,692 s (28 minutes).
