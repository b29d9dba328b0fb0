// Window comparison bench
`timescale 1ns/1ps

module window_compare_tb;

  localparam int LEAD_PAIRS      = 6;
  localparam int TRAIL_FIRST     = 506;
  localparam int LINE_PAIRS      = 512;
  localparam int LINE_PERIOD     = 520;
  localparam int OPEN_SPACING    = LINE_PERIOD - LEAD_PAIRS;
  localparam int MIN_LINES       = 12;
  localparam int MAX_MISMATCHES  = 20;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MIN_FLAG_PAIRS  = 1000;
  localparam int MIN_SRAM_WRITES = 100;
  localparam int NEVER           = -1000000;

  // Clock
  real  period_ns = 6.6667;
  logic clk = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk   = 1'b1;
      #(period_ns / 2.0);
      clk   = 1'b0;
    end
  end

  // Shared inputs
  logic        rst_n = 1'b0;
  logic [15:0] tap_data = '0;
  logic        tap_valid = 1'b0;
  logic        tap_sol = 1'b0;
  logic        tap_sof = 1'b0;
  logic        tap_commit = 1'b0;
  logic [15:0] lead_data = '0;
  logic        lead_valid = 1'b0;
  logic        edge_lead = 1'b0;
  logic [15:0] trail_data = '0;
  logic        trail_valid = 1'b0;
  logic        cfg_we = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  typedef struct packed {
    logic        flag_valid;
    logic [1:0]  flag_hit;
    logic [15:0] flag_diff;
    logic        flag_eol;
    logic        stat_clamp;
    logic        stat_overrun;
    logic [7:0]  scan_out;
  } strip_outputs_t;

  strip_outputs_t released_out;
  strip_outputs_t working_out;

  released_c2c_strip released (
    .clk          (clk),
    .rst_n        (rst_n),
    .tap_data     (tap_data),
    .tap_valid    (tap_valid),
    .tap_sol      (tap_sol),
    .tap_sof      (tap_sof),
    .tap_commit   (tap_commit),
    .lead_data    (lead_data),
    .lead_valid   (lead_valid),
    .edge_lead    (edge_lead),
    .trail_data   (trail_data),
    .trail_valid  (trail_valid),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .flag_valid   (released_out.flag_valid),
    .flag_hit     (released_out.flag_hit),
    .flag_diff    (released_out.flag_diff),
    .flag_eol     (released_out.flag_eol),
    .stat_clamp   (released_out.stat_clamp),
    .stat_overrun (released_out.stat_overrun),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (released_out.scan_out)
  );

  c2c_strip working (
    .clk          (clk),
    .rst_n        (rst_n),
    .tap_data     (tap_data),
    .tap_valid    (tap_valid),
    .tap_sol      (tap_sol),
    .tap_sof      (tap_sof),
    .tap_commit   (tap_commit),
    .lead_data    (lead_data),
    .lead_valid   (lead_valid),
    .edge_lead    (edge_lead),
    .trail_data   (trail_data),
    .trail_valid  (trail_valid),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .flag_valid   (working_out.flag_valid),
    .flag_hit     (working_out.flag_hit),
    .flag_diff    (working_out.flag_diff),
    .flag_eol     (working_out.flag_eol),
    .stat_clamp   (working_out.stat_clamp),
    .stat_overrun (working_out.stat_overrun),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (working_out.scan_out)
  );

  // Counts
  int unsigned seed = 1;
  int          segments = 8;
  int unsigned random_state;
  int          drive_cycle = 0;
  int          last_accept = NEVER;
  int          flag_pairs = 0;
  int          hit_flags = 0;
  int          taps_cycles = 0;
  int          taps_unknown = 0;
  int          sram_writes = 0;
  int          mismatches = 0;
  int          lines_accepted = 0;
  int          lines_refused = 0;
  int          frames = 0;
  int          commits = 0;
  int          resets_in_line = 0;
  int          clamp_cycles = 0;
  int          overrun_pulses = 0;
  bit          finished = 0;
  logic [35:0] config_queue [$];

  // Draw from a 32-bit xorshift, the same in every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned bound);
    return next_random() % bound;
  endfunction

  function automatic int signed pick_signed(int unsigned magnitude);
    return int'(pick(2 * magnitude + 1)) - int'(magnitude);
  endfunction

  // Report and end the run
  task automatic finish_run();
    bit   enough = 1;
    finished = 1;
    $display("window compare: %0d lines accepted, %0d refused, %0d frames, %0d commits, %0d resets inside a line, %0d cycles with stat_clamp, %0d overrun pulses, %0d X-bearing released taps fields left out",
             lines_accepted, lines_refused, frames, commits, resets_in_line, clamp_cycles, overrun_pulses, taps_unknown);
    if (mismatches < MAX_MISMATCHES) begin
      if (flag_pairs < MIN_FLAG_PAIRS) begin
        $display("window compare: too little compared, %0d flag pairs against at least %0d", flag_pairs, MIN_FLAG_PAIRS);
        enough = 0;
      end
      if (hit_flags == 0) begin
        $display("window compare: too little compared, no flag with a hit");
        enough = 0;
      end
      if (taps_cycles < MIN_FLAG_PAIRS) begin
        $display("window compare: too little compared, %0d taps cycles against at least %0d", taps_cycles, MIN_FLAG_PAIRS);
        enough = 0;
      end
      if (sram_writes < MIN_SRAM_WRITES) begin
        $display("window compare: too little compared, %0d SRAM writes against at least %0d", sram_writes, MIN_SRAM_WRITES);
        enough = 0;
      end
      if (clamp_cycles == 0) begin
        $display("window compare: too little compared, stat_clamp never rose");
        enough = 0;
      end
      if (overrun_pulses == 0) begin
        $display("window compare: too little compared, no overrun pulse");
        enough = 0;
      end
      if (resets_in_line == 0) begin
        $display("window compare: too little compared, no reset inside a line");
        enough = 0;
      end
    end
    $display("window compare: %0d cycles, %0d flag pairs compared, %0d flags with a hit, %0d taps cycles compared, %0d SRAM writes compared, %0d mismatches",
             cycle, flag_pairs, hit_flags, taps_cycles, sram_writes, mismatches);
    if (mismatches == 0 && enough) begin
      $display("WINDOW COMPARE PASS");
      $finish;
    end
    $display("WINDOW COMPARE FAIL");
    $fatal(1, "window compare: the working strip differs from release 1.5 or too little was compared");
  endtask

  function automatic void mismatch(string name, logic [63:0] released_value, logic [63:0] working_value);
    mismatches++;
    if (mismatches <= MAX_MISMATCHES)
      $display("window compare: MISMATCH cycle %0d %s released %h working %h", cycle, name, released_value, working_value);
  endfunction

  // Compare a taps field where the released value is known
  function automatic void compare_known(string name, logic [63:0] released_value, logic [63:0] working_value);
    if ($isunknown(released_value)) begin
      taps_unknown++;
    end else if (released_value !== working_value) begin
      mismatch(name, released_value, working_value);
    end
  endfunction

  function automatic void compare_write(int sram, logic released_write, logic [7:0] released_addr, logic [63:0] released_wdata,
                                        logic working_write, logic [7:0] working_addr, logic [63:0] working_wdata);
    if (released_write !== working_write) begin
      mismatch($sformatf("u_sram%0d write", sram), 64'(released_write), 64'(working_write));
    end else if (released_write !== 1'b0) begin
      sram_writes++;
      if (released_addr !== working_addr)
        mismatch($sformatf("u_sram%0d addr", sram), 64'(released_addr), 64'(working_addr));
      if (released_wdata !== working_wdata)
        mismatch($sformatf("u_sram%0d wdata", sram), released_wdata, working_wdata);
    end
  endfunction

  // Compare the ports every cycle
  always @(posedge clk) begin
    if (!finished) begin
      if (released_out !== working_out)
        mismatch("outputs {valid, hit, diff, eol, clamp, overrun, scan_out}", 64'(released_out), 64'(working_out));
      if (released_out.flag_valid === 1'b1) begin
        flag_pairs++;
        if (|released_out.flag_hit === 1'b1) hit_flags++;
      end
      if (released_out.stat_clamp === 1'b1) clamp_cycles++;
      if (released_out.stat_overrun === 1'b1) overrun_pulses++;
    end
  end

  // Compare the taps register while it holds a flag pair
  always @(posedge clk) begin
    if (!finished && released.stage_valid[1] === 1'b1) begin
      taps_cycles++;
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 4; j++)
          compare_known($sformatf("u_taps.taps[%0d][%0d]", k, j), 64'(released.u_taps.taps[k][j]), 64'(working.u_taps.taps[k][j]));
        compare_known($sformatf("u_taps.along_weight[%0d]", k), 64'(released.u_taps.along_weight[k]), 64'(working.u_taps.along_weight[k]));
        compare_known($sformatf("u_taps.across_weight[%0d]", k), 64'(released.u_taps.across_weight[k]), 64'(working.u_taps.across_weight[k]));
      end
      for (int p = 0; p < 2; p++)
        compare_known($sformatf("u_taps.center[%0d]", p), 64'(released.u_taps.center[p]), 64'(working.u_taps.center[p]));
    end
  end

  // Compare every SRAM write
  always @(posedge clk) begin
    if (!finished) begin
      compare_write(0, released.u_line_store.u_sram0.write, released.u_line_store.u_sram0.addr, released.u_line_store.u_sram0.wdata,
                    working.u_line_store.u_sram0.write, working.u_line_store.u_sram0.addr, working.u_line_store.u_sram0.wdata);
      compare_write(1, released.u_line_store.u_sram1.write, released.u_line_store.u_sram1.addr, released.u_line_store.u_sram1.wdata,
                    working.u_line_store.u_sram1.write, working.u_line_store.u_sram1.addr, working.u_line_store.u_sram1.wdata);
      compare_write(2, released.u_line_store.u_sram2.write, released.u_line_store.u_sram2.addr, released.u_line_store.u_sram2.wdata,
                    working.u_line_store.u_sram2.write, working.u_line_store.u_sram2.addr, working.u_line_store.u_sram2.wdata);
      compare_write(3, released.u_line_store.u_sram3.write, released.u_line_store.u_sram3.addr, released.u_line_store.u_sram3.wdata,
                    working.u_line_store.u_sram3.write, working.u_line_store.u_sram3.addr, working.u_line_store.u_sram3.wdata);
    end
  end

  // Stop a run that goes on too long or has seen enough mismatches
  always @(posedge clk) begin
    if (!finished && cycle > WATCHDOG_CYCLES) begin
      $display("window compare: watchdog after %0d cycles", cycle);
      mismatches++;
      finish_run();
    end
    if (!finished && mismatches >= MAX_MISMATCHES) begin
      $display("window compare: stopped after %0d mismatches", mismatches);
      finish_run();
    end
  end

  // Queue a random recipe, some components clamping
  function automatic void queue_recipe();
    for (int component = 0; component < 4; component++) begin
      int limit = component[0] ? 127 * 32 : 383 * 32;
      int start;
      int increment;
      start     = pick(8) == 0 ? pick_signed(32767) : pick_signed(limit * 3 / 4);
      increment = pick(8) == 0 ? pick_signed(32767) : pick_signed(component[0] ? 512 : 2048);
      config_queue.push_back({4'(component), 16'(increment), 16'(start)});
    end
    config_queue.push_back({4'd4, 24'(next_random()), 8'(pick(4) == 0 ? pick(256) : pick(64))});
    if (pick(4) == 0) config_queue.push_back({4'(5 + pick(11)), next_random()});
  endfunction

  // Move to the next cycle with the stream idle
  task automatic next_cycle(int config_chance);
    @(negedge clk);
    drive_cycle++;
    lead_valid  = 1'b0;
    tap_valid   = 1'b0;
    trail_valid = 1'b0;
    tap_sol     = 1'b0;
    tap_sof     = 1'b0;
    tap_commit  = 1'b0;
    lead_data   = 16'(next_random());
    tap_data    = 16'(next_random());
    trail_data  = 16'(next_random());
    cfg_we      = 1'b0;
    cfg_addr    = 4'(next_random());
    cfg_wdata   = next_random();
    if (config_queue.size() > 0 && pick(config_chance) == 0) begin
      cfg_we = 1'b1;
      {cfg_addr, cfg_wdata} = config_queue.pop_front();
    end
  endtask

  // Drive one pair on its port
  task automatic drive_pair(int pair, bit line_start, bit sof, bit commit);
    logic [15:0] data;
    data = (edge_lead && pair < LEAD_PAIRS) ? 16'd0 : 16'(next_random());
    if (pair < LEAD_PAIRS) begin
      lead_valid = 1'b1;
      lead_data  = data;
    end else if (pair < TRAIL_FIRST) begin
      tap_valid = 1'b1;
      tap_data  = data;
    end else begin
      trail_valid = 1'b1;
      trail_data  = data;
    end
    if (line_start) begin
      tap_sol    = 1'b1;
      tap_sof    = sof;
      tap_commit = commit;
      frames += sof;
      if (drive_cycle - last_accept >= LINE_PERIOD) begin
        last_accept = drive_cycle;
        lines_accepted++;
        commits += commit;
      end else begin
        lines_refused++;
      end
    end
  endtask

  // Pull rst_n low off the clock edges and release it at a falling edge
  task automatic pulse_reset(int pair, int line);
    int sixteenths;
    sixteenths = pick(2) == 0 ? 1 + pick(6) : 10 + pick(5);
    #(period_ns * sixteenths / 16.0);
    rst_n = 1'b0;
    $display("window compare: reset at pair %0d of line %0d, %0d/16 of a period into cycle %0d", pair, line, sixteenths, drive_cycle);
    repeat (2 + pick(5)) next_cycle(8);
    rst_n       = 1'b1;
    last_accept = NEVER;
    resets_in_line++;
  endtask

  // Send one line, with gaps after its lead pairs and, where cut_at names a pair, a reset there
  task automatic send_line(int line, bit sof, bit commit, bit gaps, int cut_at);
    bit after_reset = 0;
    for (int pair = 0; pair < LINE_PAIRS; pair++) begin
      if (gaps && pair >= LEAD_PAIRS && pick(24) == 0) begin
        repeat (1 + pick(3)) next_cycle(8);
      end
      next_cycle(8);
      drive_pair(pair, pair == LEAD_PAIRS && !after_reset, sof, commit);
      if (pair == cut_at) begin
        pulse_reset(pair, line);
        if (pair < LEAD_PAIRS || pick(2) == 0) return;
        $display("window compare: the rest of line %0d follows the reset", line);
        after_reset = 1;
      end
    end
  endtask

  // Wait out the blanking before a line
  task automatic blank(int minimum, int earliest_lead);
    repeat (minimum) next_cycle(2);
    while (drive_cycle + 1 < earliest_lead) next_cycle(2);
  endtask

  // Run segments of lines, each after a reset
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("segments=%d", segments));
    random_state = seed * 32'h9e3779b9 + 32'h6a09e667;
    repeat (8) void'(next_random());
    edge_lead = pick(2);
    $display("window compare: seed %0d, edge_lead %0d, released strip of commit 37012d0 against the working strip", seed, edge_lead);

    repeat (4) next_cycle(2);
    rst_n = 1'b1;

    for (int segment = 0; segment < segments; segment++) begin
      int  lines;
      int  early;
      bit  cut;
      lines = MIN_LINES + 2 + pick(5);
      early = (segment == 0 || pick(2) == 0) ? 10 + pick(lines - 10) : -1;
      cut   = segment < segments - 1;
      $display("window compare: segment %0d from cycle %0d, %0d lines%s%s", segment, drive_cycle, lines,
               early >= 0 ? $sformatf(", line %0d early", early) : "", cut ? ", reset in the line after" : "");
      queue_recipe();
      blank(16, 0);

      for (int line = 0; line < lines + cut; line++) begin
        bit sof;
        bit commit;
        int earliest;
        sof    = line == 0 ? pick(4) != 0 : pick(16) == 0;
        commit = line == 0 || pick(3) == 0;
        if (line > 0 && pick(3) == 0) queue_recipe();
        if (line == early) begin
          earliest = last_accept + OPEN_SPACING - 1 - pick(7);
          blank(0, earliest);
          $display("window compare: line %0d starts %0d cycles after the last accepted one", line,
                   drive_cycle + 1 + LEAD_PAIRS - last_accept);
        end else begin
          blank(pick(8) == 0 ? 100 + pick(500) : 1 + pick(40), last_accept + OPEN_SPACING);
        end
        send_line(line, sof, commit, line != early && line + 1 != early, line == lines ? int'(pick(LINE_PAIRS)) : -1);
      end
      $display("window compare: segment %0d done at cycle %0d, %0d flag pairs, %0d hits, %0d taps cycles, %0d SRAM writes, %0d mismatches",
               segment, drive_cycle, flag_pairs, hit_flags, taps_cycles, sram_writes, mismatches);
    end

    blank(40, 0);
    finish_run();
  end

endmodule
