// Invariants of the power sequencer's hold and clamp, asserted on the original side
//
// A frame is sent either from the wake, with the clamp still on, or from the quiet time of a load or a
// test, with routing held. These rule out the unreached states in which the frame could start with
// the clamp off and routing free, where the edited run flag would be read. Each is proved with the
// comparison, as an assertion of the proof.

module pwrseq_run_env (
  input logic       clk_rst_n,
  input logic [3:0] gold_state_seen,
  input logic       gold_route_hold,
  input logic       gold_part_clamp
);

  localparam logic [3:0] WAKE_CONFIG = 4'd4;
  localparam logic [3:0] SEND        = 4'd5;
  localparam logic [3:0] QUIET       = 4'd8;

  always_comb begin
    if (clk_rst_n) begin
      quiet_held: assert ((gold_state_seen != QUIET) || (gold_route_hold && !gold_part_clamp));
      frame_held: assert ((gold_state_seen != SEND) || gold_part_clamp || gold_route_hold);
      wake_clamped: assert ((gold_state_seen != WAKE_CONFIG) || gold_part_clamp);
    end
  end

endmodule
