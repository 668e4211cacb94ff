// Drive of the power sequencer to a load with the router still busy
//
// The supply acknowledge follows the request, the configuration is ready
// without a park, every partition reports its clear and test done, and a
// load is requested from the first cycle of RUN on. The partitions stay
// empty while the router reports words in its buffers, so the quiet time
// runs out with the router busy. These inputs only narrow the search for a
// difference: a trace found under them is a trace of the unit.

module pwrseq_quiet_env (
  input logic       scan_mode,
  input logic       pw_ack,
  input logic       gold_pw_req,
  input logic       cfg_ready,
  input logic       cfg_park,
  input logic       cmd_part_load,
  input logic       cmd_part_bist,
  input logic [3:0] part_clear_done,
  input logic [3:0] part_bist_done,
  input logic       partitions_empty,
  input logic       router_idle
);

  always_comb begin
    assume (!scan_mode);
    assume (pw_ack == gold_pw_req);
    assume (cfg_ready && !cfg_park);
    assume (cmd_part_load && !cmd_part_bist);
    assume (&part_clear_done && &part_bist_done);
    assume (partitions_empty && !router_idle);
  end

endmodule
