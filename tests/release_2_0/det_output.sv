// Release 2.0's det_output (rtl/top/det_output.sv at 7d8dccd), copied by tests/release_2_0/refresh.sh for the handshake bench and the lockstep comparison; do not edit
// Detection stream output registers at the east edge.
//
// A one-record skid register sits beside the output registers. A record leaves
// the prefetch buffer whenever the skid register is empty, into the output
// registers if they can take it and into the skid register if not, so the
// pop and the queue's credits never wait for det_tready. det_tready only
// selects the load of the output registers and of the skid valid flag.
module det_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        prefetch_valid,
  input  logic [47:0] prefetch_data,
  output logic        prefetch_pop,

  output logic [47:0] det_tdata,
  output logic        det_tvalid,
  output logic        det_tlast,
  input  logic        det_tready,

  output logic        idle
);

  logic [47:0] skid_data_q;
  logic        skid_valid_q;
  logic        available;
  logic [47:0] next_data;
  logic        take;

  assign prefetch_pop = !skid_valid_q && prefetch_valid;
  assign available    = skid_valid_q || prefetch_valid;
  assign next_data    = skid_valid_q ? skid_data_q : prefetch_data;
  assign take         = !det_tvalid || det_tready;

  // Skid register
  // It takes every popped record, so its load never waits for det_tready.
  logic clk_skid;

  clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (prefetch_pop),
    .test_enable (scan_en),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid_data_q <= prefetch_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= !take && available;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_tvalid <= 1'b0;
    end else if (take) begin
      det_tvalid <= available;
    end
  end

  // det_tready reaches this gate's enable, which must settle a subtree's
  // insertion delay before the flops' own clock edge.
  logic clk_output;

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (take && available),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      det_tdata <= 48'd0;
      det_tlast <= 1'b0;
    end else begin
      det_tdata <= next_data;
      det_tlast <= next_data[47];
    end
  end

  assign idle = !det_tvalid && !skid_valid_q;

endmodule
