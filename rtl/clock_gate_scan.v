// Integrated clock gate of the kit, held open by the test enable in scan shift
module clock_gate_scan (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    ICGx2_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
