// Simulation model of the kit's 128x64 register file: masked write, registered read that holds
module fakeregfile_128x64 (
    input         rclk,
    input         ren_in,
    input  [6:0]  raddr_in,
    output [63:0] rdata_out,
    input         wclk,
    input         wen_in,
    input  [6:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    reg [63:0] read_data;

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            read_data <= memory[raddr_in];
        end
    end

    assign rdata_out = read_data;

endmodule
