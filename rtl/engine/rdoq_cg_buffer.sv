// Prequantized CG buffer

module rdoq_cg_buffer
  import rdoq_engine_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       alloc_valid,
  output logic                       alloc_ready,
  output logic [ENTRY_BITS-1:0]      alloc_entry,
  input  item_t                      alloc_item,

  input  logic [1:0]                 word_valid,
  input  logic [1:0][ENTRY_BITS-1:0] word_entry,
  input  logic [1:0]                 word_half,
  input  logic [1:0][3:0][13:0]      word_level,
  input  logic [1:0][3:0][3:0]       word_error,
  input  logic [1:0][3:0]            word_sign,
  input  logic [1:0]                 word_nonzero,
  input  logic [1:0]                 word_greater,
  input  logic [1:0]                 word_long,

  output logic                       release_valid,

  output logic                       head_valid,
  output item_t                      head_item,
  output cg_context_t                head_context,
  output logic                       head_long,
  output logic [16*14-1:0]           head_level,
  output logic [16*4-1:0]            head_error,
  output logic [15:0]                head_sign,
  input  logic                       head_pop
);

  // One word group holds four coefficients and the flags of their rounded levels
  localparam int GROUP_WIDTH = 4 * 14 + 4 * 4 + 4 + 3;

  logic [ENTRY_BITS:0] alloc_pointer;
  logic [ENTRY_BITS:0] flag_pointer;
  logic [ENTRY_BITS:0] head_pointer;

  logic [CG_ENTRIES-1:0][3:0][GROUP_WIDTH-1:0] group;
  logic [CG_ENTRIES-1:0][3:0]                  word_done;
  item_t [CG_ENTRIES-1:0]                      item;
  cg_context_t [CG_ENTRIES-1:0]                context_flags;

  logic                  alloc;
  logic                  flag_step;
  cg_context_t           flag_result;
  logic                  flag_nonzero;
  logic                  flag_greater;
  logic [ENTRY_BITS-1:0] flag_entry;
  logic [ENTRY_BITS-1:0] head_entry;

  assign alloc_ready = (alloc_pointer - head_pointer) != (ENTRY_BITS + 1)'(CG_ENTRIES);
  assign alloc_entry = alloc_pointer[ENTRY_BITS-1:0];
  assign alloc       = alloc_valid && alloc_ready;
  assign flag_entry  = flag_pointer[ENTRY_BITS-1:0];
  assign head_entry  = head_pointer[ENTRY_BITS-1:0];

  // Mark words as they arrive from either port
  always_ff @(posedge clk) begin
    for (int e = 0; e < CG_ENTRIES; e++) begin
      if (rst) begin
        word_done[e] <= 4'd0;
      end else if (alloc && alloc_entry == ENTRY_BITS'(e)) begin
        word_done[e] <= {4{alloc_item.empty}};
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (word_valid[p] && word_entry[p] == ENTRY_BITS'(e)) begin
            word_done[e][2*p + int'(word_half[p])] <= 1'b1;
          end
        end
      end
    end
  end

  // Store words, one gate per word group
  for (genvar e = 0; e < CG_ENTRIES; e++) begin : g_entry
    for (genvar w = 0; w < 4; w++) begin : g_word
      localparam int PORT = w / 2;

      logic                   group_clk;
      logic [GROUP_WIDTH-1:0] group_data;

      rdoq_clock_gate u_gate (
        .clk        (clk),
        .enable     (rst || (word_valid[PORT] && word_entry[PORT] == ENTRY_BITS'(e) && word_half[PORT] == 1'(w % 2))),
        .test_enable(scan_en),
        .gated_clk  (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_data <= {word_level[PORT], word_error[PORT], word_sign[PORT],
                       word_nonzero[PORT], word_greater[PORT], word_long[PORT]};
      end

      assign group[e][w] = group_data;
    end

    logic        item_clk;
    logic        context_clk;
    item_t       item_data;
    cg_context_t context_data;

    rdoq_clock_gate u_item_gate (
      .clk        (clk),
      .enable     (rst || (alloc && alloc_entry == ENTRY_BITS'(e))),
      .test_enable(scan_en),
      .gated_clk  (item_clk)
    );

    always_ff @(posedge item_clk) begin
      item_data <= alloc_item;
    end

    assign item[e] = item_data;

    rdoq_clock_gate u_context_gate (
      .clk        (clk),
      .enable     (rst || (flag_step && flag_entry == ENTRY_BITS'(e))),
      .test_enable(scan_en),
      .gated_clk  (context_clk)
    );

    always_ff @(posedge context_clk) begin
      context_data <= flag_result;
    end

    assign context_flags[e] = context_data;
  end

  // Form neighbour flags in CG order

  always_comb begin
    flag_nonzero = 1'b0;
    flag_greater = 1'b0;
    for (int w = 0; w < 4; w++) begin
      flag_nonzero = flag_nonzero || group[flag_entry][w][2];
      flag_greater = flag_greater || group[flag_entry][w][1];
    end
  end

  assign flag_step = (flag_pointer != alloc_pointer) && (&word_done[flag_entry]);

  rdoq_cg_flags u_flags (
    .clk    (clk),
    .rst    (rst),
    .step   (flag_step),
    .empty  (item[flag_entry].empty),
    .index  (item[flag_entry].index),
    .size   (item[flag_entry].size),
    .nonzero(flag_nonzero),
    .greater(flag_greater),
    .flags  (flag_result)
  );

  // Free each CG's slot once its words are in
  assign release_valid = flag_step && !item[flag_entry].empty;

  // Advance pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= '0;
      flag_pointer  <= '0;
      head_pointer  <= '0;
    end else begin
      if (alloc) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
      if (flag_step) begin
        flag_pointer <= flag_pointer + 1'b1;
      end
      if (head_pop && head_valid) begin
        head_pointer <= head_pointer + 1'b1;
      end
    end
  end

  // Present the oldest flagged CG
  assign head_valid   = head_pointer != flag_pointer;
  assign head_item    = item[head_entry];
  assign head_context = context_flags[head_entry];

  always_comb begin
    head_long = 1'b0;
    for (int w = 0; w < 4; w++) begin
      logic [GROUP_WIDTH-1:0] selected;
      selected  = group[head_entry][w];
      head_long = head_long || selected[0];
      for (int j = 0; j < 4; j++) begin
        head_level[14*(4*w + j) +: 14] = selected[23 + 14*j +: 14];
        head_error[4*(4*w + j) +: 4]   = selected[7 + 4*j +: 4];
        head_sign[4*w + j]             = selected[3 + j];
      end
    end
  end

endmodule
