// Corner buffer write scheduler

module corner_wr (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            write_window,
  input  logic            dec0_valid,
  input  logic [2:0]      dec0_buffer,
  input  logic [7:0]      dec0_addr,
  input  logic [1:0]      dec0_field,
  input  logic [15:0]     dec0_data,
  output logic            dec0_ready,
  input  logic            dec1_valid,
  input  logic [2:0]      dec1_buffer,
  input  logic [7:0]      dec1_addr,
  input  logic [1:0]      dec1_field,
  input  logic [15:0]     dec1_data,
  output logic            dec1_ready,
  output logic [7:0]      buffer_we,
  output logic [7:0][7:0] buffer_addr,
  output logic [7:0][3:0] buffer_field_mask,
  output logic [7:0][15:0] buffer_data,
  output logic [3:0]      slot_pending
);

  localparam int QUEUE_DEPTH = 12;

  logic [7:0]      queue_full;
  logic [7:0][3:0] queue_slot_pending;
  logic            dec0_push;
  logic            dec1_push;
  logic            same_queue;

  // Let decoder 0 go first into a shared queue
  assign same_queue = dec0_valid & (dec0_buffer == dec1_buffer);
  assign dec0_ready = ~queue_full[dec0_buffer];
  assign dec1_ready = ~queue_full[dec1_buffer] & ~same_queue;
  assign dec0_push = dec0_valid & dec0_ready;
  assign dec1_push = dec1_valid & dec1_ready;

  for (genvar buffer = 0; buffer < 8; buffer++) begin : g_queue
    logic        take0;
    logic        take1;
    logic        push;
    logic [7:0]  push_addr;
    logic [1:0]  push_field;
    logic [15:0] push_data;
    logic        head_valid;
    logic [1:0]  head_field;

    // Route a decoder write to its queue
    assign take0 = dec0_push & (dec0_buffer == 3'(buffer));
    assign take1 = dec1_push & (dec1_buffer == 3'(buffer));
    assign push = take0 | take1;
    assign push_addr = take0 ? dec0_addr : dec1_addr;
    assign push_field = take0 ? dec0_field : dec1_field;
    assign push_data = take0 ? dec0_data : dec1_data;

    write_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (push),
      .push_addr    (push_addr),
      .push_field   (push_field),
      .push_data    (push_data),
      .full         (queue_full[buffer]),
      .drain        (write_window),
      .head_valid   (head_valid),
      .head_addr    (buffer_addr[buffer]),
      .head_field   (head_field),
      .head_data    (buffer_data[buffer]),
      .slot_pending (queue_slot_pending[buffer])
    );

    // Drive one write a cycle inside the window. The write leaves unregistered because corner_buf registers it
    // beside the macro in the same stage as the read address, so a window cycle must never be a read cycle.
    assign buffer_we[buffer] = write_window & head_valid;
    assign buffer_field_mask[buffer] = 4'b0001 << head_field;
  end

  // Merge the pending slots of all queues
  always_comb begin
    slot_pending = '0;
    for (int buffer = 0; buffer < 8; buffer++) begin
      slot_pending = slot_pending | queue_slot_pending[buffer];
    end
  end

endmodule
