// Simulation model of the kit's 32x46 register file for the project's own simulations
module fakeregfile_32x46 (
    output reg [45:0] rdata_out,
    input      [4:0]  raddr_in,
    input             ren_in,
    input      [45:0] wdata_in,
    input      [4:0]  waddr_in,
    input             wen_in,
    input      [45:0] wmask_in,
    input             rclk,
    input             wclk
);

    reg [45:0] memory [0:31];

    // masked write
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // Both clock pins take one root clock, so a read of the word that the write
    // port takes at the same edge is a collision and reads unknown.
    always @(posedge rclk) begin
        if (ren_in && wen_in && raddr_in == waddr_in)
            rdata_out <= {46{1'bx}};
        else if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule
