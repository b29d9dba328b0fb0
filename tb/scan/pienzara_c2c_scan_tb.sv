// Top netlist bench: scan shift and outputs after reset
`timescale 1ns/1ps

module pienzara_c2c_scan_tb;

  localparam int CHAINS          = 36;
  localparam int RESET_CYCLES    = 16;    // cycles of clk, 8 of axi_clk
  localparam int RESET_EFFECT    = 8;     // 4 cycles of axi_clk, past the synchronizers
  localparam int LINES           = 12;    // the last four are inspected and give records
  localparam int LINE_PERIOD     = 520;
  localparam int OWN_PAIRS       = 500;
  localparam int AXI_TIMEOUT     = 64;
  localparam int WATCHDOG_CYCLES = 20000;

  // clocks: axi_clk rises with every other rising edge of clk, or with every
  // one in shift mode
  real  period_ns = 6.6667;
  bit   shift_clocks = 0;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle   = cycle + 1;
      clk     = 1'b1;
      axi_clk = shift_clocks || cycle % 2 == 0;
      #(period_ns / 2.0);
      clk     = 1'b0;
      if (shift_clocks) axi_clk = 1'b0;
    end
  end

  // device under test
  logic        rst_n = 1'b1;
  logic [63:0] tap_data = '0;
  logic        tap_valid = 1'b0;
  logic        tap_sol = 1'b0;
  logic        tap_sof = 1'b0;
  logic        axi_rst_n = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic        rec_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  pienzara_c2c dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tap_data      (tap_data),
    .tap_valid     (tap_valid),
    .tap_sol       (tap_sol),
    .tap_sof       (tap_sof),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .rec_tdata     (rec_tdata),
    .rec_tvalid    (rec_tvalid),
    .rec_tlast     (rec_tlast),
    .rec_tready    (rec_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
  int unknown_cycles = 0;
  int unknown_before = 0;
  int records = 0;

  wire [10:0] controls = {rec_tvalid, rec_tlast, s_axi_awready, s_axi_wready, s_axi_arready,
                          s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp};

  always @(posedge clk) begin : control_watch
    if (reset_effect < 0) begin
      unknown_before += $isunknown(controls);
    end else if (cycle > reset_effect) begin
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          fail($sformatf("control output unknown: rec_tvalid %b rec_tlast %b awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                         rec_tvalid, rec_tlast, s_axi_awready, s_axi_wready, s_axi_arready,
                         s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp));
      end
      records += rec_tvalid === 1'b1 && rec_tready === 1'b1;
    end
  end

  // Scrambled pixel values, so that neighbors differ
  function automatic logic [7:0] pixel(int line, int index, int tap);
    logic [31:0] mixed;
    mixed = 32'(line * 1021 + index * 331 + tap * 97) * 32'd2654435761;
    mixed = (mixed ^ (mixed >> 15)) * 32'd2246822519;
    return mixed[23:16];
  endfunction

  // Send a line of known pixels on all four taps
  task automatic send_line(int line);
    for (int q = 0; q < LINE_PERIOD; q++) begin
      @(negedge clk);
      tap_valid = q < OWN_PAIRS;
      tap_sol   = q == 0;
      tap_sof   = q == 0 && line == 0;
      for (int tap = 0; tap < 4; tap++) tap_data[16 * tap +: 16] = {pixel(line, 2 * q + 1, tap), pixel(line, 2 * q, tap)};
    end
  endtask

  // One AXI write or read with its handshake and response. Readies and
  // valids are read at the falling edge of clk, where they are steady; a
  // ready seen there takes the transfer at the next rising edge of axi_clk.
  function automatic logic axi_signal(string what);
    case (what)
      "awready": return s_axi_awready;
      "bvalid":  return s_axi_bvalid;
      "arready": return s_axi_arready;
      default:   return s_axi_rvalid;
    endcase
  endfunction

  task automatic axi_wait(string what, ref int waited);
    do begin
      @(negedge clk);
      waited++;
    end while (axi_signal(what) !== 1'b1 && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) fail($sformatf("AXI: no %s after %0d cycles", what, waited));
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;
    @(negedge clk);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    waited = 0;
    axi_wait("awready", waited);
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    axi_wait("bvalid", waited);
    $display("reset: AXI write of %h, response %b after %0d cycles", address, s_axi_bresp, waited);
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited;
    @(negedge clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    axi_wait("arready", waited);
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    axi_wait("rvalid", waited);
    $display("reset: AXI read of %h, data %h response %b after %0d cycles", address, s_axi_rdata, s_axi_rresp, waited);
  endtask

  task automatic reset_and_run();
    $display("reset: %0d cycles from an unknown start", RESET_CYCLES);
    repeat (4) @(negedge clk);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    reset_effect = cycle + RESET_EFFECT;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (16) @(negedge clk);
    // Set one pixel along and one line across as each strip's vectors
    for (int strip = 0; strip < 4; strip++) begin
      axi_write(12'h100 + 12'(16 * strip), 32'd1024);
      axi_write(12'h10c + 12'(16 * strip), 32'd1024);
    end
    axi_write(12'h008, 32'h0000_0010);
    axi_read(12'h008);
    axi_read(12'h0fc);
    axi_write(12'h000, 32'h0000_0001);
    for (int line = 0; line < LINES; line++) begin
      $display("reset: line %0d at cycle %0d, %0d errors", line, cycle, errors);
      send_line(line);
    end
    axi_read(12'h014);
    repeat (40) @(negedge clk);
    $display("reset: control outputs unknown in %0d cycles before reset and %0d after, %0d records",
             unknown_before, unknown_cycles, records);
    if (unknown_before == 0) fail("no control output was unknown before reset, so the run did not start unknown");
    if (records == 0) fail("no record came out, so rec_tvalid was never exercised");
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
    $display("pienzara_c2c_scan_tb: test %s, clock period %0.4f ns", test_name, period_ns);
    case (test_name)
      "shift": begin
        shift_clocks = 1;
        scan_en      = 1'b1;
        test_mode    = 1'b1;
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
