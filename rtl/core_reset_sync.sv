// Core reset synchronizer

module core_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic store_rst_n
);

  logic stage1;
  logic stage2;
  logic store_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Clock the assertion for the registers that drive the store macros' pins, which must change only at a clock
  // edge. The flop samples the second stage, so that the first stage feeds the second alone: it falls at the
  // first edge after the reset pin and rises one edge after the second stage.
  always_ff @(posedge clk) begin
    store_stage <= stage2;
  end

  // Bypass in test mode so that the reset pin reaches the flops directly
  assign rst_out_n = test_mode ? rst_in_n : stage2;
  assign store_rst_n = test_mode ? rst_in_n : store_stage;

endmodule
