// Remainder length unit with an EGk suffix, a known-bad case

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

  // An escape takes 5 + k + 2 * floor(log2(u - 3)) bits, u = remainder >> k.
  // The logarithm is the leading one's position less k, one lower when the
  // bits below that one are under 3 << k, and one lower again when u is 4.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic short_code;
      logic near;
      logic four;
      short_code = (remainder >> (k + 2)) == '0;
      near       = (below >> k) < 14'd3;
      four       = (remainder >> k) == 14'd4;
      if (short_code) begin
        bits[k] = 5'(remainder >> k) + 5'(k + 1);
      end else begin
        bits[k] = 5'd5 + {top, 1'b0} - 5'(k) - {3'b0, near, 1'b0} - {3'b0, four, 1'b0};
      end
    end
  end

endmodule
