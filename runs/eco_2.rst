ECO 2: the REVISION register in metal
=====================================

ECO 2 adds the read-only register ``REVISION`` at AXI4-Lite offset 0x018
(specification, "Revision") to the top of release 1.4 in metal alone. It
takes 13 spare cells of the top's base layers, changes the masks from
Metal1 to Metal4, and adds, removes, moves or resizes no cell. The start is
ECO 1's finished top of the same build (top run 34 with ECO 1, run E6).

Spare plan
----------

Release 1.4 puts spare cells into the base layers of both levels
(floorplan guides, "Spare cells").

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - mix of a group
     - places
     - area with ties
   * - top
     - 30 of 9 cells, 270 in all (2% of 13,452 synthesized cells)
     - NAND2, NOR2, two inverters, AND-OR, OR-AND-invert, MUX2, buffer,
       scan flop on its clock's tree; 3 tie-low and 1 tie-high cell
     - 10 among the AXI4-Lite registers (west end of the south band, by
       length), 10 among the record builder and queue, 10 among tap
       staging and the overlap re-timing (north band)
     - 5,062 um2
   * - partition
     - 24 of 8 cells, 192 in all
     - the same without the flop; 2 tie-low cells
     - 8 in the row window, 4 each in the line store, taps, offset
       accumulators, and registers with the comparator
     - 2,177 um2

The partition came to 61.94% after placement with its spares (strip run
31), under the 62.0% bound, with sign-off setup +0.136 ns (release 1.3:
+0.067 ns) and hold +0.087 ns.

Gates of the fix
----------------

``make eco2`` takes the gate list of ``flow/pienzara_c2c_eco2/setup.tcl``.
The index is ``s_axi_*addr[11:2]``, and REVISION is index 6. The read and
data registers' next states pass through multiplexers of their enables, so
the fix works on the next states: it ORs the read match into the data bits
0 and 8, and clears the SLVERR bit of each response for index 6.

.. list-table::
   :header-rows: 1

   * - gate
     - spare (cell)
     - function
   * - ``read_revision``
     - ``spare_axi_05_1`` (NOR2)
     - read index 6: NOR of the complement of index bits 9:4 equal to 0
       (``_01047_``) and of index bits 3:0 equal to 6 (``_01058_``)
   * - ``read_revision_east``, ``_west``
     - ``spare_axi_05_7``, ``spare_axi_06_7`` (buffers)
     - carry the read match east to the data registers and west to the
       read response register
   * - ``read_data_0``, ``read_data_8``
     - ``spare_axi_05_4``, ``spare_axi_04_4`` (AND-OR)
     - next state of ``s_axi_rdata[0]`` and ``[8]``: the old next state, or
       the match with the read handshake (``read_go``, from its copy
       beside each register), ahead of the data registers' hold buffers
   * - ``read_go_revision``
     - ``spare_axi_00_4`` (AND-OR as AND)
     - the match with the read handshake, beside the response register
   * - ``read_response``
     - ``spare_axi_00_6`` (MUX2 with A1 tied low)
     - next state of ``s_axi_rresp[1]``: 0 on a read of index 6
   * - ``write_decode_far``
     - ``spare_axi_06_7`` (buffer)
     - carries the decode of index bits 1:0 equal to 2 with index bits 9:8
       zero (``_01849_``), the only low copy of ``awaddr[2]``, west
   * - ``write_middle_n``, ``write_middle``
     - ``spare_axi_03_0`` (NAND2), ``spare_axi_03_1`` (NOR2)
     - index bits 7:4 zero (``_01696_``) with bit 2 set and bit 3 clear
   * - ``write_match_n``
     - ``spare_axi_02_0`` (NAND2)
     - NAND of both, the write index 6 inverted, the late decode last
   * - ``write_revision``
     - ``spare_axi_02_1`` (NOR2)
     - write index 6 with the write handshake (NOR with its complement
       ``_01030_``)
   * - ``write_response``
     - ``spare_axi_03_6`` (MUX2 with A1 tied low)
     - next state of ``s_axi_bresp[1]``: 0 on a write of index 6

A MUX2 with A1 tied low gives A0 when its select is low and 0 when it is
high. A spare pin that the list leaves out keeps its tie.

