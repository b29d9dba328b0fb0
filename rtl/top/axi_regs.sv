// AXI4-Lite register block

module axi_regs (
  input  logic         axi_clk,
  input  logic         rst_n,

  input  logic [11:2]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:2]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic [511:0] recipe,
  output logic [7:0]   threshold,
  output logic         commit_wait,
  input  logic         commit_copied,
  input  logic         commit_busy,

  output logic         status_clear,
  output logic [6:0]   status_mask,
  output logic         drops_clear,
  output logic         discards_clear,
  input  logic [6:0]   status,
  input  logic [31:0]  drops,
  input  logic [15:0]  discards,
  input  logic [9:0]   queue_level
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word indices of the registers
  localparam logic [9:0] CTRL      = 10'h000;
  localparam logic [9:0] STATUS    = 10'h001;
  localparam logic [9:0] THRESHOLD = 10'h002;
  localparam logic [9:0] DROPS     = 10'h003;
  localparam logic [9:0] DISCARDS  = 10'h004;
  localparam logic [9:0] QUEUE     = 10'h005;
  localparam logic [5:0] RECIPE    = 6'h04;

  function automatic logic mapped(logic [9:0] index);
    return index <= QUEUE || index[9:4] == RECIPE;
  endfunction

  // Write channel: both readies for one cycle, then the response
  logic       write_ready;
  logic       write_go;
  logic [9:0] write_index;

  assign write_go    = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_index = s_axi_awaddr;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready  <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else begin
      write_ready <= ~write_ready & ~s_axi_bvalid & s_axi_awvalid & s_axi_wvalid;
      if (write_go) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= mapped(write_index) ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;

  // Register writes
  logic write_ctrl;
  logic write_status;

  assign write_ctrl   = write_go & write_index == CTRL & s_axi_wstrb[0];
  assign write_status = write_go & write_index == STATUS & s_axi_wstrb[0];

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      recipe    <= '0;
      threshold <= 8'hFF;
    end else if (write_go) begin
      if (write_index == THRESHOLD && s_axi_wstrb[0]) begin
        threshold <= s_axi_wdata[7:0];
      end
      // One decoded enable a recipe byte, so that no write shifts data
      // into place by a computed offset
      for (int w = 0; w < 16; w++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_index == {RECIPE, 4'(w)} && s_axi_wstrb[b]) begin
            recipe[32*w + 8*b +: 8] <= s_axi_wdata[8*b +: 8];
          end
        end
      end
    end
  end

  // A COMMIT write waits here until the core has copied the recipe; a write
  // in the cycle that sees the copy starts the next commit
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_wait <= 1'b0;
    end else if (write_ctrl && s_axi_wdata[0]) begin
      commit_wait <= 1'b1;
    end else if (commit_copied) begin
      commit_wait <= 1'b0;
    end
  end

  // Clears for the core domain, one AXI cycle long
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear   <= 1'b0;
      status_mask    <= '0;
      drops_clear    <= 1'b0;
      discards_clear <= 1'b0;
    end else begin
      status_clear   <= write_status;
      drops_clear    <= write_go & write_index == DROPS;
      discards_clear <= write_go & write_index == DISCARDS;
      if (write_status) begin
        status_mask <= s_axi_wdata[6:0];
      end
    end
  end

  // Read channel: ready for one cycle, then the data
  logic       read_ready;
  logic       read_go;
  logic [9:0] read_index;
  logic [31:0] read_value;

  assign read_go    = read_ready & s_axi_arvalid;
  assign read_index = s_axi_araddr;

  always_comb begin
    read_value = '0;
    if (read_index[9:4] == RECIPE) begin
      read_value = recipe[32*read_index[3:0] +: 32];
    end else begin
      case (read_index)
        CTRL:      read_value = {31'd0, commit_wait | commit_busy};
        STATUS:    read_value = {25'd0, status};
        THRESHOLD: read_value = {24'd0, threshold};
        DROPS:     read_value = drops;
        DISCARDS:  read_value = {16'd0, discards};
        QUEUE:     read_value = {22'd0, queue_level};
        default:   read_value = '0;
      endcase
    end
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready   <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
    end else begin
      read_ready <= ~read_ready & ~s_axi_rvalid & s_axi_arvalid;
      if (read_go) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= mapped(read_index) ? OKAY : SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_go) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_arready = read_ready;

endmodule
