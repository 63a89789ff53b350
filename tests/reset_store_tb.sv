// Core reset against store accesses
`timescale 1ns/1ps

module reset_store_tb;

  localparam real FAB_PERIOD_NS = 25.0;
  localparam real FAB_PHASE_NS = 3.7;
  localparam real DRIVE_NS = 1.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  FRAME = 80;
  localparam int  BEATS = 64;
  localparam int  STROBE_CYCLES = 4000;

  localparam logic [15:0] LINK_ADDRESS = 16'h0004;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0100;
  localparam logic [15:0] CODE_ADDRESS = 16'h0104;
  localparam logic [15:0] EVENTS_ADDRESS = 16'h0108;
  localparam logic [15:0] STATE_ADDRESS = 16'h010C;

  logic        clk_core;
  logic        clk_fab;
  logic        rst_core_n;
  logic        rst_fab_n;
  logic [95:0] seq_desc_data;
  logic        seq_desc_valid;
  logic        seq_desc_ready;
  logic        seq_tx_start;
  logic        dly_valid;
  logic [7:0]  dly_index;
  logic [63:0] dly_delay;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

  karst_dly dut (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .seq_desc_data  (seq_desc_data),
    .seq_desc_valid (seq_desc_valid),
    .seq_desc_ready (seq_desc_ready),
    .seq_tx_start   (seq_tx_start),
    .dly_valid      (dly_valid),
    .dly_index      (dly_index),
    .dly_delay      (dly_delay),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  real          period_ns;
  string        fault;
  int           errors;
  int           resets;
  longint       core_cycle;
  logic [79:0]  store_file [4096];
  logic [63:0]  expected [4096];
  int           words;
  logic [191:0] line_file [16];
  logic [95:0]  descriptor;

  function automatic void fail(string message);
    errors++;
    $display("reset-store: [%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void say(string message);
    $display("reset-store: [%0.1f ns] %s", $realtime, message);
  endfunction

  // Run the clocks at the release periods
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("FAIL reset-store - no +period_ns given");
      $fatal(1, "no +period_ns given");
    end
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // Watch the ports while the core is in reset
  always @(posedge clk_core) begin
    if (resets > 0 && !rst_core_n && (seq_desc_ready !== 1'b0 || dly_valid !== 1'b0))
      fail($sformatf("seq_desc_ready %b and dly_valid %b in core reset", seq_desc_ready, dly_valid));
  end

  // Make one AHB transfer, alone on the bus, and wait for its answer
  task automatic transfer(logic [15:0] address, bit write, logic [31:0] data, output logic [31:0] read_data,
                          output bit refused);
    int waits;
    @(posedge clk_fab);
    #(DRIVE_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(posedge clk_fab);
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("address phase of %h not taken", address));
    #(DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    forever begin
      @(posedge clk_fab);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("no answer to the access of %h in 400 fabric cycles", address));
        break;
      end
    end
    read_data = ahb_hrdata;
    refused = ahb_hresp;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data, bit refusal = 1'b0);
    logic [31:0] unused;
    bit          refused;
    transfer(address, 1'b1, data, unused, refused);
    if (refused !== refusal)
      fail($sformatf("write of %h to %h got %s", data, address, refused ? "ERROR" : "OKAY"));
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, input bit refusal = 1'b0);
    bit refused;
    transfer(address, 1'b0, '0, data, refused);
    if (refused !== refusal)
      fail($sformatf("read of %h got %s", address, refused ? "ERROR" : "OKAY"));
  endtask

  task automatic check_read(logic [15:0] address, logic [31:0] wanted);
    logic [31:0] data;
    read(address, data);
    if (data !== wanted)
      fail($sformatf("read of %h gave %h, expected %h", address, data, wanted));
  endtask

  function automatic logic [15:0] store_address(int word, int half);
    return 16'h8000 + 16'(8 * word + 4 * half);
  endfunction

  // Write both halves of a store word, with LOAD_LOCK set
  task automatic store_write(int word, logic [63:0] data);
    write(store_address(word, 0), data[31:0]);
    write(store_address(word, 1), data[63:32]);
    expected[word] = data;
  endtask

  task automatic check_store_word(int word);
    check_read(store_address(word, 0), expected[word][31:0]);
    check_read(store_address(word, 1), expected[word][63:32]);
  endtask

  // Open and close a load by the sequence of the interface, keeping MUTE as read
  task automatic open_load();
    logic [31:0] ctrl;
    read(CTRL_ADDRESS, ctrl);
    write(CTRL_ADDRESS, {30'd0, ctrl[1], 1'b1});
    write(CODE_ADDRESS, 32'd0);
  endtask

  task automatic close_load();
    logic [31:0] ctrl;
    read(CTRL_ADDRESS, ctrl);
    write(CTRL_ADDRESS, {30'd0, ctrl[1], 1'b0});
  endtask

  // Wait for LINK to show the core out of reset and no flush
  task automatic wait_link();
    logic [31:0] link;
    for (int tries = 0; tries < 40; tries++) begin
      read(LINK_ADDRESS, link);
      if ((link & 32'h5) == 32'h0)
        return;
    end
    fail($sformatf("LINK stays %h", link));
  endtask

  // Compare both banks with the written words. The word whose write met the reset, if any, may hold its old or
  // its new value.
  task automatic check_store(string when, int doubtful = -1, logic [63:0] written = '0);
    int wrong;
    wrong = 0;
    for (int word = 0; word < 4096; word++) begin
      logic [63:0] held;
      held = word < 2048 ? dut.u_node_store.u_bank0.u_macro.u_core.memory[word]
                         : dut.u_node_store.u_bank1.u_macro.u_core.memory[word - 2048];
      if (word == doubtful) begin
        if (held === expected[word]) begin
          say($sformatf("word %0d kept its old value %h", word, held));
        end else if (held === written) begin
          say($sformatf("word %0d took its new value %h", word, held));
          expected[word] = written;
        end else begin
          wrong++;
          fail($sformatf("word %0d holds %h, neither its old %h nor its new %h", word, held, expected[word],
                         written));
        end
      end else if (held !== expected[word]) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("word %0d holds %h, expected %h", word, held, expected[word]));
      end
    end
    if (wrong == 0)
      say($sformatf("store checked %s: 4096 words as written", when));
    else
      fail($sformatf("store checked %s: %0d of 4096 words wrong", when, wrong));
  endtask

  // Assert the core reset at a fraction of the first cycle that has the store access on the pins. A host write
  // is in its STORE_ACCESS cycle while host_men and host_wen are high. A decoder read is on the pins while a
  // decoder's store_ren is high and the host does not hold the store, and one at a word other than 0 is taken, so
  // that the reset moves the address as well as the enable.
  task automatic reset_in_access(bit host_write, real fraction, output bit found);
    string access;
    found = 1'b0;
    for (int cycles = 0; cycles < 20000 && !found; cycles++) begin
      @(posedge clk_core);
      #(fraction * period_ns);
      if (host_write)
        found = dut.u_table_ctrl.host_men === 1'b1 && dut.u_table_ctrl.host_wen === 1'b1;
      else
        found = dut.u_node_store.host_sel === 1'b0
                && ((dut.u_resid_dec0.store_ren === 1'b1 && dut.u_resid_dec0.store_addr != 11'd0)
                    || (dut.u_resid_dec1.store_ren === 1'b1 && dut.u_resid_dec1.store_addr != 11'd0));
    end
    if (!found) begin
      fail(host_write ? "no STORE_ACCESS cycle of the write seen" : "no decoder read seen");
      return;
    end
    if (host_write)
      access = $sformatf("the STORE_ACCESS cycle of a write to bank %0d address %0d", dut.u_table_ctrl.host_bank,
                         dut.u_table_ctrl.host_addr);
    else
      access = $sformatf("a cycle with decoder reads on the pins (decoder 0 %b at %0d, decoder 1 %b at %0d)",
                         dut.u_resid_dec0.store_ren, dut.u_resid_dec0.store_addr, dut.u_resid_dec1.store_ren,
                         dut.u_resid_dec1.store_addr);
    rst_core_n = 1'b0;
    resets++;
    say($sformatf("core reset asserted at %0.2f of %s", fraction, access));

    // Change the next word of the bank where the fault asks for it, as a write at a wrong address would
    if (host_write && fault == "stray_write") begin
      logic [10:0] beside;
      beside = dut.u_table_ctrl.host_addr + 11'd1;
      say($sformatf("fault: address %0d beside the written one is changed", beside));
      if (dut.u_table_ctrl.host_bank)
        dut.u_node_store.u_bank1.u_macro.u_core.memory[beside] = dut.u_table_ctrl.host_wdata;
      else
        dut.u_node_store.u_bank0.u_macro.u_core.memory[beside] = dut.u_table_ctrl.host_wdata;
    end
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(period_ns / 3.0);
    rst_core_n = 1'b1;
  endtask

  // Offer the descriptor and wait until it is taken
  task automatic offer(output longint accepted);
    accepted = -1;
    @(posedge clk_core);
    #(DRIVE_NS);
    seq_desc_data = descriptor;
    seq_desc_valid = 1'b1;
    for (int cycles = 0; cycles < 200; cycles++) begin
      @(posedge clk_core);
      if (seq_desc_ready === 1'b1) begin
        accepted = core_cycle;
        break;
      end
    end
    #(DRIVE_NS);
    seq_desc_valid = 1'b0;
    if (accepted < 0)
      fail("descriptor not taken in 200 cycles");
  endtask

  // Strobe the held line and count its beats
  task automatic run_line(longint accepted);
    int beats;
    int points;
    while (core_cycle < accepted + STROBE_CYCLES)
      @(posedge clk_core);
    #(DRIVE_NS);
    seq_tx_start = 1'b1;
    @(posedge clk_core);
    #(DRIVE_NS);
    seq_tx_start = 1'b0;
    points = int'(descriptor[95:84]);
    beats = 0;
    repeat (FRAME * points + 20) begin
      @(posedge clk_core);
      if (dly_valid === 1'b1) begin
        if (dly_index !== 8'(4 * (beats % BEATS)))
          fail($sformatf("beat %0d has index %0d", beats, dly_index));
        beats++;
      end
    end
    if (beats != BEATS * points)
      fail($sformatf("line gave %0d beats, expected %0d", beats, BEATS * points));
    else
      say($sformatf("line ran its %0d frames with %0d beats", points, beats));
    check_read(EVENTS_ADDRESS, 32'h0);
    check_read(STATE_ADDRESS, 32'h1);
  endtask

  // Offer a descriptor from the reset on, and see that it is taken only once the core has left reset
  task automatic offer_at_release(output longint accepted);
    int edges;
    accepted = -1;
    wait (rst_core_n === 1'b0);
    seq_desc_data = descriptor;
    seq_desc_valid = 1'b1;
    wait (rst_core_n === 1'b1);
    edges = 0;
    while (accepted < 0 && edges < 40) begin
      @(posedge clk_core);
      edges++;
      if (seq_desc_ready === 1'b1) begin
        accepted = core_cycle;
        if (edges <= 2)
          fail($sformatf("descriptor taken at edge %0d after the release, before the core left reset", edges));
        else
          say($sformatf("descriptor offered from the release taken at edge %0d after it", edges));
      end
    end
    #(DRIVE_NS);
    seq_desc_valid = 1'b0;
    if (accepted < 0)
      fail("descriptor offered from the release not taken in 40 cycles");
  endtask

  // Sum the refused edges of every store and corner buffer model
  function automatic int pin_errors();
    return dut.u_node_store.u_bank0.u_macro.pin_errors + dut.u_node_store.u_bank1.u_macro.pin_errors
         + dut.u_corner_buf.g_buf[0].u_near.u_macro.pin_errors + dut.u_corner_buf.g_buf[0].u_far.u_macro.pin_errors
         + dut.u_corner_buf.g_buf[1].u_near.u_macro.pin_errors + dut.u_corner_buf.g_buf[1].u_far.u_macro.pin_errors
         + dut.u_corner_buf.g_buf[2].u_near.u_macro.pin_errors + dut.u_corner_buf.g_buf[2].u_far.u_macro.pin_errors
         + dut.u_corner_buf.g_buf[3].u_near.u_macro.pin_errors + dut.u_corner_buf.g_buf[3].u_far.u_macro.pin_errors;
  endfunction

  initial begin
    real   fractions [2];
    int    targets [2];
    real   started;
    longint accepted;

    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    errors = 0;
    resets = 0;
    core_cycle = 0;
    fractions = '{0.6, 0.9};
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    seq_desc_data = '0;
    seq_desc_valid = 1'b0;
    seq_tx_start = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;

    // Read the table and the line
    foreach (store_file[i])
      store_file[i] = {16'hFFFF, 64'd0};
    foreach (expected[i])
      expected[i] = 'x;
    $readmemh("tests/cases/table_k0.store.hex", store_file);
    $readmemh("tests/cases/lead.lines.hex", line_file);
    descriptor = line_file[3][95:0];
    words = 0;
    while (words < 4096 && store_file[words][79:64] != 16'hFFFF)
      words++;
    if (words == 0 || descriptor[95:84] == 0) begin
      $display("FAIL reset-store - no table or line read from tests/cases");
      $fatal(1, "reset-store: no table or line read");
    end
    say($sformatf("core period %0.3f ns, fabric period %0.3f ns, table k0 of %0d words", period_ns, FAB_PERIOD_NS,
                  words));

    // Leave both resets
    repeat (4) @(posedge clk_fab);
    @(posedge clk_core);
    #(period_ns / 3.0);
    rst_core_n = 1'b1;
    @(posedge clk_fab);
    #(FAB_PERIOD_NS / 3.0);
    rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    wait_link();
    check_read(STATE_ADDRESS, 32'h1);

    // Load the table
    started = $realtime;
    open_load();
    for (int i = 0; i < words; i++)
      store_write(int'(store_file[i][79:64]), store_file[i][63:0]);
    close_load();
    say($sformatf("table loaded in %0.1f us", ($realtime - started) / 1000.0));
    check_store("after the load");

    // Reset inside the STORE_ACCESS cycle of a host write, in bank 0 and in bank 1
    targets = '{int'(store_file[2][79:64]), int'(store_file[words - 2][79:64])};
    foreach (fractions[run]) begin
      logic [63:0] table_word;
      logic [63:0] written;
      logic [31:0] unused;
      bit          refused;
      bit          found;
      table_word = expected[targets[run]];
      written = ~table_word;
      say($sformatf("host write of word %0d with a core reset at %0.2f of its STORE_ACCESS cycle", targets[run],
                    fractions[run]));
      open_load();
      write(store_address(targets[run], 0), written[31:0]);
      fork
        transfer(store_address(targets[run], 1), 1'b1, written[63:32], unused, refused);
        reset_in_access(1'b1, fractions[run], found);
      join
      if (refused)
        say("the write waiting over the reset was answered ERROR after it");
      else
        fail("the write waiting over the reset was answered OKAY, expected ERROR");
      wait_link();
      check_read(CTRL_ADDRESS, 32'h0);
      check_store("after the reset", targets[run], written);

      // Load the table's word again and read it back
      open_load();
      store_write(targets[run], table_word);
      close_load();
      check_store_word(targets[run]);
    end

    // Reset in a cycle with decoder reads on the store pins, then a descriptor from the release on
    foreach (fractions[run]) begin
      bit found;
      say($sformatf("decoder reads with a core reset at %0.2f of their cycle", fractions[run]));
      offer(accepted);
      fork
        reset_in_access(1'b0, fractions[run], found);
        offer_at_release(accepted);
      join_any
      if (found) begin
        wait fork;
      end else begin
        disable fork;
        break;
      end
      check_store("after the reset");
      run_line(accepted);
      check_store("after the line");
    end

    if (pin_errors() > 0)
      fail($sformatf("the SRAM models refused %0d clock edges with pins changed inside a cycle", pin_errors()));
    if (errors == 0)
      $display("PASS reset-store %0d core resets inside store accesses, the store kept and every pin changed at a clock edge",
               resets);
    else begin
      $display("FAIL reset-store %0d %s in %0d core resets inside store accesses", errors,
               errors == 1 ? "error" : "errors", resets);
      $error("reset-store: the run failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("FAIL reset-store - the run did not finish in 5 ms");
    $fatal(1, "reset-store: the run did not finish");
  end

endmodule
