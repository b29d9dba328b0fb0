// Strip testbench
`timescale 1ns/1ps

module c2c_strip_tb;
  import c2c_model_pkg::*;

  localparam int WATCHDOG_CYCLES = 120000;
  localparam int NEVER           = 32'h3fffffff;
  localparam int CLAMP_SLACK     = 2;    // cycles after the flag by which stat_clamp must show
  localparam int CLEAR_SLACK     = 4;    // cycles after a committing line start to clear it
  localparam int OVERRUN_WINDOW  = 12;   // cycles after a refused line start for its pulse
  localparam int FLAG_MISSING    = 24;   // cycles after its newest pair that a flag is given up

  // clock
  real  period_ns = 6.6667;
  logic clk = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk   = 1'b1;
      #(period_ns / 2.0);
      clk   = 1'b0;
    end
  end

  // device under test
  logic        rst_n = 1'b0;
  logic [15:0] tap_data = '0;
  logic        tap_valid = 1'b0;
  logic        tap_sol = 1'b0;
  logic        tap_sof = 1'b0;
  logic        tap_commit = 1'b0;
  logic [15:0] lead_data = '0;
  logic        lead_valid = 1'b0;
  logic        edge_lead = 1'b0;
  logic [15:0] trail_data = '0;
  logic        trail_valid = 1'b0;
  logic        cfg_we = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        flag_valid;
  logic [1:0]  flag_hit;
  logic [15:0] flag_diff;
  logic        flag_eol;
  logic        stat_clamp;
  logic        stat_overrun;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  c2c_strip dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tap_data     (tap_data),
    .tap_valid    (tap_valid),
    .tap_sol      (tap_sol),
    .tap_sof      (tap_sof),
    .tap_commit   (tap_commit),
    .lead_data    (lead_data),
    .lead_valid   (lead_valid),
    .edge_lead    (edge_lead),
    .trail_data   (trail_data),
    .trail_valid  (trail_valid),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .flag_valid   (flag_valid),
    .flag_hit     (flag_hit),
    .flag_diff    (flag_diff),
    .flag_eol     (flag_eol),
    .stat_clamp   (stat_clamp),
    .stat_overrun (stat_overrun),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // bench state
  string          test_name = "workload";
  int unsigned    seed = 1;
  c2c_random      random;
  c2c_strip_model model;
  int             errors = 0;
  bit             reset_seen = 0;
  bit             in_reset = 1;
  int             reset_cycles [$];
  int             epoch = 0;
  int             last_sol = -1;
  int             lines_sent = 0;
  int             lines_accepted = 0;
  int             lines_inspected = 0;
  int             lines_refused = 0;
  int             flags_checked = 0;
  int             hits_seen = 0;
  int             max_latency = -1;
  int             min_latency = NEVER;
  bit             cycle_open = 0;
  int             reset_from = NEVER;
  int             reset_until = NEVER;
  int             idle_checked = 0;     // cycles with flag_valid low whose flag fields were checked

  typedef struct {
    int          epoch;
    int          dependency;   // cycle of the newest pair at the ports
    int          line;
    int          pair;
    logic [1:0]  hit;
    logic [15:0] diff;
    bit          eol;
  } flag_t;
  flag_t expected_flags [$];

  typedef struct {
    int          at;
    int          address;
    logic [31:0] data;
  } cfg_t;
  cfg_t cfg_plan [$];
  cfg_t reset_cfg;              // a cfg_* write for the last cycle of the next reset in send_line
  bit   reset_cfg_set = 0;

  // stat_clamp events: a clear at a committing line start or reset, a set
  // from a line start until must_by
  typedef struct {
    int epoch;
    bit clear;
    bit by_reset;
    int at;
    int must_by;
  } clamp_event_t;
  clamp_event_t clamp_events [$];

  typedef struct {
    int epoch;
    int at;
    bit seen;
  } overrun_t;
  overrun_t overruns [$];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR [cycle %0d] %s", cycle, text);
    if (errors == 20) $display("ERROR further errors are counted only");
  endfunction

  function automatic int epoch_of(int at);
    int count = 0;
    foreach (reset_cycles[i]) if (reset_cycles[i] <= at) count++;
    return count;
  endfunction

  // driver

  // Move to the next cycle. Inputs change at the falling edge, so that they
  // are valid in cycle `cycle` and sampled at the rising edge after it.
  task automatic next_cycle();
    if (cycle_open) begin
      cycle_open = 0;
      return;
    end
    @(negedge clk);
    lead_valid  = 1'b0;
    tap_valid   = 1'b0;
    trail_valid = 1'b0;
    tap_sol     = 1'b0;
    tap_sof     = 1'b0;
    tap_commit  = 1'b0;
    cfg_we      = 1'b0;
    lead_data   = 16'(random.next());
    tap_data    = 16'(random.next());
    trail_data  = 16'(random.next());
    cfg_addr    = 4'(random.next());
    cfg_wdata   = random.next();
    if (cycle == reset_from) begin
      rst_n    = 1'b0;
      in_reset = 1;
      enter_reset();
    end
    if (cycle == reset_until) begin
      rst_n       = 1'b1;
      in_reset    = 0;
      reset_from  = NEVER;
      reset_until = NEVER;
    end
  endtask

  function automatic void enter_reset();
    clamp_event_t event_reset;
    reset_seen = 1;
    reset_cycles.push_back(cycle);
    epoch++;
    model.reset();
    last_sol = -1;
    event_reset = '{epoch: epoch, clear: 1, by_reset: 1, at: cycle, must_by: NEVER};
    clamp_events.push_back(event_reset);
    $display("[%0d] reset asserted", cycle);
  endfunction

  // Hold rst_n low from cycle `from` for `length` cycles.
  function automatic void schedule_reset(int from, int length);
    reset_from  = from;
    reset_until = from + length;
  endfunction

  task automatic reset_now(int length);
    schedule_reset(cycle + 1, length);
    repeat (length + 1) next_cycle();
    cycle_open = 1;   // the first cycle after reset is left to the caller
  endtask

  function automatic void schedule_cfg(int at, int address, logic [31:0] data);
    cfg_t write;
    int   place;
    write = '{at: at, address: address, data: data};
    place = cfg_plan.size();
    while (place > 0 && cfg_plan[place - 1].at > at) place--;
    cfg_plan.insert(place, write);
  endfunction

  // Drive the write planned for this cycle, after any line start of the same
  // cycle has switched the model's recipe.
  function automatic void apply_cfg();
    while (cfg_plan.size() > 0 && cfg_plan[0].at < cycle) void'(cfg_plan.pop_front());
    if (cfg_plan.size() > 0 && cfg_plan[0].at == cycle) begin
      cfg_t write;
      write = cfg_plan.pop_front();
      cfg_we    = 1'b1;
      cfg_addr  = 4'(write.address);
      cfg_wdata = write.data;
      if (!in_reset) model.cfg_write(write.address, write.data);
    end
  endfunction

  task automatic cfg_now(int address, logic [31:0] data);
    next_cycle();
    schedule_cfg(cycle, address, data);
    apply_cfg();
  endtask

  task automatic cfg_recipe(recipe_t recipe);
    for (int i = 0; i < 4; i++) cfg_now(i, recipe.component[i]);
    cfg_now(4, {24'(random.next()), recipe.threshold});
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
      apply_cfg();
    end
  endtask

  // line start: accept or refuse as the strip must, and set the expectations
  function automatic void line_start(const ref pixel_t stream [STREAM_PIXELS], input bit sof,
                                     input bit commit, input int start);
    lines_sent++;
    if (in_reset) begin
      string carried;
      carried = "";
      if (sof) carried = {carried, ", scan start"};
      if (commit) carried = {carried, ", commit"};
      $display("[%0d] line start in reset%s: not taken", cycle, carried);
      return;
    end
    if (last_sol >= 0 && cycle - last_sol < MIN_LINE_PERIOD) begin
      overrun_t refused;
      refused = '{epoch: epoch, at: cycle, seen: 0};
      overruns.push_back(refused);
      model.refuse();
      lines_refused++;
      $display("[%0d] line start %0d cycles after the last, refused", cycle, cycle - last_sol);
      return;
    end
    last_sol = cycle;
    model.line(stream, sof, commit);
    lines_accepted++;
    if (model.inspected) lines_inspected++;
    if (commit) begin
      clamp_event_t clear;
      clear = '{epoch: epoch, clear: 1, by_reset: 0, at: cycle, must_by: NEVER};
      clamp_events.push_back(clear);
    end
    if (model.inspected && model.clamp_first >= 0) begin
      clamp_event_t set;
      int definite;
      definite = edge_lead ? model.clamp_first_inner : model.clamp_first;
      set = '{epoch: epoch, clear: 0, by_reset: 0, at: cycle,
              must_by: definite < 0 ? NEVER
                                    : start + 12 + definite / 2 + FLAG_LATENCY + CLAMP_SLACK};
      clamp_events.push_back(set);
    end
    for (int i = 0; i < FLAG_PAIRS; i++) begin
      flag_t flag;
      flag.epoch      = epoch;
      flag.dependency = start + 12 + i;
      flag.line       = lines_accepted - 1;
      flag.pair       = i;
      flag.hit        = model.flag_hit(i);
      flag.diff       = model.flag_diff(i);
      flag.eol        = i == FLAG_PAIRS - 1;
      expected_flags.push_back(flag);
      hits_seen += flag.hit[0] + flag.hit[1];
    end
    if (lines_accepted % 4 == 1 || sof || commit || !model.inspected) begin
      string notes;
      notes = "";
      if (sof) notes = {notes, ", scan start"};
      if (commit) notes = {notes, ", commit"};
      if (!model.inspected) notes = {notes, ", not inspected"};
      if (model.clamp_first >= 0) notes = {notes, $sformatf(", clamped from pixel %0d", model.clamp_first)};
      $display("[%0d] line %0d accepted, m %0d%s", cycle, lines_accepted - 1, model.lines_in_scan, notes);
    end
  endfunction

  // Send one line: six lead pairs, 500 own pairs and six trail pairs on
  // consecutive cycles, then idle until `period` cycles after its first pair.
  // With reset_pair >= 0, rst_n falls with that pair for reset_length cycles
  // and the line ends there, leaving the first cycle after reset open; with
  // reset_through as well, its pairs go on in the reset and after it. A write
  // set in reset_cfg is driven in the last cycle of that reset.
  task automatic send_line(const ref pixel_t stream [STREAM_PIXELS], input bit sof = 0,
                           input bit commit = 0, input int period = MIN_LINE_PERIOD,
                           input int reset_pair = -1, input int reset_length = 4,
                           input bit reset_through = 0);
    int start;
    for (int q = 0; q < STREAM_PAIRS; q++) begin
      logic [15:0] pair;
      if (q == reset_pair) begin
        schedule_reset(cycle + 1, reset_length);
        if (reset_cfg_set) schedule_cfg(cycle + reset_length, reset_cfg.address, reset_cfg.data);
        reset_cfg_set = 0;
      end
      next_cycle();
      if (q == 0) start = cycle;
      pair = {stream[2 * q + 1], stream[2 * q]};
      if (q < LEAD_PAIRS) begin
        lead_valid = 1'b1;
        lead_data  = pair;
      end else if (q < LEAD_PAIRS + OWN_PAIRS) begin
        tap_valid = 1'b1;
        tap_data  = pair;
        if (q == LEAD_PAIRS) begin
          tap_sol    = 1'b1;
          tap_sof    = sof;
          tap_commit = commit;
          line_start(stream, sof, commit, start);
        end
      end else begin
        trail_valid = 1'b1;
        trail_data  = pair;
      end
      apply_cfg();
      if (reset_pair >= 0 && !reset_through && q >= reset_pair && cycle == reset_until - 1) begin
        next_cycle();
        apply_cfg();
        cycle_open = 1;
        return;
      end
    end
    while (cycle < start + period - 1) begin
      next_cycle();
      apply_cfg();
    end
  endtask

  task automatic drain();
    idle(FLAG_MISSING + 8);
    if (expected_flags.size() > 0) fail($sformatf("%0d flag pairs never came", expected_flags.size()));
    foreach (overruns[i])
      if (!overruns[i].seen && overruns[i].epoch == epoch)
        fail($sformatf("no stat_overrun pulse for the line start in cycle %0d", overruns[i].at));
  endtask

  // Reset at the start of a run: rst_n low for a few cycles.
  task automatic start_run(bit lead_edge);
    edge_lead = lead_edge;
    model     = new(0, lead_edge);
    rst_n     = 1'b0;
    repeat (3) @(negedge clk);
    schedule_reset(cycle + 1, 5);
    repeat (6) next_cycle();
    idle(3);
  endtask

  // monitor

  function automatic int clamp_expectation(int at);
    int clear_index;
    int result;
    clear_index = -1;
    foreach (clamp_events[i])
      if (clamp_events[i].clear && clamp_events[i].at <= at) clear_index = i;
    // drop events far behind the last clear
    if (clear_index > 0 && clamp_events[clear_index].at + 16 < at) begin
      repeat (clear_index) void'(clamp_events.pop_front());
      clear_index = 0;
    end
    result = 0;
    for (int i = clear_index + 1; i < clamp_events.size(); i++) begin
      if (clamp_events[i].clear || clamp_events[i].at > at) continue;
      if (at > clamp_events[i].must_by) return 1;
      result = 2;
    end
    if (result == 2) return 2;
    if (clear_index >= 0) begin
      if (clamp_events[clear_index].by_reset && at <= clamp_events[clear_index].at) return 2;
      if (!clamp_events[clear_index].by_reset && at <= clamp_events[clear_index].at + CLEAR_SLACK)
        return 2;
    end
    return 0;
  endfunction

  logic previous_overrun = 1'b0;

  always @(posedge clk) begin : monitor
    int at;
    int now_epoch;
    bit first_reset_cycle;
    at        = cycle - 1;     // outputs seen at this edge belong to the cycle before
    now_epoch = epoch_of(at);

    if (reset_seen && at > reset_cycles[0]) begin
      if ($isunknown({flag_valid, stat_clamp, stat_overrun}))
        fail("flag_valid, stat_clamp or stat_overrun unknown");
      if (flag_valid === 1'b1 && $isunknown({flag_hit, flag_diff, flag_eol}))
        fail("flag_hit, flag_diff or flag_eol unknown with flag_valid");
      // the specification (Flags): in every cycle in which flag_valid is low,
      // flag_hit, flag_diff and flag_eol are 0, in reset as well
      if (flag_valid === 1'b0) begin
        idle_checked++;
        if ({flag_hit, flag_diff, flag_eol} !== 19'd0)
          fail($sformatf("flag_valid low with flag_hit %b, flag_diff %h, flag_eol %b (all must be 0)",
                         flag_hit, flag_diff, flag_eol));
      end
    end

    while (expected_flags.size() > 0 && expected_flags[0].epoch < now_epoch)
      void'(expected_flags.pop_front());
    while (overruns.size() > 0 && overruns[0].epoch < now_epoch) void'(overruns.pop_front());

    // a reset may act at once or at the next edge, so its first cycle is not judged
    first_reset_cycle = 0;
    foreach (reset_cycles[i]) if (reset_cycles[i] == at) first_reset_cycle = 1;

    // outputs in reset
    if (reset_seen && rst_n === 1'b0 && reset_cycles.size() > 0 && at > reset_cycles[$]) begin
      if (flag_valid !== 1'b0) fail("flag_valid high in reset");
      if (stat_clamp !== 1'b0) fail("stat_clamp high in reset");
      if (stat_overrun !== 1'b0) fail("stat_overrun high in reset");
    end

    // flag pairs
    if (first_reset_cycle) begin
      // judged by neither side
    end else if (reset_seen && flag_valid === 1'b1) begin
      if (expected_flags.size() == 0) begin
        fail("flag pair with none expected");
      end else begin
        flag_t expected;
        int    latency;
        expected = expected_flags.pop_front();
        latency  = at - expected.dependency;
        if (latency > max_latency) max_latency = latency;
        if (latency < min_latency) min_latency = latency;
        if (latency != FLAG_LATENCY)
          fail($sformatf("line %0d flag pair %0d latency %0d, expected %0d",
                         expected.line, expected.pair, latency, FLAG_LATENCY));
        if (flag_hit !== expected.hit || flag_diff !== expected.diff || flag_eol !== expected.eol)
          fail($sformatf("line %0d flag pair %0d: hit %b diff %0d,%0d eol %b, expected hit %b diff %0d,%0d eol %b",
                         expected.line, expected.pair, flag_hit, flag_diff[7:0], flag_diff[15:8], flag_eol,
                         expected.hit, expected.diff[7:0], expected.diff[15:8], expected.eol));
        flags_checked++;
      end
    end else if (expected_flags.size() > 0 && at > expected_flags[0].dependency + FLAG_MISSING) begin
      fail($sformatf("line %0d flag pair %0d missing", expected_flags[0].line, expected_flags[0].pair));
      void'(expected_flags.pop_front());
    end

    // stat_clamp
    if (reset_seen && at > reset_cycles[0]) begin
      int expectation;
      expectation = clamp_expectation(at);
      if (expectation == 0 && stat_clamp !== 1'b0) fail("stat_clamp high, expected low");
      if (expectation == 1 && stat_clamp !== 1'b1) fail("stat_clamp low, expected high");
    end

    // stat_overrun: one single-cycle pulse for every refused line start
    if (reset_seen && !first_reset_cycle && stat_overrun === 1'b1) begin
      bit matched;
      matched = 0;
      if (previous_overrun === 1'b1) fail("stat_overrun high for more than one cycle");
      foreach (overruns[i])
        if (!matched && !overruns[i].seen && at >= overruns[i].at && at <= overruns[i].at + OVERRUN_WINDOW) begin
          overruns[i].seen = 1;
          matched = 1;
        end
      if (!matched && previous_overrun !== 1'b1) fail("stat_overrun pulse with no refused line start");
    end
    foreach (overruns[i])
      if (!overruns[i].seen && at == overruns[i].at + OVERRUN_WINDOW + 1)
        fail($sformatf("no stat_overrun pulse for the line start in cycle %0d", overruns[i].at));
    previous_overrun = stat_overrun;
  end

  // stream order at the ports, as the partition expects it: the last pair's
  // position in its line, -1 between lines, -2 in what is left of a line that
  // a reset cut (own and trail pairs with no line start, until a gap or a
  // lead pair)
  int port_position = -1;

  always @(posedge clk) begin : port_order
    int valids;
    valids = lead_valid + tap_valid + trail_valid;
    if (rst_n !== 1'b1) begin
      port_position = -2;
    end else begin
      if (valids > 1) fail("bench: more than one valid input in a cycle");
      if ((tap_sof || tap_commit) && !tap_sol) fail("bench: tap_sof or tap_commit without tap_sol");
      if (tap_sol && !tap_valid) fail("bench: tap_sol without tap_valid");
      if (port_position == -2 && (valids == 0 || lead_valid)) port_position = -1;
      if (port_position == -2) begin
        if (tap_sol) fail("bench: line start after a reset without its lead pairs");
      end else if (valids == 1) begin
        int next;
        next = port_position + 1;
        if (lead_valid && !(next < LEAD_PAIRS && (next == 0 || port_position >= 0)))
          fail("bench: lead pair out of order");
        if (tap_valid && (next < LEAD_PAIRS || next >= LEAD_PAIRS + OWN_PAIRS || tap_sol != (next == LEAD_PAIRS)))
          fail("bench: own pair out of order");
        if (trail_valid && next < LEAD_PAIRS + OWN_PAIRS)
          fail("bench: trail pair out of order");
        port_position = (next == STREAM_PAIRS - 1) ? -1 : next;
      end else if (port_position >= 0) begin
        fail("bench: gap inside a line");
        port_position = -1;
      end
    end
  end

  // stimulus helpers

  pixel_t stream [STREAM_PIXELS];

  function automatic recipe_t make_recipe(real dx1, real dy1, real dx2, real dy2, int threshold,
                                          int inc_dx1 = 0, int inc_dy1 = 0, int inc_dx2 = 0,
                                          int inc_dy2 = 0);
    recipe_t recipe;
    recipe.component[DX1] = component_word(int'(dx1 * 1024.0), inc_dx1);
    recipe.component[DY1] = component_word(int'(dy1 * 1024.0), inc_dy1);
    recipe.component[DX2] = component_word(int'(dx2 * 1024.0), inc_dx2);
    recipe.component[DY2] = component_word(int'(dy2 * 1024.0), inc_dy2);
    recipe.threshold      = 8'(threshold);
    return recipe;
  endfunction

  // Lattice line with defects planted in the own pixels.
  function automatic void lattice_line(c2c_image image, int line, int defects);
    for (int p = 0; p < STREAM_PIXELS; p++) stream[p] = image.value(real'(p), real'(line));
    repeat (defects) begin
      int first, length, step, value;
      first  = OVERLAP + random.range(0, OWN_PIXELS - 8);
      length = random.range(1, 4);
      step   = random.chance(50) ? random.range(35, 90) : -random.range(35, 90);
      for (int p = first; p < first + length; p++) begin
        value     = int'(stream[p]) + step;
        stream[p] = pixel_t'(value < 0 ? 0 : value > 255 ? 255 : value);
      end
    end
  endfunction

  function automatic void noise_line(int low, int high);
    for (int p = 0; p < STREAM_PIXELS; p++) stream[p] = pixel_t'(random.range(low, high));
  endfunction

  function automatic recipe_t random_recipe(bit wide);
    recipe_t recipe;
    for (int i = 0; i < 4; i++) begin
      int start, increment, limit;
      limit = (i % 2 == 0) ? 12 * 1024 : 4 * 1024;
      start = wide && random.chance(30) ? random.range(-32768, 32767) : random.range(-limit, limit);
      increment = wide && random.chance(30) ? random.range(-32768, 32767)
                : random.chance(50) ? random.range(-300, 300) : 0;
      recipe.component[i] = component_word(start, increment);
    end
    recipe.threshold = 8'(random.chance(20) ? random.range(0, 255) : random.range(0, 40));
    return recipe;
  endfunction

  // tests

  task automatic test_workload();
    c2c_image image;
    recipe_t  first, second;
    image  = new(seed + 10, 7.25, 1.0, -2.5, 3.0, 60.0, 2);
    first  = make_recipe(7.25, 1.0, -2.5, 3.0, 24, 40, -3, -25, 2);
    second = make_recipe(7.25, 1.0, -2.5, 3.0, 20, -60, 5, 30, -4);
    start_run(0);
    cfg_recipe(first);
    idle(4);
    for (int n = 0; n < 36; n++) begin
      lattice_line(image, n, 8);
      // the second scan switches recipe; its words are written during line 19
      if (n == 19) begin
        for (int i = 0; i < 4; i++) schedule_cfg(cycle + 40 + 97 * i, i, second.component[i]);
        schedule_cfg(cycle + 450, 4, {24'd0, second.threshold});
      end
      send_line(stream, n == 0 || n == 20, n == 0 || n == 20);
    end
    drain();
    $display("FIGURE flag_latency_cycles %0d", max_latency);
  endtask

  // Shadow writes never reach the active recipe without tap_commit, and a
  // write in the committing cycle reaches only the shadow.
  task automatic test_recipe();
    c2c_image image;
    recipe_t  a, b, c;
    image = new(seed + 20, 6.5, 0.75, 3.25, -2.0, 50.0, 3);
    a = make_recipe(6.5, 0.75, 3.25, -2.0, 18, 11, 0, -7, 1);
    b = make_recipe(6.5 + 0.5, 0.75, 3.25, -2.0 + 0.25, 30, -5, 2, 9, 0);
    c = make_recipe(6.5, 0.75 - 0.125, 3.25 + 1.0, -2.0, 12, 0, -2, 0, 3);
    start_run(0);
    cfg_recipe(a);
    for (int n = 0; n < 36; n++) begin
      int sol;
      lattice_line(image, n, 6);
      sol = cycle + 1 + LEAD_PAIRS;
      case (n)
        // b goes to the shadow during lines 9 to 11, with no commit
        9:  begin
              schedule_cfg(sol + 3, DX1, b.component[DX1]);
              schedule_cfg(sol + 200, DY2, b.component[DY2]);
            end
        10: schedule_cfg(sol + 499, 4, {24'hA5A5A5, b.threshold});
        11: begin
              schedule_cfg(sol - 4, DX2, b.component[DX2]);
              schedule_cfg(sol + 510, DY1, b.component[DY1]);
            end
        // unmapped addresses must change nothing
        12: for (int address = 5; address < 16; address++)
              schedule_cfg(sol + 20 * address, address, random.next());
        // line 14 commits b; the write in its start cycle stays in the shadow
        14: begin
              schedule_cfg(sol - 1, DX1, b.component[DX1]);
              schedule_cfg(sol, 4, {24'd0, c.threshold});
              schedule_cfg(sol + 1, DX2, c.component[DX2]);
            end
        // line 17 commits with dy1 of c written in the cycle before
        17: schedule_cfg(sol - 1, DY1, c.component[DY1]);
        20: begin
              for (int i = 0; i < 4; i++) schedule_cfg(sol + 100 + i, i, a.component[i]);
              schedule_cfg(sol + 104, 4, {24'd0, a.threshold});
            end
        // line 24 has a start of scan and commit together
        23: schedule_cfg(sol + 300, DX1, c.component[DX1]);
        default: ;
      endcase
      send_line(stream, n == 0 || n == 24, n == 0 || n == 14 || n == 17 || n == 22 || n == 24 || n == 27);
    end
    drain();
  endtask

  // Clamps set stat_clamp on inspected lines only, and a commit clears it.
  task automatic test_clamp();
    c2c_image image;
    recipe_t  bounded, late, early, negative, exact, tie;
    image = new(seed + 30, 9.5, 1.5, -4.0, 3.5, 60.0, 2);
    bounded  = make_recipe(9.5, 1.5, -4.0, 3.5, 25);
    // dx1 leaves the range at own pixel 508
    late     = make_recipe(11.5, 1.5, -4.0, 3.5, 25, 1000);
    // dy2 starts beyond the range and comes back inside at pixel 243
    early    = make_recipe(9.5, 1.5, -4.0, 5.0, 25, 0, 0, 0, -4400);
    negative = make_recipe(-13.0, -4.5, 12.5, -3.0, 25);
    // exactly at the limits: 383/32 and 127/32 give no clamp
    exact    = make_recipe(383.0 / 32.0, 127.0 / 32.0, -383.0 / 32.0, -127.0 / 32.0, 25);
    // 383.5/32 rounds away from zero to 384, which is clamped
    tie      = make_recipe(383.5 / 32.0, 0.0, -383.5 / 32.0, 1.0, 25);
    start_run(0);
    cfg_recipe(late);
    for (int n = 0; n < 44; n++) begin
      int sol;
      lattice_line(image, n, 5);
      sol = cycle + 1 + LEAD_PAIRS;
      case (n)
        11: for (int i = 0; i < 4; i++) schedule_cfg(sol + 30 + i, i, bounded.component[i]);
        14: for (int i = 0; i < 4; i++) schedule_cfg(sol + 30 + i, i, early.component[i]);
        17: for (int i = 0; i < 4; i++) schedule_cfg(sol + 30 + i, i, negative.component[i]);
        20: for (int i = 0; i < 4; i++) schedule_cfg(sol + 30 + i, i, exact.component[i]);
        23: for (int i = 0; i < 4; i++) schedule_cfg(sol + 30 + i, i, tie.component[i]);
        // a clamping recipe from a scan start on, not inspected until line 36
        26: for (int i = 0; i < 4; i++) schedule_cfg(sol + 30 + i, i, negative.component[i]);
        36: for (int i = 0; i < 4; i++) schedule_cfg(sol + 30 + i, i, bounded.component[i]);
        default: ;
      endcase
      send_line(stream, n == 0 || n == 28, n == 0 || n == 12 || n == 15 || n == 18 || n == 21 || n == 24
                || n == 28 || n == 37);
    end
    drain();
  endtask

  // Own pixels 0 to 11 give zero flags when edge_lead is high, whatever the
  // lead pairs hold.
  task automatic test_edge();
    c2c_image image;
    recipe_t  toward, away;
    image  = new(seed + 40, -8.25, 0.5, 2.75, 2.5, 60.0, 2);
    toward = make_recipe(-8.25, 0.5, 2.75, 2.5, 10, 0, 0, 0, 0);
    away   = make_recipe(11.75, -1.0, -11.5, 3.0, 5, -100, 3, 120, -2);
    start_run(1);
    cfg_recipe(toward);
    for (int n = 0; n < 24; n++) begin
      lattice_line(image, n, 4);
      for (int p = 0; p < OVERLAP; p++) stream[p] = pixel_t'(random.range(0, 255));
      for (int p = OVERLAP; p < 2 * OVERLAP; p++) if (random.chance(30)) stream[p] = pixel_t'(random.range(0, 255));
      if (n == 14) for (int i = 0; i < 4; i++) schedule_cfg(cycle + 100 + i, i, away.component[i]);
      send_line(stream, n == 0, n == 0 || n == 15);
    end
    drain();
  endtask

  // Inspection count: first lines after reset, scan starts at several spacings.
  task automatic test_inspection();
    c2c_image image;
    recipe_t  recipe;
    int       sof_lines [$];
    image  = new(seed + 50, 5.5, 2.25, 4.0, -1.25, 60.0, 2);
    recipe = make_recipe(5.5, 2.25, 4.0, -1.25, 15, 7, -1, -7, 1);
    // scan starts after 12 lines from reset, then spacings of 8, 9, 10, 1 and 17 lines
    sof_lines = '{12, 20, 29, 39, 40, 57};
    start_run(0);
    cfg_recipe(recipe);
    for (int n = 0; n < 64; n++) begin
      lattice_line(image, n, 6);
      send_line(stream, n inside {sof_lines}, n == 0);
    end
    drain();
  endtask

  // Early line starts at the strip: refused with a stat_overrun pulse, and
  // the next accepted line counts as the first after a reset.
  task automatic test_overrun();
    c2c_image image;
    recipe_t  recipe;
    int       periods [$];
    image  = new(seed + 60, 7.0, 1.25, -3.5, 2.5, 60.0, 2);
    recipe = make_recipe(7.0, 1.25, -3.5, 2.5, 20, 3, 2, -1, 0);
    start_run(0);
    cfg_recipe(recipe);
    // the period that ends each line; early ones after lines 9, 19, 30 and 41
    periods = '{};
    for (int n = 0; n < 52; n++) periods.push_back(MIN_LINE_PERIOD);
    periods[9]  = 512;
    periods[19] = 519;
    periods[30] = 515;
    periods[41] = 513;
    periods[10] = 600;
    for (int n = 0; n < 52; n++) begin
      lattice_line(image, n, 6);
      send_line(stream, n == 0 || n == 31, n == 0, periods[n]);
    end
    drain();
  endtask

  // Reset in mid-line, in the flags of a line and in blanking; a line and a
  // cfg write in the first cycle after reset.
  task automatic test_reset();
    c2c_image image;
    recipe_t  recipe, other;
    image  = new(seed + 70, 6.75, 1.75, -5.25, 2.0, 60.0, 2);
    recipe = make_recipe(6.75, 1.75, -5.25, 2.0, 18, -9, 0, 4, 1);
    other  = make_recipe(6.75, 1.75, -5.25, 2.0, 40);
    start_run(0);
    cfg_recipe(recipe);
    // reset during the own pairs of line 10, for the minimum of one cycle
    for (int n = 0; n < 11; n++) begin
      lattice_line(image, n, 6);
      send_line(stream, n == 0, n == 0, MIN_LINE_PERIOD, n == 10 ? 250 : -1, 1);
    end
    // the reset recipe after reset: a commit without writes gives zero flags
    for (int n = 0; n < 10; n++) begin
      lattice_line(image, n, 6);
      send_line(stream, 0, n == 0, MIN_LINE_PERIOD, n == 9 ? 509 : -1, 4);
    end
    // reset with the last lead pair; cfg write in the first cycle after it
    schedule_cfg(cycle, DX1, recipe.component[DX1]);
    for (int i = 1; i < 4; i++) schedule_cfg(cycle + 40 + i, i, recipe.component[i]);
    schedule_cfg(cycle + 60, 4, {24'd0, recipe.threshold});
    for (int n = 0; n < 12; n++) begin
      lattice_line(image, n, 6);
      send_line(stream, n == 0, n == 1, MIN_LINE_PERIOD, n == 11 ? 5 : -1, 3);
    end
    // reset while the flags of the last line drain, then a long run
    for (int n = 0; n < 14; n++) begin
      lattice_line(image, n, 6);
      if (n == 0) begin
        schedule_cfg(cycle, 4, {24'd0, other.threshold});
        for (int i = 0; i < 4; i++) schedule_cfg(cycle + 1 + i, i, recipe.component[i]);
      end
      send_line(stream, n == 0, n == 1, MIN_LINE_PERIOD);
    end
    reset_now(2);
    for (int n = 0; n < 12; n++) begin
      lattice_line(image, n, 6);
      if (n == 0) for (int i = 0; i < 4; i++) schedule_cfg(cycle + 1 + i, i, other.component[i]);
      if (n == 0) schedule_cfg(cycle + 5, 4, {24'd0, other.threshold});
      send_line(stream, n == 3, n == 1, MIN_LINE_PERIOD);
    end
    // Traffic through a reset. Nothing presented while rst_n is low is taken:
    // the core domain is in reset (Resets), a line start there is not one
    // after the reset (Lines and scans), and the reset recipe stands.
    // 1. rst_n low for 6 cycles from own pair 200 of an accepted line, whose
    //    pairs go on through the reset and after it with no line start; the
    //    lattice dx1 written in the reset's last cycle is lost, so the
    //    inspected lines, which use dx1 = 0 and an off-lattice v2, show it if
    //    it were taken. The line start 520 cycles on is the first after the
    //    reset.
    reset_cfg     = '{at: 0, address: DX1, data: recipe.component[DX1]};
    reset_cfg_set = 1;
    for (int n = 0; n < 14; n++) begin
      lattice_line(image, n, 6);
      if (n == 1) begin
        schedule_cfg(cycle + 40, DY1, recipe.component[DY1]);
        schedule_cfg(cycle + 41, DX2, component_word(int'(2.5 * 1024), 0));
        schedule_cfg(cycle + 42, DY2, component_word(int'(-1.0 * 1024), 0));
        schedule_cfg(cycle + 43, 4, {24'd0, 8'd18});
      end
      send_line(stream, 0, n == 2, MIN_LINE_PERIOD, n == 0 ? LEAD_PAIRS + 200 : -1, 6, 1);
    end
    // 2. rst_n low for 7 cycles from the first lead pair of a line, so that its
    //    line start, with tap_sof and tap_commit, is in the reset's last cycle
    //    together with a threshold write of 0; its own pairs go on after the
    //    reset. The next line start comes only 515 cycles later: it is the
    //    first after the reset and accepted (a strip that took the one in
    //    reset would refuse it), and with the threshold still 255 no pixel of
    //    the inspected lines is a defect.
    reset_cfg     = '{at: 0, address: 4, data: 32'd0};
    reset_cfg_set = 1;
    for (int n = 0; n < 13; n++) begin
      lattice_line(image, n, 6);
      if (n == 1) for (int i = 0; i < 4; i++) schedule_cfg(cycle + 30 + i, i, recipe.component[i]);
      send_line(stream, n == 0, n == 0 || n == 2, n == 0 ? 515 : MIN_LINE_PERIOD, n == 0 ? 0 : -1, 7, 1);
    end
    drain();
  endtask

  // Random recipes, images, spacing, scan starts, commits, writes and resets.
  task automatic test_random();
    c2c_image image;
    int       lines;
    bit       early;
    start_run(random.chance(50));
    image = new(seed + 80, random.range(30, 110) / 10.0, random.range(5, 35) / 10.0,
                -random.range(20, 100) / 10.0, random.range(5, 35) / 10.0, 70.0, 4);
    cfg_recipe(random_recipe(0));
    lines = 90;
    early = 0;
    for (int n = 0; n < lines; n++) begin
      int period, reset_pair;
      bit sof, commit;
      case (random.range(0, 2))
        0:       noise_line(0, 255);
        1:       noise_line(random.range(0, 128), random.range(128, 255));
        default: lattice_line(image, n, random.range(0, 20));
      endcase
      repeat (random.range(0, 4)) begin
        recipe_t recipe;
        int      address;
        recipe  = random_recipe(1);
        address = random.range(0, 15);
        schedule_cfg(cycle + random.range(1, 530), address,
                     address < 4 ? recipe.component[address] : {24'(random.next()), recipe.threshold});
      end
      // a refused line start carries no commit, since the strip ignores it
      sof        = n == 0 || random.chance(3);
      commit     = n == 0 || (!early && random.chance(30));
      early      = random.chance(5);
      period     = early ? random.range(512, 519) : random.range(520, 540);
      reset_pair = (n == lines / 2) ? random.range(0, STREAM_PAIRS - 1) : -1;
      send_line(stream, sof, commit, period, reset_pair, random.range(1, 4));
      if (reset_pair >= 0) early = 0;
    end
    drain();
  endtask

  // Tap coverage. Each neighbor of each pixel of a pair reads four taps: a and
  // b at stream indices x + ix and x + ix + 1 of row c + iy, d and e at the
  // same indices of row c + iy + 1 (Interpolation). A tap class is a neighbor
  // (+v1, -v1, +v2, -v2), the pixel of the pair, the tap's column x + u - 12
  // (u = 0 to 24, from ix = -12 to 11) and its row: the upper row by its slot
  // (line number mod 8, Physical plan), the lower row by its slot or as the
  // live row (iy = 3). A class is covered when a flag checked by the bench
  // would change if that tap read 0, as when a tap select never picks its
  // column, which the model finds by computing the flag again with the tap
  // zeroed. (A class with a flat dynamic array keeps Verilator from
  // unrolling these loops into the run.)
  localparam int TAP_COLUMNS = 25;
  localparam int TAP_ROWS    = 17;
  localparam int TAP_CLASSES = 4 * 2 * TAP_COLUMNS * TAP_ROWS;

  function automatic int modulo(int value, int divisor);
    return ((value % divisor) + divisor) % divisor;
  endfunction

  class tap_coverage;
    bit seen [];

    function new();
      seen = new[TAP_CLASSES];
      foreach (seen[i]) seen[i] = 0;
    endfunction

    static function int index(int n, int p, int u, int row_class);
      return ((n * 2 + p) * TAP_COLUMNS + u) * TAP_ROWS + row_class;
    endfunction

    static function int row_class(int row_line, int live_line, bit lower);
      if (!lower) return modulo(row_line, 8);
      return row_line == live_line ? 16 : 8 + modulo(row_line, 8);
    endfunction

    // Mark the classes that decide a flag of the live line's center line.
    function void mark(c2c_strip_model model, int live_line, bit edge_strip, int pixels, int neighbors);
      for (int j = 0; j < pixels; j++) begin
        int rx [4];
        int ry [4];
        bit clamped;
        if (edge_strip && j < OVERLAP) continue;
        model.neighbor_offsets(model.active, j, rx, ry, clamped);
        for (int n = 0; n < neighbors; n++) begin
          int ix, fx, iy, fy;
          ix = rx[n] >>> 5;
          fx = rx[n] & 31;
          iy = ry[n] >>> 5;
          fy = ry[n] & 31;
          for (int t = 0; t < neighbors; t++) begin   // the four taps a, b, d, e
            int place;
            if ((t % 2 == 1 && fx == 0) || (t >= 2 && fy == 0)) continue;   // a tap of weight 0
            place = index(n, j % 2, ix + 12 + t % 2, row_class(live_line - 4 + iy + t / 2, live_line, t >= 2));
            if (seen[place]) continue;
            if (model.pixel_difference(model.active, j, clamped, n, t) != int'(model.diff[j])) seen[place] = 1;
          end
        end
      end
    endfunction

    // Open classes of a lane in the rows upper_line and upper_line + 1.
    function int open_classes(int lane, int upper_line, int live_line);
      int count;
      count = 0;
      for (int place = index(lane, 0, 0, 0); place < index(lane + 1, 0, 0, 0); place++)
        if (!seen[place] && (place % TAP_ROWS == row_class(upper_line, live_line, 0) ||
                             place % TAP_ROWS == row_class(upper_line + 1, live_line, 1)))
          count++;
      return count;
    endfunction

    function int covered(int first, int last);
      int count;
      count = 0;
      for (int place = first; place < last; place++) count += seen[place];
      return count;
    endfunction
  endclass

  tap_coverage taps_seen;

  // Lines of the taps run: dark (48) or bright (200) with a texture of +-5,
  // in the order dark, dark, bright, bright; from line TAPS_SHIFT_LINE on the
  // order starts one line later, so that the pairs of equal rows start on odd
  // lines as well as even ones.
  localparam int TAPS_LINES      = 84;
  localparam int TAPS_SHIFT_LINE = 46;
  localparam int TAPS_DARK       = 48;
  localparam int TAPS_BRIGHT     = 200;
  localparam int TAPS_TEXTURE    = 5;

  function automatic int taps_level(int line);
    int shifted;
    shifted = line + (line >= TAPS_SHIFT_LINE ? 1 : 0);
    return modulo(shifted, 4) < 2 ? TAPS_DARK : TAPS_BRIGHT;
  endfunction

  // The recipe for center line c (live line c + 4). One neighbor, the lane
  // under test, lies between rows c + k and c + k + 1 (fy = 8, 16 or 24),
  // both of c's level, and its dx sweeps the whole range from -383/32 to
  // +383/32 along the line (S = -383 * 32 with D = 25,125, or the reverse),
  // so that every column offset is read. Its opposite then lies between rows
  // c - k - 1 and c - k, at least one of the other level, and the other
  // vector's two neighbors lie on rows c +- d of the other level, so that the
  // lane under test is the nearest by far and decides the flag. Of the lanes
  // and rows that allow this, the one with the most tap classes still open is
  // taken.
  function automatic recipe_t taps_recipe(int c, output int lane, output int k);
    recipe_t recipe;
    int      own, best, fy, ry, other, dx_start, dx_increment, sign, tested;
    own  = taps_level(c);
    best = -1;
    lane = 0;
    k    = 0;
    for (int l = 0; l < 4; l++) begin
      int candidate;
      candidate = modulo(c + l, 4);
      for (int row = -4; row <= 3; row++)
        if (taps_level(c + row) == own && taps_level(c + row + 1) == own &&
            (taps_level(c - row - 1) != own || taps_level(c - row) != own)) begin
          int score;
          score = taps_seen.open_classes(candidate, c + row, c + 4);
          if (score > best) begin
            best = score;
            lane = candidate;
            k    = row;
          end
        end
    end
    fy    = 8 + 8 * modulo(c, 3);
    ry    = 32 * k + fy;
    other = 2;
    for (int d = 3; d >= 1; d--) if (taps_level(c + d) != own && taps_level(c - d) != own) other = d;
    dx_start     = modulo(c, 2) == 0 ? -383 * 32 : 383 * 32;
    dx_increment = modulo(c, 2) == 0 ? 25125 : -25125;
    sign         = lane % 2 == 0 ? 1 : -1;   // a -v lane is the opposite of its vector
    tested       = lane / 2;                 // 0 for v1, 1 for v2
    recipe.component[2 * tested]           = component_word(sign * dx_start, sign * dx_increment);
    recipe.component[2 * tested + 1]       = component_word(sign * ry * 32, 0);
    recipe.component[2 * (1 - tested)]     = component_word(-dx_start, -dx_increment);
    recipe.component[2 * (1 - tested) + 1] = component_word(other * 1024, 0);
    recipe.threshold                       = 8'd4;
    return recipe;
  endfunction

  // Every column offset and row of every neighbor of both pixels of a pair
  // decides flags: a new recipe for each line, committed at its line start.
  task automatic test_taps();
    recipe_t recipe;
    int      lane, k, listed;
    string   lanes [4] = '{"+v1", "-v1", "+v2", "-v2"};
    taps_seen = new();
    start_run(0);
    cfg_recipe(taps_recipe(-4, lane, k));
    for (int n = 0; n < TAPS_LINES; n++) begin
      for (int p = 0; p < STREAM_PIXELS; p++)
        stream[p] = pixel_t'(taps_level(n) + random.range(-TAPS_TEXTURE, TAPS_TEXTURE));
      // the recipe of the next line goes to the shadow during this one
      if (n + 1 < TAPS_LINES) begin
        recipe = taps_recipe(n + 1 - 4, lane, k);
        for (int i = 0; i < 4; i++) schedule_cfg(cycle + 40 + 3 * i, i, recipe.component[i]);
        schedule_cfg(cycle + 52, 4, {24'd0, recipe.threshold});
        if (n + 1 >= ROWS - 1 && (n + 1) % 8 == 0)
          $display("[%0d] line %0d: center line %0d tests %s between rows c%0d and c%0d",
                   cycle, n + 1, n - 3, lanes[lane], k, k + 1);
      end
      send_line(stream, n == 0, 1);
      if (model.inspected) taps_seen.mark(model, lines_accepted - 1, edge_lead, OWN_PIXELS, 4);
    end
    drain();
    for (int n = 0; n < 4; n++)
      $display("taps: neighbor %s, %0d of %0d tap classes decide a flag", lanes[n],
               taps_seen.covered(tap_coverage::index(n, 0, 0, 0), tap_coverage::index(n + 1, 0, 0, 0)),
               TAP_CLASSES / 4);
    $display("taps: %0d of %0d tap classes decide a flag", taps_seen.covered(0, TAP_CLASSES), TAP_CLASSES);
    listed = 0;
    for (int place = 0; place < TAP_CLASSES; place++)
      if (!taps_seen.seen[place]) begin
        int r, u, p, n;
        r = place % TAP_ROWS;
        u = (place / TAP_ROWS) % TAP_COLUMNS;
        p = (place / (TAP_ROWS * TAP_COLUMNS)) % 2;
        n = place / (TAP_ROWS * TAP_COLUMNS * 2);
        if (listed < 10)
          fail($sformatf("bench: no flag decided by neighbor %s, pixel %0d of the pair, column x%s%0d, %s row %s",
                         lanes[n], p, u < 12 ? "-" : "+", u < 12 ? 12 - u : u - 12, r < 8 ? "upper" : "lower",
                         r == 16 ? "live" : $sformatf("slot %0d", r % 8)));
        listed++;
      end
  endtask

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
    model  = new();
    $display("c2c_strip_tb: test %s, seed %0d, clock period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "recipe":     test_recipe();
      "clamp":      test_clamp();
      "edge":       test_edge();
      "inspection": test_inspection();
      "overrun":    test_overrun();
      "reset":      test_reset();
      "taps":       test_taps();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d lines sent, %0d accepted, %0d inspected, %0d refused, %0d flag pairs checked, %0d hits, latency %0d to %0d, %0d cycles without flag_valid checked for zero flags",
             test_name, lines_sent, lines_accepted, lines_inspected, lines_refused, flags_checked,
             hits_seen, min_latency == NEVER ? -1 : min_latency, max_latency, idle_checked);
    if (lines_inspected == 0) fail("no line was inspected");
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
