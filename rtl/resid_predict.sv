// Residual value and prediction stages

module resid_predict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  code_k,
  input  logic [1:0]  slot,
  input  logic        face,
  input  logic [1:0]  field,
  input  logic        symbol_valid,
  input  logic [32:0] symbol_bits,
  input  logic [5:0]  symbol_length,
  input  logic        symbol_head_write,
  input  logic        symbol_head,
  input  logic        symbol_known,
  input  logic        symbol_previous,
  input  logic        symbol_back,
  input  logic [2:0]  symbol_node_bank,
  input  logic [2:0]  symbol_previous_bank,
  input  logic [7:0]  symbol_element,
  output logic        push,
  output logic [2:0]  push_buffer,
  output logic [7:0]  push_addr,
  output logic [1:0]  push_field,
  output logic [15:0] push_data
);

  // Right-align the codeword
  logic [5:0]  shift;
  logic [16:0] codeword;
  logic [16:0] mapped;
  logic [15:0] residual;

  assign shift = (symbol_length > 6'd33) ? 6'd0 : 6'd33 - symbol_length;
  assign codeword = 17'(symbol_bits >> shift);

  // Remove the order offset and undo the sign mapping
  // A step back subtracts the residual, so it is inverted here and the adder takes a carry in.
  assign mapped = codeword - (17'd1 << code_k);
  assign residual = (mapped[0] ^ symbol_back) ? ~mapped[16:1] : mapped[16:1];

  // Register the residual with its tags
  // A head write takes a zero residual, so that the adder needs no select.
  logic        value_valid;
  logic        take;
  logic [15:0] value_residual;
  logic        value_head_write;
  logic        value_head;
  logic        value_known;
  logic        value_previous;
  logic        value_back;
  logic [2:0]  value_node_bank;
  logic [2:0]  value_previous_bank;
  logic [7:0]  value_element;

  assign take = symbol_valid | symbol_head_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      value_head_write <= 1'b0;
      value_head <= 1'b0;
      value_known <= 1'b0;
      value_previous <= 1'b0;
      value_back <= 1'b0;
      value_node_bank <= '0;
      value_previous_bank <= '0;
    end else begin
      value_valid <= take;
      if (take) begin
        value_head_write <= symbol_head_write;
        value_head <= symbol_head;
        value_known <= symbol_known;
        value_previous <= symbol_previous;
        value_back <= symbol_back;
        value_node_bank <= symbol_node_bank;
        value_previous_bank <= symbol_previous_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      value_residual <= symbol_head_write ? 16'd0 : residual;
      value_element <= symbol_element;
    end
  end

  // Read the front of each head bank
  // Bank {line, entry, side} holds one of the two head sets of a column entry.
  logic [7:0][15:0][15:0] heads;
  logic [15:0]            node_head;
  logic [15:0]            previous_head;
  logic [15:0]            last_value;

  assign node_head = heads[value_node_bank][0];
  assign previous_head = heads[value_previous_bank][0];

  // Add the prediction
  logic [15:0] base;
  logic [15:0] value;

  always_comb begin
    if (value_head_write) begin
      base = node_head;
    end else if (value_head) begin
      base = value_previous ? previous_head : 16'd0;
    end else begin
      base = last_value;
    end
  end

  assign value = base + value_residual + {15'd0, value_back};

  always_ff @(posedge clk) begin
    if (value_valid) begin
      last_value <= value;
    end
  end

  // Rotate the head banks
  // A bank turns 16 or 32 times in a record, so head 0 is in front again when the next record starts.
  logic [7:0] rotate;
  logic [7:0] write_value;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_value[b] = value_head & !value_known & (value_node_bank == 3'(b));
      rotate[b] = write_value[b]
                | (value_head & value_previous & (value_previous_bank == 3'(b)))
                | (value_head_write & (value_node_bank == 3'(b)));
      rotate[b] = rotate[b] & value_valid;
    end
  end

  // A bank moves only when it rotates, so its registers are clocked through gates on rotate[b], eight
  // flip-flops to a gate.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [15:0][15:0] rotated;

    assign rotated = {write_value[bank] ? value : heads[bank][0], heads[bank][15:1]};

    for (genvar part = 0; part < 32; part++) begin : g_part
      logic part_clk;

      clock_gate u_cg (
        .clk         (clk),
        .enable      (rotate[bank]),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
      );

      always_ff @(posedge part_clk) begin
        heads[bank][part / 2][8 * (part % 2) +: 8] <= rotated[part / 2][8 * (part % 2) +: 8];
      end
    end
  end

  // Format the buffer write
  assign push = value_valid & !value_head;
  assign push_buffer = {face, value_element[1:0]};
  assign push_addr = {slot, value_element[7:2]};
  assign push_field = field;
  assign push_data = value;

endmodule
