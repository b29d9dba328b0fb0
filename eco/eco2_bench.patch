--- a/tb/pienzara_c2c_tb.sv
+++ b/tb/pienzara_c2c_tb.sv
@@ -19,9 +19,12 @@
   localparam logic [11:0] DROPS     = 12'h00C;
   localparam logic [11:0] DISCARDS  = 12'h010;
   localparam logic [11:0] QUEUE     = 12'h014;
+  localparam logic [11:0] REVISION  = 12'h018;   // read-only, from ECO 2
   localparam logic [11:0] RECIPE    = 12'h100;
   localparam logic [1:0]  OKAY      = 2'd0;
   localparam logic [1:0]  SLVERR    = 2'd2;
+  // REVISION: metal revision 1 in bits 7:0, base-layer revision 3 in 15:8
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0301;
 
   // record check modes
   localparam int EXACT  = 0;
@@ -663,7 +666,7 @@
   function automatic bit mapped(logic [11:0] address);
     int word;
     word = address[11:2];
-    return word <= 5 || (word >= 12'h100 / 4 && word < 12'h140 / 4);
+    return word <= REVISION / 4 || (word >= 12'h100 / 4 && word < 12'h140 / 4);
   endfunction
 
   // The register model's view of a write at its data handshake.
@@ -701,6 +704,15 @@
     return axi_recipe_changed[index] >= at ? axi_recipe_before[index] : axi_recipe[index];
   endfunction
 
+  int revision_reads = 0;   // reads of REVISION checked
+
+  // Name of an address in messages; REVISION by its name, so that a netlist
+  // without it fails on that name.
+  function automatic string address_name(logic [11:0] address);
+    if (address[11:2] == REVISION[11:2]) return $sformatf("REVISION (0x%03h)", address);
+    return $sformatf("0x%03h", address);
+  endfunction
+
   // Check a read against the register model. Counters and status are checked
   // exactly only where the caller gives a value (quiet times).
   function automatic void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] response,
