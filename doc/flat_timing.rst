Flat timing
===========

The top's sign-off times each strip by the strip's timing view, and the
strip's sign-off times its ports against the port budget. Neither of them
sees a path that crosses a strip's edge as a whole, and neither checks that
the budgets hold where the four strips really stand. Flat timing does both.
It reads the finished netlists of both levels with their extracted wires and
times the whole block in one session. This page tells you how to run it, what
it reports and how to read the port budgets. It also covers the TopMetal2
spacing check of the top.


Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make parasitics``
     - checks that both finished levels have their corner parasitics
   * - ``make flat``
     - times every mode at every corner, one session each, and fails if any
       run has negative slack that is not pending
   * - ``make flat-func-slow``
     - one run (also ``flat-func-fast``, ``flat-shift-slow`` and
       ``flat-shift-fast``)
   * - ``make budgets``
     - compares the strips' ports in the flat runs with their budgets and
       proposes new budgets
   * - ``make tm2-spacing``
     - checks the spacing of wide TopMetal2 lines in the top's GDS
   * - ``make check-bad-flat``, ``make check-bad-budgets``,
       ``make check-bad-tm2-spacing``
     - run each check on its bad case and pass only if the check fails there

Both levels must be finished first (``make finish-c2c_strip`` and
``make finish-pienzara_c2c``). The flat targets never start a layout stage.
They take the finished netlist ``final.v`` of each level as the sign that its
layout has changed.

Every run uses at most four threads. Set ``FLAT_THREADS`` to change that, and
``FLAT_MODES`` or ``FLAT_CORNERS`` to run fewer modes or corners.


Parasitics
----------

The finish stage of each level writes a DEF of the finished layout, extracts
its routed wires with OpenROAD and the kit's extraction rules
(``scripts/corner_parasitics.tcl``), and writes one SPEF file a corner into
the same folder. The kit's rules are nominal only, so each corner scales the
capacitance as sign-off timing does. These are the parasitics that the
routed repair, the partition's timing views and sign-off read too (run
record "Flow timing correlated with sign-off").

.. list-table::
   :header-rows: 1

   * - corner
     - cells and SRAMs
     - wires
     - file
   * - slow
     - 1.08 V, 125 C
     - max RC, capacitance times 1.12
     - ``build/LEVEL/finish/parasitics.slow.spef``
   * - fast
     - 1.32 V, -40 C (SRAMs -55 C)
     - min RC, capacitance times 0.88
     - ``build/LEVEL/finish/parasitics.fast.spef``

A typical-corner file (``parasitics.typ.spef``, capacitance unscaled) serves
the typical timing view. The script stops with a failure when the DEF is
missing or the written file has no nets. The log is
``build/LEVEL/finish/parasitics.log``.


The flat session
----------------

Each run is one session for one mode at one corner, so that no figure mixes
two corners. The session

1. reads the kit's and the SRAMs' Liberty of the corner, and never the
   strip's timing view,
2. reads the strip's ``final.v`` and the top's ``final.v`` and links
   ``pienzara_c2c`` with the strip's netlist inside each of ``u_strip0`` to
   ``u_strip3``,
3. reads the top's SPEF, and the strip's SPEF once for each instance at that
   instance's path,
4. reads ``constraints/pienzara_c2c.sdc`` and
   ``constraints/pienzara_c2c_drive.sdc`` with the mode set and the clock tree
   taken as built,
5. checks that every loaded net has parasitics, and reports setup, hold,
   recovery and removal, the worst paths across each strip's ports and each
   port's arrival and slack.

A run takes under a minute. A missing input, a netlist
that does not link or a script error ends the run with a failure and leaves
no port table behind.

Reports
~~~~~~~

