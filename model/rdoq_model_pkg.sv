// RDOQ reference model

package rdoq_model_pkg;
  import rdoq_tables_pkg::*;

  localparam int ENGINES = 4;
  localparam int CONTEXTS = 76;
  localparam int MAX_LANES = 8;
  localparam int EXPORT_BEATS = 9;
  localparam longint COST20_MAX = 1048575;

  // context index bases
  localparam int SIG_LUMA = 0;
  localparam int SIG_CHROMA = 27;
  localparam int GT1_LUMA = 42;
  localparam int GT1_CHROMA = 58;
  localparam int GT2_LUMA = 66;
  localparam int GT2_CHROMA = 70;
  localparam int CSBF_LUMA = 72;
  localparam int CSBF_CHROMA = 74;

  typedef struct {
    bit [1:0] size;
    bit [1:0] comp;
    bit [5:0] qp;
    bit [15:0] lambda_inv;
    bit [1:0] row;
    bit first_row, last_row, ctu_end, row_end, empty;
    bit [5:0] slice_qp;
    bit [1:0] init_type;
    logic signed [15:0] coef [64][16];
  } model_tu_t;

  typedef struct {
    bit [1:0] row;
    bit [5:0] cg;
    bit first, last;
    bit [1:0] size, comp;
    bit cbf;
    bit [5:0] last_cg;
    bit [3:0] last_pos;
    bit ctu_end, row_end, empty;
    logic signed [15:0] level [16];
  } model_beat_t;

  // 76 states of 7 bits, zero padded to 9 beats of 64 bits
  typedef bit [EXPORT_BEATS*64-1:0] context_vector_t;

  typedef struct {
    int q4;
    int level;
    int error;
  } prequant_t;

  typedef struct {
    int g1ctx;
    int c1n;
    bit g2done;
    int rice;
  } loop_state_t;

  typedef struct {
    int cx;
    int cy;
    int prev_csbf;
    int ctx_set;
    int csbf_ctx;
    bit is_long;
  } cg_flags_t;

  typedef struct {
    longint cost_chosen;
    longint cost_zero;
    longint delta;
    int best_pos;
    bit has_nz;
    int csbf_cost;
    bit is_long;
    int index;
  } cost_word_t;

  typedef struct {
    bit [127:0] word;
    int level [16];
  } cg_result_t;

  typedef struct {
    bit cbf;
    int last_cg;
    int last_pos;
  } decision_t;

  // Integer helpers

  function automatic int clip3(int low, int high, int value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint saturate20(longint value);
    return value > COST20_MAX ? COST20_MAX : value;
  endfunction

  function automatic longint wrap34(longint value);
    longint field;
    field = value & 64'h3_FFFF_FFFF;
    if (field[33]) field = field - (64'sd1 <<< 34);
    return field;
  endfunction

  function automatic int floor_log2(int value);
    int result;
    result = 0;
    while ((value >> (result + 1)) != 0) result++;
    return result;
  endfunction

  // Context initialization

  function automatic bit [6:0] initial_state(int init_value, int slice_qp);
    int slope;
    int offset;
    int pre;
    bit val_mps;
    int p_state;
    slope = (init_value >>> 4) * 5 - 45;
    offset = ((init_value & 15) << 3) - 16;
    // Keep the shift arithmetic because slope * qp can be negative.
    pre = clip3(1, 126, ((slope * clip3(0, 51, slice_qp)) >>> 4) + offset);
    val_mps = pre <= 63 ? 1'b0 : 1'b1;
    p_state = val_mps ? pre - 64 : 63 - pre;
    return {val_mps, 6'(p_state)};
  endfunction

  function automatic int state_bin_cost(bit [6:0] state, bit bin);
    return bin == state[6] ? int'(BIN_COST_MPS[state[5:0]]) : int'(BIN_COST_LPS[state[5:0]]);
  endfunction

  // Prequantization and distortion

  function automatic int effective_rl(bit [15:0] lambda_inv, bit [15:0] scale);
    longint scaled;
    scaled = (longint'(lambda_inv) * longint'(scale)) >> 8;
    return scaled > 65535 ? 65535 : int'(scaled);
  endfunction

  function automatic prequant_t prequantize(logic signed [15:0] coefficient, int qp, int log2_size);
    prequant_t result;
    int a;
    longint p;
    int shift;
    a = coefficient < 0 ? -int'(coefficient) : int'(coefficient);
    p = longint'(a) * longint'(QUANT_SCALE[qp % 6]);
    shift = 17 + qp / 6 - log2_size;
    result.q4 = int'(p >> shift);
    result.level = (result.q4 + 8) >> 4;
    result.error = result.q4 - 16 * result.level;
    return result;
  endfunction

  function automatic longint distortion(int error, int rl);
    return saturate20((longint'(error) * longint'(error) * longint'(rl)) >> 8);
  endfunction

  // Rate terms

  function automatic int rice_bits(int remainder, int rice);
    int m;
    if (remainder < (4 << rice)) return (remainder >> rice) + 1 + rice;
    m = floor_log2(remainder - (2 << rice));
    return 4 + 2 * m - rice;
  endfunction

  function automatic int prefix_bins(int position, int log2_size);
    int group;
    int group_max;
    group = int'(GROUP_IDX[position]);
    group_max = int'(GROUP_IDX[(4 << (log2_size - 2)) - 1]);
    return group + (group < group_max ? 1 : 0) + (group > 3 ? (group >> 1) - 1 : 0);
  endfunction

  function automatic int last_bits(int xc, int yc, int log2_size);
    return (prefix_bins(xc, log2_size) + prefix_bins(yc, log2_size)) * 256;
  endfunction

  function automatic int sig_ctx(int log2_size, bit chroma, int cx, int cy, int x, int y, int prev_csbf);
    int xc;
    int yc;
    int ctx;
    xc = 4 * cx + x;
    yc = 4 * cy + y;
    if (log2_size == 2) return int'(CTX_IDX_MAP[yc * 4 + xc]);
    if (xc + yc == 0) return 0;
    case (prev_csbf)
      0: ctx = (x + y == 0) ? 2 : (x + y < 3) ? 1 : 0;
      1: ctx = (y == 0) ? 2 : (y == 1) ? 1 : 0;
      2: ctx = (x == 0) ? 2 : (x == 1) ? 1 : 0;
      default: ctx = 2;
    endcase
    if (!chroma) begin
      if (cx != 0 || cy != 0) ctx += 3;
      ctx += (log2_size == 3) ? 9 : 21;
    end else begin
      ctx += (log2_size == 3) ? 9 : 12;
    end
    return ctx;
  endfunction

  // CG scan position of CG k in a TU of width x width CGs

  function automatic int cg_x(int k, int width);
    case (width)
      8: return int'(CG_SCAN_X8[k]);
      4: return int'(CG_SCAN_X4[k]);
      2: return int'(CG_SCAN_X2[k]);
      default: return 0;
    endcase
  endfunction

  function automatic int cg_y(int k, int width);
    case (width)
      8: return int'(CG_SCAN_Y8[k]);
      4: return int'(CG_SCAN_Y4[k]);
      2: return int'(CG_SCAN_Y2[k]);
      default: return 0;
    endcase
  endfunction

  // Cost word

  function automatic bit [127:0] pack_cost_word(cost_word_t word);
    bit [127:0] packed_word;
    packed_word = '0;
    packed_word[25:0] = 26'(word.cost_chosen);
    packed_word[51:26] = 26'(word.cost_zero);
    packed_word[78:52] = word.has_nz ? 27'(word.delta) : 27'd0;
    packed_word[82:79] = word.has_nz ? 4'(word.best_pos) : 4'd0;
    packed_word[83] = word.has_nz;
    packed_word[94:84] = 11'(word.csbf_cost);
    packed_word[95] = word.is_long;
    packed_word[101:96] = 6'(word.index);
    return packed_word;
  endfunction

  function automatic cost_word_t unpack_cost_word(bit [127:0] packed_word);
    cost_word_t word;
    word.cost_chosen = longint'(packed_word[25:0]);
    word.cost_zero = longint'(packed_word[51:26]);
    word.delta = longint'($signed(packed_word[78:52]));
    word.best_pos = int'(packed_word[82:79]);
    word.has_nz = packed_word[83];
    word.csbf_cost = int'(packed_word[94:84]);
    word.is_long = packed_word[95];
    word.index = int'(packed_word[101:96]);
    return word;
  endfunction

  // Last position decision over cost words k = 0 .. count-1

  function automatic decision_t decide(bit [127:0] words [64], int count);
    decision_t result;
    longint sum_coded;
    longint sum_zero;
    longint best;
    longint value;
    cost_word_t word;
    result = '{cbf: 1'b0, last_cg: 0, last_pos: 0};
    sum_coded = 0;
    sum_zero = 0;
    best = 0;
    for (int k = 0; k < count; k++) begin
      word = unpack_cost_word(words[k]);
      if (word.has_nz) begin
        value = wrap34(sum_coded + word.cost_chosen + word.delta - sum_zero - word.cost_zero);
        if (value < best) begin
          best = value;
          result.cbf = 1'b1;
          result.last_cg = k;
          result.last_pos = word.best_pos;
        end
      end
      sum_coded = wrap34(sum_coded + word.cost_chosen + (k > 0 ? longint'(word.csbf_cost) : 64'sd0));
      sum_zero = wrap34(sum_zero + word.cost_zero);
    end
    return result;
  endfunction

  function automatic string format_beat(model_beat_t beat);
    string text;
    text = $sformatf("row %0d cg %0d first %0d last %0d size %0d comp %0d cbf %0d last_cg %0d last_pos %0d ctu_end %0d row_end %0d empty %0d levels",
                     beat.row, beat.cg, beat.first, beat.last, beat.size, beat.comp, beat.cbf, beat.last_cg,
                     beat.last_pos, beat.ctu_end, beat.row_end, beat.empty);
    for (int i = 0; i < 16; i++) text = {text, $sformatf(" %0d", beat.level[i])};
    return text;
  endfunction

  class rdoq_model;
    int lanes;
    int errors;

    // context states and lane counters per engine
    bit [6:0] state [ENGINES][CONTEXTS];
    int counter [ENGINES][MAX_LANES][CONTEXTS];
    context_vector_t import_held [ENGINES][$];

    // row and CTU progress per engine
    bit in_row [ENGINES];
    bit in_ctu [ENGINES];
    int ctus_done [ENGINES];
    int cgs_dispatched [ENGINES];

    // configured and latched lambda scales
    bit [15:0] scale_luma [ENGINES];
    bit [15:0] scale_chroma [ENGINES];
    bit [15:0] ctu_scale_luma [ENGINES];
    bit [15:0] ctu_scale_chroma [ENGINES];

    model_beat_t beats [ENGINES][$];

    // last results, kept for inspection
    bit [127:0] cost_words [64];
    decision_t last_decision;
    context_vector_t last_export [ENGINES];
    int export_count [ENGINES];

    function new(int lanes = 4);
      if (lanes < 1 || lanes > MAX_LANES) begin
        $error("rdoq_model: %0d lanes not supported", lanes);
        lanes = 4;
      end
      this.lanes = lanes;
      for (int e = 0; e < ENGINES; e++) begin
        scale_luma[e] = 16'h0100;
        scale_chroma[e] = 16'h0100;
      end
      reset();
    endfunction

    // Clear the core state. The APB scale registers survive a core reset and are reloaded.
    function void reset();
      errors = 0;
      for (int e = 0; e < ENGINES; e++) begin
        for (int c = 0; c < CONTEXTS; c++) state[e][c] = '0;
        clear_counters(e);
        import_held[e].delete();
        beats[e].delete();
        in_row[e] = 1'b0;
        in_ctu[e] = 1'b0;
        ctus_done[e] = 0;
        cgs_dispatched[e] = 0;
        ctu_scale_luma[e] = scale_luma[e];
        ctu_scale_chroma[e] = scale_chroma[e];
        last_export[e] = '0;
        export_count[e] = 0;
      end
    endfunction

    function void set_scale(int engine, bit [15:0] luma, bit [15:0] chroma);
      scale_luma[engine] = luma;
      scale_chroma[engine] = chroma;
    endfunction

    function int pending(int engine);
      return beats[engine].size();
    endfunction

    function model_beat_t pop(int engine);
      model_beat_t beat;
      if (beats[engine].size() == 0) begin
        report_error($sformatf("pop from engine %0d with no expected beat", engine));
        beat = zero_beat(2'(engine));
        return beat;
      end
      beat = beats[engine].pop_front();
      return beat;
    endfunction

    function bit [6:0] context_state(int engine, int ctx);
      return state[engine][ctx];
    endfunction

    function int lane_counter(int engine, int lane, int ctx);
      return counter[engine][lane][ctx];
    endfunction

    function bit [63:0] export_beat(int engine, int index);
      return last_export[engine][64 * index +: 64];
    endfunction

    function void push_tu(model_tu_t tu);
      int engine;
      engine = int'(tu.row);
      check_input(tu);

      if (!in_row[engine]) start_row(engine, tu);
      if (!in_ctu[engine]) start_ctu(engine);

      if (tu.empty) beats[engine].push_back(empty_beat(tu));
      else process_tu(engine, tu);

      if (tu.ctu_end || tu.row_end) end_ctu(engine, tu);
    endfunction

    // Input rules

    function void check_input(model_tu_t tu);
      if (tu.row_end && !tu.ctu_end) report_error("row_end without ctu_end");
      if (tu.empty && !tu.ctu_end) report_error("empty CTU beat without ctu_end");
      if (!tu.empty && tu.comp == 2'd3) report_error("component 3 is illegal");
      if (!tu.empty && tu.qp > 6'd51) report_error($sformatf("qp %0d out of range", tu.qp));
      if (tu.init_type == 2'd3 && tu.first_row) report_error("init type 3 is illegal");
    endfunction

    function void report_error(string message);
      errors++;
      $error("rdoq_model: %s", message);
    endfunction

    // Row, CTU and context sequencing

    function void start_row(int engine, model_tu_t tu);
      if (tu.first_row) begin
        initialize(engine, int'(tu.slice_qp), int'(tu.init_type));
        import_held[engine].delete();
      end else if (import_held[engine].size() == 0) begin
        report_error($sformatf("engine %0d starts a row with no imported context state", engine));
      end else begin
        import_state(engine, import_held[engine].pop_front());
      end
      in_row[engine] = 1'b1;
      ctus_done[engine] = 0;
    endfunction

    function void start_ctu(int engine);
      ctu_scale_luma[engine] = scale_luma[engine];
      ctu_scale_chroma[engine] = scale_chroma[engine];
      cgs_dispatched[engine] = 0;
      in_ctu[engine] = 1'b1;
    endfunction

    function void end_ctu(int engine, model_tu_t tu);
      update_contexts(engine);
      ctus_done[engine]++;
      if ((ctus_done[engine] == 2 || (ctus_done[engine] == 1 && tu.row_end)) && !tu.last_row) export_state(engine);
      in_ctu[engine] = 1'b0;
      if (tu.row_end) in_row[engine] = 1'b0;
    endfunction

    function void initialize(int engine, int slice_qp, int init_type);
      for (int c = 0; c < CONTEXTS; c++) state[engine][c] = initial_state(int'(INIT_VALUE[init_type % 3][c]), slice_qp);
      clear_counters(engine);
    endfunction

    function void update_contexts(int engine);
      int sum;
      int signed_sum;
      int step;
      bit val_mps;
      int p_state;
      for (int c = 0; c < CONTEXTS; c++) begin
        sum = 0;
        for (int lane = 0; lane < lanes; lane++) sum += counter[engine][lane][c];
        val_mps = state[engine][c][6];
        p_state = int'(state[engine][c][5:0]);
        signed_sum = val_mps ? sum : -sum;
        if (signed_sum >= 0) begin
          p_state = p_state + (signed_sum >> 2);
          if (p_state > 62) p_state = 62;
        end else begin
          step = (-signed_sum) >> 2;
          if (p_state - step >= 0) begin
            p_state = p_state - step;
          end else begin
            p_state = 0;
            val_mps = !val_mps;
          end
        end
        state[engine][c] = {val_mps, 6'(p_state)};
      end
      clear_counters(engine);
    endfunction

    function void clear_counters(int engine);
      for (int lane = 0; lane < MAX_LANES; lane++)
        for (int c = 0; c < CONTEXTS; c++) counter[engine][lane][c] = 0;
    endfunction

    function context_vector_t pack_state(int engine);
      context_vector_t vector;
      vector = '0;
      for (int c = 0; c < CONTEXTS; c++) vector[7 * c +: 7] = state[engine][c];
      return vector;
    endfunction

    function void export_state(int engine);
      int target;
      target = (engine + 1) % ENGINES;
      last_export[engine] = pack_state(engine);
      export_count[engine]++;
      import_held[target].push_back(last_export[engine]);
    endfunction

    function void import_state(int engine, context_vector_t vector);
      for (int c = 0; c < CONTEXTS; c++) state[engine][c] = vector[7 * c +: 7];
    endfunction

    // Bin costs and counters

    function longint bin_cost(int engine, int ctx, bit bin);
      return longint'(state_bin_cost(state[engine][ctx], bin));
    endfunction

    function void count_bin(int engine, int lane, int ctx, bit bin);
      int value;
      value = counter[engine][lane][ctx] + (bin ? 1 : -1);
      counter[engine][lane][ctx] = clip3(-8, 7, value);
    endfunction

    // R(V) of a candidate level V >= 1 in the current loop state
    function longint level_rate(int engine, loop_state_t loop, int level, int gt1_ctx, int gt2_ctx);
      bit gt1_present;
      bit gt2_present;
      int base;
      longint rate;
      gt1_present = loop.c1n < 8;
      gt2_present = gt1_present && level > 1 && !loop.g2done;
      base = 1 + int'(gt1_present) + int'(gt2_present);
      rate = 0;
      if (gt1_present) rate += bin_cost(engine, gt1_ctx, level > 1);
      if (gt2_present) rate += bin_cost(engine, gt2_ctx, level > 2);
      if (level >= base) rate += 256 * rice_bits(level - base, loop.rice);
      return rate;
    endfunction

    // TU processing

    function void process_tu(int engine, model_tu_t tu);
      int log2_size;
      int width;
      int count;
      bit chroma;
      int rl;
      prequant_t pre [64][16];
      bit nz_rounded [64];
      bit gt_rounded [64];
      int max_level [64];
      int cg_at [8][8];
      int chosen [64][16];
      cg_flags_t flags;
      cg_result_t result;
      int lane;

      log2_size = int'(tu.size) + 2;
      width = 1 << tu.size;
      count = width * width;
      chroma = tu.comp != 2'd0;
      rl = effective_rl(tu.lambda_inv, chroma ? ctu_scale_chroma[engine] : ctu_scale_luma[engine]);

      // prequantize every CG first, as fetch does
      for (int k = 0; k < count; k++) begin
        cg_at[cg_x(k, width)][cg_y(k, width)] = k;
        nz_rounded[k] = 1'b0;
        gt_rounded[k] = 1'b0;
        max_level[k] = 0;
        for (int i = 0; i < 16; i++) begin
          pre[k][i] = prequantize(tu.coef[k][i], int'(tu.qp), log2_size);
          if (pre[k][i].level >= 1) nz_rounded[k] = 1'b1;
          if (pre[k][i].level >= 2) gt_rounded[k] = 1'b1;
          if (pre[k][i].level > max_level[k]) max_level[k] = pre[k][i].level;
        end
      end

      // dispatch CGs in descending order, round robin over lanes
      for (int k = count - 1; k >= 0; k--) begin
        bit csbf_right;
        bit csbf_below;
        bit prev_gt1;
        flags.cx = cg_x(k, width);
        flags.cy = cg_y(k, width);
        csbf_right = flags.cx + 1 < width ? nz_rounded[cg_at[flags.cx + 1][flags.cy]] : 1'b0;
        csbf_below = flags.cy + 1 < width ? nz_rounded[cg_at[flags.cx][flags.cy + 1]] : 1'b0;
        prev_gt1 = k + 1 < count ? gt_rounded[k + 1] : 1'b0;
        flags.prev_csbf = int'(csbf_right) + 2 * int'(csbf_below);
        flags.ctx_set = ((k == 0 || chroma) ? 0 : 2) + int'(prev_gt1);
        flags.csbf_ctx = (csbf_right || csbf_below) ? 1 : 0;
        flags.is_long = max_level[k] > 126;

        lane = cgs_dispatched[engine] % lanes;
        cgs_dispatched[engine]++;
        result = run_cg(engine, lane, k, flags, pre[k], log2_size, chroma, rl);
        cost_words[k] = result.word;
        for (int i = 0; i < 16; i++) chosen[k][i] = tu.coef[k][i] < 0 ? -result.level[i] : result.level[i];
      end

      last_decision = decide(cost_words, count);
      emit_beats(engine, tu, last_decision, chosen);
    endfunction

    // One CG in one lane, scan position 15 down to 0
    function cg_result_t run_cg(int engine, int lane, int k, cg_flags_t flags, prequant_t pre [16],
                                int log2_size, bit chroma, int rl);
      cg_result_t result;
      cost_word_t word;
      loop_state_t loop;
      longint sum_zero_before;
      longint sum_chosen_before;
      longint best_delta;
      int gt2_ctx;
      int csbf_ctx;

      loop = '{g1ctx: 1, c1n: 0, g2done: 1'b0, rice: 0};
      sum_zero_before = 0;
      sum_chosen_before = 0;
      best_delta = 0;
      word = '{cost_chosen: 0, cost_zero: 0, delta: 0, best_pos: 0, has_nz: 1'b0, csbf_cost: 0, is_long: flags.is_long, index: k};
      gt2_ctx = (chroma ? GT2_CHROMA : GT2_LUMA) + flags.ctx_set;

      for (int n = 15; n >= 0; n--) begin
        int x;
        int y;
        int i;
        int sig;
        int gt1_ctx;
        int level0;
        int ea;
        int eb;
        int ez;
        longint da;
        longint db;
        longint dz;
        longint cost_a;
        longint cost_b;
        longint cost_z;
        int chosen_level;
        longint chosen_cost;
        bit gt1_present;
        bit gt2_present;
        int base;
        longint delta;

        x = int'(SCAN_X[n]);
        y = int'(SCAN_Y[n]);
        i = 4 * y + x;
        sig = (chroma ? SIG_CHROMA : SIG_LUMA) + sig_ctx(log2_size, chroma, flags.cx, flags.cy, x, y, flags.prev_csbf);
        gt1_ctx = (chroma ? GT1_CHROMA : GT1_LUMA) + flags.ctx_set * 4 + loop.g1ctx;

        // candidate distortions
        level0 = pre[i].level;
        ea = pre[i].error;
        eb = ea + 16;
        ez = pre[i].q4 < 63 ? pre[i].q4 : 63;
        da = distortion(ea, rl);
        db = distortion(eb, rl);
        dz = distortion(ez, rl);

        // candidate costs, ties to A then B then Z
        cost_z = dz + bin_cost(engine, sig, 1'b0);
        chosen_level = 0;
        chosen_cost = cost_z;
        if (level0 >= 2) begin
          cost_b = db + bin_cost(engine, sig, 1'b1) + 256 + level_rate(engine, loop, level0 - 1, gt1_ctx, gt2_ctx);
          if (cost_b <= chosen_cost) begin
            chosen_level = level0 - 1;
            chosen_cost = cost_b;
          end
        end
        if (level0 >= 1) begin
          cost_a = da + bin_cost(engine, sig, 1'b1) + 256 + level_rate(engine, loop, level0, gt1_ctx, gt2_ctx);
          if (cost_a <= chosen_cost) begin
            chosen_level = level0;
            chosen_cost = cost_a;
          end
        end
        result.level[i] = chosen_level;

        // count the bins of the chosen level
        gt1_present = loop.c1n < 8;
        gt2_present = gt1_present && chosen_level > 1 && !loop.g2done;
        count_bin(engine, lane, sig, chosen_level >= 1);
        if (chosen_level >= 1 && gt1_present) count_bin(engine, lane, gt1_ctx, chosen_level > 1);
        if (gt2_present) count_bin(engine, lane, gt2_ctx, chosen_level > 2);

        // last position candidate, before this position's own terms
        if (chosen_level >= 1) begin
          delta = sum_zero_before - sum_chosen_before - bin_cost(engine, sig, 1'b1)
                + longint'(last_bits(4 * flags.cx + x, 4 * flags.cy + y, log2_size));
          if (!word.has_nz || delta < best_delta) begin
            best_delta = delta;
            word.best_pos = n;
          end
          word.has_nz = 1'b1;
        end
        sum_zero_before += dz;
        sum_chosen_before += chosen_cost;

        // update the loop state
        if (chosen_level >= 1) begin
          base = 1 + int'(gt1_present) + int'(gt2_present);
          if (gt1_present) begin
            loop.c1n++;
            if (chosen_level > 1) loop.g1ctx = 0;
            else if (loop.g1ctx > 0) loop.g1ctx = loop.g1ctx + 1 > 3 ? 3 : loop.g1ctx + 1;
            if (chosen_level > 1) loop.g2done = 1'b1;
          end
          if (chosen_level >= base && chosen_level > (3 << loop.rice)) loop.rice = loop.rice + 1 > 4 ? 4 : loop.rice + 1;
        end
      end

      csbf_ctx = (chroma ? CSBF_CHROMA : CSBF_LUMA) + flags.csbf_ctx;
      word.cost_chosen = sum_chosen_before;
      word.cost_zero = sum_zero_before;
      word.delta = best_delta;
      word.csbf_cost = state_bin_cost(state[engine][csbf_ctx], word.has_nz);
      result.word = pack_cost_word(word);
      return result;
    endfunction

    // Output beats

    function model_beat_t zero_beat(bit [1:0] row);
      model_beat_t beat;
      beat.row = row;
      beat.cg = '0;
      beat.first = 1'b0;
      beat.last = 1'b0;
      beat.size = '0;
      beat.comp = '0;
      beat.cbf = 1'b0;
      beat.last_cg = '0;
      beat.last_pos = '0;
      beat.ctu_end = 1'b0;
      beat.row_end = 1'b0;
      beat.empty = 1'b0;
      for (int i = 0; i < 16; i++) beat.level[i] = '0;
      return beat;
    endfunction

    function model_beat_t empty_beat(model_tu_t tu);
      model_beat_t beat;
      beat = zero_beat(tu.row);
      beat.first = 1'b1;
      beat.last = 1'b1;
      beat.ctu_end = 1'b1;
      beat.row_end = tu.row_end;
      beat.empty = 1'b1;
      return beat;
    endfunction

    function void emit_beats(int engine, model_tu_t tu, decision_t decision, int chosen [64][16]);
      model_beat_t beat;
      beat = zero_beat(tu.row);
      beat.size = tu.size;
      beat.comp = tu.comp;
      beat.cbf = decision.cbf;
      beat.last_cg = 6'(decision.last_cg);
      beat.last_pos = 4'(decision.last_pos);

      if (!decision.cbf) begin
        beat.first = 1'b1;
        beat.last = 1'b1;
        beat.ctu_end = tu.ctu_end;
        beat.row_end = tu.row_end;
        beats[engine].push_back(beat);
        return;
      end

      for (int k = decision.last_cg; k >= 0; k--) begin
        beat.cg = 6'(k);
        beat.first = k == decision.last_cg;
        beat.last = k == 0;
        beat.ctu_end = k == 0 ? tu.ctu_end : 1'b0;
        beat.row_end = k == 0 ? tu.row_end : 1'b0;
        for (int n = 0; n < 16; n++) begin
          int i;
          i = 4 * int'(SCAN_Y[n]) + int'(SCAN_X[n]);
          if (k == decision.last_cg && n > decision.last_pos) beat.level[i] = '0;
          else beat.level[i] = 16'(chosen[k][i]);
        end
        beats[engine].push_back(beat);
      end
    endfunction
  endclass

endpackage
