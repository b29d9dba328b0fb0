--- a/tb/pienzara_c2c_tb.sv
+++ b/tb/pienzara_c2c_tb.sv
@@ -527,6 +527,35 @@
     end
   end
 
+  // Reset value of rec_tdata: 0 from the edge at which the core domain enters
+  // reset until the first record after it. A waiting record that a reset cuts
+  // off must lose its data in the same cycle as its valid.
+  bit          record_data_zero = 0;
+  logic        record_waiting = 1'b0;
+  int          record_zero_cycles = 0;
+  int          records_cut = 0;
+
+  always @(posedge clk) begin : record_data_reset
+    int at, state;
+    at = cycle - 1;
+    if (core_low.size() > 0) begin
+      state = core_state(at);
+      if (record_waiting && state != 0 && rec_tvalid !== 1'b1) begin
+        records_cut++;
+        record_data_zero = 1;
+        $display("[%0d] a waiting record was cut off by the core reset, rec_tdata 0x%016h", at, rec_tdata);
+      end
+      if (state == 1) record_data_zero = 1;
+      else if (state == 0 && rec_tvalid === 1'b1) record_data_zero = 0;
+      if (check_all_outputs && record_data_zero && rec_tvalid !== 1'b1) begin
+        record_zero_cycles++;
+        if (rec_tdata !== 64'd0)
+          fail($sformatf("rec_tdata 0x%016h after a core reset before the first record, expected 0", rec_tdata));
+      end
+      record_waiting = rec_tvalid === 1'b1 && rec_tready !== 1'b1;
+    end
+  end
+
   // AXI4-Lite master
   int  bready_percent = 100;
   int  rready_percent = 100;
@@ -818,6 +847,38 @@
     previous_rready  = s_axi_rready;
   end
 
+  // Reset value of s_axi_rdata, as for rec_tdata but on the AXI reset and up
+  // to the first read; read data also holds until it is taken.
+  bit          read_data_zero = 0;
+  logic        read_waiting = 1'b0;
+  logic [31:0] read_waiting_data;
+  int          read_zero_cycles = 0;
+  int          reads_cut = 0;
+
+  always @(posedge axi_clk) begin : read_data_reset
+    int at, state;
+    at = cycle;
+    if (axi_low.size() > 0) begin
+      state = axi_state(at - 2);
+      if (read_waiting && state != 0 && s_axi_rvalid !== 1'b1) begin
+        reads_cut++;
+        read_data_zero = 1;
+        $display("[%0d] waiting read data was cut off by the AXI reset, s_axi_rdata 0x%08h", at - 2, s_axi_rdata);
+      end
+      if (state == 1) read_data_zero = 1;
+      else if (state == 0 && s_axi_rvalid === 1'b1) read_data_zero = 0;
+      if (check_all_outputs && read_data_zero && s_axi_rvalid !== 1'b1) begin
+        read_zero_cycles++;
+        if (s_axi_rdata !== 32'd0)
+          fail($sformatf("s_axi_rdata 0x%08h after an AXI reset before the first read, expected 0", s_axi_rdata));
+      end
+      if (check_all_outputs && read_waiting && state == 0 && s_axi_rvalid === 1'b1 && s_axi_rdata !== read_waiting_data)
+        fail($sformatf("s_axi_rdata changed from 0x%08h to 0x%08h before its transfer", read_waiting_data, s_axi_rdata));
+      read_waiting      = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
+      read_waiting_data = s_axi_rdata;
+    end
+  end
+
   // resets
   task automatic core_reset_low();
     @(negedge clk);
@@ -1514,6 +1575,132 @@
     check_quiet();
   endtask
 
+  // Each reset alone with data waiting at its outputs: a record at the core
+  // reset and read data at the AXI reset. Taps, a record and a read follow in
+  // the first cycle after each reset that allows them. The resets run goes
+  // on with these cases, since the bench may hold no more than twelve runs.
+  // Reads that run on beside the output reset cases. They are module
+  // variables, since a process that outlives its task's locals would make
+  // the simulator build the bench as a class of its own.
+  logic [31:0] waiting_read_data, cut_read_data;
+  logic [1:0]  cut_read_response;
+  int          cut_read_handshake;
+  bit          waiting_read_done;
+
+  task automatic test_output_resets();
+    c2c_image    pattern;
+    recipe_set_t recipe;
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          handshake;
+    int          first_line, axi_reset_at, records_before, records_during, scan_expected, scan_received;
+    pattern = new(seed + 110, 7.0, 1.5, -3.0, 2.5, 55.0, 2);
+    recipe  = lattice_set(7.0, 1.5, -3.0, 2.5, 20, 6, 1);
+    check_all_outputs = 1;
+    write_set(recipe);
+    commit();
+    read_register(THRESHOLD, data);
+    idle_taps(100);
+
+    // Hold the last line's records with rec_tready low
+    for (int n = 0; n < 10; n++) begin
+      lattice_image(pattern, n, 40, 1);
+      if (n == 9) ready_percent = 0;
+      send_line(n == 0);
+    end
+    read_register(QUEUE, data);
+    $display("[%0d] %0d records in the queue behind the waiting one", cycle, data);
+    if (rec_tvalid !== 1'b1 || data == 0) fail("bench: no records wait ahead of the core reset");
+
+    // Reset the core alone, with read data waiting through it
+    rready_percent = 0;
+    waiting_read_done      = 0;
+    fork
+      begin
+        read_register(RECIPE + 12'h14, waiting_read_data);
+        waiting_read_done = 1;
+      end
+    join_none
+    while (s_axi_rvalid !== 1'b1) @(negedge clk);
+    repeat (4) @(negedge clk);
+    scan_expected = expected_total;
+    scan_received = received_total;
+    records_before = received_total;
+    core_reset_low();
+    // the strips return to the reset recipe, so commit again for the next scan
+    commit();
+    repeat (4) @(negedge clk);
+    core_reset_high();
+
+    // Send taps from the first cycle after the reset ends, and take every record at once
+    while (cycle < core_high[$] + RESET_REACH - 1) @(negedge clk);
+    ready_percent  = 100;
+    rready_percent = 100;
+    first_line     = lines_accepted;
+    fork
+      for (int n = 0; n < 12; n++) begin
+        lattice_image(pattern, 20 + n, 40, 1);
+        send_line(n == 0);
+        if (n == 0 && last_accepted != core_high[$] + RESET_REACH + 1)
+          fail($sformatf("bench: the first line after the core reset started in cycle %0d, expected %0d",
+                         last_accepted, core_high[$] + RESET_REACH + 1));
+      end
+      begin
+        while (!waiting_read_done) @(negedge clk);
+        expect_register(QUEUE, 0, "QUEUE after the core reset");
+        foreach (axi_recipe[i]) read_register(RECIPE + 12'(4 * i), data);
+        read_register(THRESHOLD, data);
+        while (received_total == records_before) @(negedge clk);
+        $display("[%0d] first record after the core reset taken, %0d of the %0d records before it were lost",
+                 last_record_at, scan_expected - scan_received, scan_expected);
+
+        // Stall the stream for a while, so that a backlog keeps records
+        // flowing through the AXI reset.
+        ready_percent = 0;
+
+        // Reset the AXI domain alone while records flow and read data waits
+        while (lines_accepted < first_line + 10) @(negedge clk);
+        repeat (100) @(negedge clk);
+        read_register(QUEUE, data);
+        $display("[%0d] %0d records in the queue ahead of the AXI reset", cycle, data);
+        if (data < 16) fail("bench: too few records in the queue to flow through the AXI reset");
+        rready_percent = 0;
+        fork
+          axi_read(RECIPE + 12'h24, cut_read_data, cut_read_response, cut_read_handshake);
+        join_none
+        while (s_axi_rvalid !== 1'b1) @(negedge clk);
+        ready_percent = 100;
+        repeat (4) @(negedge clk);
+        records_before = received_total;
+        axi_reset_low();
+        axi_reset_at = axi_low[$];
+        repeat (11) @(negedge clk);
+        axi_reset_high();
+        rready_percent = 100;
+        after_axi_reset();
+        records_during = received_total - records_before;
+        if (cut_read_handshake < 0) fail("bench: the read cut off by the AXI reset had no address handshake");
+        if (s_axi_rvalid !== 1'b0) fail("s_axi_rvalid high after the AXI reset with no read");
+
+        // Read in the first cycle after the reset ends
+        axi_read(THRESHOLD, data, response, handshake);
+        check_read(THRESHOLD, data, response, handshake);
+        if (handshake != axi_high[$] + 2 * (RESET_REACH + 2))
+          fail($sformatf("read after the AXI reset accepted in cycle %0d, expected %0d", handshake,
+                         axi_high[$] + 2 * (RESET_REACH + 2)));
+        read_register(RECIPE + 12'h24, data);
+        $display("[%0d] AXI reset from cycle %0d, %0d records taken meanwhile", cycle, axi_reset_at, records_during);
+        if (records_during == 0) fail("bench: no record flowed through the AXI reset");
+      end
+    join
+    finish_records();
+    check_quiet();
+
+    $display("rec_tdata checked 0 in %0d cycles, s_axi_rdata in %0d", record_zero_cycles, read_zero_cycles);
+    if (records_cut != 1) fail($sformatf("bench: %0d waiting records cut off by the core reset, expected 1", records_cut));
+    if (reads_cut != 1) fail($sformatf("bench: %0d waiting reads cut off by the AXI reset, expected 1", reads_cut));
+  endtask
+
   // Every other pixel a defect: one run ends a cycle in every strip.
   function automatic void alternating_image(int line);
     for (int column = 0; column < LINE_PIXELS; column++)
@@ -1956,7 +2143,10 @@
       "registers":       test_registers();
       "commit_sweep":    test_commit_sweep();
       "commit_inflight": test_commit_inflight();
-      "resets":          test_resets();
+      "resets":          begin
+                           test_resets();
+                           test_output_resets();
+                         end
       "burst":           test_burst();
       "backpressure":    test_backpressure();
       "mirror":          test_mirror();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -155,6 +155,13 @@
 * ``rec_tlast`` with every record, ``rec_tvalid`` and ``rec_tdata`` held
   until the transfer, and no record or AXI ready or valid in reset.
 * the control outputs never unknown after reset.
+* in the runs that check every output (``scans``, and ``resets`` from its
+  cases of waiting data on), the
+  reset values of the data outputs. ``rec_tdata`` must be 0 from the core
+  domain's entry into reset until the first record after it, and
+  ``s_axi_rdata`` from the AXI domain's entry into reset until the first
+  read. A record or read data that a reset cuts off must show 0 in the cycle
+  its valid falls, and read data must hold until its transfer.
 
 .. list-table::
    :header-rows: 1
@@ -171,7 +178,8 @@
      - scans of 10, 9 and 3 lines back to back, a core reset in the third
        with a commit written during it and carried after it, a line start in
        the first cycle after the reset ends; every output checked for
-       unknown values in every cycle after reset
+       unknown values in every cycle after reset, and ``rec_tdata`` and
+       ``s_axi_rdata`` for 0 until the first record and read after each reset
    * - ``+test=commit_sweep``
      - commits written 4 to 19 cycles before a line start, an AXI reset 0 to
        11 cycles after a commit's data handshake, a threshold write 6 to 24
@@ -188,7 +196,16 @@
        counters through an AXI reset, a commit written in a core reset and
        carried after it, an AXI reset at each of ten cycles of a transfer and
        a core reset at each of six cycles of a read, a transfer in the first
-       cycle after each reset
+       cycle after each reset. The run then goes on with each reset alone
+       while data waits at its outputs: ``rst_n`` alone for 12 cycles with a
+       record waiting at ``rec_tready`` low and read data waiting at
+       ``s_axi_rready`` low. The record and the
+       queue behind it are lost, and the read data comes out unchanged after
+       the reset. Then taps from the first cycle after the reset with every
+       record taken at once, ``axi_rst_n`` alone for six AXI cycles with read
+       data waiting and records flowing, and a read in the first cycle after
+       it. ``rec_tdata`` and ``s_axi_rdata`` must be 0 through each reset
+       until the first record and read after it
    * - ``+test=burst``
      - the stream stalled throughout with sparse runs (each strip's first
        records stored) and with a run ending every cycle in every strip
@@ -293,6 +310,17 @@
   reset may be carried by a line start less than 16 cycles after the reset
   ends. The line must still use one whole recipe.
 * ``CTRL.COMMIT`` reads 0 from 48 cycles after the switching line start.
+* ``rec_tdata`` is 0 at the latest from the third cycle after ``rst_n`` is
+  sampled low, and ``s_axi_rdata`` from the third AXI cycle after
+  ``axi_rst_n`` is, as for the valids. A record or read that loads its data
+  register also raises its valid, so each data output must stay 0 until its
+  valid first rises after the reset. Between a read's address handshake and
+  ``s_axi_rvalid`` the data is still 0.
+* The data outputs are not checked while their valids are low once a record
+  or read has come after the reset, since the specification gives them no
+  value there.
+* A core reset leaves read data that waits at the slave, so ``s_axi_rdata``
+  holds through it until its transfer.
 
 Status
 ------
@@ -311,15 +339,14 @@
      - all pass, flag latency 11
      - 1.9 s
    * - top
-     - 12
+     - 13
      - all pass, 8 pixels a cycle at 288.46 kHz
-     - 5.1 s
+     - 3.0 s
 
-In the four-state simulator every strip run passes, and every top run but
-``scans`` passes. There ``rec_tdata`` and ``s_axi_rdata`` are unknown after
-reset until the first record and the first read load them, because their
-registers have no reset. The run stays in as a miss until those registers
-are reset or the team allows unknown data while the valid is low.
+In the four-state simulator every strip run and every top run passes. Up
+to release 1.1 ``scans`` failed there, since ``rec_tdata`` and
+``s_axi_rdata`` had no reset and were unknown after reset until the first
+record and the first read loaded them.
 
 Mutants that survive
 --------------------
@@ -398,3 +425,6 @@
 * A commit in flight at a core reset, and a commit written while another
   waits for a switch that itself falls in the 8 to 15 cycle window, are not
   modelled; no run makes them.
+* A data output cleared by the other domain's reset while its valid is low.
+  The specification gives it no value there, so only read data that waits
+  through a core reset shows such a fault.
