// Tobol-RDOQ top-level testbench

`timescale 1ns/1ps

module tobol_rdoq_tb;
  import rdoq_model_pkg::*;
  import rdoq_lost_cycles_pkg::rdoq_lost_cycles;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] LAMBDA_SCALE_LUMA = 8'h04;
  localparam logic [7:0] LAMBDA_SCALE_CHROMA = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] TU_COUNT = 8'h10;
  localparam logic [7:0] ZERO_TU_COUNT = 8'h14;
  localparam logic [7:0] CTU_COUNT = 8'h18;

  // Clocks and resets
  real period_ns = 1.111;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // Coefficient stream
  logic coef_valid = 0;
  wire coef_ready;
  logic [255:0] coef_data = '0;
  logic [1:0] coef_size = '0;
  logic [1:0] coef_comp = '0;
  logic [5:0] coef_qp = '0;
  logic [15:0] coef_lambda_inv = '0;
  logic [1:0] coef_row = '0;
  logic coef_first_row = 0;
  logic coef_last_row = 0;
  logic coef_ctu_end = 0;
  logic coef_row_end = 0;
  logic [5:0] coef_slice_qp = '0;
  logic [1:0] coef_init_type = '0;
  logic coef_empty = 0;
  wire [27:0] coef_slots_free;
  wire [3:0] coef_queue_free;

  // Level stream
  wire level_valid;
  logic level_ready = 1;
  wire [255:0] level_data;
  wire [1:0] level_row;
  wire [5:0] level_cg;
  wire level_first;
  wire level_last;
  wire [1:0] level_size;
  wire [1:0] level_comp;
  wire level_cbf;
  wire [5:0] level_last_cg;
  wire [3:0] level_last_pos;
  wire level_ctu_end;
  wire level_row_end;
  wire level_empty;

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // Pass-through and test
  logic [256:0] recon_in = '0;
  wire [256:0] recon_out;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  tobol_rdoq dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .coef_size(coef_size),
    .coef_comp(coef_comp),
    .coef_qp(coef_qp),
    .coef_lambda_inv(coef_lambda_inv),
    .coef_row(coef_row),
    .coef_first_row(coef_first_row),
    .coef_last_row(coef_last_row),
    .coef_ctu_end(coef_ctu_end),
    .coef_row_end(coef_row_end),
    .coef_slice_qp(coef_slice_qp),
    .coef_init_type(coef_init_type),
    .coef_empty(coef_empty),
    .coef_slots_free(coef_slots_free),
    .coef_queue_free(coef_queue_free),
    .level_valid(level_valid),
    .level_ready(level_ready),
    .level_data(level_data),
    .level_row(level_row),
    .level_cg(level_cg),
    .level_first(level_first),
    .level_last(level_last),
    .level_size(level_size),
    .level_comp(level_comp),
    .level_cbf(level_cbf),
    .level_last_cg(level_last_cg),
    .level_last_pos(level_last_pos),
    .level_ctu_end(level_ctu_end),
    .level_row_end(level_row_end),
    .level_empty(level_empty),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .recon_in(recon_in),
    .recon_out(recon_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  rdoq_random noise;
  rdoq_scoreboard scoreboard;
  rdoq_stimulus window_source;
  rdoq_stimulus burst_source;
  longint cycle = 0;
  longint cycle_limit = 60000;
  longint last_transfer = 0;
  longint last_level = 0;
  bit checking = 1;
  bit abort_source = 0;
  int source_running = 0;
  int gap_percent = 0;
  int level_stall_percent = 0;
  bit hold_levels = 0;
  bit reverse_cgs = 0;
  rdoq_lost_cycles lost_cycles;

  // Level stream and transfer statistics
  longint beats_in = 0;
  longint coefs_in = 0;
  longint window_cycles = 0;
  longint window_coefs = 0;
  longint window_stalls = 0;
  longint stall_run = 0;
  longint longest_stall = 0;
  longint burst_cycles = 0;
  longint burst_stalls = 0;
  longint beats_out = 0;
  longint tus_out = 0;
  longint zero_tus_out = 0;
  longint ctus_out = 0;
  longint empty_out = 0;
  longint long_out = 0;
  bit counting = 1;
  bit apb_trace = 0;
  bit input_trace = 0;
  bit waiting_first = 0;
  longint release_cycle = 0;
  int restart_row = -1;
  bit restart_first_row = 0;
  int restart_size = -1;

  // Stream framing and ring watch
  longint engine_cgs[4] = '{0, 0, 0, 0};
  int beats_left = 0;
  int taken_index = -1;
  int taken_row = -1;
  bit offered_first = 1;
  bit ring_held = 0;
  bit ring_released = 0;
  longint pclk_edges = 0;
  string misses[$];

  // Beats held in the input skid, and the sideband of the cycle before
  typedef struct {
    int row;
    bit empty;
    bit first;
  } held_beat_t;
  held_beat_t held[$];
  logic [27:0] slots_before = '0;
  logic [3:0] queue_before = '0;
  longint queue_waits = 0;
  longint slot_waits = 0;

  // Level beats kept for a test's own checks
  bit keep_levels = 0;
  model_beat_t kept_levels[$];

  // End the run

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $error("%s", message);
    $finish;
  endfunction

  // Note a broken rule and let the run go on, so that one failing line lists every miss
  function automatic void note_miss(string message);
    $display("[%0d] miss: %s", cycle, message);
    misses.push_back(message);
  endfunction

  function automatic void check_misses();
    if (misses.size() > 0) fail($sformatf("%0d miss(es), first: %s", misses.size(), misses[0]));
  endfunction

  task automatic pass();
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d beats in, %0d beats out checked, %0d cycles", test_name, beats_in, beats_out, cycle);
    $display("sideband checked in %0d cycles of a queue wait and %0d of a slot wait", queue_waits, slot_waits);
    $display("BENCH PASS");
    $finish;
  endtask

  // Generate clk from +period_ns
  initial begin
    int total_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0);
    high_ps = total_ps / 2;
    forever begin
      #((total_ps - high_ps) * 1ps) clk = 1;
      #(high_ps * 1ps) clk = 0;
    end
  end

  // Start pclk at an odd offset so that its edges drift against clk
  initial begin
    #3.217ns;
    forever begin
      pclk = 1;
      #5ns pclk = 0;
      #5ns;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // Stop a run that hangs, and report progress
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit) fail($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
      if (cycle - last_transfer > 20000) fail("watchdog: no transfer on either stream for 20000 cycles");
      if (cycle % 5000 == 0 && cycle > 0)
        $display("[%0d] %s: %0d beats in, %0d TUs and %0d beats out, %0d expected pending",
                 cycle, test_name, beats_in, tus_out, beats_out, scoreboard.recording ? 0 : scoreboard.outstanding());
    end
  end

  // Check that no port is ready or valid while its reset is asserted
  initial begin
    forever begin
      @(posedge clk);
      if (!rst_n && cycle > 3) begin
        if (coef_ready !== 1'b0) fail($sformatf("coef_ready high at cycle %0d while rst_n is asserted", cycle));
        if (level_valid !== 1'b0) fail($sformatf("level_valid high at cycle %0d while rst_n is asserted", cycle));
      end
    end
  end

  // Expect pready high from the fourth pclk edge after presetn is released
  initial begin
    int edges;
    int released;
    edges = 0;
    released = 0;
    forever begin
      @(posedge pclk);
      edges++;
      released = presetn ? released + 1 : 0;
      if (!presetn && edges > 3) begin
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready high at %0t while presetn is asserted", $time));
        if (apb_prdata !== 32'd0) fail($sformatf("apb_prdata 0x%h at %0t while presetn is asserted", apb_prdata, $time));
      end
      if (released > 4 && apb_pready !== 1'b1) fail($sformatf("apb_pready low at %0t out of reset", $time));
      if (apb_trace)
        $display("[%0t] presetn %0d psel %0d penable %0d pwrite %0d paddr 0x%h pready %0d prdata 0x%h pslverr %0d",
                 $time, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pready, apb_prdata, apb_pslverr);
    end
  end

  // Check the two pass-through stages, which have no reset
  initial begin
    logic [256:0] sampled[$];
    logic [256:0] expected;
    forever begin
      @(posedge clk);
      sampled.push_back(recon_in);
      if (sampled.size() > 2) begin
        expected = sampled.pop_front();
        if (recon_out !== expected) fail($sformatf("recon_out differs from recon_in two cycles earlier at cycle %0d", cycle));
      end
      @(negedge clk);
      recon_in = {1'(noise.next()), noise.next(), noise.next(), noise.next(), noise.next()};
    end
  end

  // Count accepted beats, stalls and the four-row window
  initial begin
    bit accepted;
    forever begin
      @(posedge clk);
      accepted = coef_valid && coef_ready;
      if (accepted && waiting_first) begin
        waiting_first = 0;
        restart_row = int'(coef_row);
        restart_first_row = coef_first_row;
        restart_size = int'(coef_size);
        $display("[%0d] first beat accepted %0d cycles after rst_n was released", cycle, cycle - release_cycle);
      end
      if (accepted) begin
        beats_in++;
        if (!coef_empty) coefs_in += 16;
        last_transfer = cycle;
      end
      if (coef_valid && !coef_ready) stall_run++;
      else stall_run = 0;
      if (stall_run > longest_stall) longest_stall = stall_run;

      // Test each source for null on its own, because coverage builds evaluate both operands of &&
      if (burst_source != null) begin
        if (burst_source.burst_row >= 0 && !burst_source.burst_done) begin
          burst_cycles++;
          if (coef_valid && !coef_ready) burst_stalls++;
        end
      end
      if (window_source != null) begin
        if (window_source.active_rows() == 4) begin
          window_cycles++;
          if (accepted && !coef_empty) window_coefs += 16;
          if (coef_valid && !coef_ready) window_stalls++;
        end
      end

      if (lost_cycles != null) lost_cycles.step(window_source != null && window_source.active_rows() == 4, coef_valid && !coef_ready);
    end
  end

  // Frame the coefficient stream as the block counts it
  initial begin
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        beats_left = 0;
        held.delete();
      end
      offered_first = (beats_left == 0);
      if (rst_n && !coef_ready && held.size() == 2) check_held(held[0]);
      if (rst_n && coef_valid && coef_ready) begin
        if (offered_first) begin
          beats_left = coef_empty ? 0 : (1 << (2 * int'(coef_size))) - 1;
          taken_index = 0;
        end else begin
          beats_left--;
          taken_index++;
        end
        taken_row = int'(coef_row);
        if (!coef_empty) engine_cgs[coef_row]++;
        held.push_back('{int'(coef_row), coef_empty, offered_first});
        if (held.size() > 2) void'(held.pop_front());
      end
      slots_before = coef_slots_free;
      queue_before = coef_queue_free;
    end
  end

  // Check the sideband against the head of the input skid. With coef_ready
  // low the two-entry skid holds the last two beats taken, and the older one
  // has waited since the cycle before for room that the sideband must show as none.
  function automatic void check_held(held_beat_t head);
    int e = head.row;
    if (head.first && (head.empty || slots_before[7 * e +: 7] != 7'd0)) begin
      queue_waits++;
      if (coef_queue_free[e])
        fail($sformatf("coef_queue_free[%0d] reads 1 at cycle %0d while a TU's first beat for engine %0d waits for a queue entry",
                       e, cycle, e));
    end
    if (!head.empty && (!head.first || queue_before[e])) begin
      slot_waits++;
      if (coef_slots_free[7 * e +: 7] != 7'd0)
        fail($sformatf("coef_slots_free[%0d] reads %0d at cycle %0d while a beat for engine %0d waits for a slot",
                       e, coef_slots_free[7 * e +: 7], cycle, e));
    end
  endfunction

  // Hold coef_ready low while a full ring waits for level_ready
  always @(posedge clk)
    if (ring_held && !level_ready)
      assert (!coef_ready) else fail($sformatf("coef_ready high at cycle %0d while the full ring can free no slot", cycle));

  // Check every level beat against the model
  initial begin
    model_beat_t beat;
    string message;
    forever begin
      @(posedge clk);
      if (rst_n && level_valid && level_ready) begin
        last_transfer = cycle;
        last_level = cycle;
        beat.row = level_row;
        beat.cg = level_cg;
        beat.first = level_first;
        beat.last = level_last;
        beat.size = level_size;
        beat.comp = level_comp;
        beat.cbf = level_cbf;
        beat.last_cg = level_last_cg;
        beat.last_pos = level_last_pos;
        beat.ctu_end = level_ctu_end;
        beat.row_end = level_row_end;
        beat.empty = level_empty;
        for (int i = 0; i < 16; i++) beat.level[i] = level_data[16 * i +: 16];
        beats_out++;
        if (keep_levels) kept_levels.push_back(beat);
        if (counting) begin
          if (level_first && !level_empty) tus_out++;
          if (level_first && !level_empty && !level_cbf) zero_tus_out++;
          if (level_ctu_end) ctus_out++;
        end
        if (level_empty) empty_out++;
        for (int i = 0; i < 16; i++)
          if (beat.level[i] > 126 || beat.level[i] < -126) long_out++;
        if (checking) begin
          message = scoreboard.check(beat, cycle);
          if (message != "") fail(message);
        end
      end
    end
  end

  // Drive level_ready in bursts of random length
  initial begin
    int hold;
    hold = 0;
    forever begin
      @(negedge clk);
      if (hold_levels) begin
        level_ready = 0;
      end else if (hold > 0) begin
        hold--;
      end else if (level_stall_percent > 0 && noise.chance(level_stall_percent)) begin
        level_ready = 0;
        hold = noise.range(0, 12);
      end else begin
        level_ready = 1;
        hold = level_stall_percent > 0 ? noise.range(0, 6) : 0;
      end
    end
  end

  // Coefficient source

  // Fill the idle stream with noise
  task automatic drive_idle();
    coef_valid = 0;
    coef_data = {noise.next(), noise.next(), noise.next(), noise.next()};
    {coef_size, coef_comp, coef_qp, coef_lambda_inv, coef_row} = 28'(noise.next());
    {coef_first_row, coef_last_row, coef_ctu_end, coef_row_end, coef_empty} = 5'(noise.next());
    {coef_slice_qp, coef_init_type} = 8'(noise.next());
  endtask

  task automatic drive_beat(model_tu_t tu, int cg);
    coef_valid = 1;
    for (int i = 0; i < 16; i++) coef_data[16 * i +: 16] = tu.coef[cg][i];
    coef_size = tu.size;
    coef_comp = tu.comp;
    coef_qp = tu.qp;
    coef_lambda_inv = tu.lambda_inv;
    coef_row = tu.row;
    coef_first_row = tu.first_row;
    coef_last_row = tu.last_row;
    coef_ctu_end = tu.ctu_end;
    coef_row_end = tu.row_end;
    coef_slice_qp = tu.slice_qp;
    coef_init_type = tu.init_type;
    coef_empty = tu.empty;
  endtask

  // Read the engine space into the stimulus
  function automatic void read_space(rdoq_stimulus stimulus);
    for (int e = 0; e < 4; e++) begin
      stimulus.slots_free[e] = int'(coef_slots_free[7 * e +: 7]);
      stimulus.queue_free[e] = coef_queue_free[e];
    end
  endfunction

  // Send every TU of the stimulus, each beat held until accepted. A TU
  // goes to the scoreboard when its last beat is taken.
  task automatic run_source(rdoq_stimulus stimulus);
    model_tu_t tu;
    int beats;
    source_running++;
    @(negedge clk);
    forever begin
      read_space(stimulus);
      if (abort_source || !stimulus.waiting()) break;
      drive_idle();
      @(negedge clk);
    end
    while (!abort_source && stimulus.next(tu)) begin
      beats = rdoq_stimulus::beats_of(tu);
      for (int k = 0; k < beats; k++) begin
        if (abort_source) break;
        while (gap_percent > 0 && noise.chance(gap_percent)) begin
          drive_idle();
          @(negedge clk);
        end
        drive_beat(tu, reverse_cgs ? beats - 1 - k : k);
        forever begin
          @(posedge clk);
          if (abort_source) break;
          if (coef_ready) break;
        end
        if (abort_source) break;
        if (k == beats - 1) scoreboard.push(tu, cycle);
        if (k == beats - 1 && input_trace) $display("[%0d] took %s", cycle, scoreboard.tu_text[scoreboard.tu_text.size() - 1]);
        @(negedge clk);
      end

      // Idle while no row's next TU fits its engine
      forever begin
        read_space(stimulus);
        if (abort_source || !stimulus.waiting()) break;
        drive_idle();
        @(negedge clk);
      end
    end
    if (!abort_source) drive_idle();
    source_running--;
  endtask

  // APB master

  // Run one access from a pclk falling edge
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waited++;
      if (waited > 200) fail($sformatf("APB access to 0x%h gets no pready", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 8'(noise.next());
    apb_pwdata = 32'(noise.next());
  endtask

  task automatic apb_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    @(negedge pclk);
    apb_access(1, address, data, read_data, error);
    if (error) fail($sformatf("APB write to 0x%h gives pslverr", address));
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    @(negedge pclk);
    apb_access(0, address, 32'(noise.next()), data, error);
    if (error) fail($sformatf("APB read of 0x%h gives pslverr", address));
  endtask

  task automatic apb_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: register 0x%h reads 0x%h, expected 0x%h", what, address, data, expected));
  endtask

  task automatic apb_expect_error(bit write, logic [7:0] address);
    logic [31:0] data;
    bit error;
    @(negedge pclk);
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error) fail($sformatf("%s of 0x%h gives no pslverr", write ? "write" : "read", address));
    if (data !== 32'd0) fail($sformatf("%s of 0x%h returns prdata 0x%h, expected 0", write ? "write" : "read", address, data));
  endtask

  // Poll STATUS until the core holds the current configuration
  task automatic wait_configured();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(STATUS, status);
      if (status == 32'h2) return;
    end
    fail($sformatf("STATUS stays 0x%h, the core does not take the configuration", status));
  endtask

  // Common steps

  // Release presetn, then rst_n
  task automatic start_resets();
    rst_n = 0;
    presetn = 0;
    repeat (6) @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
  endtask

  // Wait for every expected beat, then a while longer for a surplus one
  task automatic drain();
    while (source_running > 0) @(posedge clk);
    if (scoreboard.recording) begin
      last_level = cycle;
      while (cycle - last_level < 2000) @(posedge clk);
      return;
    end
    last_level = cycle;
    while (scoreboard.outstanding() > 0) begin
      @(posedge clk);
      if (cycle - last_level > 10000) fail({"beats missing at the end:", scoreboard.missing()});
    end
    repeat (1000) @(posedge clk);
    if (scoreboard.outstanding() > 0) fail({"beats missing at the end:", scoreboard.missing()});
  endtask

  // Compare the status counters with the level stream, once the snapshot has caught up
  task automatic check_counters(string what);
    repeat (20) @(negedge pclk);
    apb_expect(TU_COUNT, 32'(tus_out), {what, ", TU_COUNT"});
    apb_expect(ZERO_TU_COUNT, 32'(zero_tus_out), {what, ", ZERO_TU_COUNT"});
    apb_expect(CTU_COUNT, 32'(ctus_out), {what, ", CTU_COUNT"});
    $display("[%0d] counters agree: %0d TUs, %0d with cbf 0, %0d CTU ends", cycle, tus_out, zero_tus_out, ctus_out);
  endtask

  // Read the counters while they change. Every snapshot lies between the
  // previous one and the level stream seen so far.
  task automatic watch_counters();
    logic [31:0] tu_last = 0;
    logic [31:0] ctu_last = 0;
    logic [31:0] data;
    int reads = 0;
    repeat (20) @(negedge pclk);
    while (source_running > 0) begin
      apb_read(TU_COUNT, data);
      if (data < tu_last || longint'(data) > tus_out)
        fail($sformatf("TU_COUNT reads %0d after %0d, with %0d TUs sent", data, tu_last, tus_out));
      tu_last = data;
      apb_read(CTU_COUNT, data);
      if (data < ctu_last || longint'(data) > ctus_out)
        fail($sformatf("CTU_COUNT reads %0d after %0d, with %0d CTU ends sent", data, ctu_last, ctus_out));
      ctu_last = data;
      reads += 2;
    end
    $display("[%0d] %0d counter reads in traffic, last TU_COUNT %0d", cycle, reads, tu_last);
  endtask

  task automatic run_traffic(rdoq_stimulus stimulus);
    $display("[%0d] %s: %0d rows in %0d pictures", cycle, test_name, stimulus.row_count(), stimulus.pictures);
    run_source(stimulus);
    $display("[%0d] source done: %0d TUs, %0d CGs, %0d CTUs", cycle, stimulus.total_tus, stimulus.total_cgs, stimulus.total_ctus);
    drain();
  endtask

  task automatic finish_replay();
    string message;
    $display("[%0d] replaying %0d inputs and %0d scale events", cycle, scoreboard.inputs.size(), scoreboard.events.size());
    message = scoreboard.replay(400);
    if (message != "") fail(message);
  endtask

  // Runs

  task automatic test_workload();
    rdoq_stimulus stimulus = new(seed);
    stimulus.add_picture(8, 8, 30, 1);

    // Follow with fully coded rows, 4x4 TUs on engine 0 beside 32x32 TUs on the others
    stimulus.add_picture(4, 8, 30, 1);
    stimulus.size_row(8, 2);
    for (int r = 9; r < 12; r++) stimulus.size_row(r, 5);
    window_source = stimulus;
    cycle_limit = 120000;
    run_traffic(stimulus);
    check_counters("after the workload");
    $display("%0d coefficients in %0d cycles overall, %0d in the %0d cycles with four rows open, coef_ready low in %0d of them",
             coefs_in, cycle, window_coefs, window_cycles, window_stalls);
    $display("FIGURE coefs_per_cycle %0.2f", window_cycles > 0 ? real'(window_coefs) / real'(window_cycles) : 0.0);
    if (lost_cycles != null) report_lost_cycles();
  endtask

  // Print the lost cycles and check that they fill the capacity
  function automatic void report_lost_cycles();
    string complaint;
    if (lost_cycles.cycles != window_cycles)
      fail($sformatf("lost cycles: %0d cycles accounted, %0d in the window", lost_cycles.cycles, window_cycles));
    lost_cycles.report();
    complaint = lost_cycles.check();
    assert (complaint == "") else fail({"lost cycles do not add up:", complaint});
    $display("lost cycles: busy and lost lane-cycles fill the capacity of every engine");
  endfunction

  task automatic test_sizes();
    rdoq_stimulus stimulus = new(seed);
    stimulus.size_cycle = 1;
    stimulus.qp_min = 0;
    stimulus.qp_max = 51;
    stimulus.long_cg_percent = 5;
    stimulus.tie_percent = 40;
    stimulus.wide_lambda_percent = 30;
    stimulus.add_picture(4, 2, 26, 0);
    run_traffic(stimulus);
    check_counters("after every size");
  endtask

  task automatic test_backpressure();
    rdoq_stimulus stimulus = new(seed);
    stimulus.luma_coded_percent = 40;
    stimulus.chroma_coded_percent = 30;
    stimulus.split_percent = 60;
    stimulus.tie_percent = 30;
    stimulus.add_picture(5, 3, 32, 2);
    gap_percent = 30;
    level_stall_percent = 35;
    fork
      watch_counters();
    join_none
    run_traffic(stimulus);
    check_counters("after backpressure");
  endtask

  task automatic test_long_levels();
    rdoq_stimulus stimulus = new(seed);
    stimulus.qp_min = 0;
    stimulus.qp_max = 8;
    stimulus.split_percent = 15;
    stimulus.luma_coded_percent = 35;
    stimulus.chroma_coded_percent = 25;
    stimulus.long_tu_percent = 50;
    stimulus.long_cg_percent = 40;
    stimulus.zero_tu_percent = 0;
    stimulus.add_picture(4, 2, 4, 0);
    run_traffic(stimulus);
    check_counters("after long levels");
    $display("%0d levels above 126 in magnitude seen", long_out);
    if (long_out == 0) fail("no level above 126 reached the level stream");
  endtask

  task automatic test_zero_tus();
    rdoq_stimulus stimulus = new(seed);
    stimulus.qp_min = 38;
    stimulus.qp_max = 51;
    stimulus.lambda_luma = 400;
    stimulus.lambda_chroma = 500;
    stimulus.density = 15;
    stimulus.amplitude = 1;
    stimulus.zero_tu_percent = 40;
    stimulus.split_percent = 60;
    stimulus.luma_coded_percent = 40;
    stimulus.chroma_coded_percent = 40;
    stimulus.add_picture(4, 3, 45, 1);
    run_traffic(stimulus);
    check_counters("after zero TUs");
    $display("%0d of %0d TUs have cbf 0", zero_tus_out, tus_out);
    if (zero_tus_out * 4 < tus_out) fail("fewer than a quarter of the TUs have cbf 0");
  endtask

  // Use sparse CTUs so that long rows stay short in cycles
  function automatic void sparse(rdoq_stimulus stimulus);
    stimulus.split_percent = 70;
    stimulus.luma_coded_percent = 12;
    stimulus.chroma_coded_percent = 8;
  endfunction

  task automatic test_handoff();
    rdoq_stimulus stimulus = new(seed);
    int heavy;
    sparse(stimulus);
    stimulus.add_picture(8, 4, 30, 1);
    stimulus.add_picture(5, 3, 24, 2);
    stimulus.add_picture(2, 3, 36, 0);
    stimulus.add_picture(3, 3, 28, 1);
    stimulus.add_picture(1, 3, 33, 2);
    stimulus.add_picture(4, 2, 22, 0);

    // Rows of one CTU must still hand their states on at the row's end
    stimulus.add_picture(6, 1, 32, 1);

    // Let engine 0 export twice while engine 1 is still held by a heavy row.
    // The second export must wait until engine 1 has loaded the first.
    stimulus.add_picture(2, 2, 40, 1);
    stimulus.add_picture(2, 2, 20, 2);
    stimulus.add_picture(2, 2, 48, 0);
    heavy = stimulus.row_count() - 5;
    stimulus.shape_row(heavy, 1, 0);
    stimulus.shape_row(heavy + 1, 0, 1);
    stimulus.mark_row(heavy + 2, 1, 0, 0);
    stimulus.shape_row(heavy + 3, 0, 1);
    stimulus.shape_row(heavy + 4, 0, 1);
    stimulus.tie_percent = 50;
    fork
      begin
        while (!stimulus.rows[heavy].finished) @(posedge clk);
        hold_levels = 1;
        $display("[%0d] row %0d sent, level_ready held low while engine 0 exports twice", cycle, heavy);
        repeat (2500) @(posedge clk);
        hold_levels = 0;
      end
    join_none
    run_traffic(stimulus);
    check_counters("after the handoffs");
  endtask

  task automatic test_core_reset();
    rdoq_stimulus stimulus;
    logic [31:0] data;
    bit error;
    longint mark;
    int after_beats[3] = '{600, 1100, 350};
    int hold_cycles[3] = '{30, 4, 70};
    logic [15:0] luma[3] = '{16'h0300, 16'h0060, 16'h0200};
    logic [15:0] chroma[3] = '{16'h0060, 16'h0320, 16'h00A0};
    longint tus_before;

    // Configure scales away from their defaults, the last write of three counting
    wait_configured();
    apb_write(LAMBDA_SCALE_LUMA, 32'h0000_0200);
    apb_write(LAMBDA_SCALE_LUMA, 32'h0000_00C0);
    apb_write(LAMBDA_SCALE_CHROMA, 32'h0000_01A0);
    wait_configured();
    apb_expect(LAMBDA_SCALE_LUMA, 32'h0000_00C0, "after two writes");
    scoreboard.set_scale(16'h00C0, 16'h01A0);
    stimulus = new(seed);
    stimulus.add_picture(4, 4, 30, 1);
    fork
      run_source(stimulus);
    join_none

    // Reset the core three times at different points of a picture
    for (int round = 0; round < 3; round++) begin
      mark = beats_in;
      wait (beats_in > mark + after_beats[round] && tus_out > 20);
      @(negedge clk);
      rst_n = 0;
      abort_source = 1;
      scoreboard.reset();
      mark = beats_in;
      tus_before = tus_out;
      $display("[%0d] rst_n asserted after %0d beats in, %0d TUs out", cycle, beats_in, tus_out);
      while (source_running > 0) @(posedge clk);
      tus_out = 0;
      zero_tus_out = 0;
      ctus_out = 0;

      // Offer the next picture's first beat throughout the reset
      abort_source = 0;
      stimulus = new(seed + 1000 * (round + 1));
      stimulus.small_start = 1;
      stimulus.add_picture(4, 3, 27 + 4 * round, (round + 2) % 3);
      fork
        run_source(stimulus);
      join_none

      // Write and read APB while the core is in reset
      @(negedge pclk);
      apb_access(1, LAMBDA_SCALE_LUMA, 32'(luma[round]), data, error);
      if (error) fail("APB write during core reset gives pslverr");
      @(negedge pclk);
      apb_access(1, LAMBDA_SCALE_CHROMA, 32'(chroma[round]), data, error);
      if (error) fail("APB write during core reset gives pslverr");
      @(negedge pclk);
      apb_access(0, TU_COUNT, 0, data, error);
      if (error) fail("APB read during core reset gives pslverr");
      if (data == 0 || longint'(data) > tus_before)
        fail($sformatf("TU_COUNT reads %0d during core reset, not a snapshot of the %0d TUs sent before it", data, tus_before));
      scoreboard.set_scale(luma[round], chroma[round]);
      repeat (hold_cycles[round]) @(negedge clk);
      if (beats_in != mark) fail("a beat was accepted while rst_n was asserted");
      rst_n = 1;
      release_cycle = cycle;
      waiting_first = 1;
      $display("[%0d] rst_n released with a beat offered, scales 0x%h and 0x%h", cycle, luma[round], chroma[round]);
    end

    // Check the last picture to its end against the reset model
    while (source_running > 0) @(posedge clk);
    drain();
    wait_configured();
    check_counters("after the core resets");
  endtask

  task automatic test_apb_reset();
    rdoq_stimulus stimulus = new(seed);
    logic [31:0] data;
    bit error;
    longint presetn_release;

    wait_configured();
    apb_write(LAMBDA_SCALE_LUMA, 32'h0000_0060);
    apb_write(LAMBDA_SCALE_CHROMA, 32'h0000_0300);
    wait_configured();
    scoreboard.set_scale(16'h0060, 16'h0300);
    scoreboard.recording = 1;
    checking = 1;

    stimulus.luma_coded_percent = 40;
    stimulus.chroma_coded_percent = 30;
    stimulus.add_picture(4, 4, 30, 1);
    stimulus.add_picture(4, 2, 34, 2);
    fork
      run_source(stimulus);
    join_none
    wait (beats_in > 1500);

    // Reset APB alone, then access it in the first pclk cycle after release
    @(negedge pclk);
    presetn = 0;
    $display("[%0d] presetn asserted", cycle);
    repeat (3) @(negedge pclk);
    presetn = 1;
    presetn_release = cycle;
    apb_access(0, LAMBDA_SCALE_LUMA, 0, data, error);
    if (error || data !== 32'h0000_0100) fail($sformatf("first read after presetn gives 0x%h, pslverr %0d", data, error));
    $display("[%0d] presetn released, first access read 0x%h", cycle, data);
    scoreboard.add_event(16'h0100, 16'h0100, presetn_release);
    apb_expect(CTRL, 32'h1, "after presetn");
    apb_expect(LAMBDA_SCALE_CHROMA, 32'h100, "after presetn");

    while (source_running > 0) @(posedge clk);
    drain();
    finish_replay();
    wait_configured();
    check_counters("after the APB reset");
  endtask

  task automatic test_apb_scale();
    rdoq_stimulus stimulus = new(seed);
    logic [31:0] data;
    longint write_cycle;
    bit error;

    // Check the register map, leaving the first cycles after presetn to apb_reset
    repeat (8) @(negedge pclk);
    apb_expect(CTRL, 32'h1, "reset value");
    apb_expect(LAMBDA_SCALE_LUMA, 32'h100, "reset value");
    apb_expect(LAMBDA_SCALE_CHROMA, 32'h100, "reset value");
    apb_expect(TU_COUNT, 0, "reset value");
    apb_expect(ZERO_TU_COUNT, 0, "reset value");
    apb_expect(CTU_COUNT, 0, "reset value");
    wait_configured();
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_expect(CTRL, 32'h0, "RW");
    apb_write(CTRL, 32'hFFFF_FFFF);
    apb_expect(CTRL, 32'h1, "RW");
    apb_write(LAMBDA_SCALE_LUMA, 32'hFFFF_A5C3);
    apb_expect(LAMBDA_SCALE_LUMA, 32'h0000_A5C3, "RW");
    apb_write(LAMBDA_SCALE_CHROMA, 32'h1234_5A3C);
    apb_expect(LAMBDA_SCALE_CHROMA, 32'h0000_5A3C, "RW");
    apb_expect(LAMBDA_SCALE_LUMA, 32'h0000_A5C3, "RW");
    apb_write(LAMBDA_SCALE_LUMA, 32'h0000_0100);
    apb_write(LAMBDA_SCALE_CHROMA, 32'h0000_0100);
    apb_expect_error(1, STATUS);
    apb_expect_error(1, TU_COUNT);
    apb_expect_error(1, ZERO_TU_COUNT);
    apb_expect_error(1, CTU_COUNT);
    apb_expect_error(0, 8'h1C);
    apb_expect_error(1, 8'h1C);
    apb_expect_error(0, 8'h40);
    apb_expect_error(1, 8'h80);
    apb_expect_error(0, 8'hFC);
    apb_expect(TU_COUNT, 0, "after a RO write");
    apb_expect(CTU_COUNT, 0, "after a RO write");
    apb_expect(LAMBDA_SCALE_LUMA, 32'h100, "after pslverr writes");
    apb_expect(CTRL, 32'h1, "after pslverr writes");
    wait_configured();
    $display("[%0d] register map checked", cycle);

    // Write the scales in mid-traffic
    scoreboard.recording = 1;
    scoreboard.set_scale(16'h0100, 16'h0100);
    stimulus.luma_coded_percent = 40;
    stimulus.chroma_coded_percent = 30;
    stimulus.add_picture(4, 5, 30, 1);
    fork
      run_source(stimulus);
    join_none
    wait (beats_in > 800);
    @(negedge pclk);
    write_cycle = cycle;
    apb_access(1, LAMBDA_SCALE_LUMA, 32'h0000_0040, data, error);
    scoreboard.add_event(16'h0040, 16'h0100, write_cycle);
    $display("[%0d] LAMBDA_SCALE_LUMA written to 0x40 in mid-traffic", cycle);
    wait (beats_in > 1700);
    @(negedge pclk);
    write_cycle = cycle;
    apb_access(1, LAMBDA_SCALE_CHROMA, 32'h0000_0400, data, error);
    scoreboard.add_event(16'h0040, 16'h0400, write_cycle);
    $display("[%0d] LAMBDA_SCALE_CHROMA written to 0x400 in mid-traffic", cycle);
    while (source_running > 0) @(posedge clk);
    drain();
    finish_replay();
    check_counters("after the scale writes");

    // Stop the counters with count_en 0
    apb_write(CTRL, 32'h0);
    wait_configured();
    counting = 0;
    stimulus = new(seed + 7);
    sparse(stimulus);
    stimulus.add_picture(4, 2, 30, 0);
    run_source(stimulus);
    drain();
    finish_replay();
    check_counters("with count_en 0");
  endtask

  task automatic test_empty_ctu();
    rdoq_stimulus stimulus = new(seed);
    sparse(stimulus);
    stimulus.empty_ctu_percent = 35;
    stimulus.add_picture(6, 4, 30, 1);
    stimulus.add_picture(4, 3, 26, 0);
    stimulus.mark_row(0, 0, 1, 0);
    stimulus.mark_row(1, 0, 0, 1);
    stimulus.mark_row(2, 1, 0, 0);
    stimulus.mark_row(3, 0, 0, 1);
    stimulus.mark_row(5, 0, 0, 1);
    stimulus.mark_row(6, 0, 1, 1);
    stimulus.mark_row(9, 0, 0, 1);
    run_traffic(stimulus);
    check_counters("after empty CTUs");
    $display("%0d empty-CTU beats seen", empty_out);
    if (empty_out == 0) fail("no empty-CTU beat reached the level stream");
  endtask

  task automatic test_slice_qp();
    rdoq_stimulus stimulus = new(seed);
    sparse(stimulus);
    stimulus.luma_coded_percent = 25;
    stimulus.add_picture(4, 2, 8, 0);
    stimulus.add_picture(4, 2, 45, 1);
    stimulus.add_picture(4, 2, 51, 2);
    stimulus.add_picture(2, 2, 0, 2);
    stimulus.add_picture(3, 2, 17, 1);
    run_traffic(stimulus);
    check_counters("after slice QPs");
  endtask

  task automatic test_order_break();
    rdoq_stimulus stimulus = new(seed);
    stimulus.luma_coded_percent = 50;
    stimulus.chroma_coded_percent = 40;
    stimulus.tie_percent = 30;
    stimulus.wide_lambda_percent = 10;
    stimulus.add_picture(4, 6, 30, 1);
    stimulus.burst_start = 2400;
    stimulus.burst_cgs = 500;
    burst_source = stimulus;
    run_traffic(stimulus);
    check_counters("after the order break");
    $display("row %0d sent %0d CGs in one run over %0d cycles, coef_ready low in %0d of them; longest stall %0d cycles",
             stimulus.burst_row, stimulus.burst_sent, burst_cycles, burst_stalls, longest_stall);
    if (stimulus.burst_sent == 0) fail("the source never broke the order rule");
  endtask

  task automatic test_ring_full();
    rdoq_stimulus stimulus = new(seed);
    int stall;
    int room;
    longint taken_full;
    longint released;

    // Lead with one 4x4 TU, then 32x32 luma and 16x16 chroma TUs, a quarter of them long
    stimulus.split_percent = 0;
    stimulus.luma_coded_percent = 100;
    stimulus.chroma_coded_percent = 100;
    stimulus.long_tu_percent = 25;
    stimulus.small_start = 1;
    stimulus.add_picture(2, 2, 30, 1);

    // Send engine 0's TUs on coef_ready alone. The sideband only advises, so
    // a beat sent without room must wait, and this is the only way to make
    // coef_ready fall on a full ring.
    stimulus.unchecked_engine = 0;
    hold_levels = 1;

    fork
      begin
        // Wait for the stream to stop on an engine 0 beat while its queue has room
        stall = 0;
        while (stall < 256) begin
          @(posedge clk);
          if (coef_valid && !coef_ready && coef_row == 0 && coef_queue_free[0]) stall++;
          else stall = 0;
        end
        taken_full = engine_cgs[0];
        room = int'(coef_slots_free[6:0]);
        $display("[%0d] ring 0 full: %0d CGs taken for engine 0, the stream held for %0d cycles, coef_slots_free[6:0] reads %0d",
                 cycle, taken_full, stall, room);
        if (taken_full < 64) fail($sformatf("the stream stops after %0d CGs for engine 0, fewer than its 64 slots", taken_full));
        if (room != 0) note_miss($sformatf("coef_slots_free[6:0] reads %0d while ring 0 is full and its beats wait, not 0", room));

        // Keep the ring full, with the source waiting for room again after its TU in progress
        stimulus.unchecked_engine = -1;
        ring_held = 1;
        repeat (600) @(posedge clk);
        if (engine_cgs[0] != taken_full) fail("a CG for the full ring was taken while level_ready was low");

        // Let the levels go and wait for a slot to free
        hold_levels = 0;
        @(posedge clk);
        released = cycle;
        while (!coef_ready) begin
          @(posedge clk);
          if (cycle - released > 400) fail("coef_ready stays low 400 cycles after level_ready rose");
        end
        ring_held = 0;
        $display("[%0d] coef_ready rose %0d cycles after level_ready", cycle, cycle - released);

        // Expect the sideband to rise once the TU in progress is in and a slot frees
        while (beats_left > 0) @(posedge clk);
        released = cycle;
        while (coef_slots_free[6:0] == 7'd0 || coef_slots_free[6:0] > 7'd64) begin
          @(posedge clk);
          if (cycle - released > 400) begin
            note_miss($sformatf("coef_slots_free[6:0] reads %0d 400 cycles after the TU in progress was taken", coef_slots_free[6:0]));
            break;
          end
        end
        $display("[%0d] coef_slots_free[6:0] reads %0d, %0d cycles after the TU in progress was taken",
                 cycle, coef_slots_free[6:0], cycle - released);
        ring_released = 1;
      end
    join_none

    run_traffic(stimulus);
    check_counters("after the full ring");
    $display("%0d CGs through ring 0, index wrapped %0d times", engine_cgs[0], engine_cgs[0] / 64);
    if (!ring_released) fail("ring 0 was never full and released");
    if (engine_cgs[0] < 128) fail("ring 0 did not wrap");
    check_misses();
  endtask

  task automatic test_reset_mid_tu();
    rdoq_stimulus stimulus;
    logic [31:0] data;
    bit error;
    longint edges;
    longint mark;
    int waits;

    // Start a read at the release of presetn. apb_pready stays 0 for two pclk
    // edges and rises at the third, so the access has two wait states.
    wait_configured();
    apb_write(LAMBDA_SCALE_LUMA, 32'h0000_0180);
    wait_configured();
    @(negedge pclk);
    presetn = 0;
    repeat (3) @(negedge pclk);
    presetn = 1;
    edges = pclk_edges;
    apb_access(0, LAMBDA_SCALE_LUMA, 0, data, error);
    waits = int'(pclk_edges - edges) - 2;
    $display("[%0d] first APB read after presetn: 0x%h, pslverr %0d, %0d wait states", cycle, data, error, waits);
    if (error || data !== 32'h0000_0100) fail($sformatf("first read after presetn gives 0x%h, pslverr %0d", data, error));
    if (waits != 2) note_miss($sformatf("the first access after presetn has %0d wait states, not 2", waits));
    wait_configured();
    scoreboard.set_scale(16'h0100, 16'h0100);

    // Send 32x32 TUs until engine 2 has taken beats 0 to 10 of one
    stimulus = new(seed);
    stimulus.split_percent = 0;
    stimulus.luma_coded_percent = 100;
    stimulus.chroma_coded_percent = 100;
    stimulus.add_picture(4, 3, 30, 1);
    fork
      run_source(stimulus);
    join_none
    do @(negedge clk); while (!(taken_row == 2 && taken_index == 10 && coef_size == 3 && beats_left > 0));

    // Reset the core and drop valid with it, which ends the TU in progress
    rst_n = 0;
    abort_source = 1;
    drive_idle();
    scoreboard.reset();
    mark = beats_in;
    $display("[%0d] rst_n asserted after beat 10 of a 32x32 TU for engine 2, coef_valid dropped", cycle);
    while (source_running > 0) @(posedge clk);
    repeat (40) @(negedge clk);
    if (coef_valid) fail("the source still offers a beat in reset");
    if (beats_in != mark) fail("a beat was accepted while rst_n was asserted");
    if (coef_slots_free !== {4{7'd64}} || coef_queue_free !== 4'hF)
      fail($sformatf("in reset the sideband reads slots 0x%h and queues %b, not 64 and 1 for every engine", coef_slots_free, coef_queue_free));
    tus_out = 0;
    zero_tus_out = 0;
    ctus_out = 0;

    // Restart at a picture's first row, with a 32x32 TU offered from the release
    rst_n = 1;
    release_cycle = cycle;
    waiting_first = 1;
    abort_source = 0;
    stimulus = new(seed + 1);
    stimulus.split_percent = 0;
    stimulus.luma_coded_percent = 100;
    stimulus.add_picture(4, 3, 27, 2);
    $display("[%0d] rst_n released, restarting with %0d rows", cycle, stimulus.row_count());
    fork
      run_source(stimulus);
    join_none
    while (beats_in == mark) begin
      @(posedge clk);
      if (cycle - release_cycle > 2000) fail("no beat is taken 2000 cycles after rst_n was released");
    end
    if (!restart_first_row || restart_row != 0 || restart_size != 3)
      fail($sformatf("the first beat after the reset is for row %0d, first_row %0d, size %0d, not the 32x32 TU that starts row 0",
                     restart_row, restart_first_row, restart_size));

    // Check every level of the restarted picture
    while (source_running > 0) @(posedge clk);
    $display("[%0d] source done: %0d TUs, %0d CGs, %0d CTUs", cycle, stimulus.total_tus, stimulus.total_cgs, stimulus.total_ctus);
    drain();
    wait_configured();
    check_counters("after the core reset");
    check_misses();
  endtask

  task automatic test_mixed_rows();
    rdoq_stimulus stimulus = new(seed);

    // Give engine 0's rows only 4x4 TUs and the other rows 32x32 luma with 16x16 chroma
    stimulus.split_percent = 0;
    stimulus.engine_split_percent[0] = 100;
    stimulus.luma_coded_percent = 100;
    stimulus.chroma_coded_percent = 100;
    stimulus.add_picture(8, 8, 30, 1);
    window_source = stimulus;
    cycle_limit = 120000;
    run_traffic(stimulus);
    check_counters("after the mixed rows");
    $display("%0d coefficients in %0d cycles overall, %0d in the %0d cycles with four rows open, coef_ready low in %0d of them",
             coefs_in, cycle, window_coefs, window_cycles, window_stalls);
    $display("FIGURE mixed_coefs_per_cycle %0.2f", window_cycles > 0 ? real'(window_coefs) / real'(window_cycles) : 0.0);
  endtask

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

  task automatic test_rice_suffix();
    model_tu_t tu;
    logic signed [15:0] coefficients[16] = '{0, 0, 0, 0, 0, 2842, 0, -1799, -619, 0, -983, 0, -4016, -3037, 0, 0};
    int expected[16] = '{0, 0, 0, 0, 0, 28, 0, -18, -6, 0, -9, 0, -39, -30, 0, 0};
    string code;
    int wrong;
    model_beat_t beat;
    int row_qp[4] = '{39, 29, 35, 30};
    int row_lambda[4] = '{3483, 1954, 1685, 517};
    int row_coefficients[4][16] = '{'{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -3568, 0, 0, 0, 15632, 0},
                                    '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 11895, 0, 0, 0, 0, 0},
                                    '{0, 0, 0, 0, 0, 14591, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
                                    '{0, 13358, 0, 0, 0, -883, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}};

    // Check the model's remainder lengths over the lane's 14-bit remainder
    if (remainder_code(4, 0) != "111100" || remainder_code(6, 0) != "11111000" || remainder_code(8, 1) != "1111000")
      fail("the bench's binarization of coeff_abs_level_remaining is wrong");
    for (int k = 0; k <= 4; k++) begin
      wrong = 0;
      for (int r = 0; r < (1 << 14); r++) begin
        code = remainder_code(r, k);
        if (rice_bits(r, k) != code.len()) begin
          if (wrong == 0)
            note_miss($sformatf("model rice_bits(%0d, %0d) is %0d, the binarization %s has %0d bins",
                                r, k, rice_bits(r, k), code, code.len()));
          wrong++;
        end
      end
      $display("[%0d] rice_bits with k = %0d: %0d of %0d remainders differ from the binarization", cycle, k, wrong, 1 << 14);
    end

    // Return the configuration to its reset values
    wait_configured();
    apb_write(CTRL, 32'h1);
    apb_write(LAMBDA_SCALE_LUMA, 32'h100);
    apb_write(LAMBDA_SCALE_CHROMA, 32'h100);
    wait_configured();
    scoreboard.set_scale(16'h0100, 16'h0100);

    // Send one 4x4 luma TU whose levels turn on the suffix length
    tu.size = 0;
    tu.comp = 0;
    tu.qp = 14;
    tu.lambda_inv = 1052;
    tu.row = 0;
    tu.first_row = 1;
    tu.last_row = 1;
    tu.ctu_end = 1;
    tu.row_end = 1;
    tu.slice_qp = 30;
    tu.init_type = 0;
    tu.empty = 0;
    for (int k = 0; k < 64; k++)
      for (int i = 0; i < 16; i++) tu.coef[k][i] = k == 0 ? coefficients[i] : 16'sd0;
    kept_levels.delete();
    keep_levels = 1;
    @(negedge clk);
    drive_beat(tu, 0);
    do @(posedge clk); while (!coef_ready);
    scoreboard.push(tu, cycle);
    @(negedge clk);
    drive_idle();
    drain();
    keep_levels = 0;

    // Compare with the levels worked out by hand as well as with the model
    if (kept_levels.size() != 1) fail($sformatf("the TU gives %0d level beats, not 1", kept_levels.size()));
    beat = kept_levels[0];
    $display("[%0d] levels %s", cycle, format_beat(beat));
    if (!beat.cbf || beat.last_cg != 0 || beat.last_pos != 12)
      note_miss($sformatf("cbf %0d, last_cg %0d, last_pos %0d, not 1, 0 and 12", beat.cbf, beat.last_cg, beat.last_pos));
    foreach (expected[i])
      if (beat.level[i] != expected[i]) note_miss($sformatf("level %0d at raster %0d, expected %0d", beat.level[i], i, expected[i]));

    // Send a picture of four rows of one CTU, one row for each engine. Each
    // CTU holds four copies of a one-CG TU, one for every lane, whose first
    // level above 1 is chosen between L0 and L0 - 1 by less than one bit of
    // the escape suffix, so a wrong suffix length in any lane changes a level.
    $display("[%0d] four rows of escape-length ties, checked against the model", cycle);
    for (int r = 0; r < 4; r++)
      for (int copy = 0; copy < 4; copy++) begin
        tu.qp = 6'(row_qp[r]);
        tu.lambda_inv = 16'(row_lambda[r]);
        tu.row = 2'(r);
        tu.first_row = r == 0;
        tu.last_row = r == 3;
        tu.ctu_end = copy == 3;
        tu.row_end = copy == 3;
        for (int i = 0; i < 16; i++) tu.coef[0][i] = 16'(row_coefficients[r][i]);
        @(negedge clk);
        drive_beat(tu, 0);
        do @(posedge clk); while (!coef_ready);
        scoreboard.push(tu, cycle);
      end
    @(negedge clk);
    drive_idle();
    drain();
    check_misses();
  endtask

  task automatic test_queue_overrun();
    model_tu_t tu;
    int ctus = 200;
    int taken = 0;
    int waits = 0;
    int stall = 0;
    longint queue_mark = queue_waits;
    bit stopped = 0;

    // Offer a row of empty CTUs for engine 0 on coef_ready alone, with level_ready held low
    wait_configured();
    hold_levels = 1;
    fork
      begin
        while (stall < 256) begin
          @(posedge clk);
          if (coef_valid && !coef_ready) begin
            stall++;
            waits++;
            if (coef_queue_free[0])
              fail($sformatf("coef_queue_free[0] reads 1 at cycle %0d while an empty-CTU beat for engine 0 waits, %0d taken",
                             cycle, taken));
          end else begin
            stall = 0;
          end
        end
        $display("[%0d] stream held for %0d cycles after %0d empty-CTU beats, coef_queue_free[0] reads %0d, %0d wait cycles",
                 cycle, stall, taken, coef_queue_free[0], waits);
        if (taken < 64) fail($sformatf("the stream stops after %0d empty-CTU beats, fewer than the 64 queue entries", taken));
        stopped = 1;
        hold_levels = 0;
      end
    join_none

    for (int c = 0; c < ctus; c++) begin
      // Fill the fields that an empty-CTU beat leaves unread with noise
      tu.size = 2'(noise.next());
      tu.comp = 2'(noise.next());
      tu.qp = 6'(noise.next());
      tu.lambda_inv = 16'(noise.next());
      tu.row = 0;
      tu.first_row = 1;
      tu.last_row = 1;
      tu.ctu_end = 1;
      tu.row_end = c == ctus - 1;
      tu.slice_qp = 30;
      tu.init_type = 1;
      tu.empty = 1;
      for (int k = 0; k < 64; k++)
        for (int i = 0; i < 16; i++) tu.coef[k][i] = 16'(noise.next());
      @(negedge clk);
      drive_beat(tu, 0);
      do @(posedge clk); while (!coef_ready);
      taken++;
      scoreboard.push(tu, cycle);
    end
    @(negedge clk);
    drive_idle();
    if (!stopped) fail($sformatf("the row of %0d empty CTUs never stopped the stream", ctus));
    drain();

    // Expect every queue entry back once the levels have left
    if (coef_queue_free !== 4'hF || coef_slots_free !== {4{7'd64}})
      fail($sformatf("after the drain the sideband reads slots 0x%h and queues %b", coef_slots_free, coef_queue_free));
    $display("[%0d] %0d empty CTUs out, sideband checked in %0d cycles of a queue wait", cycle, ctus, queue_waits - queue_mark);
    if (queue_waits == queue_mark) fail("no queue wait was seen at the head of the input skid");
  endtask

  // Select and run the test
  string chain[$];
  bit fixed_seed;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    apb_trace = $test$plusargs("apb_trace");
    input_trace = $test$plusargs("input_trace");

    // Send a TU's CGs from k = N-1 down (reverse), the interface's order, or
    // from k = 0 up (scan), which the write path takes as the wrong CGs.
    begin
      string order = "reverse";
      void'($value$plusargs("cg_order=%s", order));
      if (order == "reverse") reverse_cgs = 1;
      else if (order != "scan") fail({"+cg_order takes scan or reverse, not ", order});
    end

    // Account lost cycles only with the probes bound (tests/lost_cycles/run.sh)
    if ($test$plusargs("lost_cycles")) lost_cycles = new();

    // Split a chain of tests (+test=a,b), which run one after another
    begin
      int start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          chain.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
    end
    fixed_seed = $value$plusargs("seed=%d", seed);
    test_name = chain[0];
    if (!fixed_seed) seed = name_seed(test_name);
    noise = new(seed ^ 32'h5EED_0001);
    scoreboard = new(4);
    $display("%s: seed %0d, clk period %0.3f ns, CGs in %s order", test_name, seed, period_ns, reverse_cgs ? "reverse" : "scan");
    start_resets();
    if (lost_cycles != null && lost_cycles.missing() != "") fail({"+lost_cycles, but no probe is bound for the", lost_cycles.missing()});
    foreach (chain[t]) begin
      test_name = chain[t];
      if (t > 0) begin
        if (!fixed_seed) seed = name_seed(test_name);
        $display("[%0d] %s: seed %0d, next in the chain", cycle, test_name, seed);
      end
      run_test(test_name);
    end
    pass();
  end

  function automatic int unsigned name_seed(string name);
    int unsigned value = 1;
    foreach (name[i]) value = value * 31 + int'(name[i]);
    return value;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "sizes": test_sizes();
      "backpressure": test_backpressure();
      "long_levels": test_long_levels();
      "zero_tus": test_zero_tus();
      "handoff": test_handoff();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb_scale": test_apb_scale();
      "empty_ctu": test_empty_ctu();
      "slice_qp": test_slice_qp();
      "order_break": test_order_break();
      "ring_full": test_ring_full();
      "reset_mid_tu": test_reset_mid_tu();
      "mixed_rows": test_mixed_rows();
      "rice_suffix": test_rice_suffix();
      "queue_overrun": test_queue_overrun();
      default: fail({"unknown test ", name});
    endcase
  endtask
endmodule
