// Hit FIFO at the partition edge: flop storage behind an output register
module cfar_hit_fifo #(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       write_valid,
  input  logic [47:0]                write_data,
  output logic [$clog2(DEPTH+1)-1:0] occupancy,
  output logic                       hit_valid,
  input  logic                       hit_ready,
  output logic [47:0]                hit_data
);

  localparam int STORE = DEPTH - 1;
  localparam int PW    = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int CW    = $clog2(DEPTH + 1);

  logic [STORE-1:0][47:0] store;
  logic [PW-1:0]          head;
  logic [PW-1:0]          tail;
  logic [CW-1:0]          stored;
  logic                   output_free;
  logic                   load_output;
  logic                   bypass;
  logic                   store_write;

  assign output_free = ~hit_valid | hit_ready;
  assign load_output = output_free & (stored != '0);
  assign bypass      = output_free & (stored == '0) & write_valid;
  assign store_write = write_valid & ~bypass;

  function automatic logic [PW-1:0] wrap_next(input logic [PW-1:0] index);
    return (index == PW'(STORE - 1)) ? '0 : index + PW'(1);
  endfunction

  // output register
  logic clk_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else if (output_free) begin
      hit_valid <= load_output | bypass;
    end
  end

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (load_output | bypass | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      hit_data <= 48'd0;
    end else if (load_output) begin
      hit_data <= store[head];
    end else begin
      hit_data <= write_data;
    end
  end

  // storage
  for (genvar e = 0; e < STORE; e++) begin : g_store
    logic clk_store;

    clock_gate u_cg_store (
      .clk         (clk),
      .enable      ((store_write && tail == PW'(e)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_store)
    );

    always_ff @(posedge clk_store or negedge rst_n) begin
      if (!rst_n) begin
        store[e] <= 48'd0;
      end else begin
        store[e] <= write_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      stored <= '0;
    end else begin
      if (store_write) begin
        tail <= wrap_next(tail);
      end
      if (load_output) begin
        head <= wrap_next(head);
      end
      stored <= stored + CW'(store_write) - CW'(load_output);
    end
  end

  assign occupancy = stored + CW'(hit_valid);

  // Checks are armed once a reset has been seen at a clock edge. From a random power-up state the
  // first edges can come before the reset has reached these registers through the synchronizers.
  logic checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !store_write || (stored < CW'(STORE)) || load_output)
    else $error("cfar_hit_fifo: write into a full FIFO");

endmodule
