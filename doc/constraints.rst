c2c_strip constraints
=====================

One constraint set serves all four placements of the strip partition, as
drawn and mirrored. It lies in two files:

.. list-table::
   :header-rows: 1

   * - file
     - holds
   * - ``constraints/c2c_strip.sdc``
     - clocks, uncertainty, derates, case analysis of the test inputs,
       output loads and port budgets
   * - ``constraints/c2c_strip_drive.sdc``
     - the driving cell of each input group and the wire that it drives

The layout flow and sign-off read both files. The partition's timing views
are written from the first file alone, because a driving cell on the clock
port would count into every arc of the view.

Modes
-----

The file takes its mode from ``SIGNOFF_MODE``. Sign-off reads it in
``func`` and ``shift``; the layout flow reads it with no mode set.

.. list-table::
   :header-rows: 1

   * - mode
     - clock ``clk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 6.6667 ns
     - 0 by case analysis
   * - ``shift``
     - 40 ns
     - 1 by case analysis
   * - flow (no mode)
     - 6.6667 ns
     - free

In every mode the clock has 0.2 ns of setup and 0.05 ns of hold
uncertainty, and cell and net delays carry 5% derates, early and late. The
flow leaves ``scan_en`` and ``test_mode`` free so that the paths between
scan flops are timed too and get their hold repair; sign-off then holds
them at their mode's values. ``rst_n`` is a timed input, checked for
recovery and removal at every register that it resets. The file holds no
false path and no multicycle path.

Port budgets
------------