Layout
------

The stage reads ECO 1's DEF, makes the 13 spares' connections, and holds
every other net as special wiring. In its one attempt the router left four
violations beside held wires in the first round, released the two
neighbours (``net11585`` and ``u_axi_regs.recipe[53]``), whose wires lie on
Metal1 to Metal4, and routed clean in the second. The routed nets were
spliced into ECO 1's DEF: 25 replaced and 13 added.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets whose pins change
     - 36: 13 new nets, 9 nets that gain a gate input, 4 next-state nets,
       10 tie nets of six AXI groups
   * - nets rerouted
     - 38, the 36 and two released neighbours (bound 50)
   * - masks changed
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - masks held
     - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2, and the base
       layers with the fill
   * - flow timing through the new nets
     - setup +1.090 ns, hold +0.080 ns; the top's worst setup +0.511 ns,
       hold +0.071 ns, no limit broken

Metal4 changes because the write side needs ``awaddr[2]``, which only a
decode on Metal4 (``_01849_``) and the port's buffered net on Metal5 carry.
Its wires are routed again on Metal1 to Metal4, which removes its Via3 and
Metal4 shapes. The read address bits run on Metal5 to the read decode, so
the read side takes the decodes in the middle of the band instead.

Sign-off
--------

``signoff run signoff/pienzara_c2c_eco2.toml --record`` on the working
build of the release commit gave ``SIGNOFF PASS pienzara_c2c_eco2: 32
passed`` (faults and record not applicable). Lines of its report::

    PASS  frozen       13 of 13 items passed
          ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes
          layer/Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
    PASS  goals        11 of 11 items passed
          cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
          nets_rerouted 38 (at most 50)
    PASS  equiv        6 of 6 items passed     (against the RTL with both patches)
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed   (setup +0.521 ns slow, hold +0.072 ns)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

The spares that the fix uses are timed and held to the electrical limits
with every other cell. The patched bench's ``registers`` run passes on the
routed netlist with 24 reads of ``REVISION`` (``make netsim-revision``),
and fails on ECO 1's netlist of the same build, whose function is release
1.3's, with ``read of REVISION (0x018): response 2, expected OKAY`` (``make
netsim-revision-bad``). The equivalence proof of the routed netlist against
the RTL with both patches passes in ``make equiv-pienzara_c2c_eco2`` too.

How the list came about
-----------------------

The first list (16 gates, decodes of the address bits from the ports) ran
on an experimental top with spare groups by cell count alone, on release
1.3's partition. Its routing met every rule with the other wires held,
after one attempt that avoided a spare whose output pin a held Metal2 wire
covered. Its read data path missed setup by 0.74 ns: the AXI groups by cell
count stood 500 um and more east of the ports and the channel registers,
and each gate's spare was chosen at the middle of its inputs, so the
chains crossed the band several times. Spreading the AXI groups over their
area's length, choosing each spare beside the register whose next state it
takes, joining the read handshake last beside each register, and
buffering the signals that cross the band brought the paths to +0.4 ns.
On that experimental top, sign-off's logic group (the equivalence proofs
against the RTL with both patches among them), frozen check and size goals
passed on one of these lists, with every layer from Via3 up held.

The release build's top is synthesized on the partition views with spare
cells, so its synthesized names differ. The list was written again on it:
the read address bits and ``awaddr[2]``'s buffered net run on Metal5 there,
so the read side takes the decodes in the middle of the band, and the
write side takes ``_01849_`` on Metal4, which opens Metal4 and Via3 to the
fix. When the top's flow kept hold repair off the status registers' next
states (top run 34), the write decode's long wire took the write response
to -0.007 ns, and a spare buffer on it gave the result above. The bound on
rerouted nets was derived from this list before its first run (its
configuration, "Nets whose wires change").

What was not checked
--------------------

* The fix is simulated without cell delays: the patched bench's
  ``registers`` run on the routed netlist (``make netsim-revision``), and
  the equivalence proof covers its function. Its timing rests on the
  static timing of the flow and of sign-off.
* No spare flop and no spare of the partition is used, so a fix through
  them has not been tried.
* The gate list holds synthesized net names of this top; a top that
  synthesis builds otherwise needs a new list.
