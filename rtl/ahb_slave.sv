// AHB-Lite slave on the fabric clock

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        req,
  output logic        flush,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic        ack,
  input  logic        flush_ack,
  input  logic        ans_refused,
  input  logic [31:0] ans_rdata,
  input  logic        core_in_reset,
  input  logic        core_idle
);

  localparam logic [31:0] ID_VALUE = 32'h4B44_4C59;

  logic ack_sync;
  logic flush_ack_sync;
  logic core_reset_sync;
  logic core_idle_sync;

  // Synchronize the core's levels
  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_bit u_flush_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_ack),
    .q     (flush_ack_sync)
  );

  // Count the core as in reset until its level has been seen
  // Keep the core's reset level out of the fabric reset, so that LINK.CORE_RESET is true from the first access
  // after a fabric reset. The level settles within two edges of a running clk_fab.
  sync_bit #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  sync_bit u_core_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_idle),
    .q     (core_idle_sync)
  );

  logic flush_draining;
  logic flushing;

  // Flush the channel after a fabric reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b1;
      flush_draining <= 1'b0;
    end else begin
      if (flush & flush_ack_sync) begin
        flush <= 1'b0;
      end
      flush_draining <= flushing & flush_ack_sync;
    end
  end

  assign flushing = flush | flush_draining;

  logic transfer;
  logic word_access;
  logic hit_id;
  logic hit_link;
  logic hit_low;
  logic hit_core_register;
  logic hit_state;
  logic hit_store;
  logic low_write;
  logic fabric_read;
  logic core_access;
  logic refuse;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign hit_id = ahb_haddr[15:2] == 14'h0000;
  assign hit_link = ahb_haddr[15:2] == 14'h0001;
  assign hit_low = ahb_haddr[15:2] == 14'h0002;
  assign hit_core_register = ahb_haddr[15:4] == 12'h010;
  assign hit_state = ahb_haddr[3:2] == 2'b11;
  assign hit_store = ahb_haddr[15];
  assign low_write = ahb_hwrite & (hit_low | (hit_store & ~ahb_haddr[2]));
  assign fabric_read = ~ahb_hwrite & (hit_id | hit_link | hit_low);
  assign core_access = (hit_core_register & ~(ahb_hwrite & hit_state)) | (hit_store & ~low_write);
  assign refuse = ~word_access | ~(fabric_read | low_write | core_access)
                | (core_access & (core_reset_sync | flushing));

  logic        core_wait;
  logic        low_write_pending;
  logic [31:0] store_low;
  logic [31:0] fabric_data;
  logic        raise_read;
  logic        raise_waiting;

  // Read the fabric registers; a STORE_LOW write still in its data phase is passed on
  always_comb begin
    if (hit_id) begin
      fabric_data = ID_VALUE;
    end else if (hit_link) begin
      fabric_data = {29'd0, flushing, core_idle_sync, core_reset_sync};
    end else if (low_write_pending) begin
      fabric_data = ahb_hwdata;
    end else begin
      fabric_data = store_low;
    end
  end

  // Raise a request once the previous handshake has returned to zero. A read goes out with its address phase,
  // a write waits for its data.
  assign raise_read = transfer & ~refuse & core_access & ~ahb_hwrite & ~ack_sync;
  assign raise_waiting = core_wait & ~req & ~ack_sync;

  // Run the data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      core_wait <= 1'b0;
      low_write_pending <= 1'b0;
      req <= 1'b0;
    end else begin
      low_write_pending <= transfer & ~refuse & low_write;
      if (transfer) begin
        ahb_hresp <= refuse;
        ahb_hreadyout <= ~refuse & ~core_access;
        core_wait <= ~refuse & core_access;
        req <= raise_read;
        if (fabric_read) begin
          ahb_hrdata <= fabric_data;
        end
      end else if (ahb_hresp & ~ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
      end else if (core_wait) begin
        if (raise_waiting) begin
          req <= 1'b1;
        end else if (req & ack_sync) begin
          req <= 1'b0;
          core_wait <= 1'b0;
          ahb_hresp <= ans_refused;
          ahb_hreadyout <= ~ans_refused;
          ahb_hrdata <= ans_rdata;
        end
      end else begin
        ahb_hresp <= 1'b0;
        ahb_hreadyout <= 1'b1;
      end
    end
  end

  // Hold the request payload; it has no reset, so a request taken before a fabric reset completes with its own data
  always_ff @(posedge clk) begin
    if (low_write_pending) begin
      store_low <= ahb_hwdata;
    end
    if (transfer & ~refuse & core_access) begin
      req_addr <= ahb_haddr;
      req_write <= ahb_hwrite;
    end
    if (raise_waiting & req_write) begin
      req_wdata <= {ahb_hwdata, store_low};
    end
  end

endmodule
