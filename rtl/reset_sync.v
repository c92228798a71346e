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

    // the tester drives the resets straight from the pins in test mode
    assign rst_out_n = scan_mode ? rst_in_n : synced_n;

endmodule
