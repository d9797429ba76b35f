// ---------------------------------------------------------------------------
// pau_reset_sync.v  Reset synchronizer with early port reset
// ---------------------------------------------------------------------------

module pau_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire port_reset,
    output wire core_reset
);

    wire reset_n_synced;
    reg  core_reset_q;
    reg  core_reset_delayed;

    // Synchronizer
    pau_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk      (clk),
        .data_in  (reset_n),
        .data_out (reset_n_synced)
    );

    // Core reset one cycle behind the synchronizer
    always @(posedge clk) begin
        core_reset_q       <= ~reset_n_synced;
        core_reset_delayed <= core_reset_q;
    end

    // The ports enter reset one cycle before the core and leave it one cycle
    // after, so that no port handshakes with logic that is in reset. Test mode
    // holds both resets inactive to let the chains shift.
    assign core_reset = core_reset_q & ~test_mode;
    assign port_reset = (~reset_n_synced | core_reset_q | core_reset_delayed) & ~test_mode;

endmodule
