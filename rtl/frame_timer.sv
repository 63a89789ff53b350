// Frame timer and read broadcast

module frame_timer #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [47:0]     start_position,
  input  logic [35:0]     step,
  input  logic [11:0]     count,
  input  logic [1:0]      entry_valid,
  input  logic [1:0][9:0] entry_cell,
  input  logic [11:0]     crossing_point,
  input  logic [1:0]      entry_has_slot,
  input  logic [1:0][1:0] entry_slot,
  input  logic [3:0]      loaded,
  output logic            running,
  output logic [11:0]     next_point,
  output logic            shift,
  output logic            line_end,
  output logic            write_window,
  output logic            read_enable,
  output logic [7:0]      read_addr,
  output logic [7:0]      weight_x,
  output logic [7:0]      weight_y,
  output logic [7:0]      weight_z,
  output logic            beat_valid,
  output logic [7:0]      beat_index,
  output logic            beat_busy,
  output logic            buffer_busy,
  output logic            event_underrun
);

  localparam int READS = 256 / LANES;
  localparam int FRAME = READS + 16;
  localparam int LANE_SHIFT = $clog2(LANES);
  localparam int READ_BITS = $clog2(READS);
  localparam int TICK_BITS = $clog2(FRAME);

  // Match the address register, macro read and capture of corner_buf and the three lane levels
  localparam int BEAT_DELAY = 6;

  // Step each coordinate by its sign-extended 12-bit step
  function automatic logic [47:0] advance(input logic [47:0] position, input logic [35:0] increment);
    logic [47:0] result;
    result[15:0] = position[15:0] + {{4{increment[11]}}, increment[11:0]};
    result[31:16] = position[31:16] + {{4{increment[23]}}, increment[23:12]};
    result[47:32] = position[47:32] + {{4{increment[35]}}, increment[35:24]};
    return result;
  endfunction

  // Cell index {cz, cy, cx} of a position
  function automatic logic [9:0] cell_of(input logic [47:0] position);
    return {position[47:44], position[30:28], position[14:12]};
  endfunction

  logic [TICK_BITS-1:0]       tick;
  logic [TICK_BITS-1:0]       tick_next;
  logic [47:0]                next_position;
  logic                       frame_ok;
  logic [1:0]                 frame_slot;
  logic                       last_frame;
  logic                       frame_begin;
  logic [11:0]                point_now;
  logic [47:0]                position_now;
  logic                       use_next_cell;
  logic                       selected_valid;
  logic                       selected_has_slot;
  logic [1:0]                 selected_slot;
  logic [9:0]                 selected_cell;
  logic                       cell_ok;
  logic                       read_phase_next;
  logic                       read_enable_next;
  logic [BEAT_DELAY-1:0]      valid_delay;
  logic [BEAT_DELAY-1:0][READ_BITS-1:0] cycle_delay;

  // Start a frame after the strobe and after each full frame. The last frame ends the line one cycle before its
  // last refill cycle, so the line spans exactly one frame period a focal point from the cycle after its strobe.
  assign last_frame = next_point == count;
  assign frame_begin = start | (running & (tick == TICK_BITS'(FRAME - 1)));
  assign line_end = running & last_frame & (tick == TICK_BITS'(FRAME - 2));
  assign point_now = start ? 12'd0 : next_point;
  assign position_now = start ? start_position : next_position;

  // Find the slot of the focal point and check that it is loaded
  assign use_next_cell = entry_valid[1] & (crossing_point == point_now);
  assign selected_valid = use_next_cell | entry_valid[0];
  assign selected_has_slot = use_next_cell ? entry_has_slot[1] : entry_has_slot[0];
  assign selected_slot = use_next_cell ? entry_slot[1] : entry_slot[0];
  assign selected_cell = use_next_cell ? entry_cell[1] : entry_cell[0];
  assign cell_ok = selected_valid & selected_has_slot & loaded[selected_slot] & (selected_cell == cell_of(position_now));
  assign shift = frame_begin & use_next_cell;

  // Count the read and refill cycles
  assign tick_next = frame_begin ? '0 : tick + 1'b1;
  assign read_phase_next = (start | running) & (tick_next < TICK_BITS'(READS));
  assign read_enable_next = read_phase_next & (frame_begin ? cell_ok : frame_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      read_enable <= 1'b0;
      write_window <= 1'b1;
      event_underrun <= 1'b0;
      valid_delay <= '0;
    end else begin
      running <= (running & ~line_end) | start;
      read_enable <= read_enable_next;
      write_window <= ~read_phase_next;
      event_underrun <= frame_begin & ~cell_ok;
      valid_delay <= {valid_delay[BEAT_DELAY-2:0], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (start | running) begin
      tick <= tick_next;
    end
  end

  // Load the focal point's weights at the first read cycle
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      next_point <= point_now + 12'd1;
      next_position <= advance(position_now, step);
      frame_ok <= cell_ok;
      frame_slot <= selected_slot;
      weight_x <= position_now[11:4];
      weight_y <= position_now[27:20];
      weight_z <= position_now[43:36];
    end
  end

  // Broadcast the read address, one word for two read cycles at two lanes
  assign read_addr = {frame_slot, 6'(tick[READ_BITS-1:0] >> (2 - LANE_SHIFT))};

  // Delay the beat strobe and read cycle to meet the lane outputs
  always_ff @(posedge clk) begin
    if (read_enable) begin
      cycle_delay[0] <= tick[READ_BITS-1:0];
    end
    for (int stage = 1; stage < BEAT_DELAY; stage++) begin
      if (valid_delay[stage-1]) begin
        cycle_delay[stage] <= cycle_delay[stage-1];
      end
    end
  end

  assign beat_valid = valid_delay[BEAT_DELAY-1];
  assign beat_index = 8'(cycle_delay[BEAT_DELAY-1]) << LANE_SHIFT;
  assign beat_busy = read_enable | (|valid_delay);
  assign buffer_busy = read_enable_next | read_enable | valid_delay[0];

endmodule
