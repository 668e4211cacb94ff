// Event input with the top's block input

module ev_in_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [63:0] ev_data,
  input  logic        memory_busy,
  input  logic        cfg_ready,
  input  logic        route_hold,
  input  logic        advance,
  output logic        out_valid,
  output logic [31:0] out_time,
  output logic [10:0] out_x,
  output logic [9:0]  out_y,
  input  logic        count_clear,
  output logic [31:0] errors
);

  logic block;

  // Block the input as the top does
  assign block = memory_busy | !cfg_ready | route_hold;

  ofp_ev_in u_ev_in (
    .clk, .rst_n, .ev_valid, .ev_ready, .ev_data, .block, .advance, .out_valid, .out_time, .out_x, .out_y,
    .count_clear, .errors
  );

endmodule
