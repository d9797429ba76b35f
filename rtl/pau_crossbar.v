// ---------------------------------------------------------------------------
// pau_crossbar.v  Oldest-first bank grant and request select
// ---------------------------------------------------------------------------

module pau_crossbar #(
    parameter MERGE_DEPTH = 4
) (
    input  wire         clk,
    input  wire         core_reset,

    input  wire [63:0]  entry_valid_copy,
    input  wire [255:0] entry_bank_copy,
    input  wire [127:0] entry_row,
    input  wire [15:0]  entry_half,
    input  wire [511:0] entry_parent,
    input  wire [255:0] entry_older,
    output wire [15:0]  entry_grant,

    output reg  [15:0]  bank_valid,
    output reg  [127:0] bank_row,
    output reg  [15:0]  bank_half,
    output reg  [511:0] bank_parent,
    input  wire [15:0]  bank_credit,

    output wire         idle
);

    localparam [3:0] CREDITS = MERGE_DEPTH + 2;

    wire [255:0] entry_target;
    wire [119:0] pair_same_bank;
    wire [255:0] entry_rival;
    wire [15:0]  entry_credit;
    wire [15:0]  entry_blocked;
    wire [255:0] bank_grant;
    wire [255:0] bank_candidate;
    wire [15:0]  bank_take;
    wire [15:0]  bank_has_credit;
    wire [15:0]  bank_full;
    wire [655:0] payload_column;
    wire [655:0] payload_next;
    wire [511:0] parent_next;
    wire [15:0]  half_next;
    wire [127:0] row_next;
    wire [63:0]  credit_count_next;

    reg  [15:0]  credit_return;
    reg  [63:0]  credit_count;

    genvar copy;
    genvar entry;
    genvar other;
    genvar bank;
    genvar bit_index;

    // ========================================================================
    // Per-entry terms from the ingress registers
    // ========================================================================

    // Copy c of the entry valid and bank registers serves banks 4c to 4c+3
    // and the grant of entries 4c to 4c+3. The pair compare of entries i and
    // j reads copy j/4 of entry i and copy i/4 of entry j. No copy then drives
    // more than four decodes, four compares and four grant terms.
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            wire [15:0] valid;

            assign valid = entry_valid_copy[16*(entry/4) +: 16];

            // Bank decode, same-bank compare and credit, all from registers
            for (copy = 0; copy < 4; copy = copy + 1) begin : g_copy
                localparam [1:0] COPY = copy;

                wire [3:0] bank_select;

                assign bank_select                          = entry_bank_copy[64*copy + 4*entry +: 4];
                assign entry_target[16*entry + 4*copy +: 4] = (bank_select[3:2] == COPY) ? 4'd1 << bank_select[1:0] : 4'd0;
            end

            assign entry_credit[entry] = |(entry_target[16*entry +: 16] & bank_has_credit);

            for (other = 0; other < 16; other = other + 1) begin : g_other
                if (other > entry) begin : g_upper
                    localparam integer PAIR = 15*entry - (entry*(entry-1))/2 + other - entry - 1;
                    assign pair_same_bank[PAIR]         = (entry_bank_copy[64*(other/4) + 4*entry +: 4] == entry_bank_copy[64*(entry/4) + 4*other +: 4]);
                    assign entry_rival[16*entry + other] = pair_same_bank[PAIR] & entry_older[16*entry + other];
                end else if (other < entry) begin : g_lower
                    localparam integer PAIR = 15*other - (other*(other-1))/2 + entry - other - 1;
                    assign entry_rival[16*entry + other] = pair_same_bank[PAIR] & entry_older[16*entry + other];
                end else begin : g_self
                    assign entry_rival[16*entry + other] = 1'b0;
                end
            end

            // Oldest valid entry of its bank
            assign entry_blocked[entry] = |(valid & entry_rival[16*entry +: 16]);
            assign entry_grant[entry]   = valid[entry] & entry_credit[entry] & ~entry_blocked[entry];
        end
    endgenerate

    // ========================================================================
    // Bank select
    // ========================================================================

    // At most one grant per bank, so each output bit is a flat AND-OR over
    // the sixteen entries.
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_payload
            for (bit_index = 0; bit_index < 41; bit_index = bit_index + 1) begin : g_bit
                if (bit_index < 32) begin : g_parent
                    assign payload_column[16*bit_index + entry] = entry_parent[32*entry + bit_index];
                end else if (bit_index == 32) begin : g_half
                    assign payload_column[16*bit_index + entry] = entry_half[entry];
                end else begin : g_row
                    assign payload_column[16*bit_index + entry] = entry_row[8*entry + bit_index - 33];
                end
            end
        end

        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
            for (entry = 0; entry < 16; entry = entry + 1) begin : g_grant
                assign bank_grant[16*bank + entry]     = entry_grant[entry] & entry_target[16*entry + bank];
                assign bank_candidate[16*bank + entry] = entry_valid_copy[16*(bank/4) + entry] & entry_target[16*entry + bank];
            end

            // A bank with a credit and any valid entry grants one of them, so
            // the take is formed without waiting for the age compare.
            assign bank_take[bank] = bank_has_credit[bank] & (|bank_candidate[16*bank +: 16]);

            for (bit_index = 0; bit_index < 41; bit_index = bit_index + 1) begin : g_bit
                assign payload_next[41*bank + bit_index] = |(bank_grant[16*bank +: 16] & payload_column[16*bit_index +: 16]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset)
            bank_valid <= 16'd0;
        else
            bank_valid <= bank_take;
    end

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_output
            assign parent_next[32*bank +: 32] = payload_next[41*bank +: 32];
            assign half_next[bank]            = payload_next[41*bank + 32];
            assign row_next[8*bank +: 8]      = payload_next[41*bank + 33 +: 8];
        end
    endgenerate

    // The data loads in every cycle and is meaningful only with bank_valid
    always @(posedge clk) begin
        bank_parent <= parent_next;
        bank_half   <= half_next;
        bank_row    <= row_next;
    end

    // ========================================================================
    // Credits
    // ========================================================================

    // The returned credit is registered here once more before it is counted.
    // Both next counts are formed early, so the late grant only selects one.
    always @(posedge clk) begin
        if (core_reset)
            credit_return <= 16'd0;
        else
            credit_return <= bank_credit;
    end

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_credit
            wire [3:0] count;
            wire [3:0] count_kept;
            wire [3:0] count_taken;

            assign count       = credit_count[4*bank +: 4];
            assign count_kept  = credit_return[bank] ? count + 4'd1 : count;
            assign count_taken = credit_return[bank] ? count : count - 4'd1;

            assign credit_count_next[4*bank +: 4] = bank_take[bank] ? count_taken : count_kept;

            assign bank_has_credit[bank] = |count;
            assign bank_full[bank]       = (count == CREDITS);
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset)
            credit_count <= {16{CREDITS}};
        else
            credit_count <= credit_count_next;
    end

    assign idle = ~|bank_valid & (&bank_full);

endmodule
