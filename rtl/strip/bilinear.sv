// Bilinear interpolation

module bilinear (
  input  logic                 clk,
  input  logic [7:0][3:0][7:0] taps,
  input  logic [7:0][5:0]      along_weight,
  input  logic [7:0][4:0]      across_weight,
  input  logic [1:0][7:0]      center_in,
  output logic [7:0][7:0]      neighbor,
  output logic [1:0][7:0]      center_out
);

  localparam int NEIGHBORS = 8;

  logic [NEIGHBORS-1:0][12:0] upper_sum;
  logic [NEIGHBORS-1:0][13:0] lower_step;
  logic [NEIGHBORS-1:0][4:0]  across_held;
  logic [NEIGHBORS-1:0][8:0]  weighted;
  logic [2:0][1:0][7:0]       center_held;

  // Interpolate along the line
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBORS; k++) begin
      logic signed [6:0]  weight;
      logic signed [15:0] upper_even;
      logic signed [15:0] upper_odd;
      logic signed [15:0] lower_even;
      logic signed [15:0] lower_odd;
      weight     = signed'({1'b0, along_weight[k]});
      upper_even = signed'({8'd0, taps[k][0]});
      upper_odd  = signed'({8'd0, taps[k][1]});
      lower_even = signed'({8'd0, taps[k][2]});
      lower_odd  = signed'({8'd0, taps[k][3]});
      upper_sum[k]  <= 13'((upper_even <<< 5) + (upper_odd - upper_even) * weight);
      lower_step[k] <= 14'(((lower_even - upper_even) <<< 5) + (lower_odd - lower_even - upper_odd + upper_even) * weight);
    end
    across_held    <= across_weight;
    center_held[0] <= center_in;
  end

  // Interpolate across the lines, keeping bits 17 to 9
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBORS; k++) begin
      logic signed [5:0]  weight;
      logic signed [19:0] upper;
      logic signed [19:0] step;
      weight = signed'({1'b0, across_held[k]});
      upper  = signed'({7'd0, upper_sum[k]});
      step   = 20'(signed'(lower_step[k]));
      weighted[k] <= 9'(((upper <<< 5) + step * weight) >>> 9);
    end
    center_held[1] <= center_held[0];
  end

  // Round to the pixel grid
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBORS; k++) begin
      neighbor[k] <= weighted[k][8:1] + 8'(weighted[k][0]);
    end
    center_held[2] <= center_held[1];
  end

  assign center_out = center_held[2];

endmodule
