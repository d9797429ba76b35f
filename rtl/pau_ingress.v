// ---------------------------------------------------------------------------
// pau_ingress.v  Ingress lane buffers and entry age order
// ---------------------------------------------------------------------------

module pau_ingress (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         port_reset,

    input  wire [7:0]   req_valid,
    input  wire [255:0] req_vertex,
    input  wire [255:0] req_parent,
    output reg  [7:0]   req_ready,

    input  wire         accept_enable,
    input  wire [18:0]  vertex_base,

    output wire [63:0]  entry_valid_copy,
    output wire [255:0] entry_bank_copy,
    output wire [127:0] entry_row,
    output wire [15:0]  entry_half,
    output wire [511:0] entry_parent,
    output wire [255:0] entry_older,
    input  wire [15:0]  entry_grant,

    output reg  [3:0]   kept_count,
    output reg          window_miss,
    output reg          parent_ones,
    output wire         idle
);

    // Entry e is slot (e mod 2) of lane (e / 2)
    reg  [15:0]  slot_valid;
    reg  [15:0]  kept;
    reg  [7:0]   lane_miss;
    reg  [7:0]   lane_ones;
    reg  [7:0]   lane_kept;
    reg  [18:0]  base_local;
    reg  [119:0] pair_older;

    wire [7:0]   transfer;
    wire [15:0]  write;
    wire [7:0]   window_match;
    wire [7:0]   all_ones;
    wire [7:0]   request_kept;
    wire [15:0]  kept_next;
    wire [15:0]  leave;
    wire [15:0]  slot_valid_next;
    wire [15:0]  entry_valid_next;
    wire [7:0]   lane_full_next;
    wire [119:0] pair_older_next;
    reg  [3:0]   kept_sum;

    genvar lane;
    genvar entry;
    genvar copy;
    genvar row;
    genvar column;
    integer count_lane;

    // ========================================================================
    // Lane handshake
    // ========================================================================

    // A lane writes its lower free slot. A ready lane always has one, because
    // req_ready was loaded from the slot state that is current now.
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign transfer[lane]        = req_valid[lane] & req_ready[lane];
            assign write[2*lane]         = transfer[lane] & ~slot_valid[2*lane];
            assign write[2*lane+1]       = transfer[lane] & slot_valid[2*lane];
            assign lane_full_next[lane]  = slot_valid_next[2*lane] & slot_valid_next[2*lane+1];

            // Drop checks, stored with the request
            assign window_match[lane]    = (req_vertex[32*lane+13 +: 19] == base_local);
            assign all_ones[lane]        = &req_parent[32*lane +: 32];
            assign request_kept[lane]    = window_match[lane] & ~all_ones[lane];
            assign kept_next[2*lane]     = write[2*lane] ? request_kept[lane] : kept[2*lane];
            assign kept_next[2*lane+1]   = write[2*lane+1] ? request_kept[lane] : kept[2*lane+1];
        end
    endgenerate

    always @(posedge clk) begin
        if (port_reset)
            req_ready <= 8'd0;
        else
            req_ready <= ~lane_full_next & {8{accept_enable}};
    end

    // ========================================================================
    // Entries
    // ========================================================================

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            reg [12:4] index;
            reg [31:0] parent;

            always @(posedge clk) begin
                if (write[entry]) begin
                    index  <= req_vertex[32*(entry/2)+4 +: 9];
                    parent <= req_parent[32*(entry/2) +: 32];
                end
            end

            assign entry_half[entry]            = index[4];
            assign entry_row[8*entry +: 8]      = index[12:5];
            assign entry_parent[32*entry +: 32] = parent;

            // The valid bit (slot valid and kept) and the bank select are held
            // in four equal copies, so that no register drives the whole
            // crossbar. The keep stops synthesis from merging them again.
            for (copy = 0; copy < 4; copy = copy + 1) begin : g_copy
                reg       valid;
                reg [3:0] bank;

                (* keep *)
                always @(posedge clk) begin
                    if (core_reset)
                        valid <= 1'b0;
                    else
                        valid <= entry_valid_next[entry];
                end

                (* keep *)
                always @(posedge clk) begin
                    if (write[entry])
                        bank <= req_vertex[32*(entry/2) +: 4];
                end

                assign entry_valid_copy[16*copy + entry]       = valid;
                assign entry_bank_copy[64*copy + 4*entry +: 4] = bank;
            end
        end
    endgenerate

    // The checks are made in the capture cycle, which keeps them off the
    // grant path. A dropped request is still captured and leaves in the next
    // cycle, so it takes its slot for exactly one cycle, as a granted one does.
    assign leave            = entry_grant | (slot_valid & ~kept);
    assign slot_valid_next  = write | (slot_valid & ~leave);
    assign entry_valid_next = slot_valid_next & kept_next;

    always @(posedge clk) begin
        if (core_reset)
            slot_valid <= 16'd0;
        else
            slot_valid <= slot_valid_next;
    end

    always @(posedge clk) begin
        kept <= kept_next;
    end

    // VERTEX_BASE changes only at the quiescent point, with no entry held, so
    // a local copy one cycle late is safe and keeps the compare in the west.
    always @(posedge clk) begin
        base_local <= vertex_base;
    end

    // ========================================================================
    // Age order
    // ========================================================================

    // One bit per pair i < j, set when entry j is older than entry i. Each
    // write makes its entry younger than every other entry, and among entries
    // written together the lower lane stays older. The bits of an empty entry
    // are never read, so they need no reset.
    generate
        for (row = 0; row < 16; row = row + 1) begin : g_row
            for (column = 0; column < 16; column = column + 1) begin : g_column
                if (column > row) begin : g_upper
                    localparam integer PAIR = 15*row - (row*(row-1))/2 + column - row - 1;
                    assign pair_older_next[PAIR]        = ~write[column] & (pair_older[PAIR] | write[row]);
                    assign entry_older[16*row + column] = pair_older[PAIR];
                end else if (column < row) begin : g_lower
                    localparam integer PAIR = 15*column - (column*(column-1))/2 + row - column - 1;
                    assign entry_older[16*row + column] = ~pair_older[PAIR];
                end else begin : g_self
                    assign entry_older[16*row + column] = 1'b0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        pair_older <= pair_older_next;
    end

    // ========================================================================
    // Drop pulses and kept count
    // ========================================================================

    // Reported in the cycle after capture, with the drop itself
    always @(posedge clk) begin
        if (core_reset) begin
            lane_miss <= 8'd0;
            lane_ones <= 8'd0;
            lane_kept <= 8'd0;
        end else begin
            lane_miss <= transfer & ~window_match;
            lane_ones <= transfer & all_ones;
            lane_kept <= transfer & request_kept;
        end
    end

    always @(*) begin
        kept_sum = 4'd0;
        for (count_lane = 0; count_lane < 8; count_lane = count_lane + 1)
            kept_sum = kept_sum + {3'd0, lane_kept[count_lane]};
    end

    always @(posedge clk) begin
        if (core_reset) begin
            window_miss <= 1'b0;
            parent_ones <= 1'b0;
            kept_count  <= 4'd0;
        end else begin
            window_miss <= |lane_miss;
            parent_ones <= |lane_ones;
            kept_count  <= kept_sum;
        end
    end

    assign idle = ~|slot_valid;

endmodule
