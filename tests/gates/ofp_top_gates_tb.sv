// Top clock gate bench
`timescale 1ns/1ps

module ofp_top_gates_tb;

  import gate_hold_pkg::*;

  `include "chains.svh"
  `include "gates.svh"

  localparam time HALF_PERIOD = 20ns;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  phase_t            phase;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Run both clocks in phase, and stop ring_clk low through the hold so that the ring side sends no
  // configuration word; the loaded pattern leaves the crossing idle
  always #(HALF_PERIOD) begin
    clk = ~clk;
    if (phase != PHASE_HOLD || ring_clk) begin
      ring_clk = ~ring_clk;
    end
  end

  // Keep test mode and both resets released
  ofp_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ev_valid       (1'b0),
    .ev_ready       (),
    .ev_data        (64'd0),
    .tn_tvalid      (),
    .tn_tready      (1'b0),
    .tn_tdata       (),
    .tn_tlast       (),
    .tn_tuser       (),
    .pw_req         (),
    .pw_ack         (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  gate_hold #(
    .CHAINS        (CHAINS),
    .FLOPS         (FLOPS),
    .LENGTHS       (LENGTHS),
    .OFFSETS       (OFFSETS),
    .INVERTED      (INVERTED),
    .FLOP_INVERTED (FLOP_INVERTED),
    .FLOP_NAMES    (FLOP_NAMES),
    .GROUPS        (GROUPS),
    .GROUP_NAMES   (GROUP_NAMES),
    .GATES         (GATES),
    .GATE_NAMES    (GATE_NAMES),
    .GATE_GROUP    (GATE_GROUP),
    .FLOP_GATE     (FLOP_GATE),
    .PRESET_FLOPS  (PRESET_FLOPS),
    .PRESET_VALUES (PRESET_VALUES)
  ) u_hold (
    .clk      (clk),
    .phase    (phase),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .flop_q   (flop_q)
  );

  `include "gate_faults.svh"

endmodule
