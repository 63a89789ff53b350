// Residual bit window and symbol loop

module resid_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  code_k,
  input  logic        flush,
  input  logic        push,
  input  logic [63:0] push_word,
  input  logic        enable,
  output logic        fire,
  output logic [2:0]  word_count,
  output logic        symbol_valid,
  output logic [32:0] symbol_bits,
  output logic [5:0]  symbol_length
);

  logic [3:0][63:0] ring;
  logic [3:0]       read_select;
  logic [1:0]       write_pointer;
  logic [5:0]       position;

  // Take the current word and the first half of the next
  // The read side is one-hot so that the word select starts the loop with a single AND-OR level.
  logic [63:0] current_word;
  logic [31:0] next_half;
  logic [95:0] stream;

  always_comb begin
    current_word = '0;
    next_half = '0;
    for (int i = 0; i < 4; i++) begin
      current_word = current_word | (ring[i] & {64{read_select[i]}});
      next_half = next_half | (ring[(i + 1) % 4][63:32] & {32{read_select[i]}});
    end
  end

  assign stream = {current_word, next_half};

  // Align the window at the bit position
  logic [32:0] window;

  assign window = stream[95 - position -: 33];

  // Count leading zeros of the first 16 window bits
  // A valid codeword has at most 16, so the count stops there and a bad stream still moves on by at most one word.
  logic [7:0]      pair_zero;
  logic [7:0]      pair_count;
  logic [3:0]      quad_zero;
  logic [3:0][1:0] quad_count;
  logic [1:0]      octet_zero;
  logic [1:0][2:0] octet_count;
  logic            all_zero;
  logic [3:0]      half_count;
  logic [4:0]      zeros;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_zero[i] = !(window[32 - 2 * i] | window[31 - 2 * i]);
      pair_count[i] = !window[32 - 2 * i];
    end
    for (int i = 0; i < 4; i++) begin
      quad_zero[i] = pair_zero[2 * i] & pair_zero[2 * i + 1];
      quad_count[i] = pair_zero[2 * i] ? {1'b1, pair_count[2 * i + 1]} : {1'b0, pair_count[2 * i]};
    end
    for (int i = 0; i < 2; i++) begin
      octet_zero[i] = quad_zero[2 * i] & quad_zero[2 * i + 1];
      octet_count[i] = quad_zero[2 * i] ? {1'b1, quad_count[2 * i + 1]} : {1'b0, quad_count[2 * i]};
    end
    all_zero = octet_zero[0] & octet_zero[1];
    half_count = octet_zero[0] ? {1'b1, octet_count[1]} : {1'b0, octet_count[0]};
    zeros = all_zero ? 5'd16 : {1'b0, half_count};
  end

  // Add the codeword length to the position
  logic [5:0] length;
  logic [6:0] position_base;
  logic [6:0] position_sum;
  logic       advance;

  assign length = {zeros, 1'b0} + {4'd0, code_k} + 6'd1;
  assign position_base = {1'b0, position} + {5'd0, code_k} + 7'd1;
  assign position_sum = position_base + {1'b0, zeros, 1'b0};
  assign advance = position_sum[6];

  // Decode only with 33 bits in the window
  logic have_bits;
  logic pop;

  assign have_bits = (word_count >= 3'd2) | ((word_count == 3'd1) & !position[5]);
  assign fire = enable & have_bits;
  assign pop = fire & advance;

  // Precompute the word count for both outcomes
  // The pop is the last result of the loop, so it only selects between the two.
  logic [2:0] count_kept;
  logic [2:0] count_popped;

  assign count_kept = word_count + {2'd0, push};
  assign count_popped = count_kept - 3'd1;

  // Update the ring pointers and the position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      read_select <= 4'b0001;
      write_pointer <= '0;
      word_count <= '0;
    end else if (flush) begin
      position <= '0;
      read_select <= 4'b0001;
      write_pointer <= '0;
      word_count <= '0;
    end else begin
      if (fire) begin
        position <= position_sum[5:0];
      end
      if (pop) begin
        read_select <= {read_select[2:0], read_select[3]};
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      word_count <= pop ? count_popped : count_kept;
    end
  end

  // Store the arriving word
  // A ring word is written once in many cycles, so each one is clocked through gates on its own load
  // condition, eight flip-flops to a gate.
  for (genvar word = 0; word < 4; word++) begin : g_word
    logic load;

    assign load = push & (write_pointer == 2'(word));

    for (genvar part = 0; part < 8; part++) begin : g_part
      logic part_clk;

      clock_gate u_cg (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
      );

      always_ff @(posedge part_clk) begin
        ring[word][8 * part +: 8] <= push_word[8 * part +: 8];
      end
    end
  end

  // Hand the symbol to the value stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      symbol_bits <= window;
      symbol_length <= length;
    end
  end

endmodule
