// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 65536;
  localparam int MIN_RANDOM = 64;
  localparam time QUARTER   = 2.5ns;

  // -------------------------------------------------------------------------
  // Ports and design
  // -------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic [7:0]   req_valid;
  logic [255:0] req_vertex;
  logic [255:0] req_parent;
  wire  [7:0]   req_ready;
  wire  [3:0]   out_valid;
  wire  [127:0] out_vertex;
  wire  [127:0] out_parent;
  logic [3:0]   out_ready;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  pau dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_vertex (req_vertex),
    .req_parent (req_parent),
    .req_ready  (req_ready),
    .out_valid  (out_valid),
    .out_vertex (out_vertex),
    .out_parent (out_parent),
    .out_ready  (out_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // -------------------------------------------------------------------------
  // Chain table
  // -------------------------------------------------------------------------
  // The netlist trace gives two words a chain, the length and then the
  // output parity. A chain that could not be traced has length 0 and is not
  // checked.
  logic [31:0] chain_table [0:2*CHAINS-1];
  int          length      [0:CHAINS-1];
  logic        parity      [0:CHAINS-1];

  // Stream shifted in at each edge, one bit a chain
  logic [CHAINS-1:0] stream [0:MAX_CYCLES-1];

  int checked    [0:CHAINS-1];
  int mismatches [0:CHAINS-1];
  int unknown    [0:CHAINS-1];
  int first_bad  [0:CHAINS-1];

  logic [31:0] state [0:CHAINS-1];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  string table_file;
  int    forced_gates;
  int    seed;
  int    longest;
  int    prefix;
  int    random_cycles;
  int    cycles;
  int    edges;
  logic  expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SHIFT ERROR no +chains= table given");
      $finish;
    end
    for (int i = 0; i < 2 * CHAINS; i++) begin
      chain_table[i] = 'x;
    end
    $readmemh(table_file, chain_table);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_table[2*c]) || $isunknown(chain_table[2*c+1])) begin
        $display("SHIFT ERROR chain %0d missing from %s", c, table_file);
        $finish;
      end
      length[c] = chain_table[2*c];
      parity[c] = chain_table[2*c+1][0];
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // Zeros and ones for the length of the longest chain each, then random
    // bits, then enough cycles for the last of them to reach every output
    prefix        = longest;
    random_cycles = (2 * longest > MIN_RANDOM) ? 2 * longest : MIN_RANDOM;
    cycles        = 2 * prefix + random_cycles + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles exceed the stream buffer of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E37_79B9 * (c + 1) + seed;
      if (state[c] == 0) begin
        state[c] = 32'h1;
      end
    end
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t < prefix) begin
          stream[t][c] = 1'b0;
        end else if (t < 2 * prefix) begin
          stream[t][c] = 1'b1;
        end else begin
          state[c]     = xorshift(state[c]);
          stream[t][c] = state[c][0];
        end
      end
    end

    // Functional clock-gate enables
    // ENA of every gate is forced to 0 for the whole run, so that only SE,
    // from scan_en, opens the gate. The list comes from the chain trace.
    forced_gates = 0;
    `include "clock_gates.svh"
    $display("SHIFT GATES forced %0d", forced_gates);

    // Shift mode
    clk        = 1'b0;
    pclk       = 1'b0;
    rst_n      = 1'b1;
    presetn    = 1'b1;
    req_valid  = '0;
    req_vertex = '0;
    req_parent = '0;
    out_ready  = '0;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    paddr      = '0;
    pwdata     = '0;
    scan_en    = 1'b1;
    test_mode  = 1'b1;
    scan_in    = '0;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c]    = 0;
      mismatches[c] = 0;
      unknown[c]    = 0;
      first_bad[c]  = -1;
    end
    #(4 * QUARTER);

    // Shift. After edge n the output of a chain of length L shows the bit
    // shifted in at edge n - L, inverted when the parity is odd.
    for (edges = 1; edges <= cycles; edges++) begin
      scan_in = stream[edges-1];
      #(QUARTER);
      clk  = 1'b1;
      pclk = 1'b1;
      #(QUARTER);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] > 0 && edges >= length[c]) begin
          expected = stream[edges-length[c]][c] ^ parity[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if ($isunknown(scan_out[c])) begin
              unknown[c]++;
            end
            if (first_bad[c] < 0) begin
              first_bad[c] = edges;
            end
          end
        end
      end
      #(QUARTER);
      clk  = 1'b0;
      pclk = 1'b0;
      #(QUARTER);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SHIFT chain %0d length %0d parity %0d checked %0d mismatches %0d unknown %0d first %0d",
               c, length[c], parity[c], checked[c], mismatches[c], unknown[c], first_bad[c]);
    end
    $display("SHIFT DONE cycles %0d seed %0d", cycles, seed);
    $finish;
  end

endmodule
