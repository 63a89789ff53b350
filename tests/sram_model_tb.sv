// Corner buffer model test
`timescale 1ns/1ps

module sram_model_tb;

  localparam int ACCESSES = 2000;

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

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Drive the pins for one edge
  task automatic cycle(logic memory_enable, logic write_enable, logic read_enable, logic [7:0] address,
                       logic [63:0] data, logic [63:0] mask);
    men = memory_enable;
    wen = write_enable;
    ren = read_enable;
    addr = address;
    din = data;
    bit_mask = mask;
    @(posedge clk);
    #1;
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

  task automatic read_word(logic [7:0] address);
    cycle(1'b1, 1'b0, 1'b1, address, $urandom, $urandom);
    reads++;
    if (known[address] && dout !== expected[address]) begin
      mismatches++;
      $display("sram-model: address %0d read %h, expected %h", address, dout, expected[address]);
    end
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
    foreach (known[i])
      known[i] = 1'b0;
    foreach (expected[i])
      expected[i] = '0;
    $display("sram-model: fault %s", fault);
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

    // Break the enable rule once
    if (fault != "none")
      $display("sram-model: driving fault %s", fault);
    case (fault)
      "none": ;
      "read_write": cycle(1'b1, 1'b1, 1'b1, 8'd1, 64'd0, '1);
      "men_alone": cycle(1'b1, 1'b0, 1'b0, 8'd1, 64'd0, '1);
      "read_alone": cycle(1'b0, 1'b0, 1'b1, 8'd1, 64'd0, '1);
      "write_alone": cycle(1'b0, 1'b1, 1'b0, 8'd1, 64'd0, '1);
      default: $error("sram-model: unknown fault %s", fault);
    endcase
    idle(2);

    if (mismatches > 0 || reads == 0 || writes == 0) begin
      $display("FAIL sram-model %0d mismatches in %0d reads", mismatches, reads);
      $error("sram-model: read data differs from the written words");
    end else if (fault == "none")
      $display("PASS sram-model %0d reads matched after %0d writes", reads, writes);
    $finish;
  end

endmodule
