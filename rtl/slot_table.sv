// Corner slot table and job hand-out

module slot_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue,
  input  logic [9:0] issue_cell,
  input  logic [3:0] free_mask,
  input  logic [1:0] dec_busy,
  input  logic [3:0] slot_pending,
  output logic       job_ready,
  output logic       slot_free,
  output logic [1:0] free_slot,
  output logic [3:0] loaded,
  output logic       job_active,
  output logic       job_start,
  output logic [2:0] job_cx,
  output logic [2:0] job_cy,
  output logic [3:0] job_cz,
  output logic [1:0] job_slot
);

  logic [3:0] used;
  logic       job_wait;
  logic       job_done;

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

  // Wait for both decoders between jobs. Busy rises in the cycle after job_start, so the start cycle itself never
  // counts as done.
  assign job_ready = ~job_start & ~job_wait & ~|dec_busy;
  assign job_done = job_wait & ~job_start & ~|dec_busy;
  assign job_active = job_start | job_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      job_wait <= 1'b0;
      job_cx <= 3'd0;
      job_cy <= 3'd0;
      job_cz <= 4'd0;
      job_slot <= 2'd0;
    end else begin
      job_start <= issue;
      if (issue) begin
        job_wait <= 1'b1;
        job_cx <= issue_cell[2:0];
        job_cy <= issue_cell[5:3];
        job_cz <= issue_cell[9:6];
        job_slot <= free_slot;
      end else if (job_done) begin
        job_wait <= 1'b0;
      end
    end
  end

  // Track each slot from its job to loaded. A slot counts as loaded one cycle after its job is done, once no
  // staged write for it is left, which also covers a decoder that drops busy in its last push cycle.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic taken;
    logic done_here;
    logic used_here;
    logic decoded_here;
    logic loaded_here;

    assign taken = issue & (free_slot == 2'(slot));
    assign done_here = job_done & (job_slot == 2'(slot));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        used_here <= 1'b0;
        decoded_here <= 1'b0;
        loaded_here <= 1'b0;
      end else if (free_mask[slot]) begin
        used_here <= 1'b0;
        decoded_here <= 1'b0;
        loaded_here <= 1'b0;
      end else if (taken) begin
        used_here <= 1'b1;
        decoded_here <= 1'b0;
        loaded_here <= 1'b0;
      end else begin
        if (done_here) begin
          decoded_here <= used_here;
        end
        if (decoded_here & ~slot_pending[slot]) begin
          loaded_here <= 1'b1;
        end
      end
    end

    assign used[slot] = used_here;
    assign loaded[slot] = loaded_here;
  end

endmodule
