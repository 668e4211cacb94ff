// Slice unit bench: slices, banks and jumps of the slice index, each record checked as it streams
`timescale 1ns/1ps

module ofp_slice_tb;

  localparam int JUMP_CYCLES = 6;
  localparam int EVENT_LIMIT = 400;

  logic        clk;
  logic        rst_n;
  logic [31:0] slice_len;
  logic        flow_ok;
  logic        close_request;
  logic        discard;
  logic        event_valid;
  logic [31:0] event_time;
  logic        event_go;
  logic        event_bank;
  logic        event_count;
  logic        take;
  logic        take_hold;
  logic [1:0]  update_done;
  logic [1:0][2:0] retired;
  logic        stream_ready;
  logic        stream_bank;
  logic [23:0] stream_index;
  logic [31:0] stream_start;
  logic        stream_count;
  logic        stream_done;
  logic        partitions_empty;
  logic        flow_drained;
  logic [31:0] slice_index;

  ofp_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_len        (slice_len),
    .flow_ok          (flow_ok),
    .close_request    (close_request),
    .discard          (discard),
    .event_valid      (event_valid),
    .event_time       (event_time),
    .event_go         (event_go),
    .event_bank       (event_bank),
    .event_count      (event_count),
    .take             (take),
    .update_done      (update_done),
    .retired          (retired),
    .stream_ready     (stream_ready),
    .stream_bank      (stream_bank),
    .stream_index     (stream_index),
    .stream_start     (stream_start),
    .stream_count     (stream_count),
    .stream_done      (stream_done),
    .partitions_empty (partitions_empty),
    .flow_drained     (flow_drained),
    .slice_index      (slice_index)
  );

  // Reporting
  int errors;
  int decisions;
  int jumps;
  int worst_jump_cycles;
  int worst_other_cycles;
  int last_cycles;
  string phase;

  function automatic void fail(string message);
    errors++;
    $display("slice unit FAIL %s: %s (%0t)", phase, message, $time);
    if (errors >= 20) begin
      $display("slice unit FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("slice unit %s: %s", phase, message);
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // Router and partitions: every event that may go is taken, and its result returns a cycle later
  assign take     = event_go & !take_hold;
  assign retired  = '0;
  assign partitions_empty = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_done <= '0;
    end else begin
      update_done <= take ? (2'b01 << event_bank) : 2'b00;
    end
  end

  // Expected slices
  typedef struct {
    logic [31:0] index;
    logic [31:0] start;
    logic        bank;
  } record_t;

  bit          have_reference;
  bit          reference_closed;
  logic [31:0] reference_index;
  logic [31:0] reference_start;
  logic        last_bank;
  bit          bank_busy [2];
  record_t     unstreamed [$];

  // Slice 0 takes bank 0 after a reset or discard
  function automatic void forget_slices();
    have_reference = 0;
    reference_closed = 0;
    last_bank = 1'b1;
    bank_busy[0] = 0;
    bank_busy[1] = 0;
    unstreamed.delete();
  endfunction

  // Slice of an event at t under a given SLICE_LEN, leaving the expected state alone
  function automatic void slice_of(logic [31:0] t, logic [31:0] length, output logic [31:0] index,
                                   output logic [31:0] start);
    logic [31:0]     d;
    longint unsigned n;
    index = reference_index;
    start = reference_start;
    if (!have_reference) begin
      index = '0;
      start = t;
      return;
    end
    d = t - reference_start;
    if (d[31] || d < length)
      return;
    n = longint'(d) / longint'(length);
    index = reference_index + 32'(n);
    start = reference_start + 32'(n * longint'(length));
  endfunction

  // Apply the slice rules to an event at t, as the interface specification states them. A new slice
  // takes the bank other than the last opened slice's, and so does an open slice's index again after
  // the park time-out closed it.
  function automatic bit expect_slice(logic [31:0] t, logic [31:0] length, output longint unsigned jump);
    logic [31:0] d;
    record_t     opened;
    jump = 0;
    if (!have_reference) begin
      have_reference  = 1;
      reference_index = '0;
      reference_start = t;
    end else begin
      d = t - reference_start;
      if ((d[31] || d < length) && !reference_closed)
        return 0;
      if (!d[31] && d >= length) begin
        jump = longint'(d) / longint'(length);
        reference_index = reference_index + 32'(jump);
        reference_start = reference_start + 32'(jump * longint'(length));
      end
    end
    reference_closed = 0;
    last_bank = !last_bank;
    opened.index = reference_index;
    opened.start = reference_start;
    opened.bank  = last_bank;
    unstreamed.push_back(opened);
    return 1;
  endfunction

  // Stream: each closed slice is held for stream_hold cycles, and its record is checked as it starts
  int   stream_hold;
  int   stream_left;
  bit   streaming;
  logic streaming_bank;
  int   tensors;

  // A bank is free again from the cycle after its tensor ends, as the unit sees stream_done
  always @(posedge clk) begin
    if (rst_n && !discard && stream_done)
      bank_busy[streaming_bank] = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_done <= 1'b0;
      streaming   <= 1'b0;
      stream_left <= 0;
    end else if (discard) begin
      stream_done <= 1'b0;
      streaming   <= 1'b0;
    end else begin
      stream_done <= 1'b0;
      if (streaming) begin
        if (stream_left == 0) begin
          stream_done <= 1'b1;
          streaming   <= 1'b0;
        end else begin
          stream_left <= stream_left - 1;
        end
      end else if (stream_ready && !stream_done) begin
        check_record();
        streaming   <= 1'b1;
        stream_left <= stream_hold;
      end
    end
  end

  function automatic void check_record();
    record_t expected;
    tensors++;
    if (unstreamed.size() < (reference_closed ? 1 : 2)) begin
      fail($sformatf("slice %0d streamed while it should be open or unknown", stream_index));
      return;
    end
    expected = unstreamed.pop_front();
    streaming_bank = expected.bank;
    if (stream_index !== expected.index[23:0] || stream_start !== expected.start)
      fail($sformatf("slice record index %0d start %0d, expected index %0d start %0d", stream_index, stream_start,
                     expected.index[23:0], expected.start));
    if (stream_bank !== expected.bank)
      fail($sformatf("slice %0d streamed from bank %0d, expected bank %0d", stream_index, stream_bank,
                     expected.bank));
  endfunction

  // Offer an event at t and wait until it is taken. A negative expect_cycles leaves the count unchecked.
  // Past its division, an event that opens a slice may wait only while the slice's bank is busy.
  task automatic offer(logic [31:0] t, int expect_cycles, string label);
    longint unsigned jump;
    bit              opens;
    int              cycles;
    int              divide_cycles;
    bit              reported;
    logic            bank;
    opens = expect_slice(t, slice_len, jump);
    bank = last_bank;
    divide_cycles = (jump >= 2) ? JUMP_CYCLES : 0;
    event_time  = t;
    event_valid = 1'b1;
    cycles = 0;
    reported = 0;
    @(negedge clk);
    while (!take) begin
      if (opens && !reported && cycles >= divide_cycles && !bank_busy[bank]) begin
        fail($sformatf("%s: event at %0d waits in cycle %0d with bank %0d free", label, t, cycles, bank));
        reported = 1;
      end
      cycles++;
      if (cycles > EVENT_LIMIT) begin
        fail($sformatf("%s: event at %0d not taken after %0d cycles", label, t, cycles));
        event_valid = 1'b0;
        return;
      end
      @(negedge clk);
    end
    if (event_bank !== bank)
      fail($sformatf("%s: event at %0d goes to bank %0d, expected bank %0d", label, t, event_bank, bank));
    @(posedge clk);
    #1;
    event_valid = 1'b0;
    if (opens)
      bank_busy[bank] = 1;
    last_cycles = cycles;
    decisions++;
    if (slice_index !== reference_index)
      fail($sformatf("%s: event at %0d in slice %0d, expected %0d", label, t, slice_index, reference_index));
    if (jump >= 2)
      jumps++;
    if (expect_cycles >= 0) begin
      if (jump >= 2 && cycles > worst_jump_cycles)
        worst_jump_cycles = cycles;
      if (jump < 2 && cycles > worst_other_cycles)
        worst_other_cycles = cycles;
      if (cycles != ((jump >= 2) ? expect_cycles : 0))
        fail($sformatf("%s: decision took %0d cycles, expected %0d", label, cycles, (jump >= 2) ? expect_cycles : 0));
    end
    if (label != "")
      note($sformatf("%s: t %0d, SLICE_LEN %0d, %s, n %0d, slice %0d from %0d, %0d cycles", label, t, slice_len,
                     opens ? "opens" : "open slice", jump, reference_index, reference_start, cycles));
  endtask

  // Wait until every closed slice has streamed, so that the next decision finds its bank free
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 3) begin
      @(posedge clk);
      #1;
      quiet = (stream_ready || streaming || stream_done) ? 0 : quiet + 1;
    end
  endtask

  // Offer the event d after the open slice's start, with its bank free
  task automatic offer_at(logic [31:0] d, string label);
    settle();
    offer(reference_start + d, JUMP_CYCLES, label);
  endtask

  task automatic set_length(logic [31:0] length);
    settle();
    slice_len = length;
  endtask

  task automatic restart(logic [31:0] t, logic [31:0] length);
    set_length(length);
    discard = 1'b1;
    @(posedge clk);
    #1;
    discard = 1'b0;
    forget_slices();
    offer(t, 0, "");
  endtask

  // Cases
  task automatic run_jumps_at_one();
    longint unsigned jumps_list [6] = '{2, 3, 4, 101, 65537, 64'h7FFF_FFFF};
    phase = "SLICE_LEN 1";
    restart(32'hFFFF_FFF0, 32'd1);
    foreach (jumps_list[i])
      offer_at(32'(jumps_list[i]), $sformatf("jump %0d", jumps_list[i]));
    offer_at(32'h8000_0000, "d of 2^31");
    offer_at(32'h7FFF_FFFF, "d of 2^31 - 1");
  endtask

  task automatic run_jumps_at_lengths();
    longint unsigned jumps_list [6] = '{2, 3, 4, 101, 65537, 64'h7FFF_FFFF};
    logic [31:0]     lengths [6] = '{32'd3, 32'd10_000, 32'd1_000_003, 32'h0001_0000, 32'h1FFF_FFFF, 32'h3FFF_FFFF};
    longint unsigned d;
    phase = "other SLICE_LEN";
    foreach (lengths[k]) begin
      restart(32'h1234_5678 * (k + 1), lengths[k]);
      foreach (jumps_list[i]) begin
        d = jumps_list[i] * longint'(lengths[k]);
        if (d < 64'h8000_0000)
          offer_at(32'(d), $sformatf("jump %0d", jumps_list[i]));
        d = d + longint'(lengths[k]) - 1;
        if (d < 64'h8000_0000)
          offer_at(32'(d), $sformatf("jump %0d with SLICE_LEN - 1 over", jumps_list[i]));
      end
      offer_at(32'h7FFF_FFFF, "d of 2^31 - 1");
      offer_at(32'h8000_0000, "d of 2^31");
    end
  endtask

  // d just below, at and above multiples of SLICE_LEN, from the largest jump down to the next slice
  task automatic run_multiples();
    logic [31:0]     lengths [8] = '{32'd1, 32'd2, 32'd7, 32'd10_000, 32'h0010_0001, 32'h1FFF_FFFF, 32'h2AAA_AAAB,
                                     32'h3FFF_FFFF};
    longint unsigned limit;
    longint unsigned d;
    int              checked;
    phase = "multiples";
    foreach (lengths[k]) begin
      restart(32'hF000_0000 + 32'(k), lengths[k]);
      checked = 0;
      limit = 64'h7FFF_FFFF / longint'(lengths[k]);
      for (longint unsigned multiple = 1; multiple <= limit; multiple = (multiple < 8) ? multiple + 1 : multiple * 5 + 3) begin
        for (int offset = -1; offset <= 1; offset++) begin
          d = longint'(multiple) * longint'(lengths[k]) + offset;
          if (d < 64'h8000_0000) begin
            offer_at(32'(d), "");
            checked++;
          end
        end
      end
      offer_at(32'(limit * longint'(lengths[k])), "");
      note($sformatf("SLICE_LEN %0d: %0d events around multiples up to %0d", lengths[k], checked + 1, limit));
    end
  endtask

  // SLICE_LEN so long that no jump can happen
  task automatic run_long_lengths();
    phase = "long SLICE_LEN";
    restart(32'h0000_0100, 32'h7FFF_FFFF);
    offer_at(32'h7FFF_FFFE, "SLICE_LEN - 1");
    offer_at(32'h7FFF_FFFF, "SLICE_LEN");
    offer_at(32'h8000_0000, "d of 2^31");
    offer_at(32'hFFFF_FFFF, "d of 2^32 - 1");
    set_length(32'hFFFF_FFFF);
    offer_at(32'h7FFF_FFFF, "d of 2^31 - 1");
    offer_at(32'h8000_0000, "d of 2^31");
    offer_at(32'hFFFF_FFFE, "d of 2^32 - 2");
  endtask

  // Random lengths and differences, one at a time and then back to back with slow streams
  function automatic logic [31:0] random_length();
    logic [31:0] length;
    length = $urandom() >> $urandom_range(31, 0);
    return (length == 0) ? 32'd1 : length;
  endfunction

  function automatic logic [31:0] random_difference(logic [31:0] length);
    longint unsigned multiple;
    case ($urandom_range(3, 0))
      0: return $urandom();
      1: return $urandom() >> $urandom_range(31, 1);
      default: begin
        multiple = longint'($urandom()) >> $urandom_range(31, 0);
        return 32'(multiple * longint'(length) + longint'($urandom_range(2, 0)) - 1);
      end
    endcase
  endfunction

  task automatic run_random(int count);
    phase = "random";
    restart($urandom(), random_length());
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(9, 0) == 0)
        set_length(random_length());
      offer_at(random_difference(slice_len), "");
    end
    note($sformatf("%0d events, one at a time", count));
    phase = "back to back";
    stream_hold = 30;
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(19, 0) == 0)
        slice_len = random_length();
      offer(reference_start + random_difference(slice_len), -1, "");
    end
    stream_hold = 1;
    settle();
    note($sformatf("%0d events back to back, tensors held 30 cycles", count));
  endtask

  // A SLICE_LEN write in mid-division takes effect from the next decision on
  task automatic run_length_change();
    logic [31:0] length;
    bit          written;
    phase = "SLICE_LEN write";
    restart(32'h0000_5000, 32'd1000);
    for (int delay = 0; delay <= JUMP_CYCLES + 1; delay++) begin
      length = (delay % 2 == 0) ? 32'd999 : 32'd1000;
      settle();
      if (delay == 0)
        slice_len = length;
      written = 0;
      fork
        begin
          repeat (delay) @(posedge clk);
          #1;
          slice_len = length;
          written = 1;
        end
      join_none
      offer(reference_start + 32'd3_456_789 + 32'(delay), JUMP_CYCLES, $sformatf("written %0d cycles after the event", delay));
      wait (written);
      offer_at(32'd2_500 * (delay + 2), $sformatf("next event with %0d", slice_len));
    end
  endtask

  // A jump closes a slice whose tensor takes 40 cycles, with the slice before it streamed. Even and
  // odd jumps alike find their bank free. The next slice then takes the closed slice's bank and waits
  // for its tensor alone.
  task automatic run_jumps_alone();
    int waits;
    phase = "jump alone";
    restart(32'h0000_0010, 32'd100);
    stream_hold = 40;
    waits = 0;
    for (int n = 2; n <= 9; n++) begin
      settle();
      offer(reference_start + 32'd100 * 32'(n) + 32'd7, JUMP_CYCLES, $sformatf("jump %0d closing a slice with a 40-cycle tensor", n));
      offer(reference_start + 32'd100, -1, "next slice while the closed slice streams");
      if (last_cycles == 0 || last_cycles > stream_hold + 2)
        fail($sformatf("next slice into a streaming bank took %0d cycles", last_cycles));
      else
        waits++;
    end
    stream_hold = 1;
    settle();
    note($sformatf("jumps of 2 to 9 slices without a bank wait, %0d next slices waited for a tensor", waits));
  endtask

  // The park time-out closes the open slice, and an event of its index opens it again in the other
  // bank without waiting for the closed slice's tensor
  task automatic run_time_out();
    phase = "time-out";
    restart(32'h0300_0000, 32'd1000);
    stream_hold = 40;
    for (int round = 0; round < 4; round++) begin
      settle();
      offer(reference_start + 32'd10, 0, "event of the open slice");
      @(posedge clk);
      #1;
      close_request = 1'b1;
      reference_closed = 1;
      @(posedge clk);
      #1;
      close_request = 1'b0;
      repeat (3) @(posedge clk);
      #1;
      if (!streaming)
        fail("the timed-out slice did not stream");
      offer(reference_start + 32'd20, 0, "event of the timed-out slice's index while it streams");
      if (round % 2 == 1) begin
        settle();
        offer(reference_start + 32'd1000 * 32'(round + 2), JUMP_CYCLES, "jump from the reopened slice");
      end
    end
    stream_hold = 1;
    settle();
  endtask

  // One event a slice, slices of 100 and tensors of 40 cycles. Offered back to back, each event
  // waits for the tensor of the slice two before its own, and with 60 cycles between events none
  // waits. The offer checks that no event waits once its bank is free.
  task automatic run_short_slices();
    int waits;
    phase = "short slices";
    restart(32'h0400_0000, 32'd100);
    stream_hold = 40;
    waits = 0;
    for (int k = 1; k <= 12; k++) begin
      offer(reference_start + 32'd100 + 32'd3, -1, "back to back");
      if (last_cycles > 0)
        waits++;
    end
    note($sformatf("12 slices back to back, %0d events waited for the other bank", waits));
    if (waits < 10)
      fail($sformatf("only %0d of 12 back-to-back slices waited for the tensor two slices before", waits));
    for (int k = 1; k <= 12; k++) begin
      repeat (60) @(posedge clk);
      #1;
      offer(reference_start + 32'd100 + 32'd3, 0, "60 cycles apart");
    end
    note("12 slices 60 cycles apart, none waited");
    stream_hold = 1;
    settle();
  endtask

  // SLICE_LEN written while an event waits for its bank gives the old or the new length's slice, and
  // the reference slice stays until the event is taken
  task automatic offer_during_wait(logic [31:0] t, logic [31:0] length, int delay, string label);
    logic [31:0]     old_length;
    logic [31:0]     old_index;
    logic [31:0]     old_start;
    logic [31:0]     new_index;
    logic [31:0]     new_start;
    logic [31:0]     held_index;
    longint unsigned jump;
    int              cycles;
    bit              moved;
    logic            bank;
    old_length = slice_len;
    slice_of(t, old_length, old_index, old_start);
    slice_of(t, length, new_index, new_start);
    held_index = slice_index;

    // Expect the old length's slice, since the closed slice may stream as the event is taken
    bank = !last_bank;
    void'(expect_slice(t, old_length, jump));
    fork
      begin
        repeat (delay) @(posedge clk);
        #1;
        slice_len = length;
      end
    join_none
    event_time  = t;
    event_valid = 1'b1;
    cycles = 0;
    moved = 0;
    @(negedge clk);
    while (!take) begin
      if (slice_index !== held_index)
        moved = 1;
      cycles++;
      if (cycles > EVENT_LIMIT) begin
        fail($sformatf("%s: event at %0d not taken after %0d cycles", label, t, cycles));
        event_valid = 1'b0;
        return;
      end
      @(negedge clk);
    end
    if (event_bank !== bank)
      fail($sformatf("%s: event at %0d goes to bank %0d, expected bank %0d", label, t, event_bank, bank));
    @(posedge clk);
    #1;
    event_valid = 1'b0;
    decisions++;
    if (moved)
      fail($sformatf("%s: the reference slice moved from %0d while the event waited", label, held_index));
    if (cycles <= delay)
      fail($sformatf("%s: event taken after %0d cycles, before the write", label, cycles));

    // Follow the new length's outcome if the unit chose it, so that the records stay checked
    if (slice_index === new_index && slice_index !== old_index) begin
      reference_index = new_index;
      reference_start = new_start;
      unstreamed[$].index = new_index;
      unstreamed[$].start = new_start;
    end else if (slice_index !== old_index) begin
      fail($sformatf("%s: event at %0d in slice %0d, neither %0d (old length) nor %0d (new length)", label, t,
                     slice_index, old_index, new_index));
    end
    bank_busy[bank] = 1;
    note($sformatf("%s: SLICE_LEN %0d written %0d cycles into a wait of %0d, slice %0d (slice %0d from %0d by the old length, %0d from %0d by the new)",
                   label, length, delay, cycles, slice_index, old_index, old_start, new_index, new_start));
  endtask

  // Slice 0 starts at 0 and slice 1 closes it, whose tensor then streams for 300 cycles. The event of
  // a later slice waits for bank 0 while SLICE_LEN is written at each delay.
  task automatic run_length_during_wait();
    logic [31:0] lengths [2] = '{32'd3_000, 32'd5_000};
    int          delays [6] = '{0, 1, 3, JUMP_CYCLES, JUMP_CYCLES + 1, 100};
    phase = "SLICE_LEN write in a bank wait";
    foreach (lengths[k])
      foreach (delays[i])
        for (int jumping = 0; jumping < 2; jumping++) begin
          restart(32'd0, 32'd10_000);
          stream_hold = 300;
          offer(32'd10_005, 0, "");
          offer_during_wait(jumping ? 32'd35_000 : 32'd25_000, lengths[k], delays[i],
                            jumping ? "jump of 2" : "next slice");
          stream_hold = 1;
          settle();
        end
  endtask

  // Park and wake discard the slices, and resets clear them, in the middle of a division. The jump has
  // already closed the open slice, which may start its tensor before the discard.
  task automatic run_interruptions();
    logic [31:0]     t;
    longint unsigned jump;
    phase = "interruptions";
    for (int delay = 1; delay < JUMP_CYCLES; delay++) begin
      restart(32'h0100_0000, 32'd10_000);
      settle();
      t = reference_start + 32'd123_456_789;
      void'(expect_slice(t, slice_len, jump));
      event_time  = t;
      event_valid = 1'b1;
      repeat (delay) @(posedge clk);
      #1;
      take_hold = 1'b1;
      discard   = 1'b1;
      @(posedge clk);
      #1;
      discard   = 1'b0;
      take_hold = 1'b0;
      forget_slices();
      event_valid = 1'b0;
      offer(t, 0, $sformatf("event again after a discard %0d cycles into its division", delay));
      if (reference_index !== 0 || slice_index !== 0)
        fail("discard left a slice index");

      restart(32'h0200_0000, 32'd10_000);
      settle();
      t = reference_start + 32'd98_765_432;
      void'(expect_slice(t, slice_len, jump));
      event_time  = t;
      event_valid = 1'b1;
      repeat (delay) @(posedge clk);
      #1;
      rst_n = 1'b0;
      event_valid = 1'b0;
      repeat (2) @(posedge clk);
      #1;
      rst_n = 1'b1;
      forget_slices();
      if (slice_index !== 0 || event_go !== 1'b0)
        fail("reset left a slice or an event");
      offer(t, 0, $sformatf("event again after a reset %0d cycles into its division", delay));
    end
  endtask

  // Sequence, or one group of cases with +only=NAME
  string only;

  function automatic bit chosen(string name);
    return only == "" || only == name;
  endfunction

  initial begin
    int random_events;
    int seed;
    errors = 0;
    decisions = 0;
    jumps = 0;
    tensors = 0;
    worst_jump_cycles = 0;
    worst_other_cycles = 0;
    stream_hold = 1;
    phase = "reset";
    if (!$value$plusargs("events=%d", random_events))
      random_events = 2000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 7;
    if (!$value$plusargs("only=%s", only))
      only = "";
    if (only != "")
      note($sformatf("only the %s cases", only));
    void'($urandom(seed));
    note($sformatf("seed %0d, %0d random events in each random phase", seed, random_events));
    rst_n = 1'b0;
    slice_len = 32'd10_000;
    flow_ok = 1'b1;
    close_request = 1'b0;
    discard = 1'b0;
    take_hold = 1'b0;
    event_valid = 1'b0;
    event_time = '0;
    forget_slices();
    fork
      begin
        #(200ms);
        fail("watchdog: bench not finished after 200 ms");
        $finish;
      end
    join_none
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    if (chosen("ones"))
      run_jumps_at_one();
    if (chosen("lengths"))
      run_jumps_at_lengths();
    if (chosen("multiples"))
      run_multiples();
    if (chosen("long"))
      run_long_lengths();
    if (chosen("write"))
      run_length_change();
    if (chosen("alone"))
      run_jumps_alone();
    if (chosen("timeout"))
      run_time_out();
    if (chosen("short"))
      run_short_slices();
    if (chosen("wait_write"))
      run_length_during_wait();
    if (chosen("interruptions"))
      run_interruptions();
    if (chosen("random"))
      run_random(random_events);

    phase = "end";
    settle();
    note($sformatf("%0d decisions, %0d of them jumps, %0d tensors checked", decisions, jumps, tensors));
    $display("FIGURE jump_decision_cycles %0d", worst_jump_cycles);
    $display("FIGURE other_decision_cycles %0d", worst_other_cycles);
    if (errors == 0 && decisions > 0 && (only != "" || jumps > 0))
      $display("slice unit: PASS");
    else
      $display("slice unit: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
