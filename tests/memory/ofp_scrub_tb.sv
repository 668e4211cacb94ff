// Stamp scrub sweep bench
`timescale 1ns/1ps

// The partition takes events under the busiest bank schedule: an event is offered every cycle, rows
// alternate in parity, every column has c-1 in lane 2 or 3, and the stamp jumps by 50,000 with each
// pass over the cells so that the stamps of the pass before are stale and the scrub writes. For every
// word of every bank the bench measures the cycles between consecutive scrub reads and fails above
// the interface specification's sweep of 10,000 cycles ("Stamp scrub"). +unit_cycles and
// +stamp_shift set the configuration, +window_cycles the length of the measured run.
module ofp_scrub_tb;

  localparam int BANKS          = 4;
  localparam int BANK_WORDS     = 960;
  localparam int ROW_WORDS      = 80;
  localparam int EVEN_CELLS     = 24 * ROW_WORDS;
  localparam int ODD_CELLS      = 23 * ROW_WORDS;
  localparam int PASS_EVENTS    = 2 * EVEN_CELLS;
  localparam int SWEEP_BOUND    = 10000;
  localparam int CLEAR_LIMIT    = 5000;
  localparam int REPORT_LIMIT   = 20;
  localparam int PROGRESS_STEP  = 5000;
  localparam logic [15:0] FIRST_STAMP = 16'd1000;
  localparam logic [15:0] STAMP_JUMP  = 16'd50000;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic [32:0] out_data;
  logic        cfg_load;
  logic        cfg_data;
  logic        st_idle;
  logic        st_clear_done;
  logic        st_bist_done;
  logic        st_bist_fail;
  logic [1:0]  scan_out;

  ofp_flow dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .cfg_load      (cfg_load),
    .cfg_data      (cfg_data),
    .st_idle       (st_idle),
    .st_clear_done (st_clear_done),
    .st_bist_done  (st_bist_done),
    .st_bist_fail  (st_bist_fail),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // Reporting
  int     errors;
  longint cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("scrub sweep FAIL %s (cycle %0d)", message, cycle);
    else if (errors == REPORT_LIMIT + 1)
      $display("scrub sweep FAIL: further faults counted but not shown");
  endfunction

  // Clock and cycle count
  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Bank probes
  logic       scrub_read    [BANKS];
  logic       scrub_write   [BANKS];
  logic       scrub_due     [BANKS];
  logic [1:0] scrub_state   [BANKS];
  logic [3:0] scrub_mask    [BANKS];
  logic       bank_busy     [BANKS];
  logic       macro_enable  [BANKS];
  logic       macro_write   [BANKS];
  logic [9:0] macro_address [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe
    assign scrub_read[bank]    = dut.u_tsmem.g_bank[bank].scrub_read;
    assign scrub_write[bank]   = dut.u_tsmem.g_bank[bank].scrub_write;
    assign scrub_due[bank]     = dut.u_tsmem.g_bank[bank].scrub_due;
    assign scrub_state[bank]   = dut.u_tsmem.g_bank[bank].scrub_state;
    assign scrub_mask[bank]    = dut.u_tsmem.g_bank[bank].scrub_mask;
    assign bank_busy[bank]     = dut.u_tsmem.g_bank[bank].busy;
    assign macro_enable[bank]  = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_MEN;
    assign macro_write[bank]   = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_WEN;
    assign macro_address[bank] = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_ADDR;
  end

  // Scrub states as the unit encodes them
  localparam logic [1:0] SCRUB_READ_STATE  = 2'd0;
  localparam logic [1:0] SCRUB_WRITE_STATE = 2'd3;

  // Run settings
  int unsigned unit_cycles;
  int unsigned stamp_shift;
  longint      window_cycles;

  // Build and send a frame, first bit lowest
  function automatic logic [79:0] frame_of(int unsigned shift, int unsigned unit);
    logic [79:0] frame;
    frame        = '0;
    frame[2:0]   = 3'(shift);
    frame[10:3]  = 8'(unit);
    frame[26:11] = 16'd64;
    return frame;
  endfunction

  task automatic send_frame(logic [79:0] frame);
    for (int bit_index = 0; bit_index < 80; bit_index++) begin
      @(posedge clk);
      cfg_load <= 1'b1;
      cfg_data <= frame[bit_index];
    end
    @(posedge clk);
    cfg_load <= 1'b0;
    cfg_data <= 1'b0;
    repeat (6) @(posedge clk);
  endtask

  // Event of a given place in the run. Even places take the even rows and odd places the odd rows,
  // word by word. Each pass over the cells writes lane 3 or lane 0 of the word, the other one than
  // the pass before, with a stamp 50,000 ahead, so the lane that the pass before wrote is stale.
  function automatic logic [31:0] event_of(longint index);
    longint      pass;
    int          place;
    int          position;
    int          row;
    int          word;
    int          column;
    logic [15:0] stamp;
    pass  = index / PASS_EVENTS;
    place = int'(index % PASS_EVENTS);
    position  = place / 2;
    if (place % 2 == 0) begin
      row  = 2 * (position / ROW_WORDS);
      word = position % ROW_WORDS;
    end else begin
      position = position % ODD_CELLS;
      row  = 2 * (position / ROW_WORDS) + 1;
      word = position % ROW_WORDS;
    end
    column = 4 * word + ((pass % 2 == 0) ? 3 : 0);
    stamp  = FIRST_STAMP + 16'(pass * STAMP_JUMP);
    if (stamp == 16'd0)
      stamp = 16'd1;
    return {(row != 0 && row != 46), 6'(row), 9'(column), stamp};
  endfunction

  // Offer an event every cycle while the run lasts
  bit     offering;
  longint offered_index;

  always @(posedge clk) begin
    if (offering) begin
      if (in_valid && in_ready)
        offered_index = offered_index + 1;
      in_valid <= 1'b1;
      in_data  <= event_of(offered_index);
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Scrub visits of each word, counted while the run lasts
  bit     measuring;
  longint last_visit [BANKS][BANK_WORDS];
  int     visits     [BANKS][BANK_WORDS];
  longint worst_interval;
  int     worst_bank;
  int     worst_word;
  longint intervals;
  longint over_bound;
  longint scrub_reads;
  longint scrub_writes;
  longint waited_reads;
  longint waited_writes;
  int     read_wait   [BANKS];
  int     longest_read_wait;
  int     event_run   [BANKS];
  int     longest_event_run;
  longint slots;
  longint three_cycle_slots;
  longint last_slot;

  always @(negedge clk) begin
    if (measuring) begin
      // Count slots and their spacing
      if (dut.u_tsmem.event_take === 1'b1) begin
        if (last_slot >= 0 && cycle - last_slot == 3)
          three_cycle_slots++;
        slots++;
        last_slot = cycle;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        // Record a scrub read and the interval since the word's last one
        if (scrub_read[bank] === 1'b1) begin
          scrub_reads++;
          if (macro_enable[bank] !== 1'b1 || macro_write[bank] !== 1'b0 || scrub_write[bank] === 1'b1)
            fail($sformatf("bank %0d: scrub read strobe without a read at the macro", bank));
          if ($isunknown(macro_address[bank]) || macro_address[bank] >= BANK_WORDS) begin
            fail($sformatf("bank %0d: scrub read at address %0d, outside the 960 words", bank,
                           macro_address[bank]));
          end else begin
            int word;
            word = int'(macro_address[bank]);
            if (visits[bank][word] > 0) begin
              longint interval;
              interval = cycle - last_visit[bank][word];
              intervals++;
              if (interval > worst_interval) begin
                worst_interval = interval;
                worst_bank = bank;
                worst_word = word;
              end
              if (interval > SWEEP_BOUND) begin
                over_bound++;
                fail($sformatf("bank %0d word %0d: visited again after %0d cycles, above %0d", bank, word,
                               interval, SWEEP_BOUND));
              end
            end
            visits[bank][word]++;
            last_visit[bank][word] = cycle;
          end
          if (read_wait[bank] > longest_read_wait)
            longest_read_wait = read_wait[bank];
          read_wait[bank] = 0;
        end else if (scrub_due[bank] === 1'b1 && scrub_state[bank] == SCRUB_READ_STATE) begin
          read_wait[bank]++;
          if (bank_busy[bank] === 1'b1)
            waited_reads++;
        end
        // Count scrub writes and those that waited for a free cycle
        if (scrub_write[bank] === 1'b1) begin
          scrub_writes++;
          if (macro_enable[bank] !== 1'b1 || macro_write[bank] !== 1'b1)
            fail($sformatf("bank %0d: scrub write strobe without a write at the macro", bank));
        end else if (scrub_state[bank] == SCRUB_WRITE_STATE && scrub_mask[bank] != 4'd0
                     && bank_busy[bank] === 1'b1) begin
          waited_writes++;
        end
        // Measure runs of event accesses in a bank
        if (macro_enable[bank] === 1'b1 && scrub_read[bank] !== 1'b1 && scrub_write[bank] !== 1'b1) begin
          event_run[bank]++;
          if (event_run[bank] > longest_event_run)
            longest_event_run = event_run[bank];
        end else begin
          event_run[bank] = 0;
        end
      end
    end
  end

  // Report progress
  longint window_start;

  always @(negedge clk) begin
    if (measuring && cycle > window_start && (cycle - window_start) % PROGRESS_STEP == 0)
      $display("scrub sweep: %0d cycles, %0d slots, %0d scrub reads, %0d scrub writes, worst interval %s",
               cycle - window_start, slots, scrub_reads, scrub_writes,
               (worst_interval < 0) ? "none yet" : $sformatf("%0d", worst_interval));
  end

  // Check every word at the end of the run
  task automatic check_words();
    int unvisited;
    int few;
    int open_over;
    unvisited = 0;
    few = 0;
    open_over = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        if (visits[bank][word] == 0) begin
          unvisited++;
          if (unvisited <= 4)
            fail($sformatf("bank %0d word %0d: never visited by the scrub", bank, word));
        end else begin
          if (visits[bank][word] < 3) begin
            few++;
            if (few <= 4)
              fail($sformatf("bank %0d word %0d: visited %0d times, fewer than the three of two whole sweeps",
                             bank, word, visits[bank][word]));
          end
          if (cycle - last_visit[bank][word] > SWEEP_BOUND) begin
            open_over++;
            if (open_over <= 4)
              fail($sformatf("bank %0d word %0d: not visited again in the last %0d cycles, above %0d", bank,
                             word, cycle - last_visit[bank][word], SWEEP_BOUND));
          end
        end
      end
    end
    if (unvisited > 0)
      fail($sformatf("%0d words never visited", unvisited));
    if (few > 0)
      fail($sformatf("%0d words visited fewer than three times", few));
    if (open_over > 0)
      fail($sformatf("%0d words not visited again by the end of the run", open_over));
  endtask

  // Run
  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    cfg_load = 1'b0;
    cfg_data = 1'b0;
    offering = 0;
    offered_index = 0;
    measuring = 0;
    worst_interval = -1;
    worst_bank = -1;
    worst_word = -1;
    intervals = 0;
    over_bound = 0;
    scrub_reads = 0;
    scrub_writes = 0;
    waited_reads = 0;
    waited_writes = 0;
    longest_read_wait = 0;
    longest_event_run = 0;
    slots = 0;
    three_cycle_slots = 0;
    last_slot = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_wait[bank] = 0;
      event_run[bank] = 0;
      for (int word = 0; word < BANK_WORDS; word++) begin
        visits[bank][word] = 0;
        last_visit[bank][word] = 0;
      end
    end
    if (!$value$plusargs("unit_cycles=%d", unit_cycles))
      unit_cycles = 1;
    if (!$value$plusargs("stamp_shift=%d", stamp_shift))
      stamp_shift = 0;
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 34000;
    $display("scrub sweep: UNIT_CYCLES %0d, STAMP_SHIFT %0d, %0d cycles of events offered every cycle",
             unit_cycles, stamp_shift, window_cycles);

    // Reset and wait for the clear
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      wait (st_clear_done === 1'b1);
      begin
        repeat (CLEAR_LIMIT) @(posedge clk);
        fail($sformatf("st_clear_done not high %0d cycles after reset", CLEAR_LIMIT));
        $display("scrub sweep: FAIL");
        $finish;
      end
    join_any
    disable fork;
    $display("scrub sweep: banks cleared at cycle %0d", cycle);

    // Configure the partition while it is idle
    wait (st_idle === 1'b1);
    send_frame(frame_of(stamp_shift, unit_cycles));
    if (dut.u_cfg.unit_cycles !== 8'(unit_cycles) || dut.u_cfg.stamp_shift !== 3'(stamp_shift))
      fail($sformatf("configuration not applied: UNIT_CYCLES %0d, STAMP_SHIFT %0d", dut.u_cfg.unit_cycles,
                     dut.u_cfg.stamp_shift));
    if (st_clear_done !== 1'b1)
      fail("st_clear_done low after the configuration");

    // Offer events and measure the scrub
    @(posedge clk);
    window_start = cycle;
    offering = 1;
    @(negedge clk);
    measuring = 1;
    repeat (window_cycles) @(posedge clk);
    @(negedge clk);
    measuring = 0;
    offering = 0;
    check_words();

    // Check that the schedule was the busiest
    $display("scrub sweep: %0d slots, %0d of them three cycles after the one before; %0d events offered",
             slots, three_cycle_slots, offered_index);
    $display("scrub sweep: longest run of event accesses in a bank %0d cycles", longest_event_run);
    $display("scrub sweep: %0d scrub reads and %0d scrub writes; due reads waited for a busy bank in %0d %s",
             scrub_reads, scrub_writes, waited_reads, $sformatf("cycles, writes in %0d", waited_writes));
    $display("scrub sweep: longest wait of a due scrub read %0d cycles", longest_read_wait);
    if (slots < window_cycles / 3 - 20 || three_cycle_slots * 100 < slots * 99)
      fail("slots did not start every three cycles: the schedule is not the busiest");
    if (longest_event_run < 3)
      fail("no bank was busy three cycles in a row");
    if (scrub_writes == 0)
      fail("the scrub wrote no stale stamp");
    if (waited_writes == 0 || waited_reads == 0)
      fail("no scrub read or write waited for a busy bank");

    // Report the figure and the verdict
    if (intervals == 0) begin
      fail("no interval measured");
      $display("FIGURE scrub_worst_interval_cycles none");
    end else begin
      $display("scrub sweep: %0d intervals measured, %0d above %0d cycles; worst %0d cycles at %s", intervals,
               over_bound, SWEEP_BOUND, worst_interval, $sformatf("bank %0d word %0d", worst_bank, worst_word));
      $display("FIGURE scrub_worst_interval_cycles %0d", worst_interval);
    end
    if (errors == 0)
      $display("scrub sweep: PASS");
    else
      $display("scrub sweep: FAIL, %0d faults", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1;
    #((window_cycles + 20000) * 10);
    $display("scrub sweep FAIL: time-out");
    $display("scrub sweep: FAIL");
    $finish;
  end

endmodule
