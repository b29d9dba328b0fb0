// Top testbench
`timescale 1ns/1ps

module pienzara_c2c_tb;
  import c2c_model_pkg::*;

  localparam int WATCHDOG_CYCLES = 90000;
  localparam int NEVER           = 32'h3fffffff;
  localparam int RESET_REACH     = 3;     // cycles of its own clock for a reset pin to act
  localparam int COMMIT_SURE     = 16;    // cycles after the data handshake that surely carry a commit
  localparam int COMMIT_NEVER    = 8;     // cycles after it that never do
  localparam int SWITCH_SLACK    = 48;    // cycles after a switching line start until COMMIT reads 0
  localparam int STORED_RECORDS  = QUEUE_DEPTH + STRIPS * FIFO_DEPTH;

  // register map
  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] DROPS     = 12'h00C;
  localparam logic [11:0] DISCARDS  = 12'h010;
  localparam logic [11:0] QUEUE     = 12'h014;
  localparam logic [11:0] RECIPE    = 12'h100;
  localparam logic [1:0]  OKAY      = 2'd0;
  localparam logic [1:0]  SLVERR    = 2'd2;

  // record check modes
  localparam int EXACT  = 0;
  localparam int SUBSET = 1;   // records may be dropped
  localparam int PREFIX = 2;   // the stream was stalled throughout

  // clocks: axi_clk rises with every other rising edge of clk
  real  period_ns = 6.6667;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk   = 1'b1;
      axi_clk = (cycle % 2 == 0);
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // device under test
  logic        rst_n = 1'b0;
  logic [63:0] tap_data = '0;
  logic        tap_valid = 1'b0;
  logic        tap_sol = 1'b0;
  logic        tap_sof = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic        rec_tready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  pienzara_c2c dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tap_data      (tap_data),
    .tap_valid     (tap_valid),
    .tap_sol       (tap_sol),
    .tap_sof       (tap_sof),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .rec_tdata     (rec_tdata),
    .rec_tvalid    (rec_tvalid),
    .rec_tlast     (rec_tlast),
    .rec_tready    (rec_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string        test_name = "workload";
  int unsigned  seed = 1;
  c2c_random    random;
  c2c_top_model model;
  int           errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR [cycle %0d] %s", cycle, text);
    if (errors == 30) $display("ERROR further errors are counted only");
  endfunction

  // Recipe sets, one recipe a strip, kept in a table so that lines can name
  // the sets they may use.
  typedef struct packed {
    recipe_t [STRIPS-1:0] strip;
  } recipe_set_t;

  recipe_set_t recipe_table [$];

  function automatic int recipe_id(recipe_set_t set);
    foreach (recipe_table[i]) if (recipe_table[i] == set) return i;
    recipe_table.push_back(set);
    return recipe_table.size() - 1;
  endfunction

  function automatic recipe_set_t reset_set();
    recipe_set_t set;
    for (int k = 0; k < STRIPS; k++) set.strip[k] = reset_recipe();
    return set;
  endfunction

  // Recipe in each strip's own reading order from global vectors: strips 1
  // and 3 take dx start values and dy increments with the opposite sign.
  function automatic recipe_set_t lattice_set(real dx1, real dy1, real dx2, real dy2, int threshold,
                                              int dx_inc = 0, int dy_inc = 0);
    recipe_set_t set;
    for (int k = 0; k < STRIPS; k++) begin
      int sign;
      sign = (k % 2 == 0) ? 1 : -1;
      set.strip[k].component[DX1] = component_word(sign * int'(dx1 * 1024.0), dx_inc);
      set.strip[k].component[DY1] = component_word(int'(dy1 * 1024.0), sign * dy_inc);
      set.strip[k].component[DX2] = component_word(sign * int'(dx2 * 1024.0), -dx_inc);
      set.strip[k].component[DY2] = component_word(int'(dy2 * 1024.0), -sign * dy_inc);
      set.strip[k].threshold      = 8'(threshold);
    end
    return set;
  endfunction

  function automatic recipe_set_t with_threshold(recipe_set_t set, int threshold);
    for (int k = 0; k < STRIPS; k++) set.strip[k].threshold = 8'(threshold);
    return set;
  endfunction

  // reset bookkeeping, in clk cycles; a pin change is sampled at `*_low`
  // and `*_high`
  int core_low [$];
  int core_high [$];
  int axi_low [$];
  int axi_high [$];
  int epoch = 0;
  bit core_pin_low = 1;
  bit axi_pin_low = 1;

  // 0: out of reset, 1: in reset, 2: either
  function automatic int reset_state(const ref int low [$], const ref int high [$], input int at,
                                     input int reach);
    int state;
    state = 0;
    foreach (low[i]) begin
      int released;
      released = (i < high.size()) ? high[i] : NEVER;
      if (at >= low[i] && at < low[i] + reach) state = 2;
      else if (at >= low[i] + reach && at < released) state = 1;
      else if (at >= released && at <= released + reach) state = 2;
    end
    return state;
  endfunction

  function automatic int core_state(int at);
    return reset_state(core_low, core_high, at, RESET_REACH);
  endfunction

  function automatic int axi_state(int at);
    return reset_state(axi_low, axi_high, at, 2 * RESET_REACH);
  endfunction

  // commit tracking
  logic [31:0]  axi_recipe [16];
  logic [31:0]  axi_recipe_before [16];
  int           axi_recipe_changed [16];
  logic [7:0]   axi_threshold;
  logic [7:0]   axi_threshold_before;
  int           axi_threshold_changed;

  int  active_ids [$];        // sets the strips may hold
  bit  inflight = 0;
  int  inflight_from;         // the cycle from which the 16-cycle rule counts
  int  inflight_ids [$];
  bit  inflight_open = 0;     // the copy may still take later writes
  bit  inflight_in_reset = 0; // written while the core domain was in reset
  bit  inflight_may_drop = 0; // an AXI reset came before the copy was sure
  bit  waiting = 0;
  int  ctrl_one_from = NEVER;
  int  ctrl_one_until = NEVER;
  int  ctrl_zero_from = 0;
  bit  ctrl_known = 1;
  int  commits_written = 0;
  int  switch_lines = 0;

  function automatic recipe_set_t axi_set();
    recipe_set_t set;
    for (int k = 0; k < STRIPS; k++) begin
      for (int i = 0; i < 4; i++) set.strip[k].component[i] = axi_recipe[4 * k + i];
      set.strip[k].threshold = axi_threshold;
    end
    return set;
  endfunction

  function automatic void add_id(ref int list [$], input int id);
    foreach (list[i]) if (list[i] == id) return;
    list.push_back(id);
  endfunction

  function automatic void commit_written(int at);
    commits_written++;
    if (!ctrl_known || ctrl_one_from == NEVER || ctrl_zero_from <= at) ctrl_one_from = at + 2;
    ctrl_one_until = NEVER;
    ctrl_zero_from = NEVER;
    if (inflight) begin
      waiting = 1;
      $display("[%0d] commit written while one is in flight: it waits", at);
      return;
    end
    inflight          = 1;
    inflight_from     = at;
    inflight_open     = 1;
    inflight_in_reset = core_state(at) != 0;
    inflight_ids      = {recipe_id(axi_set())};
  endfunction

  // A recipe write may still reach a copy that is not surely made.
  function automatic void recipe_written(int at);
    if (inflight && inflight_open && at - inflight_from < COMMIT_SURE) add_id(inflight_ids, recipe_id(axi_set()));
  endfunction

  // Sets that an accepted line start may use; advances the commit state.
  function automatic void line_recipes(int at, output int ids [$], output bit commit_line);
    int since;
    ids         = active_ids;
    commit_line = 0;
    if (!inflight) return;
    since = at - inflight_from;
    if (since < COMMIT_NEVER && !inflight_in_reset) return;
    if (since < COMMIT_SURE) begin
      // either this line or the next carries it
      foreach (inflight_ids[i]) add_id(ids, inflight_ids[i]);
      active_ids     = inflight_ids;
      inflight_from  = at - COMMIT_SURE;
      inflight_open  = 0;
      ctrl_one_until = at;
      return;
    end
    if (inflight_may_drop) foreach (inflight_ids[i]) add_id(ids, inflight_ids[i]);
    else ids = inflight_ids;
    active_ids        = ids;
    commit_line       = 1;
    inflight          = 0;
    inflight_may_drop = 0;
    switch_lines++;
    ctrl_one_until = at;
    if (waiting) begin
      // the waiting commit is copied once the strips have switched
      waiting           = 0;
      inflight          = 1;
      inflight_from     = at + 1;
      inflight_open     = 1;
      inflight_in_reset = 0;
      inflight_ids      = {recipe_id(axi_set())};
      ctrl_one_until    = NEVER;
    end else begin
      ctrl_zero_from = at + SWITCH_SLACK;
    end
  endfunction

  // 0 or 1, or 2 where either is allowed
  function automatic int ctrl_expectation(int at);
    if (!ctrl_known) return 2;
    if (at >= ctrl_zero_from) return 0;
    if (at >= ctrl_one_from && at <= ctrl_one_until) return 1;
    return 2;
  endfunction

  // sticky status and counters
  bit [3:0] clamp_must = '0;
  bit [3:0] clamp_may = '0;
  bit [3:0] clamp_since_commit = '0;
  bit       status_unknown = 0;
  int       discards = 0;
  int       discards_since_clear = 0;

  // scoreboard
  typedef struct {
    int               epoch;
    int               scan;
    int               line;
    int               candidates;
    logic [3:0][31:0] id;
    logic [3:0][31:0] first;
    logic [3:0][31:0] count;
  } entry_t;

  typedef struct {
    record_t record;
    int      at;
    int      epoch;
  } received_t;

  entry_t    entries [STRIPS][$];
  record_t   expected_store [STRIPS][$];
  received_t received [STRIPS][$];
  int        expected_total = 0;
  int        received_total = 0;

  // tap driver
  pixel_t image [LINE_PIXELS];
  int     last_accepted = -1;
  bit     pending_sof = 0;
  int     lines_sent = 0;
  int     lines_accepted = 0;
  int     lines_inspected = 0;
  int     line_period_min = NEVER;
  bit     abort_line = 0;

  function automatic longint line_key(int line_epoch, int scan, int line);
    return (longint'(line_epoch) << 40) | (longint'(scan) << 24) | longint'(line);
  endfunction

  // An accepted line start: numbers, candidate recipes and records.
  function automatic void line_start(bit sof);
    int at;
    int ids [$];
    bit commit_line;
    bit inspected;
    at = cycle + 1;
    lines_sent++;
    case (core_state(at))
      1: return;
      2: begin
           fail("bench: line start sampled while a core reset may act");
           return;
         end
      default: ;
    endcase
    if (last_accepted >= 0 && at - last_accepted < MIN_LINE_PERIOD) begin
      discards++;
      discards_since_clear++;
      pending_sof |= sof;
      $display("[%0d] line start %0d cycles after the last accepted one: discarded%s", at,
               at - last_accepted, sof ? ", its scan start passes on" : "");
      return;
    end
    if (last_accepted >= 0 && at - last_accepted < line_period_min) line_period_min = at - last_accepted;
    last_accepted = at;
    sof |= pending_sof;
    pending_sof = 0;
    line_recipes(at, ids, commit_line);
    model.advance(image, sof);
    lines_accepted++;
    inspected = model.strip[0].lines_in_scan >= ROWS;
    if (inspected) lines_inspected++;
    if (commit_line) clamp_since_commit = '0;
    for (int k = 0; k < STRIPS; k++) begin
      entry_t entry;
      bit     all_clamp, any_clamp;
      entry.epoch      = epoch;
      entry.scan       = model.scan;
      entry.line       = model.center_line();
      entry.candidates = ids.size();
      all_clamp        = 1;
      any_clamp        = 0;
      for (int c = 0; c < ids.size(); c++) begin
        record_t list [$];
        model.strip_records(k, recipe_table[ids[c]].strip[k], list);
        entry.id[c]    = ids[c];
        entry.first[c] = expected_store[k].size();
        entry.count[c] = list.size();
        foreach (list[i]) expected_store[k].push_back(list[i]);
        if (c == 0) expected_total += list.size();
        if (model.strip[k].clamp_first >= 0) any_clamp = 1;
        if ((model.strip[k].edge_lead ? model.strip[k].clamp_first_inner : model.strip[k].clamp_first) < 0)
          all_clamp = 0;
      end
      if (all_clamp) clamp_must[k] = 1;
      if (any_clamp) begin
        clamp_may[k]          = 1;
        clamp_since_commit[k] = 1;
      end
      entries[k].push_back(entry);
    end
    if (lines_accepted % 4 == 1 || sof || ids.size() > 1 || commit_line) begin
      string notes;
      notes = "";
      if (sof) notes = {notes, ", scan start"};
      if (commit_line) notes = {notes, ", commit"};
      if (ids.size() > 1) notes = {notes, $sformatf(", %0d recipes possible", ids.size())};
      if (!inspected) notes = {notes, ", not inspected"};
      $display("[%0d] line %0d of scan %0d accepted%s, %0d records expected so far",
               at, model.line_number, model.scan, notes, expected_total);
    end
  endfunction

  task automatic tap_cycle();
    @(negedge clk);
    tap_valid = 1'b0;
    tap_sol   = 1'b0;
    tap_sof   = 1'b0;
    tap_data  = {random.next(), random.next()};
  endtask

  // One line at the pins: 500 pairs of every tap in tap order, then blanking
  // until `period` cycles after its start. abort_line ends it early.
  task automatic send_line(bit sof = 0, int period = MIN_LINE_PERIOD);
    int start;
    for (int i = 0; i < OWN_PAIRS; i++) begin
      tap_cycle();
      if (i == 0) start = cycle;
      if (abort_line) begin
        abort_line = 0;
        return;
      end
      tap_valid = 1'b1;
      for (int k = 0; k < STRIPS; k++)
        tap_data[16 * k +: 16] = {image[own_column(k, 2 * i + 1)], image[own_column(k, 2 * i)]};
      if (i == 0) begin
        tap_sol = 1'b1;
        tap_sof = sof;
        line_start(sof);
      end
    end
    while (cycle < start + period - 1) tap_cycle();
  endtask

  // Send a line whose start is sampled in cycle `at`.
  task automatic send_line_at(int at, bit sof = 0);
    if (cycle > at - 2) fail($sformatf("bench: line start for cycle %0d is late", at));
    while (cycle < at - 2) tap_cycle();
    send_line(sof, 0);
  endtask

  // Start cycles of `count` lines from `first`, each `period` apart.
  function automatic void schedule_lines(ref int line_at [$], input int first, input int count,
                                         input int period = MIN_LINE_PERIOD);
    line_at = {};
    for (int n = 0; n < count; n++) line_at.push_back(first + n * period);
  endfunction

  task automatic wait_until(int at);
    while (cycle < at) @(negedge clk);
  endtask

  task automatic idle_taps(int cycles);
    repeat (cycles) tap_cycle();
  endtask

  // record sink
  int  ready_percent = 100;

  always @(negedge clk) rec_tready = ready_percent >= 100 ? 1'b1 : random.chance(ready_percent);

  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  int          last_record_at = 0;
  bit          check_all_outputs = 0;

  always @(posedge clk) begin : sink
    int at;
    at = cycle - 1;
    // nothing is judged before the first reset has acted
    if (core_low.size() > 0 && at > core_low[0] + RESET_REACH) begin
      if ($isunknown({rec_tvalid, rec_tlast})) fail("rec_tvalid or rec_tlast unknown");
      if (rec_tvalid === 1'b1 && $isunknown(rec_tdata)) fail("rec_tdata unknown with rec_tvalid");
      if (check_all_outputs) begin
        if ($isunknown(rec_tdata)) fail("rec_tdata unknown after reset");
        if ($isunknown(s_axi_rdata)) fail("s_axi_rdata unknown after reset");
        if ($isunknown({s_axi_rresp, s_axi_bresp})) fail("s_axi_rresp or s_axi_bresp unknown after reset");
      end
      if (core_state(at) == 1 && rec_tvalid !== 1'b0) fail("rec_tvalid high in reset");
      if (held_valid && core_state(at) == 0 && core_state(at - 1) == 0) begin
        if (rec_tvalid !== 1'b1) fail("rec_tvalid fell before its transfer");
        else if (rec_tdata !== held_data) fail("rec_tdata changed before its transfer");
      end
      held_valid = rec_tvalid === 1'b1 && rec_tready !== 1'b1;
      held_data  = rec_tdata;
      if (rec_tvalid === 1'b1 && rec_tlast !== 1'b1) fail("rec_tlast low with a record");
      if (rec_tvalid === 1'b1 && rec_tready === 1'b1 && core_state(at) != 1) begin
        received_t item;
        record_t   record;
        int        record_epoch;
        record       = record_t'(rec_tdata);
        record_epoch = 0;
        foreach (core_low[i]) if (core_low[i] + RESET_REACH <= at) record_epoch++;
        item = '{record: record, at: at, epoch: record_epoch};
        received[record.strip].push_back(item);
        received_total++;
        last_record_at = at;
        if (received_total % 500 == 0) $display("[%0d] %0d records received", at, received_total);
      end
    end
  end

  // AXI4-Lite master
  int  bready_percent = 100;
  int  rready_percent = 100;
  int  skew_percent = 0;

  task automatic axi_edge();
    do @(negedge clk); while (cycle % 2 != 0);
  endtask

  // One write; returns the response, and the cycle of the data handshake
  // (-1 when an AXI reset ended it).
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int handshake);
    int aw_delay, w_delay, waited;
    bit done;
    handshake = -1;
    response  = 2'bxx;
    aw_delay  = 0;
    w_delay   = 0;
    if (random.chance(skew_percent)) begin
      if (random.chance(50)) aw_delay = random.range(1, 3);
      else w_delay = random.range(1, 3);
    end
    axi_edge();
    if (axi_pin_low) return;
    waited = 0;
    done   = 0;
    while (!done) begin
      if (waited == aw_delay) begin
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
      end
      if (waited == w_delay) begin
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        s_axi_wvalid = 1'b1;
      end
      @(posedge axi_clk);
      done = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1;
      if (done) handshake = cycle;
      axi_edge();
      if (axi_pin_low) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_awaddr  = 12'(random.next());
    s_axi_wdata   = random.next();
    s_axi_wstrb   = 4'(random.next());
    write_effect(address, data, strobe, handshake);
    done = 0;
    while (!done) begin
      s_axi_bready = random.chance(bready_percent);
      @(posedge axi_clk);
      done = s_axi_bvalid === 1'b1 && s_axi_bready;
      if (done) response = s_axi_bresp;
      axi_edge();
      if (axi_pin_low) return;
    end
    s_axi_bready = random.chance(bready_percent);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int handshake);
    bit done;
    handshake = -1;
    response  = 2'bxx;
    data      = 'x;
    axi_edge();
    if (axi_pin_low) return;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    done = 0;
    while (!done) begin
      @(posedge axi_clk);
      done = s_axi_arready === 1'b1;
      if (done) handshake = cycle;
      axi_edge();
      if (axi_pin_low) begin
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'(random.next());
    done = 0;
    while (!done) begin
      s_axi_rready = random.chance(rready_percent);
      @(posedge axi_clk);
      done = s_axi_rvalid === 1'b1 && s_axi_rready;
      if (done) begin
        data     = s_axi_rdata;
        response = s_axi_rresp;
      end
      axi_edge();
      if (axi_pin_low) return;
    end
    s_axi_rready = random.chance(rready_percent);
  endtask

  function automatic bit mapped(logic [11:0] address);
    int word;
    word = address[11:2];
    return word <= 5 || (word >= 12'h100 / 4 && word < 12'h140 / 4);
  endfunction

  // The register model's view of a write at its data handshake.
  function automatic void write_effect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int at);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= RECIPE && word < RECIPE + 12'h40) begin
      int index;
      index = (word - RECIPE) / 4;
      axi_recipe_before[index]  = axi_recipe[index];
      axi_recipe_changed[index] = at;
      for (int b = 0; b < 4; b++) if (strobe[b]) axi_recipe[index][8 * b +: 8] = data[8 * b +: 8];
      recipe_written(at);
    end else if (word == THRESHOLD) begin
      axi_threshold_before  = axi_threshold;
      axi_threshold_changed = at;
      if (strobe[0]) axi_threshold = data[7:0];
      recipe_written(at);
    end else if (word == CTRL) begin
      if (strobe[0] && data[0]) commit_written(at);
    end else if (word == STATUS) begin
      if (strobe[0]) begin
        for (int k = 0; k < STRIPS; k++) if (data[k]) begin
          clamp_must[k] = 0;
          clamp_may[k]  = clamp_since_commit[k];
        end
        if (data[4]) discards_since_clear = 0;
      end
    end else if (word == DISCARDS) begin
      discards = 0;
    end
  endfunction

  function automatic logic [31:0] recipe_value(int index, int at);
    return axi_recipe_changed[index] >= at ? axi_recipe_before[index] : axi_recipe[index];
  endfunction

  // Check a read against the register model. Counters and status are checked
  // exactly only where the caller gives a value (quiet times).
  function automatic void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] response,
                                     int at, bit exact_counters = 0);
    logic [11:0] word;
    string       name;
    word = {address[11:2], 2'b00};
    name = $sformatf("read of 0x%03h", address);
    if (at < 0) return;
    if (!mapped(address)) begin
      if (response !== SLVERR) fail($sformatf("%s: response %0d, expected SLVERR", name, response));
      if (data !== 32'd0) fail($sformatf("%s: data 0x%08h from an unmapped address", name, data));
      return;
    end
    if (response !== OKAY) fail($sformatf("%s: response %0d, expected OKAY", name, response));
    if ($isunknown(data)) begin
      fail($sformatf("%s: unknown data", name));
      return;
    end
    if (word >= RECIPE && word < RECIPE + 12'h40) begin
      logic [31:0] expected;
      expected = recipe_value((word - RECIPE) / 4, at);
      if (data !== expected) fail($sformatf("%s: 0x%08h, expected 0x%08h", name, data, expected));
    end else if (word == THRESHOLD) begin
      logic [7:0] expected;
      expected = axi_threshold_changed >= at ? axi_threshold_before : axi_threshold;
      if (data !== {24'd0, expected}) fail($sformatf("%s: 0x%08h, expected 0x%08h", name, data, expected));
    end else if (word == CTRL) begin
      int expected;
      expected = ctrl_expectation(at);
      if (data[31:1] !== 0) fail($sformatf("%s: 0x%08h has bits beyond COMMIT", name, data));
      if (expected != 2 && data[0] !== expected[0])
        fail($sformatf("%s: COMMIT %0d, expected %0d", name, data[0], expected));
    end else if (word == STATUS) begin
      if (data[31:7] !== 0) fail($sformatf("%s: 0x%08h has bits beyond OVERRUN", name, data));
      if (data[6] !== 1'b0) fail($sformatf("%s: OVERRUN set, but no line start reaches a strip early", name));
      if (exact_counters && !status_unknown) begin
        if ((data[3:0] & ~clamp_may) != 0 || (data[3:0] & clamp_must) != clamp_must)
          fail($sformatf("%s: CLAMP %b, expected %b (or %b where either)", name, data[3:0], clamp_must,
                         clamp_may));
        if (data[4] !== (discards_since_clear > 0))
          fail($sformatf("%s: DISCARD %b, expected %b", name, data[4], discards_since_clear > 0));
      end
    end else if (word == DISCARDS) begin
      if (data[31:16] !== 0) fail($sformatf("%s: 0x%08h beyond 16 bits", name, data));
      if (exact_counters && data !== discards) fail($sformatf("%s: %0d, expected %0d", name, data, discards));
    end else if (word == QUEUE) begin
      if (data > QUEUE_DEPTH) fail($sformatf("%s: %0d records in a queue of %0d", name, data, QUEUE_DEPTH));
      if (exact_counters && data !== 0) fail($sformatf("%s: %0d records left in the queue", name, data));
    end
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    int         handshake;
    axi_write(address, data, strobe, response, handshake);
    if (handshake < 0) return;
    if (response !== (mapped(address) ? OKAY : SLVERR))
      fail($sformatf("write of 0x%03h: response %0d, expected %0d", address, response,
                     mapped(address) ? OKAY : SLVERR));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit exact = 0);
    logic [1:0] response;
    int         handshake;
    axi_read(address, data, response, handshake);
    check_read(address, data, response, handshake, exact);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0]  response;
    int          handshake;
    axi_read(address, data, response, handshake);
    if (response !== OKAY) fail($sformatf("%s: response %0d", what, response));
    if (data !== expected) fail($sformatf("%s: 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  task automatic write_set(recipe_set_t set);
    for (int k = 0; k < STRIPS; k++)
      for (int i = 0; i < 4; i++) write_register(RECIPE + 12'(16 * k + 4 * i), set.strip[k].component[i]);
    write_register(THRESHOLD, {24'(random.next()), set.strip[0].threshold});
  endtask

  task automatic commit();
    write_register(CTRL, 32'h1 | (random.next() & 32'hFFFF_FF00));
  endtask

  // Every counter and status bit at a quiet time.
  task automatic check_quiet();
    logic [31:0] data;
    foreach (axi_recipe[i]) read_register(RECIPE + 12'(4 * i), data);
    read_register(THRESHOLD, data);
    read_register(CTRL, data, 1);
    read_register(STATUS, data, 1);
    read_register(DISCARDS, data, 1);
    read_register(QUEUE, data, 1);
  endtask

  // AXI protocol, exactly as the interface gives it
  logic previous_awvalid, previous_wvalid, previous_awready, previous_bvalid, previous_bready;
  logic previous_arvalid, previous_arready, previous_rvalid, previous_rready;

  always @(posedge axi_clk) begin : axi_protocol
    int at;
    at = cycle;      // outputs seen here were made at the edge two cycles before
    if (axi_low.size() > 0 && at > axi_low[0] + 2 * RESET_REACH + 2 && axi_state(at - 2) != 2) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI ready or valid output is unknown");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("s_axi_bresp unknown with s_axi_bvalid");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        fail("s_axi_rdata or s_axi_rresp unknown with s_axi_rvalid");
    end
    if (axi_state(at - 2) == 1 && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0)
      fail("an AXI ready or valid is high in reset");
    if (axi_low.size() > 0 && axi_state(at - 2) == 0 && at > axi_low[0] + 2 * RESET_REACH + 2) begin
      bit aw_either, ar_either;
      bit expected_awready, expected_bvalid, expected_arready, expected_rvalid;
      // a response taken in that cycle may or may not count as waiting
      aw_either        = previous_bvalid && previous_bready;
      ar_either        = previous_rvalid && previous_rready;
      expected_awready = !previous_awready && previous_awvalid && previous_wvalid && !previous_bvalid;
      expected_bvalid  = (previous_awready && previous_awvalid && previous_wvalid) ||
                         (previous_bvalid && !previous_bready);
      expected_arready = !previous_arready && previous_arvalid && !previous_rvalid;
      expected_rvalid  = (previous_arready && previous_arvalid) || (previous_rvalid && !previous_rready);
      if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
      if (s_axi_awready !== expected_awready &&
          !(aw_either && !previous_awready && previous_awvalid && previous_wvalid))
        fail($sformatf("s_axi_awready %b, expected %b", s_axi_awready, expected_awready));
      if (s_axi_bvalid !== expected_bvalid) fail($sformatf("s_axi_bvalid %b, expected %b", s_axi_bvalid, expected_bvalid));
      if (s_axi_arready !== expected_arready && !(ar_either && !previous_arready && previous_arvalid))
        fail($sformatf("s_axi_arready %b, expected %b", s_axi_arready, expected_arready));
      if (s_axi_rvalid !== expected_rvalid) fail($sformatf("s_axi_rvalid %b, expected %b", s_axi_rvalid, expected_rvalid));
    end
    previous_awvalid = s_axi_awvalid;
    previous_wvalid  = s_axi_wvalid;
    previous_awready = s_axi_awready;
    previous_bvalid  = s_axi_bvalid;
    previous_bready  = s_axi_bready;
    previous_arvalid = s_axi_arvalid;
    previous_arready = s_axi_arready;
    previous_rvalid  = s_axi_rvalid;
    previous_rready  = s_axi_rready;
  end

  // resets
  task automatic core_reset_low();
    @(negedge clk);
    rst_n        = 1'b0;
    core_pin_low = 1;
    core_low.push_back(cycle + 1);
    epoch++;
    model.reset();
    last_accepted      = -1;
    pending_sof        = 0;
    active_ids         = {recipe_id(reset_set())};
    discards           = 0;
    status_unknown     = 1;
    clamp_since_commit = '0;
    if (inflight && !inflight_in_reset) fail("bench: a core reset while a commit is in flight is not modelled");
    $display("[%0d] rst_n low", cycle + 1);
  endtask

  task automatic core_reset_high();
    @(negedge clk);
    rst_n        = 1'b1;
    core_pin_low = 0;
    core_high.push_back(cycle + 1);
    if (inflight && inflight_in_reset) inflight_from = cycle + 1 + RESET_REACH;
    $display("[%0d] rst_n high", cycle + 1);
  endtask

  task automatic axi_reset_low();
    @(negedge clk);
    axi_rst_n   = 1'b0;
    axi_pin_low = 1;
    axi_low.push_back(cycle + (cycle % 2 == 0 ? 2 : 1));
    for (int i = 0; i < 16; i++) begin
      axi_recipe_before[i]  = axi_recipe[i];
      axi_recipe[i]         = '0;
      axi_recipe_changed[i] = NEVER - 1;
    end
    axi_threshold_before  = axi_threshold;
    axi_threshold         = 8'hFF;
    axi_threshold_changed = NEVER - 1;
    waiting               = 0;
    // a copy not surely made by then may be dropped
    if (inflight && axi_low[$] - inflight_from < COMMIT_SURE) inflight_may_drop = 1;
    ctrl_known            = 0;
    $display("[%0d] axi_rst_n low", cycle);
  endtask

  task automatic axi_reset_high();
    @(negedge clk);
    axi_rst_n   = 1'b1;
    axi_pin_low = 0;
    axi_high.push_back(cycle + (cycle % 2 == 0 ? 2 : 1));
    for (int i = 0; i < 16; i++) axi_recipe_changed[i] = 0;
    axi_threshold_changed = 0;
    $display("[%0d] axi_rst_n high", cycle);
  endtask

  // Wait until the AXI domain has surely left reset, to the cycle.
  // Return one cycle ahead, so that the next transfer starts in the first
  // cycle after the reset ends.
  task automatic after_axi_reset();
    while (cycle < axi_high[$] + 2 * RESET_REACH - 1) @(negedge clk);
    ctrl_known     = 1;
    ctrl_one_from  = NEVER;
    ctrl_zero_from = inflight || waiting ? NEVER : 0;
  endtask

  task automatic start_run();
    model         = new();
    recipe_table  = {};
    active_ids    = {recipe_id(reset_set())};
    foreach (axi_recipe[i]) begin
      axi_recipe[i]         = '0;
      axi_recipe_before[i]  = '0;
      axi_recipe_changed[i] = 0;
    end
    axi_threshold        = 8'hFF;
    axi_threshold_before = 8'hFF;
    // both pins low from time zero, each for more than four of its cycles
    repeat (10) @(negedge clk);
    core_low.push_back(1);
    axi_low.push_back(2);
    epoch = 1;
    core_reset_high();
    axi_reset_high();
    after_axi_reset();
    status_unknown = 0;
    idle_taps(8);
  endtask

  // Wait for the queue to empty: no record for a while with the sink ready.
  task automatic drain();
    int saved;
    saved = ready_percent;
    ready_percent = 100;
    idle_taps(40);
    while (cycle - last_record_at < 200) idle_taps(8);
    ready_percent = saved;
  endtask

  // record check

  function automatic bit same_records(int k, int first, int count, const ref received_t list [$],
                                      input int from, input int taken, input bit prefix);
    if (prefix ? taken > count : taken != count) return 0;
    for (int i = 0; i < taken; i++) if (list[from + i].record !== expected_store[k][first + i]) return 0;
    return 1;
  endfunction

  // Records of every strip against the expected lines: EXACT per line with a
  // recipe that all strips agree on, SUBSET where drops may happen, PREFIX
  // where the stream was stalled. An epoch cut by a core reset needs only a
  // prefix.
  function automatic int check_records(int mode);
    int lines_bad [longint];
    int agree [longint];
    int choices [longint];
    int ok_lines;
    int told_apart;
    for (int k = 0; k < STRIPS; k++) begin
      for (int e = 0; e <= epoch; e++) begin
        received_t got [$];
        int        entry_index [$];
        bit        cut;
        cut = e < epoch || mode == PREFIX;
        foreach (received[k][i]) if (received[k][i].epoch == e) got.push_back(received[k][i]);
        foreach (entries[k][i]) if (entries[k][i].epoch == e) entry_index.push_back(i);
        if (mode == SUBSET || mode == PREFIX) begin
          // one recipe a line here; walk the expected records in order
          int position;
          position = 0;
          foreach (entry_index[n]) begin
            entry_t entry;
            entry = entries[k][entry_index[n]];
            if (entry.candidates != 1) fail("bench: several recipes in a run that checks drops");
            for (int i = 0; i < entry.count[0]; i++) begin
              record_t expected;
              expected = expected_store[k][entry.first[0] + i];
              if (position < got.size() && got[position].record === expected) position++;
              else if (mode == PREFIX && position < got.size()) begin
                fail($sformatf("strip %0d record %0d: %s, expected %s (stored records must be the first ones)",
                               k, position, record_text(got[position].record), record_text(expected)));
                return 0;
              end
            end
          end
          if (position < got.size()) begin
            fail($sformatf("strip %0d: record %s at cycle %0d is not among the expected ones, in order",
                           k, record_text(got[position].record), got[position].at));
            return 0;
          end
          continue;
        end
        begin
          int  from;
          bit  partial;
          from    = 0;
          partial = 0;
          foreach (entry_index[n]) begin
            entry_t entry;
            longint key;
            int     taken, matched;
            bit     any_expected;
            entry = entries[k][entry_index[n]];
            key   = line_key(e, entry.scan, entry.line);
            taken = 0;
            while (from + taken < got.size() && got[from + taken].record.scan == entry.scan[7:0] &&
                   got[from + taken].record.line == entry.line[23:0])
              taken++;
            matched      = 0;
            any_expected = 0;
            for (int c = 0; c < entry.candidates; c++) begin
              if (entry.count[c] > 0) any_expected = 1;
              if (same_records(k, entry.first[c], entry.count[c], got, from, taken, cut && !partial))
                matched |= 1 << c;
            end
            if (partial) matched = taken == 0 ? (1 << entry.candidates) - 1 : 0;
            if (cut && !partial && matched != 0 && taken < entry.count[0] && any_expected) partial = 1;
            if (!agree.exists(key)) agree[key] = (1 << entry.candidates) - 1;
            if (entry.candidates > 1) choices[key] = entry.candidates;
            agree[key] &= matched;
            if (matched == 0) begin
              lines_bad[key] = 1;
              fail($sformatf("strip %0d scan %0d line %0d: %0d records, expected %0d", k, entry.scan,
                             entry.line, taken, entry.count[0]));
              for (int i = 0; i < taken || i < entry.count[0]; i++) begin
                if (i >= 4) break;
                $display("    got      %s", i < taken ? record_text(got[from + i].record) : "none");
                $display("    expected %s", i < entry.count[0] ? record_text(expected_store[k][entry.first[0] + i]) : "none");
              end
            end
            from += taken;
          end
          if (from < got.size()) begin
            fail($sformatf("strip %0d: %0d records left over, the first %s at cycle %0d", k, got.size() - from,
                           record_text(got[from].record), got[from].at));
            lines_bad[line_key(e, got[from].record.scan, got[from].record.line)] = 1;
          end
        end
      end
    end
    foreach (agree[key]) if (agree[key] == 0 && !lines_bad.exists(key)) begin
      fail($sformatf("scan %0d line %0d: the strips match no single recipe", (key >> 24) & 255, key & 24'hFFFFFF));
      lines_bad[key] = 1;
    end
    // lines that could take either recipe, and which their records showed
    told_apart = 0;
    foreach (choices[key]) begin
      if (agree[key] != (1 << choices[key]) - 1) told_apart++;
      $display("scan %0d line %0d: %0d recipes possible, records match %b", (key >> 24) & 255,
               key & 24'hFFFFFF, choices[key], agree[key]);
    end
    if (choices.num() > 0)
      $display("%0d lines could take more than one recipe, %0d of them told apart by their records",
               choices.num(), told_apart);
    ok_lines = lines_accepted - lines_bad.num();
    return ok_lines;
  endfunction

  function automatic void clear_scoreboard();
    for (int k = 0; k < STRIPS; k++) begin
      entries[k]        = {};
      expected_store[k] = {};
      received[k]       = {};
    end
    expected_total = 0;
    received_total = 0;
  endfunction

  // images

  function automatic void lattice_image(c2c_image pattern, int line, int defects, bit boundaries = 0);
    for (int column = 0; column < LINE_PIXELS; column++) image[column] = pattern.value(real'(column), real'(line));
    for (int d = 0; d < defects; d++) begin
      int first, length, step;
      first  = random.range(0, LINE_PIXELS - 6);
      length = random.range(1, 5);
      // some defects on strip boundaries and at strip ends
      if (boundaries && d < 6) first = 1000 * random.range(1, 3) - random.range(0, 6);
      step = random.chance(50) ? random.range(40, 90) : -random.range(40, 90);
      for (int column = first; column < first + length; column++) begin
        int value;
        value         = int'(image[column]) + step;
        image[column] = pixel_t'(value < 0 ? 0 : value > 255 ? 255 : value);
      end
    end
  endfunction

  // Defects of a small step in every strip, seen at one threshold and not at
  // a higher one.
  function automatic void graded_defects(int per_strip, int low, int high);
    for (int k = 0; k < STRIPS; k++)
      for (int d = 0; d < per_strip; d++) begin
        int column, value;
        column        = own_column(k, random.range(20, OWN_PIXELS - 20));
        value         = int'(image[column]) + (random.chance(50) ? 1 : -1) * random.range(low, high);
        image[column] = pixel_t'(value < 0 ? 0 : value > 255 ? 255 : value);
      end
  endfunction

  function automatic void noise_image(int low, int high);
    for (int column = 0; column < LINE_PIXELS; column++) image[column] = pixel_t'(random.range(low, high));
  endfunction

  // tests

  real pixels_per_cycle = 0.0;
  real line_rate_khz = 0.0;

  task automatic finish_records(int mode = EXACT);
    int ok_lines;
    drain();
    ok_lines = check_records(mode);
    if (mode == EXACT) begin
      $display("%0d of %0d lines with every record right, %0d records expected, %0d received",
               ok_lines, lines_accepted, expected_total, received_total);
      if (lines_accepted > 0) pixels_per_cycle = 8.0 * ok_lines / lines_accepted;
      if (ok_lines == lines_accepted && line_period_min != NEVER) line_rate_khz = 150000.0 / line_period_min;
    end
  endtask

  task automatic test_workload();
    c2c_image    pattern;
    recipe_set_t first, second;
    logic [31:0] data;
    pattern = new(seed + 10, 7.25, 1.0, -2.5, 3.0, 60.0, 2);
    first   = lattice_set(7.25, 1.0, -2.5, 3.0, 24, 30, -2);
    second  = lattice_set(7.25, 1.0, -2.5, 3.0, 20, -20, 3);
    start_run();
    ready_percent = 80;
    write_set(first);
    commit();
    fork
      begin
        for (int n = 0; n < 30; n++) begin
          lattice_image(pattern, n, 12, 1);
          send_line(n == 0 || n == 16);
        end
      end
      begin
        // the second scan's recipe, committed ahead of its first line
        while (lines_sent < 12) @(negedge clk);
        write_set(second);
        commit();
        repeat (40) begin
          read_register(QUEUE, data);
          read_register(STATUS, data);
          repeat (random.range(20, 200)) @(negedge clk);
        end
      end
    join
    finish_records();
    check_quiet();
    expect_register(DROPS, 0, "DROPS after the workload");
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    $display("FIGURE line_rate_khz %0.2f", line_rate_khz);
  endtask

  task automatic test_scans();
    c2c_image    pattern;
    recipe_set_t recipe;
    pattern = new(seed + 20, 6.5, 1.5, 3.25, -2.0, 55.0, 2);
    recipe  = lattice_set(6.5, 1.5, 3.25, -2.0, 20, 10, 1);
    start_run();
    check_all_outputs = 1;
    write_set(recipe);
    commit();
    // scans of 10, 9 and 3 lines back to back, a core reset in the third
    for (int n = 0; n < 21; n++) begin
      lattice_image(pattern, n, 10, 1);
      send_line(n == 0 || n == 10 || n == 19);
    end
    lattice_image(pattern, 21, 10, 1);
    fork
      send_line(0);
      begin
        repeat (250) @(negedge clk);
        core_reset_low();
        // the commit waits in the AXI domain through the reset and is then carried
        commit();
        repeat (20) @(negedge clk);
        core_reset_high();
        abort_line = 1;
      end
    join
    // a line start in the first cycle after the reset ends
    while (cycle < core_high[$] + RESET_REACH - 1) @(negedge clk);
    for (int n = 0; n < 19; n++) begin
      lattice_image(pattern, 100 + n, 10, 1);
      send_line(n == 10);
    end
    finish_records();
    check_quiet();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    int          read_at, write_at;
    logic [11:0] addresses [$];
    start_run();
    skew_percent   = 50;
    bready_percent = 60;
    rready_percent = 60;
    // reset values
    check_quiet();
    expect_register(DROPS, 0, "DROPS after reset");
    // strobes in the recipe and threshold registers
    for (int i = 0; i < 16; i++) begin
      write_register(RECIPE + 12'(4 * i), random.next(), 4'(random.range(0, 15)));
      write_register(RECIPE + 12'(4 * i) + 12'(random.range(0, 3)), random.next(), 4'(random.range(0, 15)));
    end
    write_register(THRESHOLD, 32'hFFFF_FF3C, 4'b1110);
    write_register(THRESHOLD, 32'h1234_5642, 4'b0001);
    check_quiet();
    // unmapped addresses: SLVERR, reads of 0, writes without effect
    addresses = '{12'h018, 12'h01C, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h7FC, 12'hFFC, 12'h0F0, 12'h150};
    foreach (addresses[i]) begin
      write_register(addresses[i], 32'hFFFF_FFFF);
      read_register(addresses[i] | 12'(random.range(0, 3)), data);
    end
    check_quiet();
    // CTRL and STATUS act only on byte 0 with its strobe; QUEUE is read-only
    write_register(CTRL, 32'h0000_0100, 4'b1111);
    write_register(CTRL, 32'h0000_0001, 4'b1110);
    write_register(STATUS, 32'hFFFF_FFFF, 4'b0001);
    write_register(QUEUE, 32'hFFFF_FFFF);
    write_register(DISCARDS, 32'hFFFF_FFFF, 4'b0000);
    write_register(DROPS, 32'hFFFF_FFFF, 4'b0000);
    check_quiet();
    expect_register(DROPS, 0, "DROPS after a clearing write");
    // a read and a write of one register accepted in the same cycle
    for (int n = 0; n < 12; n++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = n < 10 ? RECIPE + 12'(4 * random.range(0, 15)) : THRESHOLD;
      value   = random.next();
      skew_percent = 0;
      fork
        begin
          logic [1:0] write_response;
          axi_write(address, value, 4'hF, write_response, write_at);
        end
        axi_read(address, data, response, read_at);
      join
      check_read(address, data, response, read_at);
      if (read_at != write_at) fail($sformatf("read accepted in cycle %0d, write in %0d: expected together",
                                              read_at, write_at));
      read_register(address, data);
    end
    // commit bit: reads 1 until the strips switch, then 0
    commit();
    read_register(CTRL, data);
    if (data !== 32'd1) fail($sformatf("CTRL reads 0x%08h right after a commit", data));
    idle_taps(20);
    for (int n = 0; n < 3; n++) begin
      lattice_image_flat(100);
      send_line(n == 0);
    end
    read_register(CTRL, data);
    check_quiet();
  endtask

  // Commits swept over the cycles around a line start, AXI resets and
  // recipe writes swept over the copy.
  task automatic test_commit_sweep();
    c2c_image    pattern;
    recipe_set_t low, high, other, middle;
    int          line_at [$];
    int          line;
    logic [31:0] data;
    pattern = new(seed + 30, 6.75, 1.25, -4.5, 2.5, 50.0, 1);
    low     = lattice_set(6.75, 1.25, -4.5, 2.5, 18, 12, -1);
    high    = with_threshold(low, 34);
    other   = lattice_set(6.75 + 1.0 / 32.0, 1.25, -4.5, 2.5 - 1.0 / 32.0, 26, -8, 2);
    middle  = with_threshold(low, 26);
    start_run();
    write_set(low);
    commit();
    // periods of 520 and 521 in turn, so that the parity of every other line
    // start alternates and the sweep reaches odd and even distances
    schedule_lines(line_at, cycle + 100, 9 + 2 * 16 + 2 * 12 + 2 * 10);
    begin
      int fix;
      fix = (line_at[9] + 5) % 2;
      for (int n = 0; n < line_at.size(); n++) line_at[n] += (n + 1) / 2 + fix;
    end
    fork
      for (int n = 0; n < line_at.size(); n++) begin
        lattice_image(pattern, n, 6);
        graded_defects(4, 22, 30);
        send_line_at(line_at[n], n == 0);
      end
      begin
        logic [1:0] response;
        int         handshake;
        // commit written 4 to 19 cycles before the line start of line 9 + 2p
        line = 9;
        for (int d = 4; d < 20; d++) begin
          int target;
          wait_until(line_at[line - 1] + 20);
          write_register(THRESHOLD, (d % 2 == 0) ? 32'd34 : 32'd18);
          read_register(CTRL, data);
          target = line_at[line] - d;
          if (target % 2 != 0) target--;
          wait_until(target - 5);
          axi_write(CTRL, 32'h1, 4'h1, response, handshake);
          if (handshake != target)
            $display("[%0d] commit handshake in cycle %0d, planned for %0d", cycle, handshake, target);
          $display("[%0d] commit %0d cycles before the start of line %0d", cycle, line_at[line] - handshake, line);
          read_register(CTRL, data);
          line += 2;
        end
        // AXI reset 0 to 11 cycles after the commit's data handshake
        for (int r = 0; r < 12; r++) begin
          wait_until(line_at[line - 1] + 20);
          write_set(middle);
          wait_until(line_at[line] - 60);
          axi_write(CTRL, 32'h1, 4'h1, response, handshake);
          wait_until(handshake + r);
          axi_reset_low();
          repeat (8) @(negedge clk);
          axi_reset_high();
          after_axi_reset();
          $display("[%0d] AXI reset %0d cycles after a commit, before line %0d", cycle, r, line);
          write_set(r % 2 == 0 ? high : other);
          commit();
          line += 2;
        end
        // a threshold write 6 to 24 cycles after the commit's data handshake
        for (int w = 6; w < 26; w += 2) begin
          wait_until(line_at[line - 1] + 20);
          write_set(w % 4 == 0 ? low : other);
          wait_until(line_at[line] - 60);
          axi_write(CTRL, 32'h1, 4'h1, response, handshake);
          wait_until(handshake + w - 5);
          write_register(THRESHOLD, 32'd40);
          $display("[%0d] threshold written %0d cycles after a commit, before line %0d", cycle, w, line);
          wait_until(line_at[line] + 20);
          write_register(THRESHOLD, w % 4 == 0 ? 32'd20 : 32'd26);
          commit();
          line += 2;
        end
      end
    join
    finish_records();
    check_quiet();
  endtask

  // A second commit while the first is in flight waits for it, and commits
  // that wait together merge.
  task automatic test_commit_inflight();
    c2c_image    pattern;
    recipe_set_t first, second, third, fourth;
    int          line_at [$];
    logic [31:0] data;
    pattern = new(seed + 40, 8.25, 0.75, -3.0, 3.25, 55.0, 1);
    first   = lattice_set(8.25, 0.75, -3.0, 3.25, 20, 5, 1);
    second  = lattice_set(8.25, 0.75 + 1.0 / 32.0, -3.0, 3.25, 30, -5, 0);
    third   = lattice_set(8.25 - 1.0 / 32.0, 0.75, -3.0 + 1.0 / 32.0, 3.25, 24, 0, -2);
    fourth  = with_threshold(first, 28);
    start_run();
    write_set(first);
    commit();
    schedule_lines(line_at, cycle + 100, 24);
    fork
      for (int n = 0; n < line_at.size(); n++) begin
        lattice_image(pattern, n, 6);
        graded_defects(3, 20, 32);
        send_line_at(line_at[n], n == 0);
      end
      begin
        // line 10 carries the second recipe; the third, committed twice while
        // the second is in flight, waits and goes to line 11 as one commit
        wait_until(line_at[9] + 20);
        write_set(second);
        commit();
        wait_until(cycle + 30);
        write_set(third);
        commit();
        read_register(CTRL, data);
        write_register(THRESHOLD, 32'd22);
        commit();
        read_register(CTRL, data);
        if (cycle >= line_at[10] - 20) fail("bench: the waiting commits came too late for line 10");
        wait_until(line_at[11] + SWITCH_SLACK + 10);
        read_register(CTRL, data);
        // commits 0 to 14 cycles after a switching line start wait for it
        for (int point = 0; point < 6; point++) begin
          int         switching;
          logic [1:0] response;
          int         handshake;
          switching = 12 + 2 * point;
          wait_until(line_at[switching - 1] + 20);
          write_set(point % 2 == 0 ? fourth : second);
          commit();
          wait_until(cycle + 30);
          write_register(THRESHOLD, point % 2 == 0 ? 32'd21 : 32'd31);
          write_register(RECIPE + 12'h10, third.strip[1].component[DX1]);
          wait_until(line_at[switching] + 3 * point - 5);
          axi_write(CTRL, 32'h1, 4'h1, response, handshake);
          $display("[%0d] commit %0d cycles after the start of line %0d, which switches", cycle,
                   handshake - line_at[switching], switching);
          read_register(CTRL, data);
        end
      end
    join
    finish_records();
    check_quiet();
  endtask

  // Each reset alone and both together in mid-traffic, at their minimum
  // lengths, and an access in the first cycle after each.
  task automatic test_resets();
    c2c_image    pattern;
    recipe_set_t recipe;
    int          line_at [$];
    logic [31:0] data;
    pattern = new(seed + 50, 7.5, 1.75, -2.25, 2.75, 55.0, 1);
    recipe  = lattice_set(7.5, 1.75, -2.25, 2.75, 22, -15, 1);
    start_run();
    write_set(recipe);
    commit();
    idle_taps(100);

    // core reset alone in line 10, four cycles; the rest of the line
    // continues at the pins with no line start and is ignored
    for (int n = 0; n < 10; n++) begin
      lattice_image(pattern, n, 10, 1);
      send_line(n == 0, n == 4 ? 505 : MIN_LINE_PERIOD);
    end
    expect_register(DISCARDS, 1, "DISCARDS before the core reset");
    lattice_image(pattern, 10, 10, 1);
    fork
      send_line(0);
      begin
        repeat (200) @(negedge clk);
        core_reset_low();
        repeat (3) @(negedge clk);
        core_reset_high();
      end
    join
    check_quiet();
    expect_register(DISCARDS, 0, "DISCARDS after the core reset");
    // the strips hold the reset recipe until a commit: line 9 gives nothing
    for (int n = 0; n < 12; n++) begin
      lattice_image(pattern, 20 + n, 10, 1);
      if (n == 9) fork commit(); join_none
      send_line(n == 0);
    end

    // AXI reset alone, four AXI cycles, in mid-line: records go on
    lattice_image(pattern, 40, 10, 1);
    fork
      send_line(0);
      begin
        repeat (150) @(negedge clk);
        axi_reset_low();
        repeat (7) @(negedge clk);
        axi_reset_high();
        after_axi_reset();
        write_register(THRESHOLD, 32'd77);
        read_register(THRESHOLD, data);
        check_quiet();
      end
    join
    for (int n = 0; n < 3; n++) begin
      lattice_image(pattern, 41 + n, 10, 1);
      send_line(0);
    end
    finish_records();

    // both resets together; a commit written while the core is in reset is
    // carried after it
    fork
      begin
        core_reset_low();
        repeat (3) @(negedge clk);
        core_reset_high();
      end
      begin
        axi_reset_low();
        repeat (7) @(negedge clk);
        axi_reset_high();
        after_axi_reset();
        read_register(RECIPE, data);
      end
    join
    check_quiet();
    write_set(recipe);
    core_reset_low();
    commit();
    repeat (10) @(negedge clk);
    core_reset_high();
    idle_taps(30);
    for (int n = 0; n < 10; n++) begin
      lattice_image(pattern, 60 + n, 10, 1);
      send_line(n == 0);
    end
    finish_records();

    // an AXI reset at each cycle of a transfer, then a transfer at once
    for (int offset = 0; offset < 10; offset++) begin
      logic [1:0] response;
      int         handshake;
      fork
        if (offset % 2 == 0) axi_read(RECIPE + 12'h4, data, response, handshake);
        else axi_write(RECIPE + 12'h8, 32'hA5A5_0000 | offset, 4'hF, response, handshake);
        begin
          repeat (offset + 1) @(negedge clk);
          axi_reset_low();
        end
      join
      repeat (8) @(negedge clk);
      axi_reset_high();
      after_axi_reset();
      write_register(RECIPE + 12'h8, 32'h5A5A_0000 | offset);
      read_register(RECIPE + 12'h8, data);
      read_register(RECIPE + 12'h4, data);
    end
    // a core reset at each cycle of a read of a core register
    for (int offset = 0; offset < 6; offset++) begin
      fork
        read_register(offset % 2 == 0 ? DISCARDS : QUEUE, data);
        begin
          repeat (offset + 1) @(negedge clk);
          core_reset_low();
          repeat (3) @(negedge clk);
          core_reset_high();
        end
      join
    end
    idle_taps(20);
    check_quiet();
  endtask

  // Every other pixel a defect: one run ends a cycle in every strip.
  function automatic void alternating_image(int line);
    for (int column = 0; column < LINE_PIXELS; column++)
      image[column] = ((column + line) % 2 != 0) ? 8'd120 : ((column / 2) % 2 == 0) ? 8'd200 : 8'd40;
  endfunction

  // Every eighth pixel a defect, shifted by four on every other line: one run
  // ends every fourth cycle in each strip, which the merge keeps up with.
  function automatic void sparse_image(int line);
    for (int column = 0; column < LINE_PIXELS; column++)
      image[column] = ((column + 4 * line) % 8 == 0) ? 8'd200 : 8'd120;
  endfunction

  task automatic stalled_phase(int first, bit sparse);
    logic [31:0] data;
    int          dropped;
    ready_percent = 0;
    for (int n = first; n < first + 11; n++) begin
      if (sparse) sparse_image(n);
      else alternating_image(n);
      send_line(n == first);
    end
    idle_taps(100);
    expect_register(QUEUE, QUEUE_DEPTH, "QUEUE with the stream stalled");
    dropped = expected_total - STORED_RECORDS;
    expect_register(DROPS, dropped, "DROPS with the stream stalled");
    read_register(STATUS, data);
    if (data[5] !== 1'b1) fail("STATUS.DROP clear after drops");
    ready_percent = 100;
    drain();
    if (received_total != STORED_RECORDS)
      fail($sformatf("%0d records came out of a stalled stream, expected %0d", received_total, STORED_RECORDS));
    void'(check_records(sparse ? PREFIX : SUBSET));
    $display("stalled, %s: %0d records expected, %0d stored, %0d dropped", sparse ? "sparse" : "alternating",
             expected_total, received_total, dropped);
    clear_scoreboard();
    write_register(DROPS, 32'd0, 4'h0);
    write_register(STATUS, 32'h20);
    read_register(STATUS, data);
    if (data[5] !== 1'b0) fail("STATUS.DROP still set after its clearing write");
  endtask

  task automatic test_burst();
    recipe_set_t recipe;
    recipe = lattice_set(2.0, 0.0, 0.0, 1.0, 30);
    start_run();
    write_set(recipe);
    commit();
    idle_taps(100);
    // The stream stalled throughout: the queue and the FIFOs fill and the rest
    // drops. Sparse runs leave each strip the first of its records; with one
    // run ending a cycle in every strip the FIFOs overflow from the start.
    stalled_phase(0, 1);
    stalled_phase(11, 0);
    // the stream flowing: two runs end a cycle against one transfer a cycle
    for (int n = 22; n < 24; n++) begin
      alternating_image(n);
      send_line(0);
    end
    drain();
    void'(check_records(SUBSET));
    expect_register(DROPS, expected_total - received_total, "DROPS with the stream flowing");
    $display("flowing: %0d records expected, %0d received", expected_total, received_total);
    check_quiet();
  endtask

  task automatic test_backpressure();
    c2c_image    pattern;
    recipe_set_t recipe;
    bit          traffic;
    pattern = new(seed + 60, 9.0, 1.0, 2.5, -3.5, 55.0, 2);
    recipe  = lattice_set(9.0, 1.0, 2.5, -3.5, 22, 7, 0);
    start_run();
    skew_percent   = 40;
    bready_percent = 40;
    rready_percent = 40;
    write_set(recipe);
    commit();
    ready_percent = 35;
    traffic = 1;
    fork
      begin
        for (int n = 0; n < 18; n++) begin
          lattice_image(pattern, n, 50, 1);
          send_line(n == 0);
        end
        traffic = 0;
      end
      // recipe writes that are never committed, and reads of every register
      while (traffic) begin
        while (lines_accepted < 2) @(negedge clk);
        write_register(RECIPE + 12'(4 * random.range(0, 15)), random.next(), 4'(random.range(1, 15)));
      end
      while (traffic) begin
        logic [31:0] data;
        logic [11:0] addresses [8];
        addresses = '{CTRL, STATUS, THRESHOLD, DROPS, DISCARDS, QUEUE, 12'h01C, RECIPE};
        read_register(addresses[random.range(0, 7)] + (random.chance(50) ? 12'(4 * random.range(0, 15)) : 12'd0),
                      data);
      end
    join
    finish_records();
    check_quiet();
    expect_register(DROPS, 0, "DROPS under back-pressure");
  endtask

  // Strip 1 holds the mirror image of strip 0 and the negated vectors, at
  // offsets that round on a tie.
  task automatic test_mirror();
    c2c_image    pattern;
    recipe_set_t recipe;
    record_t     west [$], east [$];
    pattern = new(seed + 70, 7.0, 1.0, -2.5, 3.0, 55.0, 2);
    recipe  = lattice_set(7.0 + 1.0 / 64.0, 1.0 + 1.0 / 64.0, -2.5 - 1.0 / 64.0, 3.0 - 1.0 / 64.0, 24);
    for (int i = 0; i < 4; i++)
      recipe.strip[1].component[i] = component_word(-int'($signed(recipe.strip[0].component[i][15:0])),
                                                    -int'($signed(recipe.strip[0].component[i][31:16])));
    start_run();
    write_set(recipe);
    commit();
    idle_taps(100);
    for (int n = 0; n < 14; n++) begin
      lattice_image(pattern, n, 14, 0);
      for (int column = 0; column < 1000; column++) image[1999 - column] = image[column];
      for (int column = 2000; column < 2012; column++) image[column] = 0;
      send_line(n == 0);
    end
    finish_records();
    // strip 1's records mirror strip 0's, away from strip 0's edge columns
    foreach (received[0][i]) if (received[0][i].record.column >= OVERLAP) west.push_back(received[0][i].record);
    foreach (received[1][i]) if (received[1][i].record.column + received[1][i].record.length <= 1999 - OVERLAP)
      east.push_back(received[1][i].record);
    if (west.size() != east.size()) fail($sformatf("mirror: %0d records in strip 0, %0d in strip 1", west.size(),
                                                   east.size()));
    else foreach (west[i]) begin
      if (east[i].column != 1999 - (west[i].column + west[i].length) || east[i].length != west[i].length ||
          east[i].peak != west[i].peak || east[i].line != west[i].line)
        fail($sformatf("mirror: %s against %s", record_text(west[i]), record_text(east[i])));
    end
    $display("mirror: %0d record pairs compared", west.size());
    check_quiet();
    neighbor_sweep();
  endtask

  // Neighbor sweep. Each strip tests one vector, whose dx runs from -12.5 to
  // +12.6 pixels along the line at a dy of exactly one line, while the other
  // vector points 1.5 lines away. Lines are flat and come as A, A, B with a
  // new A a period, so that at center lines of type A the tested neighbor
  // reads a row of the center's own value and the other three do not. With
  // a threshold of 0 any change in the tested neighbor's value gives a hit.
  localparam int SWEEP_START    = -12800;   // 1/1024 pixel
  localparam int SWEEP_STEP     = 26000;    // 2^-20 pixel per pixel
  localparam int SWEEP_FIRST    = 2;        // first period whose two A lines are inspected
  localparam int SWEEP_PERIODS  = 8;        // periods a block, one for each row slot
  localparam int SWEEP_BLOCKS   = 4;
  localparam int SWEEP_COLUMNS  = 26;

  localparam int SWEEP_BINS     = STRIPS * 4 * 2 * SWEEP_COLUMNS * 8 * 2;

  // Tested tap columns by strip, neighbor, pixel of the pair, column, row slot and value polarity
  bit sweep_covered [int];

  // Strips 0 and 1 test v1 and strips 2 and 3 test v2, or the other way round.
  function automatic recipe_set_t sweep_set(bit swapped);
    recipe_set_t set;
    for (int k = 0; k < STRIPS; k++) begin
      bit tests_v2;
      tests_v2 = (k >= 2) ^ swapped;
      set.strip[k].component[tests_v2 ? DX2 : DX1] = component_word(SWEEP_START, SWEEP_STEP);
      set.strip[k].component[tests_v2 ? DY2 : DY1] = component_word(1024, 0);
      set.strip[k].component[tests_v2 ? DX1 : DX2] = component_word(0, 0);
      set.strip[k].component[tests_v2 ? DY1 : DY2] = component_word(1536, 0);
      set.strip[k].threshold = 8'd0;
    end
    return set;
  endfunction

  // Blocks 1 and 3 take the complements of blocks 0 and 2, so that every
  // tap bit is read as 0 and as 1 in every row slot.
  function automatic int sweep_level(int line);
    byte unsigned levels [SWEEP_PERIODS] = '{8'h55, 8'h33, 8'h0F, 8'h69, 8'hA5, 8'hC3, 8'h1E, 8'h96};
    int period, block, level;
    period = line / 3;
    block  = period < SWEEP_FIRST ? 0 : (period - SWEEP_FIRST) / SWEEP_PERIODS;
    level  = levels[(period + SWEEP_PERIODS - SWEEP_FIRST) % SWEEP_PERIODS];
    if (block % 2 == 1) level = 255 - level;
    if (line % 3 == 2) level ^= 8'h80;
    return level;
  endfunction

  // Check that the tested neighbor is the only one at difference 0, and
  // note the tap columns and row slots that carry most of its weight.
  function automatic void sweep_center(int center, recipe_set_t set, bit swapped, int live_number);
    int period, tested_vector, sign;
    period = center / 3;
    sign   = center % 3;
    for (int k = 0; k < STRIPS; k++) begin
      tested_vector = ((k >= 2) ^ swapped) ? 1 : 0;
      for (int j = 0; j < OWN_PIXELS; j++) begin
        int difference [4];
        int limited [4];
        bit clamped;
        int tested, rx, ry, fx, column, slot, polarity;
        if (model.strip[k].edge_lead && j < OVERLAP) continue;
        tested = 2 * tested_vector + sign;
        model.strip[k].neighbor_differences(set.strip[k], j, difference, clamped);
        for (int n = 0; n < 4; n++) if ((difference[n] == 0) != (n == tested)) begin
          fail($sformatf("bench: strip %0d center line %0d own pixel %0d: neighbor differences %0d %0d %0d %0d, only %0d may be 0",
                         k, center, j, difference[0], difference[1], difference[2], difference[3], tested));
          return;
        end
        model.strip[k].pixel_offsets(set.strip[k], j, limited, clamped);
        rx     = sign ? -limited[2 * tested_vector] : limited[2 * tested_vector];
        ry     = sign ? -limited[2 * tested_vector + 1] : limited[2 * tested_vector + 1];
        fx     = rx & 31;
        if (fx == 16) continue;
        column   = (rx >>> 5) + OVERLAP + j % 2 + (fx > 16 ? 1 : 0);
        slot     = (live_number - 4 + (ry >>> 5)) % 8;
        polarity = ((period - SWEEP_FIRST) / SWEEP_PERIODS) % 2;
        sweep_covered[((((k * 4 + tested) * 2 + j % 2) * SWEEP_COLUMNS + column) * 8 + slot) * 2 + polarity] = 1;
      end
    end
  endfunction

  task automatic neighbor_sweep();
    int lines, untested, reachable;
    lines = 3 * (SWEEP_FIRST + SWEEP_BLOCKS * SWEEP_PERIODS) + 4;
    write_set(sweep_set(0));
    commit();
    idle_taps(100);
    $display("[%0d] neighbor sweep: %0d lines, strips 0 and 1 test v1, strips 2 and 3 test v2", cycle, lines);
    for (int n = 0; n < lines; n++) begin
      int center, period;
      bit swapped;
      center  = n - 4;
      period  = center / 3;
      swapped = period >= SWEEP_FIRST + 2 * SWEEP_PERIODS;
      // swap the vectors from the third block on
      if (center + 1 == 3 * (SWEEP_FIRST + 2 * SWEEP_PERIODS)) begin
        $display("[%0d] neighbor sweep: strips 0 and 1 test v2, strips 2 and 3 test v1 from center line %0d",
                 cycle, center + 1);
        fork begin write_set(sweep_set(1)); commit(); end join_none
      end
      lattice_image_flat(sweep_level(n));
      send_line(n == 0);
      if (period >= SWEEP_FIRST && center % 3 != 2) sweep_center(center, sweep_set(swapped), swapped, lines_accepted - 1);
    end
    finish_records();

    // Every tap column of every neighbor, each row slot, both values
    untested  = 0;
    reachable = 0;
    for (int bin = 0; bin < SWEEP_BINS; bin++) begin
      int p, column;
      column = (bin / 16) % SWEEP_COLUMNS;
      p      = (bin / (16 * SWEEP_COLUMNS)) % 2;
      if (column < p || column > SWEEP_COLUMNS - 2 + p) continue;
      reachable++;
      if (!sweep_covered.exists(bin)) begin
        if (untested < 4)
          $display("    untested: strip %0d neighbor %0d pixel %0d tap column %0d slot %0d polarity %0d",
                   bin / (32 * 4 * SWEEP_COLUMNS), (bin / (32 * SWEEP_COLUMNS)) % 4, p, column, (bin / 2) % 8, bin % 2);
        untested++;
      end
    end
    if (untested > 0) fail($sformatf("bench: the neighbor sweep left %0d of %0d tap columns and row slots untested",
                                     untested, reachable));
    $display("neighbor sweep: %0d of %0d tap columns and row slots tested", reachable - untested, reachable);
    check_quiet();
  endtask

  // Early line starts: discarded and counted, their scan start and a pending
  // commit pass to the next accepted line.
  task automatic test_early_line();
    c2c_image    pattern;
    recipe_set_t first, second;
    int          start;
    logic [31:0] data;
    pattern = new(seed + 80, 6.25, 2.0, 4.5, -1.5, 55.0, 2);
    first   = lattice_set(6.25, 2.0, 4.5, -1.5, 20, 3, 1);
    second  = with_threshold(first, 32);
    start_run();
    write_set(first);
    commit();
    idle_taps(100);
    for (int n = 0; n < 10; n++) begin
      lattice_image(pattern, n, 10, 1);
      send_line(n == 0, n == 9 ? 505 : MIN_LINE_PERIOD);
    end
    // discarded with a scan start, 505 after the last; the next one starts the scan
    lattice_image(pattern, 10, 10, 1);
    send_line(1, 505);
    for (int n = 11; n < 21; n++) begin
      lattice_image(pattern, n, 10, 1);
      if (n == 19) fork begin write_set(second); commit(); end join_none
      send_line(0, n == 20 ? 519 : MIN_LINE_PERIOD);
    end
    // 519 after the last: discarded with the commit it would have carried
    lattice_image(pattern, 21, 10, 1);
    send_line(0, 500);
    // back to back at the pins, 500 after a discarded one and 1019 after
    // the last accepted: accepted, then 500 after it: discarded
    lattice_image(pattern, 22, 10, 1);
    send_line(0, 500);
    lattice_image(pattern, 23, 10, 1);
    send_line(0, 520);
    for (int n = 24; n < 30; n++) begin
      lattice_image(pattern, n, 10, 1);
      send_line(0);
    end
    finish_records();
    check_quiet();
    write_register(STATUS, 32'h10, 4'h1);
    write_register(DISCARDS, 32'h0, 4'h2);
    check_quiet();
  endtask

  // Two runs end in the last flag pair of a line; whole-line runs.
  task automatic test_eol_runs();
    c2c_image    pattern;
    recipe_set_t lattice, checkerboard;
    pattern = new(seed + 90, 7.75, 1.25, -3.25, 2.5, 50.0, 1);
    lattice = lattice_set(7.75, 1.25, -3.25, 2.5, 25);
    checkerboard = lattice_set(1.0, 0.0, 0.0, 1.0, 30);
    start_run();
    write_set(lattice);
    commit();
    idle_taps(100);
    for (int n = 0; n < 20; n++) begin
      if (n < 10) begin
        lattice_image(pattern, n, 4, 0);
        for (int k = 0; k < STRIPS; k++) begin
          image[own_column(k, 997)] = 8'd255;
          image[own_column(k, 999)] = 8'd0;
          image[own_column(k, 0)]   = 8'd255;
          if (n % 2 == 0) image[own_column(k, 998)] = 8'd255;
        end
      end else begin
        for (int column = 0; column < LINE_PIXELS; column++) image[column] = ((column + n) % 2 == 0) ? 8'd200 : 8'd40;
      end
      if (n == 9) fork begin write_set(checkerboard); commit(); end join_none
      send_line(n == 0 || n == 10);
    end
    finish_records();
    check_quiet();
  endtask

  function automatic recipe_set_t random_set();
    recipe_set_t set;
    int          threshold;
    case (random.range(0, 5))
      0:       threshold = 0;
      1:       threshold = 255;
      2:       threshold = 254;
      default: threshold = random.range(1, 60);
    endcase
    for (int k = 0; k < STRIPS; k++) begin
      for (int i = 0; i < 4; i++) begin
        int limit, start, increment;
        limit     = (i % 2 == 0) ? 12 * 1024 : 4 * 1024;
        start     = random.chance(15) ? random.range(-32768, 32767) : random.range(-limit, limit);
        increment = random.chance(15) ? random.range(-32768, 32767) : random.range(-400, 400);
        set.strip[k].component[i] = component_word(start, increment);
      end
      set.strip[k].threshold = 8'(threshold);
    end
    return set;
  endfunction

  task automatic test_random();
    c2c_image    pattern;
    bit          traffic;
    logic [31:0] data;
    pattern = new(seed + 100, random.range(40, 110) / 10.0, random.range(5, 30) / 10.0,
                  -random.range(20, 90) / 10.0, random.range(5, 30) / 10.0, 60.0, 3);
    start_run();
    skew_percent   = 30;
    bready_percent = 70;
    rready_percent = 70;
    write_set(random_set());
    commit();
    idle_taps(100);
    traffic = 1;
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          int period;
          case (random.range(0, 3))
            0:       noise_image(random.range(0, 100), random.range(150, 255));
            default: lattice_image(pattern, n, random.range(0, 30), random.chance(50));
          endcase
          ready_percent = random.range(30, 100);
          period = random.chance(6) ? random.range(500, 519) : random.range(520, 560);
          send_line(n == 0 || random.chance(4), period);
        end
        traffic = 0;
      end
      // new recipes just after a line start, so that the next one surely carries them
      while (traffic) begin
        int seen;
        seen = lines_sent;
        while (traffic && lines_sent == seen) @(negedge clk);
        if (traffic && random.chance(35) && !inflight) begin
          write_set(random_set());
          commit();
        end
        if (traffic) read_register(12'(4 * random.range(0, 5)), data);
      end
    join
    drain();
    void'(check_records(SUBSET));
    expect_register(DROPS, expected_total - received_total, "DROPS after random traffic");
    check_quiet();
    write_register(STATUS, 32'h7F, 4'h1);
    check_quiet();
  endtask

  function automatic void lattice_image_flat(int level);
    foreach (image[i]) image[i] = pixel_t'(level);
  endfunction

  // run control

  initial begin : watchdog
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    $display("pienzara_c2c_tb: test %s, seed %0d, clock period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":        test_workload();
      "scans":           test_scans();
      "registers":       test_registers();
      "commit_sweep":    test_commit_sweep();
      "commit_inflight": test_commit_inflight();
      "resets":          test_resets();
      "burst":           test_burst();
      "backpressure":    test_backpressure();
      "mirror":          test_mirror();
      "early_line":      test_early_line();
      "eol_runs":        test_eol_runs();
      "random":          test_random();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d lines sent, %0d accepted, %0d inspected, %0d discarded, %0d records expected, %0d received",
             test_name, lines_sent, lines_accepted, lines_inspected, discards, expected_total, received_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  end

endmodule
