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
