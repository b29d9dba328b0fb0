Flow timing correlated with sign-off
====================================

Until commit 8ace92a the flow extracted routed wires with the kit's nominal
rules and handed one reading to both corners, while sign-off reads the slow
corner on max-RC wires and the fast corner on min-RC wires. Repair margins
(0.4 ns of setup, 0.1 ns of hold, 15% of slew and load, run record
"c2c_strip repair margins from sign-off timing") stood in for that gap.

Cause
-----

The strip's signed-off layout of commit 76b3659 was timed by the router on
five sets of parasitics. Sign-off read setup +0.125 ns (func, slow) and
hold +0.033 ns (func, fast) on it.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup, slow (ns)
     - hold, fast (ns)
   * - router's extraction for timing, nominal at both corners (the flow)
     - 0.551
     - 0.105
   * - router's extraction, capacitance times 1.12 (slow) and 0.88 (fast)
     - 0.102
     - 0.077
   * - the same with the technology LEF's cut resistances set
     - 0.061
     - 0.036
   * - OpenROAD's extraction, scaled as above
     - 0.124
     - 0.034
   * - sign-off's own parasitic files
     - 0.124
     - 0.034

Most of the gap is the corner spread of the wire capacitance: the
wire-bound paths from the offset accumulators to the tap select read
0.45 ns slower on max-RC wires. The rest is the extractor. OpenROAD's
extraction of the DEF with the kit's rules gives files equal to sign-off's
but for the date, and the router's timer reads them within 1 ps of
sign-off.

Fix
---

From detailed routing on, each round of the route stage writes the DEF,
extracts it with OpenROAD (``scripts/corner_parasitics.tcl``), reads the
slow corner at capacitance times 1.12 and the fast corner at times 0.88, and
repairs limits, setup and hold on them before routing its changes. The
finish stage, the partition's timing views, flat timing and the hand-off
read the same files. The routed rounds keep 0.02 ns of setup and hold and
5% of slew and load in hand, for the wires that a round adds.

Estimates before detailed routing stay nominal at both corners. Global
routes timed per corner on the kit's wire values (strip run 14) read
-0.003 ns after repair but -0.602 ns once routed, against the rules-based
estimate's +0.175 and +0.186 ns (run 15), so the rules-based estimate was
kept. Its nominal reading still misses what max-RC wires take from the
wire-bound paths, and a setup margin of 0.3 ns before routing (run 13)
left -0.507 ns for the routed rounds to repair. The margins before routing
therefore stay at 0.4 ns of setup, 0.1 ns of hold and 15% of slew and load.

Before and after
----------------

Before is the sign-off run of commit 76b3659. After is strip run 15 and top
run 14, which also carry the derived port conditions and the top's closure
on them (run record "Port conditions"); strip run 12 has the corner rounds
alone. Sign-off figures are from ``signoff run --only
slack,electrical,clocks,sdc,constrained`` on each layout, and power from
the full runs. The flow's figures of the top are read in func; its own
stage report reads the flow's tighter scan budget (0.345 ns).

.. list-table::
   :header-rows: 1

   * - level, run
     - flow setup / hold (ns)
     - sign-off setup / hold (ns)
     - cell area (um2)
     - hold buffers
     - power (mW)
   * - strip, 76b3659
     - 0.551 / 0.105
     - 0.125 / 0.033
     - 594,962
     - 243
     - 78.8
   * - strip, run 12
     - 0.108 / 0.091
     - 0.107 / 0.091
     - 596,952
     - 507
     - not run
   * - strip, run 15
     - 0.182 / 0.086
     - 0.182 / 0.086
     - 596,063
     - 298
     - 78.9
   * - top, 76b3659
     - 0.502 / 0.101
     - 0.477 / 0.042
     - 448,057
     - 923
     - 342.4
   * - top, run 4
     - 0.459 / 0.040
     - 0.468 / 0.046
     - 450,316
     - 1,023
     - not run
   * - top, run 14
     - 0.384 / 0.030
     - 0.394 / 0.032
     - 454,436
     - 1,097
     - see the release record

The strip's flow figures now equal sign-off's to 1 ps. The top's differ by
10 ps (setup) and 2 ps (hold). Until top run 13 the flow read the
constraints before the extracted wires, so that the register from which
the port budgets count was picked on earlier wires: the top's
``rec_tready`` path then read 0.471 ns in the flow and 0.407 ns in
sign-off, 64 ps apart. Each routed round now reads the constraints again
once the wires are read, as sign-off does (top run 14).

Not checked
-----------

Estimates before detailed routing are not correlated per corner; their
margins are what the routed rounds do not have to repair.
