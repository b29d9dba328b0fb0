// Row window

module row_window (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   pair_valid,
  input  logic [3:0]             head,
  input  logic [2:0]             line_slot,
  input  logic [7:0][15:0]       slot_pairs,
  input  logic [15:0]            live_pair,
  output logic [8:0][12:0][15:0] window,
  output logic [15:0]            center_pair
);

  localparam int ROWS    = 9;
  localparam int COLUMNS = 13;
  localparam int DELAY   = 7;

  logic [ROWS-1:0][15:0] entering;
  logic                  center_clk;
  logic [2:0]            center_row;
  logic [DELAY-1:0][15:0] center_line;

  assign entering = {live_pair, slot_pairs};

  // Write each valid pair into the column at head, in all rows
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic                  column_clk;
    logic [ROWS-1:0][15:0] pairs;

    c2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_valid & (head == 4'(c))),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      pairs <= entering;
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign window[r][c] = pairs[r];
    end
  end

  // Delay the center row's pairs to window pair 6. A select of that pair
  // out of the window would be a ninth load on 1,664 window bits, whose
  // buffers and multiplexer cost more area than these registers.
  assign center_row = line_slot + 3'd4;

  c2c_clock_gate u_center_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (center_clk)
  );

  always_ff @(posedge center_clk) begin
    center_line <= {slot_pairs[center_row], center_line[DELAY-1:1]};
  end

  assign center_pair = center_line[0];

endmodule
