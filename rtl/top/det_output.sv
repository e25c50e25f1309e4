// Detection stream output registers at the east edge
module det_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        prefetch_valid,
  input  logic [47:0] prefetch_data,
  output logic        prefetch_pop,
  output logic        record_sent,

  output logic [47:0] det_tdata,
  output logic        det_tvalid,
  output logic        det_tlast,
  input  logic        det_tready
);

  logic load;

  assign load         = !det_tvalid || det_tready;
  assign prefetch_pop = load && prefetch_valid;
  assign record_sent  = det_tvalid && det_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_tvalid <= 1'b0;
      det_tdata  <= 48'd0;
      det_tlast  <= 1'b0;
    end else if (load) begin
      det_tvalid <= prefetch_valid;
      if (prefetch_valid) begin
        det_tdata <= prefetch_data;
        det_tlast <= prefetch_data[47];
      end
    end
  end

endmodule
