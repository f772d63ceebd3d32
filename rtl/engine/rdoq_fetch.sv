// Coefficient fetch

module rdoq_fetch
  import rdoq_engine_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              port_reset,
  input  logic                              scan_en,

  input  logic                              desc_valid,
  input  descriptor_t                       desc,
  output logic                              desc_pop,

  input  logic [15:0]                       cfg_lambda_scale_luma,
  input  logic [15:0]                       cfg_lambda_scale_chroma,

  output logic [1:0]                        rd_req_valid,
  input  logic [1:0]                        rd_req_ready,
  output logic [11:0]                       rd_req_slot,
  output logic [1:0]                        rd_req_word,
  input  logic [1:0]                        rd_rsp_valid,
  input  logic [127:0]                      rd_rsp_data,
  input  logic                              slot_written,
  output logic                              slot_free,

  output logic                              alloc_valid,
  input  logic                              alloc_ready,
  input  logic [ENTRY_BITS-1:0]             alloc_entry,
  output item_t                             alloc_item,

  output logic [1:0]                        word_valid,
  output logic [1:0][ENTRY_BITS-1:0]        word_entry,
  output logic [1:0]                        word_half,
  output logic [1:0][3:0][13:0]             word_level,
  output logic [1:0][3:0][3:0]              word_error,
  output logic [1:0][3:0]                   word_sign,
  output logic [1:0]                        word_nonzero,
  output logic [1:0]                        word_greater,
  output logic [1:0]                        word_long,

  input  logic                              release_valid
);

  // Stage the descriptor with its scale
  logic        stage_valid;
  descriptor_t stage;
  logic [15:0] stage_scale;
  logic        stage_ctu_start;
  logic        stage_row_start;
  logic        ctu_start_pending;
  logic        row_start_pending;
  logic [15:0] latched_luma;
  logic [15:0] latched_chroma;
  logic        stage_advance;
  logic        active_load;

  assign stage_advance = !stage_valid || active_load;
  assign desc_pop      = desc_valid && stage_advance;

  // Latch the scales as a CTU's first descriptor is taken
  logic [15:0] luma_scale;
  logic [15:0] chroma_scale;

  assign luma_scale   = ctu_start_pending ? cfg_lambda_scale_luma : latched_luma;
  assign chroma_scale = ctu_start_pending ? cfg_lambda_scale_chroma : latched_chroma;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid       <= 1'b0;
      ctu_start_pending <= 1'b1;
      row_start_pending <= 1'b1;
    end else begin
      if (desc_pop) begin
        stage_valid       <= 1'b1;
        ctu_start_pending <= desc.ctu_end || desc.row_end;
        row_start_pending <= desc.row_end;
      end else if (active_load) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      stage             <= desc;
      stage_scale       <= (desc.comp == 2'd0) ? luma_scale : chroma_scale;
      stage_ctu_start   <= ctu_start_pending;
      stage_row_start   <= row_start_pending;
      if (ctu_start_pending) begin
        latched_luma   <= cfg_lambda_scale_luma;
        latched_chroma <= cfg_lambda_scale_chroma;
      end
    end
  end

  // Hold the active TU and its lambda product, already shifted by 8, in two
  // halves. They are added on the way into the CG buffer to keep the
  // multiply within a cycle.
  logic        active_valid;
  item_t       active;
  logic [2:0]  active_scale_index;
  logic [3:0]  active_shift;
  logic [15:0] active_product_low;
  logic [23:0] active_product_high;
  logic [23:0] active_product;
  logic [5:0]  active_index;
  logic        launch;
  logic        active_finish;
  logic [15:0] active_rl;
  logic [5:0]  qp_div6;
  logic [2:0]  qp_mod6;

  assign active_finish = launch && (active.empty || active_index == 6'd0);
  assign active_load   = stage_valid && (!active_valid || active_finish);
  assign active_product = {8'd0, active_product_low} + active_product_high;
  assign active_rl      = (active_product[23:16] != 8'd0) ? 16'hffff : active_product[15:0];
  assign qp_div6       = stage.qp / 6'd6;
  assign qp_mod6       = 3'(stage.qp % 6'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else if (active_load) begin
      active_valid <= 1'b1;
    end else if (active_finish) begin
      active_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (active_load) begin
      active             <= '0;
      active.empty       <= stage.empty;
      active.size        <= stage.size;
      active.comp        <= stage.comp;
      active.ctu_start   <= stage_ctu_start;
      active.row_start   <= stage_row_start;
      active.first_row   <= stage.first_row;
      active.slice_qp    <= stage.slice_qp;
      active.init_type   <= stage.init_type;
      active.ctu_end     <= stage.ctu_end || stage.row_end;
      active.row_end     <= stage.row_end;
      active.last_row    <= stage.last_row;
      active_scale_index <= qp_mod6;
      active_shift       <= 4'(6'd3 + qp_div6 - {4'd0, stage.size});
      active_product_low  <= 16'(({8'd0, stage.lambda_inv} * {16'd0, stage_scale[7:0]}) >> 8);
      active_product_high <= {8'd0, stage.lambda_inv} * {16'd0, stage_scale[15:8]};
      active_index       <= last_cg_index(stage.size);
    end else if (launch) begin
      active_index <= active_index - 6'd1;
    end
  end

  // Count the CGs that the spine has written and fetch has not yet launched
  logic       written_arrival;
  logic [6:0] written_count;
  logic       written_available;
  logic       slot_launch;

  assign written_available = written_count != 7'd0;
  assign slot_launch       = launch && !active.empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_arrival <= 1'b0;
      written_count   <= 7'd0;
    end else begin
      written_arrival <= slot_written;
      written_count   <= written_count + 7'(written_arrival) - 7'(slot_launch);
    end
  end

  // Launch one CG into the buffer and both ports, k descending and slots in ring order
  logic [5:0]      read_slot;
  logic [1:0]      pending_valid;
  logic [1:0][5:0] pending_slot;
  logic [1:0]      pending_half;
  logic [1:0]      request_load;
  logic [1:0]      port_free;
  logic [1:0]      outstanding_full;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      request_load[p] = !rd_req_valid[p] || rd_req_ready[p];
      port_free[p]    = (!pending_valid[p] || (pending_half[p] && request_load[p])) && !outstanding_full[p];
    end
  end

  assign alloc_valid = active_valid && (active.empty || (written_available && (&port_free)));
  assign launch      = alloc_valid && alloc_ready;

  always_comb begin
    alloc_item       = active;
    alloc_item.index = active_index;
    alloc_item.rl    = active_rl;
  end

  // Request two words of each CG per port
  logic [1:0][5:0] request_slot;
  logic [1:0]      request_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 6'd0;
    end else if (slot_launch) begin
      read_slot <= read_slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        pending_valid[p] <= 1'b0;
      end else if (slot_launch) begin
        pending_valid[p] <= 1'b1;
      end else if (request_load[p] && pending_half[p]) begin
        pending_valid[p] <= 1'b0;
      end

      if (slot_launch) begin
        pending_slot[p] <= read_slot;
        pending_half[p] <= 1'b0;
      end else if (request_load[p] && pending_valid[p]) begin
        pending_half[p] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (port_reset) begin
        rd_req_valid[p] <= 1'b0;
      end else if (request_load[p]) begin
        rd_req_valid[p] <= pending_valid[p];
      end

      if (request_load[p]) begin
        request_slot[p] <= pending_slot[p];
        request_half[p] <= pending_half[p];
      end
    end
  end

  assign rd_req_slot = request_slot;
  assign rd_req_word = request_half;

  // Register the returning words
  logic [1:0]       return_valid;
  logic [1:0][63:0] return_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 2'b00;
    end else begin
      return_valid <= rd_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= rd_rsp_data;
  end

  // Track each port's CGs in flight
  localparam int TAG_WIDTH = ENTRY_BITS + 3 + 4;

  logic [1:0][TAG_WIDTH-1:0]  outstanding_head;
  logic [1:0][ENTRY_BITS-1:0] return_entry;
  logic [1:0][2:0]            return_scale_index;
  logic [1:0][3:0]            return_shift;
  logic [1:0]                 return_half;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic                  outstanding_empty_unused;
    logic [ENTRY_BITS:0]   outstanding_count_unused;

    rdoq_fifo #(
      .WIDTH(TAG_WIDTH),
      .DEPTH(CG_ENTRIES)
    ) u_outstanding (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .push     (slot_launch),
      .push_data({alloc_entry, active_scale_index, active_shift}),
      .pop      (return_valid[p] && return_half[p]),
      .empty    (outstanding_empty_unused),
      .full     (outstanding_full[p]),
      .count    (outstanding_count_unused),
      .head     (outstanding_head[p])
    );

    assign {return_entry[p], return_scale_index[p], return_shift[p]} = outstanding_head[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        return_half[p] <= 1'b0;
      end else if (return_valid[p]) begin
        return_half[p] <= !return_half[p];
      end
    end

    rdoq_prequant #(
      .TAG_WIDTH(ENTRY_BITS + 1)
    ) u_prequant (
      .clk           (clk),
      .rst           (rst),
      .in_valid      (return_valid[p]),
      .in_data       (return_data[p]),
      .in_scale_index(return_scale_index[p]),
      .in_shift      (return_shift[p]),
      .in_tag        ({return_entry[p], return_half[p]}),
      .out_valid     (word_valid[p]),
      .out_tag       ({word_entry[p], word_half[p]}),
      .out_level     (word_level[p]),
      .out_error     (word_error[p]),
      .out_sign      (word_sign[p]),
      .out_nonzero   (word_nonzero[p]),
      .out_greater   (word_greater[p]),
      .out_long      (word_long[p])
    );
  end

  // Free slots in ring order as the CG buffer releases them
  always_ff @(posedge clk) begin
    if (port_reset) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= release_valid;
    end
  end

endmodule
