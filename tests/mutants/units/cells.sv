// Cell models for the proofs

module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);
  assign X = A & B;
endmodule

// Clock gate: the enable passes while CLK is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
