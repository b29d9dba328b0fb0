// Line store

module line_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pair_valid,
  input  logic [8:0]       pair_index,
  input  logic [15:0]      pair_data,
  input  logic [2:0]       line_slot,
  input  logic             line_open,
  output logic [7:0][15:0] slot_pairs
);

  localparam int MACROS = 4;

  logic [1:0]              phase;
  logic [6:0]              word;
  logic [6:0]              next_word;
  logic                    read_first;
  logic                    read_second;
  logic                    write_live;
  logic [63:0]             live_word;
  logic [2:0][15:0]        recent_pairs;
  logic                    first_captured;
  logic                    second_capture;
  logic [MACROS-1:0]       sram_write;
  logic [MACROS-1:0][7:0]  sram_addr;
  logic [MACROS-1:0][63:0] sram_rdata;

  assign phase     = pair_index[1:0];
  assign word      = pair_index[8:2];
  assign next_word = word + 7'd1;

  // Schedule each group of four pairs
  assign read_first  = pair_valid & (phase == 2'd0);
  assign read_second = pair_valid & (phase == 2'd1);
  assign write_live  = pair_valid & (phase == 2'd3) & line_open;
  assign live_word   = {pair_data, recent_pairs[2], recent_pairs[1], recent_pairs[0]};

  // Keep the group's earlier pairs, one part a phase
  for (genvar p = 0; p < 3; p++) begin : g_recent
    logic recent_clk;

    c2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_valid & (phase == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (recent_clk)
    );

    always_ff @(posedge recent_clk) begin
      recent_pairs[p] <= pair_data;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_port
    assign sram_write[m] = write_live & (line_slot[2:1] == 2'(m));
    assign sram_addr[m]  = sram_write[m] ? {line_slot[0], word} : {phase[0], next_word};
  end

  // Place two slots in each SRAM
  c2c_sram_256x64 u_sram0 (
    .clk    (clk),
    .enable (read_first | read_second | sram_write[0]),
    .write  (sram_write[0]),
    .read   (read_first | read_second),
    .addr   (sram_addr[0]),
    .wdata  (live_word),
    .rdata  (sram_rdata[0])
  );

  c2c_sram_256x64 u_sram1 (
    .clk    (clk),
    .enable (read_first | read_second | sram_write[1]),
    .write  (sram_write[1]),
    .read   (read_first | read_second),
    .addr   (sram_addr[1]),
    .wdata  (live_word),
    .rdata  (sram_rdata[1])
  );

  c2c_sram_256x64 u_sram2 (
    .clk    (clk),
    .enable (read_first | read_second | sram_write[2]),
    .write  (sram_write[2]),
    .read   (read_first | read_second),
    .addr   (sram_addr[2]),
    .wdata  (live_word),
    .rdata  (sram_rdata[2])
  );

  c2c_sram_256x64 u_sram3 (
    .clk    (clk),
    .enable (read_first | read_second | sram_write[3]),
    .write  (sram_write[3]),
    .read   (read_first | read_second),
    .addr   (sram_addr[3]),
    .wdata  (live_word),
    .rdata  (sram_rdata[3])
  );

  // Capture the first slot in the cycle after its read, before the second read replaces the SRAM output.
  // The second slot waits for phase 3, since the output holds until the next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_captured <= 1'b0;
    end else begin
      first_captured <= read_first;
    end
  end

  assign second_capture = pair_valid & (phase == 2'd3);

  for (genvar m = 0; m < MACROS; m++) begin : g_capture
    logic        first_clk;
    logic        second_clk;
    logic [63:0] first_word;
    logic [31:0] first_rest;
    logic [63:0] second_word;

    c2c_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_captured),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    c2c_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_capture),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    // Keep the last two pairs of the first slot's word, which its next word replaces early
    always_ff @(posedge first_clk) begin
      first_word <= sram_rdata[m];
      first_rest <= first_word[63:32];
    end

    always_ff @(posedge second_clk) begin
      second_word <= sram_rdata[m];
    end

    // Serialize both slots
    always_comb begin
      case (phase)
        2'd0:    slot_pairs[2*m] = first_word[15:0];
        2'd1:    slot_pairs[2*m] = first_word[31:16];
        2'd2:    slot_pairs[2*m] = first_rest[15:0];
        default: slot_pairs[2*m] = first_rest[31:16];
      endcase
    end

    assign slot_pairs[2*m+1] = second_word[16*phase +: 16];
  end

endmodule
