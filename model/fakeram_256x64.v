// ---------------------------------------------------------------------------
// fakeram_256x64.v  Simulation model of the kit SRAM macro
// ---------------------------------------------------------------------------

// Same ports as the kit's model. A write stores wd_in as given and a cycle
// with ce_in low keeps rd_out, where the kit's model ORs the write into the
// old word and returns X.
module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] mem [0:255];

    // Read before write, data at the next edge
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
