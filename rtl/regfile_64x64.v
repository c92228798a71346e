// Lag-sum register file, one kit macro on one clock
module regfile_64x64 (
    input         clk,
    input         wen,
    input  [5:0]  waddr,
    input  [63:0] wdata,
    input  [63:0] wmask,
    input         ren,
    input  [5:0]  raddr,
    output [63:0] rdata
);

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

endmodule
