// Reset control
//
// Each reset pin passes a two-flop synchronizer. The core reset takes one more
// stage to the slice pins, and the top's own core reset is registered from it
// in step with the slices' reset register, so both levels leave reset in the
// same cycle. The raw core reset pin clears the stream ready registers at the
// west end, and a registered copy clears the links at the east end. The ring
// reset reaches the slice pins straight from its synchronizer, so the
// controller and the slices' ring nodes take their first message in the
// fourth ring_clk cycle after ring_rst_n is sampled high.
module sgu_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  output logic port_rst,
  output logic link_port_rst,
  output logic slice_rst_n,
  output logic core_rst,

  output logic ring_port_rst,
  output logic slice_ring_rst_n,
  output logic ring_rst
);

  // Core reset
  logic core_synced;

  // The raw pin also goes out, so that the ready and valid registers drop in
  // the cycle after rst_n falls rather than after the synchronizer.
  assign port_rst = ~rst_n;

  // The links sit some 500 um from the pin, too far for the rest of an
  // input's cycle (runs/top-route-5), so act_valid falls one cycle later.
  always_ff @(posedge clk) begin
    link_port_rst <= ~rst_n;
  end

  sgu_synchronizer #(.RESET_VALUE(1'b0)) u_core_sync (
    .clk (clk),
    .rst (port_rst),
    .d   (1'b1),
    .q   (core_synced)
  );

  always_ff @(posedge clk) begin
    slice_rst_n <= core_synced;
    core_rst <= ~slice_rst_n;
  end

  // Ring reset
  assign ring_port_rst = ~ring_rst_n;

  sgu_synchronizer #(.RESET_VALUE(1'b0)) u_ring_sync (
    .clk (ring_clk),
    .rst (ring_port_rst),
    .d   (1'b1),
    .q   (slice_ring_rst_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~slice_ring_rst_n;
  end

endmodule
