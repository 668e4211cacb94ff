// Bad inputs of the gate benches

// +force_enable=GATE holds that gate's enable high through the hold, +tie_test_enable=GATE ties its test
// enable low from the start, so that only its enable can open it in a shift

function automatic int gate_by_name(string name);
  for (int gate = 0; gate < GATES; gate++) begin
    if (GATE_NAMES[gate] == name) begin
      return gate;
    end
  end
  return -1;
endfunction

initial begin : bad_inputs
  string name;
  int    gate;

  // Tie the test enable
  if ($value$plusargs("tie_test_enable=%s", name)) begin
    gate = gate_by_name(name);
    if (gate < 0) begin
      $fatal(1, "gates: no clock gate named %s", name);
    end
    $display("gates: bad input, test enable of %s tied low", name);
    tie_test_enable(gate);
  end

  // Force the enable in the hold
  if ($value$plusargs("force_enable=%s", name)) begin
    gate = gate_by_name(name);
    if (gate < 0) begin
      $fatal(1, "gates: no clock gate named %s", name);
    end
    wait (phase == gate_hold_pkg::PHASE_HOLD);
    $display("gates: bad input, enable of %s forced high through the hold", name);
    force_enable(gate);
    wait (phase != gate_hold_pkg::PHASE_HOLD);
    release_enable(gate);
  end
end
