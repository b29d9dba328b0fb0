// Pienzara-C2C reference model

package c2c_model_pkg;

  // sizes
  localparam int STRIPS          = 4;
  localparam int OWN_PIXELS      = 1000;
  localparam int OVERLAP         = 12;
  localparam int STREAM_PIXELS   = 1024;
  localparam int STREAM_PAIRS    = 512;
  localparam int LEAD_PAIRS      = 6;
  localparam int OWN_PAIRS       = 500;
  localparam int TRAIL_PAIRS     = 6;
  localparam int FLAG_PAIRS      = 500;
  localparam int LINE_PIXELS     = 4000;
  localparam int ROWS            = 9;
  localparam int MIN_LINE_PERIOD = 520;
  localparam int FLAG_LATENCY    = 11;
  localparam int DX_LIMIT        = 383;
  localparam int DY_LIMIT        = 127;
  localparam int THRESHOLD_RESET = 255;
  localparam int FIFO_DEPTH      = 4;
  localparam int QUEUE_DEPTH     = 512;

  typedef byte unsigned pixel_t;

  // component order in a recipe and on cfg_addr
  localparam int DX1 = 0;
  localparam int DY1 = 1;
  localparam int DX2 = 2;
  localparam int DY2 = 3;

  typedef struct packed {
    logic [7:0]       threshold;
    logic [3:0][31:0] component;   // {INC, START} of dx1, dy1, dx2, dy2
  } recipe_t;

  typedef struct packed {
    logic [7:0]  scan;
    logic [23:0] line;
    logic [1:0]  strip;
    logic [7:0]  peak;
    logic [9:0]  length;
    logic [11:0] column;
  } record_t;

  function automatic recipe_t reset_recipe();
    recipe_t recipe;
    recipe.component = '0;
    recipe.threshold = 8'(THRESHOLD_RESET);
    return recipe;
  endfunction

  function automatic logic [31:0] component_word(int start, int increment);
    return {16'(increment), 16'(start)};
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("strip %0d scan %0d line %0d column %0d length %0d peak %0d",
                     record.strip, record.scan, record.line, record.column,
                     int'(record.length) + 1, record.peak);
  endfunction

  // Global column of stream index p of strip k, or -1 outside the image.
  function automatic int stream_column(int strip, int p);
    int j;
    int column;
    j = p - OVERLAP;
    column = (strip % 2 == 0) ? 1000 * strip + j : 1000 * strip + 999 - j;
    if (column < 0 || column >= LINE_PIXELS) return -1;
    return column;
  endfunction

  function automatic int own_column(int strip, int j);
    return (strip % 2 == 0) ? 1000 * strip + j : 1000 * strip + 999 - j;
  endfunction

  // offset arithmetic
  function automatic int raw_offset(logic [31:0] component, int j);
    int start;
    int increment;
    start     = int'($signed(component[15:0]));
    increment = int'($signed(component[31:16]));
    return start * 1024 + j * increment;
  endfunction

  // Round to the 1/32 grid, ties away from zero.
  function automatic int round_offset(int raw);
    return (raw + 16384 - (raw < 0 ? 1 : 0)) >>> 15;
  endfunction

  function automatic int clamp_offset(int value, int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  // Small deterministic generator, so that both simulators build the same
  // stimulus from one seed.
  class c2c_random;
    int unsigned state;

    function new(int unsigned seed = 1);
      state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in low to high, both included
    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One strip: rows, inspection count, shadow and active recipe, flags.
  class c2c_strip_model;
    int      index;
    bit      edge_lead;
    recipe_t active;
    recipe_t shadow;
    int      lines_in_scan;                  // m
    pixel_t  rows [ROWS][STREAM_PIXELS];     // rows[0] is line n - 8, rows[8] the live line

    // flags of the last evaluated line, by own pixel
    bit      inspected;
    bit      hit  [OWN_PIXELS];
    pixel_t  diff [OWN_PIXELS];
    int      clamp_first;        // first own pixel whose offsets were clamped, or -1
    int      clamp_first_inner;  // the same over own pixels 12 and up

    function new(int index = 0, bit edge_lead = 0);
      this.index     = index;
      this.edge_lead = edge_lead;
      reset();
    endfunction

    function void reset();
      active        = reset_recipe();
      shadow        = reset_recipe();
      lines_in_scan = 0;
      foreach (rows[r, p]) rows[r][p] = 0;
      clear_flags();
    endfunction

    function void clear_flags();
      inspected         = 0;
      clamp_first       = -1;
      clamp_first_inner = -1;
      foreach (hit[j]) begin
        hit[j]  = 0;
        diff[j] = 0;
      end
    endfunction

    // cfg_* write into the shadow registers; other addresses are ignored
    function void cfg_write(int address, logic [31:0] data);
      if (address >= 0 && address <= 3) shadow.component[address] = data;
      else if (address == 4) shadow.threshold = data[7:0];
    endfunction

    // A refused line start: the next accepted line is the first of a new count.
    function void refuse();
      lines_in_scan = 0;
    endfunction

    // Take an accepted line: switch recipe, count it and make it the live row.
    function void accept(const ref pixel_t stream [STREAM_PIXELS], input bit sof, input bit commit);
      if (commit) active = shadow;
      if (sof) lines_in_scan = 1;
      else if (lines_in_scan < ROWS) lines_in_scan++;
      for (int r = 0; r < ROWS - 1; r++) rows[r] = rows[r + 1];
      rows[ROWS - 1] = stream;
    endfunction

    // zero_tap (0 to 3 for a, b, d, e) reads that tap as 0, as a tap select
    // that never picks its column would; -1 reads every tap.
    function int neighbor(int x, int rx, int ry, int zero_tap = -1);
      int ix, fx, iy, fy;
      int a, b, d, e;
      int h0, h1, v;
      ix = rx >>> 5;
      fx = rx & 31;
      iy = ry >>> 5;
      fy = ry & 31;
      a  = zero_tap == 0 ? 0 : int'(rows[4 + iy][x + ix]);
      b  = zero_tap == 1 ? 0 : int'(rows[4 + iy][x + ix + 1]);
      d  = zero_tap == 2 ? 0 : int'(rows[5 + iy][x + ix]);
      e  = zero_tap == 3 ? 0 : int'(rows[5 + iy][x + ix + 1]);
      h0 = a * (32 - fx) + b * fx;
      h1 = d * (32 - fx) + e * fx;
      v  = h0 * (32 - fy) + h1 * fy;
      return (v + 512) >> 10;
    endfunction

    // Clamped offsets of own pixel j under a recipe; clamped tells whether a
    // clamp changed one of them.
    function void pixel_offsets(recipe_t recipe, int j, output int limited [4], output bit clamped);
      int r;
      clamped = 0;
      for (int i = 0; i < 4; i++) begin
        r          = round_offset(raw_offset(recipe.component[i], j));
        limited[i] = clamp_offset(r, (i % 2 == 0) ? DX_LIMIT : DY_LIMIT);
        if (limited[i] != r) clamped = 1;
      end
    endfunction

    // Clamped offsets of the four neighbors of own pixel j (+v1, -v1, +v2,
    // -v2) in 1/32 pixel and line; clamped tells whether a clamp changed one.
    function void neighbor_offsets(recipe_t recipe, int j, output int rx [4], output int ry [4],
                                   output bit clamped);
      int limited [4];
      pixel_offsets(recipe, j, limited, clamped);
      for (int n = 0; n < 4; n++) begin
        rx[n] = (n / 2 == 0) ? limited[DX1] : limited[DX2];
        ry[n] = (n / 2 == 0) ? limited[DY1] : limited[DY2];
        if (n % 2 == 1) begin
          rx[n] = -rx[n];
          ry[n] = -ry[n];
        end
      end
    endfunction

    // Differences of own pixel j to its neighbors +v1, -v1, +v2 and -v2.
    // With zero_neighbor >= 0, tap zero_tap of that neighbor reads 0 (see
    // neighbor).
    function void neighbor_differences(recipe_t recipe, int j, output int difference [4], output bit clamped,
                                       input int zero_neighbor = -1, input int zero_tap = -1);
      int rx [4];
      int ry [4];
      int x, center;
      neighbor_offsets(recipe, j, rx, ry, clamped);
      x      = OVERLAP + j;
      center = int'(rows[4][x]);
      for (int n = 0; n < 4; n++) begin
        difference[n] = center - neighbor(x, rx[n], ry[n], n == zero_neighbor ? zero_tap : -1);
        if (difference[n] < 0) difference[n] = -difference[n];
      end
    endfunction

    // Smallest difference of own pixel j under a recipe; clamped tells
    // whether a clamp changed one of its offsets.
    function int pixel_difference(recipe_t recipe, int j, output bit clamped,
                                  input int zero_neighbor = -1, input int zero_tap = -1);
      int difference [4];
      int best;
      neighbor_differences(recipe, j, difference, clamped, zero_neighbor, zero_tap);
      best = 255;
      for (int n = 0; n < 4; n++) if (difference[n] < best) best = difference[n];
      return best;
    endfunction

    // Flags of the live line under a recipe (normally the active one).
    function void evaluate(recipe_t recipe);
      bit clamped;
      int value;
      clear_flags();
      inspected = lines_in_scan >= ROWS;
      if (!inspected) return;
      for (int j = 0; j < OWN_PIXELS; j++) begin
        value = pixel_difference(recipe, j, clamped);
        if (clamped && clamp_first < 0) clamp_first = j;
        if (clamped && j >= OVERLAP && clamp_first_inner < 0) clamp_first_inner = j;
        if (edge_lead && j < OVERLAP) continue;
        diff[j] = pixel_t'(value);
        hit[j]  = value > int'(recipe.threshold);
      end
    endfunction

    function void line(const ref pixel_t stream [STREAM_PIXELS], input bit sof, input bit commit);
      accept(stream, sof, commit);
      evaluate(active);
    endfunction

    function logic [1:0] flag_hit(int pair);
      return {hit[2 * pair + 1], hit[2 * pair]};
    endfunction

    function logic [15:0] flag_diff(int pair);
      return {diff[2 * pair + 1], diff[2 * pair]};
    endfunction

    // Runs of the evaluated line as records, in reading order.
    function void records(output record_t list [$], input int line_number, input int scan_number);
      int first;
      int peak;
      list  = {};
      first = -1;
      peak  = 0;
      for (int j = 0; j <= OWN_PIXELS; j++) begin
        if (j < OWN_PIXELS && hit[j]) begin
          if (first < 0) begin
            first = j;
            peak  = 0;
          end
          if (int'(diff[j]) > peak) peak = int'(diff[j]);
        end else if (first >= 0) begin
          record_t record;
          int last;
          last          = j - 1;
          record.column = 12'((index % 2 == 0) ? own_column(index, first) : own_column(index, last));
          record.length = 10'(last - first);
          record.peak   = 8'(peak);
          record.strip  = 2'(index);
          record.line   = 24'(line_number);
          record.scan   = 8'(scan_number);
          list.push_back(record);
          first = -1;
        end
      end
    endfunction
  endclass

  // The top: four strips, line and scan numbers, records per strip.
  class c2c_top_model;
    c2c_strip_model strip [STRIPS];
    int unsigned    next_line;
    int unsigned    scan;
    int unsigned    line_number;   // number of the last accepted live line
    record_t        records [STRIPS][$];

    function new();
      for (int k = 0; k < STRIPS; k++) strip[k] = new(k, k == 0 || k == STRIPS - 1);
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < STRIPS; k++) strip[k].reset();
      next_line   = 0;
      scan        = 0;
      line_number = 0;
      for (int k = 0; k < STRIPS; k++) records[k] = {};
    endfunction

    // The core copy of a commit, written to every strip's shadow registers.
    function void load(recipe_t recipe [STRIPS]);
      for (int k = 0; k < STRIPS; k++) begin
        for (int i = 0; i < 4; i++) strip[k].cfg_write(i, recipe[k].component[i]);
        strip[k].cfg_write(4, {24'd0, recipe[k].threshold});
      end
    endfunction

    static function void stream_of(const ref pixel_t image [LINE_PIXELS], input int k,
                                   output pixel_t stream [STREAM_PIXELS]);
      int column;
      for (int p = 0; p < STREAM_PIXELS; p++) begin
        column    = stream_column(k, p);
        stream[p] = (column < 0) ? 8'd0 : image[column];
      end
    endfunction

    // An accepted line start with its 4,000-pixel line: numbers and rows.
    function void advance(const ref pixel_t image [LINE_PIXELS], input bit sof);
      pixel_t stream [STREAM_PIXELS];
      if (sof) begin
        scan        = (scan + 1) % 256;
        line_number = 0;
      end else begin
        line_number = next_line;
      end
      next_line = (line_number + 1) % (1 << 24);
      for (int k = 0; k < STRIPS; k++) begin
        stream_of(image, k, stream);
        strip[k].accept(stream, sof, 0);
      end
    endfunction

    // The same, with the strips' own recipe switch and their records.
    function void line(const ref pixel_t image [LINE_PIXELS], input bit sof, input bit commit);
      if (commit) for (int k = 0; k < STRIPS; k++) strip[k].active = strip[k].shadow;
      advance(image, sof);
      for (int k = 0; k < STRIPS; k++) begin
        strip[k].evaluate(strip[k].active);
        strip[k].records(records[k], center_line(), scan);
      end
    endfunction

    function int center_line();
      return int'((line_number - 4) % (1 << 24));
    endfunction

    // Records of strip k for the live line under a recipe.
    function void strip_records(int k, recipe_t recipe, output record_t list [$]);
      strip[k].evaluate(recipe);
      strip[k].records(list, center_line(), scan);
    endfunction
  endclass

  // Lattice image with planted defects
  class c2c_image;
    real    period_x1, period_y1;   // first cell vector, pixels and lines
    real    period_x2, period_y2;
    real    dual_x1, dual_y1, dual_x2, dual_y2;
    real    amplitude;
    int     noise;
    c2c_random random;

    function new(int unsigned seed, real px1, real py1, real px2, real py2,
                 real amplitude = 60.0, int noise = 2);
      real det;
      random    = new(seed);
      period_x1 = px1;
      period_y1 = py1;
      period_x2 = px2;
      period_y2 = py2;
      this.amplitude = amplitude;
      this.noise     = noise;
      // dual basis, so that the pattern repeats at both cell vectors
      det     = px1 * py2 - px2 * py1;
      dual_x1 =  py2 / det;
      dual_y1 = -px2 / det;
      dual_x2 = -py1 / det;
      dual_y2 =  px1 / det;
    endfunction

    function pixel_t value(real x, real y);
      real phase1, phase2, level;
      int  result;
      phase1 = 6.283185307179586 * (dual_x1 * x + dual_y1 * y);
      phase2 = 6.283185307179586 * (dual_x2 * x + dual_y2 * y);
      level  = 128.0 + amplitude * 0.5 * ($cos(phase1) + $cos(phase2));
      result = int'(level);
      if (noise > 0) result += random.range(-noise, noise);
      if (result < 0) result = 0;
      if (result > 255) result = 255;
      return pixel_t'(result);
    endfunction
  endclass

endpackage
