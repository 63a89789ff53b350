// Delay bus output registers

module out_stage #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   beat_valid,
  input  logic                   mute,
  input  logic [7:0]             beat_index,
  input  logic [LANES-1:0][15:0] delay,
  output logic                   dly_valid,
  output logic [7:0]             dly_index,
  output logic [63:0]            dly_delay
);

  logic beat_taken;
  logic beat_ready;

  // Take no beat while the bus is muted
  assign beat_taken = beat_valid & ~mute;

  if (LANES == 4) begin : g_direct
    assign beat_ready = beat_taken;

    // Register the four delays of the beat
    always_ff @(posedge clk) begin
      if (beat_taken) begin
        dly_delay <= delay;
      end
    end
  end else if (LANES == 2) begin : g_paired
    logic [31:0] lower_pair;

    // Hold the first read cycle of a beat and send it with the second. A read cycle whose index has bit 1 set
    // completes a beat.
    assign beat_ready = beat_taken & beat_index[1];

    always_ff @(posedge clk) begin
      if (beat_taken & ~beat_index[1]) begin
        lower_pair <= delay;
      end
      if (beat_ready) begin
        dly_delay <= {delay, lower_pair};
      end
    end
  end

  logic [5:0] beat_number;

  // Register the beat strobe and index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dly_valid <= 1'b0;
      beat_number <= 6'd0;
    end else begin
      dly_valid <= beat_ready;
      if (beat_ready) begin
        beat_number <= beat_index[7:2];
      end
    end
  end

  // Tie the low index bits, because a beat always starts on a multiple of four
  assign dly_index = {beat_number, 2'b00};

endmodule
