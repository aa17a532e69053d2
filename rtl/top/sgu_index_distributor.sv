// Index distributor
//
// Each slice has a 256-bit beat register that is loaded straight from the
// index pins when idx_tdest names it, and then shifts one 64-bit word a cycle
// into the slice, so word 0 leaves in the cycle after the beat is taken and
// word 3 three cycles later. A free-word counter per slice (kept in beats of
// four words) follows the index buffer, and idx_tready is registered from the
// next state of those counters, the stream enable and the fence. A waiting
// first fill beat drops idx_tready, so that the fence sees every list taken.
module sgu_index_distributor (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_mode,
  input  logic         stream_enable,
  input  logic         index_hold,
  input  logic         first_waiting,

  input  logic         idx_tvalid,
  output logic         idx_tready,
  input  logic [255:0] idx_tdata,
  input  logic [2:0]   idx_tdest,
  input  logic         idx_tlast,
  input  logic         idx_tuser,

  output logic [7:0]   list_start,

  output logic [7:0]   slice_idx_valid,
  output logic [511:0] slice_idx_data,
  output logic [7:0]   slice_idx_format,
  output logic [7:0]   slice_idx_last,
  input  logic [7:0]   slice_idx_credit
);

  logic       accept;
  logic [7:0] room;

  assign accept = idx_tvalid & idx_tready;

  for (genvar k = 0; k < 8; k++) begin : g_slice
    logic         load;
    logic         beat_clk;
    logic [255:0] beat_data;
    logic [3:0]   beat_last;
    logic         beat_format;
    logic [3:0]   word_valid;
    logic [5:0]   free_beats;
    logic [5:0]   free_beats_next;
    logic         list_open;

    assign load = accept & (idx_tdest == 3'(k));

    // Beat register
    // Every beat register's gate opens on any accepted beat, and idx_tdest only selects the load. The gate
    // enable then sees idx_tvalid through two gates, where the decoded destination missed its setup at
    // the gate's early clock (runs/top-route-5).
    sgu_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (accept | word_valid[1]),
      .test_enable (test_mode),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (load) begin
        beat_data <= idx_tdata;
        beat_last <= {idx_tlast, 3'b000};
        beat_format <= idx_tuser;
      end else if (word_valid[1]) begin
        beat_data <= {64'd0, beat_data[255:64]};
        beat_last <= {1'b0, beat_last[3:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        word_valid <= '0;
      end else if (load) begin
        word_valid <= 4'b1111;
      end else begin
        word_valid <= {1'b0, word_valid[3:1]};
      end
    end

    assign slice_idx_valid[k] = word_valid[0];
    assign slice_idx_data[64*k +: 64] = beat_data[63:0];
    assign slice_idx_format[k] = beat_format;
    assign slice_idx_last[k] = beat_last[0];

    // Index buffer space
    // Room is judged as if this cycle's beat went to every slice, so that idx_tready waits on
    // registers only. A slice that takes no beat is held to two free beats rather than one.
    logic [5:0] free_if_load;
    logic [5:0] free_if_idle;

    assign free_if_idle = free_beats + (slice_idx_credit[k] ? 6'd16 : 6'd0);
    assign free_if_load = free_if_idle - 6'd1;
    assign free_beats_next = load ? free_if_load : free_if_idle;
    assign room[k] = free_if_load != 6'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        free_beats <= 6'd32;
      end else begin
        free_beats <= free_beats_next;
      end
    end

    // List boundaries for the fence
    // A list counts from its first beat, so a new tile also waits for a list
    // whose later beats have not been offered yet.
    always_ff @(posedge clk) begin
      if (rst) begin
        list_open <= 1'b0;
      end else if (load) begin
        list_open <= ~idx_tlast;
      end
    end

    assign list_start[k] = load & ~list_open;
  end

  // Stream ready
  always_ff @(posedge clk) begin
    if (rst) begin
      idx_tready <= 1'b0;
    end else begin
      idx_tready <= ~port_rst & stream_enable & ~index_hold & ~first_waiting & (&room);
    end
  end

endmodule
