// Wrapper of the kit's 32x46 two-port register file, both ports on one clock
module regfile_32x46 (
    input         clk,
    input         wen,
    input  [4:0]  waddr,
    input  [45:0] wdata,
    input  [45:0] wmask,
    input         ren,
    input  [4:0]  raddr,
    output [45:0] rdata
);

    fakeregfile_32x46 u_macro (
        .rdata_out (rdata),
        .raddr_in  (raddr),
        .ren_in    (ren),
        .wdata_in  (wdata),
        .waddr_in  (waddr),
        .wen_in    (wen),
        .wmask_in  (wmask),
        .rclk      (clk),
        .wclk      (clk)
    );

endmodule
