// Corner buffer macro with enable checks
`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // Memory behaviour of the PDK's own model
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Leave the first edge unchecked. The enable registers in front of the macro have no reset, so that edge sees
  // their power-up state.
  bit first_edge_seen = 1'b0;

  // Check the enables at every later edge of the functional clock
  always @(posedge A_CLK) begin
    if (!first_edge_seen) begin
      first_edge_seen = 1'b1;
    end else if (!A_BIST_EN) begin
      if (A_WEN && A_REN)
        $error("A_WEN and A_REN high together at %0.3f ns", $realtime);
      if (A_MEN && !A_WEN && !A_REN)
        $error("A_MEN high with neither A_WEN nor A_REN at %0.3f ns", $realtime);
      if (!A_MEN && (A_WEN || A_REN))
        $error("A_WEN or A_REN high with A_MEN low at %0.3f ns", $realtime);
    end
  end

endmodule
