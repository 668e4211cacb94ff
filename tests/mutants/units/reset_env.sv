// Resets held for at least 8 cycles each

module reset_env (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] step
);

  logic [3:0] held;

  // Count the cycles of the reset so far
  always_ff @(posedge clk) begin
    if (rst_n) begin
      held <= 4'd0;
    end else if (step == 8'd0) begin
      held <= 4'd1;
    end else if (held != 4'd15) begin
      held <= held + 4'd1;
    end
  end

  always_comb begin
    if (step != 8'd0 && rst_n && held != 4'd0) begin
      assume (held >= 4'd8);
    end
  end

endmodule
