// Residual value and prediction stages

module resid_predict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  code_k,
  input  logic [1:0]  slot,
  input  logic        symbol_valid,
  input  logic [32:0] symbol_bits,
  input  logic [5:0]  symbol_length,
  input  logic        symbol_decode,
  input  logic        symbol_head,
  input  logic        symbol_first,
  input  logic        symbol_known,
  input  logic        symbol_previous,
  input  logic [1:0]  symbol_node_bank,
  input  logic [1:0]  symbol_previous_bank,
  input  logic [7:0]  symbol_element,
  input  logic        symbol_face,
  input  logic [1:0]  symbol_field,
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
  assign mapped = codeword - (17'd1 << code_k);
  assign residual = mapped[0] ? ~mapped[16:1] : mapped[16:1];

  // Register the residual with its tags
  logic        value_valid;
  logic [15:0] value_residual;
  logic        value_decode;
  logic        value_head;
  logic        value_first;
  logic        value_known;
  logic        value_previous;
  logic [1:0]  value_node_bank;
  logic [1:0]  value_previous_bank;
  logic [7:0]  value_element;
  logic        value_face;
  logic [1:0]  value_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      value_decode <= 1'b0;
      value_head <= 1'b0;
      value_first <= 1'b0;
      value_known <= 1'b0;
      value_previous <= 1'b0;
      value_node_bank <= '0;
      value_previous_bank <= '0;
    end else begin
      value_valid <= symbol_valid;
      if (symbol_valid) begin
        value_decode <= symbol_decode;
        value_head <= symbol_head;
        value_first <= symbol_first;
        value_known <= symbol_known;
        value_previous <= symbol_previous;
        value_node_bank <= symbol_node_bank;
        value_previous_bank <= symbol_previous_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      value_residual <= residual;
      value_element <= symbol_element;
      value_face <= symbol_face;
      value_field <= symbol_field;
    end
  end

  // Read the front of each head bank
  logic [3:0][15:0][15:0] heads;
  logic [15:0]            node_head;
  logic [15:0]            previous_head;
  logic [15:0]            last_value;

  assign node_head = heads[value_node_bank][0];
  assign previous_head = heads[value_previous_bank][0];

  // Add the prediction
  logic [15:0] base;
  logic [15:0] addend;
  logic [15:0] value;

  always_comb begin
    if (value_head) begin
      if (value_known) begin
        base = node_head;
      end else if (value_previous) begin
        base = previous_head;
      end else begin
        base = '0;
      end
    end else if (value_first) begin
      base = node_head;
    end else begin
      base = last_value;
    end
  end

  assign addend = (value_head & value_known) ? 16'd0 : value_residual;
  assign value = base + addend;

  always_ff @(posedge clk) begin
    if (value_valid) begin
      last_value <= value;
    end
  end

  // Rotate the head banks
  // A bank turns 16 or 32 times in a record, so head 0 is in front again when the next record starts.
  logic [3:0] rotate;
  logic [3:0] write_value;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_value[b] = value_head & !value_known & (value_node_bank == 2'(b));
      if (value_head) begin
        rotate[b] = write_value[b]
                  | (value_previous & !value_known & (value_previous_bank == 2'(b)))
                  | (value_known & value_decode & (value_node_bank == 2'(b)));
      end else begin
        rotate[b] = value_first & (value_node_bank == 2'(b));
      end
      rotate[b] = rotate[b] & value_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rotate[b]) begin
        heads[b] <= {write_value[b] ? value : heads[b][0], heads[b][15:1]};
      end
    end
  end

  // Format the buffer write
  assign push = value_valid & value_decode;
  assign push_buffer = {value_face, value_element[1:0]};
  assign push_addr = {slot, value_element[7:2]};
  assign push_field = value_field;
  assign push_data = value;

endmodule
