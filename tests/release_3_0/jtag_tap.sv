// Release 3.0's jtag_tap (rtl/top/jtag_tap.sv at 2d9b10f), copied by tests/release_3_0/refresh.sh for the TAP and ring benches' bad inputs; do not edit
// IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST registers.
//
// MBIST_CTRL takes a start request that is passed to the core as a level once
// the previous handshake has ended. When the core's done level arrives, the
// TAP takes the core's map of failing SRAMs and keeps it only if done is still
// high three cycles later, since a core reset in that window clears the map. It
// then withdraws the request, and MBIST_STAT and MBIST_MAP show the result
// until the next request. A dropped map leaves the request set, so the core
// runs the BIST again after its reset.
module jtag_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // Memory BIST handshake with the core
  output logic bist_request,
  input  logic        bist_done,
  input  logic [17:0] bist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_MBIST_MAP  = 4'b1010;

  localparam logic [31:0] IDCODE_VALUE = 32'h1CFA_0001;

  // State machine
  logic [3:0] state_q;
  logic [3:0] state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift_q;
  logic [3:0] instruction_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q    <= 4'b0000;
      instruction_q <= IR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: instruction_q <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= 4'b0001;
        SHIFT_IR:         ir_shift_q <= {tdi, ir_shift_q[3:1]};
        UPDATE_IR:        instruction_q <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // BIST request and result
  logic done_sync;
  logic done_seen_q;
  logic start_pending_q;
  logic        done_flag_q;
  logic [17:0] map_taken_q;
  logic [1:0]  confirm_q;
  logic [17:0] fail_map_q;
  logic        fail;
  logic        busy;
  logic        start_write;

  sync_2ff u_sync_done (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  assign busy = start_pending_q || bist_request;
  assign fail = (fail_map_q != 18'd0);

  // Data registers
  logic [31:0] dr_shift_q;

  assign start_write = (state_q == UPDATE_DR) && (instruction_q == IR_MBIST_CTRL) && dr_shift_q[0];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= 32'd0;
    end else if (state_q == CAPTURE_DR) begin
      case (instruction_q)
        IR_IDCODE:     dr_shift_q <= IDCODE_VALUE;
        IR_MBIST_CTRL: dr_shift_q <= {31'd0, busy};
        IR_MBIST_STAT: dr_shift_q <= {29'd0, fail, done_flag_q, busy};
        IR_MBIST_MAP:  dr_shift_q <= {14'd0, fail_map_q};
        default:       dr_shift_q <= 32'd0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (instruction_q)
        IR_IDCODE:     dr_shift_q <= {tdi, dr_shift_q[31:1]};
        IR_MBIST_STAT: dr_shift_q[2:0] <= {tdi, dr_shift_q[2:1]};
        IR_MBIST_MAP:  dr_shift_q[17:0] <= {tdi, dr_shift_q[17:1]};
        default:       dr_shift_q[0] <= tdi;
      endcase
    end
  end

  // A new request waits until the core has dropped the done level of the last one
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending_q <= 1'b0;
      bist_request    <= 1'b0;
      done_seen_q     <= 1'b0;
      done_flag_q     <= 1'b0;
      map_taken_q     <= 18'd0;
      confirm_q       <= 2'd0;
      fail_map_q      <= 18'd0;
    end else begin
      done_seen_q <= done_sync;
      if (start_write && !busy) begin
        start_pending_q <= 1'b1;
        done_flag_q     <= 1'b0;
        fail_map_q      <= 18'd0;
      end else if (start_pending_q && !done_sync) begin
        start_pending_q <= 1'b0;
        bist_request    <= 1'b1;
      end

      // Map taken on done, kept once done has stayed high for three more cycles
      if (bist_request && done_sync && !done_seen_q) begin
        map_taken_q <= bist_fail;
        confirm_q   <= 2'd1;
      end else if (confirm_q != 2'd0) begin
        if (!done_sync) begin
          confirm_q <= 2'd0;
        end else if (confirm_q == 2'd3) begin
          confirm_q    <= 2'd0;
          bist_request <= 1'b0;
          done_flag_q  <= 1'b1;
          fail_map_q   <= map_taken_q;
        end else begin
          confirm_q <= confirm_q + 2'd1;
        end
      end
    end
  end

  // Test data out, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo <= dr_shift_q[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
