// Partition configuration with its frame in view. The frame register is compared where it must agree:
// in every bit but the one that the job's edit may have changed and carried down since. shifts counts
// the loading edges of the current load (0 while idle), and the masked bit is 74 while idle and
// 74 - shifts while loading; from 75 shifts on every bit is compared. This is the inductive invariant
// that the proof needs, stated as an output of both sides.

module cfg_shadow_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        data,
  output logic [2:0]  stamp_shift,
  output logic [7:0]  unit_cycles,
  output logic [15:0] window,
  output logic [15:0] refractory,
  output logic [3:0]  min_neighbours,
  output logic [31:0] flow_floor,
  output logic        test_start,
  output logic [6:0]  shifts,
  output logic [79:0] frame_seen
);

  logic [79:0] mask;

  ofp_cfg_shadow u_cfg (
    .clk, .rst_n, .load, .data, .stamp_shift, .unit_cycles, .window, .refractory, .min_neighbours,
    .flow_floor, .test_start
  );

  always_ff @(posedge clk) begin
    if (!load) begin
      shifts <= 7'd0;
    end else if (shifts != 7'd127) begin
      shifts <= shifts + 7'd1;
    end
  end

  always_comb begin
    mask = '0;
    if (shifts == 7'd0) begin
      mask[74] = 1'b1;
    end else if (shifts <= 7'd74) begin
      mask[7'd74 - shifts] = 1'b1;
    end
  end

  assign frame_seen = u_cfg.frame & ~mask;

endmodule
