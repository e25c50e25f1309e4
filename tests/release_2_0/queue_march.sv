// Release 2.0's queue_march (rtl/top/queue_march.sv at 7d8dccd), copied by tests/release_2_0/refresh.sh for the handshake bench and the lockstep comparison; do not edit
// March C- engine for the two detection queue SRAMs.
//
// Both banks run the same operations on their BIST ports: up w0, up r0 w1,
// up r1 w0, down r0 w1, down r1 w0, up r0, with all-zero and all-one words.
// Read data comes back through the queue's read registers two cycles after
// the read. Each bank compares it there with its own copy of the expected bit
// into a mismatch flag, which sets that bank's fail bit a cycle later.
module queue_march (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  output logic        done,
  output logic [1:0]  fail,

  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [47:0] bist_din,
  input  logic [47:0] bank0_read,
  input  logic [47:0] bank1_read
);

  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic       run_q;
  logic       active_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       write_phase_q;
  logic [2:0] flush_q;
  logic       descending_q;

  // Operations of the current element
  logic has_read;
  logic has_write;
  logic read_value;
  logic write_value;
  logic descending;
  logic doing_read;
  logic doing_write;
  logic step_done;
  logic address_last;

  always_comb begin
    has_read    = (element_q != 3'd0);
    has_write   = (element_q != ELEMENT_LAST);
    read_value  = (element_q == 3'd2) || (element_q == 3'd4);
    write_value = (element_q == 3'd1) || (element_q == 3'd3);
  end

  assign descending = descending_q;

  assign doing_read   = active_q && has_read && !write_phase_q;
  assign doing_write  = active_q && has_write && (write_phase_q || !has_read);
  assign step_done    = active_q && (doing_write || !has_write);
  assign address_last = descending ? (address_q == 8'd0) : (address_q == 8'd255);

  assign bist_men  = doing_read || doing_write;
  assign bist_wen  = doing_write;
  assign bist_ren  = doing_read;
  assign bist_addr = address_q;
  assign bist_din  = {48{write_value}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q         <= 1'b0;
      active_q      <= 1'b0;
      element_q     <= 3'd0;
      address_q     <= 8'd0;
      write_phase_q <= 1'b0;
      flush_q       <= 3'd0;
      descending_q  <= 1'b0;
      done          <= 1'b0;
    end else begin
      run_q <= run;
      if (run && !run_q) begin
        active_q      <= 1'b1;
        element_q     <= 3'd0;
        address_q     <= 8'd0;
        write_phase_q <= 1'b0;
        descending_q  <= 1'b0;
        done          <= 1'b0;
      end else if (!run) begin
        active_q <= 1'b0;
        flush_q  <= 3'd0;
        done     <= 1'b0;
      end else if (active_q) begin
        if (doing_read && has_write) begin
          write_phase_q <= 1'b1;
        end
        if (step_done) begin
          write_phase_q <= 1'b0;
          if (address_last) begin
            if (element_q == ELEMENT_LAST) begin
              active_q <= 1'b0;
              flush_q  <= 3'd4;
            end else begin
              element_q <= element_q + 3'd1;
              // Elements 3 and 4 run downwards
              if ((element_q == 3'd2) || (element_q == 3'd3)) begin
                address_q    <= 8'd255;
                descending_q <= 1'b1;
              end else begin
                address_q    <= 8'd0;
                descending_q <= 1'b0;
              end
            end
          end else if (descending) begin
            address_q <= address_q - 8'd1;
          end else begin
            address_q <= address_q + 8'd1;
          end
        end
      end else if (flush_q != 3'd0) begin
        // Wait for the last reads to reach fail
        flush_q <= flush_q - 3'd1;
        if (flush_q == 3'd1) begin
          done <= 1'b1;
        end
      end
    end
  end

  // Compare beside each bank, two cycles after the read
  // The expected bit is copied once per bank, so that neither copy fans out
  // across the SRAM stack, and each 48-bit compare ends in that bank's flag.
  logic       compare_valid_q;
  logic       compare_value_q;
  logic [1:0] check_q;
  logic [1:0] expected_q;
  logic [1:0] mismatch_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      compare_value_q <= 1'b0;
      check_q         <= 2'b00;
      expected_q      <= 2'b00;
      mismatch_q      <= 2'b00;
    end else begin
      compare_valid_q <= doing_read;
      compare_value_q <= read_value;
      check_q         <= {2{compare_valid_q}};
      expected_q      <= {2{compare_value_q}};
      mismatch_q[0]   <= check_q[0] && (bank0_read != {48{expected_q[0]}});
      mismatch_q[1]   <= check_q[1] && (bank1_read != {48{expected_q[1]}});
    end
  end

  // Result of each bank, a cycle after the compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 2'b00;
    end else if (run && !run_q) begin
      fail <= 2'b00;
    end else begin
      fail <= fail | mismatch_q;
    end
  end

endmodule
