// Flag pipeline along the south band

module flag_pipe #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [1:0]  in_hit,
  input  logic [15:0] in_diff,
  input  logic        in_eol,

  output logic        out_valid,
  output logic [1:0]  out_hit,
  output logic [15:0] out_diff,
  output logic        out_eol
);

  logic [STAGES-1:0]       valid_q;
  logic [STAGES-1:0]       eol_q;
  logic [STAGES-1:0][1:0]  hit_q;
  logic [STAGES-1:0][15:0] diff_q;

  // Control with reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      eol_q   <= '0;
    end else begin
      valid_q[0] <= in_valid;
      eol_q[0]   <= in_eol;
      for (int i = 1; i < STAGES; i++) begin
        valid_q[i] <= valid_q[i-1];
        eol_q[i]   <= eol_q[i-1];
      end
    end
  end

  // Flags without reset
  always_ff @(posedge clk) begin
    hit_q[0]  <= in_hit;
    diff_q[0] <= in_diff;
    for (int i = 1; i < STAGES; i++) begin
      hit_q[i]  <= hit_q[i-1];
      diff_q[i] <= diff_q[i-1];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_eol   = eol_q[STAGES-1];
  assign out_hit   = hit_q[STAGES-1];
  assign out_diff  = diff_q[STAGES-1];

endmodule
