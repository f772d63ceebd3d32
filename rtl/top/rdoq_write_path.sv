// Coefficient write path

module rdoq_write_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         config_loaded,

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

  output logic [7:0]   bank_write_enable,
  output logic [6:0]   bank_write_address,
  output logic [255:0] bank_write_data,

  output logic [3:0]   tu_valid,
  output logic [1:0]   tu_size,
  output logic [1:0]   tu_comp,
  output logic [5:0]   tu_qp,
  output logic [15:0]  tu_lambda_inv,
  output logic         tu_first_row,
  output logic         tu_last_row,
  output logic         tu_ctu_end,
  output logic         tu_row_end,
  output logic         tu_empty,
  output logic [5:0]   tu_slice_qp,
  output logic [1:0]   tu_init_type,
  input  logic [3:0]   tu_credit,
  output logic [3:0]   slot_written,
  input  logic [3:0]   slot_free
);

  localparam int FIELD_WIDTH = 41;
  localparam int BEAT_WIDTH  = FIELD_WIDTH + 256;

  logic                  skid_ready;
  logic                  beat_valid;
  logic                  beat_accept;
  logic [BEAT_WIDTH-1:0] beat;
  logic [255:0]          beat_data;
  logic [1:0]            beat_size;
  logic [1:0]            beat_comp;
  logic [5:0]            beat_qp;
  logic [15:0]           beat_lambda_inv;
  logic [1:0]            beat_row;
  logic                  beat_first_row;
  logic                  beat_last_row;
  logic                  beat_ctu_end;
  logic                  beat_row_end;
  logic [5:0]            beat_slice_qp;
  logic [1:0]            beat_init_type;
  logic                  beat_empty;

  logic [5:0]            beat_index;
  logic [5:0]            last_index;
  logic                  tu_first_beat;
  logic                  tu_last_beat;
  logic                  slot_available;
  logic                  credit_available;
  logic [3:0]            allocate;
  logic [3:0]            send;
  logic [5:0]            beat_slot;

  logic [3:0][5:0]       slot_pointer;
  logic [3:0][6:0]       slot_count;
  logic [3:0][6:0]       credit_count;
  logic [3:0]            ring_full;
  logic                  write_even;
  logic                  write_odd;
  logic [3:0]            descriptor_valid;
  logic [3:0]            written_valid;

  // Hold the stream until the core has its configuration
  assign coef_ready = skid_ready && config_loaded;

  rdoq_skid #(
    .WIDTH(BEAT_WIDTH)
  ) u_input_skid (
    .clk      (clk),
    .rst      (rst),
    .in_valid (coef_valid && config_loaded),
    .in_ready (skid_ready),
    .in_data  ({coef_empty, coef_init_type, coef_slice_qp, coef_row_end, coef_ctu_end,
                coef_last_row, coef_first_row, coef_row, coef_lambda_inv, coef_qp,
                coef_comp, coef_size, coef_data}),
    .out_valid(beat_valid),
    .out_ready(beat_accept),
    .out_data (beat)
  );

  assign {beat_empty, beat_init_type, beat_slice_qp, beat_row_end, beat_ctu_end,
          beat_last_row, beat_first_row, beat_row, beat_lambda_inv, beat_qp,
          beat_comp, beat_size, beat_data} = beat;

  // Find the first and last beats of the TU
  assign last_index    = {{2{beat_size == 2'd3}}, {2{beat_size[1]}}, {2{beat_size != 2'd0}}};
  assign tu_first_beat = beat_index == 6'd0;
  assign tu_last_beat  = beat_empty || (beat_index == last_index);

  // Take the next slot of the engine's ring with every beat, and a credit with the first
  assign beat_slot        = slot_pointer[beat_row];
  assign slot_available   = !ring_full[beat_row];
  assign credit_available = credit_count[beat_row] != 7'd0;
  assign beat_accept      = beat_valid && (beat_empty || slot_available) && (!tu_first_beat || credit_available);

  for (genvar e = 0; e < 4; e++) begin : gen_ring_full
    assign ring_full[e] = slot_count[e][6];
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      allocate[e] = beat_accept && !beat_empty && (beat_row == 2'(e));
      send[e]     = beat_accept && tu_first_beat && (beat_row == 2'(e));
    end
  end

  // Count beats within the TU
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 6'd0;
    end else if (beat_accept) begin
      if (tu_last_beat) begin
        beat_index <= 6'd0;
      end else begin
        beat_index <= beat_index + 6'd1;
      end
    end
  end

  // Track slot rings and descriptor credits per engine
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst) begin
        slot_pointer[e] <= 6'd0;
        slot_count[e]   <= 7'd0;
        credit_count[e] <= 7'd64;
      end else begin
        slot_pointer[e] <= slot_pointer[e] + 6'(allocate[e]);
        slot_count[e]   <= slot_count[e] + 7'(allocate[e]) - 7'(slot_free[e]);
        credit_count[e] <= credit_count[e] - 7'(send[e]) + 7'(tu_credit[e]);
      end
    end
  end

  // Count the engines' space as the source sees it, at the port
  logic       port_transfer;
  logic [5:0] port_index;
  logic       port_first;
  logic       port_last;
  logic [3:0] port_slot_taken;
  logic [3:0] port_credit_taken;
  logic [3:0][7:0] port_slots;
  logic [3:0][7:0] port_slots_next;
  logic [3:0][6:0] slots_shown;
  logic [3:0][7:0] port_credits;

  assign port_transfer = coef_valid && coef_ready;
  assign port_first    = port_index == 6'd0;
  assign port_last     = coef_empty || port_index == {{2{coef_size == 2'd3}}, {2{coef_size[1]}}, {2{coef_size != 2'd0}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      port_index <= 6'd0;
    end else if (port_transfer) begin
      port_index <= port_last ? 6'd0 : port_index + 6'd1;
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      port_slot_taken[e]   = port_transfer && !coef_empty && coef_row == 2'(e);
      port_credit_taken[e] = port_transfer && port_first && coef_row == 2'(e);
      port_slots_next[e]   = port_slots[e] - 8'(port_slot_taken[e]) + 8'(slot_free[e]);
    end
  end

  // Derive the queue flag from the old count to keep the port path short
  // Both counts go below zero while beats sent without room wait in the
  // skid, so they are kept in 8 bits and read as no room until they are
  // positive again.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst) begin
        port_slots[e]      <= 8'd64;
        slots_shown[e]     <= 7'd64;
        port_credits[e]    <= 8'd64;
        coef_queue_free[e] <= 1'b1;
      end else begin
        port_slots[e]   <= port_slots_next[e];
        slots_shown[e]  <= port_slots_next[e][7] ? 7'd0 : port_slots_next[e][6:0];
        port_credits[e] <= port_credits[e] - 8'(port_credit_taken[e]) + 8'(tu_credit[e]);
        case ({port_credit_taken[e], tu_credit[e]})
          2'b10:   coef_queue_free[e] <= !port_credits[e][7] && port_credits[e][6:0] > 7'd1;
          2'b01:   coef_queue_free[e] <= !port_credits[e][7];
          default: coef_queue_free[e] <= !port_credits[e][7] && port_credits[e][6:0] != 7'd0;
        endcase
      end
    end
  end

  assign coef_slots_free = slots_shown;

  // Write the banks straight from the skid, even slots to banks 0-3 and odd slots to banks 4-7
  assign write_even = (allocate != 4'd0) && !beat_slot[0];
  assign write_odd  = (allocate != 4'd0) && beat_slot[0];

  assign bank_write_enable  = {{4{write_odd}}, {4{write_even}}};
  assign bank_write_address = {beat_row, beat_slot[5:1]};
  assign bank_write_data    = beat_data;

  // Send the descriptor with the TU's first beat, and report each CG once the banks hold it
  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_valid <= 4'd0;
      written_valid    <= 4'd0;
    end else begin
      descriptor_valid <= send;
      written_valid    <= allocate;
    end
  end

  // Drop valid as soon as reset asserts, ahead of the first clock edge
  assign tu_valid     = rst ? 4'd0 : descriptor_valid;
  assign slot_written = rst ? 4'd0 : written_valid;

  always_ff @(posedge clk) begin
    tu_size       <= beat_size;
    tu_comp       <= beat_comp;
    tu_qp         <= beat_qp;
    tu_lambda_inv <= beat_lambda_inv;
    tu_first_row  <= beat_first_row;
    tu_last_row   <= beat_last_row;
    tu_ctu_end    <= beat_ctu_end;
    tu_row_end    <= beat_row_end;
    tu_empty      <= beat_empty;
    tu_slice_qp   <= beat_slice_qp;
    tu_init_type  <= beat_init_type;
  end

endmodule
