// Karst-DLY top-level testbench
`timescale 1ns/1ps

module karst_dly_tb;

  localparam real FAB_PERIOD_NS = 25.0;
  localparam real FAB_PHASE_NS = 3.7;
  localparam int FRAME = 80;
  localparam int READ_CYCLES = 64;
  localparam int LATENCY_LIMIT = 12;

  // inputs change this long after a clock edge, never on it
  localparam real DRIVE_NS = 1.0;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] LINK_ADDRESS = 16'h0004;
  localparam logic [15:0] STORE_LOW_ADDRESS = 16'h0008;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0100;
  localparam logic [15:0] CODE_ADDRESS = 16'h0104;
  localparam logic [15:0] EVENTS_ADDRESS = 16'h0108;
  localparam logic [15:0] STATE_ADDRESS = 16'h010C;
  localparam logic [31:0] ID_VALUE = 32'h4B44_4C59;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  localparam int LOCK_BIT = 0;
  localparam int MUTE_BIT = 1;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ERROR_AT_ONCE = 2;
  localparam int ZERO_WAIT = 3;

  // ports
  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;
  logic [95:0] seq_desc_data;
  logic seq_desc_valid;
  logic seq_desc_ready;
  logic seq_tx_start;
  logic dly_valid;
  logic [7:0] dly_index;
  logic [63:0] dly_delay;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  karst_dly dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .seq_desc_data(seq_desc_data),
    .seq_desc_valid(seq_desc_valid),
    .seq_desc_ready(seq_desc_ready),
    .seq_tx_start(seq_tx_start),
    .dly_valid(dly_valid),
    .dly_index(dly_index),
    .dly_delay(dly_delay),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // run state
  string test_name;
  int errors;
  bit started;
  real core_period_ns;
  longint core_cycle;
  longint fab_cycle;
  realtime last_core_edge;

  // case files
  logic [191:0] line_file [0:15];
  logic [95:0] check_file [0:2047];
  logic [79:0] store_file [0:4095];
  logic [15:0] node_file [0:262143];
  int table_k;
  int line_count;

  // lines, by number: 1 to line_count from the file, more from copies
  localparam int MAX_LINES = 64;
  logic [95:0] line_descriptor [MAX_LINES];
  int line_strobe_delay [MAX_LINES];
  int line_offer_cycle [MAX_LINES];
  bit line_strobe_after_accept [MAX_LINES];
  bit line_underrun_allowed [MAX_LINES];
  bit line_muted [MAX_LINES];
  longint line_accepted [MAX_LINES];
  longint line_strobe [MAX_LINES];
  int line_latency [MAX_LINES];
  int line_frames_full [MAX_LINES];
  int line_frames_empty [MAX_LINES];
  bit line_done [MAX_LINES];
  realtime line_first_beat_ns [MAX_LINES];
  realtime line_last_beat_ns [MAX_LINES];
  int next_line;
  int held [$];

  // figures
  int worst_latency;
  int worst_focal;
  int least_focal;
  longint previous_frame_cycle;
  int previous_frame_line;

  // host state the checks rely on
  bit lock_known;
  bit mute_known;
  int core_edges_since_release;
  int fab_edges_since_release;

  // ------------------------------------------------------------------
  // reporting

  // stop at the fiftieth error, so that a broken design ends its run early
  function automatic void error(string message);
    errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (errors >= 50) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void step(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // clocks

  initial begin
    core_period_ns = 11.111;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    last_core_edge = $realtime;
    if (rst_core_n)
      core_edges_since_release <= core_edges_since_release + 1;
    else
      core_edges_since_release <= 0;
  end

  always @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
    if (rst_fab_n)
      fab_edges_since_release <= fab_edges_since_release + 1;
    else
      fab_edges_since_release <= 0;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge clk_fab);
  endtask

  // ------------------------------------------------------------------
  // expected delays

  function automatic logic [15:0] lerp(logic [15:0] a, logic [15:0] b, logic [7:0] w);
    int low;
    int high;
    int weight;
    int product;
    low = int'(a);
    high = int'(b);
    weight = int'(w);
    product = (high - low) * weight + 128;
    return 16'(low + (product >>> 8));
  endfunction

  function automatic logic [15:0] coordinate(logic [15:0] start, logic [11:0] step, int point);
    int position;
    position = int'(start) + point * int'($signed(step));
    return position[15:0];
  endfunction

  function automatic logic [15:0] node_value(int x, int y, int z, int element);
    return node_file[256 * (64 * (z % 16) + 8 * (y % 8) + (x % 8)) + element];
  endfunction

  function automatic logic [15:0] expected_delay(logic [95:0] descriptor, int point, int element);
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    int cx;
    int cy;
    int cz;
    logic [15:0] near [4];
    logic [15:0] far [4];
    logic [15:0] n0;
    logic [15:0] n1;
    logic [15:0] f0;
    logic [15:0] f1;
    x = coordinate(descriptor[15:0], descriptor[59:48], point);
    y = coordinate(descriptor[31:16], descriptor[71:60], point);
    z = coordinate(descriptor[47:32], descriptor[83:72], point);
    cx = int'(x[14:12]);
    cy = int'(y[14:12]);
    cz = int'(z[15:12]);
    for (int f = 0; f < 4; f++) begin
      near[f] = node_value(cx + f % 2, cy + f / 2, cz, element);
      far[f] = node_value(cx + f % 2, cy + f / 2, cz + 1, element);
    end
    n0 = lerp(near[0], near[1], x[11:4]);
    n1 = lerp(near[2], near[3], x[11:4]);
    f0 = lerp(far[0], far[1], x[11:4]);
    f1 = lerp(far[2], far[3], x[11:4]);
    return lerp(lerp(n0, n1, y[11:4]), lerp(f0, f1, y[11:4]), z[11:4]);
  endfunction

  function automatic logic [63:0] expected_beat(logic [95:0] descriptor, int point, int beat);
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++)
      word[16 * lane +: 16] = expected_delay(descriptor, point, 4 * beat + lane);
    return word;
  endfunction

  function automatic int line_points(int number);
    int count;
    count = int'(line_descriptor[number][95:84]);
    return count == 0 ? 4096 : count;
  endfunction

  // ------------------------------------------------------------------
  // case files

  // The MUTE runs send the lines of earlier runs again
  function automatic string case_name(string run);
    case (run)
      "mute": return "regs";
      "mute_load": return "busy";
      "mute_reset": return "reset_core";
      default: return run;
    endcase
  endfunction

  task automatic read_cases();
    string prefix;
    logic [191:0] header;
    int mismatches;
    int checked;
    prefix = {"tests/cases/", case_name(test_name)};
    for (int i = 0; i < 16; i++)
      line_file[i] = '0;
    for (int i = 0; i < 2048; i++)
      check_file[i] = '0;
    $readmemh({prefix, ".lines.hex"}, line_file);
    $readmemh({prefix, ".check.hex"}, check_file);
    header = line_file[0];
    line_count = int'(header[7:0]);
    table_k = int'(header[9:8]);
    if (line_count == 0) begin
      error($sformatf("no lines read from %s.lines.hex", prefix));
      finish_bench();
    end

    for (int i = 0; i < 4096; i++)
      store_file[i] = {16'hFFFF, 64'h0};
    for (int i = 0; i < 262144; i++)
      node_file[i] = '0;
    $readmemh($sformatf("tests/cases/table_k%0d.store.hex", table_k), store_file);
    $readmemh($sformatf("tests/cases/table_k%0d.nodes.hex", table_k), node_file);
    if (store_file[0][79:64] == 16'hFFFF) begin
      error("no store words read");
      finish_bench();
    end

    for (int n = 1; n <= line_count; n++) begin
      line_descriptor[n] = line_file[n][95:0];
      line_offer_cycle[n] = int'(line_file[n][127:96]);
      line_strobe_delay[n] = int'(line_file[n][159:128]);
      line_underrun_allowed[n] = line_file[n][160];
      line_strobe_after_accept[n] = line_file[n][161];
    end
    next_line = line_count + 1;

    // check the bench's own delays against the model's
    mismatches = 0;
    checked = 0;
    for (int i = 0; i < 2048 && check_file[i][91:84] != 0; i++) begin
      int number;
      int point;
      int beat;
      number = int'(check_file[i][91:84]);
      point = int'(check_file[i][83:72]);
      beat = int'(check_file[i][71:64]) / 4;
      checked++;
      if (expected_beat(line_descriptor[number], point, beat) !== check_file[i][63:0]) begin
        mismatches++;
        if (mismatches < 4)
          error($sformatf("bench delay differs from the model: line %0d point %0d beat %0d", number, point, beat));
      end
    end
    if (checked == 0)
      error("no model beats read");
    $display("[%0.1f ns] cases: %0d lines, table k%0d, %0d model beats checked", $realtime, line_count, table_k, checked);
  endtask

  // copy a line of the file so that it can be sent again
  function automatic int copy_line(int number);
    int copy;
    copy = next_line++;
    line_descriptor[copy] = line_descriptor[number];
    line_strobe_delay[copy] = line_strobe_delay[number];
    line_offer_cycle[copy] = line_offer_cycle[number];
    line_underrun_allowed[copy] = line_underrun_allowed[number];
    line_strobe_after_accept[copy] = line_strobe_after_accept[number];
    return copy;
  endfunction

  // ------------------------------------------------------------------
  // delay-bus monitor

  logic [7:0] last_index;
  logic [63:0] last_delay;
  bit last_known;
  bit frame_has_beats;

  function automatic void end_line(int number);
    line_done[number] = 1'b1;
    void'(held.pop_front());
    if (line_muted[number])
      $display("[%0.1f ns] line %0d ended: %0d frames, muted", $realtime, number, line_frames_empty[number]);
    else
      $display("[%0.1f ns] line %0d ended: %0d frames with beats, %0d without, latency %0d", $realtime, number,
               line_frames_full[number], line_frames_empty[number], line_latency[number]);
  endfunction

  function automatic void frame_started(int number, int point, bit beats);
    if (beats) begin
      line_frames_full[number]++;
      if (previous_frame_line == number && point > 0) begin
        int gap;
        gap = int'(core_cycle - previous_frame_cycle);
        if (gap > worst_focal)
          worst_focal = gap;
        if (gap < least_focal)
          least_focal = gap;
      end
      previous_frame_cycle = core_cycle;
      previous_frame_line = number;
      if (line_first_beat_ns[number] == 0)
        line_first_beat_ns[number] = $realtime;
    end else begin
      line_frames_empty[number]++;
      previous_frame_line = 0;
      if (!line_underrun_allowed[number])
        error($sformatf("line %0d point %0d has no beats", number, point));
    end
  endfunction

  function automatic void check_beat(int number, int point, int beat, logic [7:0] index, logic [63:0] delay);
    logic [63:0] expected;
    expected = expected_beat(line_descriptor[number], point, beat);
    if (index !== 8'(4 * beat) || delay !== expected)
      error($sformatf("line %0d point %0d beat %0d: index %0d delay %h, expected %0d %h", number, point, beat,
                      index, delay, 4 * beat, expected));
    line_last_beat_ns[number] = $realtime;
  endfunction

  // follow the running line; return 1 when it has ended, so that the next held line is looked at in this cycle
  function automatic bit follow_line(logic valid, logic [7:0] index, logic [63:0] delay);
    int number;
    longint offset;
    number = held[0];
    offset = core_cycle - line_strobe[number];

    // A muted line runs its frames without a beat. It ends with its last frame, before a line strobed in the first
    // cycle allowed can drive a beat, and it has no latency.
    if (line_muted[number]) begin
      if (valid)
        error($sformatf("line %0d: dly_valid high while MUTE is set", number));
      if (offset >= longint'(FRAME) * line_points(number)) begin
        line_frames_empty[number] = line_points(number);
        line_latency[number] = 0;
        end_line(number);
        return 1'b1;
      end
      return 1'b0;
    end

    if (line_latency[number] < 0) begin
      if (valid && offset < longint'(FRAME) * line_points(number)) begin
        int point;
        point = int'(offset / FRAME);
        line_latency[number] = int'(offset % FRAME);
        if (line_latency[number] > LATENCY_LIMIT || line_latency[number] < 1)
          error($sformatf("line %0d: first beat %0d cycles after a frame start", number, line_latency[number]));
        if (point == 0 && line_latency[number] > worst_latency)
          worst_latency = line_latency[number];
        for (int k = 0; k < point; k++)
          frame_started(number, k, 1'b0);
        frame_started(number, point, 1'b1);
        frame_has_beats = 1'b1;
        check_beat(number, point, 0, index, delay);
      end else if (valid || offset > longint'(FRAME) * line_points(number) + LATENCY_LIMIT) begin
        for (int k = 0; k < line_points(number); k++)
          frame_started(number, k, 1'b0);
        line_latency[number] = 0;
        end_line(number);
        return 1'b1;
      end
    end else begin
      longint relative;
      int point;
      int cycle;
      relative = offset - line_latency[number];
      point = int'(relative / FRAME);
      cycle = int'(relative % FRAME);
      if (point >= line_points(number)) begin
        end_line(number);
        return 1'b1;
      end else if (cycle < READ_CYCLES) begin
        if (cycle == 0) begin
          frame_has_beats = valid;
          frame_started(number, point, valid);
        end else if (valid !== frame_has_beats) begin
          error($sformatf("line %0d point %0d: dly_valid %0b at beat %0d of a frame that began with %0b", number,
                          point, valid, cycle, frame_has_beats));
        end
        if (valid)
          check_beat(number, point, cycle, index, delay);
      end else if (valid) begin
        error($sformatf("line %0d point %0d: dly_valid high in refill cycle %0d", number, point, cycle));
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    logic valid;
    logic [7:0] index;
    logic [63:0] delay;
    bit following;
    valid = dly_valid;
    index = dly_index;
    delay = dly_delay;
    if (!started) begin
      last_known = 1'b0;
    end else if (!rst_core_n) begin
      if (valid !== 1'b0)
        error("dly_valid is not low in core reset");
      last_known = 1'b0;
    end else begin
      if (valid !== 1'b1 && valid !== 1'b0)
        error("dly_valid is unknown");
      if (!valid && last_known && (index !== last_index || delay !== last_delay))
        error("dly_index or dly_delay changed while dly_valid was low");

      // a line strobed in the first cycle allowed starts while the line before still has beats in the pipeline
      following = 1'b0;
      for (int pass = 0; pass < 2; pass++) begin
        if (held.size() > 0 && line_strobe[held[0]] >= 0 && line_strobe[held[0]] < core_cycle) begin
          following = 1'b1;
          if (!follow_line(valid, index, delay))
            break;
          following = 1'b0;
        end
      end
      if (!following && valid)
        error("dly_valid high with no line running");
      last_index = index;
      last_delay = delay;
      last_known = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // descriptor port checks

  always @(posedge clk_core) begin
    if (started) begin
      logic ready;
      ready = seq_desc_ready;
      if (!rst_core_n || core_edges_since_release < 2) begin
        if (ready !== 1'b0)
          error("seq_desc_ready is not low in core reset");
      end else begin
        if (ready !== 1'b1 && ready !== 1'b0)
          error("seq_desc_ready is unknown");
        if (lock_known && ready)
          error("seq_desc_ready high while LOAD_LOCK is set");
        if (held.size() >= 2 && line_accepted[held[1]] < core_cycle && ready) begin
          int active;
          active = held[0];
          if (line_strobe[active] < 0 || core_cycle < line_strobe[active] + longint'(FRAME) * (line_points(active) - 1))
            error("seq_desc_ready high while a pending line is held");
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // descriptor driver, a process of its own

  bit offer_request;
  int offer_number;
  int offer_wait_limit;
  bit offer_must_accept;

  initial begin
    offer_request = 1'b0;
    forever begin
      int waited;
      wait (offer_request);
      @(posedge clk_core);
      #(DRIVE_NS);
      seq_desc_data = line_descriptor[offer_number];
      seq_desc_valid = 1'b1;
      waited = 0;
      forever begin
        @(posedge clk_core);
        if (seq_desc_ready === 1'b1) begin
          line_accepted[offer_number] = core_cycle;
          line_strobe[offer_number] = -1;
          line_latency[offer_number] = -1;
          line_frames_full[offer_number] = 0;
          line_frames_empty[offer_number] = 0;
          line_first_beat_ns[offer_number] = 0;
          line_muted[offer_number] = mute_known;
          line_done[offer_number] = 1'b0;
          held.push_back(offer_number);
          #(DRIVE_NS);
          seq_desc_valid = 1'b0;
          seq_desc_data = ~line_descriptor[offer_number];
          $display("[%0.1f ns] line %0d accepted at cycle %0d", $realtime, offer_number, core_cycle);
          break;
        end
        waited++;
        if (waited >= offer_wait_limit) begin
          if (offer_must_accept)
            error($sformatf("line %0d not accepted in %0d cycles", offer_number, offer_wait_limit));
          #(DRIVE_NS);
          seq_desc_valid = 1'b0;
          line_accepted[offer_number] = -1;
          break;
        end
      end
      offer_request = 1'b0;
    end
  end

  task automatic offer_line(int number, int wait_limit, bit must_accept = 1'b1);
    offer_number = number;
    offer_wait_limit = wait_limit;
    offer_must_accept = must_accept;
    offer_request = 1'b1;
    wait (!offer_request);
  endtask

  // ------------------------------------------------------------------
  // strobe driver: a strobe sampled at a given cycle, or at once

  bit strobe_request;
  longint strobe_due;
  bit strobe_starts;
  int strobe_length;

  initial begin
    strobe_request = 1'b0;
    forever begin
      longint sampled;
      wait (strobe_request);
      while (core_cycle + 2 < strobe_due)
        @(posedge clk_core);
      @(posedge clk_core);
      #(DRIVE_NS);
      seq_tx_start = 1'b1;
      repeat (strobe_length) @(posedge clk_core);
      sampled = core_cycle - longint'(strobe_length - 1);
      #(DRIVE_NS);
      seq_tx_start = 1'b0;
      if (strobe_starts) begin
        int waiting;
        waiting = -1;
        foreach (held[i])
          if (waiting < 0 && line_strobe[held[i]] < 0)
            waiting = held[i];
        if (waiting < 0) begin
          error("bench: strobe expected to start a line with none waiting");
        end else begin
          line_strobe[waiting] = sampled;
          $display("[%0.1f ns] line %0d strobed at cycle %0d", $realtime, waiting, sampled);
        end
      end
      strobe_request = 1'b0;
    end
  end

  task automatic strobe_at(longint due, bit starts, int cycles = 1);
    strobe_due = due;
    strobe_starts = starts;
    strobe_length = cycles;
    strobe_request = 1'b1;
    wait (!strobe_request);
  endtask

  task automatic strobe(bit starts, int cycles = 1);
    strobe_at(0, starts, cycles);
  endtask

  task automatic strobe_after_lead(int number);
    strobe_at(line_accepted[number] + line_strobe_delay[number], 1'b1);
  endtask

  task automatic wait_line_done(int number);
    longint deadline;
    deadline = core_cycle + longint'(FRAME) * (line_points(number) + 2) + 200000;
    while (!line_done[number] && core_cycle < deadline)
      @(posedge clk_core);
    if (!line_done[number])
      error($sformatf("line %0d did not end", number));
  endtask

  task automatic run_line(int number);
    offer_line(number, 4);
    if (line_underrun_allowed[number])
      strobe_at(line_accepted[number] + line_strobe_delay[number], 1'b1);
    else
      strobe_after_lead(number);
    wait_line_done(number);
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master, a process of its own

  localparam int ANY = 4;

  logic [15:0] bus_address [$];
  bit bus_write [$];
  logic [2:0] bus_size [$];
  logic [1:0] bus_trans [$];
  logic [31:0] bus_wdata [$];
  int bus_expect [$];
  logic [31:0] bus_expect_data [$];
  logic [31:0] bus_expect_mask [$];
  logic [31:0] bus_rdata [$];
  bit bus_error [$];
  int bus_waits [$];
  bit bus_complete [$];
  bit bus_request;
  bit bus_active;
  longint bus_edge;
  bit bus_abort;
  int bus_data_index;
  int bus_wait_limit;
  event bus_data_phase;

  function automatic void bus_clear();
    bus_address.delete();
    bus_write.delete();
    bus_size.delete();
    bus_trans.delete();
    bus_wdata.delete();
    bus_expect.delete();
    bus_expect_data.delete();
    bus_expect_mask.delete();
    bus_rdata.delete();
    bus_error.delete();
    bus_waits.delete();
    bus_complete.delete();
  endfunction

  function automatic int bus_add(logic [15:0] address, bit write, logic [31:0] data = '0,
                                 logic [2:0] size = WORD, logic [1:0] trans = NONSEQ, int expected = OKAY,
                                 logic [31:0] expected_data = '0, logic [31:0] mask = '0);
    bus_address.push_back(address);
    bus_write.push_back(write);
    bus_size.push_back(size);
    bus_trans.push_back(trans);
    bus_wdata.push_back(data);
    bus_expect.push_back(expected);
    bus_expect_data.push_back(expected_data);
    bus_expect_mask.push_back(mask);
    bus_rdata.push_back('0);
    bus_error.push_back(1'b0);
    bus_waits.push_back(0);
    bus_complete.push_back(1'b0);
    return bus_address.size() - 1;
  endfunction

  function automatic void bus_check(int index);
    string what;
    what = bus_write[index] ? $sformatf("write of %h to %h", bus_wdata[index], bus_address[index])
                            : $sformatf("read of %h", bus_address[index]);
    if (bus_expect[index] == ANY)
      return;
    if (!bus_complete[index]) begin
      error($sformatf("%s did not complete", what));
    end else if (bus_expect[index] == OKAY || bus_expect[index] == ZERO_WAIT) begin
      if (bus_error[index])
        error($sformatf("%s: ERROR, expected OKAY", what));
      else if ((bus_rdata[index] & bus_expect_mask[index]) !== (bus_expect_data[index] & bus_expect_mask[index]))
        error($sformatf("%s gave %h, expected %h", what, bus_rdata[index], bus_expect_data[index]));
      if (bus_expect[index] == ZERO_WAIT && bus_waits[index] != 0)
        error($sformatf("%s: %0d wait states, expected none", what, bus_waits[index]));
    end else begin
      if (!bus_error[index])
        error($sformatf("%s: OKAY, expected ERROR", what));
      else if (bus_expect[index] == ERROR_AT_ONCE && bus_waits[index] != 1)
        error($sformatf("%s: ERROR after %0d wait states, expected it at once", what, bus_waits[index] - 1));
    end
  endfunction

  task automatic bus_present(int index);
    ahb_hsel = 1'b1;
    ahb_haddr = bus_address[index];
    ahb_hwrite = bus_write[index];
    ahb_hsize = bus_size[index];
    ahb_htrans = bus_trans[index];
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = 16'hFFFC;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
  endtask

  // every queued transfer, pipelined, from the current time
  initial begin
    bus_request = 1'b0;
    forever begin
      int next;
      int address_index;
      int data_index;
      bit error_first;
      bit data_started;
      bit ready;
      bit response;
      wait (bus_request);
      next = 0;
      address_index = -1;
      data_index = -1;
      error_first = 1'b0;
      bus_abort = 1'b0;
      bus_active = 1'b1;
      data_started = 1'b0;
      #(DRIVE_NS);
      forever begin
        if (data_started)
          ahb_hwdata = bus_wdata[data_index];
        data_started = 1'b0;
        if (error_first) begin
          bus_idle();
        end else if (address_index < 0) begin
          if (next < bus_address.size()) begin
            bus_present(next);
            address_index = next;
            next++;
          end else begin
            bus_idle();
          end
        end
        @(posedge clk_fab);
        bus_edge = fab_cycle;
        if (bus_abort || !rst_fab_n)
          break;
        ready = ahb_hreadyout;
        response = ahb_hresp;
        if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1)
          error("ahb_hreadyout is unknown");

        // data phase
        if (data_index >= 0) begin
          if (ready) begin
            if (response && !error_first)
              error($sformatf("AHB %h: ERROR without its first cycle", bus_address[data_index]));
            if (!response && error_first)
              error($sformatf("AHB %h: second ERROR cycle without ahb_hresp", bus_address[data_index]));
            bus_error[data_index] = response;
            bus_rdata[data_index] = ahb_hrdata;
            bus_complete[data_index] = 1'b1;
            data_index = -1;
            error_first = 1'b0;
          end else begin
            bus_waits[data_index]++;
            if (error_first)
              error($sformatf("AHB %h: ahb_hreadyout low in the second ERROR cycle", bus_address[data_index]));
            if (response) begin
              error_first = 1'b1;
              if (address_index >= 0) begin
                next = address_index;
                address_index = -1;
              end
            end
            if (bus_waits[data_index] > bus_wait_limit) begin
              error($sformatf("AHB %h: no answer in %0d cycles", bus_address[data_index], bus_wait_limit));
              break;
            end
          end
        end else if (!ready || response) begin
          error("AHB: ahb_hreadyout low or ahb_hresp high with no transfer");
        end

        // address phase taken
        if (ready && address_index >= 0) begin
          data_index = address_index;
          address_index = -1;
          data_started = 1'b1;
          bus_data_index = data_index;
          ->bus_data_phase;
        end
        if (data_index < 0 && address_index < 0 && next >= bus_address.size())
          break;
        #(DRIVE_NS);
      end
      #(DRIVE_NS);
      bus_idle();
      bus_active = 1'b0;
      if (!bus_abort)
        for (int i = 0; i < bus_address.size(); i++)
          bus_check(i);
      bus_request = 1'b0;
    end
  end

  task automatic bus_go(int wait_limit = 64);
    bus_wait_limit = wait_limit;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  // idle bus
  always @(posedge clk_fab) begin
    if (started && !bus_active && bus_edge != fab_cycle) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        error($sformatf("idle bus: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  task automatic write(logic [15:0] address, logic [31:0] data, int expected = OKAY, int wait_limit = 64);
    bus_clear();
    void'(bus_add(address, 1'b1, data, WORD, NONSEQ, expected));
    bus_go(wait_limit);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, input int expected = OKAY);
    bus_clear();
    void'(bus_add(address, 1'b0, '0, WORD, NONSEQ, expected));
    bus_go();
    data = bus_rdata[0];
  endtask

  task automatic check_read(logic [15:0] address, logic [31:0] expected_data, logic [31:0] mask = '1,
                            int expected = OKAY);
    bus_clear();
    void'(bus_add(address, 1'b0, '0, WORD, NONSEQ, expected, expected_data, mask));
    bus_go();
  endtask

  function automatic logic [15:0] store_address(int word, int half);
    return 16'h8000 + 16'(8 * word + 4 * half);
  endfunction

  task automatic store_write(int word, logic [63:0] data, int expected = OKAY);
    bus_clear();
    void'(bus_add(store_address(word, 0), 1'b1, data[31:0], WORD, NONSEQ, ZERO_WAIT));
    void'(bus_add(store_address(word, 1), 1'b1, data[63:32], WORD, NONSEQ, expected));
    bus_go();
  endtask

  task automatic check_store(int word, logic [63:0] expected_data);
    bus_clear();
    void'(bus_add(store_address(word, 0), 1'b0, '0, WORD, NONSEQ, OKAY, expected_data[31:0], '1));
    void'(bus_add(store_address(word, 1), 1'b0, '0, WORD, NONSEQ, OKAY, expected_data[63:32], '1));
    bus_go();
  endtask

  // The sequence of release 1.0, which writes MUTE clear
  task automatic set_lock(bit lock, int expected = OKAY);
    if (!lock)
      lock_known = 1'b0;
    write(CTRL_ADDRESS, {31'b0, lock}, expected);
    if (lock && expected == OKAY)
      lock_known = 1'b1;
    if (expected == OKAY)
      mute_known = 1'b0;
  endtask

  task automatic write_ctrl(bit lock, bit mute, int expected = OKAY, logic [29:0] unused = '0);
    if (!lock)
      lock_known = 1'b0;
    write(CTRL_ADDRESS, {unused, mute, lock}, expected);
    if (expected == OKAY) begin
      lock_known = lock;
      mute_known = mute;
    end
  endtask

  // Change one bit of CTRL as the host must, by reading it first, since a write sets both bits
  task automatic change_ctrl(int field, bit value);
    logic [31:0] ctrl;
    read(CTRL_ADDRESS, ctrl);
    if (ctrl !== {30'b0, mute_known, lock_known})
      error($sformatf("CTRL %h before a read-modify-write, expected MUTE %0b LOAD_LOCK %0b", ctrl, mute_known,
                      lock_known));
    ctrl[field] = value;
    write_ctrl(ctrl[LOCK_BIT], ctrl[MUTE_BIT]);
  endtask

  task automatic wait_core_idle(int limit = 20000);
    logic [31:0] state;
    longint deadline;
    deadline = core_cycle + limit;
    forever begin
      read(STATE_ADDRESS, state);
      if (state === 32'h1)
        break;
      if (core_cycle > deadline) begin
        error($sformatf("core not idle, STATE %h", state));
        break;
      end
    end
  endtask

  task automatic wait_link(logic [31:0] expected, logic [31:0] mask, int limit);
    logic [31:0] link;
    int tries;
    tries = 0;
    forever begin
      read(LINK_ADDRESS, link);
      if ((link & mask) === (expected & mask))
        break;
      tries++;
      if (tries > limit) begin
        error($sformatf("LINK stays %h, expected %h (mask %h)", link, expected, mask));
        break;
      end
    end
  endtask

  task automatic load_table();
    int count;
    set_lock(1'b1);
    load_words(count);
    set_lock(1'b0);
    $display("[%0.1f ns] table k%0d loaded: %0d store words", $realtime, table_k, count);
  endtask

  // Write CODE and the store words, with LOAD_LOCK set
  task automatic load_words(output int count);
    write(CODE_ADDRESS, table_k);
    bus_clear();
    count = 0;
    for (int i = 0; i < 4096 && store_file[i][79:64] != 16'hFFFF; i++) begin
      void'(bus_add(store_address(int'(store_file[i][79:64]), 0), 1'b1, store_file[i][31:0], WORD, NONSEQ,
                    ZERO_WAIT));
      void'(bus_add(store_address(int'(store_file[i][79:64]), 1), 1'b1, store_file[i][63:32]));
      count++;
    end
    bus_go();

    // read back a few words from each end
    for (int i = 0; i < count; i += (count + 5) / 6)
      check_store(int'(store_file[i][79:64]), store_file[i][63:0]);
    check_store(int'(store_file[count - 1][79:64]), store_file[count - 1][63:0]);
    check_read(CODE_ADDRESS, table_k);
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    mute_known = 1'b0;
    held.delete();
    #1;
    if (dly_valid !== 1'b0 || seq_desc_ready !== 1'b0)
      error("dly_valid or seq_desc_ready not low at once in core reset");
  endtask

  task automatic fab_reset_assert();
    rst_fab_n = 1'b0;
    bus_abort = 1'b1;
    #1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      error("ahb_hreadyout not high or ahb_hresp not low at once in fabric reset");
    bus_idle();
  endtask

  // release mid-cycle, away from the edges
  task automatic core_reset_release();
    @(posedge clk_core);
    #(core_period_ns / 3.0);
    rst_core_n = 1'b1;
  endtask

  task automatic fab_reset_release();
    @(posedge clk_fab);
    #(FAB_PERIOD_NS / 3.0);
    rst_fab_n = 1'b1;
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    seq_desc_valid = 1'b0;
    seq_desc_data = '0;
    seq_tx_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hwdata = '0;
    bus_idle();
    bus_active = 1'b0;
    bus_abort = 1'b0;
    lock_known = 1'b0;
    mute_known = 1'b0;
    held.delete();
    fab_cycles(4);
    started = 1'b1;
    fab_cycles(2);
    core_reset_release();
    fab_reset_release();
    fab_cycles(4);
    wait_link(32'h2, 32'h7, 40);
    check_read(STATE_ADDRESS, 32'h1);
  endtask

  // ------------------------------------------------------------------
  // runs

  // offer every line at its cycle of the run and strobe it at its own
  task automatic run_timed_lines();
    longint start;
    start = core_cycle;
    fork
      begin
        for (int n = 1; n <= line_count; n++) begin
          while (core_cycle < start + line_offer_cycle[n])
            @(posedge clk_core);
          offer_line(n, 200000);
        end
      end
      begin
        for (int n = 1; n <= line_count; n++) begin
          longint due;
          while (line_accepted[n] < 0 || (n > 1 && line_strobe[n - 1] < 0))
            @(posedge clk_core);
          due = line_strobe_after_accept[n] ? line_accepted[n] + line_strobe_delay[n] : start + line_strobe_delay[n];
          strobe_at(due, 1'b1);
        end
      end
    join
    for (int n = 1; n <= line_count; n++)
      wait_line_done(n);
  endtask

  task automatic run_workload();
    realtime idle_start;
    realtime idle_end;
    load_table();

    step("offers in order, strobes at their cycles");
    run_timed_lines();
    check_read(EVENTS_ADDRESS, 32'h0);
    wait_core_idle();

    step("idle phase for the power comparison");
    core_cycles(20);
    idle_start = $realtime;
    core_cycles(2100);
    idle_end = $realtime;
    check_read(STATE_ADDRESS, 32'h1);

    $display("FIGURE focal_cycles %0d", worst_focal);
    $display("FIGURE load_start_ns %0d", longint'(line_first_beat_ns[1]));
    $display("FIGURE load_end_ns %0d", longint'(line_last_beat_ns[line_count]));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    if (worst_focal != FRAME || least_focal != FRAME)
      error($sformatf("frames %0d to %0d cycles apart", least_focal, worst_focal));
  endtask

  task automatic run_lead();
    logic [31:0] events;
    load_table();

    step("strobe at the model's least lead time, no underrun");
    // This strobe is the one without margin. It is tight against the model's load of the line's second cell,
    // which frame 1 reads, so a design may be only a few cycles a step slower than the model here.
    run_line(1);
    check_read(EVENTS_ADDRESS, 32'h0);
    wait_core_idle();

    step("strobe early: frames without beats, then beats");
    run_line(2);
    if (line_frames_empty[2] == 0 || line_frames_full[2] == 0)
      error($sformatf("early strobe: %0d frames without beats and %0d with", line_frames_empty[2],
                      line_frames_full[2]));
    check_read(EVENTS_ADDRESS, 32'h1);
    write(EVENTS_ADDRESS, 32'h2);
    check_read(EVENTS_ADDRESS, 32'h1);
    write(EVENTS_ADDRESS, 32'h1);
    check_read(EVENTS_ADDRESS, 32'h0);
    wait_core_idle();

    step("a cell whose columns the decoders hold needs no walk: strobe soon after the model has loaded it");
    run_line(3);
    check_read(EVENTS_ADDRESS, 32'h0);
    wait_core_idle();

    // The second cell needs node 13 in every column while the entries hold nodes 15 and 14, so each decoder steps
    // back from its older heads. A decoder that walks from node 0 there misses frame 1.
    step("a depth crossing towards the surface at point 1: each decoder steps back from its older heads");
    run_line(4);
    check_read(EVENTS_ADDRESS, 32'h0);
    wait_core_idle();

    // Both strobes come before a design that takes the columns in field order, or walks from node 0 for the
    // depth crossing, would have the cell loaded, so such a design underruns here.
    step("an x crossing at the deepest cell at point 1: each decoder takes its new column first");
    run_line(5);
    check_read(EVENTS_ADDRESS, 32'h0);
    wait_core_idle();

    step("a depth crossing towards the surface at the deepest cell: a step back instead of a walk");
    run_line(6);
    check_read(EVENTS_ADDRESS, 32'h0);
  endtask

  task automatic run_pending();
    load_table();

    // Lines 2 and 3 are strobed in the first cycle that the line before them allows. The line before each crosses
    // at points 1, 60 and 92 and ends 12 points later, so its walk ends too late for a pending line's first two
    // cells, which must load in the gaps that open while the active line is 10 frames or more from its next cell.
    step("pending lines loaded while the active line is far from its next crossing");
    run_timed_lines();
    check_read(EVENTS_ADDRESS, 32'h0);
    wait_core_idle();
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [63:0] word;
    int index;
    int number;
    load_table();

    step("core reset in a running line");
    offer_line(1, 4);
    strobe_after_lead(1);
    core_cycles(5 * FRAME + 30);
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    core_reset_assert();
    fab_cycles(4);
    wait_link(32'h1, 32'h1, 8);
    read(CTRL_ADDRESS, data, ERROR_AT_ONCE);
    read(STATE_ADDRESS, data, ERROR_AT_ONCE);
    write(store_address(7, 0), 32'h5A5A_0001, ZERO_WAIT);
    check_read(ID_ADDRESS, ID_VALUE);
    core_cycles(20);

    step("a descriptor, a strobe and an access in the first cycles after the release");
    core_reset_release();
    number = copy_line(3);
    fork
      begin
        seq_desc_data = line_descriptor[number];
        seq_desc_valid = 1'b1;
        seq_tx_start = 1'b1;
        @(posedge clk_core);
        if (seq_desc_ready !== 1'b0)
          error("descriptor taken in the first cycle after core reset");
        #(DRIVE_NS);
        seq_desc_valid = 1'b0;
        seq_tx_start = 1'b0;
      end
      read(CTRL_ADDRESS, data, ERROR_AT_ONCE);
    join
    wait_link(32'h0, 32'h1, 20);
    check_read(CTRL_ADDRESS, 32'h0);
    check_read(CODE_ADDRESS, 32'h0);
    check_read(EVENTS_ADDRESS, 32'h0);
    check_read(STATE_ADDRESS, 32'h1);

    step("the store is kept and every slot is empty");
    set_lock(1'b1);
    write(CODE_ADDRESS, table_k);
    set_lock(1'b0);
    run_line(2);
    wait_core_idle();

    step("core reset during a store write: refused after the reset, word unchanged");
    set_lock(1'b1);
    bus_clear();
    void'(bus_add(store_address(int'(store_file[2][79:64]), 0), 1'b1, 32'hDEAD_0001, WORD, NONSEQ, ZERO_WAIT));
    index = bus_add(store_address(int'(store_file[2][79:64]), 1), 1'b1, 32'hDEAD_0002, WORD, NONSEQ, ERROR);
    fork
      bus_go(400);
      begin
        do @(bus_data_phase); while (bus_data_index != index);
        #1;
        core_reset_assert();
        lock_known = 1'b0;
        core_cycles(40);
        core_reset_release();
      end
    join
    wait_link(32'h0, 32'h1, 20);
    check_read(CTRL_ADDRESS, 32'h0);
    check_store(int'(store_file[2][79:64]), store_file[2][63:0]);

    step("core reset during a STATE read: answered after the reset");
    bus_clear();
    index = bus_add(STATE_ADDRESS, 1'b0, '0, WORD, NONSEQ, OKAY, 32'h1, '1);
    fork
      bus_go(400);
      begin
        do @(bus_data_phase); while (bus_data_index != index);
        #1;
        core_reset_assert();
        core_cycles(40);
        core_reset_release();
      end
    join

    step("normal operation afterwards");
    wait_link(32'h0, 32'h1, 20);
    set_lock(1'b1);
    write(CODE_ADDRESS, table_k);
    set_lock(1'b0);
    run_line(3);
  endtask

  // wait for a fabric edge from which a data phase starts well clear of a core edge
  task automatic align_to_fabric(int edges_ahead);
    forever begin
      realtime data_phase;
      realtime next_core;
      @(posedge clk_fab);
      data_phase = $realtime + edges_ahead * FAB_PERIOD_NS;
      next_core = last_core_edge;
      while (next_core <= data_phase)
        next_core += core_period_ns;
      if (next_core - data_phase > 2.0 && next_core - data_phase < core_period_ns - 2.0)
        break;
    end
  endtask

  // a fabric reset while a transfer waits on the core, then the flush
  task automatic fab_reset_during(int index, int delay_cycles);
    fork
      bus_go();
      begin
        do @(bus_data_phase); while (bus_data_index != index);
        if (delay_cycles == 0) begin
          #0.2;
        end else begin
          fab_cycles(delay_cycles);
          #0.2;
          if (ahb_hreadyout !== 1'b0)
            error("fabric reset: the core answered before the reset");
        end
        fab_reset_assert();
      end
    join
    fab_cycles(3);
    fab_reset_release();
  endtask

  task automatic after_fab_reset();
    logic [31:0] data;
    int first;
    bit seen_flushing;
    bit seen_done;

    step("a transfer in the first cycle after the release is dropped");
    bus_clear();
    first = bus_add(CTRL_ADDRESS, 1'b1, 32'h1, WORD, NONSEQ, ZERO_WAIT);
    bus_go(4);

    step("from the third edge LINK shows the flush with the core out of reset, and a core access is refused at once");
    bus_clear();
    void'(bus_add(LINK_ADDRESS, 1'b0, '0, WORD, NONSEQ, ZERO_WAIT, 32'h4, 32'h5));
    void'(bus_add(CODE_ADDRESS, 1'b0, '0, WORD, NONSEQ, ERROR_AT_ONCE));
    bus_go();
    seen_flushing = bus_rdata[0][2];
    seen_done = 1'b0;
    for (int i = 0; i < 40 && !seen_done; i++) begin
      read(LINK_ADDRESS, data, ZERO_WAIT);
      if (!data[2]) begin
        seen_done = 1'b1;
      end else begin
        bus_clear();
        first = bus_add(CODE_ADDRESS, 1'b0, '0, WORD, NONSEQ, ANY);
        void'(bus_add(LINK_ADDRESS, 1'b0, '0, WORD, NONSEQ, ZERO_WAIT));
        bus_go();
        if (!bus_error[first] && bus_rdata[first + 1][2])
          error("core access carried out while LINK.FLUSHING is high");
        if (bus_error[first] && bus_waits[first] != 1)
          error("core access during the flush: ERROR not at once");
      end
    end
    if (!seen_flushing)
      error("LINK.FLUSHING not seen after fabric reset");
    if (!seen_done)
      error("LINK.FLUSHING stays high");
    check_read(CTRL_ADDRESS, {30'b0, mute_known, lock_known});
  endtask

  // Move a fabric reset across the first core cycles of a CODE write's request. Whether the core has taken the
  // write or not, no other register may change. Each write follows a CTRL write, so that a core that acts on a
  // request it has only half seen clears LOAD_LOCK.
  task automatic sweep_code_write_reset();
    logic [31:0] code;
    int index;
    int taken;
    int withdrawn;
    taken = 0;
    withdrawn = 0;
    for (int offset = 0; offset < 20; offset++) begin
      set_lock(1'b1);
      align_to_fabric(1);
      bus_clear();
      index = bus_add(CODE_ADDRESS, 1'b1, 32'h2, WORD, NONSEQ, ANY);
      fork
        bus_go();
        begin
          do @(bus_data_phase); while (bus_data_index != index);
          #(FAB_PERIOD_NS + 0.2 + 1.5 * offset);
          fab_reset_assert();
        end
      join
      fab_cycles(3);
      fab_reset_release();
      fab_cycles(3);
      wait_link(32'h0, 32'h4, 40);
      check_read(CTRL_ADDRESS, 32'h1);
      read(CODE_ADDRESS, code);
      if (code === 32'h2)
        taken++;
      else if (code === table_k)
        withdrawn++;
      else
        error($sformatf("CODE %h after a withdrawn write of 2 over %0d", code, table_k));
      write(CODE_ADDRESS, table_k);
    end
    $display("[%0.1f ns] CODE write against a fabric reset: %0d taken, %0d withdrawn", $realtime, taken, withdrawn);
    if (taken == 0 || withdrawn == 0)
      error("CODE write against a fabric reset: one outcome never seen");
  endtask

  // Move a core reset across the flush that follows a fabric reset, from the fabric reset to the end of the flush.
  // Once LINK shows neither the core's reset nor the flush, the core access in the next cycle must be carried out.
  task automatic sweep_flush_core_reset();
    logic [63:0] word;
    int address;
    int link;
    int access;
    int carried;
    int flushing;
    address = int'(store_file[1][79:64]);
    word = store_file[1][63:0];
    carried = 0;
    flushing = 0;
    for (int offset = 0; offset < 24; offset++) begin
      bit clear;
      fab_cycles(1);
      #(0.2);
      fab_reset_assert();
      fork
        begin
          fab_cycles(3);
          fab_reset_release();
        end
        begin
          #(2.0 + 12.3 * offset);
          core_reset_assert();
          core_cycles(3);
          core_reset_release();
        end
      join
      fab_cycles(2);
      clear = 1'b0;
      for (int tries = 0; tries < 40 && !clear; tries++) begin
        bus_clear();
        link = bus_add(LINK_ADDRESS, 1'b0, '0, WORD, NONSEQ, ZERO_WAIT);
        access = bus_add(store_address(address, offset % 2), 1'b0, '0, WORD, NONSEQ, ANY);
        bus_go();
        clear = (bus_rdata[link] & 32'h5) == 32'h0;
        if (tries == 0 && bus_rdata[link][2])
          flushing++;
        if (clear) begin
          carried++;
          if (bus_error[access])
            error($sformatf("offset %0d: store read refused with LINK clear", offset));
          else if (bus_rdata[access] !== word[32 * (offset % 2) +: 32])
            error($sformatf("offset %0d: store read gave %h, expected %h", offset, bus_rdata[access],
                            word[32 * (offset % 2) +: 32]));
        end
      end
      if (!clear)
        error($sformatf("offset %0d: LINK stays %h after a core reset inside the flush", offset, bus_rdata[link]));
      check_read(CTRL_ADDRESS, 32'h0);
    end
    $display("[%0.1f ns] core reset across the flush: %0d of 24 still flushing at the first look, %0d store reads",
             $realtime, flushing, carried);
    if (carried != 24)
      error("core reset across the flush: a store read missing");
  endtask

  task automatic run_reset_fab();
    logic [31:0] data;
    int index;
    int word_uncaught;
    int word_caught;
    load_table();

    step("fabric resets during a running line, which must go on unchanged");
    offer_line(1, 4);
    strobe_after_lead(1);
    core_cycles(2 * FRAME);
    align_to_fabric(1);
    bus_clear();
    index = bus_add(STATE_ADDRESS, 1'b0, '0, WORD, NONSEQ, ANY);
    fab_reset_during(index, 0);
    after_fab_reset();
    check_read(STATE_ADDRESS, 32'h8, 32'h9);
    align_to_fabric(1);
    bus_clear();
    index = bus_add(STATE_ADDRESS, 1'b0, '0, WORD, NONSEQ, ANY);
    fab_reset_during(index, 3);
    after_fab_reset();
    check_read(STATE_ADDRESS, 32'h8, 32'h9);
    wait_line_done(1);
    wait_core_idle();

    step("a store write withdrawn before the core takes it changes nothing");
    word_uncaught = 2048 + 2000;
    word_caught = 2048 + 2001;
    set_lock(1'b1);
    store_write(word_uncaught, 64'h0123_4567_89AB_CDEF);
    store_write(word_caught, 64'h0F0F_0F0F_F0F0_F0F0);
    align_to_fabric(2);
    bus_clear();
    void'(bus_add(store_address(word_uncaught, 0), 1'b1, 32'h1111_1111, WORD, NONSEQ, ANY));
    index = bus_add(store_address(word_uncaught, 1), 1'b1, 32'h2222_2222, WORD, NONSEQ, ANY);
    fab_reset_during(index, 0);
    after_fab_reset();
    check_store(word_uncaught, 64'h0123_4567_89AB_CDEF);

    step("a store write that the core has taken completes with its own data");
    align_to_fabric(2);
    bus_clear();
    void'(bus_add(store_address(word_caught, 0), 1'b1, 32'h3333_3333, WORD, NONSEQ, ANY));
    index = bus_add(store_address(word_caught, 1), 1'b1, 32'h4444_4444, WORD, NONSEQ, ANY);
    fab_reset_during(index, 3);
    after_fab_reset();
    check_store(word_caught, 64'h4444_4444_3333_3333);
    check_read(STORE_LOW_ADDRESS, 32'h3333_3333);

    step("a CODE write withdrawn or taken at each offset of a fabric reset, with CTRL unchanged");
    sweep_code_write_reset();
    set_lock(1'b0);

    step("a fabric reset inside a core reset: from the third edge LINK shows both");
    wait_core_idle();
    core_reset_assert();
    fab_cycles(4);
    fab_reset_assert();
    fab_cycles(3);
    fab_reset_release();
    bus_clear();
    void'(bus_add(CTRL_ADDRESS, 1'b1, 32'h1, WORD, NONSEQ, ZERO_WAIT));
    bus_go(4);
    bus_clear();
    void'(bus_add(LINK_ADDRESS, 1'b0, '0, WORD, NONSEQ, ZERO_WAIT, 32'h5, 32'h5));
    void'(bus_add(CODE_ADDRESS, 1'b0, '0, WORD, NONSEQ, ERROR_AT_ONCE));
    bus_go();
    fab_cycles(10);
    check_read(LINK_ADDRESS, 32'h5, 32'h5);
    read(STATE_ADDRESS, data, ERROR_AT_ONCE);

    step("the core leaves reset and the flush completes");
    core_reset_release();
    wait_link(32'h0, 32'h5, 40);
    check_read(CTRL_ADDRESS, 32'h0);
    check_read(CODE_ADDRESS, 32'h0);
    set_lock(1'b1);
    write(CODE_ADDRESS, table_k);
    set_lock(1'b0);

    step("core resets inside the flush after a fabric reset, then a store read as soon as LINK clears");
    sweep_flush_core_reset();
    set_lock(1'b1);
    write(CODE_ADDRESS, table_k);
    set_lock(1'b0);

    step("a line afterwards");
    run_line(copy_line(1));
  endtask

  task automatic run_busy();
    logic [31:0] data;
    logic [63:0] word;
    int target;
    load_table();
    target = int'(store_file[3][79:64]);

    step("host accesses while a line runs");
    offer_line(1, 4);
    strobe_after_lead(1);
    core_cycles(2 * FRAME);
    store_write(target, ~store_file[3][63:0], ERROR);
    write(CODE_ADDRESS, (table_k + 1) % 4, ERROR);
    check_read(CODE_ADDRESS, table_k);
    set_lock(1'b1, ERROR);
    check_read(CTRL_ADDRESS, 32'h0);
    write(CTRL_ADDRESS, 32'h0, ERROR);
    read(store_address(target, 1), data, ERROR);
    check_read(STATE_ADDRESS, 32'hA);
    check_read(LINK_ADDRESS, 32'h0, 32'h7);
    check_read(EVENTS_ADDRESS, 32'h0);
    write(STORE_LOW_ADDRESS, 32'hCAFE_F00D, ZERO_WAIT);
    check_read(STORE_LOW_ADDRESS, 32'hCAFE_F00D);
    write(store_address(target, 0), 32'hBEEF_0001, ZERO_WAIT);
    check_read(STORE_LOW_ADDRESS, 32'hBEEF_0001);
    wait_line_done(1);
    wait_core_idle();

    step("nothing changed");
    check_store(target, store_file[3][63:0]);
    check_read(CODE_ADDRESS, table_k);
    run_line(2);

    step("no descriptor while LOAD_LOCK is set");
    set_lock(1'b1);
    offer_line(copy_line(2), 50, 1'b0);
    if (line_accepted[next_line - 1] >= 0)
      error("descriptor accepted while LOAD_LOCK is set");
    set_lock(1'b0);
    run_line(copy_line(2));
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [15:0] unmapped [10];
    int index;
    int first_set;
    bit set_after_clear;
    bit results [24];

    step("fabric registers");
    check_read(ID_ADDRESS, ID_VALUE);
    check_read(LINK_ADDRESS, 32'h2);
    write(STORE_LOW_ADDRESS, 32'h1234_5678, ZERO_WAIT);
    check_read(STORE_LOW_ADDRESS, 32'h1234_5678);
    write(ID_ADDRESS, 32'h0, ERROR);
    write(LINK_ADDRESS, 32'h0, ERROR);
    write(STATE_ADDRESS, 32'h0, ERROR);
    check_read(ID_ADDRESS, ID_VALUE);

    step("unlisted addresses");
    unmapped = '{16'h000C, 16'h0010, 16'h00FC, 16'h0110, 16'h0114, 16'h0200, 16'h1000, 16'h4000, 16'h7FFC, 16'h0080};
    foreach (unmapped[i]) begin
      read(unmapped[i], data, ERROR);
      write(unmapped[i], 32'hFFFF_FFFF, ERROR);
    end

    step("sizes and alignment");
    bus_clear();
    void'(bus_add(ID_ADDRESS, 1'b0, '0, 3'b000, NONSEQ, ERROR));
    void'(bus_add(ID_ADDRESS, 1'b0, '0, 3'b001, NONSEQ, ERROR));
    void'(bus_add(CTRL_ADDRESS, 1'b1, 32'h1, 3'b011, NONSEQ, ERROR));
    void'(bus_add(16'h0001, 1'b0, '0, WORD, NONSEQ, ERROR));
    void'(bus_add(16'h0106, 1'b1, 32'h1, WORD, NONSEQ, ERROR));
    void'(bus_add(16'h800B, 1'b0, '0, WORD, NONSEQ, ERROR));
    void'(bus_add(store_address(9, 0), 1'b1, 32'h1, 3'b001, NONSEQ, ERROR));
    void'(bus_add(store_address(9, 1), 1'b0, '0, 3'b000, SEQ, ERROR));
    bus_go();
    check_read(CTRL_ADDRESS, 32'h0);
    check_read(STORE_LOW_ADDRESS, 32'h1234_5678);

    step("IDLE and BUSY transfers, and pipelined fabric reads");
    bus_clear();
    void'(bus_add(CTRL_ADDRESS, 1'b1, 32'h1, WORD, IDLE, ZERO_WAIT));
    void'(bus_add(CTRL_ADDRESS, 1'b1, 32'h1, WORD, BUSY, ZERO_WAIT));
    void'(bus_add(ID_ADDRESS, 1'b0, '0, WORD, NONSEQ, ZERO_WAIT, ID_VALUE, '1));
    void'(bus_add(LINK_ADDRESS, 1'b0, '0, WORD, SEQ, ZERO_WAIT, 32'h2, '1));
    void'(bus_add(STORE_LOW_ADDRESS, 1'b1, 32'h8765_4321, WORD, NONSEQ, ZERO_WAIT));
    void'(bus_add(STORE_LOW_ADDRESS, 1'b0, '0, WORD, NONSEQ, ZERO_WAIT, 32'h8765_4321, '1));
    void'(bus_add(16'h0002, 1'b0, '0, 3'b000, IDLE, ZERO_WAIT));
    void'(bus_add(ID_ADDRESS, 1'b1, 32'h0, WORD, NONSEQ, ERROR));
    void'(bus_add(STORE_LOW_ADDRESS, 1'b0, '0, WORD, NONSEQ, ZERO_WAIT, 32'h8765_4321, '1));
    bus_go();
    check_read(CTRL_ADDRESS, 32'h0);

    step("LOAD_LOCK rules");
    write(CODE_ADDRESS, 32'h3, ERROR);
    store_write(100, 64'h1, ERROR);
    check_read(CODE_ADDRESS, 32'h0);
    write_ctrl(1'b0, 1'b1, OKAY, '1);
    check_read(CTRL_ADDRESS, 32'h2);
    write_ctrl(1'b1, 1'b1, OKAY, '1);
    check_read(CTRL_ADDRESS, 32'h3);
    write(CODE_ADDRESS, 32'hFFFF_FFFF);
    check_read(CODE_ADDRESS, 32'h3);
    store_write(100, 64'h0000_00FF_0000_00AA);
    check_store(100, 64'h0000_00FF_0000_00AA);
    check_read(STATE_ADDRESS, 32'h1);
    set_lock(1'b0);
    check_read(CTRL_ADDRESS, 32'h0);
    load_table();

    step("STATE through a line's life");
    offer_line(1, 4);
    check_read(STATE_ADDRESS, 32'h2);
    check_read(LINK_ADDRESS, 32'h0, 32'h7);
    offer_line(2, 4);
    check_read(STATE_ADDRESS, 32'h6);
    set_lock(1'b1, ERROR);
    strobe_after_lead(1);
    fab_cycles(2);
    check_read(STATE_ADDRESS, 32'hE);
    wait_line_done(1);
    check_read(STATE_ADDRESS, 32'h2);
    strobe_after_lead(2);
    fab_cycles(2);
    check_read(STATE_ADDRESS, 32'hA);
    wait_line_done(2);
    wait_core_idle();
    check_read(EVENTS_ADDRESS, 32'h0);

    step("EVENTS: underrun, a strobe with no line, write-one-to-clear");
    run_line(3);
    check_read(EVENTS_ADDRESS, 32'h1);
    strobe(1'b0);
    check_read(EVENTS_ADDRESS, 32'h3);
    write(EVENTS_ADDRESS, 32'h1);
    check_read(EVENTS_ADDRESS, 32'h2);
    write(EVENTS_ADDRESS, 32'h0);
    check_read(EVENTS_ADDRESS, 32'h2);
    write(EVENTS_ADDRESS, 32'hFFFF_FFFF);
    check_read(EVENTS_ADDRESS, 32'h0);

    step("a clear in the same cycle as a new event: the event wins");
    fork
      begin
        @(posedge clk_core);
        #(DRIVE_NS);
        seq_tx_start = 1'b1;
        write(EVENTS_ADDRESS, 32'h2);
        read(EVENTS_ADDRESS, data);
        @(posedge clk_core);
        #(DRIVE_NS);
        seq_tx_start = 1'b0;
      end
    join
    if (data !== 32'h2)
      error($sformatf("EVENTS %h after a clear under steady strobes", data));
    write(EVENTS_ADDRESS, 32'h2);

    step("sweep one strobe across the clear");
    first_set = -1;
    set_after_clear = 1'b0;
    for (int offset = 0; offset < 24; offset++) begin
      bus_clear();
      index = bus_add(EVENTS_ADDRESS, 1'b1, 32'h2);
      fork
        bus_go();
        begin
          @(bus_data_phase);
          core_cycles(offset);
          #(DRIVE_NS);
          seq_tx_start = 1'b1;
          @(posedge clk_core);
          #(DRIVE_NS);
          seq_tx_start = 1'b0;
        end
      join
      read(EVENTS_ADDRESS, data);
      results[offset] = data[1];
      if (data[1] && first_set < 0)
        first_set = offset;
      if (!data[1] && first_set >= 0)
        set_after_clear = 1'b1;
      write(EVENTS_ADDRESS, 32'h2);
    end
    $display("[%0.1f ns] EVENTS clear against a strobe: first kept at offset %0d", $realtime, first_set);
    if (first_set <= 0 || set_after_clear)
      error($sformatf("EVENTS clear against a strobe: %p", results));
    check_read(EVENTS_ADDRESS, 32'h0);
  endtask

  task automatic run_stale_idle();
    logic [31:0] data;
    int number;
    int link;
    int access;
    int refused;
    int accepted;
    load_table();

    step("a descriptor just before a store read, while LINK still shows the core idle");
    for (int attempt = 0; attempt < 3; attempt++) begin
      number = copy_line(1);
      offer_line(number, 4);
      bus_clear();
      link = bus_add(LINK_ADDRESS, 1'b0, '0, WORD, NONSEQ, ZERO_WAIT);
      access = bus_add(attempt == 2 ? CTRL_ADDRESS : store_address(attempt, attempt), attempt == 2, 32'h1, WORD,
                       NONSEQ, ERROR);
      bus_go(12);
      if (bus_rdata[link][1] !== 1'b1)
        $display("[%0.1f ns] note: LINK.CORE_IDLE already low", $realtime);
      if (bus_waits[access] > 10)
        error($sformatf("access just after a descriptor waited %0d cycles", bus_waits[access]));
      strobe_after_lead(number);
      wait_line_done(number);
      wait_core_idle();
    end
    check_read(CTRL_ADDRESS, 32'h0);

    step("LOAD_LOCK against a descriptor, across the request's arrival");
    refused = 0;
    accepted = 0;
    for (int offset = 0; offset < 12; offset++) begin
      number = copy_line(1);
      bus_clear();
      access = bus_add(CTRL_ADDRESS, 1'b1, 32'h1, WORD, NONSEQ, ANY);
      fork
        bus_go();
        begin
          @(bus_data_phase);
          core_cycles(offset);
          offer_line(number, 30, 1'b0);
        end
      join
      if (bus_error[access]) begin
        refused++;
        if (line_accepted[number] < 0)
          error($sformatf("offset %0d: LOAD_LOCK refused and the descriptor not taken", offset));
        check_read(CTRL_ADDRESS, 32'h0);
        strobe_after_lead(number);
        wait_line_done(number);
      end else begin
        accepted++;
        lock_known = 1'b1;
        if (line_accepted[number] >= 0)
          error($sformatf("offset %0d: LOAD_LOCK set and the descriptor taken", offset));
        set_lock(1'b0);
        offer_line(number, 4);
        strobe_after_lead(number);
        wait_line_done(number);
      end
      wait_core_idle();
    end
    $display("[%0.1f ns] LOAD_LOCK against a descriptor: %0d refused, %0d carried out", $realtime, refused, accepted);
    if (refused == 0 || accepted == 0)
      error("LOAD_LOCK against a descriptor: one outcome never seen");
  endtask

  task automatic run_strobe();
    int number;
    load_table();

    step("no line waits");
    strobe(1'b0);
    check_read(EVENTS_ADDRESS, 32'h2);
    write(EVENTS_ADDRESS, 32'h2);
    check_read(EVENTS_ADDRESS, 32'h0);

    step("a two-cycle strobe starts the line once");
    offer_line(1, 4);
    strobe_at(line_accepted[1] + line_strobe_delay[1], 1'b1, 2);
    check_read(EVENTS_ADDRESS, 32'h2);
    write(EVENTS_ADDRESS, 32'h2);

    step("strobes in read and refill cycles, and with a pending line");
    while (core_cycle < line_strobe[1] + 3 * FRAME + 30)
      @(posedge clk_core);
    strobe(1'b0);
    offer_line(2, 4);
    while (core_cycle < line_strobe[1] + 5 * FRAME + 70)
      @(posedge clk_core);
    strobe(1'b0);
    check_read(EVENTS_ADDRESS, 32'h2);
    write(EVENTS_ADDRESS, 32'h2);
    wait_line_done(1);
    strobe_after_lead(2);
    while (core_cycle < line_strobe[2] + 2 * FRAME + 5)
      @(posedge clk_core);
    strobe(1'b0);
    wait_line_done(2);
    check_read(EVENTS_ADDRESS, 32'h2);
    write(EVENTS_ADDRESS, 32'h2);
    wait_core_idle();

    step("a strobe in the cycle that takes the descriptor finds no line waiting");
    number = copy_line(2);
    @(posedge clk_core);
    #(DRIVE_NS);
    seq_desc_data = line_descriptor[number];
    seq_desc_valid = 1'b1;
    seq_tx_start = 1'b1;
    @(posedge clk_core);
    if (seq_desc_ready !== 1'b1) begin
      error("descriptor not taken on an idle core");
    end else begin
      line_accepted[number] = core_cycle;
      line_strobe[number] = -1;
      line_latency[number] = -1;
      line_frames_full[number] = 0;
      line_frames_empty[number] = 0;
      line_done[number] = 1'b0;
      line_muted[number] = mute_known;
      held.push_back(number);
      $display("[%0.1f ns] line %0d accepted at cycle %0d", $realtime, number, core_cycle);
    end
    #(DRIVE_NS);
    seq_tx_start = 1'b0;
    seq_desc_valid = 1'b0;
    check_read(EVENTS_ADDRESS, 32'h2);
    strobe_after_lead(number);
    wait_line_done(number);
    check_read(EVENTS_ADDRESS, 32'h2);
  endtask

  // ------------------------------------------------------------------
  // MUTE runs

  localparam int TRACE_TOLERANCE = 20;

  // STATE bits of a traced line: the first and last cycle, from its acceptance, at which each was read high
  longint trace_first [4][4];
  longint trace_last [4][4];
  logic [31:0] trace_events [4];

  // Run a line while reading STATE back to back, with one strobe ignored in its second frame, then read and clear
  // EVENTS
  task automatic trace_line(int number, int slot);
    logic [31:0] state;
    int reads;
    for (int b = 0; b < 4; b++) begin
      trace_first[slot][b] = -1;
      trace_last[slot][b] = -1;
    end
    offer_line(number, 4);
    fork
      begin
        strobe_at(line_accepted[number] + line_strobe_delay[number], 1'b1);
        while (core_cycle < line_strobe[number] + FRAME + 20)
          @(posedge clk_core);
        strobe(1'b0);
      end
      begin
        reads = 0;
        do begin
          read(STATE_ADDRESS, state);
          reads++;
          for (int b = 0; b < 4; b++) begin
            if (state[b] === 1'b1) begin
              if (trace_first[slot][b] < 0)
                trace_first[slot][b] = core_cycle - line_accepted[number];
              trace_last[slot][b] = core_cycle - line_accepted[number];
            end
          end
        end while (!(line_done[number] && state === 32'h1) && reads < 2000);
      end
    join
    if (reads >= 2000)
      error($sformatf("line %0d: STATE %h after %0d reads", number, state, reads));
    read(EVENTS_ADDRESS, trace_events[slot]);
    write(EVENTS_ADDRESS, 32'h3);
    $display("[%0.1f ns] line %0d: EVENTS %h; STATE read high, in cycles from the acceptance: %s%s", $realtime,
             number, trace_events[slot], $sformatf("IDLE from %0d, ACTIVE %0d to %0d, ", trace_first[slot][0],
             trace_first[slot][1], trace_last[slot][1]), $sformatf("PENDING %0d to %0d, RUNNING %0d to %0d",
             trace_first[slot][2], trace_last[slot][2], trace_first[slot][3], trace_last[slot][3]));
  endtask

  // Compare a muted trace with the unmuted one. Reads are about 14 core cycles apart, so edges may differ by one.
  function automatic void compare_traces(int unmuted, int muted);
    if (trace_events[muted] !== trace_events[unmuted])
      error($sformatf("EVENTS %h after a muted line, %h unmuted", trace_events[muted], trace_events[unmuted]));
    for (int b = 0; b < 4; b++) begin
      longint first_gap;
      longint last_gap;
      first_gap = trace_first[muted][b] - trace_first[unmuted][b];
      last_gap = trace_last[muted][b] - trace_last[unmuted][b];
      if ((trace_first[muted][b] < 0) != (trace_first[unmuted][b] < 0) || first_gap > TRACE_TOLERANCE
          || first_gap < -TRACE_TOLERANCE || last_gap > TRACE_TOLERANCE || last_gap < -TRACE_TOLERANCE)
        error($sformatf("STATE bit %0d high from %0d to %0d muted, from %0d to %0d unmuted", b,
                        trace_first[muted][b], trace_last[muted][b], trace_first[unmuted][b],
                        trace_last[unmuted][b]));
    end
  endfunction

  task automatic run_mute();
    logic [1:0] settings [8];
    logic [7:0] index_before;
    logic [63:0] delay_before;
    int number;
    int access;
    int refused;
    int carried;

    step("CTRL read-back in all four combinations, unused bits ignored");
    settings = '{2'b01, 2'b11, 2'b10, 2'b00, 2'b11, 2'b01, 2'b10, 2'b00};
    foreach (settings[i]) begin
      write_ctrl(settings[i][0], settings[i][1], OKAY, i % 2 ? '1 : '0);
      check_read(CTRL_ADDRESS, {30'b0, settings[i]});
      check_read(STATE_ADDRESS, 32'h1);
      if (settings[i] == 2'b10)
        write(CODE_ADDRESS, 32'h1, ERROR);
      if (settings[i] == 2'b11) begin
        write(CODE_ADDRESS, 32'h1);
        check_read(CODE_ADDRESS, 32'h1);
      end
    end
    load_table();

    step("two lines unmuted, the second strobed early, with STATE and EVENTS traced");
    trace_line(copy_line(1), 0);
    trace_line(copy_line(3), 1);
    wait_core_idle();

    step("the same lines muted: no beat, the bus holds, STATE and EVENTS as unmuted");
    change_ctrl(MUTE_BIT, 1'b1);
    check_read(CTRL_ADDRESS, 32'h2);
    index_before = dly_index;
    delay_before = dly_delay;
    trace_line(copy_line(1), 2);
    trace_line(copy_line(3), 3);
    compare_traces(0, 2);
    compare_traces(1, 3);
    if (trace_events[3] !== 32'h3)
      error($sformatf("EVENTS %h after a muted early strobe, expected UNDERRUN and TX_IGNORED", trace_events[3]));
    if (dly_index !== index_before || dly_delay !== delay_before)
      error("dly_index or dly_delay changed across the muted lines");
    wait_core_idle();

    step("CTRL in a muted line: read back while the line waits and runs, a write refused");
    number = copy_line(1);
    offer_line(number, 4);
    check_read(CTRL_ADDRESS, 32'h2);
    write_ctrl(1'b0, 1'b0, ERROR);
    check_read(CTRL_ADDRESS, 32'h2);
    strobe_after_lead(number);
    core_cycles(FRAME);
    check_read(CTRL_ADDRESS, 32'h2);
    write_ctrl(1'b0, 1'b0, ERROR);
    check_read(CTRL_ADDRESS, 32'h2);
    wait_line_done(number);
    wait_core_idle();

    step("MUTE cleared: the next line drives its beats");
    change_ctrl(MUTE_BIT, 1'b0);
    run_line(copy_line(2));
    wait_core_idle();

    // A descriptor that reaches the core first makes the write fail, and the line must then drive its beats. A
    // write that reaches it first is carried out, and the line taken after it is muted.
    step("a MUTE write against a descriptor, across the request's arrival");
    refused = 0;
    carried = 0;
    for (int offset = 0; offset < 12; offset++) begin
      number = copy_line(1);
      check_read(CTRL_ADDRESS, 32'h0);
      bus_clear();
      access = bus_add(CTRL_ADDRESS, 1'b1, 32'h2, WORD, NONSEQ, ANY);
      fork
        bus_go();
        begin
          @(bus_data_phase);
          core_cycles(offset);
          offer_line(number, 30, 1'b0);
        end
      join
      if (line_accepted[number] < 0) begin
        error($sformatf("offset %0d: descriptor not taken", offset));
      end else if (bus_error[access]) begin
        refused++;
        check_read(CTRL_ADDRESS, 32'h0);
        strobe_after_lead(number);
        wait_line_done(number);
        if (line_frames_full[number] != line_points(number))
          error($sformatf("offset %0d: MUTE write refused and the line drove %0d frames of %0d", offset,
                          line_frames_full[number], line_points(number)));
      end else begin
        carried++;
        mute_known = 1'b1;
        line_muted[number] = 1'b1;
        check_read(CTRL_ADDRESS, 32'h2);
        strobe_after_lead(number);
        wait_line_done(number);
        wait_core_idle();
        change_ctrl(MUTE_BIT, 1'b0);
      end
      wait_core_idle();
    end
    $display("[%0.1f ns] MUTE write against a descriptor: %0d refused, %0d carried out", $realtime, refused, carried);
    if (refused == 0 || carried == 0)
      error("MUTE write against a descriptor: one outcome never seen");
    check_read(EVENTS_ADDRESS, 32'h0);
  endtask

  task automatic run_mute_load();
    int number;
    int words;
    longint unlocked;

    step("MUTE set before the first table load");
    change_ctrl(MUTE_BIT, 1'b1);

    step("a table load by read-modify-write with a descriptor waiting: MUTE kept, the line taken after the load");
    number = copy_line(2);
    change_ctrl(LOCK_BIT, 1'b1);
    fork
      offer_line(number, 200000);
      begin
        load_words(words);
        unlocked = core_cycle;
        change_ctrl(LOCK_BIT, 1'b0);
      end
    join
    check_read(CTRL_ADDRESS, 32'h2);
    if (line_accepted[number] <= unlocked || !line_muted[number])
      error($sformatf("line %0d taken at cycle %0d, LOAD_LOCK cleared after %0d, muted %0b", number,
                      line_accepted[number], unlocked, line_muted[number]));
    strobe_after_lead(number);
    wait_line_done(number);
    wait_core_idle();
    check_read(EVENTS_ADDRESS, 32'h0);

    step("MUTE cleared: the table loaded under MUTE gives the next line's beats");
    change_ctrl(MUTE_BIT, 1'b0);
    run_line(copy_line(1));
    wait_core_idle();

    step("MUTE set and cleared inside a table load with a descriptor waiting: LOAD_LOCK kept, the line drives beats");
    number = copy_line(2);
    change_ctrl(LOCK_BIT, 1'b1);
    fork
      offer_line(number, 200000);
      begin
        change_ctrl(MUTE_BIT, 1'b1);
        check_read(CTRL_ADDRESS, 32'h3);
        load_words(words);
        change_ctrl(MUTE_BIT, 1'b0);
        unlocked = core_cycle;
        change_ctrl(LOCK_BIT, 1'b0);
      end
    join
    check_read(CTRL_ADDRESS, 32'h0);
    if (line_accepted[number] <= unlocked || line_muted[number])
      error($sformatf("line %0d taken at cycle %0d, LOAD_LOCK cleared after %0d, muted %0b", number,
                      line_accepted[number], unlocked, line_muted[number]));
    strobe_after_lead(number);
    wait_line_done(number);
    if (line_frames_full[number] != line_points(number))
      error($sformatf("line %0d drove %0d frames of %0d", number, line_frames_full[number], line_points(number)));
    check_read(EVENTS_ADDRESS, 32'h0);
  endtask

  // Move a fabric reset across the first core cycles of a CTRL write that clears MUTE. The write is either
  // carried out or withdrawn whole, and LOAD_LOCK and CODE never change.
  task automatic sweep_mute_write_reset();
    logic [31:0] ctrl;
    int index;
    int taken;
    int withdrawn;
    taken = 0;
    withdrawn = 0;
    for (int offset = 0; offset < 20; offset++) begin
      if (!mute_known)
        change_ctrl(MUTE_BIT, 1'b1);
      align_to_fabric(1);
      bus_clear();
      index = bus_add(CTRL_ADDRESS, 1'b1, 32'h0, WORD, NONSEQ, ANY);
      fork
        bus_go();
        begin
          do @(bus_data_phase); while (bus_data_index != index);
          #(FAB_PERIOD_NS + 0.2 + 1.5 * offset);
          fab_reset_assert();
        end
      join
      fab_cycles(3);
      fab_reset_release();
      fab_cycles(3);
      wait_link(32'h0, 32'h4, 40);
      read(CTRL_ADDRESS, ctrl);
      if (ctrl === 32'h0) begin
        taken++;
        mute_known = 1'b0;
      end else if (ctrl === 32'h2) begin
        withdrawn++;
      end else begin
        error($sformatf("CTRL %h after a write of 0 over MUTE against a fabric reset", ctrl));
      end
      check_read(CODE_ADDRESS, table_k);
    end
    $display("[%0.1f ns] MUTE write against a fabric reset: %0d taken, %0d withdrawn", $realtime, taken, withdrawn);
    if (taken == 0 || withdrawn == 0)
      error("MUTE write against a fabric reset: one outcome never seen");
  endtask

  task automatic run_mute_reset();
    logic [31:0] data;
    int number;
    int index;
    int link;
    int access;
    bit clear;
    load_table();

    step("core reset in a running muted line, with a CTRL read in flight: MUTE cleared");
    change_ctrl(MUTE_BIT, 1'b1);
    number = copy_line(1);
    offer_line(number, 4);
    strobe_after_lead(number);
    core_cycles(3 * FRAME + 30);
    bus_clear();
    index = bus_add(CTRL_ADDRESS, 1'b0, '0, WORD, NONSEQ, OKAY, 32'h0, '1);
    fork
      bus_go(400);
      begin
        do @(bus_data_phase); while (bus_data_index != index);
        #1;
        core_reset_assert();
        core_cycles(20);

        // offer a descriptor and a strobe in the first cycle after the release
        core_reset_release();
        number = copy_line(3);
        seq_desc_data = line_descriptor[number];
        seq_desc_valid = 1'b1;
        seq_tx_start = 1'b1;
        @(posedge clk_core);
        if (seq_desc_ready !== 1'b0)
          error("descriptor taken in the first cycle after core reset");
        #(DRIVE_NS);
        seq_desc_valid = 1'b0;
        seq_tx_start = 1'b0;
      end
    join
    wait_link(32'h0, 32'h1, 20);
    check_read(CTRL_ADDRESS, 32'h0);
    check_read(EVENTS_ADDRESS, 32'h0);
    check_read(STATE_ADDRESS, 32'h1);

    step("core reset on an idle core with MUTE set: CTRL read at once as LINK clears");
    change_ctrl(MUTE_BIT, 1'b1);
    core_reset_assert();
    fab_cycles(4);
    read(CTRL_ADDRESS, data, ERROR_AT_ONCE);
    core_reset_release();
    clear = 1'b0;
    for (int tries = 0; tries < 40 && !clear; tries++) begin
      bus_clear();
      link = bus_add(LINK_ADDRESS, 1'b0, '0, WORD, NONSEQ, ZERO_WAIT);
      access = bus_add(CTRL_ADDRESS, 1'b0, '0, WORD, NONSEQ, ANY);
      bus_go();
      clear = !bus_rdata[link][0];
      if (clear && (bus_error[access] || bus_rdata[access] !== 32'h0))
        error($sformatf("first CTRL read after core reset: error %0b, %h", bus_error[access], bus_rdata[access]));
    end
    if (!clear)
      error("LINK.CORE_RESET stays high");

    step("CTRL and CODE restored, then a muted line and an unmuted one from the kept store");
    change_ctrl(LOCK_BIT, 1'b1);
    write(CODE_ADDRESS, table_k);
    change_ctrl(MUTE_BIT, 1'b1);
    change_ctrl(LOCK_BIT, 1'b0);
    check_read(CTRL_ADDRESS, 32'h2);
    run_line(copy_line(3));
    wait_core_idle();
    change_ctrl(MUTE_BIT, 1'b0);
    run_line(copy_line(3));
    wait_core_idle();

    step("a fabric reset in a running muted line, with a STATE read in flight: MUTE kept");
    change_ctrl(MUTE_BIT, 1'b1);
    number = copy_line(1);
    offer_line(number, 4);
    strobe_after_lead(number);
    core_cycles(2 * FRAME);
    align_to_fabric(1);
    bus_clear();
    index = bus_add(STATE_ADDRESS, 1'b0, '0, WORD, NONSEQ, ANY);
    fab_reset_during(index, 3);
    after_fab_reset();
    check_read(STATE_ADDRESS, 32'h8, 32'h9);
    wait_line_done(number);
    wait_core_idle();

    // The write in the first cycle after the release would set LOAD_LOCK and clear MUTE
    step("fabric reset on an idle core with MUTE set: the transfer in the first cycle after it is dropped");
    fab_cycles(1);
    fab_reset_assert();
    fab_cycles(3);
    fab_reset_release();
    after_fab_reset();

    step("a CTRL write clearing MUTE, taken or withdrawn at each offset of a fabric reset");
    sweep_mute_write_reset();

    step("MUTE cleared: a line with beats");
    if (mute_known)
      change_ctrl(MUTE_BIT, 1'b0);
    run_line(copy_line(3));
    check_read(EVENTS_ADDRESS, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    errors = 0;
    bus_edge = -1;
    started = 1'b0;
    core_cycle = 0;
    fab_cycle = 0;
    core_edges_since_release = 0;
    fab_edges_since_release = 0;
    worst_latency = 0;
    worst_focal = 0;
    least_focal = 1 << 30;
    previous_frame_cycle = 0;
    previous_frame_line = 0;
    last_known = 1'b0;
    frame_has_beats = 1'b0;
    for (int n = 0; n < MAX_LINES; n++) begin
      line_accepted[n] = -1;
      line_strobe[n] = -1;
      line_latency[n] = -1;
      line_done[n] = 1'b0;
      line_muted[n] = 1'b0;
      line_first_beat_ns[n] = 0;
      line_last_beat_ns[n] = 0;
      line_frames_full[n] = 0;
      line_frames_empty[n] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("[%0.1f ns] run %s, clk_core period %0.3f ns", $realtime, test_name, core_period_ns);
    read_cases();
    start_up();
    case (test_name)
      "workload": run_workload();
      "lead": run_lead();
      "pending": run_pending();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "busy": run_busy();
      "regs": run_regs();
      "stale_idle": run_stale_idle();
      "strobe": run_strobe();
      "mute": run_mute();
      "mute_load": run_mute_load();
      "mute_reset": run_mute_reset();
      default: error($sformatf("unknown run %s", test_name));
    endcase
    core_cycles(20);
    if (worst_latency > 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
    finish_bench();
  end

  // watchdog
  initial begin
    #2ms;
    error("watchdog: the run did not finish");
    finish_bench();
  end

endmodule
