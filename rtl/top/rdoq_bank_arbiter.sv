// Bank read arbiter

module rdoq_bank_arbiter (
  input  logic            clk,
  input  logic            rst,

  input  logic [7:0]      request_valid,
  output logic [7:0]      request_ready,
  input  logic [7:0][5:0] request_slot,
  input  logic [7:0]      request_half,

  output logic [7:0]      bank_read_enable,
  output logic [7:0][6:0] bank_read_address,
  output logic [7:0][7:0] bank_grant
);

  logic [7:0]      head_valid;
  logic [7:0]      head_taken;
  logic [7:0][6:0] head;
  logic [7:0][2:0] head_bank;
  logic [7:0][6:0] head_address;
  logic [7:0][7:0] bank_request;
  logic [7:0][7:0] grant;
  logic [7:0][6:0] winner_address;

  // Register each port's requests, global slot 64e + s and word 2 (p % 2) + half
  for (genvar p = 0; p < 8; p++) begin : gen_port
    rdoq_skid #(
      .WIDTH(7)
    ) u_request_skid (
      .clk      (clk),
      .rst      (rst),
      .in_valid (request_valid[p]),
      .in_ready (request_ready[p]),
      .in_data  ({request_slot[p], request_half[p]}),
      .out_valid(head_valid[p]),
      .out_ready(head_taken[p]),
      .out_data (head[p])
    );

    assign head_bank[p]    = {head[p][1], 1'(p % 2), head[p][0]};
    assign head_address[p] = {2'(p / 2), head[p][6:2]};
  end

  // Sort the heads by bank
  for (genvar b = 0; b < 8; b++) begin : gen_request
    for (genvar p = 0; p < 8; p++) begin : gen_port
      assign bank_request[b][p] = head_valid[p] && (head_bank[p] == 3'(b));
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    rdoq_round_robin #(
      .COUNT(8)
    ) u_round_robin (
      .clk    (clk),
      .rst    (rst),
      .request(bank_request[b]),
      .grant  (grant[b])
    );
  end

  // Pop the winners and select their addresses
  always_comb begin
    head_taken = '0;
    for (int b = 0; b < 8; b++) begin
      head_taken = head_taken | grant[b];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_address
    logic [6:0] address;

    always_comb begin
      address = '0;
      for (int p = 0; p < 8; p++) begin
        address = address | ({7{grant[b][p]}} & head_address[p]);
      end
    end

    assign winner_address[b] = address;
  end

  // Load the bank address registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_grant <= '0;
    end else begin
      bank_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_address <= winner_address;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read_enable[b] = bank_grant[b] != 8'd0;
    end
  end

endmodule
