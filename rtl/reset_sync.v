// Reset synchronizer of one domain, bypassed in test mode
module reset_sync (
    input  clk,
    input  scan_mode,
    input  rst_in_n,
    output rst_out_n
);

    wire synced_n;

    sync_2ff #(.WIDTH(1)) u_sync (
        .clk (clk),
        .d   (rst_in_n),
        .q   (synced_n)
    );

    wire scan_mode_n;

    // The tester drives the resets straight from the pins in test mode. The
    // bypass is built from kit cells, because synthesis adds a term to a plain
    // multiplexer that passes the raw reset past case analysis in functional
    // mode, where it reached 941 core registers without a synchronizer.
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    AO22x2_ASAP7_75t_R u_bypass (
        .A1 (synced_n),
        .A2 (scan_mode_n),
        .B1 (rst_in_n),
        .B2 (scan_mode),
        .Y  (rst_out_n)
    );

endmodule
