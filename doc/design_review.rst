Design review
=============

The plan of Pienzara-C2C was reviewed before design work began, against the
requirements alone, by working concrete cases through it: ordinary operation,
limits and mode changes, and the budgets. A second review of the plan added
the cases S1 to S5. Every finding below was checked against the plan, and the
plan was changed where the finding held. No requirement was eased.

Release 1.2 changes the top by ECO 1, which resets the registers behind
``rec_tdata`` and ``s_axi_rdata``. The change was reviewed in the same way
before its layout work, and rows E1 to E3 hold the cases worked through it.
Each is tested on the patched copy of the RTL and bench.

Release 1.3 changes the partition's layout alone: its tie cells are shared
among neighbouring pins (run record ``area_1``). Row A1 holds the case
worked through that change.

Release 1.4 adds spare cells to both levels' base layers, ECO 2 on the top
in metal alone (the ``REVISION`` register), and a build that redoes a stage
when its inputs change in content. Rows M1 to M5 hold the cases worked
through those changes.

Release 1.5 lays out both levels again for power: trees of inverters and
buffers with leaves derived from the leaf cell's load, a clock branch of
the partitions' own in the top, and ``axi_clk`` lagging ``clk`` by its
whole source range. The RTL and the repair settings
stay as they were. Rows P1 to P4 hold the cases worked through those
changes.

Release 1.6 changes the partition's RTL for power: the row window holds
each pixel in the register it was written to, behind 13 gated pair
columns and a write pointer, in place of shifting all of its registers
with every pair. The plan was reviewed once against the requirements
before the RTL was written, and rows W1 to W3 hold its findings.

