// ---------------------------------------------------------------------------
// ICGx4_ASAP7_75t_R.v  Simulation model of the kit clock gate
// ---------------------------------------------------------------------------

// Yosys builds no model from the Liberty statetable of the kit's clock gates,
// so this one follows that table: a latch open while CLK is low holds
// ENA | SE, and GCLK is CLK and the latch.
module ICGx4_ASAP7_75t_R (
    CLK,
    ENA,
    SE,
    GCLK
);

    input  CLK;
    input  ENA;
    input  SE;
    output GCLK;

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
