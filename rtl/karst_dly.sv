// Karst-DLY delay-table decoder

module karst_dly #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic [95:0] seq_desc_data,
  input  logic        seq_desc_valid,
  output logic        seq_desc_ready,
  input  logic        seq_tx_start,
  output logic        dly_valid,
  output logic [7:0]  dly_index,
  output logic [63:0] dly_delay,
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
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Refuse a lane count that does not divide the frame and the beat. Verilator turns $error into a warning under
  // -Wno-fatal, so an enum with two equal values stops it as well.
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("karst_dly: LANES must be 2 or 4");
    typedef enum logic {LANES_ALLOWED = 1'b0, LANES_MUST_BE_2_OR_4 = 1'b0} lanes_check_t;
  end

  logic                   core_rst_n;
  logic                   store_rst_n;
  logic                   fabric_rst_n;
  logic                   seq_clk;
  logic                   lane_clk;
  logic                   store_clk;
  logic                   buffer_clk;
  logic                   enable_seq;
  logic                   enable_lane;
  logic                   enable_buffers;
  logic                   enable_store;

  logic                   req;
  logic                   flush;
  logic                   req_write;
  logic [15:0]            req_addr;
  logic [63:0]            req_wdata;
  logic                   ack;
  logic                   flush_ack;
  logic                   ans_refused;
  logic [31:0]            ans_rdata;
  logic                   core_in_reset;
  logic                   core_idle;

  logic                   idle;
  logic                   host_busy;
  logic                   load_lock;
  logic                   mute;
  logic [1:0]             code_k;
  logic                   event_underrun;
  logic                   event_tx_ignored;
  logic [3:0]             state_bits;
  logic                   store_busy;
  logic                   host_sel;
  logic                   host_men;
  logic                   host_wen;
  logic                   host_ren;
  logic                   host_bank;
  logic [10:0]            host_addr;
  logic [63:0]            host_wdata;
  logic [63:0]            host_rdata;

  logic                   job_start;
  logic [2:0]             job_cx;
  logic [2:0]             job_cy;
  logic [3:0]             job_cz;
  logic [1:0]             job_slot;
  logic [1:0]             job_step;
  logic                   job_line;
  logic [1:0]             dec_busy;
  logic [1:0]             store_ren;
  logic [1:0][10:0]       store_addr;
  logic [1:0][63:0]       store_rdata;
  logic [1:0]             wr_valid;
  logic [1:0][2:0]        wr_buffer;
  logic [1:0][7:0]        wr_addr;
  logic [1:0][1:0]        wr_field;
  logic [1:0][15:0]       wr_data;
  logic [1:0]             wr_ready;

  logic [3:0]             slot_pending;
  logic                   write_window;
  logic [7:0]             buffer_we;
  logic [7:0][7:0]        buffer_addr;
  logic [7:0][3:0]        buffer_field_mask;
  logic [7:0][15:0]       buffer_data;
  logic                   read_enable;
  logic [7:0]             read_addr;
  logic [7:0]             weight_x;
  logic [7:0]             weight_y;
  logic [7:0]             weight_z;
  logic                   beat_valid;
  logic [7:0]             beat_index;
  logic [LANES-1:0][63:0] near_word;
  logic [LANES-1:0][63:0] far_word;
  logic [LANES-1:0][15:0] delay;

  // Synchronize the resets
  core_reset_sync u_rst_core_sync (
    .clk         (clk_core),
    .rst_in_n    (rst_core_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_rst_n),
    .store_rst_n (store_rst_n)
  );

  reset_sync u_rst_fab_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // Gate the core clock branches
  clock_gate u_cg_seq (
    .clk         (clk_core),
    .enable      (enable_seq),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  clock_gate u_cg_lane (
    .clk         (clk_core),
    .enable      (enable_lane),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  assign enable_store = enable_seq | store_busy;

  clock_gate u_cg_store (
    .clk         (clk_core),
    .enable      (enable_store),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  clock_gate u_cg_buf (
    .clk         (clk_core),
    .enable      (enable_buffers),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Host side
  ahb_slave u_ahb_slave (
    .clk           (clk_fab),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .flush         (flush),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .flush_ack     (flush_ack),
    .ans_refused   (ans_refused),
    .ans_rdata     (ans_rdata),
    .core_in_reset (core_in_reset),
    .core_idle     (core_idle)
  );

  table_ctrl u_table_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .store_rst_n      (store_rst_n),
    .req              (req),
    .flush            (flush),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .flush_ack        (flush_ack),
    .ans_refused      (ans_refused),
    .ans_rdata        (ans_rdata),
    .core_in_reset    (core_in_reset),
    .core_idle        (core_idle),
    .idle             (idle),
    .host_busy        (host_busy),
    .load_lock        (load_lock),
    .mute             (mute),
    .code_k           (code_k),
    .event_underrun   (event_underrun),
    .event_tx_ignored (event_tx_ignored),
    .state_bits       (state_bits),
    .store_busy       (store_busy),
    .host_sel         (host_sel),
    .host_men         (host_men),
    .host_wen         (host_wen),
    .host_ren         (host_ren),
    .host_bank        (host_bank),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_rdata       (host_rdata)
  );

  // Node store and decoders
  node_store u_node_store (
    .clk        (store_clk),
    .test_mode  (test_mode),
    .dec0_ren   (store_ren[0]),
    .dec0_addr  (store_addr[0]),
    .dec0_rdata (store_rdata[0]),
    .dec1_ren   (store_ren[1]),
    .dec1_addr  (store_addr[1]),
    .dec1_rdata (store_rdata[1]),
    .host_sel   (host_sel),
    .host_men   (host_men),
    .host_wen   (host_wen),
    .host_ren   (host_ren),
    .host_bank  (host_bank),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata)
  );

  line_seq #(
    .LANES (LANES)
  ) u_line_seq (
    .clk              (clk_core),
    .gated_clk        (seq_clk),
    .rst_n            (core_rst_n),
    .seq_desc_data    (seq_desc_data),
    .seq_desc_valid   (seq_desc_valid),
    .seq_desc_ready   (seq_desc_ready),
    .seq_tx_start     (seq_tx_start),
    .host_busy        (host_busy),
    .load_lock        (load_lock),
    .idle             (idle),
    .state_bits       (state_bits),
    .event_underrun   (event_underrun),
    .event_tx_ignored (event_tx_ignored),
    .job_start        (job_start),
    .job_cx           (job_cx),
    .job_cy           (job_cy),
    .job_cz           (job_cz),
    .job_slot         (job_slot),
    .job_step         (job_step),
    .job_line         (job_line),
    .dec_busy         (dec_busy),
    .slot_pending     (slot_pending),
    .write_window     (write_window),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .weight_x         (weight_x),
    .weight_y         (weight_y),
    .weight_z         (weight_z),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .enable_seq       (enable_seq),
    .enable_lane      (enable_lane),
    .enable_buffers   (enable_buffers)
  );

  resid_dec #(
    .FAR_FIRST (1'b0)
  ) u_resid_dec0 (
    .clk         (seq_clk),
    .rst_n       (core_rst_n),
    .store_rst_n (store_rst_n),
    .scan_en     (scan_en),
    .code_k      (code_k),
    .columns_clear (load_lock),
    .job_start   (job_start),
    .job_step    (job_step),
    .job_line    (job_line),
    .job_cx      (job_cx),
    .job_cy      (job_cy),
    .job_cz      (job_cz),
    .job_slot    (job_slot),
    .busy        (dec_busy[0]),
    .store_ren   (store_ren[0]),
    .store_addr  (store_addr[0]),
    .store_rdata (store_rdata[0]),
    .wr_valid    (wr_valid[0]),
    .wr_buffer   (wr_buffer[0]),
    .wr_addr     (wr_addr[0]),
    .wr_field    (wr_field[0]),
    .wr_data     (wr_data[0]),
    .wr_ready    (wr_ready[0])
  );

  resid_dec #(
    .FAR_FIRST (1'b1)
  ) u_resid_dec1 (
    .clk         (seq_clk),
    .rst_n       (core_rst_n),
    .store_rst_n (store_rst_n),
    .scan_en     (scan_en),
    .code_k      (code_k),
    .columns_clear (load_lock),
    .job_start   (job_start),
    .job_step    (job_step),
    .job_line    (job_line),
    .job_cx      (job_cx),
    .job_cy      (job_cy),
    .job_cz      (job_cz),
    .job_slot    (job_slot),
    .busy        (dec_busy[1]),
    .store_ren   (store_ren[1]),
    .store_addr  (store_addr[1]),
    .store_rdata (store_rdata[1]),
    .wr_valid    (wr_valid[1]),
    .wr_buffer   (wr_buffer[1]),
    .wr_addr     (wr_addr[1]),
    .wr_field    (wr_field[1]),
    .wr_data     (wr_data[1]),
    .wr_ready    (wr_ready[1])
  );

  // Corner buffers
  corner_wr u_corner_wr (
    .clk               (seq_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .write_window      (write_window),
    .dec0_valid        (wr_valid[0]),
    .dec0_buffer       (wr_buffer[0]),
    .dec0_addr         (wr_addr[0]),
    .dec0_field        (wr_field[0]),
    .dec0_data         (wr_data[0]),
    .dec0_ready        (wr_ready[0]),
    .dec1_valid        (wr_valid[1]),
    .dec1_buffer       (wr_buffer[1]),
    .dec1_addr         (wr_addr[1]),
    .dec1_field        (wr_field[1]),
    .dec1_data         (wr_data[1]),
    .dec1_ready        (wr_ready[1]),
    .buffer_we         (buffer_we),
    .buffer_addr       (buffer_addr),
    .buffer_field_mask (buffer_field_mask),
    .buffer_data       (buffer_data),
    .slot_pending      (slot_pending)
  );

  corner_buf #(
    .LANES (LANES)
  ) u_corner_buf (
    .clk               (buffer_clk),
    .test_mode         (test_mode),
    .buffer_we         (buffer_we),
    .buffer_addr       (buffer_addr),
    .buffer_field_mask (buffer_field_mask),
    .buffer_data       (buffer_data),
    .read_enable       (read_enable),
    .read_addr         (read_addr),
    .near_word         (near_word),
    .far_word          (far_word)
  );

  // Interpolation lanes and delay bus
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    interp_lane u_interp_lane (
      .clk       (lane_clk),
      .near_word (near_word[lane]),
      .far_word  (far_word[lane]),
      .weight_x  (weight_x),
      .weight_y  (weight_y),
      .weight_z  (weight_z),
      .delay     (delay[lane])
    );
  end

  out_stage #(
    .LANES (LANES)
  ) u_out_stage (
    .clk        (lane_clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .mute       (mute),
    .beat_index (beat_index),
    .delay      (delay),
    .dly_valid  (dly_valid),
    .dly_index  (dly_index),
    .dly_delay  (dly_delay)
  );

  // Hold the scan outputs low until the layout stitches the chains
  assign scan_out = '0;

endmodule
