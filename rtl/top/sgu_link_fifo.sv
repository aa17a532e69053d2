// Link FIFO
//
// Eight words per link: the head register drives the pins and seven spare
// entries form a circular queue behind it. A word from the slice goes straight
// into the head when the head is free and no spare is held, so it leaves on the
// pins in the next cycle. act_ready pops the head in its own cycle, and each
// pop returns one credit to the slice a cycle later.
module sgu_link_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [72:0] in_word,
  output logic        credit,

  output logic        out_valid,
  output logic [72:0] out_word,
  input  logic        out_ready
);

  localparam int SPARES = 7;

  logic [SPARES-1:0][72:0] spare_word;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  spare_count;
  logic        spare_held;
  logic        pop;
  logic        head_free;
  logic        head_from_spare;
  logic        head_from_input;
  logic        spare_write;
  logic        head_clk;

  assign spare_held = spare_count != 3'd0;
  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;
  assign head_from_spare = head_free & spare_held;
  assign head_from_input = head_free & ~spare_held & in_valid;
  assign spare_write = in_valid & ~head_from_input;

  // Head register
  // The gate opens whenever a word could move in, and act_ready only selects between the new word and
  // the held one. Through the gate enable it had to settle by the gate's early clock (runs/top-route-6).
  sgu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (spare_held | in_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  // The lane valids and last are cleared by reset, so no control field of the link is unknown after it.
  always_ff @(posedge head_clk) begin
    if (rst) begin
      out_word[72:64] <= '0;
    end else if (head_free) begin
      out_word <= spare_held ? spare_word[read_index] : in_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= spare_held | in_valid;
    end
  end

  // Spare entries
  // The entry at write_index takes every incoming word, also one that goes straight to the head, because
  // that entry is free and write_index moves only on spare_write. act_ready then reaches no gate enable,
  // whose setup falls at the gate's early clock. With eight words held the slice has no credit, so no
  // word arrives while that entry is in use.
  for (genvar i = 0; i < SPARES; i++) begin : g_spare
    logic        spare_clk;
    logic [72:0] word;

    sgu_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (in_valid & (write_index == 3'(i))),
      .test_enable (test_mode),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      word <= in_word;
    end

    assign spare_word[i] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      spare_count <= '0;
    end else begin
      if (spare_write) begin
        write_index <= (write_index == 3'(SPARES - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (head_from_spare) begin
        read_index <= (read_index == 3'(SPARES - 1)) ? 3'd0 : read_index + 3'd1;
      end
      spare_count <= spare_count + 3'(spare_write) - 3'(head_from_spare);
    end
  end

  // Credit back to the slice
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
