// Release 2.0's det_queue (rtl/top/det_queue.sv at 7d8dccd), copied by tests/release_2_0/refresh.sh for the handshake bench and the lockstep comparison; do not edit
// Detection queue of 512 records in two SRAM banks, interleaved by entry parity.
//
// A read and a write go to different banks in one cycle. On a clash the read
// wins and the write waits a cycle, after which both pointers sit on opposite
// banks and stream together. Read data is registered beside each bank, then
// the bank select writes it into a four-entry prefetch buffer. Reads are issued
// against four credits, one for each record between the read and the pop from
// that buffer, so the buffer never overflows. The output stage pops without
// waiting for det_tready, which therefore reaches neither the credits nor an
// SRAM pin.
module det_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Write from the collector
  input  logic        write_valid,
  input  logic [47:0] write_data,
  output logic        write_ready,

  // Prefetch buffer to the output
  output logic        prefetch_valid,
  output logic [47:0] prefetch_data,
  input  logic        prefetch_pop,

  output logic        idle,
  output logic        full,

  // Memory BIST
  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din,
  output logic [47:0] bank0_read_q,
  output logic [47:0] bank1_read_q
);

  localparam logic [2:0] CREDITS = 3'd4;

  // Pointers and counts
  // The next count is one of three values prepared from registers, so the
  // write decision only selects among them.
  logic [8:0] write_pointer_q;
  logic [8:0] read_pointer_q;
  logic [9:0] stored_q;
  logic       stored_zero_q;
  logic       stored_one_q;
  logic       full_q;
  logic [2:0] credit_q;
  logic       credit_zero_q;
  logic       credit_one_q;
  logic       issue_q;
  logic       write_fire;
  logic       stored_up;
  logic       stored_down;
  logic       credit_up;
  logic       credit_down;
  logic [9:0] stored_next;
  logic [2:0] credit_next;
  logic       stored_left;
  logic       credit_left;

  assign write_ready = !full_q && !bist_mode && !(issue_q && (read_pointer_q[0] == write_pointer_q[0]));
  assign write_fire  = write_valid && write_ready;
  assign stored_up   = write_fire && !issue_q;
  assign stored_down = issue_q && !write_fire;
  assign credit_up   = prefetch_pop && !issue_q;
  assign credit_down = issue_q && !prefetch_pop;

  always_comb begin
    if (stored_up) begin
      stored_next = stored_q + 10'd1;
      stored_left = 1'b1;
    end else if (stored_down) begin
      stored_next = stored_q - 10'd1;
      stored_left = !stored_one_q;
    end else begin
      stored_next = stored_q;
      stored_left = !stored_zero_q;
    end
    if (credit_up) begin
      credit_next = credit_q + 3'd1;
      credit_left = 1'b1;
    end else if (credit_down) begin
      credit_next = credit_q - 3'd1;
      credit_left = !credit_one_q;
    end else begin
      credit_next = credit_q;
      credit_left = !credit_zero_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 9'd0;
      read_pointer_q  <= 9'd0;
      stored_q        <= 10'd0;
      stored_zero_q   <= 1'b1;
      stored_one_q    <= 1'b0;
      full_q          <= 1'b0;
      credit_q        <= CREDITS;
      credit_zero_q   <= 1'b0;
      credit_one_q    <= 1'b0;
      issue_q         <= 1'b0;
    end else begin
      stored_q      <= stored_next;
      stored_zero_q <= (stored_next == 10'd0);
      stored_one_q  <= (stored_next == 10'd1);
      full_q        <= (stored_next == 10'd512);
      credit_q      <= credit_next;
      credit_zero_q <= (credit_next == 3'd0);
      credit_one_q  <= (credit_next == 3'd1);
      issue_q       <= stored_left && credit_left && !bist_mode;
      if (write_fire) begin
        write_pointer_q <= write_pointer_q + 9'd1;
      end
      if (issue_q) begin
        read_pointer_q <= read_pointer_q + 9'd1;
      end
    end
  end

  // Bank access
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [47:0] bank0_dout;
  logic [47:0] bank1_dout;

  assign bank_read[0]  = issue_q && !read_pointer_q[0];
  assign bank_read[1]  = issue_q && read_pointer_q[0];
  assign bank_write[0] = write_fire && !write_pointer_q[0];
  assign bank_write[1] = write_fire && write_pointer_q[0];

  sram_256x48 u_bank0 (
    .clk       (clk),
    .bist_en   (bist_mode),
    .men       (bank_read[0] || bank_write[0]),
    .wen       (bank_write[0]),
    .ren       (bank_read[0]),
    .addr      (bank_read[0] ? read_pointer_q[8:1] : write_pointer_q[8:1]),
    .din       (write_data),
    .dout      (bank0_dout),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_256x48 u_bank1 (
    .clk       (clk),
    .bist_en   (bist_mode),
    .men       (bank_read[1] || bank_write[1]),
    .wen       (bank_write[1]),
    .ren       (bank_read[1]),
    .addr      (bank_read[1] ? read_pointer_q[8:1] : write_pointer_q[8:1]),
    .din       (write_data),
    .dout      (bank1_dout),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // Read registers beside the banks
  // A bank's register loads only in the cycle after that bank was read, by the
  // queue or by the memory test. The prefetch buffer and the test's compare
  // use it only in the cycle after that load, so the held value is never read.
  logic [1:0] bank_read_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_last_q <= 2'b00;
    end else begin
      bank_read_last_q[0] <= bank_read[0] || bist_ren;
      bank_read_last_q[1] <= bank_read[1] || bist_ren;
    end
  end

  logic clk_bank0_read;
  logic clk_bank1_read;

  clock_gate u_cg_bank0_read (
    .clk         (clk),
    .enable      (bank_read_last_q[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_bank0_read)
  );

  clock_gate u_cg_bank1_read (
    .clk         (clk),
    .enable      (bank_read_last_q[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_bank1_read)
  );

  always_ff @(posedge clk_bank0_read) begin
    bank0_read_q <= bank0_dout;
  end

  always_ff @(posedge clk_bank1_read) begin
    bank1_read_q <= bank1_dout;
  end

  logic read_pending_q;
  logic read_bank_q;
  logic read_valid_q;
  logic read_valid_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q    <= 1'b0;
      read_bank_q       <= 1'b0;
      read_valid_q      <= 1'b0;
      read_valid_bank_q <= 1'b0;
    end else begin
      read_pending_q    <= issue_q;
      read_bank_q       <= read_pointer_q[0];
      read_valid_q      <= read_pending_q;
      read_valid_bank_q <= read_bank_q;
    end
  end

  // Prefetch buffer
  logic [3:0][47:0] prefetch_q;
  logic [1:0]  prefetch_write_q;
  logic [1:0]  prefetch_read_q;
  logic [2:0]  prefetch_count_q;

  for (genvar e = 0; e < 4; e++) begin : g_prefetch
    logic clk_prefetch;

    clock_gate u_cg_prefetch (
      .clk         (clk),
      .enable      (read_valid_q && (prefetch_write_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (clk_prefetch)
    );

    always_ff @(posedge clk_prefetch) begin
      prefetch_q[e] <= read_valid_bank_q ? bank1_read_q : bank0_read_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write_q <= 2'd0;
      prefetch_read_q  <= 2'd0;
      prefetch_count_q <= 3'd0;
    end else begin
      prefetch_count_q <= prefetch_count_q + {2'd0, read_valid_q} - {2'd0, prefetch_pop};
      if (read_valid_q) begin
        prefetch_write_q <= prefetch_write_q + 2'd1;
      end
      if (prefetch_pop) begin
        prefetch_read_q <= prefetch_read_q + 2'd1;
      end
    end
  end

  assign prefetch_valid = (prefetch_count_q != 3'd0);
  assign prefetch_data  = prefetch_q[prefetch_read_q];

  // The queue holds 512 records in this cycle
  assign full = full_q;

  // Every credit back means no record is stored, in flight or in the buffer
  assign idle = stored_zero_q && (credit_q == CREDITS);

endmodule
