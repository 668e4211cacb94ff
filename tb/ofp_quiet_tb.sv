// Router drain in the quiet time of a partition load or memory test
`timescale 1ns/1ps

// Before a partition load or memory test, the power sequencer holds routing and waits until the
// partitions have returned every result and the router's buffers are empty, both for 128 cycles in a
// row. The partitions' flag counts owned events only, so boundary copies can still wait in the router
// while it is set. This bench, around the top-level bench, reads both flags inside the design and
// measures how far into a run of empty partitions the router stays busy. The quiet time must outlast
// that with room: were the router's flag left out, the sequencer would load or test with words still
// in the router once the figure reached 128. +quiet_limit sets a lower bound to see the check fail.
module ofp_quiet_tb;
  localparam logic [3:0] STATE_QUIET = 4'd8;
  localparam int         QUIET_CYCLES = 128;

  ofp_tb bench ();

  int     limit;
  int     quiet_periods;
  int     busy_periods;
  longint empty_run;
  longint last_busy;
  longint worst;
  bit     in_quiet;

  initial begin
    if (!$value$plusargs("quiet_limit=%d", limit))
      limit = QUIET_CYCLES;
    quiet_periods = 0;
    busy_periods = 0;
    worst = -1;
    in_quiet = 0;
  end

  // Sample after the rising edge has settled, as the sequencer sees its inputs at the next one
  always @(negedge bench.clk) begin
    if (bench.dut.u_pwrseq.state === STATE_QUIET && bench.dut.clk_rst_n === 1'b1) begin
      if (!in_quiet) begin
        in_quiet = 1;
        quiet_periods++;
        empty_run = 0;
        last_busy = -1;
      end
      if (bench.dut.partitions_empty !== 1'b1) begin
        empty_run = 0;
        last_busy = -1;
      end else begin
        empty_run++;
        if (bench.dut.router_idle !== 1'b1)
          last_busy = empty_run;
      end
    end else if (in_quiet) begin
      in_quiet = 0;
      if (last_busy > 0)
        busy_periods++;
      if (last_busy > worst)
        worst = last_busy;
    end
  end

  final begin
    if (quiet_periods == 0) begin
      $display("ofp_quiet_tb: FAIL, no quiet time seen");
      $display("BENCH FAIL quiet: no quiet time");
    end else begin
      $display("ofp_quiet_tb: %0d quiet times, %0d with the router busy while the partitions were empty",
               quiet_periods, busy_periods);
      $display("FIGURE quiet_router_busy_cycles %0d", worst < 0 ? 0 : worst);
      if (worst >= limit)
        $display("BENCH FAIL quiet: router busy %0d cycles into a run of empty partitions, not below %0d",
                 worst, limit);
    end
  end
endmodule
