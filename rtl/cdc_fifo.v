// Dual-clock FIFO of eight words with Gray-coded pointers.
// A word pushed while the FIFO is full is dropped, and the next word that is
// written gets its two top bits (restart and overflow) set. The read side pops a
// word in every cycle in which the FIFO is not empty and presents it for one cycle.
module cdc_fifo #(
    parameter WIDTH = 105
) (
    input              wr_clk,
    input              wr_rst_n,
    input              test_enable,
    input              wr_valid,
    input  [WIDTH-1:0] wr_data,
    input              rd_clk,
    input              rd_rst_n,
    output             rd_valid,
    output [WIDTH-1:0] rd_data
);

    // Entries hold the complement of their word, because the kit's flip-flops
    // have only an inverted output: the hold path is then one inverting gate.
    reg  [WIDTH-1:0] entry_inverted [0:7];

    reg  [3:0]       write_pointer;
    reg  [3:0]       write_gray;
    reg              dropped;
    wire [3:0]       read_gray_synced;

    reg  [3:0]       read_pointer;
    reg  [3:0]       read_gray;
    reg              valid_out;
    reg  [WIDTH-1:0] data_out;
    wire [3:0]       write_gray_synced;

    // write side
    wire       full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
    wire       write = wr_rst_n && wr_valid && !full;
    wire [3:0] write_next = write_pointer + 4'd1;

    always @(posedge wr_clk) begin
        if (!wr_rst_n) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
            dropped <= 1'b0;
        end else if (wr_valid) begin
            if (full) begin
                dropped <= 1'b1;
            end else begin
                write_pointer <= write_next;
                write_gray <= write_next ^ {1'b0, write_next[3:1]};
                dropped <= 1'b0;
            end
        end
    end

    wire [WIDTH-1:0] write_word = {wr_data[WIDTH-1:WIDTH-2] | {2{dropped}}, wr_data[WIDTH-3:0]};

    // Each entry loads on a gated clock of its own, open only in the cycle that writes it, so the
    // 832 entry flip-flops need no enable multiplexer. The gates are open in scan shift.
    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : word
            wire entry_clk;

            clock_gate_scan u_gate (
                .clk         (wr_clk),
                .enable      (write && write_pointer[2:0] == entry),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_inverted[entry] <= ~write_word;
            end
        end
    endgenerate

    sync_2ff #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk (wr_clk),
        .d   (read_gray),
        .q   (read_gray_synced)
    );

    // read side
    wire       empty = read_gray == write_gray_synced;
    wire [3:0] read_next = read_pointer + 4'd1;

    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
            valid_out <= 1'b0;
        end else begin
            valid_out <= !empty;
            if (!empty) begin
                read_pointer <= read_next;
                read_gray <= read_next ^ {1'b0, read_next[3:1]};
            end
        end
    end

    // While the FIFO is empty the entry at the read pointer may be in its write,
    // so the word register then loads zero and never samples it.
    always @(posedge rd_clk) begin
        data_out <= ~entry_inverted[read_pointer[2:0]] & {WIDTH{!empty}};
    end

    sync_2ff #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk (rd_clk),
        .d   (write_gray),
        .q   (write_gray_synced)
    );

    assign rd_valid = valid_out;
    assign rd_data = data_out;

endmodule