Each run writes into ``build/flat/MODE_CORNER/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``flat.log``
     - the session's log, with its progress on the lines that start with
       ``flat:``
   * - ``summary.txt``
     - worst setup and hold slack, total negative slack, the worst slack of
       the paths across each strip's ports, the clock's mean arrival at all
       registers and at the top's own, the inputs read and the verdict
   * - ``setup.rpt``, ``hold.rpt``
     - the worst paths of the whole block, clock paths expanded
   * - ``u_stripK.setup.rpt``, ``u_stripK.hold.rpt``
     - the worst paths across the ports of each strip
   * - ``ports.tsv``
     - arrival and slack of every data port of every strip, and the clock's
       mean arrival at each strip's registers
   * - ``annotation.rpt``, ``electrical.rpt``
     - nets without parasitics, and slew, capacitance and fanout violators
   * - ``top_ports.txt``
     - the worst setup slack and path of each port group of the top, with
       the path's credit for clock reconvergence, and the arrival of
       ``clk`` and ``axi_clk`` at the register that the top's port budgets
       count from
   * - ``top_ports.rpt``
     - those paths in full, clock paths expanded

Every run ends with one summary line, such as::

    flat: PASS func-slow WNS 0.000 TNS 0.000 worst hold 0.015 | u_strip0 setup 1.382 hold 0.650 | ...

WNS is the worst setup slack where it is negative and 0 otherwise, TNS the
sum of the negative setup slacks, and the worst hold the smallest hold or
removal slack. For each strip the line gives the worst setup and hold slack of
the paths that cross its ports. ``make flat`` repeats the summary line of every
run at its end.

Verdict and pending rows
~~~~~~~~~~~~~~~~~~~~~~~~

A run fails (exit 1) on negative slack unless ``signoff/pending`` lists its
key. Keys of the project's own checks have no colon, and a row may use ``*``.

.. list-table::
   :header-rows: 1

   * - key
     - stands for
   * - ``flat-MODE-CORNER-setup``
     - negative setup or recovery slack in that run
   * - ``flat-MODE-CORNER-hold``
     - negative hold or removal slack in that run
   * - ``flat-MODE-CORNER-parasitics``
     - loaded nets without parasitics
   * - ``budget-MODE-CORNER-GROUP``
     - a port group of any strip over its budget in that run

A listed failure prints ``OPEN`` and the run passes. A row gives the key and
then says what fails, by how much and why::

    flat-func-fast-hold  WHAT FAILS, BY HOW MUCH AND WHY

Remove the row once the run passes without it.

The top's port budgets
~~~~~~~~~~~~~~~~~~~~~~

The top's constraints count its port budgets from the clock's mean arrival
at the registers. In the top's own sign-off the strips are macros, so that
mean covers the top's registers alone. In flat timing it covers the strips'
registers too, which the tree reaches earlier. The top's input and output
paths are therefore timed against an earlier point here than in the top's
sign-off, which makes input hold and output setup tighter by the difference.
The session prints both means, and ``summary.txt`` keeps them as
``clock_mean_all_ns`` and ``clock_mean_top_ns``. Read a flat failure on a
top port with that difference in mind.


Port budgets
------------

The strip was built with half the period on each side of every port. Flat
timing shows how much of the period the top really takes at each port, in each
of the four places where the strip stands. ``make budgets`` reads the port
tables of all four runs and judges every port group of every instance.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
   * - tap
     - ``tap_data``, ``tap_valid``, ``tap_sol``, ``tap_sof``, ``tap_commit``
     - input
   * - lead
     - ``lead_data``, ``lead_valid``, ``edge_lead``
     - input
   * - trail
     - ``trail_data``, ``trail_valid``
     - input
   * - cfg
     - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - input
   * - rst_n
     - ``rst_n``
     - input
   * - flag
     - ``flag_valid``, ``flag_hit``, ``flag_diff``, ``flag_eol``
     - output
   * - stat
     - ``stat_clamp``, ``stat_overrun``
     - output
   * - scan
     - ``scan_in``, ``scan_out``
     - input and output

``clk``, ``scan_en`` and ``test_mode`` have no budget.

What is measured
~~~~~~~~~~~~~~~~

