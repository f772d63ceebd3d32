// CTU and row sequencer

module rdoq_sequencer (
  input  logic       clk,
  input  logic       rst,

  input  logic       item_valid,
  input  logic       item_ctu_start,
  input  logic       item_row_start,
  input  logic       item_first_row,
  input  logic [5:0] item_slice_qp,
  input  logic [1:0] item_init_type,

  output logic       open,
  input  logic       item_taken,
  input  logic       item_ctu_end,
  input  logic       item_row_end,
  input  logic       item_last_row,
  input  logic       item_empty,

  input  logic       lanes_idle,
  output logic       ctu_restart,

  output logic       cmd_valid,
  output logic [1:0] cmd_op,
  output logic [5:0] cmd_slice_qp,
  output logic [1:0] cmd_init_type,
  input  logic       busy,
  output logic       export_start,
  input  logic       export_busy,
  input  logic       import_full,
  output logic       import_drop
);

  localparam logic [1:0] OP_INIT   = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_LOAD   = 2'd2;

  typedef enum logic [2:0] {
    BETWEEN,
    START,
    START_WAIT,
    RUN,
    DRAIN,
    UPDATE,
    UPDATE_WAIT
  } state_t;

  state_t     state;
  logic [1:0] start_op;
  logic [1:0] ctu_count;
  logic       export_due;
  logic       export_next;
  logic       accept;

  assign open          = state == RUN;
  assign cmd_valid     = state == START || state == UPDATE;
  assign cmd_op        = (state == UPDATE) ? OP_UPDATE : start_op;
  assign cmd_slice_qp  = item_slice_qp;
  assign cmd_init_type = item_init_type;
  assign accept        = cmd_valid && !busy;
  assign ctu_restart   = state == DRAIN && lanes_idle;
  assign import_drop   = state == START && accept && start_op == OP_INIT;
  assign export_start  = state == UPDATE && accept && export_due;
  assign export_next   = (ctu_count == 2'd1 || (ctu_count == 2'd0 && item_row_end)) && !item_last_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= BETWEEN;
      start_op   <= OP_INIT;
      ctu_count  <= 2'd0;
      export_due <= 1'b0;
    end else begin
      case (state)
        // Initialize on a picture's first row, else load the imported state
        BETWEEN: begin
          if (item_valid) begin
            if (item_ctu_start && item_row_start) begin
              ctu_count <= 2'd0;
              if (item_first_row) begin
                start_op <= OP_INIT;
                state    <= START;
              end else if (import_full) begin
                start_op <= OP_LOAD;
                state    <= START;
              end
            end else begin
              state <= RUN;
            end
          end
        end

        START: begin
          if (accept) begin
            state <= START_WAIT;
          end
        end

        START_WAIT: begin
          if (!busy) begin
            state <= RUN;
          end
        end

        // Export after the row's second CTU, or after its only one. An
        // empty CTU leaves the counters at 0, so its update would change no
        // state and is skipped unless the export follows it.
        RUN: begin
          if (item_taken && item_ctu_end) begin
            export_due <= export_next;
            if (item_empty && !export_next) begin
              if (ctu_count != 2'd2) begin
                ctu_count <= ctu_count + 2'd1;
              end
              state <= BETWEEN;
            end else begin
              state <= DRAIN;
            end
          end
        end

        // Wait until the CTU's last CG has left every lane
        DRAIN: begin
          if (lanes_idle) begin
            state <= UPDATE;
          end
        end

        // Start the export with the update. Its first beat waits until the update is written.
        UPDATE: begin
          if (accept) begin
            if (ctu_count != 2'd2) begin
              ctu_count <= ctu_count + 2'd1;
            end
            state <= UPDATE_WAIT;
          end
        end

        // Go straight on with a CTU that does not start a row
        UPDATE_WAIT: begin
          if (!busy && !export_busy) begin
            state <= (item_valid && !(item_ctu_start && item_row_start)) ? RUN : BETWEEN;
          end
        end

        default: begin
          state <= BETWEEN;
        end
      endcase
    end
  end

endmodule
