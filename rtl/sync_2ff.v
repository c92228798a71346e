// Two-flop synchronizer
module sync_2ff #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    // The second stage holds the complement, so that the kit's inverted
    // flip-flop output drives it directly and no gate sits between the stages.
    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= ~stage1;
    end

    assign q = ~stage2;

endmodule
