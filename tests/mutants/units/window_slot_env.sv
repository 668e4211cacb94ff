// Window load and word parity as the time-stamp memory drives them

module window_slot_env (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] step,
  input logic       load,
  input logic       word_parity
);

  logic load_before;
  logic word_parity_before;

  always_ff @(posedge clk) begin
    load_before        <= load;
    word_parity_before <= word_parity;
  end

  // Load in the write cycle of a three-cycle slot only, with the slot's word parity loaded before it
  always_comb begin
    if (!rst_n || step == 8'd0) begin
      assume (!load);
    end else if (load) begin
      assume (!load_before);
      assume (word_parity == word_parity_before);
    end
  end

endmodule
