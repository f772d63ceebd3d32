// Remainder length unit test

module rice_bits_tb;

  logic [13:0]     remainder;
  logic [4:0][4:0] bits;
  int              misses;

  rdoq_lane_rice_bits dut (
    .remainder(remainder),
    .bits     (bits)
  );

  // Count the bins of coeff_abs_level_remaining as H.265 (9.3.3.11) emits them
  function automatic int binarized_length(int value, int rice);
    int prefix_max;
    int suffix;
    int order;
    int length;
    prefix_max = 4 << rice;
    if (value < prefix_max) begin
      return (value >> rice) + 1 + rice;
    end

    // Four prefix ones, then EG(k + 1) of the rest
    length = 4;
    suffix = value - prefix_max;
    order  = rice + 1;
    while (suffix >= (1 << order)) begin
      suffix -= 1 << order;
      order++;
      length++;
    end
    return length + 1 + order;
  endfunction

  initial begin
    misses = 0;
    $display("rice bits: every remainder from 0 to 16383 at k = 0 to 4");
    for (int value = 0; value < 16384; value++) begin
      remainder = 14'(value);
      #1;
      for (int rice = 0; rice < 5; rice++) begin
        if (int'(bits[rice]) != binarized_length(value, rice)) begin
          misses++;
          if (misses <= 10) begin
            $display("rice bits: miss at r = %0d, k = %0d: unit %0d, binarization %0d",
                     value, rice, bits[rice], binarized_length(value, rice));
          end
        end
      end
    end
    if (misses == 0) begin
      $display("RICE BITS PASS");
    end else begin
      $display("RICE BITS FAIL: %0d misses", misses);
    end
    $finish;
  end

endmodule
