// Row window

module row_window (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  pair_valid,
  input  logic [7:0][15:0]      slot_pairs,
  input  logic [15:0]           live_pair,
  output logic [8:0][25:0][7:0] window,
  output logic [2:0][15:0]      recent_pairs
);

  localparam int ROWS    = 9;
  localparam int COLUMNS = 26;

  logic [ROWS-1:0][15:0] entering;

  assign entering = {live_pair, slot_pairs};

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                    row_clk;
    logic [COLUMNS-1:0][7:0] pixels;

    c2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // Shift in each valid pair
    always_ff @(posedge row_clk) begin
      pixels <= {entering[r], pixels[COLUMNS-1:2]};
    end

    assign window[r] = pixels;
  end

  // Pass newest live pairs to the write word
  assign recent_pairs[2] = {window[ROWS-1][25], window[ROWS-1][24]};
  assign recent_pairs[1] = {window[ROWS-1][23], window[ROWS-1][22]};
  assign recent_pairs[0] = {window[ROWS-1][21], window[ROWS-1][20]};

endmodule
