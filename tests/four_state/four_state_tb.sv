// Four-state reset test of the top

`timescale 1ns / 1ps

module four_state_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         checking = 1'b0;

  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic [255:0] coef_data = '0;
  logic [1:0]   coef_size = '0;
  logic [1:0]   coef_comp = '0;
  logic [5:0]   coef_qp = '0;
  logic [15:0]  coef_lambda_inv = '0;
  logic [1:0]   coef_row = '0;
  logic         coef_first_row = 1'b0;
  logic         coef_last_row = 1'b0;
  logic         coef_ctu_end = 1'b0;
  logic         coef_row_end = 1'b0;
  logic [5:0]   coef_slice_qp = '0;
  logic [1:0]   coef_init_type = '0;
  logic         coef_empty = 1'b0;
  logic [27:0]  coef_slots_free;
  logic [3:0]   coef_queue_free;

  logic         level_valid;
  logic         level_ready = 1'b1;
  logic [255:0] level_data;
  logic [1:0]   level_row;
  logic [5:0]   level_cg;
  logic         level_first;
  logic         level_last;
  logic [1:0]   level_size;
  logic [1:0]   level_comp;
  logic         level_cbf;
  logic [5:0]   level_last_cg;
  logic [3:0]   level_last_pos;
  logic         level_ctu_end;
  logic         level_row_end;
  logic         level_empty;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [7:0]   apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [256:0] recon_in = '0;
  logic [256:0] recon_out;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  tobol_rdoq dut (.*);

  // Clocks at 900 MHz and 100 MHz
  always #0.5555 clk = ~clk;
  always #5 pclk = ~pclk;

  // Check the control outputs between edges of either clock
  int unsigned samples = 0;
  int unsigned unknown = 0;

  task automatic check_control(string clock_name);
    logic [61:0] control;
    control = {coef_ready, level_valid, level_first, level_last, level_cbf, level_ctu_end,
               level_row_end, level_empty, apb_pready, apb_pslverr, scan_out, coef_slots_free, coef_queue_free};
    samples++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("FAIL unknown control output at %0.3f ns (%s): coef_ready=%b level_valid=%b level_first=%b level_last=%b level_cbf=%b level_ctu_end=%b level_row_end=%b level_empty=%b apb_pready=%b apb_pslverr=%b scan_out=%b coef_slots_free=%h coef_queue_free=%b",
                 $realtime, clock_name, coef_ready, level_valid, level_first, level_last, level_cbf,
                 level_ctu_end, level_row_end, level_empty, apb_pready, apb_pslverr, scan_out, coef_slots_free, coef_queue_free);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_control("clk");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_control("pclk");
    end
  end

  // Reset, release and idle
  // Both resets are held for 10 pclk cycles. The first 8 let the synchronous
  // clears reach every register, and checking starts after them.
  initial begin
    $display("four_state: both resets asserted, every input driven");
    repeat (8) @(posedge pclk);
    checking = 1'b1;
    $display("four_state: resets in effect at %0.3f ns, checking the control outputs", $realtime);
    repeat (2) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("four_state: resets released at %0.3f ns", $realtime);
    repeat (400) @(posedge clk);
    $display("four_state: %0d samples, %0d with an unknown control output", samples, unknown);
    if (unknown == 0 && samples > 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
