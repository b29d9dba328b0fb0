ECO 1: reset of the record and read data outputs
================================================

Release 1.1's top left the 64 registers behind ``rec_tdata`` and the 32
behind ``s_axi_rdata`` without a reset, so both outputs were unknown from
power-up until their first load, and the top bench's four-state ``scans`` run
failed on them. ECO 1 resets them to 0, each from the synchronized reset of
the valid beside it (``eco/README.rst``). It was made as a change after the
freeze: the patches in ``eco/`` apply to a copy of the RTL and bench, and the
stage ``flow/pienzara_c2c_eco1/eco1.tcl`` edits the finished top of release
1.1, which ``make`` still builds unchanged. The partition does not change.

The edit
--------

The stage reads the frozen and the patched synthesis and finds every
register whose reset pin moves from a tie cell to a net. It found the 96
expected, on two nets: the core reset behind ``rec_tvalid`` and the AXI
reset behind ``s_axi_rvalid``. It found each net's buffer tree in the
database through a register that already has that reset (136 nets below the
core reset's root, 96 below the AXI reset's). Then, for each reset:

* the tie cell of every register is removed with its net;
* the pins are split by halving their bounding box into groups of at most
  eight, the fanout limit, and each group gets an ``sg13g2_buf_2`` at its
  centre;
* one ``sg13g2_buf_4`` at the centre of the leaf buffers drives them and
  takes its input from the nearest net of the existing tree with room for
  a load (``net7874``, 133 um away, for the core reset, and ``net8092``,
  41 um away, for the AXI reset).

Each new buffer stands on the nearest free site that no cell and no Metal1 or
Metal2 wire of release 1.1 covers, 0.6 to 18.5 um from its target. No other
cell was moved or resized. The new nets and the two tree nets were routed
incrementally, the antenna check found nothing to repair, and the rows were
filled again. The whole stage takes 15 s on 8 threads.

