// Corner buffer macro with enable and pin timing checks
`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // Memory behaviour of the PDK's own model
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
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

  // Leave the first edge unchecked. The enable registers in front of the macro have no reset, so that edge sees
  // their power-up state.
  bit first_edge_seen = 1'b0;

  // Read the core period
  // The clock pin is gated, so the pin timing is measured in time against the period of the testbench's clock.
  // Without it the check cannot run, and the run fails. The run goes on, so that the store model beside this one
  // also reports its own missing period.
  real period_ns;

  initial begin
    period_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $error("%m: no +period_ns given, so the pin timing cannot be checked");
  end

  // Check the enables at every later edge of the functional clock
  always @(posedge A_CLK) begin
    if (!first_edge_seen) begin
      first_edge_seen = 1'b1;
    end else if (!A_BIST_EN) begin
      if (A_WEN && A_REN)
        $error("A_WEN and A_REN high together at %0.3f ns", $realtime);
      if (A_MEN && !A_WEN && !A_REN)
        $error("A_MEN high with neither A_WEN nor A_REN at %0.3f ns", $realtime);
      if (!A_MEN && (A_WEN || A_REN))
        $error("A_WEN or A_REN high with A_MEN low at %0.3f ns", $realtime);
    end
  end

  // Check that every input changes only at a clock edge
  // An input that changes inside a cycle lies in the setup window of the next clock edge, so an input must be at
  // least one core period old at each edge. A change in the edge's own time step was launched by that edge and is
  // left alone, whichever of the two the simulator runs first. The bound leaves 10 ps for the rounding of the
  // testbench clock.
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

  // Judge every edge after the first
  bit pins_edge_seen = 1'b0;

  always @(posedge A_CLK) begin
    string late_pins;
    real   late_ns;
    late_pins = "";
    late_ns = -1.0e9;
    if (pins_edge_seen && !A_BIST_EN) begin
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
    pins_edge_seen = 1'b1;
  end

endmodule
