// Clock multiplexer, switched only while both clocks are low
module clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk_out
);

    wire select_n;

    // Built from kit cells, because synthesis turns a plain multiplexer into a
    // glitch-free form whose extra term lets case analysis pass both clocks.
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
