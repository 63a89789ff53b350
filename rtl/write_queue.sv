// Corner write queue

module write_queue #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [7:0]  push_addr,
  input  logic [1:0]  push_field,
  input  logic [15:0] push_data,
  output logic        full,
  input  logic        drain,
  output logic        head_valid,
  output logic [7:0]  head_addr,
  output logic [1:0]  head_field,
  output logic [15:0] head_data,
  output logic [3:0]  slot_pending
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][7:0]   entry_addr;
  logic [DEPTH-1:0][1:0]   entry_field;
  logic [DEPTH-1:0][15:0]  entry_data;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic                    pop;

  // Step a pointer around the ring
  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Select the head and tail entries by comparison, because DEPTH is no power of two
  always_comb begin
    full = 1'b0;
    head_valid = 1'b0;
    head_addr = '0;
    head_field = '0;
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (tail == POINTER_BITS'(entry)) begin
        full = entry_valid[entry];
      end
      if (head == POINTER_BITS'(entry)) begin
        head_valid = entry_valid[entry];
        head_addr = entry_addr[entry];
        head_field = entry_field[entry];
        head_data = entry_data[entry];
      end
    end
  end

  assign pop = drain & head_valid;

  // Advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (pop) begin
        head <= following(head);
      end
      if (push) begin
        tail <= following(tail);
      end
    end
  end

  // Mark entries filled and drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      if (pop) begin
        entry_valid[head] <= 1'b0;
      end
      if (push) begin
        entry_valid[tail] <= 1'b1;
      end
    end
  end

  // Store the pushed write
  // An entry is written once for many cycles in which it only holds, so each one is clocked through gates on its
  // own load condition, at most eight flip-flops to a gate.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    logic data_low_clk;
    logic data_high_clk;
    logic addr_clk;
    logic field_clk;

    assign load = push & (tail == POINTER_BITS'(entry));

    clock_gate u_cg_data_low (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_low_clk)
    );

    clock_gate u_cg_data_high (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_high_clk)
    );

    clock_gate u_cg_addr (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    clock_gate u_cg_field (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge data_low_clk) begin
      entry_data[entry][7:0] <= push_data[7:0];
    end

    always_ff @(posedge data_high_clk) begin
      entry_data[entry][15:8] <= push_data[15:8];
    end

    always_ff @(posedge addr_clk) begin
      entry_addr[entry] <= push_addr;
    end

    always_ff @(posedge field_clk) begin
      entry_field[entry] <= push_field;
    end
  end

  // Flag the slots that still have writes queued
  always_comb begin
    slot_pending = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry]) begin
        slot_pending[entry_addr[entry][7:6]] = 1'b1;
      end
    end
  end

endmodule
