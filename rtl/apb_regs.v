// APB3 register file of the block.
// Transfers complete without wait states once the synchronized reset has ended, with read data and
// the error flag decoded from the address in the access phase. Configuration writes are refused while
// ENABLE or the synchronized RUNNING is set. The core's status snapshot is copied whole when its
// synchronized request toggle differs from our acknowledge, and the acknowledge then toggles.
module apb_regs (
    input             pclk,
    input             rst_n,
    input             presetn,

    input      [11:2] paddr,
    input             psel,
    input             penable,
    input             pwrite,
    input      [31:0] pwdata,
    output reg [31:0] prdata,
    output            pready,
    output            pslverr,

    output reg        ctrl_enable,
    output reg [3:0]  cfg_leak_shift,
    output reg [3:0]  cfg_arm_segments,
    output reg [7:0]  cfg_arm_ratio,
    output reg [7:0]  cfg_marker_own,
    output reg [7:0]  cfg_marker_coarse,
    output reg        cfg_two_streams,
    output reg [6:0]  cfg_shift0,
    output reg [6:0]  cfg_shift1,
    output reg [15:0] cfg_holdoff,
    output reg [15:0] cfg_weight_both0,
    output reg [15:0] cfg_weight_both1,
    output reg [15:0] cfg_weight_one0,
    output reg [15:0] cfg_weight_one1,

    input             running_async,
    input      [69:0] status_snapshot,
    input             status_request_async,
    output reg        status_acknowledge
);

    localparam [9:0] ADDRESS_ID          = 10'h000;
    localparam [9:0] ADDRESS_CTRL        = 10'h001;
    localparam [9:0] ADDRESS_STATUS      = 10'h002;
    localparam [9:0] ADDRESS_LEAK        = 10'h003;
    localparam [9:0] ADDRESS_ARM         = 10'h004;
    localparam [9:0] ADDRESS_MARKER      = 10'h005;
    localparam [9:0] ADDRESS_STREAMS     = 10'h006;
    localparam [9:0] ADDRESS_HOLDOFF     = 10'h007;
    localparam [9:0] ADDRESS_WEIGHT_BOTH = 10'h008;
    localparam [9:0] ADDRESS_WEIGHT_ONE  = 10'h009;
    localparam [9:0] ADDRESS_LAST_OFFSET = 10'h00A;
    localparam [9:0] ADDRESS_LAST_MARKER = 10'h00B;

    localparam [31:0] IDENTIFIER = 32'h4D4C5359;

    wire       access_phase;
    wire       refused;
    wire       write_taken;
    wire       running;
    wire       request_synced;
    wire [7:0] last_sequence;

    reg        address_listed;
    reg        address_read_only;
    reg        address_configuration;

    reg [69:0] snapshot;

    // crossings from the core
    sync_2ff #(.WIDTH(1)) u_running_sync (
        .clk (pclk),
        .d   (running_async),
        .q   (running)
    );

    sync_2ff #(.WIDTH(1)) u_request_sync (
        .clk (pclk),
        .d   (status_request_async),
        .q   (request_synced)
    );

    // The pin is taken as well as the synchronized reset, so that pready falls as soon as presetn is
    // asserted. The pin reaches no register, because it is asynchronous.
    assign pready = presetn & rst_n;

    // sequence of the last packet
    // RESULTS has already counted that packet, so SEQUENCE is RESULTS less one. Every packet has
    // OFFSET_VALID set, so its copy in the snapshot tells whether there has been a packet since
    // the core-domain reset, and SEQUENCE reads 0 until then.
    assign last_sequence = snapshot[50] ? snapshot[17:10] - 8'd1 : 8'd0;

    // address decode
    always @* begin
        prdata = 32'd0;
        address_listed = 1'b1;
        address_read_only = 1'b0;
        address_configuration = 1'b0;
        case (paddr)
            ADDRESS_ID: begin
                prdata = IDENTIFIER;
                address_read_only = 1'b1;
            end
            ADDRESS_CTRL: begin
                prdata[0] = ctrl_enable;
            end
            ADDRESS_STATUS: begin
                prdata[0] = running;
                prdata[3:2] = snapshot[1:0];
                prdata[7:4] = snapshot[5:2];
                prdata[11:8] = snapshot[9:6];
                prdata[23:16] = snapshot[17:10];
                prdata[31:24] = snapshot[25:18];
                address_read_only = 1'b1;
            end
            ADDRESS_LEAK: begin
                prdata[3:0] = cfg_leak_shift;
                address_configuration = 1'b1;
            end
            ADDRESS_ARM: begin
                prdata[3:0] = cfg_arm_segments;
                prdata[15:8] = cfg_arm_ratio;
                address_configuration = 1'b1;
            end
            ADDRESS_MARKER: begin
                prdata[7:0] = cfg_marker_own;
                prdata[15:8] = cfg_marker_coarse;
                address_configuration = 1'b1;
            end
            ADDRESS_STREAMS: begin
                prdata[6:0] = cfg_shift0;
                prdata[14:8] = cfg_shift1;
                prdata[16] = cfg_two_streams;
                address_configuration = 1'b1;
            end
            ADDRESS_HOLDOFF: begin
                prdata[15:0] = cfg_holdoff;
                address_configuration = 1'b1;
            end
            ADDRESS_WEIGHT_BOTH: begin
                prdata[15:0] = cfg_weight_both0;
                prdata[31:16] = cfg_weight_both1;
                address_configuration = 1'b1;
            end
            ADDRESS_WEIGHT_ONE: begin
                prdata[15:0] = cfg_weight_one0;
                prdata[31:16] = cfg_weight_one1;
                address_configuration = 1'b1;
            end
            ADDRESS_LAST_OFFSET: begin
                prdata[23:0] = snapshot[49:26];
                prdata[31:24] = last_sequence;
                address_read_only = 1'b1;
            end
            ADDRESS_LAST_MARKER: begin
                prdata[15:0] = snapshot[66:51];
                prdata[17:16] = snapshot[68:67];
                prdata[18] = snapshot[69];
                prdata[31:24] = last_sequence;
                address_read_only = 1'b1;
            end
            default: begin
                address_listed = 1'b0;
            end
        endcase
    end

    // transfer outcome
    assign access_phase = psel & penable;

    assign refused = ~address_listed
                   | (pwrite & address_read_only)
                   | (pwrite & address_configuration & (ctrl_enable | running));

    assign pslverr = access_phase & refused;

    assign write_taken = access_phase & pwrite & ~refused;

    // control
    always @(posedge pclk) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
        end else if (write_taken && paddr == ADDRESS_CTRL) begin
            ctrl_enable <= pwdata[0];
        end
    end

    // configuration
    always @(posedge pclk) begin
        if (!rst_n) begin
            cfg_leak_shift <= 4'd1;
        end else if (write_taken && paddr == ADDRESS_LEAK) begin
            cfg_leak_shift <= pwdata[3:0];
        end
    end

    always @(posedge pclk) begin
        if (!rst_n) begin
            cfg_arm_segments <= 4'd4;
            cfg_arm_ratio <= 8'd32;
        end else if (write_taken && paddr == ADDRESS_ARM) begin
            cfg_arm_segments <= pwdata[3:0];
            cfg_arm_ratio <= pwdata[15:8];
        end
    end

    always @(posedge pclk) begin
        if (!rst_n) begin
            cfg_marker_own <= 8'd144;
            cfg_marker_coarse <= 8'd128;
        end else if (write_taken && paddr == ADDRESS_MARKER) begin
            cfg_marker_own <= pwdata[7:0];
            cfg_marker_coarse <= pwdata[15:8];
        end
    end

    always @(posedge pclk) begin
        if (!rst_n) begin
            cfg_shift0 <= 7'd0;
            cfg_shift1 <= 7'd96;
            cfg_two_streams <= 1'b1;
        end else if (write_taken && paddr == ADDRESS_STREAMS) begin
            cfg_shift0 <= pwdata[6:0];
            cfg_shift1 <= pwdata[14:8];
            cfg_two_streams <= pwdata[16];
        end
    end

    always @(posedge pclk) begin
        if (!rst_n) begin
            cfg_holdoff <= 16'd4096;
        end else if (write_taken && paddr == ADDRESS_HOLDOFF) begin
            cfg_holdoff <= pwdata[15:0];
        end
    end

    always @(posedge pclk) begin
        if (!rst_n) begin
            cfg_weight_both0 <= 16'd8023;
            cfg_weight_both1 <= 16'd8309;
        end else if (write_taken && paddr == ADDRESS_WEIGHT_BOTH) begin
            cfg_weight_both0 <= pwdata[15:0];
            cfg_weight_both1 <= pwdata[31:16];
        end
    end

    always @(posedge pclk) begin
        if (!rst_n) begin
            cfg_weight_one0 <= 16'd16629;
            cfg_weight_one1 <= 16'd16055;
        end else if (write_taken && paddr == ADDRESS_WEIGHT_ONE) begin
            cfg_weight_one0 <= pwdata[15:0];
            cfg_weight_one1 <= pwdata[31:16];
        end
    end

    // status snapshot copy
    // The first request after our reset is acknowledged without a copy. At power-up the core
    // raises a request while its reset holds, on a snapshot that has never been loaded.
    reg copy_allowed;

    always @(posedge pclk) begin
        if (!rst_n) begin
            snapshot <= 70'd0;
            status_acknowledge <= 1'b0;
            copy_allowed <= 1'b0;
        end else if (request_synced != status_acknowledge) begin
            if (copy_allowed) begin
                snapshot <= status_snapshot;
            end
            status_acknowledge <= ~status_acknowledge;
            copy_allowed <= 1'b1;
        end
    end

endmodule
