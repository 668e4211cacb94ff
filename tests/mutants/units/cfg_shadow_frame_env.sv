// Configuration frames of at least 75 bits, counted by the unit's own shifts

module cfg_shadow_frame_env (
  input logic [7:0] step,
  input logic       load,
  input logic [6:0] gold_shifts
);

  always_comb begin
    if (step != 8'd0 && !load && gold_shifts != 7'd0) begin
      assume (gold_shifts >= 7'd75);
    end
  end

endmodule
