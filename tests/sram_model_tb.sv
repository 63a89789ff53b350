// SRAM model test
`timescale 1ns/1ps

module sram_model_tb;

  localparam int ACCESSES = 2000;
  localparam int STORE_ACCESSES = 1000;

  logic        clk;
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [63:0] din;
  logic [63:0] bit_mask;
  logic [63:0] dout;

  logic [63:0] expected [256];
  bit          known [256];
  string       fault;
  int          reads;
  int          writes;
  int          mismatches;
  real         period_ns;

  // Store bank pins
  logic        store_gate;
  logic        store_gate_latched;
  logic        store_clk;
  logic        store_men;
  logic        store_wen;
  logic [10:0] store_addr;
  logic [63:0] store_din;
  logic [63:0] store_dout;

  logic [63:0] store_expected [2048];
  bit          store_known [2048];
  int          store_reads;
  int          store_writes;
  int          store_mismatches;
  int          store_gaps;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_store (
    .A_CLK       (store_clk),
    .A_MEN       (store_men),
    .A_WEN       (store_wen),
    .A_REN       (1'b1),
    .A_ADDR      (store_addr),
    .A_DIN       (store_din),
    .A_DLY       (1'b1),
    .A_DOUT      (store_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (11'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Run the clock at the core period
  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Gate the store clock as the design's clock gate does, with the enable latched while the clock is low
  always @(clk or store_gate)
    if (!clk)
      store_gate_latched <= store_gate;

  assign store_clk = clk & store_gate_latched;

  // Drive the pins for one edge
  // Every task starts in the time step of a clock edge and drives the pins as a register does, from that edge
  // for the next, because the models refuse a pin that changes inside a cycle.
  task automatic cycle(logic memory_enable, logic write_enable, logic read_enable, logic [7:0] address,
                       logic [63:0] data, logic [63:0] mask);
    men <= memory_enable;
    wen <= write_enable;
    ren <= read_enable;
    addr <= address;
    din <= data;
    bit_mask <= mask;
    @(posedge clk);
  endtask

  task automatic idle(int edges);
    repeat (edges)
      cycle(1'b0, 1'b0, 1'b0, 8'd0, 64'd0, 64'd0);
  endtask

  task automatic write_word(logic [7:0] address, logic [63:0] data, logic [63:0] mask);
    cycle(1'b1, 1'b1, 1'b0, address, data, mask);
    expected[address] = (expected[address] & ~mask) | (data & mask);
    if (mask == '1)
      known[address] = 1'b1;
    writes++;
  endtask

  // Compare the word 1 ns after its edge, beside the next access
  task automatic read_word(logic [7:0] address);
    logic [63:0] wanted;
    bit          checked;
    wanted = expected[address];
    checked = known[address];
    cycle(1'b1, 1'b0, 1'b1, address, $urandom, $urandom);
    reads++;
    fork
      begin
        #1;
        if (checked && dout !== wanted) begin
          mismatches++;
          $display("sram-model: address %0d read %h, expected %h", address, dout, wanted);
        end
      end
    join_none
  endtask

  // Drive the store pins for one core edge, with its clock stopped unless the gate is open
  task automatic store_cycle(logic gate, logic memory_enable, logic write_enable, logic [10:0] address,
                             logic [63:0] data);
    store_gate <= gate;
    store_men <= memory_enable;
    store_wen <= write_enable;
    store_addr <= address;
    store_din <= data;
    @(posedge clk);
  endtask

  // Leave the bank alone for the edge after an access, with its clock running or stopped
  task automatic store_rest();
    store_cycle(1'($urandom_range(1)), 1'b0, 1'b0, 11'd0, 64'd0);
  endtask

  task automatic store_write(logic [10:0] address, logic [63:0] data);
    store_cycle(1'b1, 1'b1, 1'b1, address, data);
    store_rest();
    store_expected[address] = data;
    store_known[address] = 1'b1;
    store_writes++;
  endtask

  // Take the word just ahead of the second edge after its access edge, as the design's registers do, or one
  // cycle early where the fault asks for it
  task automatic store_read(logic [10:0] address);
    logic [63:0] wanted;
    bit          checked;
    wanted = store_expected[address];
    checked = store_known[address];
    store_cycle(1'b1, 1'b1, 1'b0, address, $urandom);
    store_rest();
    store_reads++;
    fork
      begin
        if (fault == "store_early_read")
          #1;
        else
          #(period_ns - 1.0);
        if (checked && store_dout !== wanted) begin
          store_mismatches++;
          $display("sram-model: store address %0d read %h, expected %h", address, store_dout, wanted);
        end
      end
    join_none
  endtask

  // Field masks as the corner buffers use them, and whole words
  function automatic logic [63:0] random_mask();
    logic [3:0] fields;
    if ($urandom_range(3) == 0)
      return '1;
    fields = $urandom;
    return {{16{fields[3]}}, {16{fields[2]}}, {16{fields[1]}}, {16{fields[0]}}};
  endfunction

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    reads = 0;
    writes = 0;
    mismatches = 0;
    store_reads = 0;
    store_writes = 0;
    store_mismatches = 0;
    store_gaps = 0;
    foreach (known[i])
      known[i] = 1'b0;
    foreach (expected[i])
      expected[i] = '0;
    foreach (store_known[i])
      store_known[i] = 1'b0;
    foreach (store_expected[i])
      store_expected[i] = '0;
    store_cycle(1'b1, 1'b0, 1'b0, 11'd0, 64'd0);
    $display("sram-model: fault %s, core period %0.3f ns", fault, period_ns);
    idle(3);

    // Run random legal accesses with idle edges between them
    for (int i = 0; i < ACCESSES; i++) begin
      logic [7:0] address;
      address = $urandom_range(31);
      case ($urandom_range(3))
        0: idle(1);
        1: write_word(address, {$urandom, $urandom}, random_mask());
        default: read_word(address);
      endcase
    end
    $display("sram-model: %0d writes, %0d reads, %0d mismatches", writes, reads, mismatches);
    idle(1);

    // Run store reads and writes every other cycle, with longer gaps and a stopped clock between some of them
    for (int i = 0; i < STORE_ACCESSES; i++) begin
      logic [10:0] address;
      address = 11'($urandom_range(31)) | ($urandom_range(1) ? 11'h7e0 : 11'h000);
      if ($urandom_range(4) == 0) begin
        store_rest();
        store_gaps++;
      end
      if ($urandom_range(2) == 0)
        store_write(address, {$urandom, $urandom});
      else
        store_read(address);
    end
    $display("sram-model: store %0d writes, %0d reads, %0d mismatches, %0d longer gaps", store_writes, store_reads,
             store_mismatches, store_gaps);

    // Break the enable rule, the store access spacing or the pin timing once
    if (fault != "none")
      $display("sram-model: driving fault %s", fault);
    case (fault)
      "none": ;
      "read_write": cycle(1'b1, 1'b1, 1'b1, 8'd1, 64'd0, '1);
      "men_alone": cycle(1'b1, 1'b0, 1'b0, 8'd1, 64'd0, '1);
      "read_alone": cycle(1'b0, 1'b0, 1'b1, 8'd1, 64'd0, '1);
      "write_alone": cycle(1'b0, 1'b1, 1'b0, 8'd1, 64'd0, '1);
      "store_back_to_back": begin
        store_cycle(1'b1, 1'b1, 1'b0, 11'd1, 64'd0);
        store_cycle(1'b1, 1'b1, 1'b0, 11'd2, 64'd0);
      end
      "store_no_period": ;

      // Clear the enables and the address of a store write inside its cycle, as an asynchronous reset would
      "store_mid_cycle": begin
        store_gate <= 1'b1;
        store_men <= 1'b1;
        store_wen <= 1'b1;
        store_addr <= 11'd5;
        store_din <= {$urandom, $urandom};
        #(0.6 * period_ns);
        store_men = 1'b0;
        store_wen = 1'b0;
        store_addr = 11'd0;
        @(posedge clk);
      end

      // Move the address of a buffer write late in its cycle
      "buffer_mid_cycle": begin
        men <= 1'b1;
        wen <= 1'b1;
        ren <= 1'b0;
        addr <= 8'd3;
        din <= {$urandom, $urandom};
        bit_mask <= '1;
        #(0.9 * period_ns);
        addr = 8'd4;
        @(posedge clk);
      end
      default: $error("sram-model: unknown fault %s", fault);
    endcase
    store_cycle(1'b0, 1'b0, 1'b0, 11'd0, 64'd0);
    idle(2);

    if (mismatches > 0 || reads == 0 || writes == 0 || store_mismatches > 0 || store_reads == 0
        || store_writes == 0) begin
      $display("FAIL sram-model %0d mismatches in %0d reads, %0d in %0d store reads", mismatches, reads,
               store_mismatches, store_reads);
      $error("sram-model: read data differs from the written words");
    end else if (fault == "none")
      $display("PASS sram-model %0d reads matched after %0d writes, %0d store reads after %0d store writes", reads,
               writes, store_reads, store_writes);
    $finish;
  end

endmodule
