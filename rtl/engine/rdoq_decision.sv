// Last position decision

module rdoq_decision
  import rdoq_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         info_valid,
  input  tu_info_t     info,
  output logic         info_pop,

  input  logic [8:0]   cost_written,
  output logic [8:0]   cost_release,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,

  output logic         result_valid,
  output decision_t    result,
  input  logic         result_pop
);

  localparam int RESULT_DEPTH = 2;

  typedef struct packed {
    logic     first;
    logic     last;
    tu_info_t info;
  } tag_t;

  // Read a complete TU's cost words k = 0 .. N-1. CG k sits N-1-k entries
  // past the TU's first entry because dispatch allocates k descending.
  logic [5:0] issue_index;
  logic [5:0] last_index;
  logic [8:0] available;
  logic       complete;
  logic       starting;
  logic [1:0] reserved;
  logic       can_issue;
  logic       issued;
  tag_t       issue_tag;

  assign last_index   = last_cg_index(info.size);
  assign available    = cost_written - cost_release;
  assign complete     = available > {3'd0, last_index};
  assign starting     = issue_index == 6'd0;
  assign can_issue    = info_valid && (!starting || reserved != 2'(RESULT_DEPTH)) && (info.empty || complete);
  assign read_valid   = can_issue && !info.empty;
  assign read_address = cost_release[7:0] + {2'd0, last_index - issue_index};
  assign issued       = info.empty ? can_issue : read_ready;
  assign info_pop     = issued && (info.empty || issue_index == last_index);

  assign issue_tag.first = starting;
  assign issue_tag.last  = info.empty || issue_index == last_index;
  assign issue_tag.info  = info;

  logic result_push;
  logic result_read;

  assign result_read = result_pop && result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_index  <= 6'd0;
      cost_release <= 9'd0;
      reserved     <= 2'd0;
    end else begin
      if (info_pop) begin
        issue_index <= 6'd0;
        if (!info.empty) begin
          cost_release <= cost_release + {3'd0, last_index} + 9'd1;
        end
      end else if (issued) begin
        issue_index <= issue_index + 6'd1;
      end
      reserved <= reserved + 2'(issued && starting) - 2'(result_read);
    end
  end

  // Carry the tag alongside the two-cycle read
  logic tag1_valid;
  logic tag2_valid;
  tag_t tag1;
  tag_t tag2;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= issued;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= issue_tag;
    tag2 <= tag1;
  end

  // Unpack the cost word
  logic [25:0]        word_chosen;
  logic [25:0]        word_zero;
  logic signed [26:0] word_delta;
  logic [3:0]         word_position;
  logic               word_nonzero;
  logic [10:0]        word_csbf;
  logic               word_long;
  logic [5:0]         word_index;
  logic [25:0]        word_unused;

  assign word_chosen   = read_data[25:0];
  assign word_zero     = read_data[51:26];
  assign word_delta    = read_data[78:52];
  assign word_position = read_data[82:79];
  assign word_nonzero  = read_data[83] && !tag2.info.empty;
  assign word_csbf     = read_data[94:84];
  assign word_long     = read_data[95] && !tag2.info.empty;
  assign word_index    = read_data[101:96];
  assign word_unused   = read_data[127:102];

  // Subtract the zeroed cost from the chosen cost
  logic               difference_valid;
  tag_t               difference_tag;
  logic signed [26:0] difference;
  logic signed [26:0] difference_delta;
  logic [10:0]        difference_csbf;
  logic               difference_nonzero;
  logic [3:0]         difference_position;
  logic               difference_long;
  logic [5:0]         difference_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= tag2_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_tag      <= tag2;
    difference          <= $signed({1'b0, word_chosen}) - $signed({1'b0, word_zero});
    difference_delta    <= word_delta;
    difference_csbf     <= tag2.first ? 11'd0 : word_csbf;
    difference_nonzero  <= word_nonzero;
    difference_position <= word_position;
    difference_long     <= word_long;
    difference_index    <= word_index;
  end

  // Form the candidate value (chosen + delta - zero) and the step of the
  // running sums (chosen + csbf - zero, without csbf for CG 0)
  logic               sum_valid;
  tag_t               sum_tag;
  logic signed [27:0] sum_candidate;
  logic signed [27:0] sum_step;
  logic               sum_nonzero;
  logic [3:0]         sum_position;
  logic               sum_long;
  logic [5:0]         sum_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag       <= difference_tag;
    sum_candidate <= 28'(difference) + 28'(difference_delta);
    sum_step      <= 28'(difference) + $signed({17'd0, difference_csbf});
    sum_nonzero   <= difference_nonzero;
    sum_position  <= difference_position;
    sum_long      <= difference_long;
    sum_index     <= difference_index;
  end

  // Accumulate the running difference in 34 bits
  logic signed [33:0] running;
  logic signed [33:0] running_base;

  assign running_base = sum_tag.first ? 34'sd0 : running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 34'sd0;
    end else if (sum_valid) begin
      running <= running_base + 34'(sum_step);
    end
  end

  logic               value_valid;
  tag_t               value_tag;
  logic signed [33:0] value;
  logic               value_nonzero;
  logic [3:0]         value_position;
  logic               value_long;
  logic [5:0]         value_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_tag      <= sum_tag;
    value          <= running_base + 34'(sum_candidate);
    value_nonzero  <= sum_nonzero;
    value_position <= sum_position;
    value_long     <= sum_long;
    value_index    <= sum_index;
  end

  // Keep the smallest value, the first one found on a tie
  logic signed [33:0] best;
  logic               found;
  logic [5:0]         best_cg;
  logic [3:0]         best_position;
  logic [7:0]         pairs;
  logic [7:0]         best_pairs;
  logic [63:0]        long_map;
  logic [63:0]        zero_map;

  logic signed [33:0] best_base;
  logic [7:0]         pairs_next;
  logic               better;

  assign best_base  = value_tag.first ? 34'sd0 : best;
  assign pairs_next = (value_tag.first ? 8'd0 : pairs) + (value_tag.info.empty ? 8'd0 : (value_long ? 8'd2 : 8'd1));
  assign better     = value_nonzero && value < best_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      best          <= 34'sd0;
      found         <= 1'b0;
      best_cg       <= 6'd0;
      best_position <= 4'd0;
      pairs         <= 8'd0;
      best_pairs    <= 8'd0;
      long_map      <= 64'd0;
      zero_map      <= 64'd0;
    end else if (value_valid) begin
      pairs <= pairs_next;
      if (better) begin
        best          <= value;
        found         <= 1'b1;
        best_cg       <= value_index;
        best_position <= value_position;
        best_pairs    <= pairs_next;
      end else if (value_tag.first) begin
        best          <= 34'sd0;
        found         <= 1'b0;
        best_cg       <= 6'd0;
        best_position <= 4'd0;
        best_pairs    <= 8'd0;
      end
      long_map <= (value_tag.first ? 64'd0 : long_map) | ({63'd0, value_long} << value_index);
      zero_map <= (value_tag.first ? 64'd0 : zero_map) | ({63'd0, !value_nonzero} << value_index);
    end
  end

  // Hand the finished TU to the output unit
  logic     done;
  tu_info_t done_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= value_valid && value_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    done_info <= value_tag.info;
  end

  decision_t done_result;
  logic      result_empty;
  logic      result_full_unused;
  logic [1:0] result_count_unused;

  assign result_push              = done;
  assign done_result.info         = done_info;
  assign done_result.cbf          = found;
  assign done_result.last_cg      = best_cg;
  assign done_result.last_pos     = best_position;
  assign done_result.total_pairs  = pairs;
  assign done_result.skip_pairs   = pairs - best_pairs;
  assign done_result.long_map     = long_map;
  assign done_result.zero_map     = zero_map;

  rdoq_fifo #(
    .WIDTH($bits(decision_t)),
    .DEPTH(RESULT_DEPTH)
  ) u_results (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (result_push),
    .push_data(done_result),
    .pop      (result_read),
    .empty    (result_empty),
    .full     (result_full_unused),
    .count    (result_count_unused),
    .head     (result)
  );

  assign result_valid = !result_empty;

endmodule
