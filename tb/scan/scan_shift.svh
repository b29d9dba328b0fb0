// Scan shift through every chain

// The including bench declares CHAINS, clk, cycle, scan_in, scan_out and
// fail(). The chain lengths come from the chain tracer as plusargs.
localparam int SHIFT_MARGIN = 96;

int chain_length   [CHAINS];
bit chain_inverted [CHAINS];

// Read the traced chain lengths
function automatic void read_chains();
  int count;
  if (!$value$plusargs("chains=%d", count)) fail("no +chains from the chain tracer");
  else if (count != CHAINS) fail($sformatf("the tracer found %0d chains, the bench has %0d", count, CHAINS));
  for (int chain = 0; chain < CHAINS; chain++) begin
    int inverted;
    if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
      fail($sformatf("no traced length for chain %0d", chain));
      chain_length[chain] = 0;
    end
    inverted = 0;
    void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted));
    chain_inverted[chain] = inverted != 0;
  end
endfunction

// Pattern of each chain: alternating, a walking one, a walking zero, then
// a pseudo-random run, so that no other length lines the output up.
bit pattern [CHAINS][];

function automatic void make_patterns(int cycles);
  for (int chain = 0; chain < CHAINS; chain++) begin
    logic [15:0] state;
    state = 16'hace1 ^ 16'(chain * 16'h9e37);
    pattern[chain] = new[cycles];
    for (int index = 0; index < cycles; index++) begin
      if (index < 16) pattern[chain][index] = (index + chain) % 2;
      else if (index < 48) pattern[chain][index] = index - 16 == chain % 32;
      else if (index < 80) pattern[chain][index] = index - 48 != (chain * 7) % 32;
      else begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][index] = state[0];
      end
    end
  end
endfunction

// Shift every chain at once for the longest chain plus the margin. Inputs
// change at the falling edge, and scan_out is sampled there before them, so
// the sample at cycle s holds the bit that entered at cycle s - length.
task automatic shift_chains();
  int longest;
  int cycles;
  int first_known [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  logic expected;

  // Leave the inputs unknown until the pattern starts, so that the first
  // known bit at scan_out is the pattern's first
  scan_in = 'x;
  read_chains();
  longest = 0;
  foreach (chain_length[chain]) if (chain_length[chain] > longest) longest = chain_length[chain];
  cycles = longest + SHIFT_MARGIN;
  make_patterns(cycles);
  foreach (first_known[chain]) begin
    first_known[chain] = -1;
    compared[chain] = 0;
    wrong[chain] = 0;
  end
  $display("shift: %0d chains, longest %0d, %0d cycles", CHAINS, longest, cycles);

  for (int s = 0; s < cycles; s++) begin
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = chain_length[chain];
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = s;
      if (s < length) continue;
      expected = pattern[chain][s - length] ^ chain_inverted[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        wrong[chain]++;
        if (wrong[chain] <= 3)
          fail($sformatf("chain %0d: bit %0d came out as %b at cycle %0d, expected %b",
                         chain, s - length, scan_out[chain], s, expected));
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][s];
    if (s % 256 == 255) $display("shift: cycle %0d of %0d, %0d errors", s + 1, cycles, errors);
  end

  // Judge each chain: first known bit after exactly its length, all bits right
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (first_known[chain] != chain_length[chain])
      fail($sformatf("chain %0d: first known bit after %0d cycles, the chain has %0d flops",
                     chain, first_known[chain], chain_length[chain]));
    $display("shift: chain %0d length %0d, first bit out after %0d cycles, %0d bits compared, %0d wrong",
             chain, chain_length[chain], first_known[chain], compared[chain], wrong[chain]);
  end
endtask
