// ---------------------------------------------------------------------------
// pau_sweeper.v  Command sequencer for clear, drain and apply
// ---------------------------------------------------------------------------

module pau_sweeper (
    input  wire        clk,
    input  wire        core_reset,

    // Commands
    input  wire        cmd_clear,
    input  wire        cmd_drain,
    input  wire        cmd_apply,
    output reg         busy,
    output reg         clearing,
    output reg         draining,
    output reg         array_valid,
    output reg         apply_now,
    output reg         accept_enable,

    // Unit state
    input  wire        ingress_idle,
    input  wire        crossbar_idle,
    input  wire [15:0] bank_idle,
    input  wire        compact_idle,
    input  wire        egress_idle,

    // Banks
    output reg         clear_start,
    output reg         drain_start,
    input  wire [15:0] clear_done,
    input  wire [15:0] drain_done,
    output reg         drain_mode
);

    // -----------------------------------------------------------------------
    // Quiescence
    // -----------------------------------------------------------------------

    // Every idle flag is registered once more here. The ingress and crossbar
    // flags are decoded from their registers and the bank, compaction and
    // egress flags are registered, so a sample is one or two cycles old. Work
    // moves between units only through registers of the sender or the
    // receiver, and a credit in flight keeps its owner busy, so at every edge
    // each item is seen by some flag. req_ready falls one cycle after busy
    // rises. Eight consecutive samples of all flags high therefore contain an
    // instant, at least two cycles after the wait began, at which every unit
    // was empty and no request could enter, and the block has stayed empty
    // since. The count leaves two cycles of margin on each of these delays.
    localparam [2:0] QUIET_LAST = 3'd7;

    reg        ingress_idle_q;
    reg        crossbar_idle_q;
    reg [15:0] bank_idle_q;
    reg        compact_idle_q;
    reg        egress_idle_q;
    reg [15:0] clear_done_q;
    reg [15:0] drain_done_q;
    reg [2:0]  quiet_count;

    wire       all_idle;
    wire       quiet;
    wire [15:0] done_selected;
    wire       done_all;
    wire       done_none;

    always @(posedge clk) begin
        ingress_idle_q  <= ingress_idle;
        crossbar_idle_q <= crossbar_idle;
        bank_idle_q     <= bank_idle;
        compact_idle_q  <= compact_idle;
        egress_idle_q   <= egress_idle;
        clear_done_q    <= clear_done;
        drain_done_q    <= drain_done;
    end

    assign all_idle = ingress_idle_q & crossbar_idle_q & (&bank_idle_q) & compact_idle_q & egress_idle_q;
    assign quiet    = all_idle & (quiet_count == QUIET_LAST);

    assign done_selected = clearing ? clear_done_q : drain_done_q;
    assign done_all      = &done_selected;
    assign done_none     = ~|done_selected;

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_QUIESCE = 3'd1;
    localparam [2:0] STATE_START   = 3'd2;
    localparam [2:0] STATE_RUN     = 3'd3;
    localparam [2:0] STATE_FLUSH   = 3'd4;
    localparam [2:0] STATE_APPLY   = 3'd5;

    reg [2:0] state;
    reg [2:0] state_next;
    reg       busy_next;
    reg       clearing_next;
    reg       draining_next;
    reg       array_valid_next;
    reg       drain_mode_next;
    reg       clear_start_next;
    reg       drain_start_next;
    reg       apply_now_next;

    always @(*) begin
        state_next       = state;
        busy_next        = busy;
        clearing_next    = clearing;
        draining_next    = draining;
        array_valid_next = array_valid;
        drain_mode_next  = drain_mode;
        clear_start_next = 1'b0;
        drain_start_next = 1'b0;
        apply_now_next   = 1'b0;
        case (state)
            STATE_IDLE: begin
                if (cmd_clear | cmd_drain | cmd_apply) begin
                    state_next    = STATE_QUIESCE;
                    busy_next     = 1'b1;
                    clearing_next = cmd_clear;
                    draining_next = cmd_drain;
                end
            end
            STATE_QUIESCE: begin
                if (quiet) begin
                    if (clearing) begin
                        state_next       = STATE_START;
                        clear_start_next = 1'b1;
                    end else if (draining) begin
                        state_next       = STATE_START;
                        drain_start_next = 1'b1;
                        drain_mode_next  = 1'b1;
                    end else begin
                        state_next     = STATE_APPLY;
                        apply_now_next = 1'b1;
                    end
                end
            end

            // The banks hold their done flags from the previous command until
            // they see the new start, so the old flags must fall first.
            STATE_START: begin
                if (done_none) begin
                    state_next = STATE_RUN;
                end
            end
            STATE_RUN: begin
                if (done_all) begin
                    if (clearing) begin
                        state_next       = STATE_IDLE;
                        busy_next        = 1'b0;
                        clearing_next    = 1'b0;
                        array_valid_next = 1'b1;
                    end else begin
                        state_next = STATE_FLUSH;
                    end
                end
            end

            // Drain words still travel through compaction and egress
            STATE_FLUSH: begin
                if (quiet) begin
                    state_next      = STATE_IDLE;
                    busy_next       = 1'b0;
                    draining_next   = 1'b0;
                    drain_mode_next = 1'b0;
                end
            end

            // Busy falls one cycle after the new base is copied
            STATE_APPLY: begin
                state_next = STATE_IDLE;
                busy_next  = 1'b0;
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (core_reset) begin
            state         <= STATE_IDLE;
            busy          <= 1'b0;
            clearing      <= 1'b0;
            draining      <= 1'b0;
            array_valid   <= 1'b0;
            drain_mode    <= 1'b0;
            clear_start   <= 1'b0;
            drain_start   <= 1'b0;
            apply_now     <= 1'b0;
            accept_enable <= 1'b0;
        end else begin
            state         <= state_next;
            busy          <= busy_next;
            clearing      <= clearing_next;
            draining      <= draining_next;
            array_valid   <= array_valid_next;
            drain_mode    <= drain_mode_next;
            clear_start   <= clear_start_next;
            drain_start   <= drain_start_next;
            apply_now     <= apply_now_next;
            accept_enable <= ~busy_next & array_valid_next;
        end
    end

    // Consecutive idle samples, counted afresh in each wait
    always @(posedge clk) begin
        if (core_reset | (state_next != state)) begin
            quiet_count <= 3'd0;
        end else if (~all_idle) begin
            quiet_count <= 3'd0;
        end else if (quiet_count != QUIET_LAST) begin
            quiet_count <= quiet_count + 3'd1;
        end
    end

endmodule
