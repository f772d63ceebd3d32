// Lost-cycle accounting of the engines

package rdoq_lost_cycles_pkg;

  localparam int ENGINES = 4;
  localparam int LANES = 4;
  localparam int STORE_BLOCK = 256;

  // One engine's state in one cycle
  typedef struct {
    bit [LANES-1:0] issuing;
    bit [LANES-1:0] holding;
    bit [LANES-1:0] lane_ready;
    int             lane_next;
    bit             open;
    bit             update_phase;
    bit             start_phase;
    bit             cg_waiting;
    bit             empty_beat;
    bit             decision_full;
    bit             cost_full;
    bit             level_full;
    bit             level_port_held;
    bit             fetching;
    bit             queue_waiting;
    bit             store_read;
    bit             store_write;
    bit             store_both;
  } engine_tap_t;

  // The write path and bank arbiter in one cycle
  typedef struct {
    bit                   config_loaded;
    bit                   blocked;
    bit                   ring_block;
    bit                   queue_block;
    int                   row;
    bit [ENGINES-1:0]     writing;
    bit [2*ENGINES-1:0]   bank_wait;
  } top_tap_t;

  // Filled at every falling clk edge by the probes, when they are bound
  engine_tap_t engine_tap[ENGINES];
  top_tap_t    top_tap;
  bit          engine_bound[ENGINES];
  bit          top_bound;

  // Causes in order of precedence
  typedef enum int {
    RESULT_WAIT,
    CTU_END,
    ROW_START,
    DECISION_FULL,
    LEVEL_PORT,
    COST_FULL,
    LEVEL_FULL,
    LANE_TURN,
    BANK_CONFLICT,
    FETCH,
    TU_UNWRITTEN,
    INPUT_HELD,
    INPUT,
    CAUSES,
    NO_CAUSE
  } cause_t;

  function automatic string cause_name(cause_t cause);
    case (cause)
      RESULT_WAIT:   return "result_wait";
      CTU_END:       return "ctu_end";
      ROW_START:     return "row_start";
      DECISION_FULL: return "decision_full";
      LEVEL_PORT:    return "level_port";
      COST_FULL:     return "cost_store_full";
      LEVEL_FULL:    return "level_store_full";
      LANE_TURN:     return "lane_turn";
      BANK_CONFLICT: return "bank_conflict";
      FETCH:         return "fetch";
      TU_UNWRITTEN:  return "tu_unwritten";
      INPUT_HELD:    return "input_held";
      INPUT:         return "input";
      default:       return "none";
    endcase
  endfunction

  class rdoq_lost_cycles;
    longint cycles = 0;
    longint busy[ENGINES];
    longint lost[ENGINES][CAUSES];

    longint stalls = 0;
    longint ring_stalls[ENGINES];
    longint queue_stalls[ENGINES];
    longint config_stalls = 0;

    longint store_reads[ENGINES];
    longint store_writes[ENGINES];
    longint store_both[ENGINES];
    longint block_accesses[ENGINES];
    longint block_peak[ENGINES];
    int     block_cycles = 0;

    engine_tap_t previous[ENGINES];
    top_tap_t    previous_top;
    bit          previous_stalled = 0;

    function new();
      foreach (busy[e]) begin
        busy[e] = 0;
        ring_stalls[e] = 0;
        queue_stalls[e] = 0;
        store_reads[e] = 0;
        store_writes[e] = 0;
        store_both[e] = 0;
        block_accesses[e] = 0;
        block_peak[e] = 0;
        foreach (lost[e][c]) lost[e][c] = 0;
      end
    endfunction

    // Return what is missing for the accounting, empty when every probe is bound
    function string missing();
      string text = "";
      if (!top_bound) text = " write path";
      foreach (engine_bound[e]) if (!engine_bound[e]) text = {text, $sformatf(" engine %0d", e)};
      return text;
    endfunction

    // Find why a lane that was empty took no CG in the cycle before. The
    // dispatcher offers the head CG to one lane at a time, in strict order.
    function cause_t empty_lane(int e, int lane);
      engine_tap_t tap = previous[e];

      if (tap.update_phase || tap.empty_beat) return CTU_END;
      if (tap.start_phase) return ROW_START;

      if (tap.cg_waiting && tap.open) begin
        if (tap.decision_full) return DECISION_FULL;
        if ((tap.cost_full || tap.level_full) && tap.level_port_held) return LEVEL_PORT;
        if (tap.cost_full) return COST_FULL;
        if (tap.level_full) return LEVEL_FULL;
        if (tap.lane_next != lane) return LANE_TURN;
        if (!tap.lane_ready[lane]) return RESULT_WAIT;
        return NO_CAUSE;
      end

      if (tap.cg_waiting) return NO_CAUSE;
      if (previous_top.bank_wait[2*e +: 2] != 2'b00) return BANK_CONFLICT;
      if (tap.fetching || tap.queue_waiting) return FETCH;
      if (previous_top.writing[e]) return TU_UNWRITTEN;
      if (previous_stalled) return INPUT_HELD;
      return INPUT;
    endfunction

    // Find why coef_ready is low. The skid's ready follows its output one cycle late.
    function void count_stall();
      stalls++;
      if (!top_tap.config_loaded) config_stalls++;
      else if (previous_top.blocked && previous_top.ring_block) ring_stalls[previous_top.row]++;
      else if (previous_top.blocked && previous_top.queue_block) queue_stalls[previous_top.row]++;
    endfunction

    // Account one clk cycle
    function void step(bit measuring, bit stalled);
      cause_t cause;

      if (measuring) begin
        cycles++;
        for (int e = 0; e < ENGINES; e++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (engine_tap[e].issuing[lane]) begin
              busy[e]++;
            end else begin
              cause = engine_tap[e].holding[lane] ? RESULT_WAIT : empty_lane(e, lane);
              if (cause != NO_CAUSE) lost[e][cause]++;
            end
          end

          if (engine_tap[e].store_read) store_reads[e]++;
          if (engine_tap[e].store_write) store_writes[e]++;
          if (engine_tap[e].store_both) store_both[e]++;
          if (engine_tap[e].store_read || engine_tap[e].store_write) block_accesses[e]++;
        end

        if (stalled) count_stall();

        // Keep the busiest block of the level store port
        block_cycles++;
        if (block_cycles == STORE_BLOCK) begin
          foreach (block_accesses[e]) begin
            if (block_accesses[e] > block_peak[e]) block_peak[e] = block_accesses[e];
            block_accesses[e] = 0;
          end
          block_cycles = 0;
        end
      end

      previous = engine_tap;
      previous_top = top_tap;
      previous_stalled = stalled;
    endfunction

    function longint lost_sum(int e);
      longint sum = 0;
      for (int c = 0; c < CAUSES; c++) sum += lost[e][c];
      return sum;
    endfunction

    function longint cause_total(cause_t cause);
      longint sum = 0;
      for (int e = 0; e < ENGINES; e++) sum += lost[e][cause];
      return sum;
    endfunction

    function real per_cycle(longint count);
      return cycles > 0 ? real'(count) / real'(cycles) : 0.0;
    endfunction

    // Print the table and the figures
    // Format one line of the table
    function string row(string name, longint counts[ENGINES]);
      string text = $sformatf("  %-17s", name);
      foreach (counts[e]) text = {text, $sformatf(" %8s", $sformatf("%0d", counts[e]))};
      return {text, $sformatf(" %8s %7.2f", $sformatf("%0d", sum_of(counts)), per_cycle(sum_of(counts)))};
    endfunction

    function void report();
      longint counts[ENGINES];
      longint busy_total = 0;
      longint accesses;
      longint total_accesses = 0;
      longint ring_total = 0;
      longint queue_total = 0;

      foreach (busy[e]) busy_total += busy[e];
      $display("lost cycles: %0d cycles measured, %0d lanes of 16 cycles a CG in each of %0d engines", cycles, LANES, ENGINES);
      $display("lost cycles: lane-cycles by engine, and the coefficients a cycle that each line costs the array");
      $display("  %-17s %8s %8s %8s %8s %8s %7s", "", "engine 0", "engine 1", "engine 2", "engine 3", "total", "coefs");
      $display("%s", row("capacity", '{default: LANES * cycles}));
      $display("%s", row("busy", busy));
      for (int c = 0; c < CAUSES; c++) begin
        foreach (counts[e]) counts[e] = lost[e][c];
        $display("%s", row(cause_name(cause_t'(c)), counts));
      end

      $display("FIGURE lane_capacity %0d", ENGINES * LANES * cycles);
      $display("FIGURE lane_busy_total %0d", busy_total);
      $display("FIGURE busy_coefs_per_cycle %0.2f", per_cycle(busy_total));
      for (int e = 0; e < ENGINES; e++) $display("FIGURE lane_busy_e%0d %0d", e, busy[e]);
      for (int c = 0; c < CAUSES; c++) begin
        for (int e = 0; e < ENGINES; e++) $display("FIGURE lost_%s_e%0d %0d", cause_name(cause_t'(c)), e, lost[e][c]);
        $display("FIGURE lost_%s_total %0d", cause_name(cause_t'(c)), cause_total(cause_t'(c)));
      end

      // Input stream
      foreach (ring_stalls[e]) begin
        ring_total += ring_stalls[e];
        queue_total += queue_stalls[e];
      end
      $display("lost cycles: coef_ready low in %0d cycles: %0d before configuration, ring full %0d %0d %0d %0d, TU queue full %0d %0d %0d %0d",
               stalls, config_stalls, ring_stalls[0], ring_stalls[1], ring_stalls[2], ring_stalls[3],
               queue_stalls[0], queue_stalls[1], queue_stalls[2], queue_stalls[3]);
      $display("FIGURE coef_stall_total %0d", stalls);
      for (int e = 0; e < ENGINES; e++) begin
        $display("FIGURE coef_stall_ring_e%0d %0d", e, ring_stalls[e]);
        $display("FIGURE coef_stall_queue_e%0d %0d", e, queue_stalls[e]);
      end
      $display("FIGURE coef_stall_ring_total %0d", ring_total);
      $display("FIGURE coef_stall_queue_total %0d", queue_total);

      // Level store port
      for (int e = 0; e < ENGINES; e++) begin
        accesses = store_reads[e] + store_writes[e];
        total_accesses += accesses;
        $display("lost cycles: engine %0d level store port %0.3f accesses a cycle (%0.3f reads, %0.3f writes), peak %0.3f over %0d cycles, both sides waiting in %0.1f%% of cycles",
                 e, per_cycle(accesses), per_cycle(store_reads[e]), per_cycle(store_writes[e]),
                 real'(block_peak[e]) / STORE_BLOCK, STORE_BLOCK, 100.0 * per_cycle(store_both[e]));
        $display("FIGURE level_store_mean_e%0d %0.3f", e, per_cycle(accesses));
        $display("FIGURE level_store_peak_e%0d %0.3f", e, real'(block_peak[e]) / STORE_BLOCK);
      end
      $display("FIGURE level_store_mean %0.3f", per_cycle(total_accesses) / ENGINES);
    endfunction

    // Return a complaint when busy and lost lane-cycles do not fill the capacity
    function string check();
      string text = "";
      for (int e = 0; e < ENGINES; e++) begin
        if (busy[e] + lost_sum(e) != LANES * cycles)
          text = {text, $sformatf(" engine %0d: %0d busy and %0d lost lane-cycles against a capacity of %0d;",
                                  e, busy[e], lost_sum(e), LANES * cycles)};
      end
      if (config_stalls + sum_of(ring_stalls) + sum_of(queue_stalls) != stalls)
        text = {text, $sformatf(" %0d of %0d cycles with coef_ready low have no cause;",
                                stalls - config_stalls - sum_of(ring_stalls) - sum_of(queue_stalls), stalls)};
      return text;
    endfunction

    static function longint sum_of(longint values[ENGINES]);
      longint sum = 0;
      foreach (values[e]) sum += values[e];
      return sum;
    endfunction
  endclass

endpackage
