// Host access controller on the core clock

module table_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        store_rst_n,
  input  logic        req,
  input  logic        flush,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [63:0] req_wdata,
  output logic        ack,
  output logic        flush_ack,
  output logic        ans_refused,
  output logic [31:0] ans_rdata,
  output logic        core_in_reset,
  output logic        core_idle,
  input  logic        idle,
  output logic        host_busy,
  output logic        load_lock,
  output logic        mute,
  output logic [1:0]  code_k,
  input  logic        event_underrun,
  input  logic        event_tx_ignored,
  input  logic [3:0]  state_bits,
  output logic        store_busy,
  output logic        host_sel,
  output logic        host_men,
  output logic        host_wen,
  output logic        host_ren,
  output logic        host_bank,
  output logic [10:0] host_addr,
  output logic [63:0] host_wdata,
  input  logic [63:0] host_rdata
);

  typedef enum logic [2:0] {
    WAIT_REQUEST,
    HOLD_READY,
    DECIDE,
    OPEN_STORE,
    STORE_ACCESS,
    STORE_WAIT,
    STORE_CAPTURE,
    ANSWER
  } step_t;

  logic req_sync;
  logic flush_sync;

  // Synchronize the fabric's levels
  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  sync_bit u_flush_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush),
    .q     (flush_sync)
  );

  // Report the core's reset and idle levels to the fabric side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
      core_idle <= 1'b0;
    end else begin
      core_in_reset <= 1'b0;
      core_idle <= idle;
    end
  end

  logic [31:0] write_word;
  logic        store_access;
  logic        write_access;
  logic [1:0]  register_select;
  logic        select_ctrl;
  logic        select_code;
  logic        select_events;
  logic        allowed;
  logic [1:0]  events;
  logic [31:0] register_data;

  // Register writes carry the AHB data in the upper half of the payload
  assign write_word = req_wdata[63:32];
  assign select_ctrl = register_select == 2'd0;
  assign select_code = register_select == 2'd1;
  assign select_events = register_select == 2'd2;

  // Apply the core access rules
  always_comb begin
    allowed = 1'b1;
    if (store_access) begin
      allowed = write_access ? load_lock : idle;
    end else if (select_ctrl & write_access) begin
      allowed = idle;
    end else if (select_code & write_access) begin
      allowed = load_lock;
    end
  end

  // Read the core registers
  always_comb begin
    case (register_select)
      2'd0:    register_data = {30'd0, mute, load_lock};
      2'd1:    register_data = {30'd0, code_k};
      2'd2:    register_data = {30'd0, events};
      default: register_data = {28'd0, state_bits};
    endcase
  end

  step_t step;
  logic  register_write;

  assign register_write = (step == DECIDE) & allowed & ~store_access & write_access;

  // Sequence one access. The idle test waits one cycle after host_busy rises, because seq_desc_ready is a register
  // and can still take a descriptor in that cycle; idle shows it from the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= WAIT_REQUEST;
      ack <= 1'b0;
      host_busy <= 1'b0;
    end else begin
      case (step)
        WAIT_REQUEST: begin
          if (req_sync) begin
            host_busy <= 1'b1;
            step <= HOLD_READY;
          end
        end
        HOLD_READY: begin
          step <= DECIDE;
        end
        DECIDE: begin
          if (allowed & store_access) begin
            step <= OPEN_STORE;
          end else begin
            ack <= 1'b1;
            host_busy <= 1'b0;
            step <= ANSWER;
          end
        end
        OPEN_STORE: begin
          step <= STORE_ACCESS;
        end
        STORE_ACCESS: begin
          step <= STORE_WAIT;
        end
        STORE_WAIT: begin
          step <= STORE_CAPTURE;
        end
        STORE_CAPTURE: begin
          ack <= 1'b1;
          host_busy <= 1'b0;
          step <= ANSWER;
        end
        ANSWER: begin
          if (!req_sync) begin
            ack <= 1'b0;
            step <= WAIT_REQUEST;
          end
        end
      endcase
    end
  end

  // Drive the store's select and enables. These registers feed the macro pins, which must change only at a clock
  // edge, so they have no asynchronous reset and clear on the clocked core reset. The enables follow the step
  // alone, so a step cleared by the core reset drops them at the next edge.
  always_ff @(posedge clk) begin
    if (!store_rst_n) begin
      host_sel <= 1'b0;
      host_men <= 1'b0;
      host_wen <= 1'b0;
      host_ren <= 1'b0;
    end else begin
      if ((step == DECIDE) & allowed & store_access) begin
        host_sel <= 1'b1;
      end else if (step == STORE_CAPTURE) begin
        host_sel <= 1'b0;
      end
      host_men <= step == OPEN_STORE;
      host_wen <= (step == OPEN_STORE) & write_access;
      host_ren <= (step == OPEN_STORE) & ~write_access;
    end
  end

  assign store_busy = host_sel;

  // Decode the request from the held payload once it has been seen, so that the sequence runs on core registers
  always_ff @(posedge clk) begin
    if ((step == WAIT_REQUEST) & req_sync) begin
      store_access <= req_addr[15];
      write_access <= req_write;
      register_select <= req_addr[3:2];
    end
  end

  // Acknowledge a flush once no access is running and the request and acknowledge are both low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= flush_sync & (flush_ack | ((step == WAIT_REQUEST) & ~req_sync));
    end
  end

  // Answer the fabric side; the answer has no reset and holds while ack is high
  always_ff @(posedge clk) begin
    if (step == DECIDE) begin
      ans_refused <= ~allowed;
      ans_rdata <= register_data;
    end
    if (step == STORE_CAPTURE) begin
      ans_rdata <= req_addr[2] ? host_rdata[63:32] : host_rdata[31:0];
    end
  end

  // Load the store address and data for the access
  always_ff @(posedge clk) begin
    if ((step == DECIDE) & store_access) begin
      host_bank <= req_addr[14];
      host_addr <= req_addr[13:3];
      if (write_access) begin
        host_wdata <= req_wdata;
      end
    end
  end

  // Update the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_lock <= 1'b0;
      mute <= 1'b0;
      code_k <= 2'd0;
    end else begin
      if (register_write & select_ctrl) begin
        load_lock <= write_word[0];
        mute <= write_word[1];
      end
      if (register_write & select_code) begin
        code_k <= write_word[1:0];
      end
    end
  end

  logic [1:0] events_clear;

  // Keep the events sticky; an event in the same cycle as its clear wins
  assign events_clear = (register_write & select_events) ? write_word[1:0] : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 2'd0;
    end else begin
      events <= {event_tx_ignored, event_underrun} | (events & ~events_clear);
    end
  end

endmodule
