// Lane result writer

module rdoq_result_writer #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    restart,

  input  logic [LANES-1:0]        res_valid,
  output logic [LANES-1:0]        res_ready,
  input  logic [LANES-1:0][7:0]   res_cost_addr,
  input  logic [LANES-1:0][127:0] res_cost_word,
  input  logic [LANES-1:0][7:0]   res_level_addr,
  input  logic [LANES-1:0]        res_long,
  input  logic [LANES-1:0][255:0] res_levels,

  output logic                    cost_write_valid,
  input  logic                    cost_write_ready,
  output logic [7:0]              cost_write_address,
  output logic [127:0]            cost_write_data,
  output logic                    level_write_valid,
  input  logic                    level_write_ready,
  output logic [7:0]              level_write_address,
  output logic [63:0]             level_write_data,

  output logic [8:0]              cost_written
);

  localparam int LANE_BITS  = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int COST_WIDTH = 102;

  // Take results in dispatch order, which is strict lane order within a CTU
  logic [LANE_BITS-1:0] lane;
  logic                 lane_valid;
  logic                 lane_long;
  logic [15:0][15:0]    lane_levels;
  logic [3:0][63:0]     lane_words;

  assign lane_valid  = res_valid[lane];
  assign lane_long   = res_long[lane];
  assign lane_levels = res_levels[lane];

  // Pack the levels as 8-bit codes in two words or 16-bit levels in four
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 8; j++) begin
        if (lane_long) begin
          lane_words[w][8*j +: 8] = lane_levels[4*w + j/2][8*(j%2) +: 8];
        end else begin
          lane_words[w][8*j +: 8] = lane_levels[8*(w%2) + j][7:0];
        end
      end
    end
  end

  // Hold a taken result until both stores have it. The lane is released in
  // the cycle its result appears whenever the hold is empty, because a lane
  // stalls as soon as its next CG reaches the decide stage.
  logic                  hold_valid;
  logic                  hold_long;
  logic [7:0]            hold_cost_address;
  logic [COST_WIDTH-1:0] hold_cost_word;
  logic [7:0]            hold_level_address;
  logic [3:0][63:0]      hold_words;
  logic                  take;

  assign take = lane_valid && !hold_valid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      res_ready[l] = take && lane == LANE_BITS'(l);
    end
  end

  logic hold_clk;

  rdoq_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_long          <= lane_long;
    hold_cost_address  <= res_cost_addr[lane];
    hold_cost_word     <= res_cost_word[lane][COST_WIDTH-1:0];
    hold_level_address <= res_level_addr[lane];
    hold_words         <= lane_words;
  end

  // Write from the lane in the cycle of the take, then from the hold
  logic                  valid;
  logic                  long_format;
  logic [7:0]            level_base;
  logic [3:0][63:0]      words;
  logic                  cost_done;
  logic                  level_done;
  logic [1:0]            level_word;
  logic                  last_word;
  logic                  level_skip;

  // Write no level words for a CG whose levels are all 0 (has_nz clear)
  assign valid       = hold_valid || lane_valid;
  assign level_skip  = !(hold_valid ? hold_cost_word[83] : res_cost_word[lane][83]);
  assign long_format = hold_valid ? hold_long : lane_long;
  assign level_base  = hold_valid ? hold_level_address : res_level_addr[lane];
  assign words       = hold_valid ? hold_words : lane_words;
  assign last_word   = level_word == (long_format ? 2'd3 : 2'd1);

  assign cost_write_valid    = valid && !cost_done;
  assign cost_write_address  = hold_valid ? hold_cost_address : res_cost_addr[lane];
  assign cost_write_data     = {(128 - COST_WIDTH)'(0),
                                hold_valid ? hold_cost_word : res_cost_word[lane][COST_WIDTH-1:0]};
  assign level_write_valid   = valid && !level_done && !level_skip;
  assign level_write_address = level_base + {6'd0, level_word};
  assign level_write_data    = words[level_word];

  logic cost_complete;
  logic level_complete;
  logic finish;

  assign cost_complete  = cost_done || cost_write_ready;
  assign level_complete = level_done || level_skip || (level_write_ready && last_word);
  assign finish         = valid && cost_complete && level_complete;

  // Step through the result and the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      lane         <= '0;
      hold_valid   <= 1'b0;
      cost_done    <= 1'b0;
      level_done   <= 1'b0;
      level_word   <= 2'd0;
      cost_written <= 9'd0;
    end else begin
      if (restart) begin
        lane <= '0;
      end else if (take) begin
        lane <= (lane == LANE_BITS'(LANES - 1)) ? '0 : lane + 1'b1;
      end

      if (finish) begin
        hold_valid   <= 1'b0;
        cost_done    <= 1'b0;
        level_done   <= 1'b0;
        level_word   <= 2'd0;
        cost_written <= cost_written + 9'd1;
      end else begin
        if (take) begin
          hold_valid <= 1'b1;
        end
        if (cost_write_ready) begin
          cost_done <= 1'b1;
        end
        if (level_write_ready) begin
          if (last_word) begin
            level_done <= 1'b1;
          end else begin
            level_word <= level_word + 2'd1;
          end
        end
      end
    end
  end

endmodule
