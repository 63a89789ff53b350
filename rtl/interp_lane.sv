// Trilinear interpolation lane

module interp_lane (
  input  logic        clk,
  input  logic [63:0] near_word,
  input  logic [63:0] far_word,
  input  logic [7:0]  weight_x,
  input  logic [7:0]  weight_y,
  input  logic [7:0]  weight_z,
  output logic [15:0] delay
);

  localparam int PIPELINE_DEPTH = 3;

  // Step from a towards b, a + floor(((b - a) w + 128) / 256). Bits [23:8] of the sum are the whole result,
  // because it always lies between a and b.
  function automatic logic [15:0] lerp(input logic [15:0] a, input logic [15:0] b, input logic [7:0] w);
    logic signed [16:0] difference;
    logic signed [25:0] scaled;
    difference = $signed({1'b0, b}) - $signed({1'b0, a});
    scaled = $signed({1'b0, a, 8'd128}) + difference * $signed({1'b0, w});
    return scaled[23:8];
  endfunction

  logic [7:0]  weight_x_q;
  logic [7:0]  weight_y_q;
  logic [7:0]  weight_z_q;
  logic [15:0] near_low;
  logic [15:0] near_high;
  logic [15:0] far_low;
  logic [15:0] far_high;
  logic [15:0] near_face;
  logic [15:0] far_face;

  // Register the frame weights
  always_ff @(posedge clk) begin
    weight_x_q <= weight_x;
    weight_y_q <= weight_y;
    weight_z_q <= weight_z;
  end

  // Interpolate along x
  always_ff @(posedge clk) begin
    near_low <= lerp(near_word[15:0], near_word[31:16], weight_x_q);
    near_high <= lerp(near_word[47:32], near_word[63:48], weight_x_q);
    far_low <= lerp(far_word[15:0], far_word[31:16], weight_x_q);
    far_high <= lerp(far_word[47:32], far_word[63:48], weight_x_q);
  end

  // Interpolate along y
  always_ff @(posedge clk) begin
    near_face <= lerp(near_low, near_high, weight_y_q);
    far_face <= lerp(far_low, far_high, weight_y_q);
  end

  // Interpolate along z
  always_ff @(posedge clk) begin
    delay <= lerp(near_face, far_face, weight_z_q);
  end

endmodule
