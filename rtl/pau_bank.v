// ---------------------------------------------------------------------------
// pau_bank.v  Compare-and-set bank with merge buffer
// ---------------------------------------------------------------------------

module pau_bank #(
    parameter MERGE_DEPTH = 4,
    parameter BANK        = 0,
    parameter EAST_DEPTH  = 2
) (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,

    // Requests, sent against MERGE_DEPTH + 2 credits
    input  wire        in_valid,
    input  wire [7:0]  in_row,
    input  wire        in_half,
    input  wire [31:0] in_parent,
    output reg         credit,

    // Winner and drain words, sent against EAST_DEPTH credits
    output reg         winner_valid,
    output reg  [7:0]  winner_row,
    output reg         winner_half,
    output reg  [31:0] winner_parent,
    input  wire        winner_credit,

    // Sweeps
    input  wire        clear_start,
    input  wire        drain_start,
    output reg         clear_done,
    output reg         drain_done,

    // Status, idle one cycle behind the bank
    output reg         merge,
    output reg         idle
);

    localparam PAIRS        = MERGE_DEPTH * (MERGE_DEPTH - 1) / 2;
    localparam OWED_BITS    = (MERGE_DEPTH > 5) ? 4 : 3;
    localparam EAST_BITS    = (EAST_DEPTH > 3) ? 3 : 2;
    localparam WINNER_DEPTH = 4;
    localparam WORD_BITS    = 41;

    genvar index;
    genvar other;

    // -----------------------------------------------------------------------
    // Declarations
    // -----------------------------------------------------------------------

    wire                          bank_clk;
    wire                          clock_enable;
    wire                          bank_busy;

    reg                           head_valid;
    reg  [7:0]                    head_row;
    reg                           head_half;
    reg  [31:0]                   head_parent;
    reg                           spare_valid;
    reg  [7:0]                    spare_row;
    reg                           spare_half;
    reg  [31:0]                   spare_parent;

    wire                          head_hit;
    wire                          head_drop;
    wire                          head_enter;
    wire                          head_leave;
    wire                          head_free;
    wire                          spare_hold;

    reg  [MERGE_DEPTH-1:0]        entry_valid;
    reg  [MERGE_DEPTH*8-1:0]      entry_row;
    reg  [MERGE_DEPTH-1:0]        entry_half;
    reg  [MERGE_DEPTH*32-1:0]     entry_parent;
    reg  [PAIRS-1:0]              entry_before;
    wire [MERGE_DEPTH*MERGE_DEPTH-1:0] entry_older;
    wire [MERGE_DEPTH-1:0]        entry_oldest;
    wire [MERGE_DEPTH-1:0]        entry_issue;
    wire [MERGE_DEPTH-1:0]        entry_match;
    wire [MERGE_DEPTH-1:0]        entry_free;
    wire [MERGE_DEPTH-1:0]        entry_pick;
    wire [MERGE_DEPTH-1:0]        entry_load;

    reg  [7:0]                    issue_row;
    reg                           issue_half;
    reg  [31:0]                   issue_parent;
    integer                       slot;

    wire [2:0]                    winner_backlog;
    wire                          update_read;
    wire                          drain_read;
    wire                          sweeping;
    wire                          sram_enable;
    wire                          sram_write;
    wire [7:0]                    sram_row;
    wire [7:0]                    fixed_row;
    wire [63:0]                   sram_data;
    wire [63:0]                   read_data;

    reg                           read_update;
    reg                           read_sweep;
    reg  [7:0]                    read_row;
    reg                           read_half;
    reg  [31:0]                   read_parent;
    reg                           read_follows;

    wire                          forward;
    wire [63:0]                   row_word;
    wire [31:0]                   stored_word;
    wire                          update_wins;
    wire                          replace_low;
    wire                          replace_high;
    reg  [63:0]                   write_data;
    reg  [7:0]                    write_row;
    reg                           write_pending;

    reg                           result_valid;
    reg                           result_half;
    reg                           drain_upper;
    wire [WORD_BITS-1:0]          result_word;

    reg  [WINNER_DEPTH*WORD_BITS-1:0] queue_word;
    reg  [1:0]                    queue_head;
    reg  [1:0]                    queue_tail;
    reg  [2:0]                    queue_count;
    wire                          queue_empty;
    wire                          queue_push;
    wire                          queue_pop;
    wire [WORD_BITS-1:0]          queue_front;
    wire [WORD_BITS-1:0]          send_word;
    wire                          send;
    reg  [EAST_BITS-1:0]          east_credit;

    reg  [OWED_BITS-1:0]          credit_owed;
    wire [OWED_BITS-1:0]          owed_more;
    wire [OWED_BITS-1:0]          owed_less;

    reg                           clearing;
    reg                           draining;
    reg                           drain_issued;
    reg  [7:0]                    sweep_row;
    wire                          sweep_last;
    wire                          drain_empty;

    // -----------------------------------------------------------------------
    // Clock gate
    // -----------------------------------------------------------------------

    // The enable comes from registers and from in_valid, which the crossbar
    // drives from a flip-flop, so the gate sees it early in the cycle.
    assign clock_enable = in_valid | clear_start | drain_start | core_reset | bank_busy | ~idle;

    pau_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // -----------------------------------------------------------------------
    // Landing buffer
    // -----------------------------------------------------------------------

    // A request from the crossbar lands in the head register when the head
    // is free, else in the spare register, so the merge compare always starts
    // from a register and not from a mux.
    assign head_hit   = |entry_match;
    assign head_drop  = head_valid & head_hit;
    assign head_enter = head_valid & ~head_hit & (|entry_free);
    assign head_leave = head_drop | head_enter;
    assign head_free  = ~head_valid | head_leave;
    assign spare_hold = spare_valid & ~head_free;

    always @(posedge bank_clk) begin
        if (core_reset) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= spare_valid | in_valid;
        end
    end

    always @(posedge bank_clk) begin
        if (head_free) begin
            head_row    <= spare_valid ? spare_row : in_row;
            head_half   <= spare_valid ? spare_half : in_half;
            head_parent <= spare_valid ? spare_parent : in_parent;
        end
    end

    always @(posedge bank_clk) begin
        if (core_reset) begin
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= (in_valid & (spare_valid | ~head_free)) | spare_hold;
        end
    end

    always @(posedge bank_clk) begin
        if (~spare_hold) begin
            spare_row    <= in_row;
            spare_half   <= in_half;
            spare_parent <= in_parent;
        end
    end

    // -----------------------------------------------------------------------
    // Merge buffer
    // -----------------------------------------------------------------------

    // An entry that issues its read in this cycle is left out of the match,
    // so a later request to its vertex takes an entry of its own.
    assign entry_free = ~entry_valid;
    assign entry_pick = entry_free & (~entry_free + 1'b1);
    assign entry_load = entry_pick & {MERGE_DEPTH{head_enter}};

    always @(posedge bank_clk) begin
        if (core_reset) begin
            entry_valid <= {MERGE_DEPTH{1'b0}};
        end else begin
            entry_valid <= (entry_valid & ~entry_issue) | entry_load;
        end
    end

    generate
        for (index = 0; index < MERGE_DEPTH; index = index + 1) begin : g_entry
            assign entry_match[index] = head_valid & entry_valid[index] & ~entry_issue[index] &
                                        (entry_row[8*index +: 8] == head_row) &
                                        (entry_half[index] == head_half);

            always @(posedge bank_clk) begin
                if (entry_load[index]) begin
                    entry_row[8*index +: 8]      <= head_row;
                    entry_half[index]            <= head_half;
                    entry_parent[32*index +: 32] <= head_parent;
                end
            end
        end
    endgenerate

    // Age order
    // entry_before holds one bit for each pair (first < second), set when the
    // first entry is the older. A new entry is younger than every other one.
    generate
        for (index = 0; index < MERGE_DEPTH; index = index + 1) begin : g_age_row
            for (other = 0; other < MERGE_DEPTH; other = other + 1) begin : g_age_column
                if (index < other) begin : g_pair
                    localparam PAIR = index * MERGE_DEPTH - index * (index + 1) / 2 + other - index - 1;

                    assign entry_older[index*MERGE_DEPTH + other] = entry_before[PAIR];

                    always @(posedge bank_clk) begin
                        if (entry_load[index]) begin
                            entry_before[PAIR] <= 1'b0;
                        end else if (entry_load[other]) begin
                            entry_before[PAIR] <= 1'b1;
                        end
                    end
                end else if (index > other) begin : g_mirror
                    localparam PAIR = other * MERGE_DEPTH - other * (other + 1) / 2 + index - other - 1;

                    assign entry_older[index*MERGE_DEPTH + other] = ~entry_before[PAIR];
                end else begin : g_self
                    assign entry_older[index*MERGE_DEPTH + other] = 1'b0;
                end
            end
        end
    endgenerate

    generate
        for (index = 0; index < MERGE_DEPTH; index = index + 1) begin : g_oldest
            wire [MERGE_DEPTH-1:0] elder;

            for (other = 0; other < MERGE_DEPTH; other = other + 1) begin : g_elder
                assign elder[other] = entry_older[other*MERGE_DEPTH + index];
            end

            assign entry_oldest[index] = entry_valid[index] & ~|(entry_valid & elder);
        end
    endgenerate

    always @(*) begin
        issue_row    = 8'd0;
        issue_half   = 1'b0;
        issue_parent = 32'd0;
        for (slot = 0; slot < MERGE_DEPTH; slot = slot + 1) begin
            issue_row    = issue_row | (entry_row[8*slot +: 8] & {8{entry_oldest[slot]}});
            issue_half   = issue_half | (entry_half[slot] & entry_oldest[slot]);
            issue_parent = issue_parent | (entry_parent[32*slot +: 32] & {32{entry_oldest[slot]}});
        end
    end

    // -----------------------------------------------------------------------
    // Port scheduler
    // -----------------------------------------------------------------------

    // A read may issue only while the winner queue holds a place for every
    // word that is queued or still in the loop, and one more.
    assign winner_backlog = queue_count + {2'b00, result_valid} + {2'b00, read_update};
    assign update_read    = ~write_pending & (|entry_valid) & (winner_backlog < WINNER_DEPTH);
    assign entry_issue    = entry_oldest & {MERGE_DEPTH{update_read}};

    // A drain read brings two words, so it waits for two free places.
    assign drain_read = draining & ~drain_issued & ~read_sweep & ~drain_upper &
                        ({1'b0, queue_count} + {3'b000, result_valid} <= WINNER_DEPTH - 2);

    assign sweeping    = clearing | draining;
    assign sram_write  = write_pending | clearing;
    assign sram_enable = sram_write | update_read | drain_read;
    assign fixed_row   = write_pending ? write_row : sweep_row;
    assign sram_row    = (write_pending | sweeping) ? fixed_row : issue_row;
    assign sram_data   = write_data | {64{clearing}};

    pau_sram u_sram (
        .clk   (bank_clk),
        .ce    (sram_enable),
        .we    (sram_write),
        .addr  (sram_row),
        .wdata (sram_data),
        .rdata (read_data)
    );

    // -----------------------------------------------------------------------
    // Read stage
    // -----------------------------------------------------------------------

    always @(posedge bank_clk) begin
        if (core_reset) begin
            read_update <= 1'b0;
            read_sweep  <= 1'b0;
        end else begin
            read_update <= update_read;
            read_sweep  <= drain_read;
        end
    end

    // The fields load in every cycle and are used only after a read. The row
    // is compared here with the read ahead of it, whose result lands in the
    // write-data register at this edge, so the loop starts from a register.
    always @(posedge bank_clk) begin
        read_row     <= sram_row;
        read_half    <= issue_half;
        read_parent  <= issue_parent;
        read_follows <= read_update & (sram_row == read_row);
    end

    // -----------------------------------------------------------------------
    // Compare-and-set loop
    // -----------------------------------------------------------------------

    // One cycle from the SRAM output to the write-data register. The write in
    // the register is at most one cycle old and not yet in the array when its
    // row is read again, so only that register is forwarded.
    assign forward      = write_pending & read_follows;
    assign row_word     = forward ? write_data : read_data;
    assign stored_word  = read_half ? row_word[63:32] : row_word[31:0];
    assign update_wins  = read_update & (&stored_word);
    assign replace_low  = read_update & ~read_half;
    assign replace_high = read_update & read_half;

    // The register takes every read result, so the winner test drives only
    // write_pending and result_valid.
    always @(posedge bank_clk) begin
        if (read_update | read_sweep) begin
            write_data[31:0]  <= replace_low ? read_parent : row_word[31:0];
            write_data[63:32] <= replace_high ? read_parent : row_word[63:32];
            write_row         <= read_row;
        end
    end

    always @(posedge bank_clk) begin
        if (core_reset) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= update_wins;
        end
    end

    // -----------------------------------------------------------------------
    // Winner queue
    // -----------------------------------------------------------------------

    // A drain row leaves as two words, half 0 then half 1, both taken from
    // the write-data register, which no read replaces in between.
    always @(posedge bank_clk) begin
        if (core_reset) begin
            result_valid <= 1'b0;
            drain_upper  <= 1'b0;
        end else begin
            result_valid <= update_wins | read_sweep | drain_upper;
            drain_upper  <= read_sweep;
        end
    end

    always @(posedge bank_clk) begin
        result_half <= drain_upper | (read_update & read_half);
    end

    assign result_word = {write_row, result_half, result_half ? write_data[63:32] : write_data[31:0]};

    assign queue_empty = (queue_count == 3'd0);
    assign send        = (east_credit != {EAST_BITS{1'b0}}) & (result_valid | ~queue_empty);
    assign queue_push  = result_valid & ~(send & queue_empty);
    assign queue_pop   = send & ~queue_empty;
    assign queue_front = queue_word[WORD_BITS*queue_head +: WORD_BITS];
    assign send_word   = queue_empty ? result_word : queue_front;

    // Each entry is written under its own decoded enable. A part-select on
    // the left with a variable offset reaches the Yosys-written netlist as a
    // select at a negative offset, which Verilator evaluates wrongly.
    generate
        for (index = 0; index < WINNER_DEPTH; index = index + 1) begin : g_queue
            always @(posedge bank_clk) begin
                if (queue_push & (queue_tail == index)) begin
                    queue_word[WORD_BITS*index +: WORD_BITS] <= result_word;
                end
            end
        end
    endgenerate

    always @(posedge bank_clk) begin
        if (core_reset) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_head  <= queue_head + {1'b0, queue_pop};
            queue_tail  <= queue_tail + {1'b0, queue_push};
            queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
        end
    end

    // East transport
    always @(posedge bank_clk) begin
        if (core_reset) begin
            winner_valid <= 1'b0;
        end else begin
            winner_valid <= send;
        end
    end

    always @(posedge bank_clk) begin
        if (send) begin
            {winner_row, winner_half, winner_parent} <= send_word;
        end
    end

    always @(posedge bank_clk) begin
        if (core_reset) begin
            east_credit <= EAST_DEPTH;
        end else begin
            east_credit <= east_credit - {{(EAST_BITS-1){1'b0}}, send} + {{(EAST_BITS-1){1'b0}}, winner_credit};
        end
    end

    // -----------------------------------------------------------------------
    // Credit return and merge count
    // -----------------------------------------------------------------------

    // A drop and a read can both free a place in one cycle. The second
    // credit waits in credit_owed, because the crossbar takes one a cycle.
    // Both neighbours of the count are formed ahead of the late drop and read.
    assign owed_more = credit_owed + 1'b1;
    assign owed_less = credit_owed - {{(OWED_BITS-1){1'b0}}, (credit_owed != {OWED_BITS{1'b0}})};

    always @(posedge bank_clk) begin
        if (core_reset) begin
            credit      <= 1'b0;
            credit_owed <= {OWED_BITS{1'b0}};
            merge       <= 1'b0;
        end else begin
            credit      <= (credit_owed != {OWED_BITS{1'b0}}) | head_drop | update_read;
            credit_owed <= (head_drop & update_read) ? owed_more : ((head_drop | update_read) ? credit_owed : owed_less);
            merge       <= head_drop;
        end
    end

    // -----------------------------------------------------------------------
    // Clear and drain sweeps
    // -----------------------------------------------------------------------

    assign sweep_last  = (sweep_row == 8'd255);
    assign drain_empty = ~read_sweep & ~result_valid & ~drain_upper & queue_empty;

    always @(posedge bank_clk) begin
        if (core_reset) begin
            clearing   <= 1'b0;
            draining   <= 1'b0;
            clear_done <= 1'b0;
            drain_done <= 1'b0;
        end else if (clear_start) begin
            clearing   <= 1'b1;
            clear_done <= 1'b0;
            drain_done <= 1'b0;
        end else if (drain_start) begin
            draining   <= 1'b1;
            clear_done <= 1'b0;
            drain_done <= 1'b0;
        end else if (clearing & sweep_last) begin
            clearing   <= 1'b0;
            clear_done <= 1'b1;
        end else if (draining & drain_issued & drain_empty) begin
            draining   <= 1'b0;
            drain_done <= 1'b1;
        end
    end

    always @(posedge bank_clk) begin
        if (clear_start | drain_start) begin
            sweep_row <= 8'd0;
        end else if (clearing | drain_read) begin
            sweep_row <= sweep_row + 8'd1;
        end
    end

    always @(posedge bank_clk) begin
        if (drain_start) begin
            drain_issued <= 1'b0;
        end else if (drain_read & sweep_last) begin
            drain_issued <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Idle
    // -----------------------------------------------------------------------

    assign bank_busy = head_valid | spare_valid | (|entry_valid) |
                       read_update | read_sweep | write_pending |
                       result_valid | drain_upper | ~queue_empty | winner_valid |
                       credit | (credit_owed != {OWED_BITS{1'b0}}) | merge |
                       sweeping | (east_credit != EAST_DEPTH);

    always @(posedge bank_clk) begin
        if (core_reset) begin
            idle <= 1'b1;
        end else begin
            idle <= ~bank_busy;
        end
    end

endmodule
