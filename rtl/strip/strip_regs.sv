// Strip recipe registers

module strip_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            cfg_we,
  input  logic [3:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  input  logic            line_commit,
  output logic [3:0][15:0] start_value,
  output logic [3:0][15:0] increment,
  output logic [7:0]      threshold
);

  localparam int COMPONENTS    = 4;
  localparam int THRESHOLD_REG = 4;

  logic                        cfg_we_q;
  logic [3:0]                  cfg_addr_q;
  logic [31:0]                 cfg_wdata_q;
  logic [COMPONENTS-1:0][31:0] shadow_component;
  logic [7:0]                  shadow_threshold;
  logic                        threshold_clk;
  logic                        active_clk;

  // Register the configuration port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we_q <= 1'b0;
    end else begin
      cfg_we_q <= cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Write shadow registers
  for (genvar c = 0; c < COMPONENTS; c++) begin : g_shadow
    logic        component_clk;
    logic [31:0] written;

    c2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_we_q & (cfg_addr_q == 4'(c))),
      .test_enable (scan_en),
      .gated_clk   (component_clk)
    );

    always_ff @(posedge component_clk or negedge rst_n) begin
      if (!rst_n) begin
        written <= '0;
      end else begin
        written <= cfg_wdata_q;
      end
    end

    assign shadow_component[c] = written;
  end

  c2c_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (cfg_we_q & (cfg_addr_q == 4'(THRESHOLD_REG))),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_threshold <= 8'hff;
    end else begin
      shadow_threshold <= cfg_wdata_q[7:0];
    end
  end

  // Copy shadows to the active registers at a committing line start. A write in the same
  // cycle reaches its shadow at this edge and waits for the next commit.
  c2c_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (line_commit),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_value <= '0;
      increment   <= '0;
      threshold   <= 8'hff;
    end else begin
      for (int c = 0; c < COMPONENTS; c++) begin
        start_value[c] <= shadow_component[c][15:0];
        increment[c]   <= shadow_component[c][31:16];
      end
      threshold <= shadow_threshold;
    end
  end

endmodule
