// Tap staging

module tap_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] pin_data,
  input  logic        pin_valid,
  input  logic        pin_sol,
  input  logic        pin_sof,

  input  logic        commit_armed,
  output logic        commit_taken,
  output logic        commit_applied,

  output logic        line_start,
  output logic        line_sof,
  output logic        line_discard,

  output logic [31:0] lead_feed,
  output logic        lead_push,
  output logic [63:0] trail_feed,
  output logic        trail_push_west,
  output logic        trail_push_east,
  output logic [1:0]  edge_lead_valid,

  output logic [63:0] strip_data,
  output logic [3:0]  strip_valid,
  output logic [3:0]  strip_sol,
  output logic [3:0]  strip_sof,
  output logic [3:0]  strip_commit
);

  localparam int LINE_PERIOD = 520;
  localparam int OWN_PAIRS   = 500;
  localparam int LINK_PAIRS  = 6;
  localparam int DELAY       = 13;
  localparam int SHARED      = 10;

  // Input registers at the pins
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_sol;
  logic        in_sof;

  always_ff @(posedge clk) begin
    in_data <= pin_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sol   <= 1'b0;
      in_sof   <= 1'b0;
    end else begin
      in_valid <= pin_valid;
      in_sol   <= pin_sol;
      in_sof   <= pin_sof;
    end
  end

  // Line start acceptance
  logic [9:0] spacing;
  logic       spacing_ok;
  logic       accept;
  logic       refuse;
  logic       line_open;
  logic [8:0] pair_count;
  logic [8:0] pair_index;
  logic       take;
  logic       head;
  logic       tail;
  logic       sof_pending;

  assign spacing_ok = spacing == 10'(LINE_PERIOD);
  assign accept     = in_sol & spacing_ok;
  assign refuse     = in_sol & ~spacing_ok;
  assign pair_index = in_sol ? 9'd0 : pair_count;
  assign take       = in_valid & (accept | (line_open & ~in_sol));
  assign head       = take & (pair_index < 9'(LINK_PAIRS));
  assign tail       = take & (pair_index >= 9'(OWN_PAIRS - LINK_PAIRS));

  // Count cycles since the last accepted start; reset leaves it satisfied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 10'(LINE_PERIOD);
    end else if (accept) begin
      spacing <= 10'd1;
    end else if (!spacing_ok) begin
      spacing <= spacing + 10'd1;
    end
  end

  // Track the pairs of the accepted line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open  <= 1'b0;
      pair_count <= '0;
    end else begin
      if (accept) begin
        line_open <= 1'b1;
      end else if (refuse) begin
        line_open <= 1'b0;
      end
      if (take && pair_index == 9'(OWN_PAIRS - 1)) begin
        line_open <= 1'b0;
      end
      if (take) begin
        pair_count <= pair_index + 9'd1;
      end else if (accept) begin
        pair_count <= '0;
      end
    end
  end

  // Hold a refused scan start for the next accepted line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_pending <= 1'b0;
    end else if (accept) begin
      sof_pending <= 1'b0;
    end else if (refuse && in_sof) begin
      sof_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_discard <= 1'b0;
    end else begin
      line_discard <= refuse;
    end
  end

  // Shared control stages 1 to 10
  logic [SHARED:1] valid_s;
  logic [SHARED:1] sol_s;
  logic [SHARED:1] sof_s;
  logic [SHARED:1] commit_s;
  logic [4:1]      head_s;
  logic [SHARED:1] tail_s;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s  <= '0;
      sol_s    <= '0;
      sof_s    <= '0;
      commit_s <= '0;
      head_s   <= '0;
      tail_s   <= '0;
    end else begin
      valid_s  <= {valid_s[SHARED-1:1], take};
      sol_s    <= {sol_s[SHARED-1:1], accept};
      sof_s    <= {sof_s[SHARED-1:1], accept & (in_sof | sof_pending)};
      commit_s <= {commit_s[SHARED-1:1], accept & commit_armed};
      head_s   <= {head_s[3:1], head};
      tail_s   <= {tail_s[SHARED-1:1], tail};
    end
  end

  assign commit_taken = commit_s[1];
  assign line_start   = sol_s[1];
  assign line_sof     = sof_s[1];

  // Travel stages 11 to 13, one copy per strip
  logic [DELAY:SHARED+1][3:0] valid_t;
  logic [DELAY:SHARED+1][3:0] sol_t;
  logic [DELAY:SHARED+1][3:0] sof_t;
  logic [DELAY:SHARED+1][3:0] commit_t;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_t  <= '0;
      sol_t    <= '0;
      sof_t    <= '0;
      commit_t <= '0;
    end else begin
      valid_t[SHARED+1]  <= {4{valid_s[SHARED]}};
      sol_t[SHARED+1]    <= {4{sol_s[SHARED]}};
      sof_t[SHARED+1]    <= {4{sof_s[SHARED]}};
      commit_t[SHARED+1] <= {4{commit_s[SHARED]}};
      for (int j = SHARED + 2; j <= DELAY; j++) begin
        valid_t[j]  <= valid_t[j-1];
        sol_t[j]    <= sol_t[j-1];
        sof_t[j]    <= sof_t[j-1];
        commit_t[j] <= commit_t[j-1];
      end
    end
  end

  assign strip_valid    = valid_t[DELAY];
  assign strip_sol      = sol_t[DELAY];
  assign strip_sof      = sof_t[DELAY];
  assign strip_commit   = commit_t[DELAY];
  assign commit_applied = commit_t[DELAY][0];

  // Edge lead window and trail marks of the outer strips. The lead window
  // is taken from stage 4, so it reaches the ports on the six cycles
  // before pair 0, together with the reversed lead of the inner strips.
  logic [DELAY:SHARED+1][1:0]   lead_t;
  logic [DELAY-1:SHARED+1][1:0] tail_t;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_t <= '0;
      tail_t <= '0;
    end else begin
      lead_t[SHARED+1] <= {2{head_s[4]}};
      tail_t[SHARED+1] <= {2{tail_s[SHARED]}};
      for (int j = SHARED + 2; j <= DELAY; j++) begin
        lead_t[j] <= lead_t[j-1];
      end
      for (int j = SHARED + 2; j <= DELAY - 1; j++) begin
        tail_t[j] <= tail_t[j-1];
      end
    end
  end

  assign edge_lead_valid = lead_t[DELAY];
  assign trail_push_west = tail_t[DELAY-1][0];
  assign trail_push_east = tail_t[DELAY-1][1];

  // Gate the delay line off once the last pair has left it
  logic shift_en;
  logic [3:0] lane_clk;

  assign shift_en = take | (|valid_s) | valid_t[SHARED+1][0] | valid_t[SHARED+2][0];

  for (genvar k = 0; k < 4; k++) begin : g_gate
    c2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift_en),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[k])
    );
  end

  // Delay line, 13 stages a tap
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [DELAY:1][15:0] stage;

    always_ff @(posedge lane_clk[k]) begin
      stage[1] <= in_data[16*k +: 16];
      for (int j = 2; j <= DELAY; j++) begin
        stage[j] <= stage[j-1];
      end
    end

    assign strip_data[16*k +: 16] = stage[DELAY];
    assign trail_feed[16*k +: 16] = stage[DELAY-1];
  end

  // Feed the lead buffers straight from the input registers
  assign lead_feed = in_data[47:16];
  assign lead_push = head;

endmodule
