Rebuilds on content
===================

Each stage, GDS and view of a level now depends on a stamp,
``build/LEVEL/stamps/STEP.sha256``, that lists the sha256 of every file the
step reads (sources, constraints, scripts, the kit, the partition views),
the stamp of the step before and a line of settings (thread count, the
tools' versions, ``PARTITION_STAGE`` for the early views). Make replaces a
stamp only when its content changes, and takes the step before as an
order-only prerequisite (Makefile, "Content stamps"). The top takes the
finished partition's views unless ``PARTITION_VIEWS=early`` is given.

The runs below are on commit d029e45, in one build folder, with
``THREADS=4`` throughout. They start from a build made on the commits
before it, whose stamps hold the same: ``make -j4 finish-pienzara_c2c
THREADS=4`` on an empty ``build/`` (commit 46fd1ed) built the partition to
its finish, GDS and four views, then the top on them, in 4.5 minutes, and
``make THREADS=4`` (commit dd1bd33) added ECO 1 and its views in 28 s. Its
figures are those of release 1.3: the partition's flow setup slack
+0.055 ns, the top's +0.592 ns and hold +0.072 ns, ECO 1 with 14 cells
added and 96 removed.

Touching a file
---------------

::

    touch rtl/strip/compare.sv flow/lib/place.tcl
    make finish-pienzara_c2c THREADS=4        # prints nothing, 0.58 s
    make --trace finish-pienzara_c2c THREADS=4

The second call's 19 ``update target`` lines all name stamps, such as::

    Makefile:148: update target 'build/c2c_strip/stamps/synth.sha256' due to: FORCE rtl/strip/compare.sv
    Makefile:148: update target 'build/c2c_strip/stamps/place.sha256' due to: FORCE flow/lib/place.tcl

No stamp changed, so no stage ran.

Changing the views
------------------

::

    make -j4 finish-pienzara_c2c PARTITION_VIEWS=early THREADS=4   # 86 s

The early views from the partition's clock tree stage stood from an earlier
call, so the run starts at the top's synthesis (lines shortened)::

    stamp: build/pienzara_c2c/stamps/synth.sha256 changed: build/pienzara_c2c/partition/block.lef build/pienzara_c2c/partition/block_slow.lib ...
    SYNTH_TOP=pienzara_c2c ...
    stamp: build/pienzara_c2c/stamps/floorplan.sha256 changed: build/pienzara_c2c/partition/block.lef ...
    ...
    LEVEL=pienzara_c2c STAGE=floorplan ...
    LEVEL=pienzara_c2c STAGE=place ...
    LEVEL=pienzara_c2c STAGE=cts ...
    LEVEL=pienzara_c2c STAGE=route ...
    LEVEL=pienzara_c2c STAGE=finish ...
    klayout -zz -r scripts/write_gds.py ...

Back on the finished views, ``make -j4 finish-pienzara_c2c THREADS=4``
(87 s) ran the same seven steps, its stamps naming
``build/c2c_strip/abstract/block.lef`` and the three timing views. The top
finished with the same figures as in the first build.

Deleting an intermediate
------------------------

::

    rm build/c2c_strip/place/place.odb
    make finish-c2c_strip THREADS=4                                  # 9.6 s

ran the placement alone::

    mkdir -p build/c2c_strip/place/
    LEVEL=c2c_strip STAGE=place ...

The new ``place.odb`` has the same sha256 as the deleted one, so the clock
tree and later stages stand.

Calls with nothing to do
------------------------

With every release target built, ``make THREADS=4`` takes 0.7 s and prints
nothing; ``make -n THREADS=4`` takes 2.4 s and lists only the 27 stamp
commands. A dry run writes no stamp: with the default of 8 threads,
``make -n finish-c2c_strip`` names each stamp that would change
(``stamp: build/c2c_strip/stamps/synth.sha256 would change: settings``)
and leaves the build as it was. ``make -n signoff-build THREADS=4`` lists
the three make calls and no stage. ``make -n ci THREADS=4`` walks every
step of ``ci-layout`` with no stage in ``ci-flow``, and ``ci-function``
stops at ``sim-bad``, as before this change: that target runs its make call
under ``-n`` too, which then passes where it must fail.

GDS of the top and of ECO 1 for ECO 2
-------------------------------------

``make eco2`` brings the top's and ECO 1's GDS up to date before the ECO 2
stage, which takes both as order-only inputs, and ECO 2's GDS stamp lists
their GDS stamps. Before, only their databases lay on its path, and a
record run of ECO 2 could read a top GDS older than the top's database. The
dry runs below are on a copy of release 1.4's build without ECO 2's stage,
at that build's 8 threads, and compare the change with the make files of
commit 0e39fbf.

::

    rm build/pienzara_c2c/finish/final.gds
    make -n eco2

lists the top's GDS merge ahead of ECO 2's first attempt (lines shortened)::

    stamp: build/pienzara_c2c_eco2/stamps/finish.sha256 would change
    klayout -zz -r scripts/write_gds.py -rd def_file=build/pienzara_c2c/finish/final.def -rd gds=build/pienzara_c2c/finish/final.gds ...
      mkdir -p build/pienzara_c2c_eco2/finish/ && LEVEL=pienzara_c2c_eco2 STAGE=finish ...

The earlier make files list no GDS merge but ECO 2's. With the GDS in
place and the top's GDS stamp holding another hash of the top's finish
stamp, as after a rebuilt database, the dry run names that stamp
(``stamp: build/pienzara_c2c/stamps/gds.sha256 would change:
build/pienzara_c2c/stamps/finish.sha256``) and lists the top's merge before
ECO 2's, where the earlier make files name neither. A change of content in
``scripts/write_gds.py`` names the GDS stamps of the top and of ECO 1 as
well as the partition's and ECO 2's. Touching both GDS and the top's
database names no stamp of the top or of ECO 1 and lists no merge of
theirs.