@@ -708,7 +720,7 @@
     logic [11:0] word;
     string       name;
     word = {address[11:2], 2'b00};
-    name = $sformatf("read of 0x%03h", address);
+    name = $sformatf("read of %s", address_name(address));
     if (at < 0) return;
     if (!mapped(address)) begin
       if (response !== SLVERR) fail($sformatf("%s: response %0d, expected SLVERR", name, response));
@@ -747,6 +759,9 @@
     end else if (word == DISCARDS) begin
       if (data[31:16] !== 0) fail($sformatf("%s: 0x%08h beyond 16 bits", name, data));
       if (exact_counters && data !== discards) fail($sformatf("%s: %0d, expected %0d", name, data, discards));
+    end else if (word == REVISION) begin
+      revision_reads++;
+      if (data !== REVISION_VALUE) fail($sformatf("%s: 0x%08h, expected 0x%08h", name, data, REVISION_VALUE));
     end else if (word == QUEUE) begin
       if (data > QUEUE_DEPTH) fail($sformatf("%s: %0d records in a queue of %0d", name, data, QUEUE_DEPTH));
       if (exact_counters && data !== 0) fail($sformatf("%s: %0d records left in the queue", name, data));
@@ -759,7 +774,7 @@
     axi_write(address, data, strobe, response, handshake);
     if (handshake < 0) return;
     if (response !== (mapped(address) ? OKAY : SLVERR))
-      fail($sformatf("write of 0x%03h: response %0d, expected %0d", address, response,
+      fail($sformatf("write of %s: response %0d, expected %0d", address_name(address), response,
                      mapped(address) ? OKAY : SLVERR));
   endtask
 
@@ -1255,7 +1270,7 @@
     write_register(THRESHOLD, 32'h1234_5642, 4'b0001);
     check_quiet();
     // unmapped addresses: SLVERR, reads of 0, writes without effect
-    addresses = '{12'h018, 12'h01C, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h7FC, 12'hFFC, 12'h0F0, 12'h150};
+    addresses = '{12'h020, 12'h01C, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h7FC, 12'hFFC, 12'h0F0, 12'h150};
     foreach (addresses[i]) begin
       write_register(addresses[i], 32'hFFFF_FFFF);
       read_register(addresses[i] | 12'(random.range(0, 3)), data);
@@ -1300,6 +1315,102 @@
     end
     read_register(CTRL, data);
     check_quiet();
+    check_revision();
+  endtask
+
+  // REVISION (ECO 2): the read-only register at 0x018 reads 0x0000_0301
+  // with OKAY (bits 7:0 metal revision 1, 15:8 base-layer revision 3, 31:16
+  // zero); a write to it is answered OKAY and changes nothing, in it or in
+  // any other register; 0x01C and the other unmapped offsets still answer
+  // SLVERR and read 0; and the value comes from the first read after an AXI
+  // reset, in the first cycle a request may come, and after a core reset.
+  task automatic check_revision();
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          read_at, write_at;
+    logic [31:0] values [$];
+    logic [3:0]  strobes [$];
+    logic [11:0] unmapped [$];
+    // reads of the word, and with bits 1:0 set
+    read_register(REVISION, data);
+    if (data !== REVISION_VALUE) fail($sformatf("REVISION reads 0x%08h, expected 0x%08h", data, REVISION_VALUE));
+    for (int b = 1; b < 4; b++) read_register(REVISION | 12'(b), data);
+    // writes with every strobe and data unlike the value, then single bytes,
+    // no strobe and three bytes; a threshold and a recipe word unlike the
+    // written data show any write that lands elsewhere
+    write_register(THRESHOLD, 32'h0000_005A);
+    write_register(RECIPE + 12'h1C, 32'h1234_8765);
+    values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hFEFE_FEFE, 32'h0000_0001, 32'h0000_0200, 32'hA5A5_5A5A};
+    foreach (values[i]) begin
+      write_register(REVISION, values[i], 4'hF);
+      read_register(REVISION, data);
+    end
+    strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000, 4'b1110};
+    foreach (strobes[i]) begin
+      write_register(REVISION | 12'(i % 4), random.next() | 32'h0000_0001, strobes[i]);
+      read_register(REVISION | 12'(random.range(0, 3)), data);
+    end
+    check_quiet();
+    expect_register(DROPS, 0, "DROPS after writes to REVISION");
+    expect_register(THRESHOLD, 32'h0000_005A, "THRESHOLD after writes to REVISION");
+    expect_register(CTRL, 32'h0000_0000, "CTRL after writes to REVISION");
+    expect_register(REVISION, REVISION_VALUE, "REVISION after writes to it");
+    // a read and a write of REVISION accepted in one cycle
+    skew_percent = 0;
+    for (int n = 0; n < 2; n++) begin
+      fork
+        begin
+          logic [1:0] write_response;
+          axi_write(REVISION, n == 0 ? 32'h0000_0000 : 32'hFFFF_FFFF, 4'hF, write_response, write_at);
+          if (write_response !== OKAY)
+            fail($sformatf("write of REVISION (0x018) with a read: response %0d, expected OKAY", write_response));
+        end
+        axi_read(REVISION, data, response, read_at);
+      join
+      check_read(REVISION, data, response, read_at);
+      if (read_at != write_at) fail($sformatf("read accepted in cycle %0d, write in %0d: expected together",
+                                              read_at, write_at));
+      read_register(REVISION, data);
+    end
+    // 0x01C and other unmapped offsets beside it still SLVERR and 0, with
+    // REVISION's value written to them
+    unmapped = '{12'h01C, 12'h01F, 12'h020, 12'h03C, 12'h0FC};
+    foreach (unmapped[i]) begin
+      write_register(unmapped[i], REVISION_VALUE);
+      axi_read(unmapped[i], data, response, read_at);
+      if (response !== SLVERR || data !== 32'd0)
+        fail($sformatf("read of unmapped 0x%03h: response %0d and 0x%08h, expected SLVERR and 0", unmapped[i],
+                       response, data));
+    end
+    check_quiet();
+    expect_register(REVISION, REVISION_VALUE, "REVISION after writes to unmapped offsets");
+
+    // the first read after an AXI reset, in the first cycle the bench may
+    // make it, and a write after it
+    axi_reset_low();
+    repeat (8) @(negedge clk);
+    axi_reset_high();
+    after_axi_reset();
+    axi_read(REVISION, data, response, read_at);
+    check_read(REVISION, data, response, read_at);
+    if (read_at != axi_high[$] + 2 * (RESET_REACH + 2))
+      fail($sformatf("read of REVISION after the AXI reset accepted in cycle %0d, expected %0d", read_at,
+                     axi_high[$] + 2 * (RESET_REACH + 2)));
+    write_register(REVISION, 32'h0000_0000);
+    read_register(REVISION, data);
+    check_quiet();
+
+    // a read in a core reset, and the first read after it
+    core_reset_low();
+    read_register(REVISION, data);
+    repeat (4) @(negedge clk);
+    core_reset_high();
+    while (cycle < core_high[$] + RESET_REACH - 1) @(negedge clk);
+    axi_read(REVISION, data, response, read_at);
+    check_read(REVISION, data, response, read_at);
+    if (read_at < core_high[$] + RESET_REACH) fail("bench: the read of REVISION came before the core reset ended");
+    check_quiet();
+    $display("[%0d] REVISION checked in %0d reads", cycle, revision_reads);
   endtask
 
   // Commits swept over the cycles around a line start, AXI resets and
@@ -1701,6 +1812,75 @@
     if (reads_cut != 1) fail($sformatf("bench: %0d waiting reads cut off by the AXI reset, expected 1", reads_cut));
   endtask
 
+  // REVISION through resets (ECO 2): a read of it cut by an AXI reset at each
+  // of six cycles, each followed by a read in the first cycle after the reset
+  // ends; a read of it across a core reset at each of four cycles, and one
+  // in the first cycle after; both resets together. Every read returns OKAY
+  // and 0x0000_0301, a write OKAY and no change.
+  task automatic test_revision_resets();
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          handshake;
+    for (int offset = 0; offset < 6; offset++) begin
+      fork
+        axi_read(REVISION, data, response, handshake);
+        begin
+          repeat (offset + 1) @(negedge clk);
+          axi_reset_low();
+        end
+      join
+      repeat (8) @(negedge clk);
+      axi_reset_high();
+      after_axi_reset();
+      axi_read(REVISION, data, response, handshake);
+      check_read(REVISION, data, response, handshake);
+      if (handshake != axi_high[$] + 2 * (RESET_REACH + 2))
+        fail($sformatf("read of REVISION after the AXI reset accepted in cycle %0d, expected %0d", handshake,
+                       axi_high[$] + 2 * (RESET_REACH + 2)));
+      if (offset % 2 == 1) write_register(REVISION, 32'hFFFF_FFFF);
+    end
+    check_quiet();
+    for (int offset = 0; offset < 4; offset++) begin
+      fork
+        read_register(REVISION, data);
+        begin
+          repeat (offset + 1) @(negedge clk);
+          core_reset_low();
+          repeat (4) @(negedge clk);
+          core_reset_high();
+        end
+      join
+      while (cycle < core_high[$] + RESET_REACH - 1) @(negedge clk);
+      axi_read(REVISION, data, response, handshake);
+      check_read(REVISION, data, response, handshake);
+      if (handshake < core_high[$] + RESET_REACH)
+        fail("bench: the read of REVISION came before the core reset ended");
+    end
+    check_quiet();
+    fork
+      begin
+        core_reset_low();
+        repeat (4) @(negedge clk);
+        core_reset_high();
+      end
+      begin
+        axi_reset_low();
+        repeat (8) @(negedge clk);
+        axi_reset_high();
+      end
+    join
+    after_axi_reset();
+    axi_read(REVISION, data, response, handshake);
+    check_read(REVISION, data, response, handshake);
+    if (handshake != axi_high[$] + 2 * (RESET_REACH + 2))
+      fail($sformatf("read of REVISION after both resets accepted in cycle %0d, expected %0d", handshake,
+                     axi_high[$] + 2 * (RESET_REACH + 2)));
+    write_register(REVISION, 32'h0000_0000);
+    read_register(REVISION, data);
+    check_quiet();
+    $display("[%0d] REVISION checked in %0d reads through resets", cycle, revision_reads);
+  endtask
+
   // Every other pixel a defect: one run ends a cycle in every strip.
   function automatic void alternating_image(int line);
     for (int column = 0; column < LINE_PIXELS; column++)
@@ -2146,6 +2326,7 @@
       "resets":          begin
                            test_resets();
                            test_output_resets();
+                           test_revision_resets();
                          end
       "burst":           test_burst();
       "backpressure":    test_backpressure();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -205,7 +205,14 @@
        record taken at once, ``axi_rst_n`` alone for six AXI cycles with read
        data waiting and records flowing, and a read in the first cycle after
        it. ``rec_tdata`` and ``s_axi_rdata`` must be 0 through each reset
-       until the first record and read after it
+       until the first record and read after it. From ECO 2 the run ends
+       with ``REVISION`` through resets: a read of it cut by an AXI reset at
+       each of six cycles, each followed by a read in the first cycle after
+       the reset ends (its address handshake in the first cycle that allows
+       it); a read of it across a core reset at each of four cycles and one
+       right after; both resets together with a read in the first cycle
+       after. Every read must return OKAY and 0x0000_0301, and a write to it
+       OKAY with no change
    * - ``+test=burst``
      - the stream stalled throughout with sparse runs (each strip's first
        records stored) and with a run ending every cycle in every strip
@@ -231,7 +238,17 @@
        zero reads on unmapped addresses, ``CTRL`` and ``STATUS`` on byte 0
        only, counters cleared whatever the strobes, a read-only ``QUEUE``, a
        read and a write of one register accepted in one cycle, ``COMMIT``
-       reading 1 until the switch
+       reading 1 until the switch. From ECO 2: ``REVISION`` at 0x018 reads
+       0x0000_0301 with OKAY (also with bits 1:0 of the address set); writes
+       to it with every strobe and data unlike the value (all ones, zero,
+       0xFEFEFEFE, bit 0 alone, bit 9 alone), with single bytes, three bytes
+       and no strobe, are answered OKAY and change nothing: ``REVISION``
+       still reads the value, and ``THRESHOLD``, a recipe word, ``CTRL`` (no
+       commit), ``STATUS`` and the counters keep theirs; a read and a write
+       of ``REVISION`` accepted in one cycle; 0x01C, 0x01F, 0x020, 0x03C and
+       0x0FC answer SLVERR and read 0 after a write of the value; then
+       ``REVISION`` in the first read after an AXI reset, accepted in the
+       first cycle that allows it, in a core reset and right after it
    * - ``+test=random +seed=1``
      - random recipes and thresholds (0, 254 and 255 among them), noise and
        lattice images, spacing with discards, scan starts, ready levels and
@@ -310,6 +327,13 @@
   reset may be carried by a line start less than 16 cycles after the reset
   ends. The line must still use one whole recipe.
 * ``CTRL.COMMIT`` reads 0 from 48 cycles after the switching line start.
+* From ECO 2, 0x018 is the read-only ``REVISION`` and counts as mapped: a
+  read returns OKAY and 0x0000_0301, also with bits 1:0 of the address set
+  (registers are 32-bit words), and a write returns OKAY and changes
+  nothing. The AXI domain answers while the core domain alone is in reset,
+  so a read of ``REVISION`` then returns the value too. Messages name the
+  register (``REVISION (0x018)``), so that a netlist without it fails on
+  that name.
 * ``rec_tdata`` is 0 at the latest from the third cycle after ``rst_n`` is
   sampled low, and ``s_axi_rdata`` from the third AXI cycle after
   ``axi_rst_n`` is, as for the valids. A record or read that loads its data
