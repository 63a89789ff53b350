// Residual decoder

module resid_dec #(
  parameter bit FAR_FIRST = 1'b0,
  parameter bit BANK = FAR_FIRST
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  code_k,
  input  logic        columns_clear,
  input  logic        job_start,
  input  logic [2:0]  job_cx,
  input  logic [2:0]  job_cy,
  input  logic [3:0]  job_cz,
  input  logic [1:0]  job_slot,
  output logic        busy,
  output logic        store_ren,
  output logic [10:0] store_addr,
  input  logic [63:0] store_rdata,
  output logic        wr_valid,
  output logic [2:0]  wr_buffer,
  output logic [7:0]  wr_addr,
  output logic [1:0]  wr_field,
  output logic [15:0] wr_data,
  input  logic        wr_ready
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_PLAN = 3'd1;
  localparam logic [2:0] STATE_INDEX = 3'd2;
  localparam logic [2:0] STATE_STREAM = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;

  logic [2:0] state;

  // Find this bank's two columns of the cell
  // With (cx + cy) of the bank's parity the columns are fields 0 and 3, otherwise fields 1 and 2.
  logic       start_diagonal;
  logic [5:0] start_first_column;
  logic [5:0] start_second_column;

  assign start_diagonal = (job_cx[0] ^ job_cy[0]) == BANK;
  assign start_first_column = start_diagonal ? {job_cx, job_cy} : {job_cx + 3'd1, job_cy};
  assign start_second_column = start_diagonal ? {job_cx + 3'd1, job_cy + 3'd1} : {job_cx, job_cy + 3'd1};

  // Hold the job
  logic       job_diagonal;
  logic [5:0] first_column;
  logic [5:0] second_column;
  logic [3:0] near_depth;
  logic [1:0] slot;
  logic [1:0] order_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_diagonal <= 1'b0;
      first_column <= '0;
      second_column <= '0;
      near_depth <= '0;
      slot <= '0;
      order_k <= '0;
    end else if (job_start && state == STATE_IDLE) begin
      job_diagonal <= start_diagonal;
      first_column <= start_first_column;
      second_column <= start_second_column;
      near_depth <= job_cz;
      slot <= job_slot;
      order_k <= code_k;
    end
  end

  // Match the job's columns against the two column entries
  logic [1:0][5:0] entry_column;
  logic [1:0][3:0] entry_depth;
  logic [1:0]      entry_known;
  logic [1:0]      entry_previous;
  logic [1:0]      entry_side;
  logic            first_entry;

  logic [1:0] first_found;
  logic [1:0] second_found;
  logic       start_first_entry;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      first_found[i] = entry_known[i] & (entry_column[i] == start_first_column);
      second_found[i] = entry_known[i] & (entry_column[i] == start_second_column);
    end
  end

  // A first column that matches nothing takes entry 0, unless the second column keeps entry 0.
  assign start_first_entry = first_found[0] ? 1'b0 : (first_found[1] ? 1'b1 : second_found[0]);

  // Plan the next record
  logic       walking;
  logic [3:0] walk_depth;
  logic [1:0] node_step;

  logic       plan_second;
  logic       plan_face;
  logic [3:0] plan_target;
  logic       plan_entry;
  logic [5:0] plan_column;
  logic [3:0] plan_depth;
  logic       plan_known;
  logic       plan_older;
  logic       plan_side;
  logic [3:0] probe;

  assign plan_second = node_step[1];
  assign plan_face = node_step[0] ^ FAR_FIRST;
  assign plan_target = plan_face ? near_depth + 4'd1 : near_depth;
  assign plan_entry = plan_second ? !first_entry : first_entry;
  assign plan_column = plan_second ? second_column : first_column;
  assign plan_depth = entry_depth[plan_entry];
  assign plan_known = entry_known[plan_entry];
  assign plan_older = entry_previous[plan_entry];
  assign plan_side = entry_side[plan_entry];
  assign probe = walking ? walk_depth : plan_target;

  // Classify the node against the entry
  logic probe_current;
  logic probe_older;
  logic probe_next;
  logic probe_zero;
  logic need_walk;
  logic zero_current;
  logic zero_older;

  assign probe_current = plan_known & (probe == plan_depth);
  assign probe_older = plan_known & plan_older & (probe == plan_depth - 4'd1);
  assign probe_next = plan_known & (plan_depth != 4'd15) & (probe == plan_depth + 4'd1);
  assign probe_zero = probe == 4'd0;
  assign need_walk = !walking & !(probe_current | probe_older | probe_next | probe_zero);
  assign zero_current = plan_known & (plan_depth == 4'd0);
  assign zero_older = plan_known & plan_older & (plan_depth == 4'd1);

  // Start a needed walk with node 0 in the same plan cycle
  logic [3:0] record_node;
  logic       record_walk;
  logic       use_current;
  logic       use_older;
  logic       from_previous;
  logic       heads_known;

  assign record_node = need_walk ? 4'd0 : probe;
  assign record_walk = walking | need_walk;
  assign use_current = need_walk ? zero_current : probe_current;
  assign use_older = need_walk ? (!zero_current & zero_older) : (!probe_current & probe_older);
  assign from_previous = !need_walk & !probe_current & !probe_older & probe_next;
  assign heads_known = use_current | use_older;

  // Keep the record's settings
  logic       record_decode;
  logic       record_known;
  logic       record_previous;
  logic [1:0] record_node_bank;
  logic [1:0] record_previous_bank;
  logic       record_face;
  logic [1:0] record_field;
  logic [1:0] record_index_field;
  logic       final_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_decode <= 1'b0;
      record_known <= 1'b0;
      record_previous <= 1'b0;
      record_node_bank <= '0;
      record_previous_bank <= '0;
      record_face <= 1'b0;
      record_field <= '0;
      record_index_field <= '0;
    end else if (state == STATE_PLAN) begin
      record_decode <= !record_walk;
      record_known <= heads_known;
      record_previous <= from_previous;
      record_node_bank <= {plan_entry, use_current ? plan_side : !plan_side};
      record_previous_bank <= {plan_entry, plan_side};
      record_face <= plan_face;
      record_field <= plan_second ? {1'b1, job_diagonal} : {1'b0, !job_diagonal};
      record_index_field <= plan_column[5:4];
    end
  end

  // Step through walks and nodes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_depth <= '0;
      node_step <= '0;
      final_record <= 1'b0;
    end else if (job_start && state == STATE_IDLE) begin
      walking <= 1'b0;
      walk_depth <= '0;
      node_step <= '0;
      final_record <= 1'b0;
    end else if (state == STATE_PLAN) begin
      if (record_walk) begin
        walk_depth <= record_node + 4'd1;
        walking <= (record_node + 4'd1) != plan_target;
      end else begin
        walking <= 1'b0;
        node_step <= node_step + 2'd1;
        final_record <= node_step == 2'd3;
      end
    end
  end

  // Update the column entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_column <= '0;
      entry_depth <= '0;
      entry_known <= '0;
      entry_previous <= '0;
      entry_side <= '0;
      first_entry <= 1'b0;
    end else if (columns_clear) begin
      entry_known <= '0;
      entry_previous <= '0;
    end else if (job_start && state == STATE_IDLE) begin
      first_entry <= start_first_entry;
      if (!(first_found[0] | first_found[1])) begin
        entry_column[start_first_entry] <= start_first_column;
        entry_known[start_first_entry] <= 1'b0;
        entry_previous[start_first_entry] <= 1'b0;
      end
      if (!(second_found[0] | second_found[1])) begin
        entry_column[!start_first_entry] <= start_second_column;
        entry_known[!start_first_entry] <= 1'b0;
        entry_previous[!start_first_entry] <= 1'b0;
      end
    end else if (state == STATE_PLAN && !heads_known) begin
      entry_depth[plan_entry] <= record_node;
      entry_known[plan_entry] <= 1'b1;
      entry_previous[plan_entry] <= from_previous;
      entry_side[plan_entry] <= !plan_side;
    end
  end

  // Count the symbols of the record
  logic       fire;
  logic       in_heads;
  logic [3:0] symbol_group;
  logic [3:0] symbol_position;
  logic       last_symbol;
  logic       flush;

  assign last_symbol = (symbol_group == 4'd15) & (record_decode ? (!in_heads & (symbol_position == 4'd15)) : in_heads);
  assign flush = fire & last_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_heads <= 1'b1;
      symbol_group <= '0;
      symbol_position <= '0;
    end else if (state == STATE_PLAN) begin
      in_heads <= 1'b1;
      symbol_group <= '0;
      symbol_position <= '0;
    end else if (fire) begin
      if (in_heads) begin
        symbol_group <= symbol_group + 4'd1;
        if (symbol_group == 4'd15) begin
          in_heads <= 1'b0;
          symbol_position <= 4'd1;
        end
      end else if (symbol_position == 4'd15) begin
        symbol_group <= symbol_group + 4'd1;
        symbol_position <= 4'd1;
      end else begin
        symbol_position <= symbol_position + 4'd1;
      end
    end
  end

  // Reserve a queue entry for every symbol that writes
  logic [2:0] reserved;
  logic [2:0] reserved_next;
  logic       pop;

  assign pop = wr_valid & wr_ready;
  assign reserved_next = reserved + {2'd0, fire & record_decode} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // Read the index entry, then the record words on credit
  logic       read_index;
  logic       arrival_valid_1;
  logic       arrival_index_1;
  logic       arrival_valid_2;
  logic       arrival_index_2;
  logic       arrive_index;
  logic       arrive_word;
  logic [2:0] word_count;
  logic [2:0] outstanding;
  logic       issue_word;
  logic [10:0] record_start;

  assign arrive_index = arrival_valid_2 & arrival_index_2;
  assign arrive_word = arrival_valid_2 & !arrival_index_2;
  assign outstanding = word_count + {2'd0, store_ren & !read_index} + {2'd0, arrival_valid_1 & !arrival_index_1}
                     + {2'd0, arrive_word};
  assign issue_word = (state == STATE_STREAM) & !flush & (outstanding < 3'd4);
  assign record_start = store_rdata[16 * record_index_field +: 11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_ren <= 1'b0;
      read_index <= 1'b0;
      store_addr <= '0;
    end else if (state == STATE_PLAN) begin
      store_ren <= 1'b1;
      read_index <= 1'b1;
      store_addr <= {4'd0, record_node, plan_column[2:0]};
    end else if (state == STATE_INDEX && arrive_index) begin
      store_ren <= 1'b1;
      read_index <= 1'b0;
      store_addr <= record_start;
    end else if (issue_word) begin
      store_ren <= 1'b1;
      read_index <= 1'b0;
      store_addr <= store_addr + 11'd1;
    end else begin
      store_ren <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid_1 <= 1'b0;
      arrival_index_1 <= 1'b0;
      arrival_valid_2 <= 1'b0;
      arrival_index_2 <= 1'b0;
    end else begin
      arrival_valid_1 <= store_ren & !flush;
      arrival_index_1 <= read_index;
      arrival_valid_2 <= arrival_valid_1 & !flush;
      arrival_index_2 <= arrival_index_1;
    end
  end

  // Sequence the records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (job_start) begin
            state <= STATE_PLAN;
            busy <= 1'b1;
          end
        end
        STATE_PLAN: begin
          state <= STATE_INDEX;
        end
        STATE_INDEX: begin
          if (arrive_index) begin
            state <= STATE_STREAM;
          end
        end
        STATE_STREAM: begin
          if (flush) begin
            state <= final_record ? STATE_DRAIN : STATE_PLAN;
          end
        end
        STATE_DRAIN: begin
          if (reserved_next == 3'd0) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // Decode one symbol a cycle while the queue has room
  logic        enable;
  logic        symbol_valid;
  logic [32:0] symbol_bits;
  logic [5:0]  symbol_length;

  assign enable = (state == STATE_STREAM) & (!record_decode | !reserved[2]);

  resid_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .code_k        (order_k),
    .flush         (flush),
    .push          (arrive_word),
    .push_word     (store_rdata),
    .enable        (enable),
    .fire          (fire),
    .word_count    (word_count),
    .symbol_valid  (symbol_valid),
    .symbol_bits   (symbol_bits),
    .symbol_length (symbol_length)
  );

  // Tag each symbol with its element and record
  logic       symbol_decode;
  logic       symbol_head;
  logic       symbol_first;
  logic       symbol_known;
  logic       symbol_previous;
  logic [1:0] symbol_node_bank;
  logic [1:0] symbol_previous_bank;
  logic [7:0] symbol_element;
  logic       symbol_face;
  logic [1:0] symbol_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_decode <= 1'b0;
      symbol_head <= 1'b0;
      symbol_first <= 1'b0;
      symbol_known <= 1'b0;
      symbol_previous <= 1'b0;
      symbol_node_bank <= '0;
      symbol_previous_bank <= '0;
    end else if (fire) begin
      symbol_decode <= record_decode;
      symbol_head <= in_heads;
      symbol_first <= symbol_position == 4'd1;
      symbol_known <= record_known;
      symbol_previous <= record_previous;
      symbol_node_bank <= record_node_bank;
      symbol_previous_bank <= record_previous_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      symbol_element <= {symbol_group, symbol_position};
      symbol_face <= record_face;
      symbol_field <= record_field;
    end
  end

  // Rebuild the value
  logic        push;
  logic [2:0]  push_buffer;
  logic [7:0]  push_addr;
  logic [1:0]  push_field;
  logic [15:0] push_data;

  resid_predict u_predict (
    .clk                  (clk),
    .rst_n                (rst_n),
    .code_k               (order_k),
    .slot                 (slot),
    .symbol_valid         (symbol_valid),
    .symbol_bits          (symbol_bits),
    .symbol_length        (symbol_length),
    .symbol_decode        (symbol_decode),
    .symbol_head          (symbol_head),
    .symbol_first         (symbol_first),
    .symbol_known         (symbol_known),
    .symbol_previous      (symbol_previous),
    .symbol_node_bank     (symbol_node_bank),
    .symbol_previous_bank (symbol_previous_bank),
    .symbol_element       (symbol_element),
    .symbol_face          (symbol_face),
    .symbol_field         (symbol_field),
    .push                 (push),
    .push_buffer          (push_buffer),
    .push_addr            (push_addr),
    .push_field           (push_field),
    .push_data            (push_data)
  );

  // Queue the writes for the corner buffers
  resid_queue #(
    .WIDTH (29),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data ({push_buffer, push_addr, push_field, push_data}),
    .ready     (wr_ready),
    .out_valid (wr_valid),
    .out_data  ({wr_buffer, wr_addr, wr_field, wr_data})
  );

endmodule
