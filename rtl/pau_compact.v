// ---------------------------------------------------------------------------
// pau_compact.v  Winner compaction from 16 banks onto four lanes
// ---------------------------------------------------------------------------

module pau_compact #(
    parameter EAST_DEPTH = 2
) (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         drain_mode,

    // Winner path from the banks
    input  wire [15:0]  winner_valid,
    input  wire [127:0] winner_row,
    input  wire [15:0]  winner_half,
    input  wire [511:0] winner_parent,
    output reg  [15:0]  winner_credit,

    // Egress lanes
    output wire [3:0]   load,
    output wire [51:0]  load_index,
    output wire [127:0] load_parent,
    input  wire [3:0]   lane_space,

    output reg          idle
);

    localparam integer ENTRY_WIDTH = 41;

    // The first drain word reaches the queues several cycles after drain
    // mode rises, so a local copy one cycle late is safe
    reg drain_active;

    always @(posedge clk) begin
        if (core_reset) begin
            drain_active <= 1'b0;
        end else begin
            drain_active <= drain_mode;
        end
    end

    // -----------------------------------------------------------------------
    // East queues, one per bank
    // -----------------------------------------------------------------------

    // Each queue is a ring of EAST_DEPTH entries with one-hot read and write
    // slots. A pop moves only the read slot and one valid bit, so the late
    // arbitration result never reaches the data registers.
    wire [15:0]  head_valid;
    wire [127:0] head_row;
    wire [15:0]  head_half;
    wire [511:0] head_parent;
    wire [15:0]  queue_busy;
    wire [15:0]  pop;

    genvar bank;
    genvar slot;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_queue
            reg  [EAST_DEPTH-1:0]   entry_valid;
            reg  [EAST_DEPTH-1:0]   write_slot;
            reg  [EAST_DEPTH-1:0]   read_slot;
            wire [ENTRY_WIDTH-1:0]  push_data;
            wire [ENTRY_WIDTH-1:0]  head_data;
            wire [EAST_DEPTH*ENTRY_WIDTH-1:0] head_terms;

            assign push_data = {winner_row[8*bank +: 8], winner_half[bank], winner_parent[32*bank +: 32]};

            for (slot = 0; slot < EAST_DEPTH; slot = slot + 1) begin : g_slot
                reg [ENTRY_WIDTH-1:0] entry_data;

                always @(posedge clk) begin
                    if (winner_valid[bank] & write_slot[slot]) begin
                        entry_data <= push_data;
                    end
                end

                if (slot == 0) begin : g_first
                    assign head_terms[ENTRY_WIDTH-1:0] = entry_data & {ENTRY_WIDTH{read_slot[0]}};
                end else begin : g_next
                    assign head_terms[slot*ENTRY_WIDTH +: ENTRY_WIDTH] = head_terms[(slot-1)*ENTRY_WIDTH +: ENTRY_WIDTH] |
                                                                         (entry_data & {ENTRY_WIDTH{read_slot[slot]}});
                end
            end

            assign head_data = head_terms[(EAST_DEPTH-1)*ENTRY_WIDTH +: ENTRY_WIDTH];

            // The bank pushes only against a credit, so a push never meets a
            // full queue
            always @(posedge clk) begin
                if (core_reset) begin
                    entry_valid <= {EAST_DEPTH{1'b0}};
                    write_slot  <= {{(EAST_DEPTH-1){1'b0}}, 1'b1};
                    read_slot   <= {{(EAST_DEPTH-1){1'b0}}, 1'b1};
                end else begin
                    entry_valid <= (entry_valid & ~(read_slot & {EAST_DEPTH{pop[bank]}})) |
                                   (write_slot & {EAST_DEPTH{winner_valid[bank]}});
                    if (winner_valid[bank]) begin
                        write_slot <= (write_slot << 1) | (write_slot >> (EAST_DEPTH - 1));
                    end
                    if (pop[bank]) begin
                        read_slot <= (read_slot << 1) | (read_slot >> (EAST_DEPTH - 1));
                    end
                end
            end

            assign head_valid[bank]           = |(entry_valid & read_slot);
            assign head_row[8*bank +: 8]      = head_data[ENTRY_WIDTH-1 -: 8];
            assign head_half[bank]            = head_data[32];
            assign head_parent[32*bank +: 32] = head_data[31:0];
            assign queue_busy[bank]           = |entry_valid;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Lane arbitration
    // -----------------------------------------------------------------------

    // Lane j serves banks j, j+4, j+8 and j+12, so the winners of one bank
    // keep their order. In drain mode every lane takes the same position of
    // the cycle and all four lanes load together.
    reg  [1:0] drain_pointer;
    wire [3:0] lane_request;
    wire       group_ready;

    assign group_ready = &(lane_request & lane_space);
    assign load        = drain_active ? {4{group_ready}} : (lane_request & lane_space);

    genvar lane;
    genvar member;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            reg  [1:0] pointer;
            reg  [1:0] select;
            reg        found;
            reg  [1:0] candidate;
            wire [3:0] bank_index;
            integer    offset;

            // Round-robin from the bank after the last one served
            always @(*) begin
                select    = 2'd0;
                found     = 1'b0;
                candidate = 2'd0;
                for (offset = 0; offset < 4; offset = offset + 1) begin
                    candidate = pointer + offset[1:0];
                    if (~found & head_valid[4*candidate + lane]) begin
                        found  = 1'b1;
                        select = candidate;
                    end
                end
                if (drain_active) begin
                    select = drain_pointer;
                end
            end

            assign lane_request[lane] = drain_active ? head_valid[4*drain_pointer + lane] : found;

            always @(posedge clk) begin
                if (core_reset) begin
                    pointer <= 2'd0;
                end else if (load[lane] & ~drain_active) begin
                    pointer <= select + 2'd1;
                end
            end

            // Selected word
            assign bank_index                 = {select, lane[1:0]};
            assign load_index[13*lane +: 13]  = {head_row[8*bank_index +: 8], head_half[bank_index], bank_index};
            assign load_parent[32*lane +: 32] = head_parent[32*bank_index +: 32];

            for (member = 0; member < 4; member = member + 1) begin : g_member
                assign pop[4*member + lane] = load[lane] & (select == member);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            drain_pointer <= 2'd0;
        end else if (~drain_active) begin
            drain_pointer <= 2'd0;
        end else if (group_ready) begin
            drain_pointer <= drain_pointer + 2'd1;
        end
    end

    // Credits back to the banks, and the idle flag
    always @(posedge clk) begin
        if (core_reset) begin
            winner_credit <= 16'd0;
            idle          <= 1'b1;
        end else begin
            winner_credit <= pop;
            idle          <= ~|queue_busy;
        end
    end

endmodule
