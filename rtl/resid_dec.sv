// Residual decoder

module resid_dec #(
  parameter bit FAR_FIRST = 1'b0,
  parameter bit BANK = FAR_FIRST
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        store_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  code_k,
  input  logic        columns_clear,
  input  logic        job_start,
  input  logic [1:0]  job_step,
  input  logic        job_line,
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
  logic       start;

  assign start = job_start & (state == STATE_IDLE);

  // Find this bank's two columns of the cell
  // With (cx + cy) of the bank's parity the columns are fields 0 and 3, otherwise fields 1 and 2.
  logic       start_diagonal;
  logic [5:0] start_first_column;
  logic [5:0] start_second_column;

  assign start_diagonal = (job_cx[0] ^ job_cy[0]) == BANK;
  assign start_first_column = start_diagonal ? {job_cx, job_cy} : {job_cx + 3'd1, job_cy};
  assign start_second_column = start_diagonal ? {job_cx + 3'd1, job_cy + 3'd1} : {job_cx, job_cy + 3'd1};

  // Match the cell's columns against the two entries of the step's line
  logic [3:0][5:0] entry_column;
  logic [3:0]      entry_tagged;
  logic [3:0][3:0] entry_depth;
  logic [3:0]      entry_known;
  logic [3:0]      entry_previous;
  logic [3:0]      entry_side;

  logic [1:0][5:0] pair_column;
  logic [1:0]      pair_tagged;
  logic [1:0]      first_found;
  logic [1:0]      second_found;
  logic            first_kept;
  logic            second_kept;
  logic            start_first_entry;

  assign pair_column = job_line ? entry_column[3:2] : entry_column[1:0];
  assign pair_tagged = job_line ? entry_tagged[3:2] : entry_tagged[1:0];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      first_found[i] = pair_tagged[i] & (pair_column[i] == start_first_column);
      second_found[i] = pair_tagged[i] & (pair_column[i] == start_second_column);
    end
  end

  assign first_kept = first_found[0] | first_found[1];
  assign second_kept = second_found[0] | second_found[1];

  // A first column that matches nothing takes entry 0, unless the second column keeps entry 0.
  assign start_first_entry = first_found[0] ? 1'b0 : (first_found[1] ? 1'b1 : second_found[0]);

  // Order the columns at the job's first step
  // A new column beside a held one goes first, so that both decoders walk in the same steps.
  logic [1:0] column_swap;
  logic       start_swap;
  logic       start_second;
  logic [2:0] start_row;
  logic [1:0] start_index_field;
  logic       start_face;
  logic [1:0] start_entry;

  assign start_swap = (job_step == 2'd0) ? (first_kept & !second_kept) : column_swap[job_line];
  assign start_second = job_step[1] ^ start_swap;
  assign start_row = start_second ? start_second_column[2:0] : start_first_column[2:0];
  assign start_index_field = start_second ? start_second_column[5:4] : start_first_column[5:4];
  assign start_face = job_step[0] ^ FAR_FIRST;
  assign start_entry = {job_line, start_second ? !start_first_entry : start_first_entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_swap <= '0;
    end else if (start && job_step == 2'd0) begin
      column_swap[job_line] <= start_swap;
    end
  end

  // Hold the step
  logic [1:0] step_entry;
  logic [3:0] step_target;
  logic [2:0] index_row;
  logic [1:0] index_field;
  logic       step_face;
  logic [1:0] step_field;
  logic [1:0] slot;
  logic [1:0] order_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_entry <= '0;
      step_target <= '0;
      index_row <= '0;
      index_field <= '0;
      step_face <= 1'b0;
      step_field <= '0;
      slot <= '0;
      order_k <= '0;
    end else if (start) begin
      step_entry <= start_entry;
      step_target <= start_face ? job_cz + 4'd1 : job_cz;
      index_row <= start_row;
      index_field <= start_index_field;
      step_face <= start_face;
      step_field <= start_second ? {1'b1, start_diagonal} : {1'b0, !start_diagonal};
      slot <= job_slot;
      order_k <= code_k;
    end
  end

  // Plan the next record
  logic       walking;
  logic [3:0] walk_depth;

  logic [3:0] plan_depth;
  logic       plan_known;
  logic       plan_older;
  logic       plan_side;
  logic [3:0] probe;

  assign plan_depth = entry_depth[step_entry];
  assign plan_known = entry_known[step_entry];
  assign plan_older = entry_previous[step_entry];
  assign plan_side = entry_side[step_entry];
  assign probe = walking ? walk_depth : step_target;

  // Classify the node against the entry
  logic probe_current;
  logic probe_older;
  logic probe_next;
  logic probe_zero;
  logic zero_current;
  logic zero_older;
  logic need_walk;

  assign probe_current = plan_known & (probe == plan_depth);
  assign probe_older = plan_known & plan_older & (probe == plan_depth - 4'd1);
  assign probe_next = plan_known & (plan_depth != 4'd15) & (probe == plan_depth + 4'd1);
  assign probe_zero = probe == 4'd0;
  assign zero_current = plan_known & (plan_depth == 4'd0);
  assign zero_older = plan_known & plan_older & (plan_depth == 4'd1);

  // Step back from the heads of the next node
  logic probe_served;
  logic back_current;
  logic back_older;
  logic step_back;
  logic back_from_older;

  assign probe_served = probe_current | probe_older | probe_next | probe_zero;
  assign back_current = plan_known & (plan_depth != 4'd0) & (probe == plan_depth - 4'd1);
  assign back_older = plan_known & plan_older & (plan_depth > 4'd1) & (probe == plan_depth - 4'd2);
  assign step_back = !walking & !probe_served & (back_current | back_older);
  assign back_from_older = step_back & back_older;
  assign need_walk = !walking & !probe_served & !(back_current | back_older);

  // Start a needed walk with node 0 in the same plan cycle
  logic [3:0] record_node;
  logic       record_walk;
  logic       use_current;
  logic       use_older;
  logic       from_previous;
  logic       heads_known;

  assign record_node = need_walk ? 4'd0 : (step_back ? probe + 4'd1 : probe);
  assign record_walk = walking | need_walk;
  assign use_current = need_walk ? zero_current : probe_current;
  assign use_older = need_walk ? (!zero_current & zero_older) : (!probe_current & probe_older);
  assign from_previous = !need_walk & !probe_current & !probe_older & probe_next;
  assign heads_known = use_current | use_older;

  // Keep the record's settings
  // A step back reads the heads of one side and writes the result into the other.
  logic       record_decode;
  logic       record_known;
  logic       record_previous;
  logic       record_back;
  logic [2:0] record_node_bank;
  logic [2:0] record_previous_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_decode <= 1'b0;
      record_known <= 1'b0;
      record_previous <= 1'b0;
      record_back <= 1'b0;
      record_node_bank <= '0;
      record_previous_bank <= '0;
    end else if (state == STATE_PLAN) begin
      record_decode <= !record_walk & !step_back;
      record_known <= heads_known;
      record_previous <= from_previous | step_back;
      record_back <= step_back;
      record_node_bank <= {step_entry, (use_current | back_from_older) ? plan_side : !plan_side};
      record_previous_bank <= {step_entry, back_from_older ? !plan_side : plan_side};
    end
  end

  // Step through the walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_depth <= '0;
    end else if (start) begin
      walking <= 1'b0;
      walk_depth <= '0;
    end else if (state == STATE_PLAN) begin
      if (record_walk) begin
        walk_depth <= record_node + 4'd1;
        walking <= (record_node + 4'd1) != step_target;
      end else begin
        walking <= 1'b0;
      end
    end
  end

  // Tag the columns of the step's line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_column <= '0;
    end else if (start) begin
      if (!first_kept) begin
        entry_column[{job_line, start_first_entry}] <= start_first_column;
      end
      if (!second_kept) begin
        entry_column[{job_line, !start_first_entry}] <= start_second_column;
      end
    end
  end

  // Update the column entries
  // A step back from the current heads keeps the depth and side and fills the older heads. From the older heads
  // it overwrites the current side, which then holds the depth looked for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_tagged <= '0;
      entry_depth <= '0;
      entry_known <= '0;
      entry_previous <= '0;
      entry_side <= '0;
    end else if (columns_clear) begin
      entry_tagged <= '0;
      entry_known <= '0;
      entry_previous <= '0;
    end else if (start) begin
      if (!first_kept) begin
        entry_tagged[{job_line, start_first_entry}] <= 1'b1;
        entry_known[{job_line, start_first_entry}] <= 1'b0;
        entry_previous[{job_line, start_first_entry}] <= 1'b0;
      end
      if (!second_kept) begin
        entry_tagged[{job_line, !start_first_entry}] <= 1'b1;
        entry_known[{job_line, !start_first_entry}] <= 1'b0;
        entry_previous[{job_line, !start_first_entry}] <= 1'b0;
      end
    end else if (state == STATE_PLAN && step_back) begin
      entry_previous[step_entry] <= back_current;
      if (back_from_older) begin
        entry_depth[step_entry] <= probe;
      end
    end else if (state == STATE_PLAN && !heads_known) begin
      entry_depth[step_entry] <= record_node;
      entry_known[step_entry] <= 1'b1;
      entry_previous[step_entry] <= from_previous;
      entry_side[step_entry] <= !plan_side;
    end
  end

  // Count the symbols of the record
  // A decoded record writes no head while its heads are read. Position 0 of each group is a cycle without a
  // symbol, in which the group's head is written just before the other 15 values of the group.
  logic       fire;
  logic       head_write;
  logic       in_heads;
  logic [3:0] symbol_group;
  logic [3:0] symbol_position;
  logic       body_start;
  logic       last_symbol;
  logic       flush;

  assign body_start = !in_heads & (symbol_position == 4'd0);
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
        end
      end else if (symbol_position == 4'd15) begin
        symbol_group <= symbol_group + 4'd1;
        symbol_position <= 4'd0;
      end else begin
        symbol_position <= symbol_position + 4'd1;
      end
    end else if (head_write) begin
      symbol_position <= 4'd1;
    end
  end

  // Reserve a queue entry for every write
  logic [2:0] reserved;
  logic [2:0] reserved_next;
  logic       room;
  logic       pop;

  assign room = !reserved[2];
  assign pop = wr_valid & wr_ready;
  assign reserved_next = reserved + {2'd0, head_write | (fire & !in_heads)} - {2'd0, pop};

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
  assign issue_word = (state == STATE_STREAM) & !flush & (outstanding < 3'd4) & !store_ren;
  assign record_start = store_rdata[16 * index_field +: 11];

  // Issue the store reads. The read enable and address drive the macro pins, which must change only at a clock
  // edge, so they clear on the clocked core reset and not asynchronously.
  always_ff @(posedge clk) begin
    if (!store_rst_n) begin
      store_ren <= 1'b0;
      read_index <= 1'b0;
      store_addr <= '0;
    end else if (state == STATE_PLAN) begin
      store_ren <= 1'b1;
      read_index <= 1'b1;
      store_addr <= {4'd0, record_node, index_row};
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

  // Sequence the records of the step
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
            state <= record_decode ? STATE_DRAIN : STATE_PLAN;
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
  // Head symbols write nothing, so they need no room.
  logic        enable;
  logic        symbol_valid;
  logic [32:0] symbol_bits;
  logic [5:0]  symbol_length;

  assign enable = (state == STATE_STREAM) & (in_heads | (!body_start & room));
  assign head_write = (state == STATE_STREAM) & body_start & room;

  resid_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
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

  // Tag each symbol and head write with its element and record
  logic       symbol_head_write;
  logic       symbol_head;
  logic       symbol_known;
  logic       symbol_previous;
  logic       symbol_back;
  logic [2:0] symbol_node_bank;
  logic [2:0] symbol_previous_bank;
  logic [7:0] symbol_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_head_write <= 1'b0;
      symbol_head <= 1'b0;
      symbol_known <= 1'b0;
      symbol_previous <= 1'b0;
      symbol_back <= 1'b0;
      symbol_node_bank <= '0;
      symbol_previous_bank <= '0;
    end else begin
      symbol_head_write <= head_write;
      if (fire | head_write) begin
        symbol_head <= in_heads;
        symbol_known <= record_known;
        symbol_previous <= record_previous;
        symbol_back <= record_back;
        symbol_node_bank <= record_node_bank;
        symbol_previous_bank <= record_previous_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire | head_write) begin
      symbol_element <= {symbol_group, symbol_position};
    end
  end

  // Rebuild the value
  // The step's face, field and slot hold until its last write has left the queue.
  logic        push;
  logic [2:0]  push_buffer;
  logic [7:0]  push_addr;
  logic [1:0]  push_field;
  logic [15:0] push_data;

  resid_predict u_predict (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .code_k               (order_k),
    .slot                 (slot),
    .face                 (step_face),
    .field                (step_field),
    .symbol_valid         (symbol_valid),
    .symbol_bits          (symbol_bits),
    .symbol_length        (symbol_length),
    .symbol_head_write    (symbol_head_write),
    .symbol_head          (symbol_head),
    .symbol_known         (symbol_known),
    .symbol_previous      (symbol_previous),
    .symbol_back          (symbol_back),
    .symbol_node_bank     (symbol_node_bank),
    .symbol_previous_bank (symbol_previous_bank),
    .symbol_element       (symbol_element),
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
