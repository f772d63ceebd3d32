// Tobol-RDOQ top

module tobol_rdoq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [255:0] coef_data,
  input  logic [1:0]   coef_size,
  input  logic [1:0]   coef_comp,
  input  logic [5:0]   coef_qp,
  input  logic [15:0]  coef_lambda_inv,
  input  logic [1:0]   coef_row,
  input  logic         coef_first_row,
  input  logic         coef_last_row,
  input  logic         coef_ctu_end,
  input  logic         coef_row_end,
  input  logic [5:0]   coef_slice_qp,
  input  logic [1:0]   coef_init_type,
  input  logic         coef_empty,
  output logic [27:0]  coef_slots_free,
  output logic [3:0]   coef_queue_free,

  output logic         level_valid,
  input  logic         level_ready,
  output logic [255:0] level_data,
  output logic [1:0]   level_row,
  output logic [5:0]   level_cg,
  output logic         level_first,
  output logic         level_last,
  output logic [1:0]   level_size,
  output logic [1:0]   level_comp,
  output logic         level_cbf,
  output logic [5:0]   level_last_cg,
  output logic [3:0]   level_last_pos,
  output logic         level_ctu_end,
  output logic         level_row_end,
  output logic         level_empty,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [256:0] recon_in,
  output logic [256:0] recon_out,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 18 to 16 belong to the top's own flops and are stitched by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  localparam int HEADER_WIDTH = 26;

  logic core_rst_n;
  logic core_rst;
  logic apb_rst_n;
  logic apb_rst;

  logic        config_request;
  logic [32:0] config_copy;
  logic        config_acknowledge;
  logic        config_loaded;
  logic        count_enable;
  logic [15:0] lambda_scale_luma;
  logic [15:0] lambda_scale_chroma;
  logic        status_request;
  logic [95:0] status_copy;
  logic        status_acknowledge;

  logic [7:0]       bank_write_enable;
  logic [6:0]       bank_write_address;
  logic [255:0]     bank_write_data;
  logic [7:0]       bank_read_enable;
  logic [7:0][6:0]  bank_read_address;
  logic [7:0][63:0] bank_read_data;
  logic [7:0][7:0]  bank_grant;

  logic [3:0]  tu_valid;
  logic [1:0]  tu_size;
  logic [1:0]  tu_comp;
  logic [5:0]  tu_qp;
  logic [15:0] tu_lambda_inv;
  logic        tu_first_row;
  logic        tu_last_row;
  logic        tu_ctu_end;
  logic        tu_row_end;
  logic        tu_empty;
  logic [5:0]  tu_slice_qp;
  logic [1:0]  tu_init_type;
  logic [3:0]  tu_credit;
  logic [3:0]  slot_written;
  logic [3:0]  slot_free;

  logic [7:0]       rd_req_valid;
  logic [7:0]       rd_req_ready;
  logic [7:0][5:0]  rd_req_slot;
  logic [7:0]       rd_req_half;
  logic [7:0]       rd_rsp_valid;
  logic [7:0][63:0] rd_rsp_data;

  logic [3:0]                   lvl_valid;
  logic [3:0]                   lvl_ready;
  logic [3:0][63:0]             lvl_data;
  logic [3:0][1:0]              lvl_quarter;
  logic [3:0][5:0]              lvl_cg;
  logic [3:0]                   lvl_first;
  logic [3:0]                   lvl_last;
  logic [3:0][1:0]              lvl_size;
  logic [3:0][1:0]              lvl_comp;
  logic [3:0]                   lvl_cbf;
  logic [3:0][5:0]              lvl_last_cg;
  logic [3:0][3:0]              lvl_last_pos;
  logic [3:0]                   lvl_ctu_end;
  logic [3:0]                   lvl_row_end;
  logic [3:0]                   lvl_empty;
  logic [3:0][HEADER_WIDTH-1:0] lvl_header;

  logic [3:0]       ctx_out_valid;
  logic [3:0]       ctx_out_ready;
  logic [3:0][63:0] ctx_out_data;
  logic [3:0]       ctx_in_valid;
  logic [3:0]       ctx_in_ready;
  logic [3:0][63:0] ctx_in_data;

  logic [3:0] stat_tu;
  logic [3:0] stat_zero_tu;
  logic [3:0] stat_ctu;

  logic [256:0] recon_middle;

  // Synchronize the resets
  rdoq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .test_mode  (test_mode),
    .reset_n_in (rst_n),
    .reset_n_out(core_rst_n)
  );

  rdoq_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .test_mode  (test_mode),
    .reset_n_in (presetn),
    .reset_n_out(apb_rst_n)
  );

  assign core_rst = !core_rst_n;
  assign apb_rst  = !apb_rst_n;

  // APB registers and the core's copy of the configuration
  rdoq_apb_regs u_apb_regs (
    .pclk              (pclk),
    .rst               (apb_rst),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .config_request    (config_request),
    .config_copy       (config_copy),
    .config_acknowledge(config_acknowledge),
    .config_loaded     (config_loaded),
    .status_request    (status_request),
    .status_copy       (status_copy),
    .status_acknowledge(status_acknowledge)
  );

  rdoq_config_sync u_config_sync (
    .clk                (clk),
    .rst                (core_rst),
    .config_request     (config_request),
    .config_copy        (config_copy),
    .config_acknowledge (config_acknowledge),
    .config_loaded      (config_loaded),
    .count_enable       (count_enable),
    .lambda_scale_luma  (lambda_scale_luma),
    .lambda_scale_chroma(lambda_scale_chroma)
  );

  rdoq_status_counters u_status_counters (
    .clk               (clk),
    .rst               (core_rst),
    .count_enable      (count_enable),
    .stat_tu           (stat_tu),
    .stat_zero_tu      (stat_zero_tu),
    .stat_ctu          (stat_ctu),
    .status_request    (status_request),
    .status_copy       (status_copy),
    .status_acknowledge(status_acknowledge)
  );

  // Write coefficients into the banks
  rdoq_write_path u_write_path (
    .clk               (clk),
    .rst               (core_rst),
    .config_loaded     (config_loaded),
    .coef_valid        (coef_valid),
    .coef_ready        (coef_ready),
    .coef_data         (coef_data),
    .coef_size         (coef_size),
    .coef_comp         (coef_comp),
    .coef_qp           (coef_qp),
    .coef_lambda_inv   (coef_lambda_inv),
    .coef_row          (coef_row),
    .coef_first_row    (coef_first_row),
    .coef_last_row     (coef_last_row),
    .coef_ctu_end      (coef_ctu_end),
    .coef_row_end      (coef_row_end),
    .coef_slice_qp     (coef_slice_qp),
    .coef_init_type    (coef_init_type),
    .coef_empty        (coef_empty),
    .coef_slots_free   (coef_slots_free),
    .coef_queue_free   (coef_queue_free),
    .bank_write_enable (bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .tu_valid          (tu_valid),
    .tu_size           (tu_size),
    .tu_comp           (tu_comp),
    .tu_qp             (tu_qp),
    .tu_lambda_inv     (tu_lambda_inv),
    .tu_first_row      (tu_first_row),
    .tu_last_row       (tu_last_row),
    .tu_ctu_end        (tu_ctu_end),
    .tu_row_end        (tu_row_end),
    .tu_empty          (tu_empty),
    .tu_slice_qp       (tu_slice_qp),
    .tu_init_type      (tu_init_type),
    .tu_credit         (tu_credit),
    .slot_written      (slot_written),
    .slot_free         (slot_free)
  );

  // Banks, word w of a slot in bank 4 * (slot & 1) + w
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    rdoq_bank u_bank (
      .clk          (clk),
      .read_enable  (bank_read_enable[b]),
      .read_address (bank_read_address[b]),
      .read_data    (bank_read_data[b]),
      .write_enable (bank_write_enable[b]),
      .write_address(bank_write_address),
      .write_data   (bank_write_data[64*(b%4) +: 64])
    );
  end

  // Read path, port 2e + p for engine e port p
  rdoq_bank_arbiter u_bank_arbiter (
    .clk              (clk),
    .rst              (core_rst),
    .request_valid    (rd_req_valid),
    .request_ready    (rd_req_ready),
    .request_slot     (rd_req_slot),
    .request_half     (rd_req_half),
    .bank_read_enable (bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_grant       (bank_grant)
  );

  rdoq_read_crossbar u_read_crossbar (
    .clk           (clk),
    .rst           (core_rst),
    .bank_grant    (bank_grant),
    .bank_read_data(bank_read_data),
    .response_valid(rd_rsp_valid),
    .response_data (rd_rsp_data)
  );

  // Merge the level ports
  for (genvar e = 0; e < 4; e++) begin : gen_level_header
    assign lvl_header[e] = {lvl_cg[e], lvl_first[e], lvl_last[e], lvl_size[e], lvl_comp[e], lvl_cbf[e],
                            lvl_last_cg[e], lvl_last_pos[e], lvl_ctu_end[e], lvl_row_end[e], lvl_empty[e]};
  end

  rdoq_level_merge #(
    .HEADER_WIDTH(HEADER_WIDTH)
  ) u_level_merge (
    .clk         (clk),
    .rst         (core_rst),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (lvl_ready),
    .lvl_data    (lvl_data),
    .lvl_quarter (lvl_quarter),
    .lvl_header  (lvl_header),
    .level_valid (level_valid),
    .level_ready (level_ready),
    .level_data  (level_data),
    .level_row   (level_row),
    .level_header({level_cg, level_first, level_last, level_size, level_comp, level_cbf,
                   level_last_cg, level_last_pos, level_ctu_end, level_row_end, level_empty})
  );

  // Hand context state from engine e to engine e + 1
  for (genvar e = 0; e < 4; e++) begin : gen_handoff
    rdoq_handoff_link u_handoff_link (
      .clk         (clk),
      .rst         (core_rst),
      .source_valid(ctx_out_valid[e]),
      .source_ready(ctx_out_ready[e]),
      .source_data (ctx_out_data[e]),
      .sink_valid  (ctx_in_valid[(e+1)%4]),
      .sink_ready  (ctx_in_ready[(e+1)%4]),
      .sink_data   (ctx_in_data[(e+1)%4])
    );
  end

  // Pass the reconstructed pixels through, stage 1 at the north end and stage 2 at the south end
  rdoq_recon_stage #(
    .WIDTH(257)
  ) u_recon_north (
    .clk     (clk),
    .data_in (recon_in),
    .data_out(recon_middle)
  );

  rdoq_recon_stage #(
    .WIDTH(257)
  ) u_recon_south (
    .clk     (clk),
    .data_in (recon_middle),
    .data_out(recon_out)
  );

  // Engines
  rdoq_engine u_engine0 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[3:0]),
    .scan_out               (scan_out[3:0]),
    .tu_valid               (tu_valid[0]),
    .tu_size                (tu_size),
    .tu_comp                (tu_comp),
    .tu_qp                  (tu_qp),
    .tu_lambda_inv          (tu_lambda_inv),
    .tu_first_row           (tu_first_row),
    .tu_last_row            (tu_last_row),
    .tu_ctu_end             (tu_ctu_end),
    .tu_row_end             (tu_row_end),
    .tu_empty               (tu_empty),
    .tu_slice_qp            (tu_slice_qp),
    .tu_init_type           (tu_init_type),
    .tu_credit              (tu_credit[0]),
    .rd_req_valid           (rd_req_valid[1:0]),
    .rd_req_ready           (rd_req_ready[1:0]),
    .rd_req_slot            (rd_req_slot[1:0]),
    .rd_req_word            (rd_req_half[1:0]),
    .rd_rsp_valid           (rd_rsp_valid[1:0]),
    .rd_rsp_data            (rd_rsp_data[1:0]),
    .slot_written           (slot_written[0]),
    .slot_free              (slot_free[0]),
    .lvl_valid              (lvl_valid[0]),
    .lvl_ready              (lvl_ready[0]),
    .lvl_data               (lvl_data[0]),
    .lvl_quarter            (lvl_quarter[0]),
    .lvl_cg                 (lvl_cg[0]),
    .lvl_first              (lvl_first[0]),
    .lvl_last               (lvl_last[0]),
    .lvl_size               (lvl_size[0]),
    .lvl_comp               (lvl_comp[0]),
    .lvl_cbf                (lvl_cbf[0]),
    .lvl_last_cg            (lvl_last_cg[0]),
    .lvl_last_pos           (lvl_last_pos[0]),
    .lvl_ctu_end            (lvl_ctu_end[0]),
    .lvl_row_end            (lvl_row_end[0]),
    .lvl_empty              (lvl_empty[0]),
    .ctx_out_valid          (ctx_out_valid[0]),
    .ctx_out_ready          (ctx_out_ready[0]),
    .ctx_out_data           (ctx_out_data[0]),
    .ctx_in_valid           (ctx_in_valid[0]),
    .ctx_in_ready           (ctx_in_ready[0]),
    .ctx_in_data            (ctx_in_data[0]),
    .cfg_lambda_scale_luma  (lambda_scale_luma),
    .cfg_lambda_scale_chroma(lambda_scale_chroma),
    .stat_tu                (stat_tu[0]),
    .stat_zero_tu           (stat_zero_tu[0]),
    .stat_ctu               (stat_ctu[0])
  );

  rdoq_engine u_engine1 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4]),
    .tu_valid               (tu_valid[1]),
    .tu_size                (tu_size),
    .tu_comp                (tu_comp),
    .tu_qp                  (tu_qp),
    .tu_lambda_inv          (tu_lambda_inv),
    .tu_first_row           (tu_first_row),
    .tu_last_row            (tu_last_row),
    .tu_ctu_end             (tu_ctu_end),
    .tu_row_end             (tu_row_end),
    .tu_empty               (tu_empty),
    .tu_slice_qp            (tu_slice_qp),
    .tu_init_type           (tu_init_type),
    .tu_credit              (tu_credit[1]),
    .rd_req_valid           (rd_req_valid[3:2]),
    .rd_req_ready           (rd_req_ready[3:2]),
    .rd_req_slot            (rd_req_slot[3:2]),
    .rd_req_word            (rd_req_half[3:2]),
    .rd_rsp_valid           (rd_rsp_valid[3:2]),
    .rd_rsp_data            (rd_rsp_data[3:2]),
    .slot_written           (slot_written[1]),
    .slot_free              (slot_free[1]),
    .lvl_valid              (lvl_valid[1]),
    .lvl_ready              (lvl_ready[1]),
    .lvl_data               (lvl_data[1]),
    .lvl_quarter            (lvl_quarter[1]),
    .lvl_cg                 (lvl_cg[1]),
    .lvl_first              (lvl_first[1]),
    .lvl_last               (lvl_last[1]),
    .lvl_size               (lvl_size[1]),
    .lvl_comp               (lvl_comp[1]),
    .lvl_cbf                (lvl_cbf[1]),
    .lvl_last_cg            (lvl_last_cg[1]),
    .lvl_last_pos           (lvl_last_pos[1]),
    .lvl_ctu_end            (lvl_ctu_end[1]),
    .lvl_row_end            (lvl_row_end[1]),
    .lvl_empty              (lvl_empty[1]),
    .ctx_out_valid          (ctx_out_valid[1]),
    .ctx_out_ready          (ctx_out_ready[1]),
    .ctx_out_data           (ctx_out_data[1]),
    .ctx_in_valid           (ctx_in_valid[1]),
    .ctx_in_ready           (ctx_in_ready[1]),
    .ctx_in_data            (ctx_in_data[1]),
    .cfg_lambda_scale_luma  (lambda_scale_luma),
    .cfg_lambda_scale_chroma(lambda_scale_chroma),
    .stat_tu                (stat_tu[1]),
    .stat_zero_tu           (stat_zero_tu[1]),
    .stat_ctu               (stat_ctu[1])
  );

  rdoq_engine u_engine2 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8]),
    .tu_valid               (tu_valid[2]),
    .tu_size                (tu_size),
    .tu_comp                (tu_comp),
    .tu_qp                  (tu_qp),
    .tu_lambda_inv          (tu_lambda_inv),
    .tu_first_row           (tu_first_row),
    .tu_last_row            (tu_last_row),
    .tu_ctu_end             (tu_ctu_end),
    .tu_row_end             (tu_row_end),
    .tu_empty               (tu_empty),
    .tu_slice_qp            (tu_slice_qp),
    .tu_init_type           (tu_init_type),
    .tu_credit              (tu_credit[2]),
    .rd_req_valid           (rd_req_valid[5:4]),
    .rd_req_ready           (rd_req_ready[5:4]),
    .rd_req_slot            (rd_req_slot[5:4]),
    .rd_req_word            (rd_req_half[5:4]),
    .rd_rsp_valid           (rd_rsp_valid[5:4]),
    .rd_rsp_data            (rd_rsp_data[5:4]),
    .slot_written           (slot_written[2]),
    .slot_free              (slot_free[2]),
    .lvl_valid              (lvl_valid[2]),
    .lvl_ready              (lvl_ready[2]),
    .lvl_data               (lvl_data[2]),
    .lvl_quarter            (lvl_quarter[2]),
    .lvl_cg                 (lvl_cg[2]),
    .lvl_first              (lvl_first[2]),
    .lvl_last               (lvl_last[2]),
    .lvl_size               (lvl_size[2]),
    .lvl_comp               (lvl_comp[2]),
    .lvl_cbf                (lvl_cbf[2]),
    .lvl_last_cg            (lvl_last_cg[2]),
    .lvl_last_pos           (lvl_last_pos[2]),
    .lvl_ctu_end            (lvl_ctu_end[2]),
    .lvl_row_end            (lvl_row_end[2]),
    .lvl_empty              (lvl_empty[2]),
    .ctx_out_valid          (ctx_out_valid[2]),
    .ctx_out_ready          (ctx_out_ready[2]),
    .ctx_out_data           (ctx_out_data[2]),
    .ctx_in_valid           (ctx_in_valid[2]),
    .ctx_in_ready           (ctx_in_ready[2]),
    .ctx_in_data            (ctx_in_data[2]),
    .cfg_lambda_scale_luma  (lambda_scale_luma),
    .cfg_lambda_scale_chroma(lambda_scale_chroma),
    .stat_tu                (stat_tu[2]),
    .stat_zero_tu           (stat_zero_tu[2]),
    .stat_ctu               (stat_ctu[2])
  );

  rdoq_engine u_engine3 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12]),
    .tu_valid               (tu_valid[3]),
    .tu_size                (tu_size),
    .tu_comp                (tu_comp),
    .tu_qp                  (tu_qp),
    .tu_lambda_inv          (tu_lambda_inv),
    .tu_first_row           (tu_first_row),
    .tu_last_row            (tu_last_row),
    .tu_ctu_end             (tu_ctu_end),
    .tu_row_end             (tu_row_end),
    .tu_empty               (tu_empty),
    .tu_slice_qp            (tu_slice_qp),
    .tu_init_type           (tu_init_type),
    .tu_credit              (tu_credit[3]),
    .rd_req_valid           (rd_req_valid[7:6]),
    .rd_req_ready           (rd_req_ready[7:6]),
    .rd_req_slot            (rd_req_slot[7:6]),
    .rd_req_word            (rd_req_half[7:6]),
    .rd_rsp_valid           (rd_rsp_valid[7:6]),
    .rd_rsp_data            (rd_rsp_data[7:6]),
    .slot_written           (slot_written[3]),
    .slot_free              (slot_free[3]),
    .lvl_valid              (lvl_valid[3]),
    .lvl_ready              (lvl_ready[3]),
    .lvl_data               (lvl_data[3]),
    .lvl_quarter            (lvl_quarter[3]),
    .lvl_cg                 (lvl_cg[3]),
    .lvl_first              (lvl_first[3]),
    .lvl_last               (lvl_last[3]),
    .lvl_size               (lvl_size[3]),
    .lvl_comp               (lvl_comp[3]),
    .lvl_cbf                (lvl_cbf[3]),
    .lvl_last_cg            (lvl_last_cg[3]),
    .lvl_last_pos           (lvl_last_pos[3]),
    .lvl_ctu_end            (lvl_ctu_end[3]),
    .lvl_row_end            (lvl_row_end[3]),
    .lvl_empty              (lvl_empty[3]),
    .ctx_out_valid          (ctx_out_valid[3]),
    .ctx_out_ready          (ctx_out_ready[3]),
    .ctx_out_data           (ctx_out_data[3]),
    .ctx_in_valid           (ctx_in_valid[3]),
    .ctx_in_ready           (ctx_in_ready[3]),
    .ctx_in_data            (ctx_in_data[3]),
    .cfg_lambda_scale_luma  (lambda_scale_luma),
    .cfg_lambda_scale_chroma(lambda_scale_chroma),
    .stat_tu                (stat_tu[3]),
    .stat_zero_tu           (stat_zero_tu[3]),
    .stat_ctu               (stat_ctu[3])
  );

  // Leave the top's own chains to scan insertion
  assign scan_out[18:16] = 3'd0;

endmodule
