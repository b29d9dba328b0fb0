// Pienzara-C2C top level

module pienzara_c2c (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] tap_data,
  input  logic        tap_valid,
  input  logic        tap_sol,
  input  logic        tap_sof,

  input  logic        axi_clk,
  input  logic        axi_rst_n,
  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  input  logic        rec_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  // Chains 0 to 3 are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  // Synchronize each reset on assertion and release
  logic core_sync_n;
  logic axi_sync_n;

  c2c_sync u_sync_core (
    .clk       (clk),
    .test_mode (test_mode),
    .raw_in    (rst_n),
    .bypass_in (rst_n),
    .sync_out  (core_sync_n)
  );

  c2c_sync u_sync_axi (
    .clk       (axi_clk),
    .test_mode (test_mode),
    .raw_in    (axi_rst_n),
    .bypass_in (axi_rst_n),
    .sync_out  (axi_sync_n)
  );

  // Distribute the core reset through one register for the top and one for
  // each strip, so the whole core domain leaves reset on the same edge. In
  // test mode the pins drive the resets directly.
  logic       core_dist_n;
  logic [3:0] strip_dist_n;
  logic       axi_dist_n;
  logic       core_rst_n;
  logic [3:0] strip_rst_n;
  logic       axi_rst_sync_n;

  always_ff @(posedge clk) begin
    core_dist_n  <= core_sync_n;
    strip_dist_n <= {4{core_sync_n}};
  end

  always_ff @(posedge axi_clk) begin
    axi_dist_n <= axi_sync_n;
  end

  assign core_rst_n     = test_mode ? rst_n : core_dist_n;
  assign strip_rst_n    = test_mode ? {4{rst_n}} : strip_dist_n;
  assign axi_rst_sync_n = test_mode ? axi_rst_n : axi_dist_n;

  // Tap staging and line acceptance
  logic        commit_armed;
  logic        commit_taken;
  logic        commit_applied;
  logic        line_start;
  logic        line_sof;
  logic        line_discard;
  logic [31:0] lead_feed;
  logic        lead_push;
  logic [63:0] trail_feed;
  logic        trail_push_west;
  logic        trail_push_east;
  logic [1:0]  edge_lead_valid;
  logic [63:0] strip_data;
  logic [3:0]  strip_valid;
  logic [3:0]  strip_sol;
  logic [3:0]  strip_sof;
  logic [3:0]  strip_commit;

  tap_stage u_tap_stage (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pin_data        (tap_data),
    .pin_valid       (tap_valid),
    .pin_sol         (tap_sol),
    .pin_sof         (tap_sof),
    .commit_armed    (commit_armed),
    .commit_taken    (commit_taken),
    .commit_applied  (commit_applied),
    .line_start      (line_start),
    .line_sof        (line_sof),
    .line_discard    (line_discard),
    .lead_feed       (lead_feed),
    .lead_push       (lead_push),
    .trail_feed      (trail_feed),
    .trail_push_west (trail_push_west),
    .trail_push_east (trail_push_east),
    .edge_lead_valid (edge_lead_valid),
    .strip_data      (strip_data),
    .strip_valid     (strip_valid),
    .strip_sol       (strip_sol),
    .strip_sof       (strip_sof),
    .strip_commit    (strip_commit)
  );

  // Reversing buffers at the channel heads
  logic [15:0] trail_to_0;
  logic [15:0] trail_to_1;
  logic        trail_valid_01;
  logic [15:0] lead_to_1;
  logic [15:0] lead_to_2;
  logic        lead_valid_12;
  logic [15:0] trail_to_2;
  logic [15:0] trail_to_3;
  logic        trail_valid_23;

  overlap_retime u_overlap01 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .west_pair  (trail_feed[15:0]),
    .east_pair  (trail_feed[31:16]),
    .push       (trail_push_west),
    .west_link  (trail_to_0),
    .east_link  (trail_to_1),
    .link_valid (trail_valid_01)
  );

  overlap_retime u_overlap12 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .west_pair  (lead_feed[15:0]),
    .east_pair  (lead_feed[31:16]),
    .push       (lead_push),
    .west_link  (lead_to_1),
    .east_link  (lead_to_2),
    .link_valid (lead_valid_12)
  );

  overlap_retime u_overlap23 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .west_pair  (trail_feed[47:32]),
    .east_pair  (trail_feed[63:48]),
    .push       (trail_push_east),
    .west_link  (trail_to_2),
    .east_link  (trail_to_3),
    .link_valid (trail_valid_23)
  );

  // Strip links: the outer lead sides are image edges with zero pixels
  logic [3:0][15:0] lead_data;
  logic [3:0]       lead_valid;
  logic [3:0]       edge_lead;
  logic [3:0][15:0] trail_data;
  logic [3:0]       trail_valid;

  assign lead_data   = {16'd0, lead_to_2, lead_to_1, 16'd0};
  assign lead_valid  = {edge_lead_valid[1], lead_valid_12, lead_valid_12, edge_lead_valid[0]};
  assign edge_lead   = 4'b1001;
  assign trail_data  = {trail_to_3, trail_to_2, trail_to_1, trail_to_0};
  assign trail_valid = {trail_valid_23, trail_valid_23, trail_valid_01, trail_valid_01};

  // Strips
  logic         cfg_we;
  logic [3:0]   cfg_addr;
  logic [127:0] cfg_wdata;
  logic [3:0]   flag_valid;
  logic [7:0]   flag_hit;
  logic [63:0]  flag_diff;
  logic [3:0]   flag_eol;
  logic [3:0]   stat_clamp;
  logic [3:0]   stat_overrun;

  c2c_strip u_strip0 (
    .clk          (clk),
    .rst_n        (strip_rst_n[0]),
    .tap_data     (strip_data[15:0]),
    .tap_valid    (strip_valid[0]),
    .tap_sol      (strip_sol[0]),
    .tap_sof      (strip_sof[0]),
    .tap_commit   (strip_commit[0]),
    .lead_data    (lead_data[0]),
    .lead_valid   (lead_valid[0]),
    .edge_lead    (edge_lead[0]),
    .trail_data   (trail_data[0]),
    .trail_valid  (trail_valid[0]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[31:0]),
    .flag_valid   (flag_valid[0]),
    .flag_hit     (flag_hit[1:0]),
    .flag_diff    (flag_diff[15:0]),
    .flag_eol     (flag_eol[0]),
    .stat_clamp   (stat_clamp[0]),
    .stat_overrun (stat_overrun[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:4]),
    .scan_out     (scan_out[11:4])
  );

  c2c_strip u_strip1 (
    .clk          (clk),
    .rst_n        (strip_rst_n[1]),
    .tap_data     (strip_data[31:16]),
    .tap_valid    (strip_valid[1]),
    .tap_sol      (strip_sol[1]),
    .tap_sof      (strip_sof[1]),
    .tap_commit   (strip_commit[1]),
    .lead_data    (lead_data[1]),
    .lead_valid   (lead_valid[1]),
    .edge_lead    (edge_lead[1]),
    .trail_data   (trail_data[1]),
    .trail_valid  (trail_valid[1]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[63:32]),
    .flag_valid   (flag_valid[1]),
    .flag_hit     (flag_hit[3:2]),
    .flag_diff    (flag_diff[31:16]),
    .flag_eol     (flag_eol[1]),
    .stat_clamp   (stat_clamp[1]),
    .stat_overrun (stat_overrun[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:12]),
    .scan_out     (scan_out[19:12])
  );

  c2c_strip u_strip2 (
    .clk          (clk),
    .rst_n        (strip_rst_n[2]),
    .tap_data     (strip_data[47:32]),
    .tap_valid    (strip_valid[2]),
    .tap_sol      (strip_sol[2]),
    .tap_sof      (strip_sof[2]),
    .tap_commit   (strip_commit[2]),
    .lead_data    (lead_data[2]),
    .lead_valid   (lead_valid[2]),
    .edge_lead    (edge_lead[2]),
    .trail_data   (trail_data[2]),
    .trail_valid  (trail_valid[2]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[95:64]),
    .flag_valid   (flag_valid[2]),
    .flag_hit     (flag_hit[5:4]),
    .flag_diff    (flag_diff[47:32]),
    .flag_eol     (flag_eol[2]),
    .stat_clamp   (stat_clamp[2]),
    .stat_overrun (stat_overrun[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[27:20]),
    .scan_out     (scan_out[27:20])
  );

  c2c_strip u_strip3 (
    .clk          (clk),
    .rst_n        (strip_rst_n[3]),
    .tap_data     (strip_data[63:48]),
    .tap_valid    (strip_valid[3]),
    .tap_sol      (strip_sol[3]),
    .tap_sof      (strip_sof[3]),
    .tap_commit   (strip_commit[3]),
    .lead_data    (lead_data[3]),
    .lead_valid   (lead_valid[3]),
    .edge_lead    (edge_lead[3]),
    .trail_data   (trail_data[3]),
    .trail_valid  (trail_valid[3]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[127:96]),
    .flag_valid   (flag_valid[3]),
    .flag_hit     (flag_hit[7:6]),
    .flag_diff    (flag_diff[63:48]),
    .flag_eol     (flag_eol[3]),
    .stat_clamp   (stat_clamp[3]),
    .stat_overrun (stat_overrun[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[35:28]),
    .scan_out     (scan_out[35:28])
  );

  // Tie off the top's own chains until layout stitches them
  assign scan_out[3:0] = 4'd0;

  // Flag pipes along the south band, longest from the west
  logic [3:0]  piped_valid;
  logic [7:0]  piped_hit;
  logic [63:0] piped_diff;
  logic [3:0]  piped_eol;

  flag_pipe #(.STAGES(3)) u_flag_pipe0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (flag_valid[0]),
    .in_hit    (flag_hit[1:0]),
    .in_diff   (flag_diff[15:0]),
    .in_eol    (flag_eol[0]),
    .out_valid (piped_valid[0]),
    .out_hit   (piped_hit[1:0]),
    .out_diff  (piped_diff[15:0]),
    .out_eol   (piped_eol[0])
  );

  flag_pipe #(.STAGES(2)) u_flag_pipe1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (flag_valid[1]),
    .in_hit    (flag_hit[3:2]),
    .in_diff   (flag_diff[31:16]),
    .in_eol    (flag_eol[1]),
    .out_valid (piped_valid[1]),
    .out_hit   (piped_hit[3:2]),
    .out_diff  (piped_diff[31:16]),
    .out_eol   (piped_eol[1])
  );

  flag_pipe #(.STAGES(1)) u_flag_pipe2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (flag_valid[2]),
    .in_hit    (flag_hit[5:4]),
    .in_diff   (flag_diff[47:32]),
    .in_eol    (flag_eol[2]),
    .out_valid (piped_valid[2]),
    .out_hit   (piped_hit[5:4]),
    .out_diff  (piped_diff[47:32]),
    .out_eol   (piped_eol[2])
  );

  flag_pipe #(.STAGES(1)) u_flag_pipe3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (flag_valid[3]),
    .in_hit    (flag_hit[7:6]),
    .in_diff   (flag_diff[63:48]),
    .in_eol    (flag_eol[3]),
    .out_valid (piped_valid[3]),
    .out_hit   (piped_hit[7:6]),
    .out_diff  (piped_diff[63:48]),
    .out_eol   (piped_eol[3])
  );

  // Records
  logic [1:0]  queue_room;
  logic [1:0]  queue_merging;
  logic [1:0]  queue_valid;
  logic [63:0] queue_first;
  logic [63:0] queue_second;
  logic [3:0]  record_drop;
  logic [9:0]  queue_level;

  record_builder u_record_builder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .line_start    (line_start),
    .line_sof      (line_sof),
    .flag_valid    (piped_valid),
    .flag_hit      (piped_hit),
    .flag_diff     (piped_diff),
    .flag_eol      (piped_eol),
    .queue_room    (queue_room),
    .queue_merging (queue_merging),
    .queue_valid   (queue_valid),
    .queue_first   (queue_first),
    .queue_second  (queue_second),
    .record_drop   (record_drop)
  );

  record_queue u_record_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .merging    (queue_merging),
    .in_valid   (queue_valid),
    .in_first   (queue_first),
    .in_second  (queue_second),
    .in_room    (queue_room),
    .rec_tdata  (rec_tdata),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .level      (queue_level)
  );

  // Every record is a packet of its own
  assign rec_tlast = rec_tvalid;

  // Registers: AXI side and core side
  logic [511:0] recipe;
  logic [7:0]   threshold;
  logic         commit_wait;
  logic         commit_copied;
  logic         commit_busy;
  logic         status_clear;
  logic [6:0]   status_mask;
  logic         drops_clear;
  logic         discards_clear;
  logic [6:0]   status;
  logic [31:0]  drops;
  logic [15:0]  discards;
  logic [9:0]   queue_copy;

  axi_regs u_axi_regs (
    .axi_clk        (axi_clk),
    .rst_n          (axi_rst_sync_n),
    .s_axi_awaddr   (s_axi_awaddr[11:2]),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr[11:2]),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .recipe         (recipe),
    .threshold      (threshold),
    .commit_wait    (commit_wait),
    .commit_copied  (commit_copied),
    .commit_busy    (commit_busy),
    .status_clear   (status_clear),
    .status_mask    (status_mask),
    .drops_clear    (drops_clear),
    .discards_clear (discards_clear),
    .status         (status),
    .drops          (drops),
    .discards       (discards),
    .queue_level    (queue_copy)
  );

  recipe_bus u_recipe_bus (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .recipe         (recipe),
    .threshold      (threshold),
    .commit_wait    (commit_wait),
    .commit_copied  (commit_copied),
    .commit_busy    (commit_busy),
    .commit_armed   (commit_armed),
    .commit_taken   (commit_taken),
    .commit_applied (commit_applied),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .status_clear   (status_clear),
    .status_mask    (status_mask),
    .drops_clear    (drops_clear),
    .discards_clear (discards_clear),
    .strip_clamp    (stat_clamp),
    .strip_overrun  (stat_overrun),
    .line_discard   (line_discard),
    .record_drop    (record_drop),
    .queue_level    (queue_level),
    .status         (status),
    .drops          (drops),
    .discards       (discards),
    .queue_copy     (queue_copy)
  );

endmodule
