// Configuration frames of at least 75 bits

module cfg_shadow_env (
  input logic       clk,
  input logic [7:0] step,
  input logic       load
);

  logic [6:0] burst;

  // Count the cycles of the load so far
  always_ff @(posedge clk) begin
    if (!load) begin
      burst <= 7'd0;
    end else if (step == 8'd0) begin
      burst <= 7'd1;
    end else if (burst != 7'd127) begin
      burst <= burst + 7'd1;
    end
  end

  always_comb begin
    if (step != 8'd0 && !load && burst != 7'd0) begin
      assume (burst >= 7'd75);
    end
  end

endmodule
