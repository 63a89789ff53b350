// Scan shift check
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;
  localparam int PATTERN_BITS = 96;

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

  int length [CHAINS];
  bit invert [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int errors;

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

  function automatic bit on_clock(int chain, bit core_on, bit fab_on);
    return chain == FABRIC_CHAIN ? fab_on : core_on;
  endfunction

  // Shift at a 50 ns period. clk_core rises at 0 ns and clk_fab at 12.5 ns, both fall at 25 ns, and the inputs
  // change and the outputs are sampled at 30 ns. A clock that is off stays low.
  task automatic shift(bit core_on, bit fab_on);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_clock(chain, core_on, fab_on) && length[chain] + PATTERN_BITS > cycles)
        cycles = length[chain] + PATTERN_BITS;
    for (int shifts = 0; shifts < cycles; shifts++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = shifts < PATTERN_BITS ? pattern[chain][shifts] : 1'b0;
      #20;
      clk_core = core_on;
      #12.5;
      clk_fab = fab_on;
      #12.5;
      clk_core = 1'b0;
      clk_fab = 1'b0;
      #5;

      // Compare each chain's output with the bit shifted in a chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        if (!on_clock(chain, core_on, fab_on))
          continue;
        bit_index = shifts + 1 - length[chain];
        if (bit_index < 0 || bit_index >= PATTERN_BITS)
          continue;
        expected = pattern[chain][bit_index] ^ invert[chain];
        if (scan_out[chain] === expected) begin
          matched[chain]++;
          continue;
        end
        mismatched[chain]++;
        if (mismatched[chain] <= 3)
          $display("scan: chain %0d, shift %0d at %0.1f ns: scan_out %b, expected %b", chain, shifts + 1, $realtime,
                   scan_out[chain], expected);
      end
    end
  endtask

  initial begin
    // Read the chain lengths that the netlist walk found
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan - no length given for chain %0d", chain);
        $fatal(1, "missing chain length");
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain]))
        invert[chain] = 1'b0;
      for (int index = 0; index < PATTERN_BITS; index++)
        pattern[chain][index] = ((index * 7 + chain * 3) % 11) < 5;
    end

    // Put the block into shift with the resets released
    clk_core = 1'b0;
    clk_fab = 1'b0;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    seq_desc_data = '0;
    seq_desc_valid = 1'b0;
    seq_tx_start = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hready = 1'b1;
    ahb_hwdata = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #30;

    // Shift the core chains on clk_core alone, then the fabric chain on clk_fab alone
    $display("scan: shifting chains 0 to 6 on clk_core alone");
    shift(1'b1, 1'b0);
    $display("scan: shifting chain 7 on clk_fab alone");
    shift(1'b0, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flip-flops, %0d of %0d pattern bits out in order", chain, length[chain],
               matched[chain], PATTERN_BITS);
      if (matched[chain] != PATTERN_BITS)
        errors++;
    end
    if (errors == 0)
      $display("PASS scan %0d", length.sum());
    else begin
      $display("FAIL scan %0d of %0d chains do not shift the pattern through", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
