// ---------------------------------------------------------------------------
// pau_apb_bridge.v  APB3 slave with handshake into the core
// ---------------------------------------------------------------------------

module pau_apb_bridge (
    input  wire        pclk,
    input  wire        port_reset,
    input  wire        bridge_reset,

    // APB3
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    // Four-phase handshake
    output reg         bridge_request,
    output reg         bridge_write,
    output reg  [11:2] bridge_address,
    output reg  [31:0] bridge_wdata,
    input  wire        core_ack,
    input  wire        core_error,
    input  wire [31:0] core_rdata
);

    wire ack_synced;
    wire start;
    wire complete;

    pau_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (pclk),
        .data_in  (core_ack),
        .data_out (ack_synced)
    );

    // A transfer starts on psel and penable seen together, so that an access
    // whose setup phase fell inside the reset is still taken. It waits for the
    // acknowledge of any earlier request to fall.
    assign start    = psel & penable & ~bridge_request & ~pready & ~ack_synced & ~port_reset;
    assign complete = bridge_request & ack_synced;

    // Request
    always @(posedge pclk) begin
        if (bridge_reset) begin
            bridge_request <= 1'b0;
        end else if (start) begin
            bridge_request <= 1'b1;
        end else if (complete) begin
            bridge_request <= 1'b0;
        end
    end

    // Held command
    always @(posedge pclk) begin
        if (start) begin
            bridge_write   <= pwrite;
            bridge_address <= paddr[11:2];
            bridge_wdata   <= pwdata;
        end
    end

    // Response
    always @(posedge pclk) begin
        if (port_reset) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
        end else begin
            pready  <= complete;
            pslverr <= complete & core_error;
            if (complete) begin
                prdata <= core_rdata;
            end
        end
    end

endmodule
