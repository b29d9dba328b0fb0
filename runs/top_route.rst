pienzara_c2c routing
====================

The first routed top (channels of 20.16 um, the partition's routing
reserve of 0.65 on Metal2 and 0.5 on Metal3) left the router with no
violation, but global routing finished over capacity::

    [WARNING GRT-0115] Global routing finished with congestion.
    [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 5024 tracks.

The congestion report put the overflow in two places: vertical edges in
the channels from their heads down to the link pins at mid height, and
horizontal edges in the rows above the queue SRAMs at their corners next to
the record pins.

Causes:

* The channels had rows down their whole length. Their rail vias to the
  TopMetal1 straps took about a quarter of the vertical tracks, and repair
  put buffers in them.
* Left free, the 64 read capture registers of each queue SRAM gathered at
  the SRAM's corner next to the record pins, and all read data ran along
  the few rows above the SRAM to that corner.
* The routing reserve was set for the partition, whose rows are far fuller
  than the top's bands.

Fixes, in the order tried:

.. list-table::
   :header-rows: 1

   * - change
     - global routing, edges over the reserve (tracks)
     - over the free tracks
   * - first run
     - 5,024 tracks
     - yes
   * - no rows in the channels below their heads; reserve 0.5, 0.35 and
       0.1 on Metal2, Metal3 and Metal5
     - 1,748 tracks
     - yes
   * - channels of 24.96 um
     - 446 edges, 713 tracks
     - no
   * - reserve 0.35 on Metal2 and 0.3 on Metal3
     - 278 edges, 384 tracks
     - no
   * - north band of 15 rows and a deeper link fence (tried, then undone)
     - 561 edges, 748 tracks, worse above the SRAMs
     - no
   * - reserve 0.3 on Metal2 and 0.2 on Metal3
     - 184 edges, 245 tracks
     - no
   * - capture registers fenced along the SRAM pin edges
     - 84 edges, 121 tracks
     - no
   * - channels of 28.32 um
     - 43 edges, 44 tracks
     - no
   * - last run, finished partition views
     - 59 edges, 75 tracks
     - no

From the third row on, every edge over the reserve still has free tracks,
and global routing reports no overflow. What remains over the reserve lies
at the head of channel 1|2, under the reversing buffers of the lead links.

The last run, through fill and the GDS merge with the partition placed four
times:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, slow corner, extracted (ns)
     - +0.680
   * - worst hold slack (ns)
     - +0.101
   * - router violations, unrouted nets
     - 0, 0
   * - antenna violations
     - 0
   * - wide TopMetal2 lines closer than 5 um over 50 um
     - none (``make tm2-spacing``)
   * - standard-cell area (um2)
     - 445,704

The repair at the end of the route stage reroutes its nets incrementally,
and in some runs that left two or three edges over the free tracks, which
the router then cleared. The partition views and GDS were copies of the
finished partition of the same outline. Not checked here: sign-off, the
kit's DRC and LVS on the merged GDS, IR drop with the feeds at the strap
ends, and the antenna rule on nets into the partitions, whose LEF has no
antenna figures.
