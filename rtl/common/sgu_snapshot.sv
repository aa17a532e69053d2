// Copies a clk-domain value to the ring_clk domain.
//
// The ring side toggles a request, the core side captures the value into a
// holding register and echoes the toggle as its acknowledge, and the ring side
// copies the holding register once the echo has come back, then toggles again.
// The holding register only changes on the edge at which the acknowledge
// changes, so the ring side never copies it while it moves. A round trip takes
// about three ring_clk cycles, so the ring side value is never more than about
// six ring_clk cycles old. The core side has no reset, so that a core reset alone
// cannot make the acknowledge change twice for one request.
module sgu_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  input  logic             ring_clk,
  input  logic             ring_rst,
  output logic [WIDTH-1:0] ring_value
);

  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ring;
  logic request_answered;
  logic [WIDTH-1:0] held;

  // Core side
  sgu_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_core)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_core;
  end

  // The holding register has no reset on purpose. Clearing it without a
  // change of the acknowledge would let the ring side copy it mid-change.
  always_ff @(posedge clk) begin
    if (request_core != acknowledge) begin
      held <= value;
    end
  end

  // Ring side
  sgu_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // The core side keeps its acknowledge across a ring reset, so the first
  // match after the release can answer a request from before it, or come from
  // power-up state. That match only toggles the request, and the first copy is
  // one that the core side captured after the release.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b1;
      request_answered <= 1'b0;
      ring_value <= '0;
    end else if (acknowledge_ring == request) begin
      request <= ~request;
      request_answered <= 1'b1;
      if (request_answered) begin
        ring_value <= held;
      end
    end
  end

endmodule
