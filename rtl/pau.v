// ---------------------------------------------------------------------------
// pau.v  Parent-array atomic update unit, top level
// ---------------------------------------------------------------------------

module pau (
    // Core clock and reset
    input  wire         clk,
    input  wire         rst_n,

    // Ingress
    input  wire [7:0]   req_valid,
    input  wire [255:0] req_vertex,
    input  wire [255:0] req_parent,
    output wire [7:0]   req_ready,

    // Egress
    output wire [3:0]   out_valid,
    output wire [127:0] out_vertex,
    output wire [127:0] out_parent,
    input  wire [3:0]   out_ready,

    // APB3
    input  wire         pclk,
    input  wire         presetn,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    // Scan chains are stitched in the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    localparam integer MERGE_DEPTH = 2;
    localparam integer EAST_DEPTH  = 2;

    // -----------------------------------------------------------------------
    // Interconnect
    // -----------------------------------------------------------------------

    wire         core_port_reset;
    wire         core_reset;
    wire         apb_port_reset;
    wire         apb_core_reset;

    wire         accept_enable;
    wire [18:0]  vertex_base;
    wire [63:0]  entry_valid_copy;
    wire [255:0] entry_bank_copy;
    wire [127:0] entry_row;
    wire [15:0]  entry_half;
    wire [511:0] entry_parent;
    wire [255:0] entry_older;
    wire [15:0]  entry_grant;
    wire [3:0]   kept_count;
    wire         window_miss;
    wire         parent_ones;
    wire         ingress_idle;

    wire [15:0]  bank_valid;
    wire [127:0] bank_row;
    wire [15:0]  bank_half;
    wire [511:0] bank_parent;
    wire [15:0]  bank_credit;
    wire         crossbar_idle;

    wire [15:0]  winner_valid;
    wire [127:0] winner_row;
    wire [15:0]  winner_half;
    wire [511:0] winner_parent;
    wire [15:0]  winner_credit;
    wire [15:0]  clear_done;
    wire [15:0]  drain_done;
    wire [15:0]  bank_merge;
    wire [15:0]  bank_idle;

    wire [3:0]   load;
    wire [51:0]  load_index;
    wire [127:0] load_parent;
    wire [3:0]   lane_space;
    wire         compact_idle;
    wire [3:0]   winner_sent;
    wire         egress_idle;

    wire         busy;
    wire         clearing;
    wire         draining;
    wire         array_valid;
    wire         apply_now;
    wire         clear_start;
    wire         drain_start;
    wire         drain_mode;
    wire         cmd_clear;
    wire         cmd_drain;
    wire         cmd_apply;

    wire         bridge_request;
    wire         bridge_write;
    wire [11:2]  bridge_address;
    wire [31:0]  bridge_wdata;
    wire         core_ack;
    wire         core_error;
    wire [31:0]  core_rdata;

    assign scan_out = 16'd0;

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    pau_reset_sync u_core_reset (
        .clk        (clk),
        .reset_n    (rst_n),
        .test_mode  (test_mode),
        .port_reset (core_port_reset),
        .core_reset (core_reset)
    );

    pau_reset_sync u_apb_reset (
        .clk        (pclk),
        .reset_n    (presetn),
        .test_mode  (test_mode),
        .port_reset (apb_port_reset),
        .core_reset (apb_core_reset)
    );

    // -----------------------------------------------------------------------
    // Ingress and crossbar
    // -----------------------------------------------------------------------

    pau_ingress u_ingress (
        .clk              (clk),
        .core_reset       (core_reset),
        .port_reset       (core_port_reset),
        .req_valid        (req_valid),
        .req_vertex       (req_vertex),
        .req_parent       (req_parent),
        .req_ready        (req_ready),
        .accept_enable    (accept_enable),
        .vertex_base      (vertex_base),
        .entry_valid_copy (entry_valid_copy),
        .entry_bank_copy  (entry_bank_copy),
        .entry_row        (entry_row),
        .entry_half       (entry_half),
        .entry_parent     (entry_parent),
        .entry_older      (entry_older),
        .entry_grant      (entry_grant),
        .kept_count       (kept_count),
        .window_miss      (window_miss),
        .parent_ones      (parent_ones),
        .idle             (ingress_idle)
    );

    pau_crossbar #(
        .MERGE_DEPTH (MERGE_DEPTH)
    ) u_crossbar (
        .clk              (clk),
        .core_reset       (core_reset),
        .entry_valid_copy (entry_valid_copy),
        .entry_bank_copy  (entry_bank_copy),
        .entry_row        (entry_row),
        .entry_half       (entry_half),
        .entry_parent     (entry_parent),
        .entry_older      (entry_older),
        .entry_grant      (entry_grant),
        .bank_valid       (bank_valid),
        .bank_row         (bank_row),
        .bank_half        (bank_half),
        .bank_parent      (bank_parent),
        .bank_credit      (bank_credit),
        .idle             (crossbar_idle)
    );

    // -----------------------------------------------------------------------
    // Banks
    // -----------------------------------------------------------------------

    genvar bank;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
            pau_bank #(
                .MERGE_DEPTH (MERGE_DEPTH),
                .BANK        (bank),
                .EAST_DEPTH  (EAST_DEPTH)
            ) u_bank (
                .clk           (clk),
                .core_reset    (core_reset),
                .scan_en       (scan_en),
                .in_valid      (bank_valid[bank]),
                .in_row        (bank_row[8*bank +: 8]),
                .in_half       (bank_half[bank]),
                .in_parent     (bank_parent[32*bank +: 32]),
                .credit        (bank_credit[bank]),
                .winner_valid  (winner_valid[bank]),
                .winner_row    (winner_row[8*bank +: 8]),
                .winner_half   (winner_half[bank]),
                .winner_parent (winner_parent[32*bank +: 32]),
                .winner_credit (winner_credit[bank]),
                .clear_start   (clear_start),
                .drain_start   (drain_start),
                .clear_done    (clear_done[bank]),
                .drain_done    (drain_done[bank]),
                .merge         (bank_merge[bank]),
                .idle          (bank_idle[bank])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Compaction and egress
    // -----------------------------------------------------------------------

    pau_compact #(
        .EAST_DEPTH (EAST_DEPTH)
    ) u_compact (
        .clk           (clk),
        .core_reset    (core_reset),
        .drain_mode    (drain_mode),
        .winner_valid  (winner_valid),
        .winner_row    (winner_row),
        .winner_half   (winner_half),
        .winner_parent (winner_parent),
        .winner_credit (winner_credit),
        .load          (load),
        .load_index    (load_index),
        .load_parent   (load_parent),
        .lane_space    (lane_space),
        .idle          (compact_idle)
    );

    pau_egress u_egress (
        .clk         (clk),
        .core_reset  (core_reset),
        .port_reset  (core_port_reset),
        .drain_mode  (drain_mode),
        .vertex_base (vertex_base),
        .load        (load),
        .load_index  (load_index),
        .load_parent (load_parent),
        .lane_space  (lane_space),
        .out_valid   (out_valid),
        .out_vertex  (out_vertex),
        .out_parent  (out_parent),
        .out_ready   (out_ready),
        .winner_sent (winner_sent),
        .idle        (egress_idle)
    );

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------

    pau_sweeper u_sweeper (
        .clk           (clk),
        .core_reset    (core_reset),
        .cmd_clear     (cmd_clear),
        .cmd_drain     (cmd_drain),
        .cmd_apply     (cmd_apply),
        .busy          (busy),
        .clearing      (clearing),
        .draining      (draining),
        .array_valid   (array_valid),
        .apply_now     (apply_now),
        .accept_enable (accept_enable),
        .ingress_idle  (ingress_idle),
        .crossbar_idle (crossbar_idle),
        .bank_idle     (bank_idle),
        .compact_idle  (compact_idle),
        .egress_idle   (egress_idle),
        .clear_start   (clear_start),
        .drain_start   (drain_start),
        .clear_done    (clear_done),
        .drain_done    (drain_done),
        .drain_mode    (drain_mode)
    );

    pau_regs u_regs (
        .clk            (clk),
        .core_reset     (core_reset),
        .bridge_request (bridge_request),
        .bridge_write   (bridge_write),
        .bridge_address (bridge_address),
        .bridge_wdata   (bridge_wdata),
        .core_ack       (core_ack),
        .core_error     (core_error),
        .core_rdata     (core_rdata),
        .busy           (busy),
        .array_valid    (array_valid),
        .clearing       (clearing),
        .draining       (draining),
        .apply_now      (apply_now),
        .cmd_clear      (cmd_clear),
        .cmd_drain      (cmd_drain),
        .cmd_apply      (cmd_apply),
        .vertex_base    (vertex_base),
        .kept_count     (kept_count),
        .window_miss    (window_miss),
        .parent_ones    (parent_ones),
        .bank_merge     (bank_merge),
        .winner_sent    (winner_sent)
    );

    pau_apb_bridge u_apb_bridge (
        .pclk           (pclk),
        .port_reset     (apb_port_reset),
        .bridge_reset   (apb_core_reset),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .paddr          (paddr),
        .pwdata         (pwdata),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .bridge_request (bridge_request),
        .bridge_write   (bridge_write),
        .bridge_address (bridge_address),
        .bridge_wdata   (bridge_wdata),
        .core_ack       (core_ack),
        .core_error     (core_error),
        .core_rdata     (core_rdata)
    );

endmodule
