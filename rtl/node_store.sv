// Node store

module node_store (
  input  logic        clk,
  input  logic        rst_n,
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

  // Capture each bank's output beside the pins
  // The capture has no enable, so the access path holds no multiplexer. The macro keeps its output until the
  // next read, so the capture register holds the last word read just the same.
  logic [1:0][63:0] capture;

  always_ff @(posedge clk) begin
    capture <= dout;
  end

  assign dec0_rdata = capture[0];
  assign dec1_rdata = capture[1];

  // Return the host's word from the bank it read two cycles earlier
  logic bank_delay_1;
  logic bank_delay_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_delay_1 <= 1'b0;
      bank_delay_2 <= 1'b0;
    end else begin
      bank_delay_1 <= host_bank;
      bank_delay_2 <= bank_delay_1;
    end
  end

  assign host_rdata = bank_delay_2 ? capture[1] : capture[0];

endmodule
