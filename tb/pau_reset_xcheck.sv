// ---------------------------------------------------------------------------
// pau_reset_xcheck.sv  Four-state check of the outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pau_reset_xcheck;

  // -------------------------------------------------------------------------
  // Register map and timing
  // -------------------------------------------------------------------------
  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_CONFIG        = 12'h008;
  localparam logic [11:0] ADDR_VERTEX_BASE   = 12'h00C;
  localparam logic [11:0] ADDR_UPDATE_COUNT  = 12'h010;
  localparam logic [11:0] ADDR_WINNER_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_MERGE_COUNT   = 12'h018;
  localparam logic [11:0] ADDR_ID            = 12'h01C;

  localparam logic [31:0] COMMAND_CLEAR      = 32'h1;
  localparam logic [31:0] COMMAND_DRAIN      = 32'h2;

  localparam realtime     CLK_PERIOD         = 1.111;
  localparam realtime     PCLK_PERIOD        = 10.0;
  localparam realtime     PCLK_PHASE         = 2.345;

  // Minimum reset lengths, and the edges after the rise at which the ports
  // leave reset, each with one more edge for a release close to an edge
  localparam int          CORE_RESET_CYCLES  = 4;
  localparam int          APB_RESET_CYCLES   = 4;
  localparam int          CORE_SETTLE_EDGES  = 6;
  localparam int          APB_SETTLE_EDGES   = 4;

  localparam int          APB_TIMEOUT        = 200;
  localparam int          BUSY_POLLS         = 400;
  localparam int          DRAIN_WAIT         = 4000;
  localparam int          REPORT_LIMIT       = 4;
  localparam realtime     RUN_LIMIT          = 3_000_000.0;

  // -------------------------------------------------------------------------
  // Design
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
  // Clocks
  // -------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // -------------------------------------------------------------------------
  // Case bookkeeping
  // -------------------------------------------------------------------------
  string power_up       = "together";
  string case_name      = "power-up";
  int    case_unknowns  = 0;
  int    case_errors    = 0;
  int    cases_run      = 0;
  int    cases_failed   = 0;
  int    revision       = -1;
  bit    core_watch     = 1'b0;
  bit    apb_watch      = 1'b0;

  // Transfers since the previous case ended, to show the state it left
  int    updates_taken  = 0;
  int    words_sent     = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (req_valid[lane] === 1'b1 && req_ready[lane] === 1'b1) updates_taken = updates_taken + 1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (out_valid[lane] === 1'b1 && out_ready[lane] === 1'b1) words_sent = words_sent + 1;
    end
  end

  // Counts run from the end of the previous case, so that an X in the
  // traffic between resets fails the next case.
  task automatic begin_case(input string name);
    case_name = name;
  endtask

  task automatic end_case(input string detail);
    cases_run = cases_run + 1;
    if (case_unknowns == 0 && case_errors == 0) begin
      $display("reset_xcheck: PASS  %-40s in %5d out %5d  %s", case_name, updates_taken, words_sent, detail);
    end else begin
      cases_failed = cases_failed + 1;
      $display("reset_xcheck: FAIL  %-40s in %5d out %5d  %0d unknown, %0d errors", case_name,
               updates_taken, words_sent, case_unknowns, case_errors);
    end
    updates_taken = 0;
    words_sent    = 0;
    case_unknowns = 0;
    case_errors   = 0;
    case_name     = {"traffic after ", case_name};
  endtask

  function automatic string bits_text(input logic [127:0] value, input int width);
    string text;
    text = "";
    for (int index = width - 1; index >= 0; index--) begin
      case (value[index])
        1'b0:    text = {text, "0"};
        1'b1:    text = {text, "1"};
        1'bz:    text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  function automatic void unknown(input string port, input logic [127:0] value, input int width);
    case_unknowns = case_unknowns + 1;
    if (case_unknowns <= REPORT_LIMIT) begin
      $display("reset_xcheck: X     %-40s %s = %0d'b%s at %0.3f ns", case_name, port, width,
               bits_text(value, width), $realtime);
    end
  endfunction

  // An error leaves the bench unable to go on, so the run stops there
  task automatic report_error(input string text);
    string stopped_in;
    stopped_in  = case_name;
    case_errors = case_errors + 1;
    $display("reset_xcheck: ERROR %-40s %s at %0.3f ns", case_name, text, $realtime);
    end_case("");
    $display("reset_xcheck: RESULT FAIL stopped in %s", stopped_in);
    $fatal(1, "reset_xcheck: bench stopped");
  endtask

  // -------------------------------------------------------------------------
  // Output checks
  // -------------------------------------------------------------------------

  // Egress data counts only on a lane whose out_valid is 1
  function automatic void check_core_outputs();
    if ($isunknown(req_ready)) unknown("req_ready", 128'(req_ready), 8);
    if ($isunknown(out_valid)) unknown("out_valid", 128'(out_valid), 4);
    if ($isunknown(scan_out)) unknown("scan_out", 128'(scan_out), 16);
    for (int lane = 0; lane < 4; lane++) begin
      if (out_valid[lane] === 1'b1) begin
        if ($isunknown(out_vertex[32*lane +: 32])) unknown($sformatf("out_vertex[%0d]", lane), 128'(out_vertex[32*lane +: 32]), 32);
        if ($isunknown(out_parent[32*lane +: 32])) unknown($sformatf("out_parent[%0d]", lane), 128'(out_parent[32*lane +: 32]), 32);
      end
    end
  endfunction

  // prdata is 0 from reset and otherwise holds the last read, so it is
  // checked in every cycle and not only after a read.
  function automatic void check_apb_outputs();
    if ($isunknown(pready)) unknown("pready", 128'(pready), 1);
    if ($isunknown(pslverr)) unknown("pslverr", 128'(pslverr), 1);
    if ($isunknown(prdata)) unknown("prdata", 128'(prdata), 32);
  endfunction

  always @(negedge clk) begin
    if (core_watch) check_core_outputs();
  end

  always @(negedge pclk) begin
    if (apb_watch) check_apb_outputs();
  end

  // -------------------------------------------------------------------------
  // Ingress and egress traffic
  // -------------------------------------------------------------------------

  // Inputs stay X until their domain's reset is first asserted. After that,
  // request fields are X on every idle lane and out_ready is X on every lane
  // whose out_valid is 0, which no handshake may depend on.
  bit          core_inputs_driven = 1'b0;
  bit          ingress_on         = 1'b0;
  logic [18:0] window            = 19'd0;

  initial begin
    req_valid  = 'x;
    req_vertex = 'x;
    req_parent = 'x;
    out_ready  = 'x;
    scan_in    = 'x;
  end

  always @(negedge clk) begin
    if (core_inputs_driven) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (ingress_on && random_below(4) != 0) begin
          req_valid[lane] = 1'b1;
          req_vertex[32*lane +: 32] = {window, 13'(random_word())};
          req_parent[32*lane +: 32] = random_word() & 32'h7FFF_FFFF;
          if (random_below(32) == 0) req_vertex[32*lane + 31] = ~window[18];
          if (random_below(32) == 0) req_parent[32*lane +: 32] = 32'hFFFF_FFFF;
        end else begin
          req_valid[lane] = 1'b0;
          req_vertex[32*lane +: 32] = 'x;
          req_parent[32*lane +: 32] = 'x;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        out_ready[lane] = (out_valid[lane] === 1'b1) ? (random_below(8) != 0) : 1'bx;
      end
    end
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclocks(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------
  initial begin
    psel    = 'x;
    penable = 'x;
    pwrite  = 'x;
    paddr   = 'x;
    pwdata  = 'x;
  end

  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 'x;
    paddr   = 'x;
    pwdata  = 'x;
  endtask

  // Inputs change 1 ns after a pclk edge. The response is sampled in the
  // low phase before the completing edge.
  task automatic apb_access(input  bit          write,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            output logic [31:0] read_data,
                            output logic        slave_error);
    int waited;
    bit done;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'hxxxx_xxxx;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited  = 0;
    done    = 1'b0;
    read_data   = 'x;
    slave_error = 'x;
    while (!done && waited < APB_TIMEOUT) begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        read_data   = prdata;
        slave_error = pslverr;
        done        = 1'b1;
      end else begin
        waited = waited + 1;
      end
    end
    @(posedge pclk);
    #1;
    apb_idle();
    if (!done) begin
      report_error($sformatf("APB access to 0x%03h timed out after %0d pclk cycles", address, APB_TIMEOUT));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic slave_error;
    apb_access(1'b0, address, 32'd0, value, slave_error);
    if ($isunknown(value) || $isunknown(slave_error)) begin
      unknown($sformatf("prdata of 0x%03h", address), 128'(value), 32);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic        slave_error;
    apb_access(1'b1, address, data, value, slave_error);
    if ($isunknown(slave_error)) begin
      unknown($sformatf("pslverr of write 0x%03h", address), 128'(slave_error), 1);
    end
  endtask

  // BUSY is STATUS bit 0
  task automatic wait_not_busy();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'h1;
    while (status[0] === 1'b1 && polls < BUSY_POLLS) begin
      apb_read(ADDR_STATUS, status);
      polls = polls + 1;
    end
    if (status[0] !== 1'b0) begin
      report_error($sformatf("STATUS.BUSY still %b after %0d polls", status[0], BUSY_POLLS));
    end
  endtask

  task automatic wait_drain_word();
    int waited;
    waited = 0;
    while (out_valid === 4'd0 && waited < DRAIN_WAIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (out_valid === 4'd0) report_error($sformatf("no drain word within %0d clk cycles", DRAIN_WAIT));
  endtask

  // -------------------------------------------------------------------------
  // Reset pulses
  // -------------------------------------------------------------------------

  // Both pins change at an arbitrary phase of either clock
  task automatic random_phase();
    #(CLK_PERIOD * random_below(1000) / 1000.0);
  endtask

  task automatic core_reset_pulse(input int cycles);
    random_phase();
    rst_n  = 1'b0;
    window = 19'd0;
    #(CLK_PERIOD * cycles);
    rst_n  = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    random_phase();
    presetn = 1'b0;
    #(PCLK_PERIOD * cycles);
    presetn = 1'b1;
  endtask

  task automatic core_settle();
    clocks(CORE_SETTLE_EDGES);
    @(negedge clk);
    check_core_outputs();
  endtask

  task automatic apb_settle();
    pclocks(APB_SETTLE_EDGES);
    @(negedge pclk);
    check_apb_outputs();
  endtask

  // -------------------------------------------------------------------------
  // Traffic between resets
  // -------------------------------------------------------------------------

  // A CLEAR, a new window, the final revision's mode, a burst of updates
  // and the counters
  task automatic traffic(input int cycles);
    logic [31:0] value;
    logic [18:0] base;
    int          taken_before;
    apb_read(ADDR_ID, value);
    if (!$isunknown(value)) revision = int'(value[3:0]);
    apb_write(ADDR_CTRL, COMMAND_CLEAR);
    wait_not_busy();
    base = 19'(random_word());
    apb_write(ADDR_VERTEX_BASE, {base, 13'd0});
    wait_not_busy();
    window = base;
    if (revision == 1) begin
      apb_write(ADDR_CONFIG, {31'd0, 1'(random_below(2))});
      wait_not_busy();
    end
    ingress_on = 1'b1;
    taken_before = updates_taken;
    clocks(cycles);
    if (updates_taken == taken_before) report_error("no update accepted after CLEAR");
    apb_read(ADDR_UPDATE_COUNT, value);
    apb_read(ADDR_WINNER_COUNT, value);
    apb_read(ADDR_MERGE_COUNT, value);
    apb_read(ADDR_STATUS, value);
  endtask

  task automatic read_all();
    logic [31:0] value;
    apb_read(ADDR_ID, value);
    if (!$isunknown(value)) revision = int'(value[3:0]);
    apb_read(ADDR_STATUS, value);
    apb_read(ADDR_VERTEX_BASE, value);
    apb_read(ADDR_UPDATE_COUNT, value);
    apb_read(ADDR_WINNER_COUNT, value);
    apb_read(ADDR_MERGE_COUNT, value);
    if (revision == 1) apb_read(ADDR_CONFIG, value);
  endtask

  // -------------------------------------------------------------------------
  // Power-up
  // -------------------------------------------------------------------------

  task automatic drive_core_inputs();
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    core_inputs_driven = 1'b1;
    req_valid          = 8'd0;
  endtask

  task automatic drive_apb_inputs();
    scan_en   = 1'b0;
    test_mode = 1'b0;
    apb_idle();
  endtask

  // Every input is X until the first reset is asserted. Both resets must be
  // applied at power-up, so the ports are judged only once both have been
  // released and have settled.
  task automatic power_up_resets();
    string state;
    state = "known";
    #(3.7);
    if (power_up == "together") begin
      rst_n   = 1'b0;
      presetn = 1'b0;
      drive_core_inputs();
      drive_apb_inputs();
      #(PCLK_PERIOD * APB_RESET_CYCLES);
      rst_n   = 1'b1;
      presetn = 1'b1;
    end else if (power_up == "core_first") begin
      rst_n = 1'b0;
      drive_core_inputs();
      #(CLK_PERIOD * CORE_RESET_CYCLES);
      rst_n = 1'b1;
      clocks(CORE_SETTLE_EDGES);
      if ($isunknown(req_ready) || $isunknown(out_valid)) state = "unknown";
      $display("reset_xcheck: note  power-up after rst_n alone, core outputs %0s (not judged)", state);
      presetn = 1'b0;
      drive_apb_inputs();
      #(PCLK_PERIOD * APB_RESET_CYCLES);
      presetn = 1'b1;
    end else if (power_up == "apb_first") begin
      presetn = 1'b0;
      drive_apb_inputs();
      #(PCLK_PERIOD * APB_RESET_CYCLES);
      presetn = 1'b1;
      pclocks(APB_SETTLE_EDGES);
      if ($isunknown(pready) || $isunknown(pslverr) || $isunknown(prdata)) state = "unknown";
      $display("reset_xcheck: note  power-up after presetn alone, APB outputs %0s (not judged)", state);
      rst_n = 1'b0;
      drive_core_inputs();
      #(CLK_PERIOD * CORE_RESET_CYCLES);
      rst_n = 1'b1;
    end else if (power_up == "overlap") begin
      rst_n = 1'b0;
      drive_core_inputs();
      #(CLK_PERIOD * 1.3);
      presetn = 1'b0;
      drive_apb_inputs();
      #(CLK_PERIOD * CORE_RESET_CYCLES);
      rst_n = 1'b1;
      #(PCLK_PERIOD * APB_RESET_CYCLES);
      presetn = 1'b1;
    end else begin
      $fatal(1, "reset_xcheck: unknown +power_up=%s", power_up);
    end
    fork
      core_settle();
      apb_settle();
    join
    core_watch = 1'b1;
    apb_watch  = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------
  initial begin
    #(RUN_LIMIT);
    $display("reset_xcheck: RESULT FAIL simulation time-out at %0.0f ns in %s", $realtime, case_name);
    $fatal(1, "reset_xcheck: time-out");
  end

  initial begin
    logic [31:0] value;
    int          seed;

    rst_n     = 'x;
    presetn   = 'x;
    scan_en   = 'x;
    test_mode = 'x;
    if (!$value$plusargs("power_up=%s", power_up)) power_up = "together";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ seed;

    // Power-up from X
    begin_case({"power-up ", power_up});
    power_up_resets();
    read_all();
    end_case($sformatf("revision %0d", revision));
    traffic(40);

    // Core reset alone while both interfaces run
    begin_case("rst_n alone, ingress and APB busy");
    fork
      begin
        apb_read(ADDR_STATUS, value);
        apb_read(ADDR_UPDATE_COUNT, value);
      end
      begin
        clocks(12);
        core_reset_pulse(CORE_RESET_CYCLES);
        core_settle();
      end
    join
    apb_read(ADDR_ID, value);
    read_all();
    end_case("4 clk cycles, settled 6 edges");
    traffic(40);

    // Core reset during CLEAR, then a read in the first cycle after it
    begin_case("rst_n alone during CLEAR");
    apb_write(ADDR_CTRL, COMMAND_CLEAR);
    clocks(120);
    core_reset_pulse(CORE_RESET_CYCLES);
    fork
      core_settle();
      apb_read(ADDR_STATUS, value);
    join
    read_all();
    end_case("reset about 100 cycles into the sweep");
    traffic(40);

    // Core reset during DRAIN with out_valid high and egress stalls
    begin_case("rst_n alone during DRAIN");
    ingress_on = 1'b0;
    apb_write(ADDR_CTRL, COMMAND_DRAIN);
    wait_drain_word();
    clocks(200);
    core_reset_pulse(CORE_RESET_CYCLES);
    core_settle();
    read_all();
    end_case("reset 200 cycles after the first drain word");
    traffic(40);

    // APB reset alone while both interfaces run, with an access set up
    // inside the reset that completes after it
    begin_case("presetn alone, ingress and APB busy");
    fork
      apb_read(ADDR_UPDATE_COUNT, value);
      begin
        pclocks(1);
        apb_reset_pulse(APB_RESET_CYCLES);
        apb_settle();
      end
    join
    fork
      apb_read(ADDR_ID, value);
      begin
        apb_reset_pulse(APB_RESET_CYCLES);
        apb_settle();
      end
    join
    read_all();
    end_case("4 pclk cycles, settled 4 edges");
    traffic(40);

    // APB reset alone during DRAIN
    begin_case("presetn alone during DRAIN");
    ingress_on = 1'b0;
    apb_write(ADDR_CTRL, COMMAND_DRAIN);
    wait_drain_word();
    apb_reset_pulse(APB_RESET_CYCLES);
    apb_settle();
    read_all();
    wait_not_busy();
    end_case("drain completes after the reset");
    traffic(40);

    // Both resets, core first
    begin_case("both, rst_n falls and rises first");
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        #(CLK_PERIOD * 2);
        apb_reset_pulse(APB_RESET_CYCLES);
      end
      apb_read(ADDR_MERGE_COUNT, value);
    join
    fork
      core_settle();
      apb_settle();
    join
    read_all();
    end_case("overlapping, core released first");
    traffic(40);

    // Both resets, APB first, core held longer
    begin_case("both, presetn falls and rises first");
    fork
      apb_reset_pulse(APB_RESET_CYCLES);
      begin
        #(PCLK_PERIOD);
        core_reset_pulse(60);
      end
      apb_read(ADDR_WINNER_COUNT, value);
    join
    fork
      core_settle();
      apb_settle();
    join
    read_all();
    end_case("overlapping, APB released first");
    traffic(40);

    // Both resets together at the minimum length
    begin_case("both together at minimum length");
    random_phase();
    rst_n   = 1'b0;
    presetn = 1'b0;
    window  = 19'd0;
    #(PCLK_PERIOD * APB_RESET_CYCLES);
    rst_n   = 1'b1;
    presetn = 1'b1;
    fork
      core_settle();
      apb_settle();
    join
    read_all();
    end_case("40 ns, both pins together");
    traffic(40);

    // APB reset in each pclk cycle of a write that starts a command
    for (int offset = 0; offset < 6; offset++) begin
      begin_case($sformatf("presetn at pclk %0d of a CTRL write", offset));
      ingress_on = 1'b1;
      fork
        apb_write(ADDR_CTRL, COMMAND_CLEAR);
        begin
          pclocks(offset);
          apb_reset_pulse(APB_RESET_CYCLES);
          apb_settle();
        end
      join
      wait_not_busy();
      read_all();
      end_case("");
    end

    // Core reset in each few clk cycles of a read
    for (int offset = 0; offset < 40; offset += 3) begin
      begin_case($sformatf("rst_n at clk %0d of a STATUS read", offset));
      traffic(20);
      fork
        apb_read(ADDR_STATUS, value);
        begin
          clocks(offset);
          core_reset_pulse(CORE_RESET_CYCLES);
          core_settle();
        end
      join
      read_all();
      end_case("");
    end

    // Re-assertion after traffic
    traffic(60);
    begin_case("both again after traffic");
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      apb_reset_pulse(APB_RESET_CYCLES);
    join
    fork
      core_settle();
      apb_settle();
    join
    read_all();
    traffic(40);
    ingress_on = 1'b0;
    end_case("");

    // Summary
    if (cases_failed == 0) begin
      $display("reset_xcheck: RESULT PASS %0d cases, power-up %s", cases_run, power_up);
      $finish;
    end else begin
      $display("reset_xcheck: RESULT FAIL %0d of %0d cases", cases_failed, cases_run);
      $fatal(1, "reset_xcheck: unknown outputs after reset");
    end
  end

endmodule
