// Corner slot table and step hand-out

module slot_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       open_job,
  input  logic [3:0] free_mask,
  input  logic       issue,
  input  logic [1:0] issue_slot,
  input  logic [9:0] issue_cell,
  input  logic       issue_line,
  input  logic [1:0] dec_busy,
  input  logic [3:0] slot_pending,
  output logic       step_ready,
  output logic       step_active,
  output logic       slot_free,
  output logic [1:0] free_slot,
  output logic [3:0] steps_left,
  output logic [3:0] loaded,
  output logic       job_start,
  output logic [2:0] job_cx,
  output logic [2:0] job_cy,
  output logic [3:0] job_cz,
  output logic [1:0] job_slot,
  output logic [1:0] job_step,
  output logic       job_line
);

  logic [3:0]      used;
  logic [3:0][2:0] issued;

  // Pick the lowest free slot
  always_comb begin
    free_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!used[slot]) begin
        free_slot = 2'(slot);
      end
    end
  end

  assign slot_free = ~&used;

  // Hold each step until both decoders have finished it. Busy rises in the cycle after job_start, so the start
  // cycle itself counts as active.
  assign step_active = job_start | (|dec_busy);
  assign step_ready = ~step_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      job_cx <= 3'd0;
      job_cy <= 3'd0;
      job_cz <= 4'd0;
      job_slot <= 2'd0;
      job_step <= 2'd0;
      job_line <= 1'b0;
    end else begin
      job_start <= issue;
      if (issue) begin
        job_cx <= issue_cell[2:0];
        job_cy <= issue_cell[5:3];
        job_cz <= issue_cell[9:6];
        job_slot <= issue_slot;
        job_step <= issued[issue_slot][1:0];
        job_line <= issue_line;
      end
    end
  end

  // Track each slot from its job to loaded. A slot counts as loaded one cycle after its last step is done, once no
  // staged write for it is left, which also covers a decoder that drops busy in its last push cycle.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic taken;
    logic stepped;
    logic finished;
    logic used_here;
    logic [2:0] issued_here;
    logic decoded_here;
    logic loaded_here;

    assign taken = open_job & (free_slot == 2'(slot));
    assign stepped = issue & (issue_slot == 2'(slot));
    assign finished = used_here & issued_here[2] & ~(step_active & (job_slot == 2'(slot)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        used_here <= 1'b0;
        issued_here <= 3'd0;
        decoded_here <= 1'b0;
        loaded_here <= 1'b0;
      end else if (free_mask[slot]) begin
        used_here <= 1'b0;
        issued_here <= 3'd0;
        decoded_here <= 1'b0;
        loaded_here <= 1'b0;
      end else if (taken) begin
        used_here <= 1'b1;
        issued_here <= 3'd0;
        decoded_here <= 1'b0;
        loaded_here <= 1'b0;
      end else begin
        if (stepped) begin
          issued_here <= issued_here + 3'd1;
        end
        decoded_here <= finished;
        if (decoded_here & ~slot_pending[slot]) begin
          loaded_here <= 1'b1;
        end
      end
    end

    assign used[slot] = used_here;
    assign issued[slot] = issued_here;
    assign steps_left[slot] = used_here & ~issued_here[2];
    assign loaded[slot] = loaded_here;
  end

endmodule
