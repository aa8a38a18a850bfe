// one copy of a slice's arbitration valid, for the masks of 16 bits of its beat. Kept as a module
// through synthesis, so that the copies are not merged into one register that would drive all 512
// masks through a tree of repeaters.
(* keep_hierarchy *)
module rdx_merge_valid_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic line_grant,
  output logic arbitration_valid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arbitration_valid <= 1'b0;
    end else begin
      arbitration_valid <= line_grant;
    end
  end

endmodule
