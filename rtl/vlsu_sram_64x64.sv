// 64 x 64 line-store SRAM with byte enables
module vlsu_sram_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wbe
);

  logic [63:0] wmask;

  // byte enables to bit mask
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wmask[8*b +: 8] = {8{wbe[b]}};
    end
  end

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