Each port group of the partition has a budget outside the strip, first half
the period on each side and now the frozen figures of the rebudget below.
The delays count from the mean clock arrival at the strip's registers (``at_mean_arrival`` of the
sign-off helper), so after the clock tree they follow its latency. The
budgets below were set and frozen with every input driven by
``sg13g2_buf_4`` and every output loaded with 10 fF. Each group now has the
driver and load of the routed top (specification, "Partition port
conditions"), and the frozen budgets still hold in flat timing with them
(run record "Port conditions").

The table gives the first budgets, which held until the rebudget below,
with the worst slack inside the strip at its first routed layout that passed
sign-off's slack check. The slack columns come from the flow's extracted
wires (nominal RC) at both corners, in the flow's timing of the func clock.
Sign-off reads its slow corner at max RC, where paths are up to 0.38 ns
slower.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - dir
     - func max / min (ns)
     - shift max / min (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - tap
     - ``tap_data``, ``tap_valid``, ``tap_sol``, ``tap_sof``,
       ``tap_commit``
     - in
     - 3.3333 / 0.1
     - 20 / 0.1
     - 1.629
     - 0.106
   * - lead
     - ``lead_data``, ``lead_valid``, ``edge_lead``
     - in
     - 3.3333 / 0.1
     - 20 / 0.1
     - 2.121
     - 0.110
   * - trail
     - ``trail_data``, ``trail_valid``
     - in
     - 3.3333 / 0.1
     - 20 / 0.1
     - 1.476
     - 0.290
   * - recipe
     - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 3.3333 / 0.1
     - 20 / 0.1
     - 2.466
     - 0.101
   * - reset
     - ``rst_n``
     - in
     - 3.3333 / 0.1
     - 20 / 0.1
     - 0.701
     - 0.187
   * - flags
     - ``flag_valid``, ``flag_hit``, ``flag_diff``, ``flag_eol``
     - out
     - 3.3333 / 0.0
     - 20 / 0.0
     - 2.125
     - 0.122
   * - status
     - ``stat_clamp``, ``stat_overrun``
     - out
     - 3.3333 / 0.0
     - 20 / 0.0
     - 2.332
     - 0.168
   * - scan
     - ``scan_in``, ``scan_out``
     - in, out
     - 3.3333 / 0.1 (flow only)
     - 20 / 0.1 in, 20 / 0.0 out
     - 1.168
     - 0.106

The scan ports carry data in shift only. The flow times them at the func
period, which is tighter than their shift budget; in ``func`` sign-off
finds no path through them, since ``scan_en`` is 0.

``make finish-c2c_strip`` writes the slack columns to
``build/c2c_strip/finish/ports.txt``.

Rebudget from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets were rebudgeted once from routed flat timing of the top with all
four strips, as the Flat timing guide describes under "The rebudget
proposal", and then frozen. The flat figure is the part of the period that
the top takes outside the strip, and the inside figure the part that the
strip takes, each the worst over all four instances at both corners of
``func``. The earliest flat figure is the smallest over the same runs. The
new budget splits the spare time equally between the two sides, so the same
figures serve the shortest and the longest context. For an output the inside
margin also leaves out the 0.2 ns of setup uncertainty. All times are in ns.

The first flat figures come from the run recorded as the first flat timing
of the top. The frozen budgets are those of ``constraints/c2c_strip.sdc``
and of the strip's sign-off configuration, and the after figures come from
``make flat budgets`` on both levels rebuilt with them at commit a867717.

.. list-table::
   :header-rows: 1

   * - group
     - dir
     - first max / min
     - first flat / inside
     - frozen max / min
     - flat / inside after
     - margin out / in after
     - earliest flat after
   * - tap
     - in
     - 3.3333 / 0.1
     - 2.685 / 2.053
     - 3.65 / 0.05
     - 1.814 / 1.829
     - 1.836 / 1.188
     - 0.133
   * - lead
     - in
     - 3.3333 / 0.1
     - 2.599 / 1.376
     - 3.95 / 0.15
     - 3.438 / 1.238
     - 0.512 / 1.479
     - 0.231
   * - trail
     - in
     - 3.3333 / 0.1
     - 1.419 / 2.083
     - 3.00 / 0.10
     - 1.388 / 2.245
     - 1.612 / 1.422
     - 0.186
   * - recipe
     - in
     - 3.3333 / 0.1
     - 3.188 / 1.176
     - 4.35 / 0.10
     - 3.595 / 1.186
     - 0.755 / 1.131
     - 0.261
   * - reset
     - in
     - 3.3333 / 0.1
     - 2.274 / 2.665
     - 3.15 / 0.15
     - 2.203 / 3.079
     - 0.947 / 0.438
     - 0.275
   * - flags
     - out
     - 3.3333 / 0.0
     - 1.805 / 1.430
     - 3.40 / 0.05
     - 1.647 / 1.187
     - 1.753 / 1.880
     - 0.059
   * - status
     - out
     - 3.3333 / 0.0
     - 3.014 / 1.510
     - 4.00 / 0.20
     - 3.666 / 0.835
     - 0.334 / 1.632
     - 0.311
   * - scan
     - in
     - 3.3333 / 0.1
     - 3.448 / 2.081
     - 4.00 / 0.05
     - 3.002 / 2.206
     - 0.998 / 0.461
     - 0.087
   * - scan
     - out
     - 3.3333 / 0.0
     - 3.865 / 2.844
     - 3.90 / 0.10
     - 3.803 / 2.411
     - 0.097 / 0.156
     - 0.136

In ``shift`` every port has 20 ns as its max and keeps its func min, since
the hold paths are the same at either period.

Under the first budget only the scan ports were over, at ``u_strip3``, the
farthest from the top's scan pins, and the scan inputs of ``u_strip1`` came
22 ps early at the fast corner. After the rebudget every group of every
instance meets its budget in both modes at both corners. The scan outputs
are the closest, with 0.097 ns outside and 0.156 ns inside. They carry data
in shift only, where more than 20 ns is left.

Two changes at the top brought the after figures within the frozen mins.
The first top built on the frozen strip had the lead inputs of ``u_strip1``
and ``u_strip2`` at 0.137 ns against 0.15, and once its clock was routed on
Metal4 and Metal5 the status output ``stat_clamp`` of ``u_strip1`` reached
only 0.123 ns against 0.2, because the top's status registers sit on a clock
branch up to 0.14 ns after the strips' mean arrival. The lead inputs passed
with the new clock routing, and a delay cell behind each status output
brought that group to 0.311 ns.

``make budgets`` judges every instance against the frozen budgets that it
reads from the strip's constraints, and prints a new proposal for
reference only.

Budgets of the balanced top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen mins above were met while the top's registers of ``clk``
arrived 0.25 to 0.36 ns after the partitions' port registers, which held
the top's data back at the partition's pins, and while delay cells stood
behind the flag and status outputs. Once the top's tree was balanced
against the partitions' port registers (run record "The top's tree
balanced to the partitions' port registers"), the top's shortest paths
reach a partition's pin at about the mean clock: one group or another came
5 to 28 ps under its min in each of top runs 20, 22 and 23 (lead 0.145,
flags 0.023, taps 0.022 against 0.15, 0.05 and 0.05 ns), each a different
group, with every hold check of the flat timing met.

Every min budget is therefore zero: the top promises only that data
reaches or leaves a partition's pin no earlier than the partition's mean
clock, and the partition holds its own inputs and outputs from there. The
max budgets stay frozen. The partition closed under the zero mins with
hold to spare at every group (its finish report at strip run 20: 0.197 ns
at the tap inputs the least of the inputs, 0.191 ns at the status outputs
the least of the outputs), and on release 1.1's layouts the earliest flat
figure over all four instances and both corners of ``func`` is:

.. list-table::
   :header-rows: 1

   * - group
     - dir
     - min
     - earliest flat
   * - tap
     - in
     - 0.00
     - 0.066 (u_strip3)
   * - lead
     - in
     - 0.00
     - 0.146 (u_strip2)
   * - trail
     - in
     - 0.00
     - 0.157 (u_strip1)
   * - recipe
     - in
     - 0.00
     - 0.201 (u_strip0)
   * - reset
     - in
     - 0.00
     - 0.332 (u_strip2)
   * - flags
     - out
     - 0.00
     - 0.086 (u_strip2)
   * - status
     - out
     - 0.00
     - 0.245 (u_strip0)
   * - scan
     - in
     - 0.00
     - 0.235 (u_strip0)
   * - scan
     - out
     - 0.00
     - 0.190 (u_strip0)

Notes
-----

The kit's SRAM views state the read-data capacitance limit as 6.4e-14 in a
picofarad unit, which no wire can meet. The flow times against run-time
copies that state 0.064 pF, the largest load of the SRAM's tables (see the
make file), and the capture flops stand at the read-data pins. Sign-off,
which reads the kit's views, needs these pins listed as macro pins whose
limit no cell meets.
