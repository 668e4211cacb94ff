// Gated register hold checker
`timescale 1ns/1ps

package gate_hold_pkg;
  typedef enum logic [1:0] {PHASE_LOAD, PHASE_HOLD, PHASE_UNLOAD, PHASE_DONE} phase_t;
endpackage

// Load a random pattern through the chains with scan_en high, hold with scan_en low, then shift it out.
// Every register behind a gate of a checked group must keep its loaded bit through the hold.
module gate_hold
  import gate_hold_pkg::*;
#(
  parameter int             CHAINS              = 1,
  parameter int             FLOPS               = 1,
  parameter int             LENGTHS [CHAINS]    = '{default: 1},
  parameter int             OFFSETS [CHAINS]    = '{default: 0},
  parameter bit             INVERTED [CHAINS]   = '{default: 0},
  parameter bit [FLOPS-1:0] FLOP_INVERTED       = '0,
  parameter string          FLOP_NAMES [FLOPS]  = '{default: ""},
  parameter int             GROUPS              = 1,
  parameter string          GROUP_NAMES [GROUPS] = '{default: ""},
  parameter int             GATES               = 1,
  parameter string          GATE_NAMES [GATES]  = '{default: ""},
  parameter int             GATE_GROUP [GATES]  = '{default: -1},
  parameter int             FLOP_GATE [FLOPS]   = '{default: -1},
  parameter bit [FLOPS-1:0] PRESET_FLOPS        = '0,
  parameter bit [FLOPS-1:0] PRESET_VALUES       = '0
) (
  input  logic              clk,
  output phase_t            phase,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  logic [FLOPS-1:0]  flop_q
);

  localparam int REPORT_MAX = 5;

  typedef enum int {CHECK_SHIFT_IN, CHECK_HOLD, CHECK_SHIFT_OUT} check_t;
  localparam int CHECKS = 3;
  localparam string CHECK_NAMES [CHECKS] = '{"shift in", "hold at the flops", "shift out"};

  int   longest;
  int   hold_cycles;
  int   seed;
  logic loaded [FLOPS];
  logic entered [CHAINS][];
  bit   broken [CHAINS];
  int   gate_checked [CHECKS][GATES];
  int   gate_wrong [CHECKS][GATES];
  int   reported [CHECKS];
  int   ungated;
  int   ungated_wrong;
  int   ungated_changed;
  int   other_gated;
  int   other_gated_wrong;
  int   faults;

  function automatic bit held(int index);
    return FLOP_GATE[index] >= 0 && GATE_GROUP[FLOP_GATE[index]] >= 0;
  endfunction

  // Compare one register
  function automatic void compare(check_t check, int index, logic value, string where);
    int gate;
    gate = FLOP_GATE[index];
    gate_checked[check][gate]++;
    if (value !== loaded[index]) begin
      gate_wrong[check][gate]++;
      reported[check]++;
      if (reported[check] <= REPORT_MAX) begin
        $display("gates: %s, %s (gate %s) gives %b, loaded %b%s", CHECK_NAMES[check], FLOP_NAMES[index],
                 GATE_NAMES[gate], value, loaded[index], where);
      end
    end
  endfunction

  // Report gates and groups
  function automatic int report(check_t check);
    int checked [GROUPS];
    int wrong [GROUPS];
    int found;
    found = 0;
    for (int group = 0; group < GROUPS; group++) begin
      checked[group] = 0;
      wrong[group] = 0;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (GATE_GROUP[gate] < 0) begin
        continue;
      end
      checked[GATE_GROUP[gate]] += gate_checked[check][gate];
      wrong[GATE_GROUP[gate]] += gate_wrong[check][gate];
      if (gate_wrong[check][gate] != 0) begin
        $display("gates: %s FAIL, gate %s of group %s: %0d of %0d registers wrong", CHECK_NAMES[check],
                 GATE_NAMES[gate], GROUP_NAMES[GATE_GROUP[gate]], gate_wrong[check][gate], gate_checked[check][gate]);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      $display("gates: %s, group %s: %0d registers checked, %0d mismatches", CHECK_NAMES[check], GROUP_NAMES[group],
               checked[group], wrong[group]);
      found += wrong[group];
      if (checked[group] == 0) begin
        $display("gates: %s FAIL, group %s has no register", CHECK_NAMES[check], GROUP_NAMES[group]);
        found++;
      end
    end
    return found;
  endfunction

  initial begin
    int place;
    int index;
    int samples;

    phase = PHASE_LOAD;
    scan_en = 1'b1;
    faults = 0;
    for (int check = 0; check < CHECKS; check++) begin
      reported[check] = 0;
      for (int gate = 0; gate < GATES; gate++) begin
        gate_checked[check][gate] = 0;
        gate_wrong[check][gate] = 0;
      end
    end
    hold_cycles = 100;
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    seed = 1;
    void'($value$plusargs("pattern_seed=%d", seed));
    void'($urandom(seed));

    // Pick the pattern
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      loaded[flop] = PRESET_FLOPS[flop] ? PRESET_VALUES[flop] ^ FLOP_INVERTED[flop] : logic'($urandom_range(1));
    end
    $display("gates: %0d chains, %0d flops, %0d clock gates in %0d checked groups, pattern seed %0d", CHAINS, FLOPS,
             GATES, GROUPS, seed);
    $display("gates: %0d flops preset to keep the enables low", $countones(PRESET_FLOPS));

    // Shift the pattern in, and name the first flop of each chain that fails to take its bit: at that edge
    // every flop before it still held the right one
    $display("gates: shifting in, %0d cycles with scan_en high", longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      entered[chain] = new[longest + 1];
      broken[chain] = 0;
    end
    for (int edge_count = 1; edge_count <= longest; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        place = longest - edge_count;
        entered[chain][edge_count] = (place < LENGTHS[chain]) ? loaded[OFFSETS[chain] + place]
                                                              : logic'($urandom_range(1));
        scan_in[chain] = entered[chain][edge_count];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (place = 0; place < LENGTHS[chain] && place < edge_count && !broken[chain]; place++) begin
          index = OFFSETS[chain] + place;
          if ((flop_q[index] ^ FLOP_INVERTED[index]) !== entered[chain][edge_count - place]) begin
            broken[chain] = 1;
            $display("gates: shift in FAIL, chain %0d breaks at edge %0d, place %0d of %0d: %s, %s", chain,
                     edge_count, place, LENGTHS[chain], FLOP_NAMES[index],
                     (FLOP_GATE[index] >= 0) ? {"behind gate ", GATE_NAMES[FLOP_GATE[index]]} : "ungated");
          end
        end
      end
    end

    // Check every flop after the shift
    ungated = 0;
    ungated_wrong = 0;
    other_gated = 0;
    other_gated_wrong = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (held(flop)) begin
        compare(CHECK_SHIFT_IN, flop, flop_q[flop] ^ FLOP_INVERTED[flop], "");
      end else if (FLOP_GATE[flop] >= 0) begin
        other_gated++;
        other_gated_wrong += int'((flop_q[flop] ^ FLOP_INVERTED[flop]) !== loaded[flop]);
      end else begin
        ungated++;
        ungated_wrong += int'((flop_q[flop] ^ FLOP_INVERTED[flop]) !== loaded[flop]);
      end
    end
    faults += report(CHECK_SHIFT_IN);

    $display("gates: shift in, other gated registers: %0d checked, %0d mismatches", other_gated, other_gated_wrong);
    $display("gates: shift in, ungated registers: %0d checked, %0d mismatches", ungated, ungated_wrong);
    faults += other_gated_wrong + ungated_wrong;
    for (int chain = 0; chain < CHAINS; chain++) begin
      faults += int'(broken[chain]);
    end

    // Hold with scan_en low
    phase = PHASE_HOLD;
    scan_en = 1'b0;
    $display("gates: holding, %0d cycles with scan_en low", hold_cycles);
    repeat (hold_cycles) begin
      @(posedge clk);
    end
    @(negedge clk);
    ungated_changed = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (held(flop)) begin
        compare(CHECK_HOLD, flop, flop_q[flop] ^ FLOP_INVERTED[flop], "");
      end else if (FLOP_GATE[flop] < 0) begin
        ungated_changed += int'((flop_q[flop] ^ FLOP_INVERTED[flop]) !== loaded[flop]);
      end
    end
    faults += report(CHECK_HOLD);
    $display("gates: hold, ungated registers: %0d of %0d changed", ungated_changed, ungated);

    // Shift out, the last place first
    $display("gates: shifting out, %0d cycles with scan_en high", longest - 1);
    samples = 0;
    for (int edge_count = 0; edge_count < longest; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        place = LENGTHS[chain] - 1 - edge_count;
        if (place < 0) begin
          continue;
        end
        index = OFFSETS[chain] + place;
        samples++;
        if (held(index)) begin
          compare(CHECK_SHIFT_OUT, index, scan_out[chain] ^ INVERTED[chain],
                  $sformatf(" at scan_out[%0d] after %0d edges", chain, edge_count));
        end
      end
      phase = PHASE_UNLOAD;
      scan_en = 1'b1;
      scan_in = '0;
      if (edge_count < longest - 1) begin
        @(posedge clk);
        @(negedge clk);
      end
    end
    faults += report(CHECK_SHIFT_OUT);
    $display("gates: shift out, %0d bits seen at the chain outputs", samples);
    phase = PHASE_DONE;

    if (faults != 0) begin
      $error("gates: FAIL, %0d faults", faults);
    end else begin
      $display("gates: PASS");
    end
    $finish;
  end

endmodule
