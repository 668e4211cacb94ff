// Partition clock gate bench
`timescale 1ns/1ps

module ofp_flow_gates_tb;

  import gate_hold_pkg::*;

  `include "chains.svh"
  `include "gates.svh"

  localparam time HALF_PERIOD = 20ns;

  logic              clk = 1'b0;
  phase_t            phase;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  // Hold reset through the hold, so that no push or read can open a gate
  ofp_flow dut (
    .clk           (clk),
    .rst_n         (phase != PHASE_HOLD),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       (32'd0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_data      (),
    .cfg_load      (1'b0),
    .cfg_data      (1'b0),
    .st_idle       (),
    .st_clear_done (),
    .st_bist_done  (),
    .st_bist_fail  (),
    .scan_en       (scan_en),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
