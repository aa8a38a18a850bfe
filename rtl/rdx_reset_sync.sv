module rdx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic metastable_n;

  // plain flops, since the scan flops of the kit have no asynchronous reset
  always_ff @(posedge clk) begin
    metastable_n <= rst_n;
    sync_rst_n <= metastable_n;
  end

endmodule
