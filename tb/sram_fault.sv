// Planted SRAM faults for the BIST runs, bound into every instance of the kit's memory model
package sram_fault_pkg;
  localparam int FAULTS = 4;
  int planted [FAULTS] = '{default: 0};
  bit counted = 1'b0;

  // Plusarg prefix of each fault: fault_ for the first, fault2_ to fault4_ for the others
  function automatic string prefix(int fault);
    return fault == 0 ? "fault_" : $sformatf("fault%0d_", fault + 1);
  endfunction
endpackage

module sram_fault #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    men,
  input logic                    wen,
  input logic [ADDRESS_BITS-1:0] addr,
  input logic [WIDTH-1:0]        din,
  input logic [WIDTH-1:0]        bm
);

  // Bit i of MBIST_STAT's map names this memory
  function automatic string sram_name(int index);
    if (index < 16)
      return $sformatf("dut.u_part%0d.u_line_buffer.g_sram[%0d].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.u_fault",
                       index / 4, index % 4);
    return $sformatf("dut.u_det_queue.u_bank%0d.u_macro.i_SRAM_1P_behavioral_bm_bist.u_fault", index - 16);
  endfunction

  // A netlist names the macro by an escaped identifier, which some simulators print with its
  // backslash and closing space, so both are dropped before the match.
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    foreach (path[i])
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, string'(path[i])};
    return plain;
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len())
      return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Fault selected by plusargs, at most one in each SRAM
  int sram = -1;
  string kind = "";
  int address = 0;
  int other = 0;
  int bit_index = 0;
  int stuck_value = 0;
  bit selected = 1'b0;

  initial begin
    string path;
    string prefix;
    int target;
    path = plain_path($sformatf("%m"));
    for (int index = 0; index < 18; index++)
      if (ends_with(path, {".", sram_name(index)}))
        sram = index;

    for (int fault = 0; fault < sram_fault_pkg::FAULTS; fault++) begin
      prefix = sram_fault_pkg::prefix(fault);
      if (sram >= 0 && $value$plusargs({prefix, "sram=%d"}, target) && target == sram) begin
        if (selected)
          $error("a second fault (%ssram) in SRAM %0d", prefix, sram);
        kind = "";
        address = 0;
        other = 0;
        bit_index = 0;
        stuck_value = 0;
        void'($value$plusargs({prefix, "kind=%s"}, kind));
        void'($value$plusargs({prefix, "address=%d"}, address));
        void'($value$plusargs({prefix, "other=%d"}, other));
        void'($value$plusargs({prefix, "bit=%d"}, bit_index));
        void'($value$plusargs({prefix, "value=%d"}, stuck_value));
        selected = 1'b1;
        sram_fault_pkg::planted[fault]++;
        $display("fault planted in SRAM %0d (%s): %s, address %0d, other %0d, bit %0d, value %0d", sram, path, kind,
                 address, other, bit_index, stuck_value);
        if (kind != "stuck" && kind != "decoder" && kind != "coupling")
          $error("unknown fault kind '%s'", kind);
        if (address >= 2 ** ADDRESS_BITS || other >= 2 ** ADDRESS_BITS || bit_index >= WIDTH)
          $error("fault outside this %0dx%0d memory", 2 ** ADDRESS_BITS, WIDTH);
        if (kind != "stuck" && other == address)
          $error("a %s fault needs two addresses", kind);
        if (kind == "coupling" && other > address)
          $error("a coupling fault needs the aggressor above the victim");
      end
    end
  end

  // Every fault that a run asks for must be planted exactly once
  initial begin
    int requested;
    #1;
    if (!sram_fault_pkg::counted) begin
      sram_fault_pkg::counted = 1'b1;
      for (int fault = 0; fault < sram_fault_pkg::FAULTS; fault++)
        if ($value$plusargs({sram_fault_pkg::prefix(fault), "sram=%d"}, requested)
            && sram_fault_pkg::planted[fault] != 1)
          $error("%ssram=%0d planted %0d times, expected exactly once", sram_fault_pkg::prefix(fault), requested,
                 sram_fault_pkg::planted[fault]);
    end
  end

  // The write of this edge is seen before the model's own update lands, and the fault acts on the
  // falling edge, after that update and before the next read.
  bit pending = 1'b0;
  logic [WIDTH-1:0] pending_data;
  logic [WIDTH-1:0] pending_mask;

  always @(posedge clk)
    if (selected && men === 1'b1 && wen === 1'b1 && int'(addr) == address) begin
      logic [WIDTH-1:0] written;
      written = (SRAM_1P_behavioral_bm_bist.memory[address] & ~bm) | (din & bm);
      if (kind == "decoder") begin
        pending = 1'b1;
        pending_data = din;
        pending_mask = bm;
      end else if (kind == "coupling" && SRAM_1P_behavioral_bm_bist.memory[address][bit_index] === 1'b0
                   && written[bit_index] === 1'b1) begin
        pending = 1'b1;
        pending_data = '1;
        pending_mask = WIDTH'(1) << bit_index;
      end
    end

  always @(negedge clk)
    if (selected) begin
      if (pending)
        SRAM_1P_behavioral_bm_bist.memory[other] = (SRAM_1P_behavioral_bm_bist.memory[other] & ~pending_mask)
                                                   | (pending_data & pending_mask);
      pending = 1'b0;
      if (kind == "stuck")
        SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = 1'(stuck_value);
    end

endmodule

bind SRAM_1P_behavioral_bm_bist sram_fault #(
  .WIDTH        (P_DATA_WIDTH),
  .ADDRESS_BITS (P_ADDR_WIDTH)
) u_fault (
  .clk  (CLK_MUX),
  .men  (MEN_MUX),
  .wen  (WEN_MUX),
  .addr (ADDR_MUX),
  .din  (DIN_MUX),
  .bm   (BM_MUX)
);
