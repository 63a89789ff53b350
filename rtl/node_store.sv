// Node store

module node_store (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        dec0_ren,
  input  logic [10:0] dec0_addr,
  output logic [63:0] dec0_rdata,
  input  logic        dec1_ren,
  input  logic [10:0] dec1_addr,
  output logic [63:0] dec1_rdata,
  input  logic        host_sel,
  input  logic        host_men,
  input  logic        host_wen,
  input  logic        host_ren,
  input  logic        host_bank,
  input  logic [10:0] host_addr,
  input  logic [63:0] host_wdata,
  output logic [63:0] host_rdata
);

  // Give each bank to the host or to its decoder
  // Test mode holds the enables low so that scan shift never reaches the arrays.
  logic [1:0]       men;
  logic             wen;
  logic             ren;
  logic [1:0][10:0] addr;

  assign men[0] = !test_mode & (host_sel ? (host_men & !host_bank) : dec0_ren);
  assign men[1] = !test_mode & (host_sel ? (host_men & host_bank) : dec1_ren);
  assign wen = host_sel & host_wen;
  assign ren = !host_sel | host_ren;
  assign addr[0] = host_sel ? host_addr : dec0_addr;
  assign addr[1] = host_sel ? host_addr : dec1_addr;

  // Place the two banks
  logic [1:0][63:0] dout;

  sram_2048x64 u_bank0 (
    .clk  (clk),
    .men  (men[0]),
    .wen  (wen),
    .ren  (ren),
    .addr (addr[0]),
    .din  (host_wdata),
    .dout (dout[0])
  );

  sram_2048x64 u_bank1 (
    .clk  (clk),
    .men  (men[1]),
    .wen  (wen),
    .ren  (ren),
    .addr (addr[1]),
    .din  (host_wdata),
    .dout (dout[1])
  );

  // Hand each bank's output to the registers that take it
  // The macro needs more than one period from clock to data out, so each bank is accessed at most every other
  // cycle and its word is taken two cycles after the access edge, straight into the decoder's window word, its
  // record address or the host's answer. Those registers load only in that cycle, and the constraints give the
  // path from the macro's output two cycles.
  assign dec0_rdata = dout[0];
  assign dec1_rdata = dout[1];
  assign host_rdata = host_bank ? dout[1] : dout[0];

endmodule
