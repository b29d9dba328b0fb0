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
     - the driving cell of the inputs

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

Each side of a partition port gets half the period. The delays count from
the mean clock arrival at the strip's registers (``at_mean_arrival`` of the
sign-off helper), so after the clock tree they follow its latency. Outputs
carry 10 fF and inputs are driven by ``sg13g2_buf_4``.

These are the first budgets. They are to be rebudgeted once from routed
flat timing of the top with all four strips, and then frozen; the table
keeps the first figures for that comparison. The slack columns give the
worst slack inside the strip at its first routed layout that passed
sign-off's slack check, on the flow's extracted wires (nominal RC) at both
corners, in the flow's timing of the func clock. Sign-off reads its slow
corner at max RC, where paths are up to 0.38 ns slower.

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
proposal". The flat figure is the part of the period that the top takes
outside the strip, and the inside figure the part that the strip takes, each
the worst over all four instances at both corners of ``func``. The earliest
flat figure is the smallest over the same runs. The new budget splits the
spare time equally between the two sides, so the same figures serve the
shortest and the longest context. The margins are those of the flat figures
under each budget, outside and inside the strip. All times are in ns.

.. list-table::
   :header-rows: 1

   * - group
     - dir
     - first max / min
     - flat / inside
     - margin out / in, first
     - rebudget max / min
     - margin out / in, rebudget
     - earliest flat
   * - tap
     - in
     - 3.3333 / 0.1
     - 2.685 / 2.053
     - 0.648 / 1.280
     - 3.65 / 0.05
     - 0.965 / 0.964
     - 0.100
   * - lead
     - in
     - 3.3333 / 0.1
     - 2.599 / 1.376
     - 0.734 / 1.957
     - 3.95 / 0.15
     - 1.351 / 1.341
     - 0.185
   * - trail
     - in
     - 3.3333 / 0.1
     - 1.419 / 2.083
     - 1.914 / 1.250
     - 3.00 / 0.10
     - 1.581 / 1.584
     - 0.158
   * - recipe
     - in
     - 3.3333 / 0.1
     - 3.188 / 1.176
     - 0.145 / 2.157
     - 4.35 / 0.10
     - 1.162 / 1.141
     - 0.172
   * - reset
     - in
     - 3.3333 / 0.1
     - 2.274 / 2.665
     - 1.059 / 0.668
     - 3.15 / 0.15
     - 0.876 / 0.852
     - 0.190
   * - flags
     - out
     - 3.3333 / 0.0
     - 1.805 / 1.430
     - 1.528 / 1.703
     - 3.40 / 0.05
     - 1.595 / 1.637
     - 0.091
   * - status
     - out
     - 3.3333 / 0.0
     - 3.014 / 1.510
     - 0.319 / 1.623
     - 4.00 / 0.20
     - 0.986 / 0.957
     - 0.234
   * - scan
     - in
     - 3.3333 / 0.1
     - 3.448 / 2.081
     - -0.115 / 1.252
     - 4.00 / 0.05
     - 0.552 / 0.586
     - 0.078
   * - scan
     - out
     - 3.3333 / 0.0
     - 3.865 / 2.844
     - -0.532 / 0.289
     - 3.90 / 0.10
     - 0.035 / -0.277
     - 0.150

For an output the inside margin also leaves out the 0.2 ns of setup
uncertainty. The shift budgets stay at 20 ns on each side.

Under the first budget only the scan ports were over, at ``u_strip3``, the
farthest from the top's scan pins, and the scan inputs of ``u_strip1`` came
22 ps early at the fast corner. The recipe ports of ``u_strip3`` had the
least margin of the data ports. The scan outputs have no spare time in
``func``, since the longest path out of a strip and the longest path on to
the top's scan pin together take more than the period. They carry data in
shift only, where more than 20 ns is left, so their rebudget stands in
``func`` only as the figure that flat timing measured.

The rebudget changes the strip's constraints from one budget for all data
inputs and one for all data outputs to one budget for each group, with the
values of the rebudget column. The constraints file is not changed yet. Until
it is, ``make budgets`` judges the strips against the first budgets.


Notes
-----

The kit's SRAM views state the read-data capacitance limit as 6.4e-14 in a
picofarad unit, which no wire can meet. The flow times against run-time
copies that state 0.064 pF, the largest load of the SRAM's tables (see the
make file), and the capture flops stand at the read-data pins. Sign-off,
which reads the kit's views, needs these pins listed as macro pins whose
limit no cell meets.
