// Window inputs as the time-stamp memory drives them

module window_env (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] step,
  input logic       load,
  input logic [1:0] lane,
  input logic       left_edge
);

  logic       load_before;
  logic [1:0] lane_before;
  logic       left_edge_before;

  always_ff @(posedge clk) begin
    load_before      <= load;
    lane_before      <= lane;
    left_edge_before <= left_edge;
  end

  // Load in the write cycle of a three-cycle slot only, with the slot's lane and edge loaded before it
  always_comb begin
    if (!rst_n || step == 8'd0) begin
      assume (!load);
    end else if (load) begin
      assume (!load_before);
      assume (lane == lane_before);
      assume (left_edge == left_edge_before);
    end
  end

endmodule
