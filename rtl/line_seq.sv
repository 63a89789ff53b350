// Line sequencer

module line_seq #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic [95:0] seq_desc_data,
  input  logic        seq_desc_valid,
  output logic        seq_desc_ready,
  input  logic        seq_tx_start,
  input  logic        host_busy,
  input  logic        load_lock,
  output logic        idle,
  output logic [3:0]  state_bits,
  output logic        event_underrun,
  output logic        event_tx_ignored,
  output logic        job_start,
  output logic [2:0]  job_cx,
  output logic [2:0]  job_cy,
  output logic [3:0]  job_cz,
  output logic [1:0]  job_slot,
  output logic [1:0]  job_step,
  output logic        job_line,
  input  logic [1:0]  dec_busy,
  input  logic [3:0]  slot_pending,
  output logic        write_window,
  output logic        read_enable,
  output logic [7:0]  read_addr,
  output logic [7:0]  weight_x,
  output logic [7:0]  weight_y,
  output logic [7:0]  weight_z,
  output logic        beat_valid,
  output logic [7:0]  beat_index,
  output logic        enable_seq,
  output logic        enable_lane,
  output logic        enable_buffers
);

  logic                 active;
  logic                 strobe;
  logic                 waiting;
  logic                 waiting_at_strobe;
  logic                 start;
  logic                 desc_transfer;
  logic                 target;
  logic [1:0]           load;
  logic [1:0]           finish;
  logic [1:0]           shift;
  logic [1:0]           held_next;
  logic                 active_held;
  logic                 pending_held;
  logic                 idle_state;
  logic                 work;

  logic [1:0]           held;
  logic [1:0][47:0]     start_position;
  logic [1:0][35:0]     step;
  logic [1:0][11:0]     count;
  logic [1:0][1:0]      entry_valid;
  logic [1:0][1:0][9:0] entry_cell;
  logic [1:0][11:0]     crossing_point;
  logic [1:0][1:0]      entry_has_slot;
  logic [1:0][1:0][1:0] entry_slot;
  logic [1:0]           assign_slot;
  logic                 assign_entry;

  logic                 running;
  logic                 frame_shift;
  logic                 line_end;
  logic                 beat_busy;
  logic                 buffer_busy;

  logic [1:0]           walk_started;
  logic [1:0]           walk_end;
  logic [1:0]           cell_found;
  logic [1:0][11:0]     crossing_bound;
  logic [11:0]          next_point;

  logic                 slot_free;
  logic [1:0]           free_slot;
  logic [3:0]           steps_left;
  logic [3:0]           loaded;
  logic                 step_ready;
  logic                 step_active;
  logic [3:0]           free_mask;
  logic                 candidate;
  logic                 candidate_line;
  logic                 candidate_entry;
  logic                 open_job;

  logic [1:0][1:0]      entry_open;
  logic [1:0]           line_step;
  logic [1:0]           line_needs;
  logic [12:0]          crossing_limit;
  logic                 crossing_far;
  logic                 pending_allowed;
  logic                 step_line;
  logic                 step_entry;
  logic                 issue;

  // Accept a descriptor into the free context, as the active line unless one is held
  assign desc_transfer = seq_desc_valid & seq_desc_ready;
  assign active_held = held[active];
  assign pending_held = held[~active];
  assign target = active_held ? ~active : active;
  assign load[0] = desc_transfer & ~target;
  assign load[1] = desc_transfer & target;
  assign finish[0] = line_end & ~active;
  assign finish[1] = line_end & active;
  assign shift[0] = frame_shift & ~active;
  assign shift[1] = frame_shift & active;
  assign held_next = (held & ~finish) | load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_desc_ready <= 1'b0;
      active <= 1'b0;
    end else begin
      seq_desc_ready <= ~&held_next & ~load_lock & ~host_busy;
      if (line_end) begin
        active <= ~active;
      end
    end
  end

  for (genvar line = 0; line < 2; line++) begin : g_line
    line_track u_track (
      .clk               (clk),
      .gated_clk         (gated_clk),
      .rst_n             (rst_n),
      .load              (load[line]),
      .descriptor        (seq_desc_data),
      .finish            (finish[line]),
      .shift             (shift[line]),
      .assign_slot       (assign_slot[line]),
      .assign_entry      (assign_entry),
      .assign_slot_index (free_slot),
      .held              (held[line]),
      .start_position    (start_position[line]),
      .step              (step[line]),
      .count             (count[line]),
      .entry_valid       (entry_valid[line]),
      .entry_cell        (entry_cell[line]),
      .crossing_point    (crossing_point[line]),
      .entry_has_slot    (entry_has_slot[line]),
      .entry_slot        (entry_slot[line]),
      .walk_started      (walk_started[line]),
      .walk_end          (walk_end[line]),
      .cell_found        (cell_found[line]),
      .crossing_bound    (crossing_bound[line])
    );
  end

  // Register the strobe with the waiting state it met at the port
  assign start = strobe & waiting_at_strobe;
  assign waiting = active_held & ~running & ~start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      waiting_at_strobe <= 1'b0;
      event_tx_ignored <= 1'b0;
    end else begin
      strobe <= seq_tx_start;
      waiting_at_strobe <= waiting;
      event_tx_ignored <= strobe & ~waiting_at_strobe;
    end
  end

  // Run the active line's frames
  frame_timer #(
    .LANES (LANES)
  ) u_frames (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_position (start_position[active]),
    .step           (step[active]),
    .count          (count[active]),
    .entry_valid    (entry_valid[active]),
    .entry_cell     (entry_cell[active]),
    .crossing_point (crossing_point[active]),
    .entry_has_slot (entry_has_slot[active]),
    .entry_slot     (entry_slot[active]),
    .loaded         (loaded),
    .running        (running),
    .next_point     (next_point),
    .shift          (frame_shift),
    .line_end       (line_end),
    .write_window   (write_window),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .weight_x       (weight_x),
    .weight_y       (weight_y),
    .weight_z       (weight_z),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_busy      (beat_busy),
    .buffer_busy    (buffer_busy),
    .event_underrun (event_underrun)
  );

  // Free the slot left at a crossing and both slots at the end of a line
  always_comb begin
    free_mask = '0;
    if (frame_shift & entry_has_slot[active][0]) begin
      free_mask[entry_slot[active][0]] = 1'b1;
    end
    if (line_end) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_has_slot[active][entry]) begin
          free_mask[entry_slot[active][entry]] = 1'b1;
        end
      end
    end
  end

  // Open a job for the next cell without a slot, the active line's cells first
  always_comb begin
    candidate = 1'b0;
    candidate_line = active;
    candidate_entry = 1'b0;
    for (int order = 3; order >= 0; order--) begin
      if (entry_valid[active ^ order[1]][order[0]] & ~entry_has_slot[active ^ order[1]][order[0]]) begin
        candidate = 1'b1;
        candidate_line = active ^ order[1];
        candidate_entry = order[0];
      end
    end
  end

  // Hold slots and steps back in the cycle of a crossing or a line end, while the entries move
  assign open_job = slot_free & candidate & ~frame_shift & ~line_end;
  assign assign_slot[0] = open_job & ~candidate_line;
  assign assign_slot[1] = open_job & candidate_line;
  assign assign_entry = candidate_entry;

  // Find each line's next step, its current cell's job before its next cell's. A cell that the walk finds in this
  // cycle already counts as needed, or a pending step could slip in just after a crossing.
  for (genvar line = 0; line < 2; line++) begin : g_step
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      assign entry_open[line][entry] = entry_valid[line][entry] & entry_has_slot[line][entry]
                                     & steps_left[entry_slot[line][entry]];
    end
    assign line_step[line] = |entry_open[line];
    assign line_needs[line] = line_step[line] | (|(entry_valid[line] & ~entry_has_slot[line])) | cell_found[line];
  end

  // Let the pending line step only when the active line needs no step for at least 10 frames: its next crossing
  // lies 10 points or more past its current point, which is next_point - 1 while it runs and 0 before its strobe.
  assign crossing_limit = running ? 13'(next_point) + 13'd9 : 13'd10;
  assign crossing_far = walk_started[active] & (13'(crossing_bound[active]) >= crossing_limit);
  assign pending_allowed = ~line_needs[active] & (walk_end[active] | crossing_far);

  assign step_line = line_step[active] ? active : ~active;
  assign step_entry = ~entry_open[step_line][0];
  assign issue = step_ready & ~frame_shift & ~line_end & (line_step[active] | (line_step[~active] & pending_allowed));

  slot_table u_slots (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .open_job     (open_job),
    .free_mask    (free_mask),
    .issue        (issue),
    .issue_slot   (entry_slot[step_line][step_entry]),
    .issue_cell   (entry_cell[step_line][step_entry]),
    .issue_line   (step_line),
    .dec_busy     (dec_busy),
    .slot_pending (slot_pending),
    .step_ready   (step_ready),
    .step_active  (step_active),
    .slot_free    (slot_free),
    .free_slot    (free_slot),
    .steps_left   (steps_left),
    .loaded       (loaded),
    .job_start    (job_start),
    .job_cx       (job_cx),
    .job_cy       (job_cy),
    .job_cz       (job_cz),
    .job_slot     (job_slot),
    .job_step     (job_step),
    .job_line     (job_line)
  );

  // Report idle and state. A descriptor taken in this cycle already counts, so that table_ctrl may decide on
  // idle in the first cycle in which host_busy is high.
  assign work = step_active | (|slot_pending);
  assign idle_state = ~|held & ~work & ~beat_busy;
  assign idle = idle_state & ~desc_transfer;
  assign state_bits = {running | start, pending_held, active_held, idle_state};

  // Register the coarse clock gate enables. The gates stay open during reset, so that every gated register takes
  // its reset value on a clock edge even where a simulator never sees an edge on the reset itself. The sequencer
  // gate also stays open under LOAD_LOCK, so that the decoders can clear their column entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seq <= 1'b1;
      enable_lane <= 1'b1;
      enable_buffers <= 1'b1;
    end else begin
      enable_seq <= desc_transfer | (|held) | work | beat_busy | load_lock;
      enable_lane <= desc_transfer | (|held) | beat_busy;
      enable_buffers <= buffer_busy | work;
    end
  end

endmodule
