// Stamp memory access bench
`timescale 1ns/1ps

// Events cover every lane of c-1, the edge columns, both row parities, owned events and copies, and
// repeats of a cell inside the refractory period. The bench counts the reads and writes of the four
// macros in each event's slot, the three cycles after the stamp memory takes the event, and keeps the
// scrub's accesses apart by its strobes. Every event must take 3 reads when (c-1) mod 4 is 0 or 1 and
// 6 otherwise, column 0 counting as lane 3, and one masked write of its own lane, none when the
// refractory check drops it (interface specification, "Stamp memory accesses"). The read words must
// include those of columns c-1 to c+1 in rows r-1 to r+1 that exist. The scrub may add one read a bank
// every 10 cycles while the partition accepts events: no bank may take more than cycles / 10 + 1 scrub
// reads in those cycles, and a due read waits at most three cycles, so no two scrub reads of a bank may
// come fewer than 7 cycles apart. Each bank's capture gate may open only in the cycle after a read of
// its macro or a cycle of the memory test, and must open after every one (plan, "Power at the sustained
// workload"); this is checked in every cycle from reset on. +random_events sets the length of the
// random part.
module ofp_access_tb;

  localparam int BANKS        = 4;
  localparam int ROWS         = 47;
  localparam int COLUMNS      = 320;
  localparam int REFRACTORY   = 40;
  localparam int CLEAR_LIMIT  = 5000;
  localparam int DRAIN_LIMIT  = 5000;
  localparam int REPORT_LIMIT = 30;
  localparam int PROGRESS_STEP = 1000;
  localparam int SCRUB_PACE    = 10;
  localparam int SCRUB_CLOSEST = 7;
  localparam int DIRECTED_COLUMNS [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 318, 319};
  localparam int DIRECTED_ROWS    [6]  = '{0, 1, 2, 3, 45, 46};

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
      $display("memory accesses FAIL %s (cycle %0d)", message, cycle);
    else if (errors == REPORT_LIMIT + 1)
      $display("memory accesses FAIL: further faults counted but not shown");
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
  logic        scrub_read    [BANKS];
  logic        scrub_write   [BANKS];
  logic        macro_enable  [BANKS];
  logic        macro_write   [BANKS];
  logic [9:0]  macro_address [BANKS];
  logic [63:0] macro_mask    [BANKS];
  logic [63:0] macro_data    [BANKS];
  logic        macro_test    [BANKS];
  logic        capture_enable [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe
    assign scrub_read[bank]    = dut.u_tsmem.g_bank[bank].scrub_read;
    assign scrub_write[bank]   = dut.u_tsmem.g_bank[bank].scrub_write;
    assign macro_enable[bank]  = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_MEN;
    assign macro_write[bank]   = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_WEN;
    assign macro_address[bank] = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_ADDR;
    assign macro_mask[bank]    = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_BM;
    assign macro_data[bank]    = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_DIN;
    assign macro_test[bank]    = dut.u_tsmem.g_bank[bank].u_sram.u_macro.A_BIST_EN;
    assign capture_enable[bank] = dut.u_tsmem.g_bank[bank].u_capture_gate.enable;
  end

  // Send a frame, first bit lowest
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

  // Events and their gaps
  typedef struct {
    logic [31:0] word;
    int          gap;
  } offer_t;

  offer_t      offers [$];
  logic [15:0] now;
  longint      span;
  int          random_events;

  function automatic logic [31:0] event_word(int row, int column, bit owned, logic [15:0] stamp);
    return {owned, 6'(row), 9'(column), stamp};
  endfunction

  function automatic void add(int row, int column, bit owned, int step, int gap);
    offer_t offer;
    now = now + 16'(step);
    span += step;
    offer.word = event_word(row, column, owned, now);
    offer.gap  = gap;
    offers.push_back(offer);
  endfunction

  function automatic int random_gap();
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < 60)
      return 0;
    if (draw < 90)
      return $urandom_range(1, 3);
    return $urandom_range(5, 30);
  endfunction

  function automatic void build_offers();
    int recent_rows    [$];
    int recent_columns [$];
    now = 16'd60000;
    span = 0;
    // Offer each directed column in each directed row, owned and as a copy
    foreach (DIRECTED_COLUMNS[c]) begin
      foreach (DIRECTED_ROWS[r]) begin
        add(DIRECTED_ROWS[r], DIRECTED_COLUMNS[c], 1'b1, REFRACTORY + 10, 0);
        add(DIRECTED_ROWS[r], DIRECTED_COLUMNS[c], 1'b0, REFRACTORY + 10, 0);
      end
    end
    // Repeat a cell 5 and 39 units later, both dropped, then 40 units later, kept
    foreach (DIRECTED_COLUMNS[c]) begin
      for (int row = 1; row <= 2; row++) begin
        for (int owned = 0; owned <= 1; owned++) begin
          add(row, DIRECTED_COLUMNS[c], 1'(owned), REFRACTORY + 10, 0);
          add(row, DIRECTED_COLUMNS[c], 1'(!owned), 5, 0);
          add(row, DIRECTED_COLUMNS[c], 1'(owned), REFRACTORY - 6, random_gap());
          add(row, DIRECTED_COLUMNS[c], 1'(!owned), 1, 0);
        end
      end
    end
    // Draw random events, a quarter of them repeats of a recent cell
    for (int index = 0; index < random_events; index++) begin
      int row;
      int column;
      if (recent_rows.size() > 0 && $urandom_range(0, 3) == 0) begin
        int pick;
        pick   = $urandom_range(0, recent_rows.size() - 1);
        row    = recent_rows[pick];
        column = recent_columns[pick];
      end else begin
        row    = $urandom_range(0, ROWS - 1);
        column = ($urandom_range(0, 9) < 3) ? DIRECTED_COLUMNS[$urandom_range(0, 9)]
                                            : $urandom_range(0, COLUMNS - 1);
      end
      add(row, column, 1'($urandom_range(0, 1)), $urandom_range(0, 12), random_gap());
      recent_rows.push_back(row);
      recent_columns.push_back(column);
      if (recent_rows.size() > 8) begin
        void'(recent_rows.pop_front());
        void'(recent_columns.pop_front());
      end
    end
  endfunction

  // Expected stamps of the partition's cells
  logic [15:0] stamps [ROWS][COLUMNS];

  // Event classes: lane of c-1, row parity, owned, dropped
  int     class_events [2][2][2][2];
  longint class_reads  [2][2][2][2];
  longint class_writes [2][2][2][2];
  int     column_events [COLUMNS];

  // Event slot
  typedef struct {
    int          index;
    int          row;
    int          column;
    bit          owned;
    bit          dropped;
    logic [15:0] stamp;
    int          reads_expected;
    int          reads;
    int          writes;
    int          read_bank    [$];
    int          read_address [$];
    int          write_bank;
    int          write_address;
    logic [63:0] write_mask;
    logic [63:0] write_data;
  } slot_t;

  logic [31:0] accepted [$];
  slot_t       slot;
  int          slot_left;
  int          taken;
  bit          counting;
  longint      scrub_reads;
  longint      scrub_writes;
  longint      counted_cycles;
  longint      results;
  int          owned_taken;
  longint      accepting_cycles;
  longint      bank_scrub_reads  [BANKS];
  longint      last_scrub_read   [BANKS];
  longint      closest_scrub     [BANKS];
  longint      close_scrub_reads [BANKS];

  function automatic int bank_of(int row, int word);
    return 2 * (row % 2) + (word % 2);
  endfunction

  function automatic int address_of(int row, int word);
    return (row / 2) * 40 + word / 2;
  endfunction

  function automatic string describe(slot_t s);
    return $sformatf("event %0d (row %0d, column %0d, c-1 in lane %0d, %s, %s)", s.index, s.row, s.column,
                     (s.column + 3) % 4, s.owned ? "owned" : "copy", s.dropped ? "dropped" : "kept");
  endfunction

  // Start the slot of a taken event from the expected stamps
  function automatic void start_slot(logic [31:0] word);
    logic [15:0] stamp;
    logic [15:0] own;
    int          lane_before;
    slot_t       fresh;
    slot = fresh;
    slot.index  = taken;
    slot.row    = int'(word[30:25]);
    slot.column = int'(word[24:16]);
    slot.owned  = word[31];
    stamp = (word[15:0] == 16'd0) ? 16'd1 : word[15:0];
    slot.stamp = stamp;
    if (slot.row >= ROWS || slot.column >= COLUMNS) begin
      fail($sformatf("event %0d: row %0d column %0d outside the partition", taken, slot.row, slot.column));
      slot.row = 0;
      slot.column = 0;
    end
    own = stamps[slot.row][slot.column];
    slot.dropped = (own != 16'd0) && (16'(stamp - own) < 16'(REFRACTORY));
    if (!slot.dropped)
      stamps[slot.row][slot.column] = stamp;
    lane_before = (slot.column + 3) % 4;
    slot.reads_expected = (lane_before <= 1) ? 3 : 6;
    slot.write_bank    = -1;
    slot.write_address = -1;
    taken++;
    if (slot.owned)
      owned_taken++;
  endfunction

  // Check the finished slot
  function automatic void finish_slot();
    int lane_group;
    int word;
    int writes_expected;
    lane_group = ((slot.column + 3) % 4 <= 1) ? 0 : 1;
    writes_expected = slot.dropped ? 0 : 1;
    class_events[lane_group][slot.row % 2][slot.owned][slot.dropped]++;
    class_reads [lane_group][slot.row % 2][slot.owned][slot.dropped] += slot.reads;
    class_writes[lane_group][slot.row % 2][slot.owned][slot.dropped] += slot.writes;
    column_events[slot.column]++;
    if (slot.reads != slot.reads_expected)
      fail($sformatf("%s: %0d reads, %0d expected", describe(slot), slot.reads, slot.reads_expected));
    if (slot.writes != writes_expected)
      fail($sformatf("%s: %0d writes, %0d expected", describe(slot), slot.writes, writes_expected));
    // Require the words of columns c-1 to c+1 in rows r-1 to r+1
    for (int row = slot.row - 1; row <= slot.row + 1; row++) begin
      if (row < 0 || row >= ROWS)
        continue;
      for (int column = slot.column - 1; column <= slot.column + 1; column++) begin
        bit found;
        if (column < 0 || column >= COLUMNS)
          continue;
        word = column / 4;
        found = 0;
        foreach (slot.read_bank[k])
          if (slot.read_bank[k] == bank_of(row, word) && slot.read_address[k] == address_of(row, word))
            found = 1;
        if (!found)
          fail($sformatf("%s: word %0d of row %0d (column %0d) not read", describe(slot), word, row, column));
      end
    end
    // Require the write of the own lane with the new stamp
    if (slot.writes == 1) begin
      word = slot.column / 4;
      if (slot.write_bank != bank_of(slot.row, word) || slot.write_address != address_of(slot.row, word))
        fail($sformatf("%s: written at bank %0d address %0d, bank %0d address %0d expected", describe(slot),
                       slot.write_bank, slot.write_address, bank_of(slot.row, word),
                       address_of(slot.row, word)));
      if (slot.write_mask != (64'hffff << (16 * (slot.column % 4))))
        fail($sformatf("%s: write mask %h, lane %0d alone expected", describe(slot), slot.write_mask,
                       slot.column % 4));
      else if (slot.write_data[16 * (slot.column % 4) +: 16] != slot.stamp)
        fail($sformatf("%s: stamp %0d written, %0d expected", describe(slot),
                       slot.write_data[16 * (slot.column % 4) +: 16], slot.stamp));
    end
  endfunction

  // Note a bank's scrub read in a cycle that accepts events, and check its distance to the one before
  function automatic void note_scrub_read(int bank);
    longint apart;
    if (dut.u_tsmem.accepting !== 1'b1)
      return;
    bank_scrub_reads[bank]++;
    if (last_scrub_read[bank] >= 0) begin
      apart = counted_cycles - last_scrub_read[bank];
      if (closest_scrub[bank] < 0 || apart < closest_scrub[bank])
        closest_scrub[bank] = apart;
      if (apart < SCRUB_CLOSEST) begin
        close_scrub_reads[bank]++;
        if (close_scrub_reads[bank] == 1)
          fail($sformatf("bank %0d: scrub reads %0d cycles apart, %0d at the closest allowed", bank, apart,
                         SCRUB_CLOSEST));
      end
    end
    last_scrub_read[bank] = counted_cycles;
  endfunction

  // Count each cycle's accesses after the clear, then follow the slots
  always @(negedge clk) begin
    if (counting) begin
      counted_cycles++;
      // Count the cycles that accept events; a pause starts the scrub's intervals afresh
      if (dut.u_tsmem.accepting === 1'b1) begin
        accepting_cycles++;
      end else begin
        for (int bank = 0; bank < BANKS; bank++)
          last_scrub_read[bank] = -1;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (macro_test[bank] !== 1'b0)
          fail($sformatf("bank %0d: memory test enable not low", bank));
        if (macro_enable[bank] === 1'b1) begin
          if (scrub_read[bank] === 1'b1 || scrub_write[bank] === 1'b1) begin
            if (macro_write[bank] === 1'b1) begin
              scrub_writes++;
            end else begin
              scrub_reads++;
              note_scrub_read(bank);
            end
          end else if (slot_left > 0) begin
            if (macro_write[bank] === 1'b1) begin
              slot.writes++;
              slot.write_bank    = bank;
              slot.write_address = int'(macro_address[bank]);
              slot.write_mask    = macro_mask[bank];
              slot.write_data    = macro_data[bank];
            end else begin
              slot.reads++;
              slot.read_bank.push_back(bank);
              slot.read_address.push_back(int'(macro_address[bank]));
            end
          end else begin
            fail($sformatf("bank %0d: %s at address %0d outside any slot and not the scrub's", bank,
                           (macro_write[bank] === 1'b1) ? "write" : "read", macro_address[bank]));
          end
        end else if (macro_enable[bank] !== 1'b0) begin
          fail($sformatf("bank %0d: macro enable unknown", bank));
        end
      end
      if (slot_left > 0) begin
        slot_left--;
        if (slot_left == 0)
          finish_slot();
      end
      if (dut.u_tsmem.event_take === 1'b1) begin
        if (slot_left > 0)
          fail($sformatf("%s: next event taken before its slot ended", describe(slot)));
        if (accepted.size() == 0) begin
          fail("event taken that the port never accepted");
        end else begin
          logic [31:0] word;
          word = accepted.pop_front();
          if (dut.u_tsmem.event_data !== word)
            fail($sformatf("event %0d: taken as %h, accepted as %h", taken, dut.u_tsmem.event_data, word));
          start_slot(word);
          slot_left = 3;
          if (taken % PROGRESS_STEP == 0)
            $display("memory accesses: %0d events taken, %0d scrub reads so far", taken, scrub_reads);
        end
      end
    end
  end

  // Capture gates
  bit     capture_started;
  longint capture_checked;
  logic   read_before     [BANKS];
  logic   test_before     [BANKS];
  longint capture_cycles  [BANKS];
  longint capture_reads   [BANKS];
  longint capture_faults  [BANKS];

  function automatic void capture_fault(int bank, logic enable, logic read);
    capture_faults[bank]++;
    if (capture_faults[bank] <= REPORT_LIMIT)
      $display("memory accesses FAIL bank %0d: capture enable %b in cycle %0d after a cycle with read %b",
               bank, enable, cycle, read);
    else if (capture_faults[bank] == REPORT_LIMIT + 1)
      $display("memory accesses FAIL bank %0d: further capture enable faults counted but not shown", bank);
  endfunction

  // Compare each gate's enable with the cycle before, from the second cycle out of reset. The first
  // cycle is skipped because the enable register still holds its reset value there.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      capture_started = 0;
    end else begin
      if (capture_started) begin
        if (capture_checked == 0)
          $display("memory accesses: capture gates checked from cycle %0d", cycle);
        capture_checked++;
        for (int bank = 0; bank < BANKS; bank++) begin
          logic expected;
          expected = read_before[bank] || test_before[bank];
          if (capture_enable[bank] === 1'b1)
            capture_cycles[bank]++;
          if (read_before[bank] === 1'b1)
            capture_reads[bank]++;
          if ($isunknown(expected) || capture_enable[bank] !== expected)
            capture_fault(bank, capture_enable[bank], read_before[bank]);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        read_before[bank] = macro_enable[bank] && !macro_write[bank];
        test_before[bank] = macro_test[bank];
      end
      capture_started = 1;
    end
  end

  // Take results at random
  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid === 1'b1 && out_ready === 1'b1)
        results++;
      out_ready <= ($urandom_range(0, 99) < 85);
    end
  end

  // Table helpers
  function automatic string left(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string right(longint value, int width);
    string padded;
    padded = $sformatf("%0d", value);
    while (padded.len() < width)
      padded = {" ", padded};
    return padded;
  endfunction

  // Print the classes
  task automatic summary();
    string lane_names [2] = '{"c-1 in lane 0 or 1", "c-1 in lane 2 or 3"};
    string kind;
    $display("memory accesses: %s %s %s %s  events   reads  writes", left("class", 18), left("row", 4),
             left("kind", 5), left("outcome", 7));
    for (int lane_group = 0; lane_group < 2; lane_group++)
      for (int parity = 0; parity < 2; parity++)
        for (int owned = 1; owned >= 0; owned--)
          for (int dropped = 0; dropped < 2; dropped++) begin
            $display("memory accesses: %s %s %s %s %s %s %s", lane_names[lane_group],
                     left(parity ? "odd" : "even", 4), left(owned ? "owned" : "copy", 5),
                     left(dropped ? "dropped" : "kept", 7),
                     right(class_events[lane_group][parity][owned][dropped], 7),
                     right(class_reads[lane_group][parity][owned][dropped], 7),
                     right(class_writes[lane_group][parity][owned][dropped], 7));
            if (class_events[lane_group][parity][owned][dropped] == 0)
              fail($sformatf("no event of class %s, %s row, %s, %s", lane_names[lane_group],
                             parity ? "odd" : "even", owned ? "owned" : "copy",
                             dropped ? "dropped" : "kept"));
          end
    foreach (DIRECTED_COLUMNS[c]) begin
      $display("memory accesses: column %0d, %0d events", DIRECTED_COLUMNS[c],
               column_events[DIRECTED_COLUMNS[c]]);
      if (column_events[DIRECTED_COLUMNS[c]] == 0)
        fail($sformatf("no event at column %0d", DIRECTED_COLUMNS[c]));
    end
    $display("memory accesses: scrub, %0d reads and %0d writes in %0d cycles, kept apart", scrub_reads,
             scrub_writes, counted_cycles);
  endtask

  // Check each bank's scrub reads against the rate of one every SCRUB_PACE cycles
  task automatic check_scrub_rate();
    longint allowed;
    allowed = accepting_cycles / SCRUB_PACE + 1;
    $display("memory accesses: scrub rate, %0d cycles accepting events, at most %0d reads a bank allowed",
             accepting_cycles, allowed);
    for (int bank = 0; bank < BANKS; bank++) begin
      string closest;
      closest = (closest_scrub[bank] < 0) ? "no interval"
                                          : $sformatf("closest %0d cycles apart", closest_scrub[bank]);
      $display("memory accesses: scrub rate, bank %0d: %0d reads, %s, %0d intervals under %0d", bank,
               bank_scrub_reads[bank], closest, close_scrub_reads[bank], SCRUB_CLOSEST);
      if (bank_scrub_reads[bank] > allowed)
        fail($sformatf("bank %0d: %0d scrub reads in %0d cycles accepting events, at most %0d allowed", bank,
                       bank_scrub_reads[bank], accepting_cycles, allowed));
      if (bank_scrub_reads[bank] < 2)
        fail($sformatf("bank %0d: %0d scrub reads while accepting events, no interval measured", bank,
                       bank_scrub_reads[bank]));
    end
  endtask

  // Print each bank's captures and reads, and count the enable faults into the verdict
  task automatic check_captures();
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("memory accesses: bank %0d captured in %0d cycles after %0d reads, %0d cycles checked", bank,
               capture_cycles[bank], capture_reads[bank], capture_checked);
      if (capture_reads[bank] == 0)
        fail($sformatf("bank %0d: no read before a checked cycle, capture gate not exercised", bank));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (capture_faults[bank] > 0) begin
        $display("memory accesses FAIL bank %0d: capture enable wrong in %0d of %0d cycles", bank,
                 capture_faults[bank], capture_checked);
        errors += int'(capture_faults[bank]);
      end
    end
  endtask

  // Run
  initial begin
    logic [79:0] frame;
    int          quiet;
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    cfg_load = 1'b0;
    cfg_data = 1'b0;
    counting = 0;
    slot_left = 0;
    taken = 0;
    owned_taken = 0;
    scrub_reads = 0;
    scrub_writes = 0;
    counted_cycles = 0;
    results = 0;
    accepting_cycles = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_scrub_reads[bank]  = 0;
      last_scrub_read[bank]   = -1;
      closest_scrub[bank]     = -1;
      close_scrub_reads[bank] = 0;
      capture_cycles[bank]    = 0;
      capture_reads[bank]     = 0;
      capture_faults[bank]    = 0;
    end
    capture_checked = 0;
    for (int row = 0; row < ROWS; row++)
      for (int column = 0; column < COLUMNS; column++)
        stamps[row][column] = 16'd0;
    if (!$value$plusargs("random_events=%d", random_events))
      random_events = 4000;
    build_offers();
    $display("memory accesses: %0d events over %0d stamp units, REFRACTORY %0d", offers.size(), span,
             REFRACTORY);
    // Keep every stamp younger than the scrub's age, so that no scrub write is expected
    if (span > 40000)
      fail($sformatf("events span %0d stamp units, too many for a run without stale stamps", span));

    // Reset and wait for the clear
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      wait (st_clear_done === 1'b1);
      begin
        repeat (CLEAR_LIMIT) @(posedge clk);
        fail($sformatf("st_clear_done not high %0d cycles after reset", CLEAR_LIMIT));
        $display("memory accesses: FAIL");
        $finish;
      end
    join_any
    disable fork;
    @(negedge clk);
    counting = 1;
    $display("memory accesses: banks cleared at cycle %0d", cycle);

    // Configure the idle partition
    wait (st_idle === 1'b1);
    frame = '0;
    frame[10:3]  = 8'd100;
    frame[26:11] = 16'd64;
    frame[42:27] = 16'(REFRACTORY);
    send_frame(frame);
    if (dut.u_cfg.refractory !== 16'(REFRACTORY))
      fail($sformatf("configuration not applied: REFRACTORY %0d", dut.u_cfg.refractory));

    // Offer each event after its gap, held until taken
    foreach (offers[index]) begin
      repeat (offers[index].gap) @(posedge clk);
      in_valid <= 1'b1;
      in_data  <= offers[index].word;
      do
        @(posedge clk);
      while (in_ready !== 1'b1);
      accepted.push_back(offers[index].word);
      in_valid <= 1'b0;
    end

    // Wait for the last slot and result
    quiet = 0;
    for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT && quiet < 50; wait_cycles++) begin
      @(negedge clk);
      quiet = (st_idle === 1'b1 && slot_left == 0) ? quiet + 1 : 0;
    end
    if (quiet < 50)
      fail("partition not idle after the last event");
    counting = 0;
    if (taken != offers.size())
      fail($sformatf("%0d events taken, %0d offered", taken, offers.size()));
    if (results != owned_taken)
      fail($sformatf("%0d results for %0d owned events", results, owned_taken));
    if (scrub_reads == 0)
      fail("no scrub read seen: the scrub's accesses were not told apart");
    if (scrub_writes != 0)
      fail($sformatf("%0d scrub writes, though no stamp grew stale", scrub_writes));

    summary();
    check_scrub_rate();
    check_captures();
    $display("memory accesses: %0d events taken, %0d owned, %0d results", taken, owned_taken, results);
    if (errors == 0)
      $display("memory accesses: PASS");
    else
      $display("memory accesses: FAIL, %0d faults", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1;
    #((offers.size() * 40 + 50000) * 10);
    $display("memory accesses FAIL: time-out");
    $display("memory accesses: FAIL");
    $finish;
  end

endmodule
