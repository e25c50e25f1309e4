// March C- engine for the four line-buffer SRAMs, run through their test pins.
// The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and
// up(r0), with all-zero and all-one words. All four SRAMs get the same access
// each cycle, and read data is checked from the registers beside their pins,
// three cycles after the read was issued, and each SRAM has its own fail bit.
module cfar_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,
  input  logic             bist_run,
  output logic             bist_done,
  output logic [3:0]       bist_fail,

  // SRAM test port
  output logic             men,
  output logic             wen,
  output logic             ren,
  output logic [7:0]       addr,
  output logic [31:0]      din,
  input  logic [3:0][31:0] read_data
);

  logic       run_seen;
  logic       active;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [1:0] drain;
  logic       data_bit;
  logic [2:0] check_valid;
  logic [2:0] check_value;

  // operation of this cycle
  logic descending;
  logic two_ops;
  logic do_read;
  logic read_value;
  logic write_value;
  logic last_address;
  logic element_end;

  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign do_read      = (element != 3'd0) & ~second;
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign write_value  = (element == 3'd1) | (element == 3'd3);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end  = last_address & (second | ~two_ops);

  logic start;

  assign start = bist_mode & bist_run & ~run_seen & ~active;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen  <= 1'b0;
      active    <= 1'b0;
      element   <= 3'd0;
      address   <= 8'd0;
      second    <= 1'b0;
      drain     <= 2'd0;
      bist_done <= 1'b0;
      bist_fail <= 4'b0000;
    end else begin
      run_seen <= bist_run;
      if (!bist_mode) begin
        active    <= 1'b0;
        drain     <= 2'd0;
        bist_done <= 1'b0;
      end else if (start) begin
        active    <= 1'b1;
        element   <= 3'd0;
        address   <= 8'd0;
        second    <= 1'b0;
        bist_done <= 1'b0;
        bist_fail <= 4'b0000;
      end else if (active) begin
        if (two_ops && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (element_end) begin
            if (element == 3'd5) begin
              active <= 1'b0;
              drain  <= 2'd3;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end else begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
        if (drain == 2'd1) begin
          bist_done <= 1'b1;
        end
      end else if (!bist_run) begin
        bist_done <= 1'b0;
      end
      if (check_valid[2]) begin
        for (int s = 0; s < 4; s++) begin
          if (read_data[s] != {32{check_value[2]}}) begin
            bist_fail[s] <= 1'b1;
          end
        end
      end
    end
  end

  // test pins, straight from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men      <= 1'b0;
      wen      <= 1'b0;
      ren      <= 1'b0;
      addr     <= 8'd0;
      data_bit <= 1'b0;
    end else begin
      men      <= active & bist_mode;
      wen      <= active & ~do_read;
      ren      <= active & do_read;
      addr     <= address;
      data_bit <= write_value;
    end
  end

  assign din = {32{data_bit}};

  // expected read data, aligned with the registers beside the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 3'd0;
      check_value <= 3'd0;
    end else begin
      check_valid <= {check_valid[1:0], active & do_read & bist_mode};
      check_value <= {check_value[1:0], read_value};
    end
  end

endmodule
