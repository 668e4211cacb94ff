// Flow partition with its configuration load held low in reset

module flow_reset_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [32:0] out_data,
  input  logic        cfg_load,
  input  logic        cfg_data,
  output logic        st_idle,
  output logic        st_clear_done,
  output logic        st_bist_done,
  output logic        st_bist_fail,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Hold the load low while the reset is asserted, as the input hold does in the top
  ofp_flow u_flow (
    .clk, .rst_n, .in_valid, .in_ready, .in_data, .out_valid, .out_ready, .out_data,
    .cfg_load (cfg_load & rst_n),
    .cfg_data, .st_idle, .st_clear_done, .st_bist_done, .st_bist_fail, .scan_en, .scan_mode, .scan_in, .scan_out
  );

endmodule
