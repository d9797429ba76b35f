// ---------------------------------------------------------------------------
// pau_ref.sv  Transaction-level reference model of the slice
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pau_ref;

  // -------------------------------------------------------------------------
  // Sizes and register map
  // -------------------------------------------------------------------------
  localparam int          WORDS        = 8192;
  localparam int          OUT_LANES    = 4;
  localparam logic [31:0] ONES         = 32'hFFFF_FFFF;
  localparam logic [31:0] BASE_MASK    = 32'hFFFF_E000;
  localparam logic [15:0] BLOCK_ID     = 16'h5041;

  localparam int          REG_CTRL     = 0;
  localparam int          REG_STATUS   = 1;
  localparam int          REG_CONFIG   = 2;
  localparam int          REG_BASE     = 3;
  localparam int          REG_UPDATES  = 4;
  localparam int          REG_WINNERS  = 5;
  localparam int          REG_MERGES   = 6;
  localparam int          REG_ID       = 7;

  localparam int          CMD_NONE     = 0;
  localparam int          CMD_CLEAR    = 1;
  localparam int          CMD_DRAIN    = 2;
  localparam int          CMD_BASE     = 3;
  localparam int          CMD_CONFIG   = 4;

  localparam int          DROPPED      = 0;
  localparam int          LOSES        = 1;
  localparam int          WINS         = 2;

  // A drop transferred this close before a STATUS read may or may not be seen
  localparam longint      DROP_SETTLE  = 8;

  // -------------------------------------------------------------------------
  // Register state
  // -------------------------------------------------------------------------
  int          revision;
  logic [31:0] base_in_use;
  logic [31:0] base_written;
  logic        mode_in_use;
  logic        mode_written;
  int          command;
  logic        array_valid;
  logic        window_miss;
  logic        parent_ones;
  logic [31:0] update_count;
  logic [31:0] winner_count;
  bit          counts_known;
  int          merge_credit;
  bit          quiet;
  longint      last_drop_cycle;
  longint      last_transfer_cycle;
  longint      command_cycle;

  // -------------------------------------------------------------------------
  // Parent array and owed winners
  // -------------------------------------------------------------------------
  // owed[i] holds, in acceptance order, the candidates of vertex i that won
  // when applied in acceptance order and have not left yet. Only the last
  // one must leave: an earlier one may be overtaken by a smaller candidate.
  logic [31:0] word        [WORDS];
  logic [31:0] owed        [WORDS][$];
  logic [31:0] owed_vertex [WORDS];
  longint      owed_cycle  [WORDS];
  int          owed_total;

  bit          drain_armed;
  bit          drain_running;
  int          drain_next  [OUT_LANES];

  // -------------------------------------------------------------------------
  // Reset and configuration
  // -------------------------------------------------------------------------
  function automatic void reset_core();
    base_in_use     = '0;
    base_written    = '0;
    mode_in_use     = 1'b0;
    mode_written    = 1'b0;
    command         = CMD_NONE;
    array_valid     = 1'b0;
    window_miss     = 1'b0;
    parent_ones     = 1'b0;
    update_count    = '0;
    winner_count    = '0;
    counts_known    = 1'b1;
    merge_credit    = 0;
    quiet           = 1'b1;
    last_drop_cycle = -1000;
    last_transfer_cycle = -1000;
    command_cycle   = 0;
    for (int i = 0; i < WORDS; i++) begin
      owed[i].delete();
      owed_vertex[i] = '0;
      owed_cycle[i]  = 0;
    end
    owed_total      = 0;
    drain_armed     = 1'b0;
    drain_running   = 1'b0;
    for (int j = 0; j < OUT_LANES; j++)
      drain_next[j] = j;
  endfunction

  function automatic void init(input int rev);
    revision = rev;
    for (int i = 0; i < WORDS; i++)
      word[i] = ONES;
    reset_core();
  endfunction

  function automatic logic [31:0] id_value();
    return {BLOCK_ID, 12'h000, revision[3:0]};
  endfunction

  // -------------------------------------------------------------------------
  // Ingress
  // -------------------------------------------------------------------------
  // Called for every transfer in acceptance order. A transfer can only
  // happen once BUSY has fallen, so a waiting base or mode is in use by now.
  function automatic int accept(input logic [31:0] vertex, input logic [31:0] parent, input longint cycle);
    logic [12:0] index;
    bit          miss;
    bit          all_ones;
    bit          wins;

    if (command == CMD_BASE || command == CMD_CONFIG)
      commit();
    quiet               = 1'b0;
    last_transfer_cycle = cycle;

    miss     = vertex[31:13] != base_in_use[31:13];
    all_ones = parent == ONES;
    if (miss)
      window_miss = 1'b1;
    if (all_ones)
      parent_ones = 1'b1;
    if (miss || all_ones) begin
      last_drop_cycle = cycle;
      return DROPPED;
    end

    update_count++;
    index = vertex[12:0];
    wins  = mode_in_use ? (parent < word[index]) : (word[index] == ONES);
    if (!wins)
      return LOSES;

    word[index] = parent;
    if (owed[index].size() == 0)
      owed_total++;
    owed[index].push_back(parent);
    owed_vertex[index] = vertex;
    owed_cycle[index]  = cycle;
    return WINS;
  endfunction

  // -------------------------------------------------------------------------
  // Egress winners
  // -------------------------------------------------------------------------
  function automatic bit winner_possible(input int lane, input logic [31:0] vertex, input logic [31:0] parent);
    logic [12:0] index;

    index = vertex[12:0];
    if (lane != int'(vertex[1:0]) || owed[index].size() == 0 || owed_vertex[index] != vertex)
      return 1'b0;
    foreach (owed[index][k])
      if (owed[index][k] == parent)
        return 1'b1;
    return 1'b0;
  endfunction

  // Returns an empty string when the winner was owed, else the complaint
  function automatic string take_winner(input int lane, input logic [31:0] vertex, input logic [31:0] parent);
    logic [12:0] index;
    int          found;

    index = vertex[12:0];
    if (lane != int'(vertex[1:0]))
      return $sformatf("winner (%h, %h) on lane %0d, its bank belongs to lane %0d", vertex, parent, lane, vertex[1:0]);
    if (owed[index].size() == 0)
      return $sformatf("winner (%h, %h) on lane %0d was not owed (duplicate or never won)", vertex, parent, lane);
    if (owed_vertex[index] != vertex)
      return $sformatf("winner (%h, %h) on lane %0d, expected vertex %h", vertex, parent, lane, owed_vertex[index]);

    found = -1;
    foreach (owed[index][k])
      if (found < 0 && owed[index][k] == parent)
        found = k;
    if (found < 0)
      return $sformatf("winner (%h, %h) on lane %0d, owed candidates of this vertex end with %h",
                       vertex, parent, lane, owed[index][$]);

    // Earlier candidates of this vertex can no longer leave after this one
    for (int k = 0; k <= found; k++)
      void'(owed[index].pop_front());
    if (owed[index].size() == 0)
      owed_total--;
    winner_count++;
    return "";
  endfunction

  // Lists the first few winners still owed
  function automatic string owed_summary();
    string text;
    int    shown;

    text  = $sformatf("%0d vertices owe a winner:", owed_total);
    shown = 0;
    for (int i = 0; i < WORDS && shown < 4; i++)
      if (owed[i].size() != 0) begin
        text = {text, $sformatf(" (%h, %h)", owed_vertex[i], owed[i][$])};
        shown++;
      end
    return text;
  endfunction

  // -------------------------------------------------------------------------
  // Drain
  // -------------------------------------------------------------------------
  function automatic bit drain_done();
    for (int j = 0; j < OUT_LANES; j++)
      if (drain_next[j] < WORDS)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int drain_sent(input int lane);
    return (drain_next[lane] - lane) / OUT_LANES;
  endfunction

  function automatic string take_drain(input int lane, input logic [31:0] vertex, input logic [31:0] parent);
    int          index;
    logic [31:0] expected;

    if (!drain_armed)
      return $sformatf("drain word (%h, %h) on lane %0d with no DRAIN running", vertex, parent, lane);
    if (!drain_running) begin
      drain_running = 1'b1;
      if (owed_total != 0)
        return {"drain began before every winner had left: ", owed_summary()};
    end
    index = drain_next[lane];
    if (index >= WORDS)
      return $sformatf("drain word (%h, %h) on lane %0d after the lane's last word", vertex, parent, lane);
    drain_next[lane] += OUT_LANES;

    expected = {base_in_use[31:13], 13'(index)};
    if (vertex != expected)
      return $sformatf("drain word on lane %0d has vertex %h, expected %h", lane, vertex, expected);
    if (parent != word[index])
      return $sformatf("drain word of vertex %h is %h, expected %h", vertex, parent, word[index]);
    return "";
  endfunction

  // -------------------------------------------------------------------------
  // Register writes
  // -------------------------------------------------------------------------
  // busy is the bench's knowledge of STATUS.BUSY when the write reaches the core
  function automatic bit write_error(input logic [11:0] address, input logic [31:0] data, input bit busy);
    case (int'(address[11:2]))
      REG_CTRL: begin
        if (data[0] && data[1])
          return 1'b1;
        if ((data[0] || data[1]) && busy)
          return 1'b1;
        if (data[1] && !array_valid)
          return 1'b1;
        return 1'b0;
      end
      REG_STATUS: return 1'b0;
      REG_CONFIG: return revision == 0 || busy;
      REG_BASE:   return busy;
      default:    return 1'b1;
    endcase
  endfunction

  // Applies a write that ended without PSLVERR. The effect of a command on
  // the array is taken at once, because no transfer can follow it before
  // the quiescent point. settled tells that no port has moved for long, so
  // the counters have caught up even though a command is still waiting.
  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data, input bit settled);
    case (int'(address[11:2]))
      REG_CTRL: begin
        if (data[2]) begin
          update_count = '0;
          winner_count = '0;
          counts_known = quiet || settled;
          merge_credit = 0;
          for (int i = 0; i < WORDS; i++)
            merge_credit += owed[i].size();
        end
        if (data[0]) begin
          command = CMD_CLEAR;
          for (int i = 0; i < WORDS; i++)
            word[i] = ONES;
          array_valid = 1'b1;
        end
        if (data[1]) begin
          command = CMD_DRAIN;
          if (!drain_armed)
            arm_drain();
        end
      end
      REG_STATUS: begin
        if (data[8])
          window_miss = 1'b0;
        if (data[9])
          parent_ones = 1'b0;
      end
      REG_CONFIG: begin
        mode_written = data[0];
        command      = CMD_CONFIG;
      end
      REG_BASE: begin
        base_written = data & BASE_MASK;
        command      = CMD_BASE;
      end
      default: ;
    endcase
  endfunction

  // Drain words can leave before the write's response, so the bench arms
  // the drain when it issues a DRAIN that it expects to be taken
  function automatic void arm_drain();
    drain_armed   = 1'b1;
    drain_running = 1'b0;
    for (int j = 0; j < OUT_LANES; j++)
      drain_next[j] = j;
  endfunction

  function automatic void commit();
    base_in_use = base_written;
    mode_in_use = mode_written;
    command     = CMD_NONE;
    drain_armed = 1'b0;
  endfunction

  // The bench has read STATUS.BUSY low, or seen a transfer after a command.
  // Returns a complaint if the command could not have finished yet. A base
  // or mode write can end and let traffic in again before its response
  // reaches the bench, so only winners accepted before the write was issued
  // are owed then.
  function automatic string observe_idle();
    string complaint;
    int    late;

    complaint = "";
    if (command == CMD_NONE)
      return complaint;
    if (command == CMD_DRAIN && !drain_done()) begin
      complaint = $sformatf("BUSY fell with drain words still owed (lane 0 at word %0d)", drain_next[0]);
    end else if (command == CMD_CLEAR || command == CMD_DRAIN) begin
      if (owed_total != 0)
        complaint = {"BUSY fell before every winner had left: ", owed_summary()};
    end else begin
      late = -1;
      for (int i = 0; i < WORDS && late < 0; i++)
        if (owed[i].size() != 0 && owed_cycle[i] < command_cycle)
          late = i;
      if (late >= 0)
        complaint = $sformatf("BUSY fell before the winner (%h, %h) had left", owed_vertex[late], owed[late][$]);
    end
    commit();
    quiet = last_transfer_cycle < command_cycle;
    return complaint;
  endfunction

  // -------------------------------------------------------------------------
  // Register reads
  // -------------------------------------------------------------------------
  // STATUS bits BUSY, CLEARING and DRAINING are judged by the bench. A mask
  // bit of 0 leaves that bit unjudged. When data and alternate differ,
  // either value is correct.
  function automatic void read_expect(input  logic [11:0] address,
                                      input  longint      start_cycle,
                                      output logic [31:0] data,
                                      output logic [31:0] alternate,
                                      output logic [31:0] mask,
                                      output bit          error);
    data  = '0;
    mask  = ONES;
    error = 1'b0;
    case (int'(address[11:2]))
      REG_CTRL: ;
      REG_STATUS: begin
        data[1] = array_valid;
        data[8] = window_miss;
        data[9] = parent_ones;
        mask[0] = 1'b0;
        mask[2] = 1'b0;
        mask[3] = 1'b0;
        if (command == CMD_CLEAR)
          mask[1] = 1'b0;
        if (last_drop_cycle + DROP_SETTLE > start_cycle) begin
          mask[8] = 1'b0;
          mask[9] = 1'b0;
        end
      end
      REG_CONFIG: begin
        if (revision == 0)
          error = 1'b1;
        else
          data[0] = mode_in_use;
      end
      REG_BASE: data = base_in_use;
      REG_UPDATES: begin
        data = update_count;
        if (!(quiet && counts_known))
          mask = '0;
      end
      REG_WINNERS: begin
        data = winner_count;
        if (!(quiet && counts_known))
          mask = '0;
      end
      REG_MERGES: mask = '0;
      REG_ID: data = id_value();
      default: error = 1'b1;
    endcase
    alternate = data;
    if (!error && int'(address[11:2]) == REG_CONFIG && command == CMD_CONFIG)
      alternate[0] = mode_written;
    if (int'(address[11:2]) == REG_BASE && command == CMD_BASE)
      alternate = base_written;
  endfunction

  // MERGE_COUNT is bounded: every merged update is one that was not applied
  // on its own, and every applied update gives at most one winner. Winners
  // still owed at a COUNT_CLEAR are counted after it with no update.
  function automatic bit merge_count_possible(input logic [31:0] merges);
    if (!(quiet && counts_known))
      return 1'b1;
    return 64'(merges) + 64'(winner_count) <= 64'(update_count) + 64'(merge_credit);
  endfunction

endmodule
