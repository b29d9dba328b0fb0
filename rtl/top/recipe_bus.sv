// Recipe bus and core-domain status

module recipe_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] recipe,
  input  logic [7:0]   threshold,
  input  logic         commit_wait,
  output logic         commit_copied,
  output logic         commit_busy,

  output logic         commit_armed,
  input  logic         commit_taken,
  input  logic         commit_applied,

  output logic         cfg_we,
  output logic [3:0]   cfg_addr,
  output logic [127:0] cfg_wdata,

  input  logic         status_clear,
  input  logic [6:0]   status_mask,
  input  logic         drops_clear,
  input  logic         discards_clear,
  input  logic [3:0]   strip_clamp,
  input  logic [3:0]   strip_overrun,
  input  logic         line_discard,
  input  logic [3:0]   record_drop,
  input  logic [9:0]   queue_level,
  output logic [6:0]   status,
  output logic [31:0]  drops,
  output logic [15:0]  discards,
  output logic [9:0]   queue_copy
);

  localparam int WORDS    = 5;
  localparam int ARM_STEP = 10;

  // Copy the AXI recipe in one cycle when no earlier commit is in flight
  logic copy;
  logic copy_q;

  assign copy = commit_wait & ~commit_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_busy   <= 1'b0;
      copy_q        <= 1'b0;
      commit_copied <= 1'b0;
    end else begin
      if (copy) begin
        commit_busy <= 1'b1;
      end else if (commit_applied) begin
        commit_busy <= 1'b0;
      end
      copy_q        <= copy;
      commit_copied <= copy | copy_q;
    end
  end

  logic         copy_clk;
  logic [511:0] recipe_copy;
  logic [7:0]   threshold_copy;

  c2c_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    recipe_copy    <= recipe;
    threshold_copy <= threshold;
  end

  // Step through the five shadow words, then arm the commit. The arm step
  // puts a line start sampled 12 or more cycles after the COMMIT handshake
  // on the commit, in the middle of the window of 8 to 16 cycles.
  logic       stepping;
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping     <= 1'b0;
      step         <= '0;
      commit_armed <= 1'b0;
      cfg_we       <= 1'b0;
      cfg_addr     <= '0;
    end else begin
      if (copy) begin
        stepping <= 1'b1;
        step     <= '0;
      end else if (stepping) begin
        step <= step + 4'd1;
        if (step == 4'(ARM_STEP)) begin
          stepping <= 1'b0;
        end
      end
      if (stepping && step == 4'(ARM_STEP)) begin
        commit_armed <= 1'b1;
      end else if (commit_taken) begin
        commit_armed <= 1'b0;
      end
      cfg_we   <= stepping & (step < 4'(WORDS));
      cfg_addr <= step;
    end
  end

  // Select each strip's word: components 0 to 3, then the threshold
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (step < 4'd4) begin
        cfg_wdata[32*k +: 32] <= recipe_copy[128*k + 32*step[1:0] +: 32];
      end else begin
        cfg_wdata[32*k +: 32] <= {24'd0, threshold_copy};
      end
    end
  end

  // Find the first cycle of each two-cycle clear from the AXI domain
  logic status_clear_q;
  logic drops_clear_q;
  logic discards_clear_q;
  logic status_clear_now;
  logic drops_clear_now;
  logic discards_clear_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear_q   <= 1'b0;
      drops_clear_q    <= 1'b0;
      discards_clear_q <= 1'b0;
    end else begin
      status_clear_q   <= status_clear;
      drops_clear_q    <= drops_clear;
      discards_clear_q <= discards_clear;
    end
  end

  assign status_clear_now   = status_clear & ~status_clear_q;
  assign drops_clear_now    = drops_clear & ~drops_clear_q;
  assign discards_clear_now = discards_clear & ~discards_clear_q;

  // Sticky status bits
  logic [6:0] status_set;
  logic [6:0] status_kept;

  assign status_set  = {|strip_overrun, |record_drop, line_discard, strip_clamp};
  assign status_kept = status_clear_now ? status & ~status_mask : status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= status_kept | status_set;
    end
  end

  // Count the drops of a cycle before adding them
  logic [2:0] drop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= 3'(record_drop[0]) + 3'(record_drop[1])
                  + 3'(record_drop[2]) + 3'(record_drop[3]);
    end
  end

  // Saturating drop counter. The low byte adds the drops of a cycle and the
  // upper bits take an increment prepared a cycle ahead. A carry comes at
  // most once in 64 cycles, so the prepared value is always current.
  logic [8:0]  drops_low_sum;
  logic [23:0] drops_high_next;
  logic        drops_high_full;

  assign drops_low_sum = {1'b0, drops[7:0]} + 9'(drop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops           <= '0;
      drops_high_next <= 24'd1;
      drops_high_full <= 1'b0;
    end else begin
      drops_high_next <= drops[31:8] + 24'd1;
      drops_high_full <= &drops[31:8];
      if (drops_clear_now) begin
        drops <= '0;
      end else if (!drops_low_sum[8]) begin
        drops[7:0] <= drops_low_sum[7:0];
      end else if (drops_high_full) begin
        drops <= '1;
      end else begin
        drops <= {drops_high_next, drops_low_sum[7:0]};
      end
    end
  end

  // Saturating discard counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discards <= '0;
    end else if (discards_clear_now) begin
      discards <= '0;
    end else if (line_discard && discards != '1) begin
      discards <= discards + 16'd1;
    end
  end

  // Queue level, registered on its way west
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_copy <= '0;
    end else begin
      queue_copy <= queue_level;
    end
  end

endmodule
