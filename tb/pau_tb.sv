// ---------------------------------------------------------------------------
// pau_tb.sv  Self-checking top-level testbench of the slice
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pau_tb;

  // -------------------------------------------------------------------------
  // Register map and constants
  // -------------------------------------------------------------------------
  localparam logic [11:0] A_CTRL        = 12'h000;
  localparam logic [11:0] A_STATUS      = 12'h004;
  localparam logic [11:0] A_CONFIG      = 12'h008;
  localparam logic [11:0] A_BASE        = 12'h00C;
  localparam logic [11:0] A_UPDATES     = 12'h010;
  localparam logic [11:0] A_WINNERS     = 12'h014;
  localparam logic [11:0] A_MERGES      = 12'h018;
  localparam logic [11:0] A_ID          = 12'h01C;

  localparam logic [31:0] C_CLEAR       = 32'h1;
  localparam logic [31:0] C_DRAIN       = 32'h2;
  localparam logic [31:0] C_COUNT_CLEAR = 32'h4;

  localparam logic [31:0] ONES          = 32'hFFFF_FFFF;
  localparam int          IN_LANES      = 8;
  localparam int          OUT_LANES     = 4;
  localparam int          WORDS         = 8192;
  localparam int          APB_TIMEOUT   = 200;

  // The top may set its merge depth anywhere from 2 to 6. Cases sized by the
  // depth take the largest or run once for each.
  localparam int          DEPTH_LOW     = 2;
  localparam int          DEPTH_HIGH    = 6;

  // Winners of one bank that fill a stalled lane's output buffer, the bank's
  // east queue and its winner queue, after which the bank stops reading
  localparam int          PATH_WINNERS  = 8;
  localparam int          MAX_ERRORS    = 20;

  // Updates to each vertex that waits behind held reads in the merge cases
  localparam int          BANK_REPEATS  = 6;

  localparam int          EGRESS_ON     = 0;
  localparam int          EGRESS_RANDOM = 1;
  localparam int          EGRESS_STALL  = 2;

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

  pau_ref model ();

  // -------------------------------------------------------------------------
  // Run settings
  // -------------------------------------------------------------------------
  string  test_name;
  int     seed;
  real    clk_period;
  int     clk_high_ps;
  int     clk_low_ps;
  int     pclk_period_ps;
  int     pclk_phase_ps;
  bit     clocks_on;
  bit     checks_on;
  longint cycle;
  int     errors;

  // Reset monitor state
  int     core_fall_edges;
  int     core_rise_edges;
  bit     core_window;
  int     apb_fall_edges;
  int     apb_rise_edges;
  bit     apb_window;
  longint core_resets;

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------
  // Own generators keep every run repeatable whatever the simulator does
  // with $urandom. Each activity has its own stream.
  logic [63:0] source_state;
  logic [63:0] egress_state;
  logic [63:0] test_state;

  function automatic logic [31:0] step(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int below(inout logic [63:0] state, input int limit);
    logic [31:0] value;
    value = step(state);
    return int'(value % 32'(limit));
  endfunction

  function automatic int pick(input int limit);
    return below(test_state, limit);
  endfunction

  function automatic logic [31:0] random_word();
    return step(test_state);
  endfunction

  // -------------------------------------------------------------------------
  // Verdict
  // -------------------------------------------------------------------------
  bit finished;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("RESULT test=%s seed=%0d cycles=%0d errors=0", test_name, seed, cycle);
      $display("BENCH PASS");
    end else begin
      $display("RESULT test=%s seed=%0d cycles=%0d errors=%0d", test_name, seed, cycle, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string text);
    if (finished)
      return;
    errors++;
    $display("ERROR test=%s seed=%0d cycle=%0d time=%0.3fns: %s", test_name, seed, cycle, $realtime, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_on);
    #(pclk_phase_ps / 1000.0);
    forever begin
      #((pclk_period_ps - pclk_period_ps / 2) / 1000.0);
      pclk = 1'b1;
      #((pclk_period_ps / 2) / 1000.0);
      pclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // -------------------------------------------------------------------------
  // Pin drive
  // -------------------------------------------------------------------------
  // The bench updates its drive registers at the clock edge and copies them
  // to the pins a quarter period later, so that an output which follows an
  // input within one cycle is caught by the stability monitor.
  logic [7:0]   drive_valid;
  logic [255:0] drive_vertex;
  logic [255:0] drive_parent;
  logic [3:0]   drive_ready;

  always @(posedge clk) begin
    #(clk_period / 4.0);
    req_valid  = drive_valid;
    req_vertex = drive_vertex;
    req_parent = drive_parent;
    out_ready  = drive_ready;
  end

  // -------------------------------------------------------------------------
  // Ingress source and transfer monitor
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]   valid;
    logic [255:0] vertex;
    logic [255:0] parent;
  } batch_t;

  batch_t      batches [$];
  batch_t      building;
  bit          batch_active;

  bit          source_on;
  int          source_left;
  int          source_valid_pct;
  int          source_withdraw_pct;
  int          source_miss_pct;
  int          source_ones_pct;
  logic [31:0] source_parent_range;
  logic [12:0] source_pool [$];

  // Fresh requests go to unvisited vertices, each once, so that their
  // outcome is the same in both modes
  bit          source_fresh;
  bit          fresh_used [WORDS];
  logic [7:0]  lane_fresh;

  longint      accepted;
  longint      dropped;
  longint      first_accept_cycle;
  longint      last_accept_cycle;

  longint      commit_cycle;
  bit          guard_invalid;
  bit          expect_blocked;
  bit          clear_owed;
  longint      early_ready_cycle;
  bit          expect_busy;

  logic [31:0] probe_vertex;
  bit          probe_armed;
  longint      probe_in_cycle;
  longint      probe_out_cycle;

  function automatic void make_request(output logic [31:0] vertex, output logic [31:0] parent);
    logic [12:0] index;
    logic [18:0] upper;
    int          flip;

    logic [31:0] draw;

    draw = step(source_state);
    if (source_pool.size() != 0)
      index = source_pool[below(source_state, source_pool.size())];
    else
      index = draw[12:0];
    if (source_fresh) begin
      for (int tries = 0; tries < 1000 && (model.word[index] != ONES || fresh_used[index]); tries++) begin
        draw  = step(source_state);
        index = draw[12:0];
      end
      fresh_used[index] = 1'b1;
    end
    upper = model.base_in_use[31:13];
    if (below(source_state, 100) < source_miss_pct) begin
      flip = below(source_state, 20);
      if (flip == 19)
        upper = upper ^ draw[31:13] ^ 19'h4_0001;
      else
        upper = upper ^ (19'h1 << flip);
      if (upper == model.base_in_use[31:13])
        upper = ~upper;
    end
    vertex = {upper, index};

    if (source_parent_range != 0)
      parent = step(source_state) % source_parent_range;
    else
      parent = step(source_state);
    if (parent == ONES)
      parent = 32'hFFFF_FFFE;
    if (below(source_state, 100) < source_ones_pct)
      parent = ONES;
  endfunction

  function automatic void note_transfer(input logic [31:0] vertex, input logic [31:0] parent);
    int    outcome;
    string complaint;

    if (model.command != model.CMD_NONE) begin
      commit_cycle = cycle;
      complaint = model.observe_idle();
      if (complaint != "")
        fail({"request accepted after a command: ", complaint});
    end
    outcome = model.accept(vertex, parent, cycle);
    if (outcome == model.DROPPED) begin
      dropped++;
      return;
    end
    accepted++;
    if (accepted == 1)
      first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    if (probe_armed && vertex == probe_vertex)
      probe_in_cycle = cycle;
  endfunction

  always @(posedge clk) begin : ingress
    batch_t       offered;
    logic [7:0]   taken;
    logic [7:0]   next_valid;
    logic [255:0] next_vertex;
    logic [255:0] next_parent;
    logic [31:0]  vertex;
    logic [31:0]  parent;

    taken = checks_on ? (drive_valid & req_ready) : 8'h00;

    // guard_invalid ends when the CLEAR write is taken. Until STATUS shows the
    // CLEAR complete, the first req_ready is kept for the reads to judge.
    if (checks_on && clear_owed && !core_window && req_ready != 8'h00 && early_ready_cycle < 0)
      early_ready_cycle = cycle;

    // Port rules
    if (checks_on && req_ready != 8'h00) begin
      if (guard_invalid)
        fail($sformatf("req_ready %b after a core reset before CLEAR", req_ready));
      if (expect_blocked)
        fail($sformatf("req_ready %b while STATUS.BUSY must be 1", req_ready));
      if (model.command == model.CMD_DRAIN && !model.drain_done())
        fail($sformatf("req_ready %b while drain words are still owed", req_ready));
    end

    // Transfers in acceptance order
    for (int lane = 0; lane < IN_LANES; lane++)
      if (taken[lane])
        note_transfer(drive_vertex[32*lane +: 32], drive_parent[32*lane +: 32]);

    // Next offer
    next_valid  = drive_valid & ~taken;
    next_vertex = drive_vertex;
    next_parent = drive_parent;

    if (batch_active && next_valid == 8'h00)
      batch_active = 1'b0;
    if (!batch_active && next_valid == 8'h00 && batches.size() != 0) begin
      offered      = batches.pop_front();
      next_valid   = offered.valid;
      next_vertex  = offered.vertex;
      next_parent  = offered.parent;
      batch_active = 1'b1;
      lane_fresh   = '0;
    end else if (!batch_active && !source_on) begin
      next_valid = 8'h00;
    end else if (!batch_active) begin
      for (int lane = 0; lane < IN_LANES; lane++) begin
        if (next_valid[lane] && source_fresh && !lane_fresh[lane]) begin
          make_request(vertex, parent);
          lane_fresh[lane] = source_fresh;
          next_vertex[32*lane +: 32] = vertex;
          next_parent[32*lane +: 32] = parent;
        end else if (next_valid[lane]) begin
          if (source_withdraw_pct != 0 && below(source_state, 100) < source_withdraw_pct) begin
            if (below(source_state, 2) == 0 || source_left == 0) begin
              next_valid[lane] = 1'b0;
            end else begin
              make_request(vertex, parent);
              lane_fresh[lane] = source_fresh;
              next_vertex[32*lane +: 32] = vertex;
              next_parent[32*lane +: 32] = parent;
              source_left--;
            end
          end
        end else if (source_left > 0 && below(source_state, 100) < source_valid_pct) begin
          make_request(vertex, parent);
          lane_fresh[lane] = source_fresh;
          next_valid[lane]           = 1'b1;
          next_vertex[32*lane +: 32] = vertex;
          next_parent[32*lane +: 32] = parent;
          source_left--;
        end
      end
    end

    drive_valid  <= next_valid;
    drive_vertex <= next_vertex;
    drive_parent <= next_parent;
  end

  // -------------------------------------------------------------------------
  // Egress monitor
  // -------------------------------------------------------------------------
  int          egress_mode;
  int          ready_pct [OUT_LANES];
  logic [3:0]  holding;
  logic [63:0] held [OUT_LANES];
  longint      winners_seen;
  longint      drain_seen;
  longint      drain_first_cycle;
  longint      drain_last_cycle;

  function automatic void take_word(input int lane, input logic [31:0] vertex, input logic [31:0] parent);
    string complaint;

    if (model.drain_armed && (model.drain_running || !model.winner_possible(lane, vertex, parent))) begin
      if (!model.drain_running)
        drain_first_cycle = cycle;
      drain_last_cycle = cycle;
      complaint = model.take_drain(lane, vertex, parent);
      drain_seen++;
    end else begin
      complaint = model.take_winner(lane, vertex, parent);
      winners_seen++;
      note_sighting(lane, vertex, parent);
      if (probe_armed && vertex == probe_vertex)
        probe_out_cycle = cycle;
    end
    if (complaint != "")
      fail(complaint);
  endfunction

  always @(posedge clk) begin : egress
    logic [31:0] vertex;
    logic [31:0] parent;
    int          most;
    int          least;

    if (checks_on) begin
      for (int lane = 0; lane < OUT_LANES; lane++) begin
        vertex = out_vertex[32*lane +: 32];
        parent = out_parent[32*lane +: 32];

        // A word shown and not taken stays until it is taken
        if (!rst_n)
          holding[lane] = 1'b0;
        if (holding[lane] && (!out_valid[lane] || {vertex, parent} != held[lane]))
          fail($sformatf("egress lane %0d dropped or changed (%h, %h) before it was taken, now valid %b (%h, %h)",
                         lane, held[lane][63:32], held[lane][31:0], out_valid[lane], vertex, parent));
        holding[lane] = rst_n && out_valid[lane] && !drive_ready[lane];
        held[lane]    = {vertex, parent};

        if (out_valid[lane] && drive_ready[lane])
          take_word(lane, vertex, parent);
      end

      // Drain lanes keep within two words of each other
      if (model.drain_armed) begin
        most  = 0;
        least = WORDS;
        for (int lane = 0; lane < OUT_LANES; lane++) begin
          most  = model.drain_sent(lane) > most  ? model.drain_sent(lane) : most;
          least = model.drain_sent(lane) < least ? model.drain_sent(lane) : least;
        end
        if (most - least > 2)
          fail($sformatf("drain lanes apart by %0d words", most - least));
      end
    end

    for (int lane = 0; lane < OUT_LANES; lane++)
      case (egress_mode)
        EGRESS_ON:     drive_ready[lane] <= 1'b1;
        EGRESS_STALL:  drive_ready[lane] <= 1'b0;
        default:       drive_ready[lane] <= below(egress_state, 100) < ready_pct[lane];
      endcase
  end

  // -------------------------------------------------------------------------
  // Watched vertices
  // -------------------------------------------------------------------------
  // The model accepts any candidate that a later one may have merged away.
  // Directed cases whose updates are known to be applied one by one list
  // every winner of a few vertices here and demand the exact sequence.
  typedef logic [31:0] parent_list_t [$];

  typedef struct packed {
    logic [31:0] vertex;
    logic [1:0]  lane;
    logic [31:0] parent;
  } sighting_t;

  logic [31:0] watched   [$];
  sighting_t   sightings [$];

  function automatic void note_sighting(input int lane, input logic [31:0] vertex, input logic [31:0] parent);
    foreach (watched[k])
      if (watched[k] == vertex) begin
        sightings.push_back({vertex, 2'(lane), parent});
        break;
      end
  endfunction

  function automatic void watch(input logic [31:0] vertex);
    watched.push_back(vertex);
  endfunction

  function automatic void watch_reset();
    watched.delete();
    sightings.delete();
  endfunction

  function automatic string list_text(input parent_list_t parents);
    string text;

    if (parents.size() == 0)
      return "none";
    text = "";
    foreach (parents[k])
      text = {text, k == 0 ? "" : " ", $sformatf("%0h", parents[k])};
    return text;
  endfunction

  function automatic parent_list_t seen_winners(input string name, input logic [31:0] vertex);
    parent_list_t parents;

    foreach (sightings[k])
      if (sightings[k].vertex == vertex) begin
        if (int'(sightings[k].lane) != int'(vertex[1:0]))
          fail($sformatf("%s: winner (%h, %h) left on lane %0d", name, vertex, sightings[k].parent, sightings[k].lane));
        parents.push_back(sightings[k].parent);
      end
    return parents;
  endfunction

  function automatic void expect_winners(input string name, input logic [31:0] vertex, input parent_list_t expected);
    parent_list_t seen;
    bit           same;

    seen = seen_winners(name, vertex);
    same = seen.size() == expected.size();
    foreach (expected[k])
      if (same && seen[k] != expected[k])
        same = 1'b0;
    if (!same)
      fail($sformatf("%s: winners of %h were (%s), expected (%s)", name, vertex, list_text(seen), list_text(expected)));
  endfunction

  // Merged candidates may be missing, but those sent must fall and end at last
  function automatic void expect_descent(input string name, input logic [31:0] vertex, input logic [31:0] last);
    parent_list_t seen;
    bit           good;

    seen = seen_winners(name, vertex);
    good = seen.size() != 0 && seen[seen.size() - 1] == last;
    for (int k = 1; k < seen.size(); k++)
      if (seen[k] >= seen[k - 1])
        good = 1'b0;
    if (!good)
      fail($sformatf("%s: winners of %h were (%s), expected a strict descent ending at %0h",
                     name, vertex, list_text(seen), last));
  endfunction

  // -------------------------------------------------------------------------
  // Port trace on request
  // -------------------------------------------------------------------------
  longint trace_from;
  longint trace_to;

  always @(posedge clk)
    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d rst_n %b presetn %b valid %b ready %b out_valid %b out_ready %b psel %b penable %b pready %b pslverr %b prdata %h",
               cycle, rst_n, presetn, req_valid, req_ready, out_valid, out_ready, psel, penable, pready, pslverr, prdata);

  // -------------------------------------------------------------------------
  // Reset monitors
  // -------------------------------------------------------------------------
  // A port register takes the synchronized reset at the third edge after the
  // reset pin falls (two synchronizer stages, then the register itself), so
  // the ports are judged from the fourth edge on. The core takes the reset
  // one cycle later than the ports and the ports leave it one cycle after
  // the core, so the core ports stay idle up to the fifth edge after the
  // pin rises. The APB outputs are judged while the synchronized presetn is
  // low, up to the third edge after presetn rises.

  always @(negedge rst_n)
    core_fall_edges = 0;

  always @(posedge clk) begin : core_reset_monitor
    if (!rst_n) begin
      core_fall_edges++;
      core_rise_edges = 0;
      if (core_fall_edges == 4) begin
        core_window = 1'b1;
        model.reset_core();
        guard_invalid = 1'b1;
        clear_owed    = 1'b1;
        early_ready_cycle = -1;
        holding       = '0;
        core_resets++;
      end
    end else if (core_window) begin
      core_rise_edges++;
      if (core_rise_edges > 5)
        core_window = 1'b0;
    end
    if (checks_on && core_window && (req_ready != 8'h00 || out_valid != 4'h0))
      fail($sformatf("core in reset but req_ready %b out_valid %b", req_ready, out_valid));
  end

  always @(negedge presetn)
    apb_fall_edges = 0;

  always @(posedge pclk) begin : apb_reset_monitor
    if (!presetn) begin
      apb_fall_edges++;
      apb_rise_edges = 0;
      if (apb_fall_edges == 4)
        apb_window = 1'b1;
    end else if (apb_window) begin
      apb_rise_edges++;
      if (apb_rise_edges > 3)
        apb_window = 1'b0;
    end
    if (checks_on && apb_window && (pready || pslverr || prdata != 32'h0))
      fail($sformatf("APB bridge in reset but pready %b pslverr %b prdata %h", pready, pslverr, prdata));
  end

  // -------------------------------------------------------------------------
  // Output stability within a cycle
  // -------------------------------------------------------------------------
  // No output may follow an input combinationally. Every output is compared
  // just after the edge and just before the next one, while inputs move in
  // between.
  always @(posedge clk) begin : core_stability
    logic [267:0] early;
    #(clk_period * 0.05);
    early = {req_ready, out_valid, out_vertex, out_parent};
    #(clk_period * 0.85);
    if (checks_on && early != {req_ready, out_valid, out_vertex, out_parent})
      fail($sformatf("outputs changed between clock edges:%s%s%s%s",
                     early[267:260] != req_ready  ? " req_ready"  : "",
                     early[259:256] != out_valid  ? " out_valid"  : "",
                     early[255:128] != out_vertex ? " out_vertex" : "",
                     early[127:0]   != out_parent ? " out_parent" : ""));
  end

  always @(posedge pclk) begin : apb_stability
    logic [33:0] early;
    #0.5;
    early = {pready, pslverr, prdata};
    #(pclk_period_ps / 1000.0 - 1.0);
    if (checks_on && early[33:32] != {pready, pslverr})
      fail("pready or pslverr changed between pclk edges");
    if (checks_on && early[33] && pready && early[31:0] != prdata)
      fail("prdata changed between pclk edges while pready was 1");
  end

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------
  // Inputs change 1 ns after the pclk edge. The master stands for one that
  // shares presetn, so it abandons its access when presetn is low at an edge.
  task automatic apb_access(input  bit          write,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            output logic [31:0] rdata,
                            output bit          error,
                            output bit          aborted);
    int waits;

    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b0;
    @(posedge pclk);
    #1.0;
    psel            = 1'b1;
    penable         = 1'b0;
    pwrite          = write;
    paddr           = address;
    pwdata          = data;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      #1.0;
      penable = 1'b1;
      waits   = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready) begin
          rdata = prdata;
          error = pslverr;
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %h not answered in %0d pclk cycles", write ? "write" : "read", address, waits));
          aborted = 1'b1;
          break;
        end
      end
    end
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // A master that does not share presetn: it keeps its access up across an
  // APB reset until pready. Called between pclk edges.
  task automatic apb_held_read(input  logic [11:0] address,
                               output logic [31:0] rdata,
                               output bit          error,
                               output bit          hung);
    int waits;

    rdata   = '0;
    error   = 1'b0;
    hung    = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;
    pwdata  = 32'h0;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(posedge pclk);
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        hung = 1'b1;
        break;
      end
    end
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Register access against the model
  // -------------------------------------------------------------------------
  // STATUS judged from what the bench knows of the running command
  // start is the cycle at which the read was issued. A transfer after it
  // may already have shown the bench that BUSY fell.
  task automatic judge_status(input logic [31:0] value, input longint start);
    bit    busy;
    bit    clearing;
    bit    draining;
    string complaint;

    busy     = value[0];
    clearing = value[2];
    draining = value[3];

    // After a core reset, no req_ready before the CLEAR has completed
    if (clear_owed && (!value[1] || clearing)) begin
      if (early_ready_cycle >= 0 && early_ready_cycle < start)
        fail($sformatf("req_ready rose at cycle %0d after a core reset, but STATUS %h read from cycle %0d shows the CLEAR unfinished",
                       early_ready_cycle, value, start));
    end else if (clear_owed && !busy) begin
      clear_owed = 1'b0;
    end
    if (!busy && (clearing || draining))
      fail($sformatf("STATUS %h: CLEARING or DRAINING without BUSY", value));
    if (expect_busy && !busy)
      fail($sformatf("STATUS %h: BUSY low while the quiescent point cannot have been reached", value));
    if (busy && model.command == model.CMD_NONE && commit_cycle >= start) begin
      // read taken before the command ended
    end else if (busy) begin
      if (model.command == model.CMD_NONE)
        fail($sformatf("STATUS %h: BUSY with no command, CONFIG or VERTEX_BASE write waiting", value));
      if (clearing != (model.command == model.CMD_CLEAR))
        fail($sformatf("STATUS %h: CLEARING does not match the running command", value));
      if (draining != (model.command == model.CMD_DRAIN))
        fail($sformatf("STATUS %h: DRAINING does not match the running command", value));
    end else begin
      if (model.command == model.CMD_CLEAR && !value[1])
        fail($sformatf("STATUS %h: CLEAR finished without ARRAY_VALID", value));
      complaint = model.observe_idle();
      if (complaint != "")
        fail(complaint);
    end
  endtask

  // The expectation is taken when the read is issued and again when it
  // ends. A command can end and traffic resume while the read is on its way,
  // and the value read may come from either side of that.
  task automatic serve_read(input logic [11:0] address, output logic [31:0] value);
    logic [31:0] early;
    logic [31:0] early_alternate;
    logic [31:0] early_mask;
    logic [31:0] expected;
    logic [31:0] alternate;
    logic [31:0] mask;
    bit          expected_error;
    bit          error;
    bit          aborted;
    bit          matched;
    longint      start;

    start = cycle;
    model.read_expect(address, start, early, early_alternate, early_mask, expected_error);
    apb_access(1'b0, address, 32'h0, value, error, aborted);
    if (aborted) begin
      fail($sformatf("read of %h abandoned", address));
      return;
    end
    model.read_expect(address, start, expected, alternate, mask, expected_error);
    if (expect_busy)
      alternate = expected;
    matched = ((value ^ expected) & mask) == 0 || ((value ^ alternate) & mask) == 0;
    if (commit_cycle >= start)
      matched = matched || ((value ^ early) & early_mask) == 0 || ((value ^ early_alternate) & early_mask) == 0;
    if (error != expected_error)
      fail($sformatf("read of %h: PSLVERR %b, expected %b", address, error, expected_error));
    if (error && value != 32'h0)
      fail($sformatf("read of %h ended with PSLVERR and data %h", address, value));
    if (!error && !matched)
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, value, expected, mask));
    if (!error && address[11:2] == A_STATUS[11:2])
      judge_status(value, start);
    if (!error && address[11:2] == A_MERGES[11:2] && !model.merge_count_possible(value))
      fail($sformatf("MERGE_COUNT %0d exceeds updates %0d less winners %0d", value, model.update_count, model.winner_count));
  endtask

  // busy: what the bench knows of STATUS.BUSY when the write arrives
  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input bit busy, input bit settled);
    logic [31:0] unused;
    bit          expected_error;
    bit          error;
    bit          aborted;

    expected_error = model.write_error(address, data, busy);
    model.command_cycle = cycle;
    if (!expected_error && address[11:2] == A_CTRL[11:2] && data[1])
      model.arm_drain();
    apb_access(1'b1, address, data, unused, error, aborted);
    if (aborted) begin
      fail($sformatf("write of %h abandoned", address));
      return;
    end
    if (error != expected_error)
      fail($sformatf("write of %h to %h: PSLVERR %b, expected %b", data, address, error, expected_error));
    if (error) begin
      if (model.command != model.CMD_DRAIN)
        model.drain_armed = 1'b0;
      return;
    end
    model.apply_write(address, data, settled);
    if (address[11:2] == A_CTRL[11:2] && (data[0] || data[1])) begin
      guard_invalid = 1'b0;

      // The write was taken at least one core cycle ago, so ingress is shut
      @(posedge clk);
      if (req_ready != 8'h00)
        fail($sformatf("req_ready %b after a CLEAR or DRAIN write was taken", req_ready));
    end
  endtask

  task automatic serve_idle(input int limit_cycles);
    logic [31:0] value;
    longint      start;

    start = cycle;
    forever begin
      serve_read(A_STATUS, value);
      if (!value[0])
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("STATUS.BUSY still 1 after %0d cycles", cycle - start));
        break;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Traffic helpers
  // -------------------------------------------------------------------------
  function automatic logic [31:0] vertex_of(input int index);
    return {model.base_in_use[31:13], 13'(index)};
  endfunction

  function automatic void lane_put(input int lane, input logic [31:0] vertex, input logic [31:0] parent);
    building.valid[lane]             = 1'b1;
    building.vertex[32*lane +: 32]   = vertex;
    building.parent[32*lane +: 32]   = parent;
  endfunction

  function automatic void batch_push();
    batches.push_back(building);
    building = '0;
  endfunction

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_offers(input int limit_cycles);
    longint start;
    start = cycle;
    while (batches.size() != 0 || drive_valid != 8'h00 || (source_on && source_left > 0)) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("offered requests not taken after %0d cycles", limit_cycles));
        break;
      end
    end
  endtask

  task automatic wait_owed(input int limit_cycles);
    longint start;
    start = cycle;
    while (model.owed_total != 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail({"winners missing: ", model.owed_summary()});
        break;
      end
    end
  endtask

  task automatic source_start(input int count, input int valid_pct, input int withdraw_pct);
    source_left         = count;
    source_valid_pct    = valid_pct;
    source_withdraw_pct = withdraw_pct;
    source_on           = 1'b1;
  endtask

  task automatic source_stop();
    source_left = 0;
    source_on   = 1'b0;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic source_defaults();
    source_miss_pct     = 0;
    source_ones_pct     = 0;
    source_parent_range = 0;
    source_pool.delete();
  endtask

  function automatic void pool_rows(input int rows, input int banks);
    logic [12:0] index;
    source_pool.delete();
    for (int r = 0; r < rows; r++)
      for (int b = 0; b < banks; b++) begin
        index = {8'(pick(256)), 1'b0, 4'(pick(16))};
        source_pool.push_back(index);
        source_pool.push_back(index ^ 13'h10);
      end
  endfunction

  // -------------------------------------------------------------------------
  // Directed case helpers
  // -------------------------------------------------------------------------
  // A fresh vertex is unvisited and not yet taken by another case
  function automatic int fresh_vertex(input int bank);
    int index;

    for (int tries = 0; tries < 2048; tries++) begin
      index = pick(512) * 16 + bank;
      if (model.word[index] == ONES && !fresh_used[index]) begin
        fresh_used[index] = 1'b1;
        return index;
      end
    end
    fail($sformatf("bench: no fresh vertex left in bank %0d", bank));
    return bank;
  endfunction

  // Both halves of the row fresh; returns the index of the given half
  function automatic int fresh_row(input int bank, input int half);
    int index;

    for (int tries = 0; tries < 2048; tries++) begin
      index = pick(256) * 32 + half * 16 + bank;
      if (model.word[index] == ONES && !fresh_used[index] && model.word[index ^ 16] == ONES && !fresh_used[index ^ 16]) begin
        fresh_used[index]      = 1'b1;
        fresh_used[index ^ 16] = 1'b1;
        return index;
      end
    end
    fail($sformatf("bench: no fresh row left in bank %0d", bank));
    return bank;
  endfunction

  // Names the directed case in the log and starts a fresh watch list
  function automatic void model_case(input string name);
    watch_reset();
    if (name != "")
      $display("NOTE case %s from cycle %0d", name, cycle);
  endfunction

  // One request alone in its cycle
  function automatic void send_one(input int lane, input logic [31:0] vertex, input logic [31:0] parent);
    lane_put(lane, vertex, parent);
    batch_push();
  endfunction

  // Egress lane held at out_ready 0, the others at 1
  task automatic hold_lane(input int lane);
    for (int k = 0; k < OUT_LANES; k++)
      ready_pct[k] = k == lane ? 0 : 100;
    egress_mode = EGRESS_RANDOM;
  endtask

  // Winners of the listed vertices still owed on one egress lane
  function automatic int lane_owed(input logic [31:0] vertices [$], input int lane);
    int count;

    count = 0;
    foreach (vertices[k])
      if (int'(vertices[k][1:0]) == lane)
        count += model.owed[vertices[k][12:0]].size();
    return count;
  endfunction

  // -------------------------------------------------------------------------
  // Register operations
  // -------------------------------------------------------------------------
  // Every register operation runs in this one process. Tests queue one and
  // wait for it, so that the access code exists once in the built model
  // instead of once at every call site.
  localparam int OP_READ     = 0;
  localparam int OP_WRITE    = 1;
  localparam int OP_IDLE     = 2;
  localparam int OP_COMMAND  = 3;
  localparam int OP_BASE     = 4;
  localparam int OP_MODE     = 5;
  localparam int OP_COUNTERS = 6;
  localparam int OP_SETTLE   = 7;
  localparam int OP_DRAIN    = 8;

  typedef struct packed {
    logic [3:0]  kind;
    logic [11:0] address;
    logic [31:0] data;
    logic        busy;
    logic        settled;
    logic [31:0] limit;
  } operation_t;

  operation_t  operations [$];
  int          operations_issued;
  int          operations_done;
  logic [31:0] read_result;

  task automatic operate(input int kind, input logic [11:0] address, input logic [31:0] data,
                         input bit busy, input bit settled, input int limit);
    int ticket;
    operations.push_back({4'(kind), address, data, busy, settled, 32'(limit)});
    operations_issued++;
    ticket = operations_issued;
    wait (operations_done >= ticket);
  endtask

  initial begin : register_server
    operation_t  op;
    logic [31:0] value;

    forever begin
      wait (operations.size() != 0);
      op = operations.pop_front();
      case (int'(op.kind))
        OP_READ: begin
          serve_read(op.address, value);
          read_result = value;
        end
        OP_WRITE:
          serve_write(op.address, op.data, op.busy, op.settled);
        OP_IDLE:
          serve_idle(int'(op.limit));
        OP_COMMAND: begin
          serve_write(A_CTRL, op.data, 1'b0, 1'b0);
          serve_idle(int'(op.limit));
        end

        // Base write, a quiescent point; address 1 reads the base back
        OP_BASE: begin
          serve_write(A_BASE, op.data, 1'b0, 1'b0);
          serve_idle(20000);
          if (op.address == 12'h1)
            serve_read(A_BASE, value);
        end
        OP_MODE: begin
          serve_write(A_CONFIG, op.data, 1'b0, 1'b0);
          serve_idle(20000);
          serve_read(A_CONFIG, value);
        end
        OP_COUNTERS: begin
          serve_read(A_UPDATES, value);
          serve_read(A_WINNERS, value);
          serve_read(A_MERGES, value);
        end

        // Let every offer be taken or withdrawn, then reach a quiescent point
        OP_SETTLE: begin
          egress_mode = EGRESS_ON;
          wait_offers(int'(op.limit));
          source_stop();
          serve_write(A_BASE, model.base_in_use, 1'b0, 1'b0);
          serve_idle(20000);
          if (model.owed_total != 0)
            fail({"after a quiescent point ", model.owed_summary()});
        end
        OP_DRAIN: begin
          egress_mode = EGRESS_ON;
          serve_write(A_CTRL, C_DRAIN, 1'b0, 1'b0);
          serve_idle(40000);
          if (!model.drain_done())
            fail("DRAIN finished without every word");
          else if (drain_last_cycle - drain_first_cycle + 1 != WORDS / OUT_LANES)
            fail($sformatf("DRAIN with out_ready held at 1 took %0d cycles from its first word to its last, 4 words a cycle give %0d",
                           drain_last_cycle - drain_first_cycle + 1, WORDS / OUT_LANES));
        end
        default:
          fail("bench: unknown register operation");
      endcase
      operations_done++;
    end
  end

  task automatic reg_check(input logic [11:0] address);
    operate(OP_READ, address, 32'h0, 1'b0, 1'b0, 0);
  endtask

  // Taken at a quiescent point, where the counters are exact
  task automatic read_merges(output logic [31:0] count);
    reg_check(A_MERGES);
    count = read_result;
  endtask

  // busy: what the bench knows of STATUS.BUSY when the write arrives
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit busy, input bit settled = 1'b0);
    operate(OP_WRITE, address, data, busy, settled, 0);
  endtask

  task automatic wait_idle(input int limit_cycles);
    operate(OP_IDLE, 12'h0, 32'h0, 1'b0, 1'b0, limit_cycles);
  endtask

  task automatic command(input logic [31:0] bits, input int limit_cycles);
    operate(OP_COMMAND, 12'h0, bits, 1'b0, 1'b0, limit_cycles);
  endtask

  // A base rewrite is a quiescent point that changes nothing
  task automatic fence();
    operate(OP_BASE, 12'h0, model.base_in_use, 1'b0, 1'b0, 0);
  endtask

  task automatic set_base(input logic [31:0] base);
    operate(OP_BASE, 12'h1, base, 1'b0, 1'b0, 0);
  endtask

  task automatic set_mode(input bit mode);
    operate(OP_MODE, 12'h0, {31'h0, mode}, 1'b0, 1'b0, 0);
  endtask

  task automatic check_counters();
    operate(OP_COUNTERS, 12'h0, 32'h0, 1'b0, 1'b0, 0);
  endtask

  task automatic settle(input int limit_cycles);
    operate(OP_SETTLE, 12'h0, 32'h0, 1'b0, 1'b0, limit_cycles);
  endtask

  task automatic drain_check();
    operate(OP_DRAIN, 12'h0, 32'h0, 1'b0, 1'b0, 0);
  endtask

  // -------------------------------------------------------------------------
  // Start-up
  // -------------------------------------------------------------------------
  int revision;

  task automatic power_on();
    logic [31:0] id;
    bit          error;
    bit          aborted;

    rst_n   = 1'b0;
    presetn = 1'b0;
    clocks_on = 1'b1;
    clocks(12);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    repeat (5) @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    clocks(8);
    apb_access(1'b0, A_ID, 32'h0, id, error, aborted);
    revision = int'(id[3:0]);
    if (error || aborted || id[31:16] != 16'h5041 || id[15:4] != 12'h0 || revision > 1)
      fail($sformatf("ID read %h (PSLVERR %b), expected block 5041 and revision 0 or 1", id, error));
    model.init(revision);
    guard_invalid = 1'b1;
    clear_owed    = 1'b1;
    early_ready_cycle = -1;
    checks_on     = 1'b1;
    $display("NOTE test=%s seed=%0d revision=%0d clk=%0.3fns pclk=%0.3fns",
             test_name, seed, revision, clk_period, pclk_period_ps / 1000.0);
  endtask

  task automatic start_up();
    power_on();
    command(C_CLEAR, 2000);
  endtask

  // =========================================================================
  // Test: workload
  // =========================================================================
  task automatic test_workload();
    real rate;

    start_up();
    set_base(32'h0012_C000);
    source_defaults();
    egress_mode = EGRESS_ON;
    accepted    = 0;
    source_start(32768, 100, 0);
    wait_offers(40000);
    if (accepted != 32768)
      fail($sformatf("workload accepted %0d updates, expected 32768", accepted));
    rate = real'(accepted) / real'(last_accept_cycle - first_accept_cycle + 1);
    $display("FIGURE updates_per_cycle %0.2f", rate);
    if (rate < 5.0)
      fail($sformatf("sustained acceptance %0.2f updates per cycle, the specification's minimum is 5", rate));
    settle(2000);
    check_counters();
    drain_check();
    check_counters();
  endtask

  // =========================================================================
  // Test: latency
  // =========================================================================
  task automatic test_latency();
    int     worst;

    start_up();
    egress_mode = EGRESS_ON;
    worst       = 0;

    // One uncontended update at a time, on every lane
    for (int lane = 0; lane < IN_LANES; lane++) begin
      clocks(30);
      probe_vertex    = vertex_of(pick(512) * 16 + lane * 2);
      probe_armed     = 1'b1;
      probe_in_cycle  = -1;
      probe_out_cycle = -1;
      lane_put(lane, probe_vertex, random_word() & 32'h7FFF_FFFF);
      batch_push();
      wait_offers(100);
      wait_owed(100);
      probe_armed = 1'b0;
      if (probe_in_cycle < 0 || probe_out_cycle < 0)
        fail($sformatf("latency probe on lane %0d not seen", lane));
      else begin
        if (probe_out_cycle - probe_in_cycle != 9)
          fail($sformatf("uncontended latency on lane %0d is %0d cycles, the specification gives 9",
                         lane, probe_out_cycle - probe_in_cycle));
        if (probe_out_cycle - probe_in_cycle > worst)
          worst = int'(probe_out_cycle - probe_in_cycle);
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("latency %0d cycles over the specification's limit of 10", worst));

    // Peak acceptance: two full cycles from idle into 16 banks
    clocks(30);
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < IN_LANES; lane++)
        lane_put(lane, vertex_of(pick(512) * 16 + half * 8 + lane), random_word() & 32'h7FFF_FFFF);
      batch_push();
    end
    accepted = 0;
    clocks(4);
    if (accepted != 16)
      fail($sformatf("%0d of 16 requests taken in the first cycles from idle, 8 a cycle expected", accepted));
    else if (last_accept_cycle != first_accept_cycle + 1)
      fail($sformatf("16 requests from idle took cycles %0d to %0d", first_accept_cycle, last_accept_cycle));
    wait_offers(100);
    settle(200);
    check_counters();
  endtask

  // =========================================================================
  // Test: collisions
  // =========================================================================
  task automatic collision_directed();
    int          index;
    int          other;
    logic [31:0] v;

    // Same vertex on every lane in one cycle
    index = pick(WORDS);
    for (int lane = 0; lane < IN_LANES; lane++)
      lane_put(lane, vertex_of(index), 32'h100 + lane);
    batch_push();

    // Same vertex on three scattered lanes
    index = pick(WORDS);
    lane_put(2, vertex_of(index), 32'h222);
    lane_put(5, vertex_of(index), 32'h55);
    lane_put(7, vertex_of(index), 32'h7);
    batch_push();
    wait_offers(200);
    clocks(20);

    // Both halves of a row, back to back on one lane and then together
    index = pick(WORDS);
    lane_put(0, vertex_of(index), 32'h1000);
    batch_push();
    lane_put(0, vertex_of(index ^ 16), 32'h1001);
    batch_push();
    index = pick(WORDS);
    lane_put(1, vertex_of(index), 32'h2000);
    lane_put(4, vertex_of(index ^ 16), 32'h2001);
    batch_push();
    wait_offers(200);
    clocks(20);

    // Requests to a row whose write is pending, cycle after cycle
    index = pick(WORDS);
    for (int k = 0; k < 6; k++) begin
      lane_put(k % IN_LANES, vertex_of(index ^ ((k % 2) * 16)), 32'h3000 + k);
      batch_push();
    end
    index = pick(WORDS);
    for (int k = 0; k < 8; k++) begin
      lane_put(k, vertex_of(index ^ ((k / 2 % 2) * 16)), 32'h4000 + k);
      lane_put((k + 3) % IN_LANES, vertex_of(index ^ 16), 32'h4100 + k);
      batch_push();
    end
    wait_offers(400);
    clocks(20);

    // One bank, many rows, one cycle
    index = pick(16);
    for (int lane = 0; lane < IN_LANES; lane++) begin
      other = pick(256) * 32 + (lane % 2) * 16 + index;
      lane_put(lane, vertex_of(other), 32'h5000 + lane);
    end
    batch_push();
    wait_offers(200);

    // A vertex already won stays with its first winner
    v = vertex_of(pick(WORDS));
    lane_put(3, v, 32'h6000);
    batch_push();
    wait_offers(100);
    wait_owed(200);
    lane_put(0, v, 32'h0);
    lane_put(6, v, 32'h6001);
    batch_push();
    wait_offers(100);
    settle(500);
  endtask

  // Cases found by the protocol models. A quiescent point after each one
  // shows that every credit came back.
  task automatic collision_models();
    int          bank;
    int          index;
    logic [31:0] v;
    logic [31:0] w;
    logic [31:0] halves [4];
    logic [31:0] pattern [$];
    logic [31:0] burst [$];
    logic [31:0] u;
    logic [31:0] merges_before;
    logic [31:0] merges_after;

    // Lanes 0 and 1 to one vertex in one cycle: only lane 0 wins
    model_case("lanes 0 and 1 to one vertex, both halves of a row");
    v = vertex_of(fresh_vertex(pick(16)));
    watch(v);
    lane_put(0, v, 32'h0000_0A00);
    lane_put(1, v, 32'h0000_0B00);
    batch_push();

    // Both halves of one row in one cycle, either half first: both win
    for (int first = 0; first < 2; first++) begin
      index = fresh_row(pick(16), first);
      halves[2 * first]     = vertex_of(index);
      halves[2 * first + 1] = vertex_of(index ^ 16);
      watch(halves[2 * first]);
      watch(halves[2 * first + 1]);
      lane_put(0, halves[2 * first], 32'h0000_0C00 + 32'(first));
      lane_put(1, halves[2 * first + 1], 32'h0000_0D00 + 32'(first));
      batch_push();
    end
    wait_offers(200);
    wait_owed(200);
    expect_winners("lanes 0 and 1 to one vertex", v, {32'h0000_0A00});
    for (int k = 0; k < 4; k++)
      expect_winners("both halves of a row", halves[k], {32'(k % 2 == 0 ? 32'h0000_0C00 : 32'h0000_0D00) + 32'(k / 2)});
    fence();

    // v, idle, v, w, w with fresh v and w each time. The first v wins, so its
    // write holds back the read of the second, which the second w then meets
    // in the cycle when the first w merges: two credits free in one cycle.
    // Repeated past the credit count, then as many new vertices as credits.
    model_case("v, idle, v, w, w repeated");
    bank = pick(16);
    pattern.delete();
    for (int round = 0; round < DEPTH_HIGH + 4; round++) begin
      v = vertex_of(fresh_vertex(bank));
      w = vertex_of(fresh_vertex(bank));
      pattern.push_back(v);
      pattern.push_back(w);
      watch(v);
      watch(w);
      send_one(round % IN_LANES, v, 32'h0000_1000 + 32'(round));
      batch_push();
      send_one((round + 1) % IN_LANES, v, 32'h0000_1100 + 32'(round));
      send_one((round + 2) % IN_LANES, w, 32'h0000_1200 + 32'(round));
      send_one((round + 3) % IN_LANES, w, 32'h0000_1300 + 32'(round));
    end
    burst.delete();
    for (int k = 0; k < DEPTH_HIGH + 2; k++) begin
      burst.push_back(vertex_of(fresh_vertex(bank)));
      watch(burst[k]);
      send_one(k % IN_LANES, burst[k], 32'h0000_1400 + 32'(k));
    end
    wait_offers(400);
    wait_owed(400);
    foreach (pattern[k])
      expect_winners("v, idle, v, w, w", pattern[k], {32'(k % 2 == 0 ? 32'h0000_1000 : 32'h0000_1200) + 32'(k / 2)});
    foreach (burst[k])
      expect_winners("updates after v, idle, v, w, w", burst[k], {32'h0000_1400 + 32'(k)});
    fence();

    // 2(depth + 2) + 1 updates to one vertex back to back, then one to
    // another vertex of the bank. Flowing freely, few of them merge.
    model_case("updates to one vertex back to back");
    bank = pick(16);
    v = vertex_of(fresh_vertex(bank));
    w = vertex_of(fresh_vertex(bank));
    watch(v);
    watch(w);
    for (int k = 0; k < 2 * (DEPTH_HIGH + 2) + 1; k++)
      send_one(k % IN_LANES, v, 32'h0000_2000 + 32'(k));
    send_one(pick(IN_LANES), w, 32'h0000_2100);
    wait_offers(400);
    wait_owed(400);
    expect_winners("updates to one vertex back to back", v, {32'h0000_2000});
    expect_winners("vertex after merged updates", w, {32'h0000_2100});
    fence();
    read_merges(merges_after);

    // The same behind a stalled lane, in every bank. The winners ahead fill
    // the lane's path and the bank stops reading, so the first updates to u
    // and to v wait in two places of the merge buffer. Every later update to
    // either must merge, and no other update can, so MERGE_COUNT rises by
    // exactly the number of repeats.
    for (bank = 0; bank < 16; bank++) begin
      model_case($sformatf("updates to two vertices behind held reads, bank %0d", bank));
      burst.delete();
      hold_lane(bank % OUT_LANES);
      clocks(2);
      for (int k = 0; k < PATH_WINNERS; k++) begin
        burst.push_back(vertex_of(fresh_vertex(bank)));
        watch(burst[k]);
        send_one((k + bank) % IN_LANES, burst[k], 32'h0000_2200 + 32'(k));
      end
      clocks(40);
      u = vertex_of(fresh_vertex(bank));
      v = vertex_of(fresh_vertex(bank));
      w = vertex_of(fresh_vertex(bank));
      watch(u);
      watch(v);
      watch(w);
      for (int k = 0; k < BANK_REPEATS; k++) begin
        send_one((k + bank) % IN_LANES, u, 32'h0000_2300 + 32'(k));
        send_one((k + bank + 1) % IN_LANES, v, 32'h0000_2400 + 32'(k));
      end
      send_one(pick(IN_LANES), w, 32'h0000_2100);
      clocks(40);
      egress_mode = EGRESS_ON;
      wait_offers(400);
      wait_owed(400);
      foreach (burst[k])
        expect_winners("winners that hold the reads", burst[k], {32'h0000_2200 + 32'(k)});
      expect_winners("updates to u behind held reads", u, {32'h0000_2300});
      expect_winners("updates to v behind held reads", v, {32'h0000_2400});
      expect_winners("vertex after merged updates", w, {32'h0000_2100});
      fence();

      merges_before = merges_after;
      read_merges(merges_after);
      if (merges_after - merges_before != 32'(2 * (BANK_REPEATS - 1)))
        fail($sformatf("bank %0d: MERGE_COUNT rose by %0d for %0d updates to each of two vertices behind held reads, expected %0d",
                       bank, merges_after - merges_before, BANK_REPEATS, 2 * (BANK_REPEATS - 1)));
    end
    model_case("");

    // Every word written above survives a DRAIN
    drain_check();
  endtask

  task automatic test_collisions();
    start_up();
    egress_mode = EGRESS_ON;
    source_defaults();

    collision_models();
    check_counters();
    collision_directed();
    check_counters();

    // Many updates to a few vertices and rows, in three epochs
    for (int epoch = 0; epoch < 3; epoch++) begin
      pool_rows(1 + epoch, 2);
      egress_mode = epoch == 1 ? EGRESS_RANDOM : EGRESS_ON;
      for (int lane = 0; lane < OUT_LANES; lane++)
        ready_pct[lane] = 50 + 12 * lane;
      source_start(1500, 90, 5);
      wait_offers(20000);
      settle(2000);
      check_counters();
      if (epoch == 1)
        drain_check();
      if (epoch != 2)
        command(C_CLEAR, 2000);
    end
    drain_check();
    check_counters();
  endtask

  // =========================================================================
  // Test: backpressure
  // =========================================================================
  // Cases found by the protocol models, each behind one stalled egress lane.
  // A quiescent point after each one shows that every credit came back.
  task automatic backpressure_models();
    int          bank;
    logic [31:0] v;
    logic [31:0] fillers [$];
    logic [31:0] distinct [$];

    // Winners of one bank in cycles 0, 2 and 3 while the winner queue cannot
    // drain, behind 3 to 6 earlier ones and ahead of two more
    for (int ahead = 3; ahead <= 6; ahead++) begin
      model_case($sformatf("winners in cycles 0, 2 and 3 behind %0d", ahead));
      bank = pick(16);
      hold_lane(bank % OUT_LANES);
      clocks(2);
      fillers.delete();
      for (int k = 0; k < ahead + 5; k++) begin
        fillers.push_back(vertex_of(fresh_vertex(bank)));
        watch(fillers[k]);
      end
      for (int k = 0; k < ahead; k++)
        send_one(pick(IN_LANES), fillers[k], 32'h0000_3000 + 32'(k));
      clocks(30);
      send_one(pick(IN_LANES), fillers[ahead], 32'h0000_3000 + 32'(ahead));
      batch_push();
      for (int k = ahead + 1; k < ahead + 5; k++)
        send_one(pick(IN_LANES), fillers[k], 32'h0000_3000 + 32'(k));
      clocks(60);
      egress_mode = EGRESS_ON;
      wait_offers(200);
      wait_owed(300);
      foreach (fillers[k])
        expect_winners("winners queued behind a stalled lane", fillers[k], {32'h0000_3000 + 32'(k)});
      fence();
    end

    // Reads held by a full winner queue, then depth + 1 vertices and repeats
    // of the first and the last. The bank holds no more than its landing and
    // merge places, so the last request waits for a credit. In base mode a
    // lost repeat cannot be seen, so a second round sends a new vertex in its
    // place.
    for (int depth = DEPTH_LOW; depth <= DEPTH_HIGH; depth++)
      for (int round = 0; round < 2; round++) begin
        model_case($sformatf("%0d vertices and %s behind held reads", depth + 1,
                             round == 0 ? "two repeats" : "a repeat and a new vertex"));
        bank = pick(16);
        hold_lane(bank % OUT_LANES);
        clocks(2);
        fillers.delete();
        distinct.delete();
        for (int k = 0; k < PATH_WINNERS; k++) begin
          fillers.push_back(vertex_of(fresh_vertex(bank)));
          watch(fillers[k]);
          send_one(k % IN_LANES, fillers[k], 32'h0000_4000 + 32'(k));
        end
        clocks(40);
        for (int k = 0; k <= depth + round; k++) begin
          distinct.push_back(vertex_of(fresh_vertex(bank)));
          watch(distinct[k]);
        end
        for (int k = 0; k <= depth; k++)
          send_one(k % IN_LANES, distinct[k], 32'h0000_4100 + 32'(k));
        send_one(pick(IN_LANES), distinct[0], 32'h0000_4200);
        if (round == 0)
          send_one(pick(IN_LANES), distinct[depth], 32'h0000_4201);
        else
          send_one(pick(IN_LANES), distinct[depth + 1], 32'h0000_4100 + 32'(depth + 1));
        clocks(60);
        egress_mode = EGRESS_ON;
        wait_offers(300);
        wait_owed(300);
        foreach (fillers[k])
          expect_winners("winners that hold the reads", fillers[k], {32'h0000_4000 + 32'(k)});
        foreach (distinct[k])
          expect_winners("vertices behind held reads", distinct[k], {32'h0000_4100 + 32'(k)});
        fence();
      end

    // A bank with no credits and requests waiting for it, then (v, p0) on
    // lane 1 and (v, p1) on lane 0 a cycle later: the older p0 wins
    model_case("lane 1 then lane 0 to one vertex, bank without credits");
    bank = pick(16);
    hold_lane(bank % OUT_LANES);
    clocks(2);
    fillers.delete();
    for (int k = 0; k < PATH_WINNERS + DEPTH_HIGH + 4; k++) begin
      fillers.push_back(vertex_of(fresh_vertex(bank)));
      watch(fillers[k]);
      lane_put(2 + k % 6, fillers[k], 32'h0000_5000 + 32'(k));
      if (k % 6 == 5)
        batch_push();
    end
    batch_push();
    clocks(60);
    v = vertex_of(fresh_vertex(bank));
    watch(v);
    send_one(1, v, 32'h0000_5100);
    send_one(0, v, 32'h0000_5101);
    clocks(40);
    egress_mode = EGRESS_ON;
    wait_offers(300);
    wait_owed(300);
    foreach (fillers[k])
      expect_winners("winners ahead of a credit wait", fillers[k], {32'h0000_5000 + 32'(k)});
    expect_winners("lane 1 then lane 0 waiting for credits", v, {32'h0000_5100});
    fence();
    model_case("");
  endtask

  task automatic test_backpressure();
    start_up();
    source_defaults();
    backpressure_models();
    check_counters();

    // Random ready per lane, in phases
    egress_mode = EGRESS_RANDOM;
    for (int phase = 0; phase < 4; phase++) begin
      for (int lane = 0; lane < OUT_LANES; lane++)
        case (phase)
          0:       ready_pct[lane] = 50;
          1:       ready_pct[lane] = 10 + 27 * lane;
          2:       ready_pct[lane] = 95 - 30 * lane;
          default: ready_pct[lane] = 20;
        endcase
      if (phase == 2)
        pool_rows(4, 3);
      else
        source_pool.delete();
      source_start(1200, 75, 10);
      wait_offers(20000);
    end

    // Long stall on every lane, then release
    source_pool.delete();
    source_start(600, 100, 0);
    egress_mode = EGRESS_STALL;
    clocks(300);
    egress_mode = EGRESS_RANDOM;
    wait_offers(20000);
    settle(4000);
    check_counters();

    // Drain with random ready
    for (int lane = 0; lane < OUT_LANES; lane++)
      ready_pct[lane] = 40 + 15 * lane;
    reg_write(A_CTRL, C_DRAIN, 1'b0);
    egress_mode = EGRESS_RANDOM;
    wait_idle(40000);
    if (!model.drain_done())
      fail("DRAIN under back-pressure finished without every word");
    egress_mode = EGRESS_ON;
    check_counters();
  endtask

  // =========================================================================
  // Test: commands
  // =========================================================================
  // Winners of distinct unvisited vertices queued behind a stalled egress,
  // in banks 0 to count-1
  task automatic queue_stuck_winners(input int count);
    int index;

    egress_mode = EGRESS_STALL;
    clocks(4);
    for (int lane = 0; lane < count; lane++) begin
      index = pick(512) * 16 + lane;
      for (int tries = 0; tries < 512 && model.word[index] != ONES; tries++)
        index = pick(512) * 16 + lane;
      if (model.word[index] != ONES)
        fail($sformatf("bench: no unvisited vertex left in bank %0d", lane));
      lane_put(lane, vertex_of(index), random_word() & 32'h0FFF_FFFF);
    end
    batch_push();
    wait_offers(100);
    clocks(60);
  endtask

  task automatic test_commands();
    logic [31:0] old_base;
    logic [31:0] new_base;
    logic [31:0] late;
    logic [11:0] unmapped [6];

    power_on();
    egress_mode = EGRESS_ON;
    source_defaults();

    // Reset values and ID
    reg_check(A_ID);
    reg_check(A_CTRL);
    reg_check(A_STATUS);
    reg_check(A_CONFIG);
    reg_check(A_BASE);
    check_counters();

    // DRAIN while the array is invalid, and the two sweeps together
    reg_write(A_CTRL, C_DRAIN, 1'b0);
    reg_write(A_CTRL, C_CLEAR | C_DRAIN, 1'b0);
    clocks(40);
    reg_check(A_STATUS);

    // Decode and read-only errors, and byte offsets that are ignored
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      reg_check(unmapped[k]);
      reg_write(unmapped[k], random_word(), 1'b0);
    end
    reg_write(A_UPDATES, 32'h1, 1'b0);
    reg_write(A_WINNERS, 32'h1, 1'b0);
    reg_write(A_MERGES, 32'h1, 1'b0);
    reg_write(A_ID, 32'h0, 1'b0);
    reg_check(A_ID | 12'h3);
    reg_check(A_CTRL | 12'h2);
    reg_write(A_BASE | 12'h1, 32'hFFFF_FFFF, 1'b0);
    wait_idle(200);
    reg_check(A_BASE);
    set_base(32'h0000_6000);

    // CLEAR, and CTRL bits that do nothing
    command(C_CLEAR | C_COUNT_CLEAR, 2000);
    reg_check(A_STATUS);
    reg_write(A_CTRL, 32'hFFFF_FFF8, 1'b0);
    reg_check(A_STATUS);
    reg_check(A_CTRL);

    // CLEAR and DRAIN during traffic
    source_start(3000, 70, 5);
    clocks(150);
    reg_write(A_CTRL, C_DRAIN, 1'b0);
    wait_idle(40000);
    clocks(100);
    reg_write(A_CTRL, C_CLEAR, 1'b0);
    wait_idle(2000);
    clocks(100);
    egress_mode = EGRESS_RANDOM;
    for (int lane = 0; lane < OUT_LANES; lane++)
      ready_pct[lane] = 60;
    reg_write(A_CTRL, C_DRAIN, 1'b0);
    wait_idle(40000);
    settle(20000);
    check_counters();

    // COUNT_CLEAR during traffic, then at a quiescent point
    source_start(800, 60, 0);
    clocks(50);
    reg_write(A_CTRL, C_COUNT_CLEAR, 1'b0);
    settle(4000);
    reg_write(A_CTRL, C_COUNT_CLEAR, 1'b0);
    check_counters();
    source_start(400, 60, 0);
    settle(4000);
    check_counters();

    // VERTEX_BASE written while winners wait behind a stalled egress
    queue_stuck_winners(8);
    old_base = model.base_in_use;
    new_base = old_base + 32'h0006_0000;
    reg_write(A_BASE, new_base, 1'b0);
    expect_busy    = 1'b1;
    expect_blocked = 1'b1;
    reg_check(A_BASE);
    reg_check(A_STATUS);

    // Everything that meets a waiting write
    reg_write(A_CTRL, C_CLEAR, 1'b1);
    reg_write(A_CTRL, C_DRAIN, 1'b1);
    reg_write(A_CTRL, C_CLEAR | C_COUNT_CLEAR, 1'b1);
    reg_write(A_BASE, old_base, 1'b1);
    reg_write(A_CONFIG, 32'h1, 1'b1);
    reg_write(A_STATUS, 32'h0000_0300, 1'b1);
    reg_write(A_CTRL, 32'h0, 1'b1);
    reg_check(A_CONFIG);
    reg_write(A_CTRL, C_COUNT_CLEAR, 1'b1, 1'b1);

    // A request for the new window waits at the port
    lane_put(5, {new_base[31:13], 13'h0AB5}, 32'h0000_0777);
    batch_push();
    clocks(40);
    reg_check(A_STATUS);
    expect_busy    = 1'b0;
    expect_blocked = 1'b0;
    egress_mode    = EGRESS_ON;
    wait_idle(2000);
    reg_check(A_BASE);
    wait_offers(200);
    settle(2000);
    check_counters();

    // A single winner waiting in its lane's output register
    queue_stuck_winners(1);
    new_base = model.base_in_use + 32'h0002_0000;
    reg_write(A_BASE, new_base, 1'b0);
    expect_busy    = 1'b1;
    expect_blocked = 1'b1;
    clocks(40);
    reg_check(A_STATUS);
    expect_busy    = 1'b0;
    expect_blocked = 1'b0;
    egress_mode    = EGRESS_ON;
    wait_idle(2000);
    reg_check(A_BASE);

    // DRAIN written while winners wait, and what meets it
    source_start(300, 50, 0);
    wait_offers(2000);
    source_stop();
    queue_stuck_winners(8);
    reg_write(A_CTRL, C_DRAIN, 1'b0);
    expect_busy    = 1'b1;
    expect_blocked = 1'b1;
    reg_check(A_STATUS);
    reg_write(A_CTRL, C_DRAIN, 1'b1);
    reg_write(A_CTRL, C_CLEAR, 1'b1);
    reg_write(A_CTRL, C_CLEAR | C_DRAIN | C_COUNT_CLEAR, 1'b1);
    reg_write(A_BASE, new_base + 32'h2000, 1'b1);
    reg_check(A_BASE);
    expect_busy    = 1'b0;
    expect_blocked = 1'b0;
    egress_mode    = EGRESS_ON;
    wait_idle(40000);
    if (!model.drain_done())
      fail("DRAIN behind stalled winners finished without every word");
    fence();
    check_counters();

    // CLEAR written while winners wait: they leave before the sweep
    queue_stuck_winners(8);
    reg_write(A_CTRL, C_CLEAR, 1'b0);
    expect_busy    = 1'b1;
    expect_blocked = 1'b1;
    reg_check(A_STATUS);
    reg_write(A_CTRL, C_DRAIN, 1'b1);
    expect_busy    = 1'b0;
    expect_blocked = 1'b0;
    egress_mode    = EGRESS_ON;
    wait_idle(4000);
    reg_check(A_STATUS);

    // Sticky drop bits, write 1 to clear
    lane_put(0, {~new_base[31:13], 13'h0011}, 32'h1);
    batch_push();
    wait_offers(100);
    clocks(20);
    reg_check(A_STATUS);
    lane_put(6, vertex_of(32'h0012), ONES);
    batch_push();
    wait_offers(100);
    clocks(20);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h0000_0000, 1'b0);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h0000_0100, 1'b0);
    reg_check(A_STATUS);
    lane_put(1, {~new_base[31:13], 13'h0013}, ONES);
    batch_push();
    wait_offers(100);
    clocks(20);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h0000_0200, 1'b0);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'hFFFF_FFFF, 1'b0);
    reg_check(A_STATUS);
    clocks(20);
    reg_check(A_STATUS);

    // Counters after everything above
    fence();
    check_counters();
    late = model.update_count;
    reg_write(A_CTRL, C_COUNT_CLEAR, 1'b0);
    check_counters();
    if (late == 0)
      fail("the command test made no counted update");
    drain_check();
    check_counters();
  endtask

  // =========================================================================
  // Test: drops
  // =========================================================================
  task automatic test_drops();
    logic [31:0] v;

    start_up();
    egress_mode = EGRESS_ON;
    source_defaults();
    set_base(32'h0000_4000);

    // Out of window first, then the vertex it would have hit
    lane_put(0, 32'h0000_6005, 32'h0000_0077);
    batch_push();
    wait_offers(100);
    clocks(30);
    reg_check(A_STATUS);
    lane_put(1, 32'h0000_4005, 32'h0000_0123);
    batch_push();
    wait_offers(100);
    wait_owed(100);

    // All-ones candidate ahead of a valid one in the same cycle
    lane_put(2, 32'h0000_4009, ONES);
    lane_put(3, 32'h0000_4009, 32'h0000_0123);
    batch_push();
    wait_offers(100);
    wait_owed(100);
    lane_put(0, 32'h0000_4009, 32'h0000_0456);
    batch_push();
    wait_offers(100);
    clocks(30);
    reg_check(A_STATUS);

    // Both conditions at once, and window misses in each upper bit
    reg_write(A_STATUS, 32'h0000_0300, 1'b0);
    lane_put(4, 32'h8000_400A, ONES);
    batch_push();
    for (int bit_index = 13; bit_index < 32; bit_index++) begin
      v = 32'h0000_4000 ^ (32'h1 << bit_index);
      lane_put(bit_index % IN_LANES, {v[31:13], 13'(pick(WORDS))}, random_word() & 32'h7FFF_FFFF);
      batch_push();
    end
    wait_offers(200);
    clocks(30);
    reg_check(A_STATUS);
    fence();
    check_counters();

    // Random mix of kept and dropped requests
    reg_write(A_STATUS, 32'h0000_0300, 1'b0);
    source_miss_pct = 15;
    source_ones_pct = 10;
    egress_mode     = EGRESS_RANDOM;
    for (int lane = 0; lane < OUT_LANES; lane++)
      ready_pct[lane] = 70;
    source_start(2500, 85, 5);
    wait_offers(20000);
    pool_rows(3, 2);
    source_start(1500, 85, 5);
    wait_offers(20000);
    settle(4000);
    clocks(20);
    reg_check(A_STATUS);
    check_counters();
    if (!model.window_miss || !model.parent_ones)
      fail("the random drop traffic did not exercise both drop rules");
    reg_write(A_STATUS, 32'h0000_0300, 1'b0);
    reg_check(A_STATUS);
    source_defaults();
    drain_check();
  endtask

  // =========================================================================
  // Test: resets
  // =========================================================================
  task automatic pulse_core_reset(input int length);
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b0;
    clocks(length);
    #(clk_period * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int length);
    @(posedge pclk);
    #3.0;
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #3.0;
    presetn = 1'b1;
  endtask

  // Checks after a core reset, with requests still offered at the port
  task automatic after_core_reset();
    reg_check(A_STATUS);
    reg_check(A_BASE);
    check_counters();
    reg_write(A_CTRL, C_DRAIN, 1'b0);
    clocks(pick(40));
    if (!guard_invalid)
      fail("bench: array guard lost");
    egress_mode = EGRESS_ON;
    command(C_CLEAR, 2000);
  endtask

  task automatic random_traffic(input int count);
    source_defaults();
    if (pick(2) == 0)
      pool_rows(2, 4);
    egress_mode = EGRESS_RANDOM;
    for (int lane = 0; lane < OUT_LANES; lane++)
      ready_pct[lane] = 30 + pick(70);
    source_start(count, 60 + pick(41), pick(10));
  endtask

  // Resolve a VERTEX_BASE write that may or may not have been performed
  task automatic settle_base(input logic [31:0] old_value, input logic [31:0] written, input bit maybe);
    logic [31:0] value;

    if (maybe) begin
      model.base_written = written;
      model.command      = model.CMD_BASE;
    end
    wait_idle(2000);
    if (model.command != model.CMD_NONE)
      void'(model.observe_idle());
    expect_busy = 1'b0;
    apb_read_raw(A_BASE, value);
    if (value != old_value && !(maybe && value == written))
      fail($sformatf("VERTEX_BASE %h after a reset, expected %h%s", value, old_value,
                     maybe ? $sformatf(" or %h", written) : ""));
    model.base_in_use  = value;
    model.base_written = value;
  endtask

  task automatic apb_read_raw(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_access(1'b0, address, 32'h0, value, error, aborted);
    if (error || aborted)
      fail($sformatf("read of %h: PSLVERR %b abandoned %b", address, error, aborted));
  endtask

  // Winners written to the array but still behind stalled lanes when the
  // core reset takes effect. Fresh requests are offered throughout, away
  // from the watched vertices.
  task automatic reset_stuck_winners();
    logic [31:0] stuck [$];

    model_case("core reset with winners written and not sent");
    egress_mode = EGRESS_STALL;
    clocks(4);
    for (int k = 0; k < IN_LANES; k++) begin
      stuck.push_back(vertex_of(fresh_vertex(k + IN_LANES * pick(2))));
      watch(stuck[k]);
      lane_put(k, stuck[k], 32'h0000_6000 + 32'(k));
    end
    batch_push();
    wait_offers(100);
    clocks(60);
    source_defaults();
    source_fresh = 1'b1;
    source_start(100000, 100, 0);
    clocks(3);
    pulse_core_reset(4);

    // Nothing enters before a CLEAR, and a DRAIN is refused
    egress_mode = EGRESS_ON;
    clocks(20);
    reg_check(A_STATUS);
    reg_write(A_CTRL, C_DRAIN, 1'b0);
    clocks(300);
    reg_check(A_STATUS);
    if (!guard_invalid)
      fail("bench: array guard lost");
    command(C_CLEAR, 2000);
    clocks(100);
    source_stop();
    source_fresh = 1'b0;
    settle(4000);

    // The stuck winners never leave, and their vertices win afresh
    for (int k = 0; k < IN_LANES; k++)
      lane_put(k, stuck[k], 32'h0000_6100 + 32'(k));
    batch_push();
    wait_offers(100);
    wait_owed(200);
    foreach (stuck[k])
      expect_winners("vertices of winners lost in a core reset", stuck[k], {32'h0000_6100 + 32'(k)});
    model_case("");
    settle(4000);
    check_counters();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] new_base;
    logic [31:0] old_base;
    bit          error;
    bit          aborted;
    bit          is_write;
    int          length;
    int          access_cycles;
    longint      start;
    int          kind;
    int          delay;
    int          gap;
    int          next_start;
    real         phase;
    bit          hung;
    bit          first_done;
    bit          next_go;

    start_up();
    reset_stuck_winners();

    // Core reset alone in mid-traffic, at the minimum length and longer
    for (int round = 0; round < 5; round++) begin
      random_traffic(100000);
      clocks(100 + pick(500));
      if (round == 2) begin
        egress_mode = EGRESS_ON;
        reg_write(A_CTRL, C_DRAIN, 1'b0);
        clocks(pick(1500));
      end
      if (round == 3) begin
        egress_mode = EGRESS_ON;
        reg_write(A_CTRL, C_CLEAR, 1'b0);
        clocks(pick(300));
      end

      // Every lane offers across the reset and in the first cycle after it
      source_valid_pct    = 100;
      source_withdraw_pct = 0;
      clocks(3);
      length = round < 3 ? 4 : 4 + pick(30);
      pulse_core_reset(length);
      after_core_reset();
      source_stop();
      settle(4000);
    end

    // An access while the core is held in reset
    random_traffic(100000);
    clocks(200);
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b0;
    clocks(6);
    apb_access(1'b0, A_ID, 32'h0, value, error, aborted);
    if (!error || value != 32'h0)
      fail($sformatf("ID read while the core is in reset: PSLVERR %b data %h", error, value));
    apb_access(1'b1, A_BASE, 32'h0004_0000, value, error, aborted);
    if (!error)
      fail("VERTEX_BASE write while the core is in reset ended without PSLVERR");
    apb_access(1'b1, A_CTRL, C_CLEAR, value, error, aborted);
    if (!error)
      fail("CLEAR while the core is in reset ended without PSLVERR");
    clocks(2);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    after_core_reset();
    source_stop();
    settle(4000);

    // APB reset alone in mid-traffic, alone and across a read
    for (int round = 0; round < 3; round++) begin
      set_base(model.base_in_use + 32'h2000 * (1 + pick(8)));
      random_traffic(100000);
      clocks(100 + pick(300));
      if (round == 0) begin
        pulse_apb_reset(4);
      end else begin
        fork
          begin
            apb_access(1'b0, A_ID, 32'h0, value, error, aborted);
            if (!aborted && (error || value != model.id_value()))
              fail($sformatf("ID read across an APB reset: PSLVERR %b data %h", error, value));
          end
          begin
            @(posedge pclk);
            repeat (round) @(posedge pclk);
            #3.0;
            presetn = 1'b0;
            repeat (4) @(posedge pclk);
            #3.0;
            presetn = 1'b1;
          end
        join
      end
      reg_check(A_BASE);
      clocks(200);
      source_stop();
      settle(4000);
      check_counters();
    end

    // Both resets together, and overlapping in either order
    for (int round = 0; round < 3; round++) begin
      random_traffic(100000);
      clocks(100 + pick(300));
      source_valid_pct    = 100;
      source_withdraw_pct = 0;
      clocks(3);
      fork
        if (round == 1) begin
          clocks(2);
          pulse_core_reset(4);
        end else
          pulse_core_reset(4);
        if (round == 2) begin
          @(posedge pclk);
          #2.0;
          presetn = 1'b0;
          repeat (5) @(posedge pclk);
          #3.0;
          presetn = 1'b1;
        end else
          pulse_apb_reset(4);
      join
      after_core_reset();
      source_stop();
      settle(4000);
    end

    // Length of one access in core cycles
    start = cycle;
    reg_check(A_ID);
    access_cycles = int'(cycle - start);

    // APB reset in each pclk cycle of an access
    for (int offset = 0; offset < 8; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        is_write = kind == 1;
        old_base = model.base_in_use;
        new_base = {19'(pick(1 << 19)), 13'h0};
        fork
          apb_access(is_write, is_write ? A_BASE : A_ID, new_base, value, error, aborted);
          begin
            @(posedge pclk);
            repeat (offset) @(posedge pclk);
            #3.0;
            presetn = 1'b0;
            repeat (4) @(posedge pclk);
            #3.0;
            presetn = 1'b1;
          end
        join
        if (!aborted && error)
          fail($sformatf("access before an APB reset at offset %0d ended with PSLVERR", offset));
        if (!aborted && !is_write && value != model.id_value())
          fail($sformatf("ID read before an APB reset at offset %0d returned %h", offset, value));
        if (is_write)
          settle_base(old_base, new_base, 1'b1);
        if (is_write && !aborted && model.base_in_use != new_base)
          fail($sformatf("VERTEX_BASE write completed before an APB reset at offset %0d was lost", offset));
        reg_check(A_STATUS);
      end

    // APB reset across an access, with the next access begun during the
    // reset or just after it, from a master that holds it until pready.
    // Sometimes a second reset follows after a short gap. The next access
    // reads ID, so a response left over from the first one would show.
    for (int round = 0; round < 24; round++) begin
      kind       = pick(3);
      delay      = pick(7);
      length     = 4 + pick(3);
      gap        = pick(2) == 0 ? 0 : 1 + pick(3);
      next_start = pick(6) - 3;
      phase      = 0.3 + 0.1 * pick(95);
      old_base   = model.base_in_use;
      first_done = 1'b0;
      next_go    = 1'b0;
      fork
        begin
          apb_access(kind == 2, kind == 1 ? A_STATUS : A_BASE, old_base, value, error, aborted);
          if (!aborted && !error && kind == 0 && value != old_base)
            fail($sformatf("VERTEX_BASE read before an APB reset returned %h, expected %h", value, old_base));
          first_done = 1'b1;
        end
        begin
          @(posedge pclk);
          repeat (delay) @(posedge pclk);
          #(phase);
          presetn = 1'b0;
          for (int edge_index = 0; edge_index < length; edge_index++) begin
            @(posedge pclk);
            if (edge_index == length + next_start)
              next_go = 1'b1;
          end
          #(phase);
          presetn = 1'b1;
          if (gap != 0) begin
            repeat (gap) @(posedge pclk);
            #(phase);
            presetn = 1'b0;
            repeat (4) @(posedge pclk);
            #(phase);
            presetn = 1'b1;
          end
          repeat (next_start < 0 ? 0 : next_start) @(posedge pclk);
          next_go = 1'b1;
        end
        begin
          wait (first_done && next_go);
          #1.5;
          apb_held_read(A_ID, value, error, hung);
          if (hung)
            fail($sformatf("ID read begun at %0d around an APB reset of %0d cycles (gap %0d) not answered", next_start, length, gap));
          else if (error || value != model.id_value())
            fail($sformatf("ID read begun at %0d around an APB reset of %0d cycles (gap %0d): PSLVERR %b data %h",
                           next_start, length, gap, error, value));
        end
      join
      if (kind == 2)
        settle_base(old_base, old_base, 1'b1);
      reg_check(A_BASE);
    end

    // Core reset in each core cycle of an access
    for (int offset = 0; offset < access_cycles + 6; offset++) begin
      is_write = offset % 2 == 1;
      new_base = {19'(pick(1 << 19)), 13'h0};
      source_defaults();
      source_start(100000, 100, 0);
      egress_mode = EGRESS_ON;
      fork
        apb_access(is_write, is_write ? A_BASE : A_ID, new_base, value, error, aborted);
        begin
          @(posedge pclk);
          clocks(offset);
          #(clk_period * 0.4);
          rst_n = 1'b0;
          clocks(4);
          #(clk_period * 0.4);
          rst_n = 1'b1;
        end
      join
      if (aborted)
        fail("access across a core reset abandoned");
      if (!is_write && error && value != 32'h0)
        fail($sformatf("ID read ended with PSLVERR and data %h", value));
      if (!is_write && !error && value != model.id_value())
        fail($sformatf("ID read across a core reset returned %h", value));
      if (is_write)
        settle_base(32'h0, new_base, !error);
      reg_check(A_STATUS);
      if (offset % 4 == 0) begin
        command(C_CLEAR, 2000);
        clocks(20);
      end
      source_stop();
      if (!guard_invalid)
        settle(4000);
    end
    if (guard_invalid)
      command(C_CLEAR, 2000);
    settle(4000);
    check_counters();
  endtask

  // =========================================================================
  // Test: minmode
  // =========================================================================
  // Cases found by the protocol models, and the order of repeated winners.
  // An update sent while its egress lane holds at most one older winner
  // meets an empty path, so it is applied on its own and must leave.
  task automatic minmode_models();
    int           index;
    int           slot;
    bit           backed_up;
    logic [31:0]  v;
    logic [31:0]  w;
    logic [31:0]  candidate;
    logic [31:0]  vertices [$];
    logic [31:0]  last [8];
    parent_list_t expected [8];

    // Lanes 0 and 1 with (v, 7) and (v, 2) in one cycle, behind 0 to 7
    // updates to other rows of the bank: the word ends at 2
    model_case("lanes 0 and 1 with (v, 7) and (v, 2)");
    for (int ahead = 0; ahead < IN_LANES; ahead++) begin
      index = fresh_vertex(pick(16));
      v     = vertex_of(index);
      watch(v);
      for (int k = 0; k < ahead; k++)
        lane_put(k, vertex_of(fresh_vertex(index % 16)), 32'h200 + 32'(k));
      if (ahead != 0)
        batch_push();
      lane_put(0, v, 32'd7);
      lane_put(1, v, 32'd2);
      batch_push();
      wait_offers(100);
      wait_owed(200);
      expect_descent("lanes 0 and 1 with 7 and 2", v, 32'd2);
    end

    // (7, 10) applied, then (7, 5), with out_ready[3] low: 10 then 5 on lane 3
    model_case("(7, 10) then (7, 5) behind a stalled lane 3");
    v = vertex_of(7);
    fresh_used[7] = 1'b1;
    if (model.word[7] != ONES)
      fail("bench: vertex 7 already visited");
    watch(v);
    hold_lane(3);
    send_one(pick(IN_LANES), v, 32'd10);
    clocks(30);
    send_one(pick(IN_LANES), v, 32'd5);
    clocks(30);
    egress_mode = EGRESS_ON;
    wait_owed(200);
    expect_winners("(7, 10) then (7, 5) behind a stalled lane", v, {32'd10, 32'd5});

    // (v, 1) then (v, 0) applied apart on every lane, all lanes stalled a while
    model_case("(v, 1) then (v, 0) behind stalled lanes");
    vertices.delete();
    egress_mode = EGRESS_STALL;
    for (int k = 0; k < OUT_LANES; k++) begin
      vertices.push_back(vertex_of(fresh_vertex(k + OUT_LANES * pick(4))));
      watch(vertices[k]);
    end
    for (int step = 0; step < 2; step++) begin
      for (int k = 0; k < OUT_LANES; k++)
        lane_put(2 * k + pick(2), vertices[k], 32'(1 - step));
      batch_push();
      clocks(30);
    end
    clocks(30);
    egress_mode = EGRESS_ON;
    wait_owed(200);
    foreach (vertices[k])
      expect_winners("(v, 1) then (v, 0) behind stalled lanes", vertices[k], {32'd1, 32'd0});

    // (v, 5) down to (v, 0) back to back, and in one cycle on six lanes
    model_case("(v, 5) down to (v, 0)");
    v = vertex_of(fresh_vertex(pick(16)));
    w = vertex_of(fresh_vertex(pick(16)));
    watch(v);
    watch(w);
    for (int k = 0; k < 6; k++)
      send_one(pick(IN_LANES), v, 32'(5 - k));
    for (int k = 0; k < 6; k++)
      lane_put(k, w, 32'(5 - k));
    batch_push();
    wait_offers(100);
    wait_owed(200);
    expect_descent("(v, 5) down to (v, 0) back to back", v, 32'd0);
    expect_descent("(v, 5) down to (v, 0) in one cycle", w, 32'd0);

    // Repeated winners under random out_ready. Each round sends one update
    // to one vertex of every lane, after that lane's backlog is down to one.
    model_case("repeated winners under random out_ready");
    vertices.delete();
    for (int k = 0; k < 8; k++) begin
      vertices.push_back(vertex_of(fresh_vertex(k % OUT_LANES + OUT_LANES * pick(4))));
      watch(vertices[k]);
      last[k] = ONES;
      expected[k].delete();
    end
    egress_mode = EGRESS_RANDOM;
    for (int k = 0; k < OUT_LANES; k++)
      ready_pct[k] = 20 + 20 * k;
    for (int round = 0; round < 16; round++) begin
      for (int wait_cycles = 0; wait_cycles <= 400; wait_cycles++) begin
        backed_up = 1'b0;
        for (int k = 0; k < OUT_LANES; k++)
          if (lane_owed(vertices, k) > 1)
            backed_up = 1'b1;
        if (!backed_up)
          break;
        if (wait_cycles == 400)
          fail({"winners missing: ", model.owed_summary()});
        @(posedge clk);
      end
      for (int k = 0; k < OUT_LANES; k++) begin
        slot = k + OUT_LANES * (round % 2);
        if (last[slot] == ONES)
          candidate = 32'(2000 + pick(1000));
        else
          case (pick(4))
            0:       candidate = last[slot];
            1:       candidate = last[slot] + 32'(1 + pick(100));
            default: candidate = last[slot] - 32'(1 + pick(100));
          endcase
        if (candidate < last[slot]) begin
          expected[slot].push_back(candidate);
          last[slot] = candidate;
        end
        lane_put(2 * k + pick(2), vertices[slot], candidate);
      end
      batch_push();
      clocks(16);
    end
    wait_offers(200);
    egress_mode = EGRESS_ON;
    wait_owed(400);
    foreach (vertices[k])
      expect_winners("repeated winners under random out_ready", vertices[k], expected[k]);

    // The same with winners queued in the banks, where merges may hide some
    // candidates: three vertices of one bank a lane, one update each every
    // four cycles
    model_case("repeated winners queued under random out_ready");
    vertices.delete();
    for (int k = 0; k < 12; k++) begin
      if (k % 3 == 0)
        index = fresh_vertex(k / 3 + OUT_LANES * pick(4));
      else
        index = fresh_vertex(vertices[k - 1][3:0]);
      vertices.push_back(vertex_of(index));
      watch(vertices[k]);
    end
    for (int k = 0; k < OUT_LANES; k++)
      ready_pct[k] = 15 + 10 * k;
    egress_mode = EGRESS_RANDOM;
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 12; k++) begin
        candidate = 32'(4000 - 300 * round + pick(400));
        lane_put(k % IN_LANES, vertices[k], candidate);
        if (k == IN_LANES - 1 || k == 11)
          batch_push();
      end
      clocks(4);
    end
    wait_offers(400);
    egress_mode = EGRESS_ON;
    wait_owed(400);
    foreach (vertices[k])
      expect_descent("repeated winners queued under random out_ready", vertices[k], model.word[vertices[k][12:0]]);
    model_case("");
    settle(1000);
    check_counters();
  endtask

  task automatic test_minmode();
    int          index;
    logic [31:0] v;

    start_up();
    egress_mode = EGRESS_ON;
    source_defaults();

    // Base revision: CONFIG is unmapped
    if (revision == 0) begin
      reg_check(A_CONFIG);
      reg_check(A_CONFIG | 12'h1);
      reg_write(A_CONFIG, 32'h1, 1'b0);
      reg_check(A_CONFIG);
      reg_check(A_STATUS);
      $display("NOTE test=minmode revision 0 has no atomic-min mode, min-mode cases skipped");
      return;
    end

    reg_check(A_CONFIG);
    set_mode(1'b1);
    set_base(32'h0100_0000);
    minmode_models();

    // Three lanes in one cycle with decreasing candidates, then two, behind
    // 0 to 7 other updates to the same bank so that the later requests meet
    // the first one's read at different points
    for (int ahead = 0; ahead < 8; ahead++) begin
      index = pick(WORDS);
      v     = vertex_of(index);
      for (int lane = 0; lane < ahead; lane++)
        lane_put(lane, vertex_of((index + 32 * (lane + 1)) % WORDS), 32'h100 + lane);
      if (ahead != 0)
        batch_push();
      lane_put(0, v, 32'd7);
      lane_put(3, v, 32'd2);
      lane_put(5, v, 32'd1);
      batch_push();
      lane_put(1, vertex_of(index ^ 32'h1000), 32'd7);
      lane_put(4, vertex_of(index ^ 32'h1000), 32'd2);
      batch_push();
      wait_offers(100);
      wait_owed(200);
      lane_put(2, v, 32'd1);
      batch_push();
      lane_put(6, v, 32'd2);
      batch_push();
      wait_offers(100);
      clocks(20);
      if (model.word[index] != 32'd1)
        fail("bench: three-lane case did not leave 1 in the model");
    end

    // All-ones candidate ahead of a valid one
    v = vertex_of(pick(WORDS));
    lane_put(2, v, ONES);
    lane_put(3, v, 32'h0000_0123);
    batch_push();

    // Ties go to the earlier update, increasing and equal candidates lose
    v = vertex_of(pick(WORDS));
    lane_put(0, v, 32'd5);
    lane_put(1, v, 32'd5);
    lane_put(2, v, 32'd9);
    lane_put(4, v, 32'd5);
    lane_put(7, v, 32'd3);
    batch_push();
    for (int k = 0; k < 8; k++) begin
      lane_put(k, v, 32'd20 - 32'(k));
      batch_push();
    end
    wait_offers(200);
    settle(1000);
    check_counters();

    // Random traffic with small candidates, on few and on many vertices
    source_parent_range = 256;
    pool_rows(4, 4);
    egress_mode = EGRESS_RANDOM;
    for (int lane = 0; lane < OUT_LANES; lane++)
      ready_pct[lane] = 40 + 20 * lane;
    source_start(3000, 90, 5);
    wait_offers(20000);
    source_pool.delete();
    source_parent_range = 32'h0010_0000;
    egress_mode = EGRESS_ON;
    source_start(3000, 100, 0);
    wait_offers(20000);
    settle(4000);
    check_counters();

    // Mode changes at the quiescent point during traffic. The bench cannot
    // see the cycle at which the core takes a CONFIG write, so while one is
    // on its way the source offers only fresh requests.
    source_parent_range = 4096;
    pool_rows(8, 4);
    source_start(100000, 80, 5);
    clocks(200);
    for (int change = 0; change < 4; change++) begin
      source_fresh = 1'b1;
      clocks(2);
      reg_write(A_CONFIG, {31'h0, 1'(change % 2)} ^ 32'h1, 1'b0);
      wait_idle(4000);
      source_fresh = 1'b0;
      reg_check(A_CONFIG);
      clocks(100 + pick(200));
    end
    source_stop();
    settle(4000);
    check_counters();

    // Mode change with base-mode winners waiting behind a stalled egress
    set_mode(1'b0);
    command(C_CLEAR, 2000);
    queue_stuck_winners(8);
    reg_write(A_CONFIG, 32'h1, 1'b0);
    expect_busy    = 1'b1;
    expect_blocked = 1'b1;
    reg_check(A_CONFIG);
    reg_check(A_STATUS);
    reg_write(A_CONFIG, 32'h0, 1'b1);
    expect_busy    = 1'b0;
    expect_blocked = 1'b0;
    egress_mode    = EGRESS_ON;
    wait_idle(2000);
    reg_check(A_CONFIG);
    source_parent_range = 64;
    pool_rows(2, 4);
    source_start(1500, 90, 0);
    wait_offers(10000);
    settle(4000);
    check_counters();
    drain_check();
    check_counters();
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================
  initial begin
    longint limit_ns;

    rst_n       = 1'b0;
    presetn     = 1'b0;
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    paddr       = '0;
    pwdata      = '0;
    req_valid   = '0;
    req_vertex  = '0;
    req_parent  = '0;
    out_ready   = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    drive_valid  = '0;
    drive_vertex = '0;
    drive_parent = '0;
    drive_ready  = '0;
    building     = '0;
    batch_active = 1'b0;
    source_on    = 1'b0;
    source_left  = 0;
    source_valid_pct    = 0;
    source_withdraw_pct = 0;
    source_miss_pct     = 0;
    source_ones_pct     = 0;
    source_parent_range = 0;
    source_fresh = 1'b0;
    lane_fresh   = '0;
    foreach (fresh_used[i])
      fresh_used[i] = 1'b0;
    accepted     = 0;
    dropped      = 0;
    first_accept_cycle = 0;
    last_accept_cycle  = 0;
    guard_invalid  = 1'b0;
    expect_blocked = 1'b0;
    expect_busy    = 1'b0;
    clear_owed     = 1'b0;
    early_ready_cycle = -1;
    probe_vertex   = '0;
    probe_armed    = 1'b0;
    probe_in_cycle  = 0;
    probe_out_cycle = 0;
    egress_mode  = EGRESS_ON;
    holding      = '0;
    winners_seen = 0;
    drain_seen   = 0;
    drain_first_cycle = 0;
    drain_last_cycle  = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_window     = 1'b0;
    apb_fall_edges  = 0;
    apb_rise_edges  = 0;
    apb_window      = 1'b0;
    core_resets     = 0;
    commit_cycle    = -1;
    operations_issued = 0;
    operations_done   = 0;
    read_result       = '0;
    cycle        = 0;
    errors       = 0;
    finished     = 1'b0;
    checks_on    = 1'b0;
    clocks_on    = 1'b0;
    revision     = 0;
    for (int lane = 0; lane < OUT_LANES; lane++) begin
      ready_pct[lane] = 100;
      held[lane]      = '0;
    end
    model.init(0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    clk_high_ps = $rtoi(clk_period * 1000.0 + 0.5) / 2;
    clk_low_ps  = $rtoi(clk_period * 1000.0 + 0.5) - clk_high_ps;
    clk_period  = (clk_high_ps + clk_low_ps) / 1000.0;

    source_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    egress_state = 64'hC2B2_AE3D_27D4_EB4F ^ (64'(seed) * 64'h1656_67B1_9E37_79F9);
    test_state   = 64'h27BB_2EE6_87B0_B0FD ^ (64'(seed) * 64'h94D0_49BB_1331_11EB);
    void'(step(source_state));
    void'(step(egress_state));
    void'(step(test_state));

    // The APB clock drifts against clk, except in the measuring runs
    if (test_name == "workload" || test_name == "latency") begin
      pclk_period_ps = 10000;
      pclk_phase_ps  = 3300;
    end else begin
      pclk_period_ps = 10000 + pick(81) - 40;
      pclk_phase_ps  = 1000 + pick(8000);
    end

    // Watchdog
    case (test_name)
      "workload":     limit_ns = 120_000;
      "latency":      limit_ns = 20_000;
      "collisions":   limit_ns = 100_000;
      "backpressure": limit_ns = 120_000;
      "commands":     limit_ns = 200_000;
      "drops":        limit_ns = 80_000;
      "resets":       limit_ns = 300_000;
      "minmode":      limit_ns = 120_000;
      default:        limit_ns = 1_000;
    endcase
    if (clk_period > 1.111)
      limit_ns = longint'(limit_ns * clk_period / 1.111);
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "collisions":   test_collisions();
      "backpressure": test_backpressure();
      "commands":     test_commands();
      "drops":        test_drops();
      "resets":       test_resets();
      "minmode":      test_minmode();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.owed_total != 0)
      fail({"at the end ", model.owed_summary()});
    $display("NOTE accepted=%0d dropped=%0d winners=%0d drain_words=%0d core_resets=%0d",
             accepted, dropped, winners_seen, drain_seen, core_resets);
    finish_run();
  end

endmodule
