// Four-state reset check
`timescale 1ns/1ps

module fourstate_tb;

  localparam real FAB_PERIOD_NS = 25.0;
  localparam int RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 64;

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

  string label;
  int unknowns;
  int samples;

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

  // Take the core period from the run, as the testbench does
  real core_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      $fatal(1, "FAIL fourstate - no +period_ns given");
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #3.7;
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // Look at every control output, the data buses aside
  task automatic sample(string phase);
    logic [12:0] control;
    control = {seq_desc_ready, dly_valid, ahb_hreadyout, ahb_hresp, scan_out};
    samples++;
    if (!$isunknown(control))
      return;
    unknowns++;
    if (unknowns <= 10)
      $display("fourstate-%s: %s at %0.1f ns, unknown among seq_desc_ready=%b dly_valid=%b ahb_hreadyout=%b ahb_hresp=%b scan_out=%b",
               label, phase, $realtime, seq_desc_ready, dly_valid, ahb_hreadyout, ahb_hresp, scan_out);
  endtask

  initial begin
    if (!$value$plusargs("label=%s", label))
      label = "rtl";

    // Hold both resets with every input known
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
    ahb_hready = 1'b1;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("fourstate-%s: resets asserted", label);

    // Sample once the resets have acted
    repeat (RESET_CYCLES) @(posedge clk_fab);
    #1;
    sample("in reset");

    // Release both resets between edges and watch the outputs
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    $display("fourstate-%s: resets released at %0.1f ns", label, $realtime);
    repeat (WATCH_CYCLES) begin
      @(posedge clk_core);
      #1;
      sample("after reset");
    end

    $display("fourstate-%s: %0d samples, %0d with an unknown control output", label, samples, unknowns);
    if (unknowns == 0)
      $display("PASS fourstate-%s 0", label);
    else begin
      $display("FAIL fourstate-%s %0d samples with an unknown control output", label, unknowns);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
