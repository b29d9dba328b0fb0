// Strip partition

module c2c_strip #(
  parameter int PIXELS_PER_CYCLE = 2
) (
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
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        flag_valid,
  output logic [1:0]  flag_hit,
  output logic [15:0] flag_diff,
  output logic        flag_eol,
  output logic        stat_clamp,
  output logic        stat_overrun,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int STAGES = 9;

  // Stop elaboration for any width but two pixels, the only one built
  if (PIXELS_PER_CYCLE != 2) begin : g_unsupported
    c2c_strip_builds_two_pixels_per_cycle_only u_unsupported ();
  end

  logic                  pair_valid;
  logic [15:0]           pair_data;
  logic [8:0]            pair_index;
  logic [2:0]            line_slot;
  logic                  line_open;
  logic                  line_inspected;
  logic                  line_commit;
  logic                  flag_entry;
  logic                  flag_first;
  logic                  flag_last;
  logic                  edge_lead_held;
  logic [3:0][15:0]      start_value;
  logic [3:0][15:0]      increment;
  logic [7:0]            threshold;
  logic [7:0][15:0]      slot_pairs;
  logic [3:0]            head;
  logic [8:0][12:0][15:0] window;
  logic [7:0][3:0]       even_column;
  logic [7:0][3:0]       odd_column;
  logic [7:0]            odd_first;
  logic [7:0][2:0]       upper_slot;
  logic [7:0]            lower_live;
  logic [15:0]           center_pair;
  logic [1:0][3:0][4:0]  fraction;
  logic [7:0][3:0][7:0]  taps;
  logic [7:0][5:0]       along_weight;
  logic [7:0][4:0]       across_weight;
  logic [1:0][7:0]       tap_center;
  logic [7:0][7:0]       neighbor;
  logic [1:0][7:0]       neighbor_center;
  logic [1:0]            compare_hit;
  logic [1:0][7:0]       compare_diff;
  logic [STAGES-1:0]     stage_valid;
  logic [STAGES-1:0]     stage_first;
  logic [STAGES-1:0]     stage_last;
  logic                  pipe_clk;

  strip_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .tap_data       (tap_data),
    .tap_valid      (tap_valid),
    .tap_sol        (tap_sol),
    .tap_sof        (tap_sof),
    .tap_commit     (tap_commit),
    .lead_data      (lead_data),
    .lead_valid     (lead_valid),
    .edge_lead      (edge_lead),
    .trail_data     (trail_data),
    .trail_valid    (trail_valid),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_index     (pair_index),
    .line_slot      (line_slot),
    .line_open      (line_open),
    .line_inspected (line_inspected),
    .line_commit    (line_commit),
    .flag_entry     (flag_entry),
    .flag_first     (flag_first),
    .flag_last      (flag_last),
    .edge_lead_held (edge_lead_held),
    .stat_overrun   (stat_overrun)
  );

  strip_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .line_commit (line_commit),
    .start_value (start_value),
    .increment   (increment),
    .threshold   (threshold)
  );

  line_store u_line_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_index   (pair_index),
    .pair_data    (pair_data),
    .line_slot    (line_slot),
    .line_open    (line_open),
    .slot_pairs   (slot_pairs)
  );

  row_window u_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .head         (head),
    .line_slot    (line_slot),
    .slot_pairs   (slot_pairs),
    .live_pair    (pair_data),
    .window       (window),
    .center_pair  (center_pair)
  );

  offset_accum u_offsets (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pair_valid     (pair_valid),
    .pair_index     (pair_index),
    .flag_entry     (flag_entry),
    .line_slot      (line_slot),
    .line_inspected (line_inspected),
    .line_commit    (line_commit),
    .start_value    (start_value),
    .increment      (increment),
    .even_column    (even_column),
    .odd_column     (odd_column),
    .odd_first      (odd_first),
    .upper_slot     (upper_slot),
    .lower_live     (lower_live),
    .head           (head),
    .fraction       (fraction),
    .stat_clamp     (stat_clamp)
  );

  // Track flag pairs in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], flag_entry};
      stage_first <= {stage_first[STAGES-2:0], flag_first};
      stage_last  <= {stage_last[STAGES-2:0], flag_last};
    end
  end

  // Gate the datapath while no flag pair is in flight
  c2c_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (|stage_valid[STAGES-2:0]),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  tap_select u_taps (
    .clk           (pipe_clk),
    .window        (window),
    .even_column   (even_column),
    .odd_column    (odd_column),
    .odd_first     (odd_first),
    .upper_slot    (upper_slot),
    .lower_live    (lower_live),
    .center_pair   (center_pair),
    .fraction      (fraction),
    .taps          (taps),
    .along_weight  (along_weight),
    .across_weight (across_weight),
    .center        (tap_center)
  );

  bilinear u_bilinear (
    .clk           (pipe_clk),
    .taps          (taps),
    .along_weight  (along_weight),
    .across_weight (across_weight),
    .center_in     (tap_center),
    .neighbor      (neighbor),
    .center_out    (neighbor_center)
  );

  compare u_compare (
    .clk        (pipe_clk),
    .neighbor   (neighbor),
    .center     (neighbor_center),
    .threshold  (threshold),
    .zero_flags (~line_inspected | (edge_lead_held & stage_first[STAGES-2])),
    .hit        (compare_hit),
    .diff       (compare_diff)
  );

  // Register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_hit   <= '0;
      flag_diff  <= '0;
      flag_eol   <= 1'b0;
    end else begin
      flag_valid <= stage_valid[STAGES-1];
      flag_hit   <= stage_valid[STAGES-1] ? compare_hit : 2'd0;
      flag_diff  <= stage_valid[STAGES-1] ? compare_diff : 16'd0;
      flag_eol   <= stage_valid[STAGES-1] & stage_last[STAGES-1];
    end
  end

  // Leave scan to layout
  assign scan_out = '0;

endmodule
