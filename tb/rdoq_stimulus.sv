// Coefficient stream stimulus

import rdoq_model_pkg::*;

class rdoq_stimulus;
  typedef struct {
    int picture;
    int index;
    int engine;
    int ctus;
    bit first_row;
    bit last_row;
    bit [5:0] slice_qp;
    bit [1:0] init_type;
    bit all_empty;
    bit empty_start;
    bit empty_last;
    bit heavy_last;
    bit light;
    int fixed_log2;
    int ctus_sent;
    longint work;
    bit eligible;
    bit finished;
  } row_t;

  // TU content
  int qp_min = 22;
  int qp_max = 37;
  int lambda_luma = 900;
  int lambda_chroma = 1150;
  int max_log2 = 5;
  int min_log2 = 2;
  int split_percent = 45;
  int luma_coded_percent = 70;
  int chroma_coded_percent = 50;
  int density = 45;
  int amplitude = 6;
  int zero_cg_percent = 20;
  int zero_tu_percent = 5;
  int long_tu_percent = 0;
  int long_cg_percent = 2;
  int empty_ctu_percent = 0;
  int tie_percent = 0;
  int wide_lambda_percent = 0;
  bit size_cycle = 0;
  bit small_start = 0;

  // Split percent for the rows of each engine, -1 to use split_percent
  int engine_split_percent[4] = '{-1, -1, -1, -1};

  // One row sends burst_cgs CGs in a row once burst_start CGs have been sent
  longint burst_start = -1;
  longint burst_cgs = 0;
  int burst_row = -1;
  longint burst_sent = 0;
  bit burst_done = 0;

  // Engine space from the sideband, read by the source before each TU. The
  // rows of unchecked_engine are sent on coef_ready alone.
  bit use_space = 1;
  int unchecked_engine = -1;
  int slots_free[4] = '{64, 64, 64, 64};
  bit queue_free[4] = '{1, 1, 1, 1};

  row_t rows[$];
  model_tu_t queued[4][$];
  rdoq_random random;
  int pictures = 0;
  longint total_cgs = 0;
  longint total_tus = 0;
  longint total_ctus = 0;

  localparam int QUANT_SCALE[6] = '{26214, 23302, 20560, 18396, 16384, 14564};

  function new(int unsigned seed);
    random = new(seed);
  endfunction

  // Picture layout

  function void add_picture(int row_count, int ctus, int slice_qp, int init_type);
    row_t row;
    for (int r = 0; r < row_count; r++) begin
      row = '{default: 0};
      row.picture = pictures;
      row.index = r;
      row.engine = r % 4;
      row.ctus = ctus;
      row.first_row = (r == 0);
      row.last_row = (r == row_count - 1);
      row.slice_qp = 6'(slice_qp);
      row.init_type = 2'(init_type);
      rows.push_back(row);
    end
    pictures++;
  endfunction

  function void mark_row(int global_row, bit all_empty, bit empty_start, bit empty_last);
    rows[global_row].all_empty = all_empty;
    rows[global_row].empty_start = empty_start;
    rows[global_row].empty_last = empty_last;
  endfunction

  // Give a row a heavy last CTU, or only a few small TUs in every CTU
  function void shape_row(int global_row, bit heavy_last, bit light);
    rows[global_row].heavy_last = heavy_last;
    rows[global_row].light = light;
  endfunction

  // Fill every CTU of a row with TUs of one size, luma at log2_size and chroma one size smaller
  function void size_row(int global_row, int log2_size);
    rows[global_row].fixed_log2 = log2_size;
  endfunction

  function int row_count();
    return rows.size();
  endfunction

  function int active_rows();
    int count = 0;
    foreach (rows[g]) if (rows[g].eligible && !rows[g].finished) count++;
    return count;
  endfunction

  function bit done();
    foreach (rows[g]) if (!rows[g].finished) return 0;
    return 1;
  endfunction

  static function int beats_of(model_tu_t tu);
    return tu.empty ? 1 : 1 << (2 * int'(tu.size));
  endfunction

  // Scheduling

  // Open rows in order. A row opens once the row above has sent two CTUs and
  // its engine has finished the previous row; it starts level with the open rows.
  function void open_rows();
    longint least;
    bit busy_engine;
    foreach (rows[g]) begin
      if (rows[g].eligible) continue;
      if (g > 0 && rows[g - 1].ctus_sent < 2 && !rows[g - 1].finished) break;
      busy_engine = 0;
      for (int h = 0; h < g; h++)
        if (rows[h].engine == rows[g].engine && !rows[h].finished) busy_engine = 1;
      if (busy_engine) break;
      least = -1;
      foreach (rows[h])
        if (rows[h].eligible && !rows[h].finished && (least < 0 || rows[h].work < least)) least = rows[h].work;
      rows[g].work = least < 0 ? 0 : least;
      rows[g].eligible = 1;
    end
  endfunction

  // Check that the row's next TU fits its engine's space. Building the CTU
  // here fixes the TU before the row is chosen.
  function bit fits(int g);
    int engine = rows[g].engine;
    if (!use_space || engine == unchecked_engine) return 1;
    if (queued[engine].size() == 0) build_ctu(g);
    if (!queue_free[engine]) return 0;
    return queued[engine][0].empty || slots_free[engine] >= beats_of(queued[engine][0]);
  endfunction

  // The burst ignores the engine space as well as the work rule
  function int choose_row();
    int choice = -1;
    if (burst_row >= 0 && !burst_done) begin
      if (!rows[burst_row].finished && burst_sent < burst_cgs) return burst_row;
      burst_done = 1;
    end
    foreach (rows[g])
      if (rows[g].eligible && !rows[g].finished && (choice < 0 || rows[g].work < rows[choice].work) && fits(g)) choice = g;
    if (choice >= 0 && burst_start >= 0 && !burst_done && burst_row < 0 && total_cgs >= burst_start) burst_row = choice;
    return choice;
  endfunction

  // Tell the source to idle a cycle when rows remain but none fits
  function bit waiting();
    open_rows();
    return choose_row() < 0 && !done();
  endfunction

  // Return the next TU or empty-CTU beat in source order, 0 when every row is sent
  function bit next(output model_tu_t tu);
    int g;
    int engine;
    int cgs;
    open_rows();
    g = choose_row();
    if (g < 0) begin
      if (!done()) $fatal(1, "stimulus: no row can be sent");
      return 0;
    end
    engine = rows[g].engine;
    if (queued[engine].size() == 0) build_ctu(g);
    tu = queued[engine].pop_front();
    cgs = tu.empty ? 0 : beats_of(tu);
    rows[g].work += tu.empty ? longint'(1) : longint'(cgs);
    if (g == burst_row && !burst_done) burst_sent += longint'(cgs);
    total_cgs += longint'(cgs);
    if (!tu.empty) total_tus++;
    if (tu.ctu_end) begin
      rows[g].ctus_sent++;
      total_ctus++;
    end
    if (tu.row_end) rows[g].finished = 1;
    return 1;
  endfunction

  // CTU content

  function void build_ctu(int g);
    model_tu_t list[$];
    model_tu_t tu;
    int ctu;
    bit last_ctu;
    bit force_empty;
    int qp;
    int combination;
    ctu = rows[g].ctus_sent;
    last_ctu = (ctu == rows[g].ctus - 1);
    force_empty = rows[g].all_empty || (last_ctu && rows[g].empty_last) || (ctu < 2 && rows[g].empty_start);

    if (!force_empty && rows[g].fixed_log2 > 0) begin
      for (int cu = 0; cu < 4; cu++) begin
        qp = random.range(qp_min, qp_max);
        for (int comp = 0; comp < 3; comp++) begin
          int log2_size = comp == 0 ? rows[g].fixed_log2 : rows[g].fixed_log2 > 2 ? rows[g].fixed_log2 - 1 : 2;
          int count = 1 << (2 * ((comp == 0 ? 5 : 4) - log2_size));
          for (int i = 0; i < count; i++) list.push_back(new_tu(g, log2_size, comp, qp, lambda_of(comp, qp)));
        end
      end
    end else if (!force_empty && rows[g].light) begin
      for (int i = 0; i < 3; i++) begin
        qp = random.range(qp_min, qp_max);
        list.push_back(new_tu(g, i == 2 ? 3 : 2, 0, qp, lambda_of(0, qp)));
      end
    end else if (!force_empty && !random.chance(empty_ctu_percent)) begin
      if (size_cycle) begin
        for (int i = 0; i < 12; i++) begin
          combination = (i + 5 * ctu + 3 * g) % 12;
          qp = random.range(qp_min, qp_max);
          list.push_back(new_tu(g, combination % 4 + 2, combination / 4, qp, lambda_of(combination / 4, qp)));
        end
      end else begin
        for (int cu = 0; cu < 4; cu++) begin
          qp = random.range(qp_min, qp_max);
          add_tree(list, g, 0, max_log2, qp, lambda_of(0, qp));
          for (int comp = 1; comp < 3; comp++)
            add_tree(list, g, comp, max_log2 > 2 ? max_log2 - 1 : 2, qp, lambda_of(comp, qp));
        end
      end
    end

    // Load the engine with dense 32x32 TUs at the end of a heavy row
    if (rows[g].heavy_last && last_ctu)
      for (int i = 0; i < 2; i++) begin
        qp = random.range(qp_min, qp_max);
        list.push_back(new_tu(g, 5, 0, qp, lambda_of(0, qp)));
      end

    // Open a picture with one 4x4 TU so that engine 0 starts its first CTU at once
    if (small_start && g == 0 && ctu == 0) begin
      qp = random.range(qp_min, qp_max);
      list.push_front(new_tu(g, 2, 0, qp, lambda_of(0, qp)));
    end

    if (list.size() == 0) list.push_back(empty_beat(g));
    tu = list.pop_back();
    tu.ctu_end = 1;
    tu.row_end = last_ctu;
    list.push_back(tu);
    queued[rows[g].engine] = list;
  endfunction

  function int lambda_of(int comp, int qp);
    int value;
    if (wide_lambda_percent > 0 && random.chance(wide_lambda_percent)) return random.range(1, 65535);
    value = (comp == 0 ? lambda_luma : lambda_chroma) + 12 * (qp - 22) + random.range(0, 31);
    return value < 1 ? 1 : value > 65535 ? 65535 : value;
  endfunction

  function void add_tree(ref model_tu_t list[$], input int g, input int comp, input int log2_size, input int qp, input int lambda);
    bit coded;
    int split;
    split = engine_split_percent[rows[g].engine] < 0 ? split_percent : engine_split_percent[rows[g].engine];
    if (log2_size > min_log2 && random.chance(split)) begin
      for (int quarter = 0; quarter < 4; quarter++) add_tree(list, g, comp, log2_size - 1, qp, lambda);
      return;
    end
    coded = random.chance(comp == 0 ? luma_coded_percent : chroma_coded_percent);
    if (coded) list.push_back(new_tu(g, log2_size, comp, qp, lambda));
  endfunction

  function model_tu_t header(int g);
    model_tu_t tu;
    tu.size = 0;
    tu.comp = 0;
    tu.qp = 0;
    tu.lambda_inv = 0;
    tu.row = 2'(rows[g].engine);
    tu.first_row = rows[g].first_row;
    tu.last_row = rows[g].last_row;
    tu.ctu_end = 0;
    tu.row_end = 0;
    tu.empty = 0;
    tu.slice_qp = rows[g].slice_qp;
    tu.init_type = rows[g].init_type;
    for (int k = 0; k < 64; k++)
      for (int i = 0; i < 16; i++) tu.coef[k][i] = 0;
    return tu;
  endfunction

  // Fill the ignored fields of an empty-CTU beat with noise
  function model_tu_t empty_beat(int g);
    model_tu_t tu;
    tu = header(g);
    tu.empty = 1;
    tu.size = 2'(random.range(0, 3));
    tu.comp = 2'(random.range(0, 3));
    tu.qp = 6'(random.range(0, 63));
    tu.lambda_inv = 16'(random.range(0, 65535));
    for (int i = 0; i < 16; i++) tu.coef[0][i] = 16'(random.range(0, 65535));
    return tu;
  endfunction

  function model_tu_t new_tu(int g, int log2_size, int comp, int qp, int lambda);
    model_tu_t tu;
    int kind;
    tu = header(g);
    tu.size = 2'(log2_size - 2);
    tu.comp = 2'(comp);
    tu.qp = 6'(qp);
    tu.lambda_inv = 16'(lambda);
    kind = random.chance(zero_tu_percent) ? 1 : random.chance(long_tu_percent) ? 2 : 0;
    fill(tu, log2_size, kind);
    return tu;
  endfunction

  // Coefficients from target levels: kind 0 mixed, 1 all below half a step, 2 all above 126
  function void fill(inout model_tu_t tu, input int log2_size, input int kind);
    int width;
    int size;
    int qp;
    longint step;
    longint magnitude;
    longint fraction;
    int level;
    int long_max;
    int cx;
    int cy;
    int x;
    int y;
    int reach;
    bit long_cg;
    bit silent;
    width = 1 << (log2_size - 2);
    size = 4 * width;
    qp = int'(tu.qp);
    step = (longint'(1) << (31 + qp / 6 - log2_size)) / longint'(QUANT_SCALE[qp % 6]);
    long_max = int'((longint'(32767) * 1024) / step) - 2;
    if (long_max > 4000) long_max = 4000;
    silent = (kind == 1) && random.chance(30);

    for (int k = 0; k < width * width; k++) begin
      cg_position(k, width, cx, cy);
      long_cg = (kind == 0) && random.chance(long_cg_percent) && long_max > 127;
      if (kind == 0 && k > 0 && !long_cg && random.chance(zero_cg_percent)) continue;
      for (int i = 0; i < 16; i++) begin
        x = 4 * cx + i % 4;
        y = 4 * cy + i / 4;
        reach = 2 * size - x - y;
        level = 0;
        fraction = longint'(random.range(-400, 400));
        if (kind == 2) begin
          level = random.range(127, long_max > 127 ? long_max : 127);
        end else if (kind == 1) begin
          if (random.chance(10)) fraction = longint'(random.range(512, 700));
          else fraction = longint'(random.range(0, 300));
        end else if (random.range(0, 2 * size - 1) < (density * reach) / 100) begin
          level = 1 + (random.range(0, amplitude) * reach) / (2 * size);
          if (random.chance(2)) level = random.range(10, 100);
        end else begin
          fraction = longint'(random.range(0, 640));
        end
        if (long_cg && random.chance(25)) level = random.range(127, long_max);
        if (silent) fraction = 0;
        magnitude = ((longint'(level) * 1024 + fraction) * step) >>> 20;
        if (tie_percent > 0 && kind == 0 && level > 0 && level < 40 && random.chance(tie_percent)) magnitude = half_step(level, qp, log2_size);
        if (magnitude < 0) magnitude = 0;
        if (magnitude > 32767) magnitude = 32767;
        if (random.chance(50)) magnitude = -magnitude;
        if (kind == 2 && random.chance(1)) magnitude = random.chance(50) ? -32768 : 32767;
        tu.coef[k][i] = 16'(magnitude);
      end
    end
  endfunction

  // Smallest magnitude whose scaled level is 16 * level - 8, where the rounded
  // level and the one below it have equal distortion
  static function longint half_step(int level, int qp, int log2_size);
    longint target;
    longint scale;
    target = longint'(16 * level - 8) << (17 + qp / 6 - log2_size);
    scale = longint'(QUANT_SCALE[qp % 6]);
    return (target + scale - 1) / scale;
  endfunction

  // Up-right diagonal scan over a width x width grid
  static function void cg_position(int k, int width, output int cx, output int cy);
    int n = 0;
    cx = 0;
    cy = 0;
    for (int d = 0; d < 2 * width - 1; d++)
      for (int x = 0; x < width; x++)
        if (d - x >= 0 && d - x < width) begin
          if (n == k) begin
            cx = x;
            cy = d - x;
            return;
          end
          n++;
        end
  endfunction
endclass
