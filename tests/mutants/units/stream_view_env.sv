// Invariants of the tensor stream's control, asserted on the original side
//
// Both sides' control registers are compared, so these hold on both. They rule out states that the
// stream never reaches and from which the edited bank could reach a beat or the two sides could part:
// a read on its way while the stream is idle or starting, a beat left in the buffer while idle, a tile
// count out of step with its odd flag and its end, a last read not followed by the end of reading, beats
// counted other than where they are, a beat buffer whose write place is not the one after its beats,
// and a last beat waiting while reads are still to come or with beats behind it. Each is proved with
// the comparison, as an assertion of the proof.

module stream_view_env (
  input logic       rst_n,
  input logic [1:0] gold_state_seen,
  input logic       gold_first_read_seen,
  input logic       gold_second_read_seen,
  input logic       gold_reads_done_seen,
  input logic       gold_odd_seen,
  input logic [9:0] gold_tile_seen,
  input logic       gold_first_last_seen,
  input logic       gold_second_last_seen,
  input logic [1:0] gold_outstanding_seen,
  input logic       gold_first_odd_seen,
  input logic       gold_second_odd_seen,
  input logic       gold_tn_tvalid,
  input logic       gold_tn_tlast,
  input logic       gold_queue_write_seen,
  input logic       gold_queue_read_seen,
  input logic [1:0] gold_queue_count_seen,
  input logic [65:0] gold_head_seen,
  input logic [65:0] gold_tail_seen
);

  localparam logic [1:0] DATA = 2'd2;

  logic last_waiting;

  assign last_waiting = (gold_tn_tvalid & gold_tn_tlast) | ((gold_queue_count_seen != 2'd0) & gold_head_seen[64])
                      | ((gold_queue_count_seen == 2'd2) & gold_tail_seen[64]);

  always_comb begin
    if (rst_n) begin
      idle_no_reads: assert ((gold_state_seen == DATA) || (!gold_first_read_seen && !gold_second_read_seen));
      idle_empty: assert ((gold_state_seen == DATA)
                          || (!gold_tn_tvalid && (gold_queue_count_seen == 2'd0) && (gold_outstanding_seen == 2'd0)));
      tiles_counted: assert ((gold_state_seen != DATA)
                             || ((gold_tile_seen <= 10'd920) && (gold_odd_seen == gold_tile_seen[0])
                                 && (gold_reads_done_seen == (gold_tile_seen == 10'd920))));
      first_last_done: assert (!(gold_first_read_seen & gold_first_last_seen) || gold_reads_done_seen);
      second_last_done: assert (!(gold_second_read_seen & gold_second_last_seen)
                                || (gold_reads_done_seen && !gold_first_read_seen));
      beats_counted: assert ({1'b0, gold_outstanding_seen}
                             == 3'(gold_tn_tvalid) + 3'(gold_queue_count_seen) + 3'(gold_odd_seen)
                              + 3'(gold_first_read_seen & gold_first_odd_seen)
                              + 3'(gold_second_read_seen & gold_second_odd_seen));
      queue_places: assert ((gold_queue_count_seen != 2'd3)
                            && (gold_queue_write_seen == (gold_queue_read_seen ^ (gold_queue_count_seen == 2'd1))));
      last_is_last: assert (!(gold_tn_tvalid & gold_tn_tlast) || (gold_queue_count_seen == 2'd0));
      last_in_queue: assert (!((gold_queue_count_seen != 2'd0) & gold_head_seen[64]) || (gold_queue_count_seen == 2'd1));
      last_after_reads: assert (!last_waiting
                                || ((gold_state_seen == DATA) && gold_reads_done_seen
                                    && !gold_first_read_seen && !gold_second_read_seen));
    end
  end

endmodule
