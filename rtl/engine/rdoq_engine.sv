// RDOQ engine partition

module rdoq_engine
  import rdoq_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         tu_valid,
  input  logic [1:0]   tu_size,
  input  logic [1:0]   tu_comp,
  input  logic [5:0]   tu_qp,
  input  logic [15:0]  tu_lambda_inv,
  input  logic         tu_first_row,
  input  logic         tu_last_row,
  input  logic         tu_ctu_end,
  input  logic         tu_row_end,
  input  logic         tu_empty,
  input  logic [5:0]   tu_slice_qp,
  input  logic [1:0]   tu_init_type,
  output logic         tu_credit,

  output logic [1:0]   rd_req_valid,
  input  logic [1:0]   rd_req_ready,
  output logic [11:0]  rd_req_slot,
  output logic [1:0]   rd_req_word,
  input  logic [1:0]   rd_rsp_valid,
  input  logic [127:0] rd_rsp_data,
  input  logic         slot_written,
  output logic         slot_free,

  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [63:0]  lvl_data,
  output logic [1:0]   lvl_quarter,
  output logic [5:0]   lvl_cg,
  output logic         lvl_first,
  output logic         lvl_last,
  output logic [1:0]   lvl_size,
  output logic [1:0]   lvl_comp,
  output logic         lvl_cbf,
  output logic [5:0]   lvl_last_cg,
  output logic [3:0]   lvl_last_pos,
  output logic         lvl_ctu_end,
  output logic         lvl_row_end,
  output logic         lvl_empty,

  output logic         ctx_out_valid,
  input  logic         ctx_out_ready,
  output logic [63:0]  ctx_out_data,
  input  logic         ctx_in_valid,
  output logic         ctx_in_ready,
  input  logic [63:0]  ctx_in_data,

  input  logic [15:0]  cfg_lambda_scale_luma,
  input  logic [15:0]  cfg_lambda_scale_chroma,

  output logic         stat_tu,
  output logic         stat_zero_tu,
  output logic         stat_ctu
);

  // Re-register the reset at the partition edge. Output valid and pulse
  // registers also clear on the incoming reset, so that they are low from
  // the first edge at which the engine is in reset.
  logic rst;
  logic port_reset;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  assign port_reset = rst || !rst_n;

  // Scan chains are stitched after synthesis
  logic [4:0] scan_unused;

  assign scan_unused = {scan_in, test_mode};
  assign scan_out    = 4'd0;

  // Queue descriptors
  descriptor_t tu_descriptor;
  logic        desc_valid;
  descriptor_t desc;
  logic        desc_pop;

  assign tu_descriptor.size       = tu_size;
  assign tu_descriptor.comp       = tu_comp;
  assign tu_descriptor.qp         = tu_qp;
  assign tu_descriptor.lambda_inv = tu_lambda_inv;
  assign tu_descriptor.first_row  = tu_first_row;
  assign tu_descriptor.last_row   = tu_last_row;
  assign tu_descriptor.ctu_end    = tu_ctu_end;
  assign tu_descriptor.row_end    = tu_row_end;
  assign tu_descriptor.empty      = tu_empty;
  assign tu_descriptor.slice_qp   = tu_slice_qp;
  assign tu_descriptor.init_type  = tu_init_type;

  rdoq_tu_queue u_tu_queue (
    .clk          (clk),
    .rst          (rst),
    .port_reset   (port_reset),
    .scan_en      (scan_en),
    .tu_valid     (tu_valid),
    .tu_descriptor(tu_descriptor),
    .tu_credit    (tu_credit),
    .head_valid   (desc_valid),
    .head         (desc),
    .pop          (desc_pop)
  );

  // Fetch and prequantize
  logic                       alloc_valid;
  logic                       alloc_ready;
  logic [ENTRY_BITS-1:0]      alloc_entry;
  item_t                      alloc_item;
  logic [1:0]                 word_valid;
  logic [1:0][ENTRY_BITS-1:0] word_entry;
  logic [1:0]                 word_half;
  logic [1:0][3:0][13:0]      word_level;
  logic [1:0][3:0][3:0]       word_error;
  logic [1:0][3:0]            word_sign;
  logic [1:0]                 word_nonzero;
  logic [1:0]                 word_greater;
  logic [1:0]                 word_long;
  logic                       release_valid;

  rdoq_fetch u_fetch (
    .clk                    (clk),
    .rst                    (rst),
    .port_reset             (port_reset),
    .scan_en                (scan_en),
    .desc_valid             (desc_valid),
    .desc                   (desc),
    .desc_pop               (desc_pop),
    .cfg_lambda_scale_luma  (cfg_lambda_scale_luma),
    .cfg_lambda_scale_chroma(cfg_lambda_scale_chroma),
    .rd_req_valid           (rd_req_valid),
    .rd_req_ready           (rd_req_ready),
    .rd_req_slot            (rd_req_slot),
    .rd_req_word            (rd_req_word),
    .rd_rsp_valid           (rd_rsp_valid),
    .rd_rsp_data            (rd_rsp_data),
    .slot_written           (slot_written),
    .slot_free              (slot_free),
    .alloc_valid            (alloc_valid),
    .alloc_ready            (alloc_ready),
    .alloc_entry            (alloc_entry),
    .alloc_item             (alloc_item),
    .word_valid             (word_valid),
    .word_entry             (word_entry),
    .word_half              (word_half),
    .word_level             (word_level),
    .word_error             (word_error),
    .word_sign              (word_sign),
    .word_nonzero           (word_nonzero),
    .word_greater           (word_greater),
    .word_long              (word_long),
    .release_valid          (release_valid)
  );

  // Buffer CGs and form neighbour flags
  logic              head_valid;
  item_t             head_item;
  cg_context_t       head_context;
  logic              head_long;
  logic [16*14-1:0]  head_level;
  logic [16*4-1:0]   head_error;
  logic [15:0]       head_sign;
  logic              head_pop;

  rdoq_cg_buffer u_cg_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .alloc_valid  (alloc_valid),
    .alloc_ready  (alloc_ready),
    .alloc_entry  (alloc_entry),
    .alloc_item   (alloc_item),
    .word_valid   (word_valid),
    .word_entry   (word_entry),
    .word_half    (word_half),
    .word_level   (word_level),
    .word_error   (word_error),
    .word_sign    (word_sign),
    .word_nonzero (word_nonzero),
    .word_greater (word_greater),
    .word_long    (word_long),
    .release_valid(release_valid),
    .head_valid   (head_valid),
    .head_item    (head_item),
    .head_context (head_context),
    .head_long    (head_long),
    .head_level   (head_level),
    .head_error   (head_error),
    .head_sign    (head_sign),
    .head_pop     (head_pop)
  );

  // Dispatch CGs and sequence CTUs
  logic             item_ctu_start;
  logic             item_row_start;
  logic             item_first_row;
  logic             item_last_row;
  logic [5:0]       item_slice_qp;
  logic [1:0]       item_init_type;
  logic             item_taken;
  logic             item_ctu_end;
  logic             item_row_end;
  logic             sequence_open;
  logic             ctu_restart;
  logic [LANES-1:0] cg_valid;
  logic [LANES-1:0] cg_ready;
  logic [16*14-1:0] cg_level;
  logic [16*4-1:0]  cg_err;
  logic [15:0]      cg_sign;
  logic [5:0]       cg_index;
  logic [2:0]       cg_x;
  logic [2:0]       cg_y;
  logic [1:0]       cg_size;
  logic             cg_chroma;
  logic [15:0]      cg_rl;
  logic             cg_csbf_right;
  logic             cg_csbf_below;
  logic             cg_prev_gt1;
  logic [7:0]       cg_cost_addr;
  logic [7:0]       cg_level_addr;
  logic             cg_long;
  logic [8:0]       cost_release;
  logic [8:0]       level_release;
  logic             info_push;
  tu_info_t         info;
  logic             info_full;

  rdoq_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk           (clk),
    .rst           (rst),
    .head_valid    (head_valid),
    .head_item     (head_item),
    .head_context  (head_context),
    .head_long     (head_long),
    .head_level    (head_level),
    .head_error    (head_error),
    .head_sign     (head_sign),
    .head_pop      (head_pop),
    .item_ctu_start(item_ctu_start),
    .item_row_start(item_row_start),
    .item_first_row(item_first_row),
    .item_last_row (item_last_row),
    .item_slice_qp (item_slice_qp),
    .item_init_type(item_init_type),
    .open          (sequence_open),
    .item_taken    (item_taken),
    .item_ctu_end  (item_ctu_end),
    .item_row_end  (item_row_end),
    .cg_valid      (cg_valid),
    .cg_ready      (cg_ready),
    .cg_level      (cg_level),
    .cg_err        (cg_err),
    .cg_sign       (cg_sign),
    .cg_index      (cg_index),
    .cg_x          (cg_x),
    .cg_y          (cg_y),
    .cg_size       (cg_size),
    .cg_chroma     (cg_chroma),
    .cg_rl         (cg_rl),
    .cg_csbf_right (cg_csbf_right),
    .cg_csbf_below (cg_csbf_below),
    .cg_prev_gt1   (cg_prev_gt1),
    .cg_cost_addr  (cg_cost_addr),
    .cg_level_addr (cg_level_addr),
    .cg_long       (cg_long),
    .cost_release  (cost_release),
    .level_release (level_release),
    .info_push     (info_push),
    .info          (info),
    .info_full     (info_full)
  );

  logic                   cmd_valid;
  logic [1:0]             cmd_op;
  logic [5:0]             cmd_slice_qp;
  logic [1:0]             cmd_init_type;
  logic                   context_busy;
  logic                   export_start;
  logic                   export_busy;
  logic                   import_full;
  logic                   import_drop;
  logic [LANES-1:0]       lane_idle;
  logic                   ctr_clear;
  logic [76*22-1:0]       ctx_cost;
  logic [LANES*76*5-1:0]  lane_ctr;

  rdoq_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .item_valid    (head_valid),
    .item_ctu_start(item_ctu_start),
    .item_row_start(item_row_start),
    .item_first_row(item_first_row),
    .item_slice_qp (item_slice_qp),
    .item_init_type(item_init_type),
    .open          (sequence_open),
    .item_taken    (item_taken),
    .item_ctu_end  (item_ctu_end),
    .item_row_end  (item_row_end),
    .item_last_row (item_last_row),
    .item_empty    (head_item.empty),
    .lanes_idle    (&lane_idle),
    .ctu_restart   (ctu_restart),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_slice_qp  (cmd_slice_qp),
    .cmd_init_type (cmd_init_type),
    .busy          (context_busy),
    .export_start  (export_start),
    .export_busy   (export_busy),
    .import_full   (import_full),
    .import_drop   (import_drop)
  );

  // Keep context states and costs
  rdoq_ctx_unit #(
    .LANES(LANES)
  ) u_ctx_unit (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_slice_qp (cmd_slice_qp),
    .cmd_init_type(cmd_init_type),
    .busy         (context_busy),
    .lane_ctr     (lane_ctr),
    .ctr_clear    (ctr_clear),
    .ctx_cost     (ctx_cost),
    .export_start (export_start),
    .export_busy  (export_busy),
    .ctx_out_valid(ctx_out_valid),
    .ctx_out_ready(ctx_out_ready),
    .ctx_out_data (ctx_out_data),
    .ctx_in_valid (ctx_in_valid),
    .ctx_in_ready (ctx_in_ready),
    .ctx_in_data  (ctx_in_data),
    .import_full  (import_full),
    .import_drop  (import_drop)
  );

  // Choose levels in the lanes
  logic [LANES-1:0]        res_valid;
  logic [LANES-1:0]        res_ready;
  logic [LANES-1:0][7:0]   res_cost_addr;
  logic [LANES-1:0][127:0] res_cost_word;
  logic [LANES-1:0][7:0]   res_level_addr;
  logic [LANES-1:0]        res_long;
  logic [LANES-1:0][255:0] res_levels;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rdoq_lane #(
      .LANE(lane)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .cg_valid      (cg_valid[lane]),
      .cg_ready      (cg_ready[lane]),
      .cg_level      (cg_level),
      .cg_err        (cg_err),
      .cg_sign       (cg_sign),
      .cg_index      (cg_index),
      .cg_x          (cg_x),
      .cg_y          (cg_y),
      .cg_size       (cg_size),
      .cg_chroma     (cg_chroma),
      .cg_rl         (cg_rl),
      .cg_csbf_right (cg_csbf_right),
      .cg_csbf_below (cg_csbf_below),
      .cg_prev_gt1   (cg_prev_gt1),
      .cg_cost_addr  (cg_cost_addr),
      .cg_level_addr (cg_level_addr),
      .cg_long       (cg_long),
      .ctx_cost      (ctx_cost),
      .res_valid     (res_valid[lane]),
      .res_ready     (res_ready[lane]),
      .res_cost_addr (res_cost_addr[lane]),
      .res_cost_word (res_cost_word[lane]),
      .res_level_addr(res_level_addr[lane]),
      .res_long      (res_long[lane]),
      .res_levels    (res_levels[lane]),
      .ctr           (lane_ctr[76*5*lane +: 76*5]),
      .ctr_clear     (ctr_clear),
      .idle          (lane_idle[lane])
    );
  end

  // Write results into both stores
  logic         cost_write_valid;
  logic         cost_write_ready;
  logic [7:0]   cost_write_address;
  logic [127:0] cost_write_data;
  logic         level_write_valid;
  logic         level_write_ready;
  logic [7:0]   level_write_address;
  logic [63:0]  level_write_data;
  logic [8:0]   cost_written;

  rdoq_result_writer #(
    .LANES(LANES)
  ) u_result_writer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .restart            (ctu_restart),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_cost_addr      (res_cost_addr),
    .res_cost_word      (res_cost_word),
    .res_level_addr     (res_level_addr),
    .res_long           (res_long),
    .res_levels         (res_levels),
    .cost_write_valid   (cost_write_valid),
    .cost_write_ready   (cost_write_ready),
    .cost_write_address (cost_write_address),
    .cost_write_data    (cost_write_data),
    .level_write_valid  (level_write_valid),
    .level_write_ready  (level_write_ready),
    .level_write_address(level_write_address),
    .level_write_data   (level_write_data),
    .cost_written       (cost_written)
  );

  logic         cost_read_valid;
  logic         cost_read_ready;
  logic [7:0]   cost_read_address;
  logic [127:0] cost_read_data;

  rdoq_cost_store u_cost_store (
    .clk            (clk),
    .rst            (rst),
    .write_valid    (cost_write_valid),
    .write_ready    (cost_write_ready),
    .write_address  (cost_write_address),
    .write_data     (cost_write_data),
    .read_valid     (cost_read_valid),
    .read_ready     (cost_read_ready),
    .read_address   (cost_read_address),
    .read_data      (cost_read_data)
  );

  logic        level_read_valid;
  logic        level_read_ready;
  logic [7:0]  level_read_address;
  logic [63:0] level_read_data;

  rdoq_level_store u_level_store (
    .clk            (clk),
    .rst            (rst),
    .write_valid    (level_write_valid),
    .write_ready    (level_write_ready),
    .write_address  (level_write_address),
    .write_data     (level_write_data),
    .read_valid     (level_read_valid),
    .read_ready     (level_read_ready),
    .read_address   (level_read_address),
    .read_data      (level_read_data)
  );

  // Hold TU headers for the decision
  tu_info_t   info_head;
  logic       info_empty;
  logic       info_pop;
  logic [6:0] info_count_unused;

  rdoq_fifo #(
    .WIDTH($bits(tu_info_t)),
    .DEPTH(64)
  ) u_info (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (info_push),
    .push_data(info),
    .pop      (info_pop),
    .empty    (info_empty),
    .full     (info_full),
    .count    (info_count_unused),
    .head     (info_head)
  );

  // Decide and send levels
  logic      result_valid;
  decision_t result;
  logic      result_pop;

  rdoq_decision u_decision (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .info_valid     (!info_empty),
    .info           (info_head),
    .info_pop       (info_pop),
    .cost_written   (cost_written),
    .cost_release   (cost_release),
    .read_valid     (cost_read_valid),
    .read_ready     (cost_read_ready),
    .read_address   (cost_read_address),
    .read_data      (cost_read_data),
    .result_valid   (result_valid),
    .result         (result),
    .result_pop     (result_pop)
  );

  rdoq_output u_output (
    .clk            (clk),
    .rst            (rst),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result         (result),
    .result_pop     (result_pop),
    .read_valid     (level_read_valid),
    .read_ready     (level_read_ready),
    .read_address   (level_read_address),
    .read_data      (level_read_data),
    .level_release  (level_release),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_data       (lvl_data),
    .lvl_quarter    (lvl_quarter),
    .lvl_cg         (lvl_cg),
    .lvl_first      (lvl_first),
    .lvl_last       (lvl_last),
    .lvl_size       (lvl_size),
    .lvl_comp       (lvl_comp),
    .lvl_cbf        (lvl_cbf),
    .lvl_last_cg    (lvl_last_cg),
    .lvl_last_pos   (lvl_last_pos),
    .lvl_ctu_end    (lvl_ctu_end),
    .lvl_row_end    (lvl_row_end),
    .lvl_empty      (lvl_empty),
    .stat_tu        (stat_tu),
    .stat_zero_tu   (stat_zero_tu),
    .stat_ctu       (stat_ctu)
  );

endmodule
