// Strip input stage

module strip_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tap_data,
  input  logic        tap_valid,
  input  logic        tap_sol,
  input  logic        tap_sof,
  input  logic        tap_commit,
  input  logic [15:0] lead_data,
  input  logic        lead_valid,
  input  logic        edge_lead,
  input  logic [15:0] trail_data,
  input  logic        trail_valid,
  output logic        pair_valid,
  output logic [15:0] pair_data,
  output logic [8:0]  pair_index,
  output logic [2:0]  line_slot,
  output logic        line_open,
  output logic        line_inspected,
  output logic        line_commit,
  output logic        flag_entry,
  output logic        flag_first,
  output logic        flag_last,
  output logic        edge_lead_held,
  output logic        stat_overrun
);

  localparam int LINE_PERIOD = 520;
  localparam int LEAD_PAIRS  = 6;
  localparam int FIRST_FLAG  = 12;
  localparam int LAST_PAIR   = 511;
  localparam int EDGE_PAIRS  = 6;
  localparam int STORED_LINES = 8;

  logic [15:0] tap_data_q;
  logic [15:0] lead_data_q;
  logic [15:0] trail_data_q;
  logic        tap_valid_q;
  logic        tap_sol_q;
  logic        tap_sof_q;
  logic        tap_commit_q;
  logic        lead_valid_q;
  logic        trail_valid_q;
  logic        edge_lead_q;
  logic        lead_valid_before;
  logic        first_lead;
  logic [8:0]  next_index;
  logic [9:0]  since_start;
  logic        start_allowed;
  logic        open_allowed;
  logic        line_accept;
  logic        line_refuse;
  logic [3:0]  lines_in_scan;

  // Register the ports
  always_ff @(posedge clk) begin
    tap_data_q   <= tap_data;
    lead_data_q  <= lead_data;
    trail_data_q <= trail_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid_q       <= 1'b0;
      tap_sol_q         <= 1'b0;
      tap_sof_q         <= 1'b0;
      tap_commit_q      <= 1'b0;
      lead_valid_q      <= 1'b0;
      trail_valid_q     <= 1'b0;
      edge_lead_q       <= 1'b0;
      lead_valid_before <= 1'b0;
    end else begin
      tap_valid_q       <= tap_valid;
      tap_sol_q         <= tap_sol;
      tap_sof_q         <= tap_sof;
      tap_commit_q      <= tap_commit;
      lead_valid_q      <= lead_valid;
      trail_valid_q     <= trail_valid;
      edge_lead_q       <= edge_lead;
      lead_valid_before <= lead_valid_q;
    end
  end

  assign edge_lead_held = edge_lead_q;

  // Merge the three pair ports
  assign pair_valid = lead_valid_q | tap_valid_q | trail_valid_q;
  assign pair_data  = ({16{lead_valid_q}} & lead_data_q)
                    | ({16{tap_valid_q}} & tap_data_q)
                    | ({16{trail_valid_q}} & trail_data_q);

  // Number pairs from the first lead pair
  assign first_lead = lead_valid_q & ~lead_valid_before;
  assign pair_index = first_lead ? 9'd0 : next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (pair_valid) begin
      next_index <= pair_index + 9'd1;
    end
  end

  // Count line start spacing
  assign start_allowed = since_start == 10'(LINE_PERIOD);
  assign open_allowed  = since_start >= 10'(LINE_PERIOD - LEAD_PAIRS);
  assign line_accept   = tap_sol_q & start_allowed;
  assign line_refuse   = tap_sol_q & ~start_allowed;
  assign line_commit   = line_accept & tap_commit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 10'(LINE_PERIOD);
    end else if (line_accept) begin
      since_start <= 10'd1;
    end else if (!start_allowed) begin
      since_start <= since_start + 10'd1;
    end
  end

  // Open the line at its first lead pair, six cycles before its line start, so that word 0 is
  // written only for a line that will be accepted. The line start then settles it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_slot <= '0;
    end else if (tap_sol_q) begin
      line_open <= start_allowed;
    end else if (first_lead) begin
      line_open <= open_allowed;
      if (open_allowed) begin
        line_slot <= line_slot + 3'd1;
      end
    end
  end

  // Count scan lines and decide inspection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_in_scan  <= '0;
      line_inspected <= 1'b0;
    end else if (line_refuse) begin
      lines_in_scan <= '0;
    end else if (line_accept) begin
      line_inspected <= ~tap_sof_q & (lines_in_scan >= 4'(STORED_LINES));
      if (tap_sof_q) begin
        lines_in_scan <= 4'd1;
      end else if (lines_in_scan < 4'(STORED_LINES)) begin
        lines_in_scan <= lines_in_scan + 4'd1;
      end
    end
  end

  // Pulse overrun on a refused line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_overrun <= 1'b0;
    end else begin
      stat_overrun <= line_refuse;
    end
  end

  // Mark flag pairs
  assign flag_entry = pair_valid & line_open & (pair_index >= 9'(FIRST_FLAG));
  assign flag_first = pair_index < 9'(FIRST_FLAG + EDGE_PAIRS);
  assign flag_last  = pair_index == 9'(LAST_PAIR);

endmodule
