// TU descriptor queue

module rdoq_tu_queue
  import rdoq_engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_reset,
  input  logic        scan_en,
  input  logic        tu_valid,
  input  descriptor_t tu_descriptor,
  output logic        tu_credit,
  output logic        head_valid,
  output descriptor_t head,
  input  logic        pop
);

  localparam int DEPTH = 64;

  logic        arrival_valid;
  descriptor_t arrival;
  logic        empty;
  logic        full_unused;
  logic [6:0]  count_unused;

  // Register the descriptor port
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= tu_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival <= tu_descriptor;
  end

  // The write path holds a credit per entry, so a push never meets a full queue
  rdoq_fifo #(
    .WIDTH($bits(descriptor_t)),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .push     (arrival_valid),
    .push_data(arrival),
    .pop      (pop),
    .empty    (empty),
    .full     (full_unused),
    .count    (count_unused),
    .head     (head)
  );

  assign head_valid = !empty;

  // Return a credit per descriptor taken
  always_ff @(posedge clk) begin
    if (port_reset) begin
      tu_credit <= 1'b0;
    end else begin
      tu_credit <= pop && !empty;
    end
  end

endmodule
