// ---------------------------------------------------------------------------
// pau_sync.v  Two-stage synchronizer
// ---------------------------------------------------------------------------

module pau_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] stage_first;
    reg [WIDTH-1:0] stage_second;

    always @(posedge clk) begin
        stage_first  <= data_in;
        stage_second <= stage_first;
    end

    assign data_out = stage_second;

endmodule
