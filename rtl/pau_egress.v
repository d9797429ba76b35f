// ---------------------------------------------------------------------------
// pau_egress.v  Egress lanes with two-entry output buffers
// ---------------------------------------------------------------------------

module pau_egress (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         port_reset,
    input  wire         drain_mode,
    input  wire [18:0]  vertex_base,

    // From compaction
    input  wire [3:0]   load,
    input  wire [51:0]  load_index,
    input  wire [127:0] load_parent,
    output wire [3:0]   lane_space,

    // Ports
    output wire [3:0]   out_valid,
    output wire [127:0] out_vertex,
    output wire [127:0] out_parent,
    input  wire [3:0]   out_ready,

    output reg  [3:0]   winner_sent,
    output reg          idle
);

    // The base changes only at the quiescent point, while every lane is empty
    reg  [18:0] base_copy;

    always @(posedge clk) begin
        base_copy <= vertex_base;
    end

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------

    wire [3:0] second_busy;
    wire [3:0] head_load;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            reg        head_valid;
            reg [12:0] head_index;
            reg [31:0] head_parent;
            reg        second_valid;
            reg [12:0] second_index;
            reg [31:0] second_parent;

            // out_ready reaches the lane only through this load enable
            assign head_load[lane] = ~head_valid | out_ready[lane];

            // Head entry, driving the ports
            always @(posedge clk) begin
                if (port_reset) begin
                    head_valid <= 1'b0;
                end else if (head_load[lane]) begin
                    head_valid <= second_valid | load[lane];
                end
                if (head_load[lane]) begin
                    if (second_valid) begin
                        head_index  <= second_index;
                        head_parent <= second_parent;
                    end else begin
                        head_index  <= load_index[13*lane +: 13];
                        head_parent <= load_parent[32*lane +: 32];
                    end
                end
            end

            // Second entry, filled while the head is held
            always @(posedge clk) begin
                if (core_reset) begin
                    second_valid <= 1'b0;
                end else begin
                    second_valid <= ~head_load[lane] & (second_valid | load[lane]);
                end
                if (load[lane] & ~second_valid) begin
                    second_index  <= load_index[13*lane +: 13];
                    second_parent <= load_parent[32*lane +: 32];
                end
            end

            assign out_valid[lane]             = head_valid;
            assign second_busy[lane]           = second_valid;
            assign out_vertex[32*lane +: 32]   = {base_copy, head_index};
            assign out_parent[32*lane +: 32]   = head_parent;
        end
    endgenerate

    // Space is taken from registers only, so a lane accepts a word whenever
    // its second entry is free
    assign lane_space = ~second_busy;

    // Transfers and idle flag
    always @(posedge clk) begin
        if (core_reset) begin
            winner_sent <= 4'd0;
            idle        <= 1'b1;
        end else begin
            winner_sent <= out_valid & head_load & {4{~drain_mode}};
            idle        <= ~|out_valid & ~|second_busy;
        end
    end

endmodule
