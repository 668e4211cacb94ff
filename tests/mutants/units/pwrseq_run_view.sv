// Power sequencer with its state shown

module pwrseq_run_view (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_mode,
  input  logic        pw_ack,
  output logic        pw_req,
  input  logic        cfg_ready,
  input  logic        cfg_park,
  input  logic [31:0] cfg_park_timeout,
  input  logic [7:0]  cfg_unit_cycles,
  input  logic [2:0]  cfg_stamp_shift,
  input  logic [15:0] cfg_window,
  input  logic [15:0] cfg_refractory,
  input  logic [3:0]  cfg_min_neighbours,
  input  logic [31:0] cfg_flow_floor,
  input  logic        cmd_part_load,
  input  logic        cmd_part_bist,
  input  logic [3:0]  part_clear_done,
  input  logic [3:0]  part_bist_done,
  input  logic        flow_drained,
  input  logic        partitions_empty,
  output logic        flow_ok,
  output logic        close_request,
  output logic        route_hold,
  output logic        part_clamp,
  output logic        part_hold,
  output logic        part_rst_n,
  output logic        part_clk_enable,
  output logic        cfg_load,
  output logic        cfg_data,
  output logic        status_run,
  output logic        status_parked,
  output logic [3:0]  state_seen
);

  ofp_pwrseq u_pwrseq (
    .clk, .clk_rst_n, .scan_mode, .pw_ack, .pw_req, .cfg_ready, .cfg_park, .cfg_park_timeout,
    .cfg_unit_cycles, .cfg_stamp_shift, .cfg_window, .cfg_refractory, .cfg_min_neighbours,
    .cfg_flow_floor, .cmd_part_load, .cmd_part_bist, .part_clear_done, .part_bist_done,
    .flow_drained, .partitions_empty, .flow_ok, .close_request, .route_hold, .part_clamp, .part_hold,
    .part_rst_n, .part_clk_enable, .cfg_load, .cfg_data, .status_run, .status_parked
  );

  assign state_seen = u_pwrseq.state;

endmodule
