// Level output

module rdoq_output
  import rdoq_engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        result_valid,
  input  decision_t   result,
  output logic        result_pop,

  output logic        read_valid,
  input  logic        read_ready,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,

  output logic [8:0]  level_release,

  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [63:0] lvl_data,
  output logic [1:0]  lvl_quarter,
  output logic [5:0]  lvl_cg,
  output logic        lvl_first,
  output logic        lvl_last,
  output logic [1:0]  lvl_size,
  output logic [1:0]  lvl_comp,
  output logic        lvl_cbf,
  output logic [5:0]  lvl_last_cg,
  output logic [3:0]  lvl_last_pos,
  output logic        lvl_ctu_end,
  output logic        lvl_row_end,
  output logic        lvl_empty,

  output logic        stat_tu,
  output logic        stat_zero_tu,
  output logic        stat_ctu
);

  import rdoq_tables_pkg::SCAN_X;
  import rdoq_tables_pkg::SCAN_Y;

  localparam logic [1:0] FORMAT_SHORT = 2'd0;
  localparam logic [1:0] FORMAT_LONG  = 2'd1;
  localparam logic [1:0] FORMAT_ZERO  = 2'd2;

  // Beat fields that travel with every word
  typedef struct packed {
    logic [1:0] format;
    logic [1:0] word;
    logic       apply_mask;
    logic [5:0] cg;
    logic       first;
    logic       last;
    logic [1:0] size;
    logic [1:0] comp;
    logic       cbf;
    logic [5:0] last_cg;
    logic [3:0] last_pos;
    logic       ctu_end;
    logic       row_end;
    logic       empty;
  } word_tag_t;

  // Scan position of each raster position in a CG
  function automatic logic [15:0][3:0] scan_positions();
    logic [15:0][3:0] positions;
    for (int n = 0; n < 16; n++) begin
      positions[4 * int'(SCAN_Y[n]) + int'(SCAN_X[n])] = 4'(n);
    end
    return positions;
  endfunction

  localparam logic [15:0][3:0] SCAN_POSITION = scan_positions();

  // Walk the TU's CGs from the last position's CG down to CG 0
  logic       started;
  logic [5:0] cg;
  logic [1:0] word;
  logic [7:0] address;
  logic       zero_tu;
  logic       long_cg;
  logic       zero_cg;
  logic [7:0] word_step;
  logic       last_word;
  logic       credit;
  logic       issue;
  logic       tu_done;
  word_tag_t  issue_tag;

  assign zero_tu      = !result.cbf;
  assign long_cg      = result.long_map[cg];
  assign zero_cg      = result.zero_map[cg];
  assign last_word    = zero_cg || word == (long_cg ? 2'd3 : 2'd1);
  assign read_valid   = result_valid && started && !zero_tu && !zero_cg && credit;
  assign read_address = address;
  assign word_step    = zero_cg ? (long_cg ? 8'd4 : 8'd2) : 8'd1;

  // A CG of zero levels was never written, so it leaves as one zero word without a read
  always_comb begin
    if (zero_tu) begin
      issue = result_valid && credit;
    end else if (zero_cg) begin
      issue = result_valid && started && credit;
    end else begin
      issue = read_valid && read_ready;
    end
  end
  assign tu_done      = issue && (zero_tu || (last_word && cg == 6'd0));
  assign result_pop   = tu_done;

  always_comb begin
    issue_tag            = '0;
    issue_tag.size       = result.info.size;
    issue_tag.comp       = result.info.comp;
    issue_tag.cbf        = result.cbf;
    issue_tag.last_cg    = result.last_cg;
    issue_tag.last_pos   = result.last_pos;
    issue_tag.row_end    = result.info.row_end;
    issue_tag.first      = 1'b1;
    issue_tag.last       = 1'b1;
    if (result.info.empty) begin
      issue_tag.format  = FORMAT_ZERO;
      issue_tag.size    = 2'd0;
      issue_tag.comp    = 2'd0;
      issue_tag.ctu_end = 1'b1;
      issue_tag.empty   = 1'b1;
    end else if (zero_tu) begin
      issue_tag.format  = FORMAT_ZERO;
      issue_tag.ctu_end = result.info.ctu_end;
    end else begin
      issue_tag.format     = zero_cg ? FORMAT_ZERO : long_cg ? FORMAT_LONG : FORMAT_SHORT;
      issue_tag.word       = word;
      issue_tag.apply_mask = cg == result.last_cg;
      issue_tag.cg         = cg;
      issue_tag.first      = cg == result.last_cg;
      issue_tag.last       = cg == 6'd0;
      issue_tag.ctu_end    = cg == 6'd0 && result.info.ctu_end;
      issue_tag.row_end    = cg == 6'd0 && result.info.row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started       <= 1'b0;
      cg            <= 6'd0;
      word          <= 2'd0;
      address       <= 8'd0;
      level_release <= 9'd0;
    end else begin
      // Release the words of CGs past the last position at once, and every
      // other word as its read is granted. Dispatch cannot refill a word
      // until its CG has passed a lane, long after the read.
      if (result_valid && !started && !zero_tu) begin
        started       <= 1'b1;
        cg            <= result.last_cg;
        word          <= 2'd0;
        address       <= level_release[7:0] + {result.skip_pairs[6:0], 1'b0};
        level_release <= level_release + {result.skip_pairs, 1'b0};
      end else if (issue && !zero_tu) begin
        address       <= address + word_step;
        level_release <= level_release + {1'b0, word_step};
        if (last_word) begin
          word <= 2'd0;
          cg   <= cg - 6'd1;
        end else begin
          word <= word + 2'd1;
        end
      end

      if (tu_done) begin
        started <= 1'b0;
        if (zero_tu) begin
          level_release <= level_release + {result.total_pairs, 1'b0};
        end
      end
    end
  end

  // Carry tags alongside the two-cycle read
  logic      tag1_valid;
  logic      tag2_valid;
  word_tag_t tag1;
  word_tag_t tag2;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= issue_tag;
    tag2 <= tag1;
  end

  // Buffer returned words. A read is issued only when its word will have room.
  localparam int WORD_WIDTH = $bits(word_tag_t) + 64;

  logic                  word_empty;
  logic                  word_full_unused;
  logic [2:0]            word_count;
  logic [WORD_WIDTH-1:0] word_head;
  logic                  word_pop;
  word_tag_t             head_tag;
  logic [63:0]           head_data;

  assign credit = ({1'b0, word_count} + {3'd0, tag1_valid} + {3'd0, tag2_valid} - {3'd0, word_pop}) <= 4'd3;

  rdoq_fifo #(
    .WIDTH(WORD_WIDTH),
    .DEPTH(4)
  ) u_words (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (tag2_valid),
    .push_data({tag2, (tag2.format == FORMAT_ZERO) ? 64'd0 : read_data}),
    .pop      (word_pop),
    .empty    (word_empty),
    .full     (word_full_unused),
    .count    (word_count),
    .head     (word_head)
  );

  assign {head_tag, head_data} = word_head;

  // Cut each word into quarters of four levels
  logic [1:0]       quarter_step;
  logic [1:0]       quarter_last;
  logic [1:0]       quarter;
  logic [3:0][15:0] quarter_levels;
  logic             skid_ready;
  logic             skid_push;

  always_comb begin
    case (head_tag.format)
      FORMAT_LONG: begin
        quarter_last = 2'd0;
        quarter      = head_tag.word;
        for (int j = 0; j < 4; j++) begin
          quarter_levels[j] = head_data[16*j +: 16];
        end
      end
      FORMAT_SHORT: begin
        quarter_last = 2'd1;
        quarter      = {head_tag.word[0], quarter_step[0]};
        for (int j = 0; j < 4; j++) begin
          quarter_levels[j] = 16'($signed(head_data[8*(4*int'(quarter_step[0]) + j) +: 8]));
        end
      end
      default: begin
        quarter_last   = 2'd3;
        quarter        = quarter_step;
        quarter_levels = '0;
      end
    endcase

    // Zero the levels past the last position
    if (head_tag.apply_mask) begin
      for (int j = 0; j < 4; j++) begin
        if (SCAN_POSITION[4*quarter + 2'(j)] > head_tag.last_pos) begin
          quarter_levels[j] = 16'd0;
        end
      end
    end
  end

  assign skid_push = !word_empty;
  assign word_pop  = skid_push && skid_ready && quarter_step == quarter_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      quarter_step <= 2'd0;
    end else if (skid_push && skid_ready) begin
      quarter_step <= (quarter_step == quarter_last) ? 2'd0 : quarter_step + 2'd1;
    end
  end

  // Register the port
  localparam int PORT_WIDTH = 64 + 2 + 6 + 1 + 1 + 2 + 2 + 1 + 6 + 4 + 1 + 1 + 1;

  rdoq_skid #(
    .WIDTH(PORT_WIDTH)
  ) u_port (
    .clk      (clk),
    .rst      (rst),
    .in_valid (skid_push),
    .in_ready (skid_ready),
    .in_data  ({quarter_levels, quarter, head_tag.cg, head_tag.first, head_tag.last, head_tag.size,
                head_tag.comp, head_tag.cbf, head_tag.last_cg, head_tag.last_pos, head_tag.ctu_end,
                head_tag.row_end, head_tag.empty}),
    .out_valid(lvl_valid),
    .out_ready(lvl_ready),
    .out_data ({lvl_data, lvl_quarter, lvl_cg, lvl_first, lvl_last, lvl_size, lvl_comp, lvl_cbf,
                lvl_last_cg, lvl_last_pos, lvl_ctu_end, lvl_row_end, lvl_empty})
  );

  // Count beats as their last quarter leaves
  logic beat_sent;

  assign beat_sent = lvl_valid && lvl_ready && lvl_quarter == 2'd3;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      stat_tu      <= 1'b0;
      stat_zero_tu <= 1'b0;
      stat_ctu     <= 1'b0;
    end else begin
      stat_tu      <= beat_sent && lvl_first && !lvl_empty;
      stat_zero_tu <= beat_sent && lvl_first && !lvl_empty && !lvl_cbf;
      stat_ctu     <= beat_sent && lvl_ctu_end;
    end
  end

endmodule
