// Reset synchronizer from a raw active-low level to a synchronous active-high reset.
module ftl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic run_meta;  // first stage, may go metastable

  // Both stages are plain flops because the scan flops of the library have
  // no asynchronous reset, so assertion also waits for two clock edges.
  always_ff @(posedge clk) begin
    run_meta <= rst_n_in;
    rst      <= ~run_meta;
  end

endmodule
