// Ping-pong line buffers of two 256x32 SRAMs each, with beats 0 to 255 of a
// line in the first SRAM and 256 to 511 in the second. A line is read out to
// the window only once it is complete, so a buffer is never written and read
// at the same time, and the next complete line is read straight after the
// last word of the current one. Lines and frame-end markers also wait in one
// queue in arrival order, which puts each marker's token after the records of
// every earlier line.
module cfar_line_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_mode,

  // line bus
  input  logic             line_valid,
  output logic             line_ready,
  input  logic             line_first,
  input  logic [7:0]       line_index,
  input  logic             line_frame,
  input  logic             line_drop,
  input  logic             line_close,
  input  logic [31:0]      line_data,
  input  logic [36:0]      line_config,

  // cell stream to the window
  input  logic             cell_take,
  output logic             cell_valid,
  output logic [15:0]      cell_value,
  output logic             cell_first,
  output logic             cell_buffer,
  output logic [45:0]      buffer_meta0,
  output logic [45:0]      buffer_meta1,

  // order of lines and markers
  input  logic             line_retire,
  input  logic             token_written,
  output logic             marker_due,
  output logic             marker_parity,
  output logic             empty,

  // memory test port
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [31:0]      bist_din,
  output logic [3:0][31:0] read_data
);

  // buffers and their line copies
  logic [1:0]       buffer_busy;
  logic [1:0][45:0] buffer_meta;
  logic [1:0]       lines_held;
  logic [1:0]       markers_held;

  assign buffer_meta0 = buffer_meta[0];
  assign buffer_meta1 = buffer_meta[1];

  // start transfers
  logic start_line;
  logic start_marker;
  logic free_buffer;

  assign start_line   = line_valid & line_ready & line_first;
  assign start_marker = line_valid & line_ready & line_close & ~line_first;
  assign free_buffer  = buffer_busy[0];  // buffer 1 only while buffer 0 is taken

  // write side
  logic       write_active;
  logic       write_buffer;
  logic [8:0] write_beat;
  logic       beat;
  logic       last_beat;
  logic       line_complete;
  logic       drop_release;

  assign beat          = line_valid & write_active;
  assign last_beat     = beat & (write_beat == 9'd511);
  assign line_complete = last_beat & ~line_drop;
  assign drop_release  = last_beat & line_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_buffer <= 1'b0;
      write_beat   <= 9'd0;
    end else if (start_line) begin
      write_active <= 1'b1;
      write_buffer <= free_buffer;
      write_beat   <= 9'd1;
    end else if (beat) begin
      write_beat <= write_beat + 9'd1;
      if (last_beat) begin
        write_active <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_meta
    logic clk_meta;

    clock_gate u_cg_meta (
      .clk         (clk),
      .enable      ((start_line && free_buffer == 1'(b)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_meta)
    );

    always_ff @(posedge clk_meta or negedge rst_n) begin
      if (!rst_n) begin
        buffer_meta[b] <= '0;
      end else begin
        buffer_meta[b] <= {line_index, line_frame, line_config};
      end
    end
  end

  // complete lines waiting to be read, oldest first
  logic [1:0] complete_count;
  logic       complete_head;
  logic       complete_tail;
  logic       complete_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_count <= 2'd0;
      complete_head  <= 1'b0;
      complete_tail  <= 1'b0;
    end else begin
      case ({line_complete, complete_pop})
        2'b10: begin
          complete_count <= complete_count + 2'd1;
          if (complete_count == 2'd0) begin
            complete_head <= write_buffer;
          end else begin
            complete_tail <= write_buffer;
          end
        end
        2'b01: begin
          complete_count <= complete_count - 2'd1;
          complete_head  <= complete_tail;
        end
        2'b11: begin
          if (complete_count == 2'd1) begin
            complete_head <= write_buffer;
          end else begin
            complete_head <= complete_tail;
            complete_tail <= write_buffer;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // read side
  logic       read_active;
  logic       read_buffer;
  logic [8:0] read_word;
  logic       read_issue;
  logic       read_release;
  logic [1:0] words_stored;
  logic [1:0] words_in_flight;

  assign complete_pop = ~read_active & (complete_count != 2'd0);
  assign read_issue   = read_active & ((words_stored + words_in_flight) < 2'd2);
  assign read_release = read_issue & (read_word == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_buffer <= 1'b0;
      read_word   <= 9'd0;
    end else if (complete_pop) begin
      read_active <= 1'b1;
      read_buffer <= complete_head;
      read_word   <= 9'd0;
    end else if (read_issue) begin
      read_word <= read_word + 9'd1;
      if (read_release) begin
        read_active <= 1'b0;
      end
    end
  end

  // buffer ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start_line && free_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b1;
        end else if ((drop_release && write_buffer == 1'(b)) || (read_release && read_buffer == 1'(b))) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  // ready for the next start: a free buffer and room for a marker
  logic [1:0] lines_held_next;
  logic [1:0] markers_held_next;

  assign lines_held_next   = lines_held + {1'b0, start_line} - {1'b0, drop_release} - {1'b0, read_release};
  assign markers_held_next = markers_held + {1'b0, start_marker} - {1'b0, token_written};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_held   <= 2'd0;
      markers_held <= 2'd0;
      line_ready   <= 1'b0;
    end else begin
      lines_held   <= lines_held_next;
      markers_held <= markers_held_next;
      line_ready   <= ~bist_mode & (lines_held_next < 2'd2) & (markers_held_next < 2'd2);
    end
  end

  // SRAM ports, driven straight from registers
  logic [3:0]       sram_men;
  logic [3:0]       sram_wen;
  logic [3:0]       sram_ren;
  logic [3:0][7:0]  sram_addr;
  logic [31:0]      sram_din;
  logic [3:0][31:0] sram_dout;
  logic [1:0]       write_sram;
  logic [7:0]       write_addr;
  logic             write_now;
  logic [1:0]       read_sram;

  assign write_now  = start_line | beat;
  assign write_sram = start_line ? {free_buffer, 1'b0} : {write_buffer, write_beat[8]};
  assign write_addr = start_line ? 8'd0 : write_beat[7:0];
  assign read_sram  = {read_buffer, read_word[8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 4'd0;
      sram_wen <= 4'd0;
      sram_ren <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (write_now && write_sram == 2'(s)) begin
          sram_men[s] <= 1'b1;
          sram_wen[s] <= 1'b1;
          sram_ren[s] <= 1'b0;
        end else if (read_issue && read_sram == 2'(s)) begin
          sram_men[s] <= 1'b1;
          sram_wen[s] <= 1'b0;
          sram_ren[s] <= 1'b1;
        end else begin
          sram_men[s] <= 1'b0;
          sram_wen[s] <= 1'b0;
          sram_ren[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_addr
    logic write_here;
    logic clk_addr;

    assign write_here = write_now && write_sram == 2'(s);

    clock_gate u_cg_addr (
      .clk         (clk),
      .enable      ((write_here || (read_issue && read_sram == 2'(s))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_addr)
    );

    always_ff @(posedge clk_addr or negedge rst_n) begin
      if (!rst_n) begin
        sram_addr[s] <= 8'd0;
      end else if (write_here) begin
        sram_addr[s] <= write_addr;
      end else begin
        sram_addr[s] <= read_word[7:0];
      end
    end
  end

  logic clk_din;

  clock_gate u_cg_din (
    .clk         (clk),
    .enable      (write_now | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_din)
  );

  always_ff @(posedge clk_din or negedge rst_n) begin
    if (!rst_n) begin
      sram_din <= 32'd0;
    end else begin
      sram_din <= line_data;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_sram
    sram_256x32 u_sram (
      .clk       (clk),
      .bist_en   (bist_mode),
      .men       (sram_men[s]),
      .wen       (sram_wen[s]),
      .ren       (sram_ren[s]),
      .addr      (sram_addr[s]),
      .din       (sram_din),
      .dout      (sram_dout[s]),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  // Read data registered beside the SRAM pins. An SRAM's register loads only
  // in the cycle after that SRAM was read, by the line buffer or by the memory
  // test, since nothing uses it at other times.
  logic [3:0] sram_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        sram_read[s] <= bist_mode ? (bist_men & bist_ren) : (sram_men[s] & sram_ren[s]);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_read
    logic clk_read;

    clock_gate u_cg_read (
      .clk         (clk),
      .enable      (sram_read[s] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_read)
    );

    always_ff @(posedge clk_read or negedge rst_n) begin
      if (!rst_n) begin
        read_data[s] <= 32'd0;
      end else begin
        read_data[s] <= sram_dout[s];
      end
    end
  end

  // read pipeline: SRAM access, data register, then the word store
  logic [2:0]       flight_valid;
  logic [2:0][1:0]  flight_sram;
  logic [2:0]       flight_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 3'd0;
      flight_sram  <= '0;
      flight_first <= 3'd0;
    end else begin
      flight_valid <= {flight_valid[1:0], read_issue};
      flight_sram  <= {flight_sram[1:0], read_sram};
      flight_first <= {flight_first[1:0], read_word == 9'd0};
    end
  end

  assign words_in_flight = {1'b0, flight_valid[0]} + {1'b0, flight_valid[1]} + {1'b0, flight_valid[2]};

  // two-word store ahead of the window
  logic [1:0][31:0] word_data;
  logic [1:0]       word_first;
  logic [1:0]       word_buffer;
  logic             word_head;
  logic             word_tail;
  logic             half;
  logic             word_push;
  logic             word_pop;

  assign word_push = flight_valid[2];
  assign word_pop  = cell_take & cell_valid & half;

  for (genvar w = 0; w < 2; w++) begin : g_word
    logic clk_word;

    clock_gate u_cg_word (
      .clk         (clk),
      .enable      ((word_push && word_tail == 1'(w)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_word)
    );

    always_ff @(posedge clk_word or negedge rst_n) begin
      if (!rst_n) begin
        word_data[w]   <= 32'd0;
        word_first[w]  <= 1'b0;
        word_buffer[w] <= 1'b0;
      end else begin
        word_data[w]   <= read_data[flight_sram[2]];
        word_first[w]  <= flight_first[2];
        word_buffer[w] <= flight_sram[2][1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_head    <= 1'b0;
      word_tail    <= 1'b0;
      words_stored <= 2'd0;
      half         <= 1'b0;
    end else begin
      if (word_push) begin
        word_tail <= ~word_tail;
      end
      if (cell_take && cell_valid) begin
        half <= ~half;
      end
      if (word_pop) begin
        word_head <= ~word_head;
      end
      words_stored <= words_stored + {1'b0, word_push} - {1'b0, word_pop};
    end
  end

  assign cell_valid  = (words_stored != 2'd0);
  assign cell_value  = half ? word_data[word_head][31:16] : word_data[word_head][15:0];
  assign cell_first  = word_first[word_head] & ~half;
  assign cell_buffer = word_buffer[word_head];

  // Lines and markers in arrival order. A line stays until its last record,
  // so up to three lines (one read out, two in the buffers) and two markers
  // can be waiting.
  logic [7:0] order_marker;
  logic [7:0] order_parity;
  logic [2:0] order_head;
  logic [2:0] order_tail;
  logic [3:0] order_count;
  logic       order_push;
  logic       order_pop;
  logic       order_push_marker;
  logic       order_push_parity;

  assign order_push        = line_complete | start_marker;
  assign order_push_marker = start_marker;
  assign order_push_parity = start_marker ? line_frame : buffer_meta[write_buffer][37];
  assign order_pop         = line_retire | token_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_marker <= 8'd0;
      order_parity <= 8'd0;
      order_head   <= 3'd0;
      order_tail   <= 3'd0;
      order_count  <= 4'd0;
    end else begin
      if (order_push) begin
        order_marker[order_tail] <= order_push_marker;
        order_parity[order_tail] <= order_push_parity;
        order_tail               <= order_tail + 3'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 3'd1;
      end
      order_count <= order_count + {3'd0, order_push} - {3'd0, order_pop};
    end
  end

  assign marker_due    = (order_count != 4'd0) & order_marker[order_head];
  assign marker_parity = order_parity[order_head];
  assign empty         = (lines_held == 2'd0) & (markers_held == 2'd0) & (order_count == 4'd0);

  // Checks are armed once a reset has been seen at a clock edge. From a random power-up state the
  // first edges can come before the reset has reached these registers through the synchronizers.
  logic checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !line_retire || ((order_count != 4'd0) && !order_marker[order_head]))
    else $error("cfar_line_buffer: a line retired out of order");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !start_line || !buffer_busy[free_buffer])
    else $error("cfar_line_buffer: line started without a free buffer");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !order_push || (order_count < 4'd5))
    else $error("cfar_line_buffer: more than three lines and two markers waiting");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(word_push && words_stored == 2'd2))
    else $error("cfar_line_buffer: word store overflow");

  // The read register of an SRAM must be open in the cycle its data arrives, or the word store takes the word before.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !flight_valid[1] || sram_read[flight_sram[1]])
    else $error("cfar_line_buffer: read data arrives with its register closed");

endmodule
