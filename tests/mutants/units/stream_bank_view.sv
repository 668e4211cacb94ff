// Tensor stream with its bank as the top reads it, and its state where both sides must agree
//
// The accumulator takes stream_bank only in the terms stream_active & (stream_bank == b), one for each
// bank (rtl/ofp_accum.sv, g_bank.streaming), and nothing else in the design reads it. The stream's other
// registers are shown as outputs, so that the proof compares them too: the control state in full, the
// bank while the stream is active or a read is on its way, the beat buffer's entries while they hold a
// beat, and the low word that a beat is built from. With tn_tdata while tn_tvalid is high, and the
// invariants of the stream's own control that the environment asserts, this is the inductive
// invariant of the proof.

module stream_bank_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_ready,
  input  logic        slice_bank,
  input  logic [23:0] slice_index,
  input  logic [31:0] slice_start,
  input  logic        slice_count,
  input  logic        hold,
  output logic        done,
  output logic        active,
  output logic [1:0]  streaming,
  output logic        read,
  output logic [9:0]  read_address,
  output logic        zero,
  output logic [9:0]  zero_address,
  input  logic [31:0] read_data [2],
  output logic        tn_tvalid,
  input  logic        tn_tready,
  output logic [63:0] tn_tdata,
  output logic        tn_tlast,
  output logic        tn_tuser,
  output logic        bank_seen,
  output logic [1:0]  state_seen,
  output logic [9:0]  tile_seen,
  output logic        odd_seen,
  output logic        reads_done_seen,
  output logic [1:0]  outstanding_seen,
  output logic        first_read_seen,
  output logic        second_read_seen,
  output logic        first_odd_seen,
  output logic        first_last_seen,
  output logic        second_odd_seen,
  output logic        second_last_seen,
  output logic        queue_write_seen,
  output logic        queue_read_seen,
  output logic [1:0]  queue_count_seen,
  output logic [31:0] low_word_seen,
  output logic [65:0] head_seen,
  output logic [65:0] tail_seen
);

  logic bank;

  ofp_stream u_stream (
    .clk, .rst_n, .slice_ready, .slice_bank, .slice_index, .slice_start, .slice_count, .hold, .done,
    .active, .bank, .read, .read_address, .zero, .zero_address, .read_data, .tn_tvalid, .tn_tready,
    .tn_tdata, .tn_tlast, .tn_tuser
  );

  for (genvar b = 0; b < 2; b++) begin : g_use
    assign streaming[b] = active & (bank == 1'(b));
  end

  assign bank_seen        = (active | u_stream.first_read | u_stream.second_read) & bank;
  assign state_seen       = u_stream.state;
  assign tile_seen        = u_stream.tile;
  assign odd_seen         = u_stream.odd;
  assign reads_done_seen  = u_stream.reads_done;
  assign outstanding_seen = u_stream.outstanding;
  assign first_read_seen  = u_stream.first_read;
  assign second_read_seen = u_stream.second_read;
  assign first_odd_seen   = u_stream.first_odd;
  assign first_last_seen  = u_stream.first_last;
  assign second_odd_seen  = u_stream.second_odd;
  assign second_last_seen = u_stream.second_last;
  assign queue_write_seen = u_stream.queue_write;
  assign queue_read_seen  = u_stream.queue_read;
  assign queue_count_seen = u_stream.queue_count;
  assign low_word_seen    = u_stream.low_word;
  assign head_seen        = (u_stream.queue_count != 2'd0) ? u_stream.queue[u_stream.queue_read] : '0;
  assign tail_seen        = (u_stream.queue_count == 2'd2) ? u_stream.queue[!u_stream.queue_read] : '0;

endmodule
