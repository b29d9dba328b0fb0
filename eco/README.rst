ECO 1: reset the record and read data outputs
==============================================

Release 1.1 of ``pienzara_c2c`` leaves ``rec_tdata`` and ``s_axi_rdata``
without a reset. Both are unknown from power-up until their first load, and a
four-state simulation of the top therefore sees unknown outputs after reset.
ECO 1 gives the 64 registers behind ``rec_tdata`` a reset to 0 from the
synchronized core reset, and the 32 registers behind ``s_axi_rdata`` a reset
to 0 from the synchronized AXI reset, each from the same reset as the valid
beside it. The reset values are given in the specification ("Resets") and in
the interface description ("Outputs in reset").

The RTL, constraints and the top's flow scripts of release 1.1 stay as they
are, so ``make`` still builds the top database from them. The change is carried as
patches that make applies, in order, to a copy of ``rtl/``, ``tb/`` and
``model/`` in ``build/pienzara_c2c_eco1/src``:

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - reason
   * - ``eco1_rtl.patch``
     - ``record_queue``: ``rec_tdata`` is reset to 0 on ``rst_n``.
       ``axi_regs``: ``s_axi_rdata`` is reset to 0 on ``rst_n`` (the AXI
       domain's synchronized reset inside that module).
     - no output is unknown after reset
   * - ``eco1_bench.patch``
     - the top testbench checks both reset values in its runs that check
       every output, and its ``resets`` run goes on with the reset cases of
       the design review (rows E1 to E3)
     - the frozen bench reads the data outputs only with their valids, so it
       cannot see the change

How the change reaches the layout
---------------------------------

``make eco1`` synthesizes the patched copy, then runs
``flow/pienzara_c2c_eco1/eco1.tcl`` on the finished top that release 1.1's
scripts build (``build/pienzara_c2c/finish/final.odb``). The script compares the reset pins
of the frozen and the patched synthesis and carries every difference into
the database. In this kit every flip-flop has a reset pin, so a register
without a reset holds its pin high from a tie cell. For each of the 96
registers the script removes that tie cell and joins the pin to the reset,
through leaf buffers of at most eight pins (the kit's fanout limit) and one
driver for each reset, which takes the nearest net of that reset's existing
buffer tree. Every other cell keeps its place, and only the new nets and
the two tree nets that gained a load are routed. The clock tree is not
touched.

The stage carries changes of reset pins alone, which is all that this patch
makes. Any other difference between the frozen and the patched synthesis
would be left out of the database, and the equivalence proof against the
patched synthesis, in sign-off and in ``make equiv-pienzara_c2c_eco1``, would
fail on it.

The ECO is signed off by ``signoff/pienzara_c2c_eco1.toml``, against the same
limits as the top. Its ``[frozen]`` table starts from the top as its
unchanged scripts build it and lists the 96 removed tie cells as the only
exception. The result and its figures are in the run record of ECO 1.

From release 1.3 that start is the top rebuilt by the same scripts on the
new partition views, in which the partition shares its tie cells among
neighbouring pins (run record ``area_1``). The top's scripts, the ECO's
patches, stage and goals do not change, and the stage runs on the rebuilt
top as it ran on release 1.1's; the top's own tie cells are still one for
each pin, so the stage finds the same 96.

ECO 2: the REVISION register in metal
=====================================

Release 1.4 adds spare cells to the base layers of both levels. ECO 2 uses
the top's spares to add the read-only register ``REVISION`` at AXI4-Lite
offset 0x018. From release 1.6 it reads 0x0000_0301, metal revision 1 on
base-layer revision 3, with 15 spares (0x0000_0201 on release 1.5 and
0x0000_0101 on release 1.4, with 13). Reads and
writes of it answer OKAY, and a write changes nothing (specification,
"Revision"; interface description, "Registers"). Only metal and via masks
change, and no cell is added, removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - reason
   * - ``eco2_rtl.patch``
     - ``axi_regs``: index 6 is mapped, and reads ``REVISION_VALUE``
     - the register
   * - ``eco2_bench.patch``
     - the top bench reads and writes ``REVISION`` in its ``registers`` run,
       checks 0x01C and other unmapped offsets, and reads ``REVISION`` in
       the first cycle after each reset in its ``resets`` run
     - the frozen bench takes 0x018 for unmapped

Make applies ECO 1's patches and then ECO 2's to a copy in
``build/pienzara_c2c_eco2/src``.

How the change reaches the layout
---------------------------------

No tool derives the gates of a metal-only fix, so the gates are listed by
hand in ``flow/pienzara_c2c_eco2/setup.tcl`` (``eco2_gates``). In this
netlist a register's response and read data each pass through a
multiplexer of its enable, so the fix ORs the match into the next states of
the data registers whose bits the value sets (``s_axi_rdata[0]``, ``[8]``
and ``[9]``) and clears the SLVERR bit of the two responses' next states
(``s_axi_rresp[1]`` and ``s_axi_bresp[1]``) on a read or a write of index
6. Release 1.5's list, for 0x0000_0201, set ``[0]`` and ``[9]``, and
release 1.4's, for 0x0000_0101, ``[0]`` and ``[8]``. Each gate names a spare cell type and its inputs: nets of the
synthesized netlist or their copies behind buffers and inverters, ports
after their input buffers, a port's own net (which a spare buffer then
takes beside the port's input buffer), earlier gates, or a register's next
state, which the gate's output then replaces (ahead of its hold buffer
where it has one, and in place of a hold chain's closing buffer, which is
then left without load). A spare pin that the list does not name keeps its tie, so an AND-OR
gate with B1 tied low serves as an AND gate.

``make eco2`` runs ``flow/pienzara_c2c_eco2/eco2.tcl`` on the finished DEF of
ECO 1 from the same build. The script gives each gate the free spare of its
type nearest its target, joins the pins, and notes every net whose pins
change. Every other net becomes a special net whose wires are special
wires, so that the router keeps them as they are, and the changed nets are
routed on Metal1 to Metal4. Where the router cannot meet a spacing rule
beside a held wire, it releases that neighbour and routes it again, if the
neighbour's wires lie on the same layers, for up to three rounds. Where a
held wire over a spare's pin leaves it no way in, the attempt names the
spare and stops (exit status 3), and make starts the next attempt without
it. ``scripts/splice_def.py`` then replaces the changed nets of ECO 1's DEF
by the routed ones, and checks that the components are unchanged. A
session reads the spliced DEF back, writes the database, netlist and
parasitics, and reports the timing through the new nets and the spare list
(``build/pienzara_c2c_eco2/finish/spares.txt``).

The gate list names nets of the routed top as its layout names them, which
are mostly, but not always, the synthesized names: repairs rebuild some
cones and keep their output names for other functions. Release 1.5's top
synthesizes from new partition views, so each net of release 1.4's list
was found again as the net of the new routed netlist with the same truth
table over the same address ports and registers. A first match against
the synthesized netlist took the complement of the upper-address decode,
so that offset 0x118 read ``REVISION``: the equivalence proof against the
patched RTL failed, and so did ``netsim-revision`` and ``netsim-scans``,
until the list was matched against the routed netlist (run record "Power
1"). A top that is synthesized or repaired differently needs its list
matched again in this way, and a wrong one fails the equivalence proof in
sign-off and in ``make equiv-pienzara_c2c_eco2``. The search is

.. code-block:: sh

   python3 scripts/match_nets.py $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
       OLD/finish/final.v build/pienzara_c2c/finish/final.v NET ...

with the routed netlist of the top that the list was written for as the
first netlist. It prints, for each net, the nets of the second netlist
with the same truth table or its complement (``~``) over the net's
inputs, and fails where it finds none.

Release 1.6's list was matched in this way against release 1.5's routed
top, and each candidate's layers were read from ECO 1's DEF, since the fix
may change Metal1 to Metal4 alone. On its top the upper-address flag and
the index match stand below Metal5 only in the polarity that a NOR gate
cannot take, so the read decode is a MUX2 with A1 tied low; the read
handshake's own copies had no room for loads, so a second MUX2 takes its
complement; and awaddr[5] runs on Metal5 after its input buffer, with no
other net carrying it below Metal5 where awaddr[4] is high, so a spare
buffer takes it from the port's own net beside that input buffer, which
keeps a buffer behind every port. The runs R11 to R15 of the run table
record the steps (run record "Power 2").

The ECO is signed off by ``signoff/pienzara_c2c_eco2.toml``. Its ``[frozen]``
table starts from ECO 1's DEF, keeps the base layers, placement, clock tree,
ports, pins and outline, and holds every wire and via from Via4 up. The
result, the gates and what each does are in the run record of ECO 2.
