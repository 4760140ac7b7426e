// Reset synchroniser, asserted and released through two flops
module rre_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    rst_n <= stage1;
  end

endmodule
