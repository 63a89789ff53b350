// Decoder write queue

module resid_queue #(
  parameter int WIDTH = 29,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] data;
  logic                        pop;

  assign pop = valid[0] & ready;
  assign out_valid = valid[0];
  assign out_data = data[0];

  // Shift down on a pop and fill the first free entry
  logic [DEPTH-1:0]            shifted_valid;
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0]            take_push;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        shifted_valid[i] = (i < DEPTH - 1) ? valid[(i + 1) % DEPTH] : 1'b0;
      end else begin
        shifted_valid[i] = valid[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      take_push[i] = push & !shifted_valid[i] & ((i == 0) ? 1'b1 : shifted_valid[(i + DEPTH - 1) % DEPTH]);
      valid_next[i] = shifted_valid[i] | take_push[i];
      load[i] = take_push[i] | (pop & shifted_valid[i]);
    end
  end

  // Clear the payload too, so that the outputs are known from reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      data <= '0;
    end else begin
      valid <= valid_next;
      for (int i = 0; i < DEPTH; i++) begin
        if (load[i]) begin
          data[i] <= take_push[i] ? push_data : data[(i + 1) % DEPTH];
        end
      end
    end
  end

endmodule
