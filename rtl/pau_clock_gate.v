// ---------------------------------------------------------------------------
// pau_clock_gate.v  Integrated clock gate with test enable
// ---------------------------------------------------------------------------

module pau_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // The clock tree buffers after the gate, so the x2 cell drives only the tree root.
    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
