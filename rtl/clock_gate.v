// Integrated clock gate of the kit, test enable unused
module clock_gate (
    input  clk,
    input  enable,
    output gated_clk
);

    ICGx2_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (1'b0),
        .GCLK (gated_clk)
    );

endmodule
