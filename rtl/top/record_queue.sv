// Record queue and stream output

module record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  merging,
  input  logic [1:0]  in_valid,
  input  logic [63:0] in_first,
  input  logic [63:0] in_second,
  output logic [1:0]  in_room,

  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  input  logic        rec_tready,

  output logic [9:0]  level
);

  localparam int CAPACITY = 512;
  localparam int SLOTS    = 4;

  // Records held, counted from the SRAM write to the stream transfer. The
  // ready input only selects between sums, which keeps it off the adders.
  logic       transfer;
  logic [1:0] writes;
  logic [9:0] held;
  logic [9:0] promised;

  assign transfer = rec_tvalid & rec_tready;
  assign writes   = 2'(in_valid[0]) + 2'(in_valid[1]);
  assign held     = level + 10'(writes);
  assign promised = held + 10'(merging);

  // Room for the next merge, counting the records merged in this cycle
  logic room_two;
  logic room_one;
  logic room_one_more;

  assign room_two      = promised <= 10'(CAPACITY - 2);
  assign room_one      = promised <= 10'(CAPACITY - 1);
  assign room_one_more = promised <= 10'(CAPACITY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level   <= '0;
      in_room <= 2'b11;
    end else begin
      level   <= transfer ? held - 10'd1 : held;
      in_room <= transfer ? {room_one, room_one_more} : {room_two, room_one};
    end
  end

  // Write up to two entries, even entries to one SRAM and odd to the other
  logic [9:0]  write_ptr;
  logic        even_write;
  logic        odd_write;
  logic [7:0]  even_write_addr;
  logic [63:0] even_wdata;
  logic [63:0] odd_wdata;

  assign even_write      = write_ptr[0] ? in_valid[1] : in_valid[0];
  assign odd_write       = write_ptr[0] ? in_valid[0] : in_valid[1];
  assign even_write_addr = write_ptr[8:1] + 8'(write_ptr[0]);
  assign even_wdata      = write_ptr[0] ? in_second : in_first;
  assign odd_wdata       = write_ptr[0] ? in_first : in_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 10'(writes);
    end
  end

  // Read in order when the entry's SRAM is not being written and the
  // output slots can take the word
  logic [9:0] read_ptr;
  logic       read;
  logic       even_read;
  logic       odd_read;
  logic       read_1;
  logic       read_2;
  logic       odd_1;
  logic       odd_2;
  logic       out_valid;
  logic [1:0] spare_count;
  logic [2:0] slots_used;

  assign slots_used = 3'(out_valid) + 3'(spare_count) + 3'(read_1) + 3'(read_2);
  assign read       = (read_ptr != write_ptr)
                    & (read_ptr[0] ? ~odd_write : ~even_write)
                    & (slots_used < 3'(SLOTS));
  assign even_read  = read & ~read_ptr[0];
  assign odd_read   = read & read_ptr[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_1   <= 1'b0;
      read_2   <= 1'b0;
      odd_1    <= 1'b0;
      odd_2    <= 1'b0;
    end else begin
      if (read) begin
        read_ptr <= read_ptr + 10'd1;
      end
      read_1 <= read;
      read_2 <= read_1;
      odd_1  <= read_ptr[0];
      odd_2  <= odd_1;
    end
  end

  // SRAMs
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  c2c_sram_256x64 u_sram_even (
    .clk    (clk),
    .enable (even_write | even_read),
    .write  (even_write),
    .read   (even_read),
    .addr   (even_write ? even_write_addr : read_ptr[8:1]),
    .wdata  (even_wdata),
    .rdata  (even_rdata)
  );

  c2c_sram_256x64 u_sram_odd (
    .clk    (clk),
    .enable (odd_write | odd_read),
    .write  (odd_write),
    .read   (odd_read),
    .addr   (odd_write ? write_ptr[8:1] : read_ptr[8:1]),
    .wdata  (odd_wdata),
    .rdata  (odd_rdata)
  );

  // Capture read data at the macro pins, with no logic in front
  logic [63:0] even_capture;
  logic [63:0] odd_capture;
  logic [63:0] arriving;

  always_ff @(posedge clk) begin
    even_capture <= even_rdata;
    odd_capture  <= odd_rdata;
  end

  assign arriving = odd_2 ? odd_capture : even_capture;

  // Spare slots behind the output register
  localparam int SPARES = SLOTS - 1;

  logic [1:0]  spare_write_ptr;
  logic [1:0]  spare_read_ptr;
  logic        out_free;
  logic        from_spare;
  logic        to_spare;
  logic [63:0] spare [SPARES];

  assign out_free   = ~out_valid | rec_tready;
  assign from_spare = out_free & (spare_count != 2'd0);
  assign to_spare   = read_2 & ~(out_free & spare_count == 2'd0);

  function automatic logic [1:0] next_slot(logic [1:0] slot);
    return (slot == 2'(SPARES - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_write_ptr <= '0;
      spare_read_ptr  <= '0;
      spare_count     <= '0;
    end else begin
      if (to_spare) begin
        spare_write_ptr <= next_slot(spare_write_ptr);
      end
      if (from_spare) begin
        spare_read_ptr <= next_slot(spare_read_ptr);
      end
      spare_count <= spare_count + 2'(to_spare) - 2'(from_spare);
    end
  end

  for (genvar i = 0; i < SPARES; i++) begin : g_spare
    logic spare_clk;

    c2c_clock_gate u_gate (
      .clk         (clk),
      .enable      (to_spare && spare_write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    logic [63:0] value;

    always_ff @(posedge spare_clk) begin
      value <= arriving;
    end

    assign spare[i] = value;
  end

  logic [63:0] spare_head;

  always_comb begin
    case (spare_read_ptr)
      2'd1:    spare_head = spare[1];
      2'd2:    spare_head = spare[2];
      default: spare_head = spare[0];
    endcase
  end

  // Output register; the ready input acts in the cycle it is seen. The next
  // record is chosen without the ready input, which then only enables the load.
  logic [63:0] next_record;
  logic        next_valid;

  assign next_record = (spare_count != 2'd0) ? spare_head : arriving;
  assign next_valid  = (spare_count != 2'd0) | read_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && next_valid) begin
      rec_tdata <= next_record;
    end
  end

  assign rec_tvalid = out_valid;

endmodule
