// Offset accumulators

module offset_accum (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 pair_valid,
  input  logic [8:0]           pair_index,
  input  logic                 flag_entry,
  input  logic [2:0]           line_slot,
  input  logic                 line_inspected,
  input  logic                 line_commit,
  input  logic [3:0][15:0]     start_value,
  input  logic [3:0][15:0]     increment,
  output logic [7:0][3:0]      even_column,
  output logic [7:0][3:0]      odd_column,
  output logic [7:0]           odd_first,
  output logic [7:0][2:0]      upper_slot,
  output logic [7:0]           lower_live,
  output logic [3:0]           head,
  output logic [1:0][3:0][4:0] fraction,
  output logic                 stat_clamp
);

  localparam int LOAD_PAIR = 10;
  localparam int DX_LIMIT  = 383;
  localparam int DY_LIMIT  = 127;
  localparam int COLUMNS   = 13;

  logic                        offset_clk;
  logic [3:0][27:0]            offset;
  logic [1:0][3:0][9:0]        rounded;
  logic                        clamped;
  logic                        clamp_seen;
  logic [3:0]                  head_next;

  c2c_clock_gate u_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  // Advance the window's write pointer with each valid pair
  assign head_next = (head == 4'(COLUMNS - 1)) ? 4'd0 : head + 4'd1;

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head_next;
    end
  end

  // Map a window pair onto its pair column
  function automatic logic [3:0] rotate(input logic [3:0] pair, input logic [3:0] shift);
    logic [4:0] sum;
    sum = 5'(pair) + 5'(shift);
    return (sum >= 5'(COLUMNS)) ? 4'(sum - 5'(COLUMNS)) : 4'(sum);
  endfunction

  // Load S * 1024, then advance by 2D
  always_ff @(posedge offset_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (pair_index == 9'(LOAD_PAIR)) begin
        offset[c] <= {{2{start_value[c][15]}}, start_value[c], 10'd0};
      end else begin
        offset[c] <= offset[c] + {{11{increment[c][15]}}, increment[c], 1'b0};
      end
    end
  end

  // Round and clamp both pixels
  always_ff @(posedge offset_clk) begin
    logic any_clamped;
    any_clamped = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 4; c++) begin
        logic signed [27:0] raw;
        logic signed [12:0] grid;
        logic signed [12:0] limit;
        raw   = offset[c] + (p == 1 ? 28'(signed'(increment[c])) : 28'sd0);
        grid  = 13'((raw + (raw < 0 ? 28'sd16383 : 28'sd16384)) >>> 15);
        limit = c[0] ? 13'(DY_LIMIT) : 13'(DX_LIMIT);
        if (grid > limit) begin
          rounded[p][c] <= 10'(limit);
          any_clamped   = 1'b1;
        end else if (grid < -limit) begin
          rounded[p][c] <= 10'(-limit);
          any_clamped   = 1'b1;
        end else begin
          rounded[p][c] <= grid[9:0];
        end
      end
    end
    clamped <= any_clamped;
  end

  // Form selects, with rows rotated onto slots and pairs onto pair columns.
  // The rotation is the pointer's value after this edge, at which the new pair
  // is written.
  always_ff @(posedge offset_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 4; n++) begin
        logic signed [4:0] column;
        logic signed [4:0] row;
        logic [4:0]        position;
        logic [2:0]        row_index;
        column    = 5'(signed'(n[0] ? -rounded[p][n & 2] : rounded[p][n & 2]) >>> 5);
        row       = 5'(signed'(n[0] ? -rounded[p][(n & 2) + 1] : rounded[p][(n & 2) + 1]) >>> 5);
        position  = 5'(column + 5'sd12 + 5'(p));
        row_index = 3'(row + 5'sd4);
        even_column[4*p+n] <= rotate(4'((position + 5'd1) >> 1), head_next);
        odd_column[4*p+n]  <= rotate(position[4:1], head_next);
        odd_first[4*p+n]   <= position[0];
        upper_slot[4*p+n]  <= line_slot + row_index;
        lower_live[4*p+n]  <= row == 5'sd3;
      end
      for (int c = 0; c < 4; c++) begin
        fraction[p][c] <= rounded[p][c][4:0];
      end
    end
  end

  // Hold clamp status until a commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_seen <= 1'b0;
    end else if (line_commit) begin
      clamp_seen <= 1'b0;
    end else if (flag_entry & line_inspected & clamped) begin
      clamp_seen <= 1'b1;
    end
  end

  assign stat_clamp = clamp_seen;

endmodule
