c2c_strip outline from the trial synthesis
==========================================

The outline of the strip was first drawn at the plan's estimate and then
sized from trial syntheses, measuring partition utilization with
``make check-c2c_strip`` after each placement. Utilization counts the
standard-cell area after placement over the core outside the SRAMs and
their halos; the target is 62%.

The RTL moved while the flow was brought up. The first two trials read the
RTL in progress, before it was committed; the last one reads the strip RTL
of commit ``84ff42e``.

.. list-table::
   :header-rows: 1

   * - trial
     - cells after synthesis
     - registers
     - outline (um)
     - cell area after placement (um2)
     - utilization
   * - early RTL
     - 39,499
     - 4,571
     - 1,212.96 x 1,171.80
     - 669,920
     - 70.3%
   * - RTL in progress
     - 33,955
     - 4,255
     - 1,267.68 x 1,224.72
     - 580,216
     - 53.6%
   * - RTL of ``84ff42e``
     - 33,816
     - 4,224
     - 1,203.84 x 1,156.68
     - 571,941
     - 61.8%

Synthesis of ``84ff42e`` reported::

    Note: [FLOW-040] 33816 cells, 4224 of them registers, area 860232.3; the clock
    of 6.67 ns is met with 0.04 ns to spare, by an estimate of the layout

Of the 33,816 cells, 2,467 are buffers and 4 are the SRAMs, which leaves
31,345 logic cells. The locked limit is 58,000 cells.

The check of the placed strip then read::

    check: PASS utilization    61.8 % (target 62 % within 3 points): 571941 um2 of cells in 924981 um2 outside the macros and halos

Growing the first outline to 1,267.68 x 1,224.72 um had been right for the
early RTL, but the committed RTL lost about 95,000 um2 of cells (a tap
select of one stage, fewer select registers), which left the strip at
53.6%. The outline was then derived again, as the floorplan guide
describes, and keeps the die of the top near 3.5:1.

Not checked: the outline is fixed only at RTL freeze. A later RTL change of
more than about 3% of cell area moves utilization out of its window, which
the check in CI reports.
