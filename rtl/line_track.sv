// Line descriptor and cell walk

module line_track (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [95:0]      descriptor,
  input  logic             finish,
  input  logic             shift,
  input  logic             assign_slot,
  input  logic             assign_entry,
  input  logic [1:0]       assign_slot_index,
  output logic             held,
  output logic [47:0]      start_position,
  output logic [35:0]      step,
  output logic [11:0]      count,
  output logic [1:0]       entry_valid,
  output logic [1:0][9:0]  entry_cell,
  output logic [11:0]      crossing_point,
  output logic [1:0]       entry_has_slot,
  output logic [1:0][1:0]  entry_slot,
  output logic             walk_started,
  output logic             walk_end,
  output logic             cell_found,
  output logic [11:0]      crossing_bound
);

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

  logic        started;
  logic        walk_done;
  logic [47:0] walk_position;
  logic [11:0] walk_point;
  logic [9:0]  walk_cell;
  logic [9:0]  cell_here;
  logic [11:0] next_point;
  logic        cell_change;
  logic        walk_start;
  logic        walk_step;
  logic        found;

  // Hold the descriptor on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (load) begin
      held <= 1'b1;
    end else if (finish) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      start_position <= descriptor[47:0];
      step <= descriptor[83:48];
      count <= descriptor[95:84];
    end
  end

  // Walk one focal point a cycle, and wait at a new cell while the line still holds its next cell
  assign cell_here = cell_of(walk_position);
  assign next_point = walk_point + 12'd1;
  assign cell_change = cell_here != walk_cell;
  assign walk_start = held & ~started;
  assign walk_step = started & ~walk_done & ~(cell_change & entry_valid[1]);
  assign found = walk_step & cell_change;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      walk_done <= 1'b0;
    end else if (finish) begin
      started <= 1'b0;
      walk_done <= 1'b0;
    end else if (walk_start) begin
      started <= 1'b1;
      walk_done <= count == 12'd1;
    end else if (walk_step) begin
      walk_done <= next_point == count;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_start) begin
      walk_position <= advance(start_position, step);
      walk_point <= 12'd1;
      walk_cell <= cell_of(start_position);
    end else if (walk_step) begin
      walk_position <= advance(walk_position, step);
      walk_point <= next_point;
      walk_cell <= cell_here;
    end
  end

  // Keep the current and the next cell of the line
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_has_slot <= 2'b00;
    end else if (finish) begin
      entry_valid <= 2'b00;
      entry_has_slot <= 2'b00;
    end else if (shift) begin
      entry_valid <= {1'b0, entry_valid[1]};
      entry_has_slot <= {1'b0, entry_has_slot[1]};
    end else begin
      if (walk_start) begin
        entry_valid[0] <= 1'b1;
      end
      if (found) begin
        entry_valid[1] <= 1'b1;
      end
      if (assign_slot) begin
        entry_has_slot[assign_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (shift) begin
      entry_cell[0] <= entry_cell[1];
      entry_slot[0] <= entry_slot[1];
    end else if (walk_start) begin
      entry_cell[0] <= cell_of(start_position);
    end
    if (found) begin
      entry_cell[1] <= cell_here;
      crossing_point <= walk_point;
    end
    if (assign_slot) begin
      entry_slot[assign_entry] <= assign_slot_index;
    end
  end

  // Bound the next crossing point. Until the walk finds the next cell, every point before walk_point lies in the
  // current one.
  assign walk_started = started;
  assign walk_end = walk_done;
  assign cell_found = found;
  assign crossing_bound = entry_valid[1] ? crossing_point : walk_point;

endmodule
