// Corner buffers

module corner_buf #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        test_mode,
  input  logic [7:0]                  buffer_we,
  input  logic [7:0][7:0]             buffer_addr,
  input  logic [7:0][3:0]             buffer_field_mask,
  input  logic [7:0][15:0]            buffer_data,
  input  logic                        read_enable,
  input  logic [7:0]                  read_addr,
  output logic [LANES-1:0][63:0]      near_word,
  output logic [LANES-1:0][63:0]      far_word
);

  logic [3:0]       tile_read;
  logic [3:0][63:0] near_dout;
  logic [3:0][63:0] far_dout;
  logic [3:0]       near_read_done;
  logic [3:0]       far_read_done;

  // Pick the tiles read in this cycle
  if (LANES == 4) begin : g_read_all
    assign tile_read = {4{read_enable}};
  end else if (LANES == 2) begin : g_read_pairs
    logic second_read;

    // Alternate between the two tiles of a lane. The flop clears in every cycle without a read, so each frame
    // starts on the lower tile without needing a reset.
    always_ff @(posedge clk) begin
      second_read <= read_enable & ~second_read;
    end

    assign tile_read = {{2{read_enable & second_read}}, {2{read_enable & ~second_read}}};
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_buf
    logic        near_men;
    logic        near_wen;
    logic        near_ren;
    logic [7:0]  near_addr;
    logic [15:0] near_data;
    logic [3:0]  near_mask;
    logic        far_men;
    logic        far_wen;
    logic        far_ren;
    logic [7:0]  far_addr;
    logic [15:0] far_data;
    logic [3:0]  far_mask;
    logic        near_done;
    logic        far_done;

    // Register the near macro inputs; a write wins over a read
    always_ff @(posedge clk) begin
      near_men <= buffer_we[tile] | tile_read[tile];
      near_wen <= buffer_we[tile];
      near_ren <= tile_read[tile] & ~buffer_we[tile];
      near_done <= near_ren;
      if (buffer_we[tile] | tile_read[tile]) begin
        near_addr <= buffer_we[tile] ? buffer_addr[tile] : read_addr;
      end
      if (buffer_we[tile]) begin
        near_data <= buffer_data[tile];
        near_mask <= buffer_field_mask[tile];
      end
    end

    // Register the far macro inputs
    always_ff @(posedge clk) begin
      far_men <= buffer_we[tile + 4] | tile_read[tile];
      far_wen <= buffer_we[tile + 4];
      far_ren <= tile_read[tile] & ~buffer_we[tile + 4];
      far_done <= far_ren;
      if (buffer_we[tile + 4] | tile_read[tile]) begin
        far_addr <= buffer_we[tile + 4] ? buffer_addr[tile + 4] : read_addr;
      end
      if (buffer_we[tile + 4]) begin
        far_data <= buffer_data[tile + 4];
        far_mask <= buffer_field_mask[tile + 4];
      end
    end

    sram_256x64 u_near (
      .clk        (clk),
      .men        (near_men & ~test_mode),
      .wen        (near_wen),
      .ren        (near_ren),
      .addr       (near_addr),
      .field_data (near_data),
      .field_mask (near_mask),
      .dout       (near_dout[tile])
    );

    sram_256x64 u_far (
      .clk        (clk),
      .men        (far_men & ~test_mode),
      .wen        (far_wen),
      .ren        (far_ren),
      .addr       (far_addr),
      .field_data (far_data),
      .field_mask (far_mask),
      .dout       (far_dout[tile])
    );

    assign near_read_done[tile] = near_done;
    assign far_read_done[tile] = far_done;
  end

  // Capture the read words beside the pins
  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    logic [63:0] near_capture;
    logic [63:0] far_capture;

    if (LANES == 4) begin : g_direct
      always_ff @(posedge clk) begin
        if (near_read_done[lane]) begin
          near_capture <= near_dout[lane];
        end
        if (far_read_done[lane]) begin
          far_capture <= far_dout[lane];
        end
      end
    end else if (LANES == 2) begin : g_paired
      always_ff @(posedge clk) begin
        if (near_read_done[lane]) begin
          near_capture <= near_dout[lane];
        end else if (near_read_done[lane + 2]) begin
          near_capture <= near_dout[lane + 2];
        end
        if (far_read_done[lane]) begin
          far_capture <= far_dout[lane];
        end else if (far_read_done[lane + 2]) begin
          far_capture <= far_dout[lane + 2];
        end
      end
    end

    assign near_word[lane] = near_capture;
    assign far_word[lane] = far_capture;
  end

endmodule
