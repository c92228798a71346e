// Root clock controller of one fast domain.
// The functional clock always passes the clock gate, whose enable is a register: the synchronized and
// inverted scan_mode in functional use, and a window of exactly two cycles after each synchronized fall
// of scan_en in capture. The multiplexer hands the root to scan_clk in shift, and by the tester rules it
// switches only while the gate is closed and scan_clk is low.
module clock_controller (
    input  clk_in,
    input  scan_clk,
    input  scan_mode,
    input  scan_en,
    output clk_out
);

    wire scan_mode_synced;
    wire scan_en_synced;
    wire scan_en_fall;
    wire scan_shift;
    wire gated_clk;

    reg  scan_en_previous;
    reg  second_pulse;
    reg  gate_enable;

    // test pins into the clock domain
    sync_2ff #(.WIDTH(1)) u_scan_mode_sync (
        .clk (clk_in),
        .d   (scan_mode),
        .q   (scan_mode_synced)
    );

    sync_2ff #(.WIDTH(1)) u_scan_en_sync (
        .clk (clk_in),
        .d   (scan_en),
        .q   (scan_en_synced)
    );

    // capture window
    // These registers have no reset, because the reset synchronizers run on the clock they make. They
    // settle within three cycles of the running clock, and the window is cleared while scan_mode is low.
    assign scan_en_fall = scan_en_previous & ~scan_en_synced;

    always @(posedge clk_in) begin
        scan_en_previous <= scan_en_synced;
    end

    always @(posedge clk_in) begin
        if (!scan_mode_synced) begin
            second_pulse <= 1'b0;
        end else begin
            second_pulse <= scan_en_fall;
        end
    end

    // gate enable
    always @(posedge clk_in) begin
        gate_enable <= ~scan_mode_synced | scan_en_fall | second_pulse;
    end

    clock_gate u_gate (
        .clk       (clk_in),
        .enable    (gate_enable),
        .gated_clk (gated_clk)
    );

    // shift clock
    assign scan_shift = scan_mode & scan_en;

    clock_mux u_mux (
        .clk0    (gated_clk),
        .clk1    (scan_clk),
        .select  (scan_shift),
        .clk_out (clk_out)
    );

endmodule
