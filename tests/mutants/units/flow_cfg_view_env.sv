// Configuration frames of at least 80 bits, counted by the unit's own shifts

module flow_cfg_view_env (
  input logic [7:0] step,
  input logic       gold_shadow_load,
  input logic [6:0] gold_shifts
);

  // A load that the shadow saw ends with its shifts counted: it shifted the whole frame
  always_comb begin
    if (step != 8'd0 && !gold_shadow_load && gold_shifts != 7'd0) begin
      assume (gold_shifts >= 7'd80);
    end
  end

endmodule
