// Strip netlist bench: scan shift and outputs after reset
`timescale 1ns/1ps

module c2c_strip_scan_tb;

  localparam int CHAINS          = 8;
  localparam int RESET_CYCLES    = 8;
  localparam int RESET_EFFECT    = 2;     // cycles from rst_n low until the outputs must be known
  localparam int LINES           = 3;
  localparam int LINE_PERIOD     = 520;
  localparam int STREAM_PAIRS    = 512;
  localparam int LEAD_PAIRS      = 6;
  localparam int OWN_PAIRS       = 500;
  localparam int WATCHDOG_CYCLES = 20000;

  // clock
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

  // device under test
  logic        rst_n = 1'b1;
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
  logic        flag_valid;
  logic [1:0]  flag_hit;
  logic [15:0] flag_diff;
  logic        flag_eol;
  logic        stat_clamp;
  logic        stat_overrun;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  c2c_strip dut (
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
    .flag_valid   (flag_valid),
    .flag_hit     (flag_hit),
    .flag_diff    (flag_diff),
    .flag_eol     (flag_eol),
    .stat_clamp   (stat_clamp),
    .stat_overrun (stat_overrun),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  string test_name = "shift";
  int    errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR [cycle %0d] %s", cycle, text);
    if (errors == 20) $display("ERROR further errors are counted only");
  endfunction

  `include "scan_shift.svh"

  // Outputs after reset

  int reset_effect = -1;
  int flag_pairs = 0;
  int line_ends = 0;
  int unknown_cycles = 0;
  int unknown_before = 0;

  always @(posedge clk) begin : control_watch
    if (reset_effect < 0) unknown_before += $isunknown({flag_valid, flag_eol, stat_clamp, stat_overrun});
    if (reset_effect >= 0 && cycle > reset_effect) begin
      if ($isunknown({flag_valid, flag_eol, stat_clamp, stat_overrun})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          fail($sformatf("control output unknown: flag_valid %b flag_eol %b stat_clamp %b stat_overrun %b",
                         flag_valid, flag_eol, stat_clamp, stat_overrun));
      end
      if (flag_valid === 1'b1 && $isunknown({flag_hit, flag_diff}))
        fail($sformatf("flag_hit %b or flag_diff %h unknown with flag_valid", flag_hit, flag_diff));
      flag_pairs += flag_valid === 1'b1;
      line_ends  += flag_valid === 1'b1 && flag_eol === 1'b1;
    end
  end

  // Scrambled pixel values, so that neighbors differ
  function automatic logic [7:0] pixel(int line, int index, int tap);
    logic [31:0] mixed;
    mixed = 32'(line * 1021 + index * 331 + tap * 97) * 32'd2654435761;
    mixed = (mixed ^ (mixed >> 15)) * 32'd2246822519;
    return mixed[23:16];
  endfunction

  // Send a line of known pixels: lead, own and trail pairs on consecutive cycles
  task automatic send_line(int line);
    for (int q = 0; q < LINE_PERIOD; q++) begin
      logic [15:0] pair;
      @(negedge clk);
      pair = {pixel(line, 2 * q + 1, 0), pixel(line, 2 * q, 0)};
      lead_valid  = q < LEAD_PAIRS;
      tap_valid   = q >= LEAD_PAIRS && q < LEAD_PAIRS + OWN_PAIRS;
      trail_valid = q >= LEAD_PAIRS + OWN_PAIRS && q < STREAM_PAIRS;
      tap_sol     = q == LEAD_PAIRS;
      tap_sof     = q == LEAD_PAIRS && line == 0;
      lead_data   = pair;
      tap_data    = pair;
      trail_data  = pair;
    end
  endtask

  task automatic reset_and_run();
    $display("reset: %0d cycles from an unknown start", RESET_CYCLES);
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    reset_effect = cycle + RESET_EFFECT;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    for (int line = 0; line < LINES; line++) begin
      $display("reset: line %0d at cycle %0d, %0d errors", line, cycle, errors);
      send_line(line);
    end
    repeat (40) @(negedge clk);
    $display("reset: control outputs unknown in %0d cycles before reset and %0d after, %0d flag pairs, %0d line ends",
             unknown_before, unknown_cycles, flag_pairs, line_ends);
    if (unknown_before == 0) fail("no control output was unknown before reset, so the run did not start unknown");
    if (flag_pairs != LINES * OWN_PAIRS || line_ends != LINES)
      fail($sformatf("%0d flag pairs and %0d line ends, expected %0d and %0d",
                     flag_pairs, line_ends, LINES * OWN_PAIRS, LINES));
  endtask

  // Run control

  initial begin : watchdog
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    $display("c2c_strip_scan_tb: test %s, clock period %0.4f ns", test_name, period_ns);
    case (test_name)
      "shift": begin
        scan_en   = 1'b1;
        test_mode = 1'b1;
        shift_chains();
      end
      "reset": reset_and_run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  end

endmodule