A budget counts from the clock's mean arrival at the strip's registers, as
the strip's constraints do, so flat timing counts from the same point of each
instance: the mean arrival of the clock at that instance's registers.

* For an input, the flat figure is the latest arrival at the strip's pin less
  that mean. The earliest arrival less the mean is the minimum figure, which
  must not fall below the budget's minimum.
* For an output, the flat figure is the time that the top takes after the
  pin: the period, plus the mean, less the setup uncertainty, less the
  required time at the pin. The minimum figure comes from the hold required
  time in the same way.
* The inside figure is what the strip takes of the period on the same paths:
  the period less the slack through the pin less the flat figure.

The budgets themselves come from ``constraints/c2c_strip.sdc``, read once for
each mode, so the check always compares with the constraints that the strip
was built with. A group fails in a run when any of its ports in any instance
is over its budget or under its minimum. A port that nothing drives or
nothing reads, such as the lead ports of the strips at the image edges, is
shown as ``untimed`` and is not judged.

Reading the table
~~~~~~~~~~~~~~~~~

``make budgets`` prints one row for each group, direction and instance,
and keeps the table in ``build/flat/budgets.txt``.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - budget
     - the group's budget, in ns after the mean clock arrival
   * - flat
     - the worst flat figure of the group's ports in that instance
   * - inside
     - the most that the strip takes of the period on the same ports
   * - min, flat min
     - the budget's minimum and the earliest flat figure
   * - status
     - ``PASS``, ``FAIL`` or ``untimed``

The rebudget proposal
~~~~~~~~~~~~~~~~~~~~~

After the table the check proposes a budget for each group and direction in
``func``, one that serves all four instances. The shift budgets are half of
a 40 ns period and are left as they are. The check takes the longest flat
figure over every instance and corner, and the longest inside figure, and
splits what is left of the period between them in equal halves. The proposed
budget is the flat figure plus half the spare time, rounded to 0.05 ns. A
group with no spare time at all gets its flat figure, rounded up, as the
proposal. It is marked ``no spare time`` and needs a change of the design on
one side. The proposed minimum lies at least 0.025 ns below the earliest flat
figure, rounded down to 0.05 ns.

The proposal is only printed. The rebudget was made once from the first
flat timing and then frozen in the strip's constraints, and the constraints
guide records it under "Rebudget from flat timing" with the figures before
and after.


TopMetal2 spacing
-----------------

The kit's rule TM2.bR keeps TopMetal2 lines wider than 5 um at least 5 um
from other TopMetal2 where they run side by side for more than 50 um. The
top's power straps are 10 um wide on TopMetal2, so the rule binds them.
``make tm2-spacing`` reads every TopMetal2 shape of ``final.gds``, straps,
rings, pins and any signal wires, and keeps the parts of lines that are wider
than 5 um. It then measures every such part against all TopMetal2 and prints
each pair of edges that are closer than 5 um over a common length of more
than 50 um. Any such pair, or a layout with no TopMetal2 at all, fails the
check.

To check a layout before the GDS exists, give it the DEF::

    make tm2-spacing TM2_LAYOUT=build/pienzara_c2c/route/route.def


Bad cases
---------

Each check is shown to fail on a bad input of its own.

.. list-table::
   :header-rows: 1

   * - target
     - bad case
     - expected
   * - ``check-bad-flat``
     - ``tests/cases/flat_late_clock.sdc`` adds 4 ns of setup uncertainty to
       ``clk``
     - ``flat: FAIL flat-func-slow-setup``
   * - ``check-bad-budgets``
     - ``tests/cases/budget_late_ports`` holds a port table with a tap input
       and a flag output over their budget, and lists the flags as pending
     - ``budgets: FAIL budget-func-slow-tap`` and ``budgets: OPEN
       budget-func-slow-flag``
   * - ``check-bad-tm2-spacing``
     - ``tests/cases/tm2_spacing_bad.def`` holds two 10 um straps 3 um apart
       over 200 um, beside pairs that keep the rule
     - ``tm2: FAIL 1 violation of TM2.bR``
