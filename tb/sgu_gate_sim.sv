`timescale 1ns/1ps
// Root clock gates on an idle unit, probed under the sign-off benches' idle run

// The kit's ICG model is built from primitives that Verilator does not take, so we model the cell's
// function with a latch that is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_latch;

  always_latch begin
    if (!CLK)
      open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule

module sgu_gate_slice_sim;

  sgu_slice_tb bench ();

  int idle_cycles = 0;
  int gated_edges = 0;

  always @(posedge bench.clk)
    if (bench.idle_checking)
      idle_cycles++;

  always @(posedge bench.dut.core_clk)
    if (bench.idle_checking)
      gated_edges++;

  final
    $display("gate_sim sgu_slice: %0d idle cycles, %0d gated clock edges", idle_cycles, gated_edges);

endmodule

module sgu_gate_top_sim;

  sgu_top_tb bench ();

  int idle_cycles = 0;
  int gated_edges [8] = '{default: 0};

  always @(posedge bench.clk)
    if (bench.idle_checking)
      idle_cycles++;

  // Slices in link order
  always @(posedge bench.dut.u_slice_s0.core_clk) if (bench.idle_checking) gated_edges[0]++;
  always @(posedge bench.dut.u_slice_s1.core_clk) if (bench.idle_checking) gated_edges[1]++;
  always @(posedge bench.dut.u_slice_s2.core_clk) if (bench.idle_checking) gated_edges[2]++;
  always @(posedge bench.dut.u_slice_s3.core_clk) if (bench.idle_checking) gated_edges[3]++;
  always @(posedge bench.dut.u_slice_n0.core_clk) if (bench.idle_checking) gated_edges[4]++;
  always @(posedge bench.dut.u_slice_n1.core_clk) if (bench.idle_checking) gated_edges[5]++;
  always @(posedge bench.dut.u_slice_n2.core_clk) if (bench.idle_checking) gated_edges[6]++;
  always @(posedge bench.dut.u_slice_n3.core_clk) if (bench.idle_checking) gated_edges[7]++;

  final begin
    $display("gate_sim sgu_top: %0d idle cycles, %0d gated clock edges", idle_cycles,
             gated_edges[0] + gated_edges[1] + gated_edges[2] + gated_edges[3] +
             gated_edges[4] + gated_edges[5] + gated_edges[6] + gated_edges[7]);
    for (int k = 0; k < 8; k++)
      $display("gate_sim sgu_top: link %0d, %0d gated clock edges", k, gated_edges[k]);
  end

endmodule
