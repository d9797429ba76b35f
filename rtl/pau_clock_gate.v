// ---------------------------------------------------------------------------
// pau_clock_gate.v  Integrated clock gate with test enable
// ---------------------------------------------------------------------------

module pau_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // The gate drives the roots of its bank's register tree, of the nested
    // gates' tree and the SRAM's clock buffer, spread over the bank. An x2
    // cell gave 125 ps and 300 ps of slew there at the slow corner.
    ICGx4_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
