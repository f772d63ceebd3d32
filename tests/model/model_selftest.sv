// RDOQ model self-test

module model_selftest;
  import rdoq_tables_pkg::*;
  import rdoq_model_pkg::*;

  rdoq_model model;
  int failures;
  int checks;

  // Compare one value
  function automatic void check(string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("  MISMATCH %s: got %0d, expected %0d", what, got, expected);
    end
  endfunction

  // Build a TU with no coefficients and the fields used by most cases
  function automatic model_tu_t blank_tu(int row, int size);
    model_tu_t tu;
    tu.size = 2'(size);
    tu.comp = 2'd0;
    tu.qp = 6'd4;
    tu.lambda_inv = 16'd4096;
    tu.row = 2'(row);
    tu.first_row = 1'b1;
    tu.last_row = 1'b1;
    tu.ctu_end = 1'b1;
    tu.row_end = 1'b1;
    tu.empty = 1'b0;
    tu.slice_qp = 6'd26;
    tu.init_type = 2'd0;
    for (int k = 0; k < 64; k++)
      for (int i = 0; i < 16; i++) tu.coef[k][i] = '0;
    return tu;
  endfunction

  // Pop one beat and compare its header, flags and levels
  function automatic void expect_beat(string what, int engine, int cg, bit first, bit last, int size, bit cbf,
                                      int last_cg, int last_pos, bit ctu_end, bit row_end, bit empty,
                                      int levels [16]);
    model_beat_t beat;
    if (model.pending(engine) == 0) begin
      failures++;
      $display("  MISMATCH %s: no beat pending on engine %0d", what, engine);
      return;
    end
    beat = model.pop(engine);
    check({what, " row"}, beat.row, engine);
    check({what, " cg"}, beat.cg, cg);
    check({what, " first"}, beat.first, first);
    check({what, " last"}, beat.last, last);
    check({what, " size"}, beat.size, size);
    check({what, " comp"}, beat.comp, 0);
    check({what, " cbf"}, beat.cbf, cbf);
    check({what, " last_cg"}, beat.last_cg, last_cg);
    check({what, " last_pos"}, beat.last_pos, last_pos);
    check({what, " ctu_end"}, beat.ctu_end, ctu_end);
    check({what, " row_end"}, beat.row_end, row_end);
    check({what, " empty"}, beat.empty, empty);
    for (int i = 0; i < 16; i++) check($sformatf("%s level[%0d]", what, i), longint'(beat.level[i]), levels[i]);
  endfunction

  // Compare the fields of one cost word
  function automatic void expect_cost_word(string what, bit [127:0] word, longint cost_chosen, longint cost_zero,
                                           longint delta, int best_pos, bit has_nz, int csbf_cost, bit is_long, int index);
    check({what, " C"}, longint'(word[25:0]), cost_chosen);
    check({what, " U"}, longint'(word[51:26]), cost_zero);
    check({what, " delta"}, longint'($signed(word[78:52])), delta);
    check({what, " position"}, longint'(word[82:79]), best_pos);
    check({what, " has_nz"}, longint'(word[83]), has_nz);
    check({what, " csbf_cost"}, longint'(word[94:84]), csbf_cost);
    check({what, " long"}, longint'(word[95]), is_long);
    check({what, " index"}, longint'(word[101:96]), index);
    check({what, " padding"}, longint'(word[127:102]), 0);
  endfunction

  // Binarize coeff_abs_level_remaining as ITU-T H.265, 9.3.3.11 does
  function automatic string remainder_code(int remainder, int rice);
    string code = "";
    int maximum = 4 << rice;
    int prefix_value = remainder < maximum ? remainder : maximum;
    int value;
    int k;

    // Write the TR prefix with cMax = 4 << rice
    if ((prefix_value >> rice) < (maximum >> rice)) begin
      repeat (prefix_value >> rice) code = {code, "1"};
      code = {code, "0"};
    end else begin
      repeat (maximum >> rice) code = {code, "1"};
    end
    if (maximum > prefix_value)
      for (int b = rice - 1; b >= 0; b--) code = {code, ((prefix_value >> b) & 1) != 0 ? "1" : "0"};
    if (code != "1111") return code;

    // Write the EG(rice + 1) suffix of the rest
    value = remainder - maximum;
    k = rice + 1;
    while (value >= (1 << k)) begin
      code = {code, "1"};
      value -= 1 << k;
      k++;
    end
    code = {code, "0"};
    for (int b = k - 1; b >= 0; b--) code = {code, ((value >> b) & 1) != 0 ? "1" : "0"};
    return code;
  endfunction

  function automatic void report(string name, int failures_before);
    $display("case %-24s %s", name, failures == failures_before ? "ok" : "FAILED");
  endfunction

  initial begin
    int case_start;
    int zero_levels [16];
    int levels [16];
    model_tu_t tu;
    bit [63:0] expected_beat;
    int wrong;
    string code;

    failures = 0;
    checks = 0;
    foreach (zero_levels[i]) zero_levels[i] = 0;
    model = new(4);
    $display("model self-test: %0d lanes", model.lanes);

    // Table entries against the formulas
    case_start = failures;
    check("QUANT_SCALE[0]", QUANT_SCALE[0], 26214);
    check("QUANT_SCALE[5]", QUANT_SCALE[5], 14564);
    check("BIN_COST_MPS[0]", BIN_COST_MPS[0], 256);
    check("BIN_COST_LPS[0]", BIN_COST_LPS[0], 256);
    check("BIN_COST_MPS[63]", BIN_COST_MPS[63], 7);
    check("BIN_COST_LPS[63]", BIN_COST_LPS[63], 1469);
    check("BIN_COST_MPS[15]", BIN_COST_MPS[15], 96);
    check("BIN_COST_LPS[15]", BIN_COST_LPS[15], 545);
    check("BIN_COST_MPS[16]", BIN_COST_MPS[16], 90);
    check("BIN_COST_LPS[24]", BIN_COST_LPS[24], 718);
    check("INIT_VALUE[0][0]", INIT_VALUE[0][0], 111);
    check("INIT_VALUE[1][7]", INIT_VALUE[1][7], 63);
    check("INIT_VALUE[2][27]", INIT_VALUE[2][27], 170);
    check("INIT_VALUE[0][63]", INIT_VALUE[0][63], 227);
    check("INIT_VALUE[1][69]", INIT_VALUE[1][69], 122);
    check("INIT_VALUE[2][75]", INIT_VALUE[2][75], 154);
    check("SCAN_X[7]", SCAN_X[7], 1);
    check("SCAN_Y[7]", SCAN_Y[7], 2);
    check("CG_SCAN_X8[10]", CG_SCAN_X8[10], 0);
    check("CG_SCAN_Y8[10]", CG_SCAN_Y8[10], 4);
    check("CG_SCAN_X2[2]", CG_SCAN_X2[2], 1);
    report("tables", case_start);

    // Initialization formula and bin cost
    case_start = failures;
    check("init 111 qp 26", initial_state(111, 26), 7'h4F);
    check("init 154 qp 26", initial_state(154, 26), 7'h40);
    check("init 63 qp 30", initial_state(63, 30), 7'h10);
    check("init 227 qp 51", initial_state(227, 51), 7'h57);
    check("init 91 qp 0", initial_state(91, 0), 7'h48);
    check("init 0 qp 51 clip low", initial_state(0, 51), 7'h3E);
    check("init 255 qp 51 clip high", initial_state(255, 51), 7'h7E);
    check("cost 4F bin 1", state_bin_cost(7'h4F, 1'b1), 96);
    check("cost 4F bin 0", state_bin_cost(7'h4F, 1'b0), 545);
    check("cost 10 bin 1", state_bin_cost(7'h10, 1'b1), 564);
    report("init and bin cost", case_start);

    // Quantizer, distortion and rate terms
    case_start = failures;
    check("q4 of -64 qp 4 4x4", prequantize(-16'sd64, 4, 2).q4, 32);
    check("L0 of -64 qp 4 4x4", prequantize(-16'sd64, 4, 2).level, 2);
    check("L0 of 1000 qp 10 4x4", prequantize(16'sd1000, 10, 2).level, 16);
    check("ea of 1000 qp 10 4x4", prequantize(16'sd1000, 10, 2).error, -6);
    check("L0 of -32768 qp 0 32x32", prequantize(-16'sd32768, 0, 5).level, 13107);
    check("ea of 100 qp 30 8x8", prequantize(16'sd100, 30, 3).error, 4);
    check("d(-6, 4096)", distortion(-6, 4096), 576);
    check("d(23, 100)", distortion(23, 100), 206);
    check("d(255, 65535) saturated", distortion(255, 65535), 1048575);
    check("rl 4096 x 1.0", effective_rl(16'd4096, 16'h0100), 4096);
    check("rl 300 x 1.5", effective_rl(16'd300, 16'h0180), 450);
    check("rl saturated", effective_rl(16'd65535, 16'h0200), 65535);
    check("bits(7, 0)", rice_bits(7, 0), 8);
    check("bits(8, 1)", rice_bits(8, 1), 7);
    check("bits(3, 0)", rice_bits(3, 0), 4);
    check("bits(0, 2)", rice_bits(0, 2), 3);
    check("bits(100, 4)", rice_bits(100, 4), 12);
    check("last bits (0,0) 4x4", last_bits(0, 0, 2), 512);
    check("last bits (3,3) 4x4", last_bits(3, 3, 2), 1536);
    check("last bits (31,31) 32x32", last_bits(31, 31, 5), 6144);
    check("last bits (5,0) 32x32", last_bits(5, 0, 5), 1792);
    check("sigCtx 4x4 (3,3)", sig_ctx(2, 1'b0, 0, 0, 3, 3, 0), 8);
    check("sigCtx 16x16 luma CG (1,0) (0,1) right", sig_ctx(4, 1'b0, 1, 0, 0, 1, 1), 25);
    check("sigCtx 8x8 chroma (1,0) below", sig_ctx(3, 1'b1, 0, 0, 1, 0, 2), 10);
    check("sigCtx 8x8 luma DC", sig_ctx(3, 1'b0, 0, 0, 0, 0, 3), 0);
    check("sigCtx 32x32 luma (2,1)", sig_ctx(5, 1'b0, 0, 0, 2, 1, 0), 21);
    report("quantizer and rate", case_start);

    // Remainder lengths against the standard's binarization
    // The lane's remainder is 14 bits wide, which holds the largest level
    // (32x32 at QP 0), so every remainder of 14 bits is compared.
    case_start = failures;
    check("largest level fits 14 bits", prequantize(-16'sd32768, 0, 5).level < (1 << 14), 1);
    check("code of 4 with k 0 is 111100", remainder_code(4, 0) == "111100", 1);
    check("code of 5 with k 0 is 111101", remainder_code(5, 0) == "111101", 1);
    check("code of 6 with k 0 is 11111000", remainder_code(6, 0) == "11111000", 1);
    check("code of 8 with k 1 is 1111000", remainder_code(8, 1) == "1111000", 1);
    check("code of 5 with k 1 is 1101", remainder_code(5, 1) == "1101", 1);
    for (int k = 0; k <= 4; k++) begin
      wrong = 0;
      for (int r = 0; r < (1 << 14); r++) begin
        code = remainder_code(r, k);
        checks++;
        if (rice_bits(r, k) != code.len()) begin
          if (wrong < 3) $display("  MISMATCH bits(%0d, %0d): got %0d, expected %0d from %s", r, k, rice_bits(r, k), code.len(), code);
          wrong++;
        end
      end
      if (wrong > 0) $display("  k = %0d: %0d of %0d remainders differ", k, wrong, 1 << 14);
      failures += wrong;
    end
    check("longest code fits the lane's 5-bit count", remainder_code((1 << 14) - 1, 0).len() < 32, 1);
    report("remainder lengths", case_start);

    // One coefficient at DC, rounded level 2 kept
    case_start = failures;
    tu = blank_tu(0, 0);
    tu.coef[0][0] = -16'sd64;
    model.push_tu(tu);
    expect_cost_word("dc word", model.cost_words[0], 5517, 16384, -4037, 0, 1'b1, 718, 1'b0, 0);
    levels = zero_levels;
    levels[0] = -2;
    expect_beat("dc beat", 0, 0, 1'b1, 1'b1, 0, 1'b1, 0, 0, 1'b1, 1'b1, 1'b0, levels);
    check("dc ctx8 after update", model.context_state(0, 8), 7'h01);
    check("dc ctx4 after update", model.context_state(0, 4), 7'h47);
    check("dc ctx0 after update", model.context_state(0, 0), 7'h4F);
    check("dc no export", model.export_count[0], 0);
    report("single DC coefficient", case_start);

    // Same coefficient at a smaller lambda: the lane keeps level 1, the TU is zeroed
    case_start = failures;
    tu = blank_tu(0, 0);
    tu.coef[0][0] = -16'sd64;
    tu.lambda_inv = 16'd256;
    model.push_tu(tu);
    expect_cost_word("zeroed word", model.cost_words[0], 5151, 1024, -4037, 0, 1'b1, 718, 1'b0, 0);
    expect_beat("zeroed beat", 0, 0, 1'b1, 1'b1, 0, 1'b0, 0, 0, 1'b1, 1'b1, 1'b0, zero_levels);
    report("zeroing wins", case_start);

    // Rice parameter steps after the first remainder
    case_start = failures;
    tu = blank_tu(0, 0);
    tu.lambda_inv = 16'd65535;
    tu.coef[0][15] = 16'sd320;
    tu.coef[0][11] = -16'sd320;
    model.push_tu(tu);
    expect_cost_word("rice word", model.cost_words[0], 10481, 2032096, 1280, 15, 1'b1, 718, 1'b0, 0);
    levels = zero_levels;
    levels[15] = 10;
    levels[11] = -10;
    expect_beat("rice beat", 0, 0, 1'b1, 1'b1, 0, 1'b1, 0, 15, 1'b1, 1'b1, 1'b0, levels);
    report("Rice step", case_start);

    // A CG above 126 is flagged long
    case_start = failures;
    tu = blank_tu(0, 0);
    tu.lambda_inv = 16'd65535;
    tu.coef[0][0] = 16'sd6400;
    model.push_tu(tu);
    check("long flag", model.cost_words[0][95], 1);
    levels = zero_levels;
    levels[0] = 200;
    expect_beat("long beat", 0, 0, 1'b1, 1'b1, 0, 1'b1, 0, 0, 1'b1, 1'b1, 1'b0, levels);
    report("long CG", case_start);

    // 8x8 TU with levels in CG 2 and CG 0
    case_start = failures;
    tu = blank_tu(0, 1);
    tu.lambda_inv = 16'd65535;
    tu.coef[2][0] = 16'sd160;
    tu.coef[0][5] = -16'sd48;
    model.push_tu(tu);
    levels = zero_levels;
    levels[0] = 10;
    expect_beat("8x8 cg 2", 0, 2, 1'b1, 1'b0, 1, 1'b1, 2, 0, 1'b0, 1'b0, 1'b0, levels);
    expect_beat("8x8 cg 1", 0, 1, 1'b0, 1'b0, 1, 1'b1, 2, 0, 1'b0, 1'b0, 1'b0, zero_levels);
    levels = zero_levels;
    levels[5] = -3;
    expect_beat("8x8 cg 0", 0, 0, 1'b0, 1'b1, 1, 1'b1, 2, 0, 1'b1, 1'b1, 1'b0, levels);
    check("8x8 no beat left", model.pending(0), 0);
    report("multi-CG TU", case_start);

    // Two all-zero 8x8 TUs in one CTU saturate the lane counters
    case_start = failures;
    tu = blank_tu(1, 1);
    tu.ctu_end = 1'b0;
    tu.row_end = 1'b0;
    model.push_tu(tu);
    expect_beat("zero 8x8 beat", 1, 0, 1'b1, 1'b1, 1, 1'b0, 0, 0, 1'b0, 1'b0, 1'b0, zero_levels);
    check("lane 0 ctx12", model.lane_counter(1, 0, 12), -8);
    check("lane 3 ctx9", model.lane_counter(1, 3, 9), -8);
    check("lane 3 ctx0", model.lane_counter(1, 3, 0), -1);
    check("lane 0 ctx9", model.lane_counter(1, 0, 9), 0);
    tu = blank_tu(1, 1);
    tu.first_row = 1'b0;
    model.push_tu(tu);
    expect_beat("zero 8x8 beat 2", 1, 0, 1'b1, 1'b1, 1, 1'b0, 0, 0, 1'b1, 1'b1, 1'b0, zero_levels);
    check("ctx12 saturated update", model.context_state(1, 12), 7'h2D);
    check("ctx9 saturated update", model.context_state(1, 9), 7'h12);
    check("ctx13 update", model.context_state(1, 13), 7'h0D);
    check("ctx14 update", model.context_state(1, 14), 7'h46);
    check("ctx10 update", model.context_state(1, 10), 7'h45);
    check("ctx0 update", model.context_state(1, 0), 7'h4F);
    check("counters cleared", model.lane_counter(1, 0, 12), 0);
    report("counter saturation", case_start);

    // Sixteen all-zero 4x4 TUs in one CTU flip a context's MPS
    case_start = failures;
    for (int t = 0; t < 16; t++) begin
      tu = blank_tu(2, 0);
      tu.first_row = t == 0;
      tu.ctu_end = t == 15;
      tu.row_end = t == 15;
      model.push_tu(tu);
    end
    check("16 zero TUs give 16 beats", model.pending(2), 16);
    while (model.pending(2) > 0) void'(model.pop(2));
    check("ctx4 MPS flip", model.context_state(2, 4), 7'h00);
    check("ctx8 update", model.context_state(2, 8), 7'h08);
    check("ctx2 update", model.context_state(2, 2), 7'h43);
    check("ctx1 update", model.context_state(2, 1), 7'h4B);
    report("MPS flip", case_start);

    // Two empty CTUs export the initial state to the next engine
    case_start = failures;
    tu = blank_tu(3, 0);
    tu.empty = 1'b1;
    tu.last_row = 1'b0;
    tu.row_end = 1'b0;
    model.push_tu(tu);
    expect_beat("empty beat", 3, 0, 1'b1, 1'b1, 0, 1'b0, 0, 0, 1'b1, 1'b0, 1'b1, zero_levels);
    check("no export after one CTU", model.export_count[3], 0);
    tu.first_row = 1'b0;
    tu.row_end = 1'b1;
    model.push_tu(tu);
    expect_beat("empty beat 2", 3, 0, 1'b1, 1'b1, 0, 1'b0, 0, 0, 1'b1, 1'b1, 1'b1, zero_levels);
    check("export after second CTU", model.export_count[3], 1);
    expected_beat = {1'b0, 7'h00, 7'h08, 7'h00, 7'h00, 7'h47, 7'h47, 7'h47, 7'h4F, 7'h4F};
    check("export beat 0", model.export_beat(3, 0), expected_beat);
    expected_beat = {44'd0, 7'h4F, 7'h28, 6'h28};
    check("export beat 8", model.export_beat(3, 8), expected_beat);
    expected_beat = model.export_beat(3, 7);
    check("export beat 7 bit 63", expected_beat[63], 0);
    report("empty CTUs and export", case_start);

    // Engine 0 starts its next row from the imported state
    case_start = failures;
    tu = blank_tu(0, 0);
    tu.first_row = 1'b0;
    tu.ctu_end = 1'b0;
    tu.row_end = 1'b0;
    tu.coef[0][0] = -16'sd64;
    model.push_tu(tu);
    check("imported ctx8", model.context_state(0, 8), 7'h00);
    check("imported ctx75", model.context_state(0, 75), 7'h4F);
    expect_cost_word("imported dc word", model.cost_words[0], 5517, 16384, -4037, 0, 1'b1, 718, 1'b0, 0);
    levels = zero_levels;
    levels[0] = -2;
    expect_beat("imported dc beat", 0, 0, 1'b1, 1'b1, 0, 1'b1, 0, 0, 1'b0, 1'b0, 1'b0, levels);
    tu.ctu_end = 1'b1;
    tu.row_end = 1'b1;
    model.push_tu(tu);
    void'(model.pop(0));
    report("import at row start", case_start);

    // A scale written inside a CTU is used from the next CTU
    case_start = failures;
    tu = blank_tu(1, 0);
    tu.lambda_inv = 16'd256;
    tu.coef[0][0] = -16'sd64;
    tu.ctu_end = 1'b0;
    tu.row_end = 1'b0;
    model.push_tu(tu);
    model.set_scale(1, 16'h1000, 16'h0100);
    tu.first_row = 1'b0;
    tu.ctu_end = 1'b1;
    model.push_tu(tu);
    tu.row_end = 1'b1;
    model.push_tu(tu);
    expect_beat("scale CTU 0 TU 0", 1, 0, 1'b1, 1'b1, 0, 1'b0, 0, 0, 1'b0, 1'b0, 1'b0, zero_levels);
    expect_beat("scale CTU 0 TU 1", 1, 0, 1'b1, 1'b1, 0, 1'b0, 0, 0, 1'b1, 1'b0, 1'b0, zero_levels);
    levels = zero_levels;
    levels[0] = -2;
    expect_beat("scale CTU 1", 1, 0, 1'b1, 1'b1, 0, 1'b1, 0, 0, 1'b1, 1'b1, 1'b0, levels);
    model.set_scale(1, 16'h0100, 16'h0100);
    report("lambda scale latch", case_start);

    // A row that is not first and has no import is reported
    case_start = failures;
    check("no model errors so far", model.errors, 0);
    tu = blank_tu(2, 0);
    tu.first_row = 1'b0;
    $display("expecting one model error:");
    model.push_tu(tu);
    check("missing import reported", model.errors, 1);
    report("missing import", case_start);

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) $display("MODEL SELFTEST PASS");
    else $display("MODEL SELFTEST FAIL");
    $finish;
  end

endmodule
