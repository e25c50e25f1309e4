// Release 1.1's det_output (rtl/top/det_output.sv at 8fb1e72), copied by tests/gating/refresh_reference.sh for the lockstep comparison; do not edit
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
  always_ff @(posedge clk) begin
    if (prefetch_pop) begin
      skid_data_q <= prefetch_data;
    end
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
      det_tdata  <= 48'd0;
      det_tlast  <= 1'b0;
    end else if (take) begin
      det_tvalid <= available;
      if (available) begin
        det_tdata <= next_data;
        det_tlast <= next_data[47];
      end
    end
  end

  assign idle = !det_tvalid && !skid_valid_q;

endmodule