The "covered by" column names the testbench run (``strip:`` for the
partition's testbench, ``top:`` for the top's) or the run record that shows
the case. Its status is given in the testbench description and the run
table.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - After reset and at every scan start, center lines were computed from
       SRAM words that were never written or belong to the previous scan, so
       flags went unknown and records mixed scans.
     - ``tap_sof`` port. Rows across a scan start are treated like columns
       across the image edge, and no flag is raised before eight lines of the
       current scan are stored. The first and last four lines of a scan are
       not inspected.
     - top: ``scans`` (two scans back to back, core reset in mid-scan, no
       unknown output); strip: ``inspection``; the four-state reset run
   * - R2
     - serious
     - Latency counted from a flag's actual last dependency fails for most
       recipes (16 to 17 cycles with v2 = (0.5, 3.5), over 535 with every
       dy under 3).
     - A flag's dependency set is the window that the offset limits allow,
       and latency counts from its newest pixel, the live row's pair
       (x + 12, x + 13). The specification states this reading.
     - strip: latency asserted on every flag in every run,
       ``FIGURE flag_latency_cycles`` in ``workload``
   * - R3
     - serious
     - A commit near a line start let strips switch on different lines, a
       line start inside a multi-word copy gave a half-new recipe, and an AXI
       write or reset during the copy corrupted it.
     - One-cycle copy into core registers, then the shadow writes. Strips
       switch only on ``tap_commit``, which rides with ``tap_sol`` through
       tap staging of equal latency.
     - top: ``commit_sweep``
   * - R4
     - serious
     - Five core reset synchronizers could release a cycle apart, and a
       ``cfg_*`` write in the first cycle after release was lost in a strip
       still in reset.
     - One synchronizer per domain, in the top. The strips take the
       synchronized reset as a timed input after the same number of register
       stages as the top's own logic.
     - top: ``resets``; recovery and removal in flat timing
   * - R5
     - serious
     - Four strips can end one run a cycle each against two queue writes a
       cycle, so a burst lost records and the overflow count disagreed with
       "drop when full".
     - A four-entry record FIFO per strip and a round-robin merge. A record
       is dropped and counted only when its strip's FIFO is full.
     - top: ``burst``
   * - R6
     - serious
     - An outline of 1,124 um by 1,067 um leaves about 18 um2 a cell at 62%,
       while this kit's scan flop with reset alone is 63.5 um2.
     - The outline is derived from the trial synthesis at 62%, with
       utilization measured by the project's own script, and fixed at RTL
       freeze.
     - trial synthesis and placement records in the run table
   * - R7
     - minor
     - A ready input sampled into a register first makes the master advance
       on last cycle's ready, so one record is lost and one sent twice.
     - Ready inputs act in the cycle they are seen, behind a skid buffer
       where the path is long.
     - top: ``backpressure``
   * - R8
     - minor
     - At ``PIXELS_PER_CYCLE`` = 1 a tap still brings 1,000 pixels in 500
       cycles, and the tap delay and line-start threshold assume two.
     - At 1 a tap brings its pair at most every other cycle and the delays
       follow the parameter. The design is built at 2 only, and the variant
       at 1 is not built.
     - none: the variant is not built (listed as open)
   * - R9
     - minor
     - Truncating offsets to 1/32 samples a mirrored strip at a different
       place (5 + 3.5/32 becomes 5 + 3/32 in one strip and 5 + 4/32 in its
       mirror).
     - Rounding to nearest with ties away from zero.
     - top: ``mirror``
   * - R10
     - minor
     - A tap delay of 12 leaves no spare cycle, and one more register on the
       lead path makes the last lead pair meet the first own pair.
     - The delay is the lead path's latency plus six (13 with the reversing
       buffer's output registered), equal for every strip.
     - strip: every run checks the stream order at the ports; top: records at
       the lead edge in ``workload`` and ``mirror``
   * - R11
     - minor
     - The overlap buffers (about 260 flops a channel) would fill a 30 um
       channel.
     - The reversing buffers sit at each channel's head in the north band,
       and only the lead and trail registers stand in the channel.
     - the floorplan check script
   * - R12
     - minor
     - Sign-off's utilization counts macros, so 62% held to it would leave
       12.8 um2 a cell.
     - Partition utilization is standard-cell area over the core area outside
       the SRAMs and their halos, measured by the floorplan check script.
     - the floorplan check script in CI
   * - R13
     - minor
     - With aligned clocks, an offset from the outside divider is not timed,
       and a ``clk`` to ``axi_clk`` hold check reads too kind.
     - The specification states the offset range, and the constraints carry
       it as source latency of ``axi_clk`` (see S4).
     - sign-off timing in both modes at both corners
   * - R14
     - minor
     - With every tap reading west to east, a strip needs a ninth stored line
       that does not fit.
     - The tap order is a premise, stated in the specification and the
       integration notes with its reason.
     - none: an interface premise
   * - R15
     - minor
     - Strips 0 and 3 do not inspect their outer 12 columns, which leaves 24
       columns uninspected at each inner chip boundary of the camera.
     - The integration notes require adjacent chips to overlap by 24 columns
       at least.
     - none: an integration note
   * - R16
     - not a fault
     - The size bar was read as 1.5 times the estimate, and the sizing rule
       can pick 1 and miss the throughput target.
     - The limit ``cells`` is twice the estimate. Choosing 1 would put the
       throughput target on the pending list.
     - cell counts at the first synthesis in the run table
   * - S1
     - serious
     - A second commit overwrote the shadow registers while the first
       ``tap_commit`` was still on its way to the strips, so a line ran with
       a mixture of two recipes.
     - A commit waits until the strips have switched to the previous one
       before any ``cfg_*`` write.
     - top: ``commit_inflight``, ``commit_sweep``
   * - S2
     - serious
     - An asynchronous AXI reset changed AXI registers between clock edges
       while the core domain copied them.
     - Both resets are synchronized on assertion as well as release, so
       registers read by the other domain change only on clock edges. The
       reset length allows for the synchronizer.
     - top: ``commit_sweep``, ``resets``; the crossing check of sign-off
   * - S3
     - serious
     - Two runs can end in the last flag pair of a line, and a builder made
       for one record a cycle lost one.
     - The run still open at ``flag_eol`` is closed in the following
       blanking cycle.
     - top: ``eol_runs``
   * - S4
     - minor
     - A single source latency on ``axi_clk`` times only one end of the
       offset range between the clocks, so hold is unchecked at the other.
     - The specification gives the range 0 to 0.3 ns, set as early and late
       source latency of ``axi_clk``, with the trees balanced for the middle.
     - sign-off timing in both modes at both corners
   * - S5
     - serious
     - A line start refused as an overrun lost the recipe commit or scan
       start that it carried.
     - The top checks line spacing once and discards an early line before
       tap staging. Its scan start and a pending commit pass to the next
       accepted line, and discarded lines do not count in line numbers.
     - top: ``early_line``
   * - E1
     - minor
     - Release 1.1: after power-up, and through a core reset, ``rec_tdata``
       is unknown or holds the last record until a record is loaded, so a
       four-state simulation of the chip sees an unknown output. Worked
       through ECO 1 with the core reset alone while ``rec_tvalid`` is high
       and ``rec_tready`` low: the register takes the synchronized core
       reset of ``rec_tvalid``, so both fall on the same edge, no transfer
       takes place, and the record is lost with the queue behind it, as the
       specification's reset table says. The AXI side is untouched.
     - ECO 1 resets ``rec_tdata`` to 0 from the same reset as
       ``rec_tvalid``.
     - top: ``resets`` (record waiting at the core reset), ``scans`` on the
       patched copy and on the ECO's netlist; ``runs/eco_1.rst``
   * - E2
     - minor
     - The same for ``s_axi_rdata`` and the AXI reset. Worked through with
       the AXI reset alone between a read's address handshake and its data
       handshake: ``s_axi_rvalid`` and ``s_axi_rdata`` fall on the same AXI
       edge, the read is dropped with the transfer in progress, and the
       records go on.
     - ECO 1 resets ``s_axi_rdata`` to 0 from the same reset as
       ``s_axi_rvalid``.
     - top: ``resets`` (read data waiting at the AXI reset)
   * - E3
     - minor
     - A record or a read in the first cycle after each reset ends loads its
       data register through the new reset release, which reaches the 96
       registers through new buffers. A release that came late would let
       the first load fail recovery, and an early one removal.
     - The release is timed as recovery and removal at every corner. The
       worst slack through the new reset nets is 1.086 ns (recovery, slow)
       and 0.852 ns (removal) in the ECO stage.
     - top: ``resets`` (taps from the first cycle after the core reset, a
       read in the first cycle after the AXI reset); sign-off slack of the
       ECO
   * - A1
     - minor
     - A shared tie cell holds up to eight pins. If a repair buffered its
       net, or moved the cell far from its loads, the net could again end
       in slow edges that the layout tool's timer does not follow (strip
       run 16); if it joined the wrong pins, a register that has a reset
       would be held, or one without would float.
     - The step moves only pins of one tie cell type onto a net of that
       type, sets the nets dont_touch and fixes the cells once legal. At
       sign-off of strip run 26 the 937 tie nets have at most 8 loads and
       their slowest edge is 9.2 ps at the slow corner (``make
       tie-edges-c2c_strip``); the electrical check passes. The routed
       netlist is proved equal to the RTL, and the locked bench runs on it.
     - sign-off of the partition (equiv, gatesim, electrical);
       ``runs/area_1.rst``
   * - M1
     - major
     - A spare cell is a cell that no RTL names. If its inputs floated, or a
       repair sized, buffered or removed it, or the equivalence proof or the
       scan check took it for logic or a lost register, the block could
       not be signed off with spares, or the spares would not be there when
       a fix needs them.
     - Every spare input is tied, at most eight pins to a tie cell, and the
       logic spares, their ties and tie nets are ``dont_touch``. The spare
       lists at placement and finish count 270 and 192 placed spares. The
       routed netlists are proved equal to the RTL with the spares in, and
       the floorplan check and the scan chain tracer count unused spare
       flops apart from the chains.
     - sign-off of both levels (equiv, rtl, structure); ``make
       check-pienzara_c2c_eco2 scan-sim``
   * - M2
     - major
     - A spare flop that is ``dont_touch`` stops the tree builder, and one
       left off the tree needs a new clock branch when a fix takes it, which
       a metal-only change cannot balance.
     - The top's spare flops join their clock net before the tree is built
       and are left free, so they hang on the tree as sinks. The partition's
       spares carry no flop (floorplan guide, "Spare cells").
     - sign-off of the top (clocks); ``doc/floorplan_top.rst``
   * - M3
     - major
     - A metal-only fix must not move any other wire. The router, asked to
       route a few nets on a routed layout, also moves its neighbours and
       may take any layer, which would change masks that the fix does not
       need.
     - The ECO stage makes every other net special, with its wires as fixed
       special wires, routes only the changed nets within the named layers,
       and splices them into the start's DEF, whose other nets stay as
       written. A neighbour is released only where the router cannot meet a
       rule beside it, and only if its wires lie on the same layers.
       Sign-off's frozen check holds the base layers and every mask from
       Via4 up.
     - sign-off of ECO 2 (frozen, goals); ``runs/eco_2.rst``
   * - M4
     - major
     - The ``REVISION`` read and write must answer OKAY and the read return
       0x0000_0301 from the first cycle after either reset, while 0x01C and
       every other unmapped offset keeps SLVERR and 0. A fix that decodes
       the index too loosely would answer OKAY at 0x01C; one that gates the
       response with the wrong handshake would change a response while no
       request is accepted.
     - The fix decodes all ten index bits and joins the read or write
       handshake, and only then changes the response and data registers'
       next states. The patched bench checks REVISION, its writes, 0x01C
       and other unmapped offsets, and the reads after each reset; its
       ``registers`` run passes on ECO 2's routed netlist and fails on ECO
       1's.
     - top: ``registers``, ``resets`` (patched copy); ``make
       netsim-revision netsim-revision-bad``
   * - M5
     - minor
     - With stages chained by file dates, a make call could build the top on
       the partition's early views, and a changed or deleted intermediate
       could leave a stale result standing.
     - Each stage depends on a stamp of the content of its inputs, settings
       and the stage before it; the top takes the finished partition's views
       unless the early ones are asked for by name, and the release targets
       refuse other views.
     - ``runs/content_rebuild.rst``
   * - P1
     - major
     - An inverter tree gives a register the wrong edge if a path holds an
       odd count of inverters, and a leaf that gathers more sinks or wire
       than its cell drives breaks the clock slew limit or the fanout limit
       of 8.
     - The builder pairs inverters on every path, and the leaves keep eight
       sinks within 120 um, which an ``sg13g2_inv_4`` drives within the
       94 ps aim (floorplan guide, "Clock tree"). Sign-off's clocks check
       traces every register's edge, and the electrical check passes at
       every corner and mode.
     - sign-off of both levels (clocks, electrical, slack, gatesim)
   * - P2
     - major
     - Fewer repairs or a smaller margin before routing could leave setup
       for the routed rounds that they cannot close, and power recovery
       could shrink the cells that the later repairs then buffer again.
     - The margins and repairs stay as in release 1.4. Five trials that
       repaired less each drew more power, which the run record gives with
       their figures.
     - ``runs/power_1.rst``
   * - P3
     - major
     - A later ``axi_clk`` moves slack from the paths from ``clk`` to
       ``axi_clk`` (status and read data) to those the other way (the
       recipe copies), and the partitions' budgets follow ``clk``'s tree.
     - The lag is 0.3 ns, the source latency's range, and the flow rebalances
       it on each corner's extracted wires. The top's sign-off setup and
       hold, its flat timing and its port budgets pass at both corners.
     - sign-off of the top (slack, constrained); ``make flat
       budgets``
   * - P4
     - major
     - The partitions' clock branch is built outside the tree builder. Its
       long runs could give the partitions' ``clk`` pins a slow edge, over
       the edge that the partition's port conditions state, and the
       partitions' registers could fall out of balance with the top's.
     - Each partition pin, which loads 140 fF, has an ``sg13g2_buf_16``
       beside it, and repeaters stand at most 1,100 um apart. The flow
       balances the top's registers against each partition's port
       registers after the tree, on global routes and on each routed
       round's extracted wires, delaying whichever leads.
     - ``make port-conditions`` (the clock group's edge at every
       partition pin); ``make flat`` (the top's registers within 0.048 ns
       of every partition's port registers); sign-off of the top
       (clocks, electrical)
   * - W1
     - minor
     - An estimate of the window's power must count the D pins that every
       entering bit still toggles (13 a bit), the master latches of the
       registers whose gate is off, which stay open to their D inputs, and
       the selects, which change with every pair.
     - The layout's power is measured by group on the new layout against
       release 1.5's, and the window's registers, the clock tree and the
       selects' logic are given apart.
     - ``make power-c2c_strip``; run record "Power 2"
   * - W2
     - minor
     - If the rotation's add did not fit the select stage, moving it a
       stage earlier on the pointer plus two would predict the pointer
       without knowing whether the pair two edges ahead is valid.
     - Not taken: the rotation by the pointer's next value fits the
       select stage, and the specification and microarchitecture state no
       prediction.
     - sign-off of the partition (slack); ``make window-compare``
   * - W3
     - minor
     - The pointer and the live word register need clock gates of their own
       (16 against 9), and the change's net area must fit the partition's
       utilization bound of 62% after placement.
     - The window's 13 pair columns, the center row's line and the live
       word register's three parts take 17 gates against the released
       window's 9, all in the clock gates table of the strip
       microarchitecture. The net area does not fit: the partition stands
       at 63.96% after placement, listed with its causes and trials.
     - ``make check-c2c_strip``; run record "Power 2" (area table)
