// Row window

module row_window (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   pair_valid,
  input  logic [3:0]             head,
  input  logic [7:0][15:0]       slot_pairs,
  input  logic [15:0]            live_pair,
  output logic [8:0][12:0][15:0] window
);

  localparam int ROWS    = 9;
  localparam int COLUMNS = 13;

  logic [ROWS-1:0][15:0] entering;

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

endmodule
