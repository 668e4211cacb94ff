// Stamp scrub sweep bench
`timescale 1ns/1ps

// The partition takes events under the busiest bank schedule: an event is offered every cycle, rows
// alternate in parity, every column has c-1 in lane 2 or 3, and each bank takes the write of every
// fourth event. For every word of every bank the bench measures the cycles between consecutive scrub
// reads and fails above the interface specification's sweep of 10,000 cycles ("Stamp scrub").
//
// The events also race the scrub (design review, case 25). Once the first slot and the first scrub
// tick are seen, the bench knows when each event will write and which word the scrub holds in that
// bank then, and aims it there. An event that writes 2 to 6 cycles after a tick writes lane 3 of that
// tick's word, between the scrub's read and its write; the bank's next event writes lane 0 of the
// same word once the scrub is done with it. The stamp jumps by 50,000 with each sweep of the scrub,
// so at the next visit both lanes are stale, and the scrub must zero lane 0 and spare lane 3, which
// an event writes again after the read. An event write can follow a scrub read by one cycle, or by
// three or more, never by two: the bank that takes an event's write reads in the slot's first cycle.
// A monitor at the macro pins collects, for each scrub visit, the lanes that events write to the
// visited word after the scrub's read, fails a scrub write whose mask covers one of them, and checks
// in the macro's memory after the visit that each such lane still holds the event's stamp. It fails
// the run if no scrub write was raced, or if no event wrote a lane that was stale at the scrub's read.
//
// +unit_cycles and +stamp_shift set the configuration, +window_cycles the length of the measured run.
module ofp_scrub_tb;

  localparam int BANKS          = 4;
  localparam int BANK_WORDS     = 960;
  localparam int ROW_PAIR_WORDS = 40;
  localparam int LAST_ROW       = 46;
  localparam int SLOT_CYCLES    = 3;
  localparam int RACE_FIRST     = 2;
  localparam int RACE_LAST      = 6;
  localparam int RACE_LANE      = 3;
  localparam int FOLLOW_LANE    = 0;
  localparam logic [15:0] SCRUB_AGE = 16'd49152;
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
  logic [63:0] macro_mask   [BANKS];
  logic [63:0] macro_data   [BANKS];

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
    assign macro_mask[bank]    = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_BM;
    assign macro_data[bank]    = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_DIN;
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

  // Slot and tick references
  bit     offering;
  longint offered_index;
  longint takes;
  longint take_index;
  longint take_cycle;
  longint moved_slots;
  longint first_tick;
  longint last_tick;
  longint tick_period;
  longint tick_cycle;
  longint tick_visit;

  always @(negedge clk) begin
    if (offering) begin
      // Anchor the slots, again after a late one
      if (dut.u_tsmem.event_take === 1'b1) begin
        if (take_index < 0 || cycle != take_cycle + SLOT_CYCLES * (takes - take_index)) begin
          if (take_index >= 0)
            moved_slots++;
          take_index = takes;
          take_cycle = cycle;
        end
        takes++;
      end
      // Measure the tick period
      if (dut.u_tsmem.scrub_tick === 1'b1) begin
        if (first_tick < 0)
          first_tick = cycle;
        else if (tick_period < 0)
          tick_period = cycle - first_tick;
        last_tick = cycle;
      end
      // Tie the first tick to its word
      if (scrub_read[0] === 1'b1 && tick_period > 0 && tick_visit < 0) begin
        tick_cycle = last_tick;
        tick_visit = longint'(macro_address[0]);
      end
    end
  end

  // Event at a bank word
  function automatic logic [31:0] event_at(int bank, int address, int lane, logic [15:0] stamp);
    int row;
    int word;
    row  = 2 * (address / ROW_PAIR_WORDS) + bank / 2;
    word = 2 * (address % ROW_PAIR_WORDS) + bank % 2;
    if (stamp == 16'd0)
      stamp = 16'd1;
    return {(row != 0 && row != LAST_ROW), 6'(row), 9'(4 * word + lane), stamp};
  endfunction

  // Word inside the rows
  function automatic bit word_exists(int bank, int address);
    return 2 * (address / ROW_PAIR_WORDS) + bank / 2 <= LAST_ROW;
  endfunction

  // Next event, aimed at the scrub once the references are known. Events alternate in row parity,
  // and in word parity every second event, so event i writes bank 2 (i mod 2) + (i / 2) mod 2. Visits
  // number a bank's scrub reads on from the word of the first measured one: a visit's word is its
  // number modulo 960, and its sweep the number divided by 960.
  longint follow_visit [BANKS];
  longint aimed_events;

  function automatic logic [31:0] next_event(longint index);
    int          bank;
    longint      write_cycle;
    longint      ticks;
    longint      phase;
    longint      visit;
    int          address;
    logic [15:0] stamp;
    bank = 2 * int'(index % 2) + int'((index / 2) % 2);
    if (take_index < 0 || tick_visit < 0)
      return event_at(bank, int'((index / BANKS) % (BANK_WORDS - ROW_PAIR_WORDS)), FOLLOW_LANE, FIRST_STAMP);
    // Find the tick before the write
    write_cycle = take_cycle + SLOT_CYCLES * (index - take_index) + SLOT_CYCLES;
    ticks = (write_cycle - tick_cycle) / tick_period;
    phase = write_cycle - tick_cycle - ticks * tick_period;
    visit = tick_visit + ticks;
    stamp = FIRST_STAMP + 16'((visit / BANK_WORDS) * STAMP_JUMP);
    aimed_events++;
    // Race the scrub's write with lane 3
    if (phase >= RACE_FIRST && phase <= RACE_LAST && word_exists(bank, int'(visit % BANK_WORDS))) begin
      follow_visit[bank] = visit;
      return event_at(bank, int'(visit % BANK_WORDS), RACE_LANE, stamp);
    end
    // Follow the bank's raced word with lane 0, else a word the scrub has read
    if (follow_visit[bank] >= 0) begin
      address = int'(follow_visit[bank] % BANK_WORDS);
      follow_visit[bank] = -1;
    end else begin
      address = int'(((phase > RACE_LAST) ? visit : visit + BANK_WORDS - 1) % BANK_WORDS);
    end
    if (!word_exists(bank, address))
      address = address - ROW_PAIR_WORDS;
    return event_at(bank, address, FOLLOW_LANE, stamp);
  endfunction

  // Offer an event every cycle while the run lasts, each held until taken
  always @(posedge clk) begin
    if (offering) begin
      if (in_valid && in_ready) begin
        offered_index = offered_index + 1;
        in_data <= next_event(offered_index);
      end else if (!in_valid) begin
        in_data <= next_event(offered_index);
      end
      in_valid <= 1'b1;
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

  // Race between the scrub and event writes, bank by bank. A visit runs from the scrub's read of a
  // word until the scrub is back at its read step, after its write or without one. Event writes are
  // the writes at the macro pins other than the scrub's own.
  longint races;
  longint stale_races;
  longint stale_lane_writes;
  longint spared_visits;
  longint raced_visits;
  longint checked_lanes;

  // Stale lanes of a word
  function automatic logic [3:0] stale_lanes(logic [63:0] word, logic [15:0] estimate);
    logic [3:0] stale;
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] stamp;
      stamp = word[16 * lane +: 16];
      stale[lane] = (stamp != 16'd0) && (16'(estimate - stamp) > SCRUB_AGE);
    end
    return stale;
  endfunction

  // Lanes of a bit mask
  function automatic logic [3:0] mask_lanes(logic [63:0] mask);
    logic [3:0] lanes;
    for (int lane = 0; lane < 4; lane++)
      lanes[lane] = |mask[16 * lane +: 16];
    return lanes;
  endfunction

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_race
    bit          open;
    int          word;
    longint      read_cycle;
    logic [3:0]  stale;
    logic [3:0]  written;
    bit          scrubbed;
    logic [15:0] stamp       [4];
    longint      write_cycle [4];
    logic [63:0] addressed_word;
    logic [63:0] visited_word;

    // Memory words at the address pins and at the visited word
    assign addressed_word =
      dut.u_tsmem.g_bank[bank].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[macro_address[bank]];
    assign visited_word =
      dut.u_tsmem.g_bank[bank].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];

    initial open = 0;

    always @(negedge clk) begin
      if (measuring) begin
        // Check the event stamps after the visit
        if (open && scrub_state[bank] == SCRUB_READ_STATE) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (written[lane]) begin
              checked_lanes++;
              if (visited_word[16 * lane +: 16] !== stamp[lane])
                fail($sformatf("bank %0d word %0d: lane %0d holds %0d after the scrub's visit, not the %s",
                               bank, word, lane, visited_word[16 * lane +: 16],
                               $sformatf("stamp %0d that an event wrote at cycle %0d", stamp[lane],
                                         write_cycle[lane])));
            end
          end
          if (written != 4'd0) begin
            raced_visits++;
            if (!scrubbed)
              spared_visits++;
          end
          open = 0;
        end
        // Open a visit at the scrub's read
        if (scrub_read[bank] === 1'b1 && !$isunknown(macro_address[bank])) begin
          open       = 1;
          word       = int'(macro_address[bank]);
          read_cycle = cycle;
          written    = 4'd0;
          scrubbed   = 0;
          stale      = stale_lanes(addressed_word, dut.u_tsmem.estimate);
        end else if (open && macro_enable[bank] === 1'b1 && macro_write[bank] === 1'b1
                     && scrub_write[bank] !== 1'b1 && macro_address[bank] === 10'(word)) begin
          // Collect the lanes an event writes
          logic [3:0] lanes;
          lanes = mask_lanes(macro_mask[bank]);
          for (int lane = 0; lane < 4; lane++) begin
            if (lanes[lane]) begin
              written[lane]     = 1'b1;
              stamp[lane]       = macro_data[bank][16 * lane +: 16];
              write_cycle[lane] = cycle;
              if (stale[lane])
                stale_lane_writes++;
            end
          end
        end
        // Check the scrub's write against them
        if (open && scrub_write[bank] === 1'b1) begin
          logic [3:0] zeroed;
          zeroed   = mask_lanes(macro_mask[bank]);
          scrubbed = 1;
          if (macro_address[bank] !== 10'(word))
            fail($sformatf("bank %0d: scrub write at word %0d, after its read of word %0d at cycle %0d", bank,
                           macro_address[bank], word, read_cycle));
          if (written != 4'd0) begin
            races++;
            if ((written & stale) != 4'd0)
              stale_races++;
          end
          for (int lane = 0; lane < 4; lane++) begin
            if (zeroed[lane] && written[lane])
              fail($sformatf("bank %0d word %0d: scrub write zeroes lane %0d, which an event wrote at %s", bank,
                             word, lane, $sformatf("cycle %0d after the scrub's read at cycle %0d",
                                                   write_cycle[lane], read_cycle)));
            if (zeroed[lane] && macro_data[bank][16 * lane +: 16] !== 16'd0)
              fail($sformatf("bank %0d word %0d: scrub write puts %0d into lane %0d, not zero", bank, word,
                             macro_data[bank][16 * lane +: 16], lane));
          end
        end
      end
    end
  end

  // Report progress
  longint window_start;

  always @(negedge clk) begin
    if (measuring && cycle > window_start && (cycle - window_start) % PROGRESS_STEP == 0)
      $display("scrub sweep: %0d cycles, %0d slots, %0d scrub reads, %0d scrub writes, %0d raced, %s",
               cycle - window_start, slots, scrub_reads, scrub_writes, races,
               (worst_interval < 0) ? "no interval yet" : $sformatf("worst interval %0d", worst_interval));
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
    takes = 0;
    take_index = -1;
    take_cycle = -1;
    moved_slots = 0;
    first_tick = -1;
    last_tick = -1;
    tick_period = -1;
    tick_cycle = -1;
    tick_visit = -1;
    aimed_events = 0;
    races = 0;
    stale_races = 0;
    stale_lane_writes = 0;
    spared_visits = 0;
    raced_visits = 0;
    checked_lanes = 0;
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
      follow_visit[bank] = -1;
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

    // Check that events raced the scrub
    $display("scrub sweep: %0d events aimed at the scrub, %0d slots later than expected", aimed_events,
             moved_slots);
    $display("scrub sweep: %0d visits with event writes to the scrub's word, %0d of them without a scrub %s",
             raced_visits, spared_visits, $sformatf("write; %0d event stamps checked in memory after the visit",
                                                   checked_lanes));
    $display("scrub sweep: %0d event writes to a lane stale at the scrub's read; %0d raced scrub writes, %s",
             stale_lane_writes, races, $sformatf("%0d of them with an event on a stale lane", stale_races));
    $display("FIGURE scrub_races %0d", races);
    if (races == 0)
      fail("no scrub write was raced by an event write to its word");
    if (stale_lane_writes == 0)
      fail("no event wrote a lane that was stale at the scrub's read: the guard went untested");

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
