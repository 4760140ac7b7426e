// Two-port SRAM behind one wrapper, 64 bits wide, 128 or 64 words
module rre_sram_2p #(
  parameter int WORDS = 128
) (
  input  logic                     clk,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [63:0]              rdata,
  input  logic                     wen,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [63:0]              wdata,
  input  logic [63:0]              wmask
);

  if (WORDS == 128) begin : g_words128
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end else if (WORDS == 64) begin : g_words64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );
  end else begin : g_unsupported
    $error("rre_sram_2p: WORDS must be 128 or 64");
  end

endmodule
