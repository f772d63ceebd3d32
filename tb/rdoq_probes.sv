// Probes for the lost-cycle accounting

// Every RTL name that the accounting reads is in the bind statements at the
// end of this file. The file is compiled only by tests/lost_cycles/run.sh,
// because the sign-off bench must not reach inside the design.

module rdoq_engine_probe
  import rdoq_lost_cycles_pkg::*;
(
  input logic             clk,
  input int               lane_count,
  input logic [LANES-1:0] issuing,
  input logic [LANES-1:0] holding,
  input logic [LANES-1:0] lane_ready,
  input logic [1:0]       lane_next,
  input logic             open,
  input logic             update_phase,
  input logic             start_phase,
  input logic             cg_waiting,
  input logic             empty_beat,
  input logic             decision_full,
  input logic             cost_full,
  input logic             level_full,
  input logic             level_port_held,
  input logic             fetching,
  input logic             queue_waiting,
  input logic             store_read,
  input logic             store_write,
  input logic             store_both
);

  int engine = -1;

  // Take the engine number from the instance path (u_engine0 to u_engine3)
  initial begin
    string path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "u_engine" && path[i + 8] inside {["0":"3"]}) engine = path[i + 8] - "0";
    if (engine < 0) $fatal(1, "%s: no engine number in the path", path);
    if (lane_count != LANES) $fatal(1, "%s: the probe taps %0d lanes, the engine has %0d", path, LANES, lane_count);
    engine_bound[engine] = 1;
  end

  always @(negedge clk) begin
    engine_tap[engine] = '{
      issuing:         issuing,
      holding:         holding,
      lane_ready:      lane_ready,
      lane_next:       int'(lane_next),
      open:            open,
      update_phase:    update_phase,
      start_phase:     start_phase,
      cg_waiting:      cg_waiting,
      empty_beat:      empty_beat,
      decision_full:   decision_full,
      cost_full:       cost_full,
      level_full:      level_full,
      level_port_held: level_port_held,
      fetching:        fetching,
      queue_waiting:   queue_waiting,
      store_read:      store_read,
      store_write:     store_write,
      store_both:      store_both
    };
  end

endmodule

module rdoq_top_probe
  import rdoq_lost_cycles_pkg::*;
(
  input logic                     clk,
  input logic                     config_loaded,
  input logic                     beat_valid,
  input logic                     beat_accept,
  input logic                     tu_open,
  input logic [1:0]               beat_row,
  input logic                     ring_block,
  input logic                     queue_block,
  input logic [ENGINES-1:0]       descriptor_valid,
  input logic [2*ENGINES-1:0]     bank_wait
);

  initial top_bound = 1;

  always @(negedge clk) begin
    top_tap.config_loaded = config_loaded;
    top_tap.blocked       = beat_valid && !beat_accept;
    top_tap.ring_block    = ring_block;
    top_tap.queue_block   = queue_block;
    top_tap.row           = int'(beat_row);
    top_tap.bank_wait     = bank_wait;

    // A TU is being written while it is part-way in, at the skid's head, or its descriptor is on the way
    for (int e = 0; e < ENGINES; e++)
      top_tap.writing[e] = descriptor_valid[e] || ((beat_valid || tu_open) && beat_row == 2'(e));
  end

endmodule

// Bind into modules that stand once per engine and once in the top. A
// netlist or a flattened design has no such instances, so the probes vanish.
bind rdoq_sequencer rdoq_engine_probe u_lost_cycles_probe (
  .clk             (clk),
  .lane_count      ($bits(u_dispatch.cg_valid)),
  .issuing         ({g_lane[3].u_lane.buffer_full && g_lane[3].u_lane.advance,
                     g_lane[2].u_lane.buffer_full && g_lane[2].u_lane.advance,
                     g_lane[1].u_lane.buffer_full && g_lane[1].u_lane.advance,
                     g_lane[0].u_lane.buffer_full && g_lane[0].u_lane.advance}),
  .holding         ({g_lane[3].u_lane.buffer_full, g_lane[2].u_lane.buffer_full,
                     g_lane[1].u_lane.buffer_full, g_lane[0].u_lane.buffer_full}),
  .lane_ready      (u_dispatch.cg_ready),
  .lane_next       (u_dispatch.lane_next),
  .open            (open),
  .update_phase    (state inside {DRAIN, UPDATE, UPDATE_WAIT}
                    || (state == BETWEEN && item_valid && !(item_ctu_start && item_row_start))),
  .start_phase     (state inside {START, START_WAIT} || (state == BETWEEN && item_valid && item_ctu_start && item_row_start)),
  .cg_waiting      (u_dispatch.head_valid),
  .empty_beat      (u_dispatch.head_valid && u_dispatch.head_item.empty),
  .decision_full   (u_dispatch.need_info && u_dispatch.info_full),
  .cost_full       (!u_dispatch.cost_room),
  .level_full      (u_dispatch.cost_room && !u_dispatch.room),
  .level_port_held (u_output.lvl_valid && !u_output.lvl_ready),
  .fetching        (u_fetch.stage_valid || u_fetch.active_valid || u_cg_buffer.flag_pointer != u_cg_buffer.alloc_pointer),
  .queue_waiting   (u_tu_queue.head_valid || u_tu_queue.arrival_valid),
  .store_read      (u_level_store.read_grant),
  .store_write     (u_level_store.write_grant),
  .store_both      (u_level_store.read_valid && u_level_store.write_valid)
);

bind rdoq_write_path rdoq_top_probe u_lost_cycles_probe (
  .clk             (clk),
  .config_loaded   (config_loaded),
  .beat_valid      (beat_valid),
  .beat_accept     (beat_accept),
  .tu_open         (beat_index != 6'd0),
  .beat_row        (beat_row),
  .ring_block      (!beat_empty && !slot_available),
  .queue_block     (tu_first_beat && !credit_available),
  .descriptor_valid(descriptor_valid),
  .bank_wait       (u_bank_arbiter.head_valid & ~u_bank_arbiter.head_taken)
);
