// ---------------------------------------------------------------------------
// pau_regs.v  Control and status registers, event counters
// ---------------------------------------------------------------------------

module pau_regs (
    input  wire        clk,
    input  wire        core_reset,

    // Handshake from the APB bridge
    input  wire        bridge_request,
    input  wire        bridge_write,
    input  wire [11:2] bridge_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] bridge_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         core_ack,
    output reg         core_error,
    output reg  [31:0] core_rdata,

    // Sweeper
    input  wire        busy,
    input  wire        array_valid,
    input  wire        clearing,
    input  wire        draining,
    input  wire        apply_now,
    output reg         cmd_clear,
    output reg         cmd_drain,
    output reg         cmd_apply,

    // Live configuration
    output reg  [18:0] vertex_base,

    // Events
    input  wire [3:0]  kept_count,
    input  wire        window_miss,
    input  wire        parent_ones,
    input  wire [15:0] bank_merge,
    input  wire [3:0]  winner_sent
);

    // -----------------------------------------------------------------------
    // Register offsets and constants
    // -----------------------------------------------------------------------

    localparam [2:0]  OFFSET_CTRL         = 3'd0;
    localparam [2:0]  OFFSET_STATUS       = 3'd1;
    localparam [2:0]  OFFSET_VERTEX_BASE  = 3'd3;
    localparam [2:0]  OFFSET_UPDATE_COUNT = 3'd4;
    localparam [2:0]  OFFSET_WINNER_COUNT = 3'd5;
    localparam [2:0]  OFFSET_MERGE_COUNT  = 3'd6;
    localparam [2:0]  OFFSET_ID           = 3'd7;

    localparam [15:0] ID_BLOCK            = 16'h5041;
    localparam [3:0]  ID_REVISION         = 4'd0;

    // -----------------------------------------------------------------------
    // Core side of the handshake
    // -----------------------------------------------------------------------

    wire request_synced;
    wire perform;

    pau_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .data_in  (bridge_request),
        .data_out (request_synced)
    );

    // The acknowledge follows the request and is not reset, so that an
    // access made during core reset still completes, with an error.
    always @(posedge clk) begin
        core_ack <= request_synced;
    end

    assign perform = request_synced & ~core_ack;

    // -----------------------------------------------------------------------
    // Decode and error rules
    // -----------------------------------------------------------------------

    reg  [18:0] vertex_base_pending;
    reg         window_miss_sticky;
    reg         parent_ones_sticky;
    reg  [31:0] update_count;
    reg  [31:0] winner_count;
    reg  [31:0] merge_count;

    wire        mapped;
    wire [2:0]  offset;
    wire [31:0] status_word;
    reg         access_error;
    reg  [31:0] read_word;

    assign mapped = (bridge_address[11:5] == 7'd0);
    assign offset = bridge_address[4:2];

    assign status_word = {22'd0, parent_ones_sticky, window_miss_sticky, 4'd0, draining, clearing, array_valid, busy};

    always @(*) begin
        access_error = 1'b0;
        read_word    = 32'd0;
        case (offset)
            OFFSET_CTRL: begin
                if (bridge_write) begin
                    access_error = (bridge_wdata[0] & bridge_wdata[1])
                                 | ((bridge_wdata[0] | bridge_wdata[1]) & busy)
                                 | (bridge_wdata[1] & ~array_valid);
                end
            end
            OFFSET_STATUS: begin
                read_word = status_word;
            end
            OFFSET_VERTEX_BASE: begin
                read_word    = {vertex_base, 13'd0};
                access_error = bridge_write & busy;
            end
            OFFSET_UPDATE_COUNT: begin
                read_word    = update_count;
                access_error = bridge_write;
            end
            OFFSET_WINNER_COUNT: begin
                read_word    = winner_count;
                access_error = bridge_write;
            end
            OFFSET_MERGE_COUNT: begin
                read_word    = merge_count;
                access_error = bridge_write;
            end
            OFFSET_ID: begin
                read_word    = {ID_BLOCK, 12'd0, ID_REVISION};
                access_error = bridge_write;
            end
            default: begin
                access_error = 1'b1;
            end
        endcase
        if (~mapped | core_reset) begin
            access_error = 1'b1;
        end
        if (access_error) begin
            read_word = 32'd0;
        end
    end

    // Response, held while the acknowledge is high
    always @(posedge clk) begin
        if (perform) begin
            core_error <= access_error;
            core_rdata <= read_word;
        end
    end

    // -----------------------------------------------------------------------
    // Write strobes
    // -----------------------------------------------------------------------

    wire write_accepted;
    wire write_ctrl;
    wire write_status;
    wire write_vertex_base;
    wire count_clear;

    assign write_accepted    = perform & bridge_write & ~access_error;
    assign write_ctrl        = write_accepted & (offset == OFFSET_CTRL);
    assign write_status      = write_accepted & (offset == OFFSET_STATUS);
    assign write_vertex_base = write_accepted & (offset == OFFSET_VERTEX_BASE);
    assign count_clear       = write_ctrl & bridge_wdata[2];

    // Commands
    always @(posedge clk) begin
        if (core_reset) begin
            cmd_clear <= 1'b0;
            cmd_drain <= 1'b0;
            cmd_apply <= 1'b0;
        end else begin
            cmd_clear <= write_ctrl & bridge_wdata[0];
            cmd_drain <= write_ctrl & bridge_wdata[1];
            cmd_apply <= write_vertex_base;
        end
    end

    // Vertex base, applied at the quiescent point
    always @(posedge clk) begin
        if (core_reset) begin
            vertex_base_pending <= 19'd0;
            vertex_base         <= 19'd0;
        end else begin
            if (write_vertex_base) begin
                vertex_base_pending <= bridge_wdata[31:13];
            end
            if (apply_now) begin
                vertex_base <= vertex_base_pending;
            end
        end
    end

    // Sticky drop bits
    always @(posedge clk) begin
        if (core_reset) begin
            window_miss_sticky <= 1'b0;
            parent_ones_sticky <= 1'b0;
        end else begin
            window_miss_sticky <= window_miss | (window_miss_sticky & ~(write_status & bridge_wdata[8]));
            parent_ones_sticky <= parent_ones | (parent_ones_sticky & ~(write_status & bridge_wdata[9]));
        end
    end

    // -----------------------------------------------------------------------
    // Event counters
    // -----------------------------------------------------------------------

    reg [3:0] update_step;
    reg [4:0] merge_step;
    reg [2:0] winner_step;
    reg [4:0] merge_sum;
    reg [2:0] winner_sum;
    integer   bit_index;

    always @(*) begin
        merge_sum = 5'd0;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            merge_sum = merge_sum + {4'd0, bank_merge[bit_index]};
        end
        winner_sum = 3'd0;
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
            winner_sum = winner_sum + {2'd0, winner_sent[bit_index]};
        end
    end

    // Popcounts are registered ahead of the adders
    always @(posedge clk) begin
        if (core_reset) begin
            update_step <= 4'd0;
            merge_step  <= 5'd0;
            winner_step <= 3'd0;
        end else begin
            update_step <= kept_count;
            merge_step  <= merge_sum;
            winner_step <= winner_sum;
        end
    end

    always @(posedge clk) begin
        if (core_reset | count_clear) begin
            update_count <= 32'd0;
            winner_count <= 32'd0;
            merge_count  <= 32'd0;
        end else begin
            update_count <= update_count + {28'd0, update_step};
            winner_count <= winner_count + {29'd0, winner_step};
            merge_count  <= merge_count + {27'd0, merge_step};
        end
    end

endmodule
