// Result stream: holds its own copy of one packet and sends it as two AXI4-Stream beats.
// res_tready only loads one register, so the port's input budget never meets the beat
// registers' enables. The two beats stand in two entries, and the handshake seen through
// that register clears the entry shown in the cycle before, so one beat still moves
// every cycle with res_tready high.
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

    reg        ready_seen;
    reg        shown;
    reg        first_held;
    reg        second_held;
    reg [63:0] first_beat;
    reg [63:0] second_beat;

    // handshake of the cycle before
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            shown <= 1'b0;
        end else begin
            ready_seen <= res_tready;
            shown <= res_tvalid;
        end
    end

    wire taken = ready_seen && shown;
    wire first_left = first_held && !taken;
    wire second_left = second_held && !(taken && !first_held);
    wire empty = !first_left && !second_left;
    wire load = packet_valid && empty;

    // entries
    always @(posedge clk) begin
        if (!rst_n) begin
            first_held <= 1'b0;
            second_held <= 1'b0;
        end else if (load) begin
            first_held <= 1'b1;
            second_held <= 1'b1;
        end else begin
            first_held <= first_left;
            second_held <= second_left;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            first_beat <= packet[63:0];
            second_beat <= packet[127:64];
        end
    end

    assign busy = !empty;
    assign res_tvalid = !empty;
    assign res_tdata = first_left ? first_beat : second_beat;
    assign res_tlast = second_left && !first_left;

endmodule
