// Queue probe of the top
`timescale 1ns/1ps

module queue_probe;
  localparam int PARTITIONS = 4;
  localparam int LEVELS = 64;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ev_valid = 1'b0;
  logic        ev_ready;
  logic [63:0] ev_data = '0;
  logic        tn_tvalid;
  logic [63:0] tn_tdata;
  logic        tn_tlast;
  logic        tn_tuser;
  logic        pw_req;
  logic        pw_ack;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [11:0] scan_out;

  always #5 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  ofp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .tn_tvalid      (tn_tvalid),
    .tn_tready      (1'b1),
    .tn_tdata       (tn_tdata),
    .tn_tlast       (tn_tlast),
    .tn_tuser       (tn_tuser),
    .pw_req         (pw_req),
    .pw_ack         (pw_ack),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  ofp_regulator regulator (
    .pw_req    (pw_req),
    .pw_ack    (pw_ack),
    .rise_ps   (1_000_000),
    .fall_ps   (1_000_000),
    .jitter_ps (0)
  );

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Places of each partition's events
  int router_words [PARTITIONS];
  int input_word [PARTITIONS];
  int queue_words [PARTITIONS];
  int slot_busy [PARTITIONS];
  int credits_used [PARTITIONS];
  int results_queued [PARTITIONS];
  int tags_held [PARTITIONS];
  int waiting [PARTITIONS];
  logic [PARTITIONS-1:0] slot_start;
  logic [PARTITIONS-1:0] credit_stall;

  `define PARTITION_PLACES(k, flow) \
    assign router_words[k]   = dut.u_router.g_part[k].count; \
    assign input_word[k]     = flow.in_valid_q & flow.in_granted; \
    assign queue_words[k]    = flow.u_queue.count; \
    assign slot_busy[k]      = flow.u_tsmem.slot != 0; \
    assign credits_used[k]   = 8 - flow.u_outq.credits; \
    assign results_queued[k] = flow.u_outq.count; \
    assign tags_held[k]      = dut.u_flow_arb.g_part[k].tag_count; \
    assign slot_start[k]     = flow.event_take; \
    assign credit_stall[k]   = flow.u_tsmem.accepting & ((flow.u_tsmem.slot == 0) | (flow.u_tsmem.slot == 3)) \
                             & flow.queue_valid & flow.queue_data[31] & !flow.credit;

  `PARTITION_PLACES(0, dut.u_flow0)
  `PARTITION_PLACES(1, dut.u_flow1)
  `PARTITION_PLACES(2, dut.u_flow2)
  `PARTITION_PLACES(3, dut.u_flow3)

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_waiting
    assign waiting[k] = router_words[k] + dut.part_in_valid[k] + input_word[k] + queue_words[k];
  end

  // Event word with a timestamp that follows real time at 100 cycles a microsecond
  function automatic logic [63:0] event_word(int x, int y);
    logic [31:0] stamp;
    stamp = 32'(1000 + cycle / 100);
    return {10'd0, 1'b0, 10'(y), 11'(x), stamp};
  endfunction

  // Source: one event a cycle, a refused one offered again
  typedef enum int {SOURCE_OFF, SOURCE_SINGLE, SOURCE_ONE_STRIPE, SOURCE_UNIFORM} source_t;
  source_t source = SOURCE_OFF;
  bit          pending = 0;
  bit          counted = 0;
  logic [63:0] pending_word;
  bit          ready_seen;
  longint      accepted_events = 0;
  longint      refused_cycles = 0;
  longint      refused_events = 0;
  longint      accept_cycle = -1;

  always @(negedge clk) ready_seen = ev_ready;

  always @(posedge clk) begin
    #1;
    if (pending && ev_valid && ready_seen) begin
      if (accept_cycle < 0)
        accept_cycle = cycle - 1;
      pending = 0;
      counted = 0;
      accepted_events++;
    end else if (pending && ev_valid) begin
      refused_cycles++;
      if (!counted)
        refused_events++;
      counted = 1;
    end
    if (!pending && source == SOURCE_ONE_STRIPE) begin
      pending_word = event_word($urandom_range(1279, 0), $urandom_range(88 * 4 + 3, 47 * 4));
      pending = 1;
    end else if (!pending && source == SOURCE_UNIFORM) begin
      pending_word = event_word($urandom_range(1279, 0), $urandom_range(719, 0));
      pending = 1;
    end
    ev_valid = pending;
    ev_data = pending_word;
  end

  // Statistics of the uniform workload
  bit     measuring = 0;
  longint level_cycles [PARTITIONS][LEVELS];
  int     most_waiting [PARTITIONS];
  int     most_tags [PARTITIONS];
  int     most_credits [PARTITIONS];
  int     most_results [PARTITIONS];
  longint port_refusals [PARTITIONS];
  longint stalls [PARTITIONS];
  longint starts [PARTITIONS];
  longint waits [PARTITIONS];
  longint wait_cycles [8];
  int     head_wait [PARTITIONS];
  longint with_flow = 0;
  longint without_flow = 0;

  always @(posedge clk) begin
    if (measuring) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        level_cycles[k][waiting[k] + slot_busy[k]]++;
        most_waiting[k] = waiting[k] > most_waiting[k] ? waiting[k] : most_waiting[k];
        most_tags[k]    = tags_held[k] > most_tags[k] ? tags_held[k] : most_tags[k];
        most_credits[k] = credits_used[k] > most_credits[k] ? credits_used[k] : most_credits[k];
        most_results[k] = results_queued[k] > most_results[k] ? results_queued[k] : most_results[k];
        port_refusals[k] += dut.part_out_valid[k] & !dut.part_out_ready[k];
        stalls[k] += credit_stall[k];
        starts[k] += slot_start[k];
        if (dut.u_flow_arb.head_flow[k] && !dut.u_flow_arb.grant[k])
          head_wait[k]++;
        if (dut.u_flow_arb.grant[k]) begin
          wait_cycles[head_wait[k] > 7 ? 7 : head_wait[k]]++;
          head_wait[k] = 0;
          with_flow++;
        end
        without_flow += dut.u_flow_arb.retire[k];
      end
    end
  end

  // Report the passage of one event
  always @(posedge clk) begin
    if (source == SOURCE_SINGLE) begin
      if (dut.u_flow1.in_take)
        $display("TRACE cycle %0d: partition input register", cycle - accept_cycle);
      if (dut.u_flow1.event_take)
        $display("TRACE cycle %0d: slot start, credit taken", cycle - accept_cycle);
      if (dut.u_flow1.result_pop)
        $display("TRACE cycle %0d: result leaves the result queue, credit back", cycle - accept_cycle);
      if (dut.u_flow1.out_valid)
        $display("TRACE cycle %0d: partition output register", cycle - accept_cycle);
      if (dut.u_flow_arb.grant[1] || dut.u_flow_arb.retire[1])
        $display("TRACE cycle %0d: merge takes the result", cycle - accept_cycle);
    end
  end

  int     window;
  longint start_accepted;
  initial begin
    if (!$value$plusargs("cycles=%d", window))
      window = 1_000_000;
    if ($test$plusargs("free_credits")) begin
      force dut.u_flow0.credit = 1'b1;
      force dut.u_flow1.credit = 1'b1;
      force dut.u_flow2.credit = 1'b1;
      force dut.u_flow3.credit = 1'b1;
    end
    if ($test$plusargs("refractory_zero")) begin
      force dut.u_flow0.cfg_refractory = 16'd0;
      force dut.u_flow1.cfg_refractory = 16'd0;
      force dut.u_flow2.cfg_refractory = 16'd0;
      force dut.u_flow3.cfg_refractory = 16'd0;
    end

    // Start with the default configuration
    repeat (10) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #2 rst_n = 1'b1;
    fork
      wait (dut.u_pwrseq.status_run === 1'b1);
      begin
        repeat (100_000) @(posedge clk);
        $fatal(1, "partitions not running after 100000 cycles");
      end
    join_any
    disable fork;
    repeat (200) @(posedge clk);
    $display("PROBE partitions running at cycle %0d", cycle);

    // Follow one owned event of u_flow1 through an empty design
    source = SOURCE_SINGLE;
    @(posedge clk);
    #1;
    pending_word = event_word(400, 240);
    pending = 1;
    repeat (60) @(posedge clk);

    // Offer u_flow1's own rows in every cycle until ev_ready falls
    start_accepted = accepted_events;
    source = SOURCE_ONE_STRIPE;
    do begin
      @(posedge clk);
      #2;
    end while (!(pending && !ev_ready));
    $display("PROBE fill: %0d events accepted before ev_ready fell", accepted_events - start_accepted);
    repeat (30) begin
      @(posedge clk);
      #2;
      if (dut.event_valid && !dut.take)
        $display("PROBE fill: router stopped with %0d words in the router buffer, %0d in its output register, %0d in the partition and %0d in the slot",
                 router_words[1], dut.part_in_valid[1], input_word[1] + queue_words[1], slot_busy[1]);
    end
    source = SOURCE_OFF;
    repeat (500) @(posedge clk);

    // Uniform workload at one event a cycle
    accepted_events = 0;
    refused_cycles = 0;
    refused_events = 0;
    source = SOURCE_UNIFORM;
    measuring = 1;
    for (int million = 1; million <= window / 1_000_000; million++) begin
      repeat (1_000_000) @(posedge clk);
      $display("PROBE %0d cycles: %0d refused events, %0.3f of results with flow", million * 1_000_000,
               refused_events, real'(with_flow) / real'(with_flow + without_flow));
    end
    repeat (window % 1_000_000) @(posedge clk);
    measuring = 0;
    source = SOURCE_OFF;

    // Report
    $display("PROBE uniform: %0d cycles, %0d events accepted, %0d refused in %0d cycles", window,
             accepted_events, refused_events, refused_cycles);
    $display("PROBE results: %0d with flow, %0d without", with_flow, without_flow);
    for (int k = 0; k < PARTITIONS; k++) begin
      $display("PROBE u_flow%0d: at most %0d waiting, %0d tags, %0d credits, %0d queued results; %0d port refusals, %0d of %0d slot starts waited for a credit",
               k, most_waiting[k], most_tags[k], most_credits[k], most_results[k], port_refusals[k], stalls[k], starts[k]);
      for (int level = 0; level < LEVELS; level++)
        if (level_cycles[k][level] != 0)
          $display("LEVEL u_flow%0d %0d %0d", k, level, level_cycles[k][level]);
    end
    for (int cycles = 0; cycles < 8; cycles++)
      $display("MERGE wait %0d cycles: %0d results", cycles, wait_cycles[cycles]);
    $finish;
  end
endmodule
