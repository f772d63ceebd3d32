// Remainder bit counts

module rdoq_lane_rice_bits (
  input  logic [13:0]      remainder,
  output logic [4:0][4:0]  bits
);

  // Find the leading one and the bits below it
  logic [3:0]  top;
  logic [13:0] below;

  always_comb begin
    top = '0;
    for (int b = 0; b < 14; b++) begin
      if (remainder[b]) begin
        top = 4'(b);
      end
    end
    below = remainder & ~(14'd1 << top);
  end

  // A remainder of 4 << k or more takes four prefix ones and an EG(k+1)
  // suffix of remainder - (4 << k): 4 + k + 2 * floor(log2(u - 2)) bits,
  // u = remainder >> k. The logarithm is the leading one's position less k,
  // one lower when the bits below that one are under 2 << k.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic short_code;
      logic near;
      short_code = (remainder >> (k + 2)) == '0;
      near       = (below >> (k + 1)) == '0;
      if (short_code) begin
        bits[k] = 5'(remainder >> k) + 5'(k + 1);
      end else begin
        bits[k] = 5'd4 + {top, 1'b0} - 5'(k) - {3'b0, near, 1'b0};
      end
    end
  end

endmodule
