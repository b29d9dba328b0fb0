// Overlap reversing buffers of one channel

module overlap_retime (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] west_pair,
  input  logic [15:0] east_pair,
  input  logic        push,

  output logic [15:0] west_link,
  output logic [15:0] east_link,
  output logic        link_valid
);

  localparam int DEPTH = 6;

  // Pop as soon as the pushes stop, last pair first
  logic [2:0] held;
  logic       pop;

  assign pop = ~push & (held != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= '0;
      link_valid <= 1'b0;
    end else begin
      if (push) begin
        held <= held + 3'd1;
      end else if (pop) begin
        held <= held - 3'd1;
      end
      link_valid <= pop;
    end
  end

  // Clock the stacks only while they fill or empty
  logic stack_clk;

  c2c_clock_gate u_gate (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (scan_en),
    .gated_clk   (stack_clk)
  );

  // One stack per tap; a link carries the other tap's pairs, each swapped
  logic [15:0] west_stack [DEPTH];
  logic [15:0] east_stack [DEPTH];

  always_ff @(posedge stack_clk) begin
    if (push) begin
      west_stack[0] <= west_pair;
      east_stack[0] <= east_pair;
      for (int i = 1; i < DEPTH; i++) begin
        west_stack[i] <= west_stack[i-1];
        east_stack[i] <= east_stack[i-1];
      end
    end else begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        west_stack[i] <= west_stack[i+1];
        east_stack[i] <= east_stack[i+1];
      end
    end
    west_link <= {east_stack[0][7:0], east_stack[0][15:8]};
    east_link <= {west_stack[0][7:0], west_stack[0][15:8]};
  end

endmodule
