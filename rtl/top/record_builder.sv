// Record builder: runs, record FIFOs and merge

module record_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        line_start,
  input  logic        line_sof,

  input  logic [3:0]  flag_valid,
  input  logic [7:0]  flag_hit,
  input  logic [63:0] flag_diff,
  input  logic [3:0]  flag_eol,

  input  logic [1:0]  queue_room,
  output logic [1:0]  queue_merging,
  output logic [1:0]  queue_valid,
  output logic [63:0] queue_first,
  output logic [63:0] queue_second,

  output logic [3:0]  record_drop
);

  localparam int FIFO_DEPTH = 4;
  localparam int ENTRY_BITS = 62;

  // Bring the accepted line starts down to the south band
  logic [1:0] start_q;
  logic [1:0] sof_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
      sof_q   <= '0;
    end else begin
      start_q <= {start_q[0], line_start};
      sof_q   <= {sof_q[0], line_sof};
    end
  end

  // Count lines as center lines, four behind the live line. After reset the
  // first accepted line is live line 0. The increment is prepared a cycle
  // ahead, since accepted line starts lie 520 cycles apart.
  logic [23:0] center_count;
  logic [23:0] center_next;
  logic [7:0]  scan_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_count <= 24'hFFFFFB;
      center_next  <= 24'hFFFFFC;
      scan_count   <= '0;
    end else begin
      center_next <= center_count + 24'd1;
      if (start_q[1]) begin
        if (sof_q[1]) begin
          center_count <= 24'hFFFFFC;
          scan_count   <= scan_count + 8'd1;
        end else begin
          center_count <= center_next;
        end
      end
    end
  end

  // Latch the numbers at the first flag of a line. Strips 2 and 3 have the
  // shortest flag pipes, so their first flags arrive first and take the
  // counters directly in that cycle.
  logic        first_flag;
  logic        number_load;
  logic [23:0] line_held;
  logic [7:0]  scan_held;
  logic [23:0] line_number;
  logic [7:0]  scan_number;

  assign number_load = flag_valid[3] & first_flag;
  assign line_number = number_load ? center_count : line_held;
  assign scan_number = number_load ? scan_count : scan_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_flag <= 1'b1;
      line_held  <= '0;
      scan_held  <= '0;
    end else begin
      if (flag_valid[3]) begin
        first_flag <= flag_eol[3];
      end
      if (number_load) begin
        line_held <= center_count;
        scan_held <= scan_count;
      end
    end
  end

  // Per-strip runs and FIFOs
  logic [3:0]                  fifo_nonempty;
  logic [3:0]                  fifo_pop;
  logic [3:0][ENTRY_BITS-1:0]  fifo_head;

  for (genvar k = 0; k < 4; k++) begin : g_strip
    localparam bit          MIRRORED = (k % 2) == 1;
    localparam logic [11:0] FIRST_COLUMN = 12'(MIRRORED ? 1000 * k + 999 : 1000 * k);

    logic       valid;
    logic [1:0] hit;
    logic [7:0] diff0;
    logic [7:0] diff1;

    assign valid = flag_valid[k];
    assign hit   = flag_hit[2*k +: 2];
    assign diff0 = flag_diff[16*k +: 8];
    assign diff1 = flag_diff[16*k+8 +: 8];

    // Column of the pair's first pixel, in reading order
    logic [11:0] column;
    logic [11:0] column_next;

    assign column_next = MIRRORED ? column - 12'd1 : column + 12'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column <= FIRST_COLUMN;
      end else if (valid) begin
        column <= flag_eol[k] ? FIRST_COLUMN : (MIRRORED ? column - 12'd2 : column + 12'd2);
      end
    end

    // Open run: its westmost column, length less one and peak
    logic       open;
    logic       flush;
    logic [11:0] run_column;
    logic [9:0]  run_length;
    logic [7:0]  run_peak;

    // Extend or start the run with the first pixel
    logic [11:0] mid_column;
    logic [9:0]  mid_length;
    logic [7:0]  mid_peak;

    assign mid_column = (open && !MIRRORED) ? run_column : column;
    assign mid_length = open ? run_length + 10'd1 : 10'd0;
    assign mid_peak   = (open && run_peak > diff0) ? run_peak : diff0;

    // Extend or start it with the second pixel
    logic [11:0] end_column;
    logic [9:0]  end_length;
    logic [7:0]  end_peak;

    assign end_column = (hit[0] && !MIRRORED) ? mid_column : column_next;
    assign end_length = hit[0] ? mid_length + 10'd1 : 10'd0;
    assign end_peak   = (hit[0] && mid_peak > diff1) ? mid_peak : diff1;

    // A run ends at a clear pixel, or in the cycle after the line's last pair
    logic close_first;
    logic close_second;
    logic record_valid;
    logic [29:0] record;

    assign close_first  = valid & open & ~hit[0];
    assign close_second = valid & hit[0] & ~hit[1];
    assign record_valid = close_first | close_second | (flush & open);
    assign record       = close_second ? {mid_peak, mid_length, mid_column}
                                       : {run_peak, run_length, run_column};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open  <= 1'b0;
        flush <= 1'b0;
      end else begin
        if (valid) begin
          open <= hit[1];
        end else if (flush) begin
          open <= 1'b0;
        end
        flush <= valid & flag_eol[k];
      end
    end

    always_ff @(posedge clk) begin
      if (valid) begin
        run_column <= end_column;
        run_length <= end_length;
        run_peak   <= end_peak;
      end
    end

    // Record FIFO; a record that finds it full is dropped
    logic [1:0] write_ptr;
    logic [1:0] read_ptr;
    logic [2:0] count;
    logic       full;
    logic       write;

    assign full  = count == 3'(FIFO_DEPTH);
    assign write = record_valid & ~full;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr      <= '0;
        read_ptr       <= '0;
        count          <= '0;
        record_drop[k] <= 1'b0;
      end else begin
        if (write) begin
          write_ptr <= write_ptr + 2'd1;
        end
        if (fifo_pop[k]) begin
          read_ptr <= read_ptr + 2'd1;
        end
        count          <= count + 3'(write) - 3'(fifo_pop[k]);
        record_drop[k] <= record_valid & full;
      end
    end

    logic [ENTRY_BITS-1:0] entry [FIFO_DEPTH];

    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
      logic entry_clk;

      c2c_clock_gate u_gate (
        .clk         (clk),
        .enable      (write && write_ptr == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [ENTRY_BITS-1:0] value;

      always_ff @(posedge entry_clk) begin
        value <= {scan_number, line_number, record};
      end

      assign entry[i] = value;
    end

    assign fifo_nonempty[k] = count != 3'd0;
    assign fifo_head[k]     = entry[read_ptr];
  end

  // Round-robin merge of up to two records a cycle
  logic [1:0] turn;
  logic [1:0] first_strip;
  logic [1:0] second_strip;
  logic [1:0] granted;
  logic [1:0] last_strip;
  logic [1:0] limit;

  assign limit = queue_room[1] ? 2'd2 : (queue_room[0] ? 2'd1 : 2'd0);

  always_comb begin
    logic [1:0] k;
    fifo_pop     = '0;
    first_strip  = '0;
    second_strip = '0;
    granted      = '0;
    last_strip   = turn;
    for (int i = 0; i < 4; i++) begin
      k = turn + 2'(i);
      if (fifo_nonempty[k] && granted < limit) begin
        fifo_pop[k] = 1'b1;
        if (granted == 2'd0) begin
          first_strip = k;
        end else begin
          second_strip = k;
        end
        granted    = granted + 2'd1;
        last_strip = k;
      end
    end
  end

  assign queue_merging = granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn        <= '0;
      queue_valid <= '0;
    end else begin
      if (granted != 2'd0) begin
        turn <= last_strip + 2'd1;
      end
      queue_valid <= {granted == 2'd2, granted != 2'd0};
    end
  end

  // Insert the strip index between the numbers and the run
  function automatic logic [63:0] full_record(logic [ENTRY_BITS-1:0] entry, logic [1:0] strip);
    return {entry[61:30], strip, entry[29:0]};
  endfunction

  always_ff @(posedge clk) begin
    queue_first  <= full_record(fifo_head[first_strip], first_strip);
    queue_second <= full_record(fifo_head[second_strip], second_strip);
  end

endmodule
