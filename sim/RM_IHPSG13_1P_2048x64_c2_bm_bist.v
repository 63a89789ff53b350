// Node store macro with access spacing and pin timing checks and read settling
`timescale 1ns/1ps

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [10:0] A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [10:0] A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  logic [63:0] core_dout;
  logic        dout_settled;

  // Memory behaviour of the PDK's own model
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (11)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Read the core period
  // The clock pin is gated, so the spacing and the pin timing are measured in time against the period of the
  // testbench's clock. Without it the checks cannot run, and the run stops.
  real period_ns;
  bit  first_edge_seen;
  bit  access_seen;
  real last_access_ns;

  initial begin
    first_edge_seen = 1'b0;
    access_seen = 1'b0;
    last_access_ns = 0.0;
    period_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "%m: no +period_ns given, so the access spacing and pin timing cannot be checked");
  end

  // Check the time since the last access at every access edge after the first edge
  // The first edge is left out because the enable registers in front of the macro have no reset, so that edge sees
  // their power-up state. The kit rates one access at 9.05 ns from clock to data out at slow, more than the
  // 8.333 ns period, so an access edge must come at least two periods after the one before. The bound of 1.5
  // periods leaves room for the rounding of the testbench clock.
  always @(posedge A_CLK) begin
    if (!first_edge_seen) begin
      first_edge_seen <= 1'b1;
    end else if (!A_BIST_EN && A_MEN) begin
      if (access_seen && $realtime - last_access_ns < 1.5 * period_ns)
        $error("%m: access edge at %0.3f ns follows the access edge at %0.3f ns by less than two core periods of %0.3f ns",
               $realtime, last_access_ns, period_ns);
      access_seen <= 1'b1;
      last_access_ns <= $realtime;
    end
  end

  // Check that every input changes only at a clock edge
  // The registers in front of the macro change its inputs in the time step of a core edge. An input that changes
  // inside a cycle, on an asynchronous reset for example, lies in the setup window of the next clock edge, so an
  // input must be at least one core period old at each edge. A change in the edge's own time step was launched by
  // that edge and is left alone, whichever of the two the simulator runs first. The clock can stay stopped for
  // many cycles after a change at a core edge, which is legal. The bound leaves 10 ps for the rounding of the
  // testbench clock, and the first edge is left out as above.
  localparam int PINS = 6;

  string pin_names [PINS];
  real   changed_ns [PINS];
  real   changed_before_ns [PINS];

  // Count the refused edges for testbenches that report them
  int pin_errors = 0;

  initial begin
    pin_names = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"};
    foreach (changed_ns[pin]) begin
      changed_ns[pin] = -1.0e9;
      changed_before_ns[pin] = -1.0e9;
    end
  end

  // Keep the last change of each pin before the current time step
  function automatic void note_change(int pin);
    if ($realtime != changed_ns[pin]) begin
      changed_before_ns[pin] = changed_ns[pin];
      changed_ns[pin] = $realtime;
    end
  endfunction

  always @(A_MEN) note_change(0);
  always @(A_WEN) note_change(1);
  always @(A_REN) note_change(2);
  always @(A_ADDR) note_change(3);
  always @(A_DIN) note_change(4);
  always @(A_BM) note_change(5);

  always @(posedge A_CLK) begin
    string late_pins;
    real   late_ns;
    late_pins = "";
    late_ns = -1.0e9;
    if (first_edge_seen && !A_BIST_EN) begin
      foreach (changed_ns[pin]) begin
        real last_ns;
        last_ns = changed_ns[pin] < $realtime ? changed_ns[pin] : changed_before_ns[pin];
        if ($realtime - last_ns < period_ns - 0.01) begin
          late_pins = {late_pins, " ", pin_names[pin]};
          if (last_ns > late_ns)
            late_ns = last_ns;
        end
      end
      if (late_pins != "") begin
        pin_errors++;
        $error("%m:%s changed at %0.3f ns, inside a cycle and less than one core period of %0.3f ns before the clock edge at %0.3f ns",
               late_pins, late_ns, period_ns, $realtime);
      end
    end
  end

  // Give the inverted word until 1.5 periods after each read edge
  // The macro's data is not out until after the next core edge, so a register that takes it one cycle after the
  // edge would take an unsettled word. The inverted word makes such a register fail the run, while a register
  // that takes it two cycles after the edge, as the multicycle path in the constraints allows, gets the word.
  initial dout_settled = 1'b1;

  always @(posedge A_CLK) begin
    if (!A_BIST_EN && A_MEN && A_REN) begin
      dout_settled <= 1'b0;
      fork
        begin
          #(1.5 * period_ns);
          dout_settled = 1'b1;
        end
      join_none
    end
  end

  assign A_DOUT = dout_settled ? core_dout : ~core_dout;

endmodule