.. list-table:: What changed (the ECO's sign-off, frozen check)
   :header-rows: 1

   * - item
     - count
     - what
   * - cells added
     - 14
     - ``eco1_buffer_0_*`` (4) and ``eco1_buffer_1_*`` (8), ``sg13g2_buf_2``;
       ``eco1_buffer_0`` and ``eco1_buffer_1``, ``sg13g2_buf_4``
   * - cells removed
     - 96
     - the ``sg13g2_tiehi`` cells of the 96 registers
   * - cells resized, cells moved
     - 0, 0
     -
   * - nets rerouted
     - 113
     - 14 new nets; ``net7874`` and ``net8092``, which gained a load; the 96
       tie nets, which went with their cells; ``_04223_``, a neighbour that
       the router moved beside ``eco1_buffer_1_3``

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - E1
     - new buffers legalized by detailed placement with every other cell
       locked
     - the layout was clean, but each new buffer and its output net had the
       same name, which sign-off's netlist reader refuses
   * - E2
     - buffers ``eco1_buffer_*``, nets ``eco1_reset_*``
     - every check run passed but the goals: nets rerouted 120 against the
       planned 16. The frozen check counts the 96 tie nets that go with their
       cells, and the router had moved 8 neighbouring nets, each within 9 um
       of a new buffer whose cell covered the neighbour's Metal1 or Metal2
       wire.
   * - E3
     - each buffer on the nearest free site that no Metal1 or Metal2 wire of
       the start covers, in place of legalization
     - one neighbour moved (``_04223_``, whose via stack beside
       ``eco1_buffer_1_3`` the new net passes); kept
   * - E4
     - E3 with two sites of clearance on each side, and once with Metal3
       as well
     - with Metal3 no site within 60 um was free; without it one neighbour
       still moved (the same net) and the buffers stood up to 29 um from
       their targets; backed out

The goal on nets rerouted was set at 16 before E2, from the plan, and raised
to 116 after it: 16 planned, 96 tie nets that the check counts and up to 4
neighbours. Its reason is in the configuration.

Timing
------

The ECO's nets carry only the reset, which changes no data path. Sign-off's
slack of release 1.1's top and of the ECO, both from the release build of
release 1.2:

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - 0.517
     - 0.517
     - 0.243
     - 0.243
   * - func, typical
     - 1.897
     - 1.895
     - 0.183
     - 0.183
   * - func, fast
     - 2.473
     - 2.473
     - 0.066
     - 0.066
   * - shift, slow
     - 18.023
     - 18.023
     - 0.243
     - 0.243
   * - shift, typical
     - 18.738
     - 18.738
     - 0.183
     - 0.183
   * - shift, fast
     - 19.139
     - 19.139
     - 0.066
     - 0.066

The paths through the new nets are recovery and removal checks from the
reset distribution registers (``core_dist_n`` and ``axi_dist_n``). Their
worst slack in the stage is 1.086 ns (recovery, at
``u_record_queue.rec_tdata[10]``, slow) and 0.852 ns (removal, at
``u_axi_regs.s_axi_rdata[15]``, fast). No repair was needed, and none was
run. The stage's own figures read setup +0.516 ns and hold +0.067 ns, with
no slew, capacitance or fanout over its limit.

Sign-off
--------

The record run of ``signoff/pienzara_c2c_eco1.toml`` on the ECO's top gave
``SIGNOFF PASS`` (32 checks passed, faults not applicable, record written).
Lines from its report::

    PASS  frozen   ports, pins, pin_order, outline, clock_tree, placement: 0 changes
                   note: placement: frozen.except allows 96 changes
    PASS  goals    cells_added 14 (14 to 20), cells_removed 96 (96), cells_resized 0 (at most 0),
                   cells_moved 0 (at most 0), nets_rerouted 113 (at most 116)
    PASS  equiv    5048 of 5048 registers' next states, resets and sets proved equal to the synthesised netlist
    PASS  rtl      5048 of 5048 registers' resets and sets proved equal to the RTL (the patched copy)
    PASS  drc      ran 590 KLayout rules
    PASS  lvs      compared 77539 instances, 23669 nets and 320 ports; 0 opens, 0 shorts
    PASS  ir       drop/VDD 0.64633 % (at most 1.5), drop/VSS 0.68583 % (at most 1.5)
    PASS  slack    45 of 45; recovery/func/slow 0.51747 ns, removal/func/slow 0.87237 ns
    PASS  bench    16 of 16; coverage 3 of 3; mutants 2 of 2; gatesim 24 of 24

The static drop, power (343.4 mW) and every slack figure but one are those
of release 1.1 to the last digit shown, since the new nets do not switch in
the workload and carry no data path. The typical corner's worst setup, on
the ``rec_tready`` input to ``u_record_queue.in_room[0]``, moved from 1.897
to 1.895 ns with the extraction of the new wires nearby. The cell area fell by 559 um2 (96 tie cells
out, 14 buffers in).

The ECO's equivalence proof by the project (``make equiv-pienzara_c2c_eco1``)
found the ECO's netlist equal to the patched RTL in 11 s, and the top bench's
``scans`` run passed on the ECO's netlist in the four-state simulator
(``make netsim-scans``), where release 1.1's top fails it (``make
netsim-scans-bad``). Flat timing, budgets, port conditions, TopMetal2
spacing, scan shift, the reset run and the floorplan and scan check all
passed on the ECO's top, in the release build (``runs/release_1_2.rst``).

One port group's flat figure moved. The record outputs' worst flat slack
reads 2.191 ns against 2.274 ns for release 1.1, with a reconvergence credit
of 0.045 ns against 0.125 ns: flat timing measures them against the register
nearest the mean clock arrival, which it picked again on the ECO's
extraction. The view still matches flat timing within 4.6 ps on that group.

Bench
-----

The bench patch first held two reads that outlive their task in the task's
own variables. The simulator that sign-off uses then built the bench as a
class of its own, and the one process of the bench, 280,000 lines of C++,
took over 20 minutes to compile at each bench, coverage and gate build,
against about 3 minutes before. With those variables in the module the bench
compiles as before; the record run's bench check took 262 s with every
other check running beside it.

What was not checked
--------------------

* Dynamic drop and glitch power, as for the release (integration notes,
  "Estimates and open items").
* The kit's extra design rules, left out of the top's decks as at release
  1.1.
* ECO 1 was not made through a metal-only change: the new buffers stand on
  free sites of the base layers, which the kit needs, since neither level
  carries spare cells.
