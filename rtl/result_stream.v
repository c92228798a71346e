// Result stream: holds its own copy of one packet and sends it as two AXI4-Stream beats
module result_stream (
    input          clk,
    input          rst_n,
    input          packet_valid,
    input  [127:0] packet,
    output         busy,
    output         res_tvalid,
    input          res_tready,
    output [63:0]  res_tdata,
    output         res_tlast
);

    reg        valid;
    reg        last;
    reg [63:0] beat;
    reg [63:0] second;

    wire load = packet_valid && !valid;
    wire taken = valid && res_tready;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
            last <= 1'b0;
        end else if (load) begin
            valid <= 1'b1;
            last <= 1'b0;
        end else if (taken) begin
            valid <= !last;
            last <= !last;
        end
    end

    // beats
    // The output register holds the beat on the port, so data never changes while it waits.
    always @(posedge clk) begin
        if (load) begin
            beat <= packet[63:0];
            second <= packet[127:64];
        end else if (taken && !last) begin
            beat <= second;
        end
    end

    assign busy = valid;
    assign res_tvalid = valid;
    assign res_tdata = beat;
    assign res_tlast = last;

endmodule
