// Reset synchronizer input as the top ties it

module sync_env (
  input logic d
);

  always_comb begin
    assume (d);
  end

endmodule
