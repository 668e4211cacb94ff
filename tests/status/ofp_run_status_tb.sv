// Run status bench
`timescale 1ns/1ps

module ofp_run_status_tb;
  import ofp_model_pkg::*;

  // Registers
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CTRL           = 8'h01;
  localparam logic [7:0] REG_SLICE_LEN      = 8'h02;
  localparam logic [7:0] REG_WINDOW         = 8'h04;
  localparam logic [7:0] REG_MIN_NEIGHBOURS = 8'h06;
  localparam logic [7:0] REG_FLOW_FLOOR     = 8'h07;
  localparam logic [7:0] REG_UNIT_CYCLES    = 8'h08;
  localparam logic [7:0] REG_PARK_TIMEOUT   = 8'h09;
  localparam logic [7:0] REG_PART_LOAD      = 8'h0A;
  localparam logic [7:0] REG_BIST_START     = 8'h0C;
  localparam logic [7:0] REG_STATUS         = 8'h10;

  // STATUS bits
  localparam logic [31:0] ST_RUN        = 32'h0000_0001;
  localparam logic [31:0] ST_PARKED     = 32'h0000_0002;
  localparam logic [31:0] ST_CLEAR_DONE = 32'h0000_0078;
  localparam logic [31:0] ST_PART_DONE  = 32'h0000_1E00;
  localparam logic [31:0] ST_PART_FAIL  = 32'h0001_E000;

  // Case settings
  localparam int          UNIT_CYCLES    = 1;
  localparam int          SLICE_LEN      = 20000;
  localparam int          FIRST_WINDOW   = 500;
  localparam int          FIRST_MINIMUM  = 1;
  localparam int          SECOND_WINDOW  = 5;
  localparam int          SECOND_MINIMUM = 4;
  localparam int          PARK_TIMEOUT   = 1_000_000;
  localparam logic [31:0] TIME_BASE      = 32'd1_000_000;
  localparam int          EVENT_CYCLES   = 8000;
  localparam int          EVENT_PERCENT  = 40;
  localparam int          JUMP_PERCENT   = 3;

  // Allowances in clk cycles
  localparam longint  SNAPSHOT_CYCLES = 2400;
  localparam longint  PARK_CHECK      = 4000;
  localparam longint  WAIT_LIMIT      = 60000;
  localparam realtime WATCHDOG        = 3ms;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ev_valid = 1'b0;
  logic        ev_ready;
  logic [63:0] ev_data = 64'd0;
  logic        tn_tvalid;
  logic [63:0] tn_tdata;
  logic        tn_tlast;
  logic        tn_tuser;
  logic        pw_req;
  logic        pw_ack;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [11:0] scan_out;

  longint   cycle = 0;
  int       failures = 0;
  ofp_model model;
  ofp_model first_model;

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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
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
    .rise_ps   (2_000_000),
    .fall_ps   (2_000_000),
    .jitter_ps (9_999)
  );

  function automatic void fail(string message);
    failures++;
    $display("run status FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic void note(string message);
    $display("run status: %s (cycle %0d)", message, cycle);
  endfunction

  // Clocks
  always #5ns clk = ~clk;

  initial begin
    #7.3ns;
    forever #20ns ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle++;

  // Ring master
  // Each slot holds {first byte, valid, data}. The cycle of a request's first byte and of a reply's last
  // byte are kept for the snapshot rules.
  logic [9:0] ring_tx [$];
  logic [7:0] ring_burst [$];
  logic [7:0] reply_bytes [$];
  int         replies = 0;
  longint     request_cycle;
  longint     last_byte_cycle;
  longint     reply_cycle;

  always @(posedge ring_clk) begin
    logic [9:0] slot;
    #4ns;
    slot = (ring_tx.size() > 0) ? ring_tx.pop_front() : 10'd0;
    if (slot[9])
      request_cycle = cycle;
    ring_in_valid = slot[8];
    ring_in_data = slot[7:0];
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_burst.push_back(ring_out_data);
      last_byte_cycle = cycle;
    end else if (ring_burst.size() > 0) begin
      reply_bytes = ring_burst;
      reply_cycle = last_byte_cycle;
      ring_burst.delete();
      replies++;
    end
  end

  // Send one frame and wait for its reply
  task automatic ring_access(input bit write, input logic [7:0] number, input logic [31:0] data,
                             output logic [31:0] value, output int status);
    int seen;
    int waited;
    seen = replies;
    ring_tx.push_back({2'b11, write ? 8'h40 : 8'h00});
    ring_tx.push_back({2'b01, number});
    for (int index = 0; index < 4; index++)
      ring_tx.push_back({2'b01, data[8 * index +: 8]});
    ring_tx.push_back({2'b01, 8'h00});
    ring_tx.push_back(10'd0);
    waited = 0;
    while (replies == seen && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    value = 32'd0;
    status = -1;
    if (replies == seen) begin
      fail($sformatf("no reply to register %h", number));
      return;
    end
    if (reply_bytes.size() != 7 || reply_bytes[0] !== 8'h80 || reply_bytes[1] !== number) begin
      fail($sformatf("reply to register %h of %0d bytes, op %h", number, reply_bytes.size(), reply_bytes[0]));
      return;
    end
    value = {reply_bytes[5], reply_bytes[4], reply_bytes[3], reply_bytes[2]};
    status = int'(reply_bytes[6]);
  endtask

  // Access a register, again while the node answers not ready or busy
  task automatic reg_access(input bit write, input logic [7:0] number, input logic [31:0] data,
                            output logic [31:0] value);
    int status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_access(write, number, data, value, status);
      if (status == 0) begin
        if (write && value !== data)
          fail($sformatf("write of register %h echoed %h", number, value));
        return;
      end
      if (status != 1 && status != 3) begin
        fail($sformatf("register %h answered status %0d", number, status));
        return;
      end
      repeat (4) @(posedge ring_clk);
    end
    fail($sformatf("register %h refused 400 times", number));
  endtask

  task automatic reg_write(logic [7:0] number, logic [31:0] data);
    logic [31:0] echo;
    reg_access(1, number, data, echo);
  endtask

  // Read STATUS, returning the cycle in which the read was sent
  logic [31:0] last_status;

  task automatic read_status(output logic [31:0] value, output longint sent);
    reg_access(0, REG_STATUS, 32'd0, value);
    sent = request_cycle;
    if (value !== last_status)
      note($sformatf("STATUS %h from a read sent at cycle %0d", value, sent));
    last_status = value;
  endtask

  // Poll until STATUS.RUN and every partition cleared, from a read sent not before the given cycle
  task automatic wait_running(longint not_before, string what);
    logic [31:0] status;
    longint      sent;
    int          stopped_reads;
    stopped_reads = 0;
    forever begin
      read_status(status, sent);
      if (sent >= not_before && (status & (ST_RUN | ST_CLEAR_DONE)) == (ST_RUN | ST_CLEAR_DONE))
        break;
      if (sent >= not_before)
        stopped_reads++;
      if (cycle > not_before + WAIT_LIMIT) begin
        fail($sformatf("%s: STATUS.RUN with every partition cleared not read within %0d cycles, STATUS %h",
                       what, WAIT_LIMIT, status));
        break;
      end
    end
    note($sformatf("%s: STATUS %h, %0d reads from cycle %0d before it", what, status, stopped_reads, not_before));
  endtask

  // Real time, one microsecond a cycle once UNIT_CYCLES 1 is in place
  function automatic logic [31:0] real_time_us();
    return TIME_BASE + 32'(cycle / UNIT_CYCLES);
  endfunction

  // Event source
  // Pixels are random over the whole sensor, but most events move to a neighbouring cell of the one
  // before. Uniform pixels at this rate leave a cell's neighbours empty, and no event would then show
  // which configuration the partitions hold.
  bit          source_on = 0;
  bit          offer_valid = 0;
  logic [63:0] offer;
  int          column = 0;
  int          row = 0;
  longint      accepted_events = 0;
  logic [31:0] first_time;

  function automatic logic [63:0] event_word(logic [31:0] t);
    logic [63:0] word;
    if ($urandom_range(99, 0) < JUMP_PERCENT) begin
      column = $urandom_range(319, 0);
      row = $urandom_range(179, 0);
    end else begin
      column = (column + 320 + $urandom_range(2, 0) - 1) % 320;
      row = (row + 180 + $urandom_range(2, 0) - 1) % 180;
    end
    word = 64'd0;
    word[31:0] = t;
    word[42:32] = 11'(column * 4 + $urandom_range(3, 0));
    word[52:43] = 10'(row * 4 + $urandom_range(3, 0));
    word[53] = 1'($urandom_range(1, 0));
    return word;
  endfunction

  task automatic offer_event();
    offer = event_word(real_time_us());
    offer_valid = 1;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #1ns;
      if (!offer_valid && source_on && $urandom_range(99, 0) < EVENT_PERCENT)
        offer_event();
      ev_valid = offer_valid;
      ev_data = offer;
      @(negedge clk);
      if (ev_valid && ev_ready === 1'b1) begin
        model.event_in(ev_data);
        first_model.event_in(ev_data);
        if (accepted_events == 0)
          first_time = ev_data[31:0];
        accepted_events++;
        offer_valid = 0;
      end
    end
  end

  // Tensor receiver
  tensor_t rx_tensor;
  tensor_t tensors [$];
  int      rx_beat = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && tn_tvalid === 1'b1) begin
      if (rx_beat == 0) begin
        if (tn_tuser !== 1'b1)
          fail("tensor without a header beat");
        rx_tensor.header = tn_tdata;
      end else begin
        rx_tensor.tiles[2 * rx_beat - 2] = tn_tdata[31:0];
        rx_tensor.tiles[2 * rx_beat - 1] = tn_tdata[63:32];
        if (tn_tlast !== (rx_beat == 460))
          fail($sformatf("tn_tlast %b on data beat %0d", tn_tlast, rx_beat - 1));
      end
      if (rx_beat == 460) begin
        tensors.push_back(rx_tensor);
        rx_beat = 0;
      end else begin
        rx_beat++;
      end
    end
  end

  // Compare a tensor with the model of the loaded configuration, and with that of the first one
  int flow_tiles_seen = 0;

  task automatic check_tensor(tensor_t observed);
    string  message;
    string  first_message;
    string  kind;
    string  verdict;
    string  first_verdict;
    int     index;
    int     errors;
    int     tile;
    int     flow_tiles;
    bit     fits;
    bit     fits_first;
    flow_tiles = 0;
    foreach (observed.tiles[t])
      flow_tiles += int'(observed.tiles[t] != 32'd0);
    flow_tiles_seen += flow_tiles;
    fits = model.check_tensor(observed, message);
    fits_first = first_model.check_tensor(observed, first_message);
    verdict = fits ? "fits" : "does not fit";
    first_verdict = fits_first ? "fits" : "does not fit";
    note($sformatf("tensor of slice %0d, kind %0d, %0d tiles with flow, %s WINDOW %0d and MIN_NEIGHBOURS %0d, %s WINDOW %0d and MIN_NEIGHBOURS %0d",
                   observed.header[55:32], observed.header[57:56], flow_tiles, verdict, SECOND_WINDOW, SECOND_MINIMUM,
                   first_verdict, FIRST_WINDOW, FIRST_MINIMUM));
    if ($sscanf(first_message, "%s slice %d: %d mismatches", kind, index, errors) == 3)
      note($sformatf("tensor of slice %0d differs from the model with WINDOW %0d and MIN_NEIGHBOURS %0d in %0d tiles",
                     observed.header[55:32], FIRST_WINDOW, FIRST_MINIMUM, errors));
    if (fits && fits_first)
      fail($sformatf("step 5: tensor of slice %0d fits both configurations, so it cannot show the load", observed.header[55:32]));
    if (fits)
      return;
    if ($sscanf(message, "%s slice %d: %d mismatches: tile %d", kind, index, errors, tile) == 4)
      message = $sformatf("first differing tile %0d (data beat %0d, bits %0d:%0d); %s", tile, tile / 2,
                          32 * (tile % 2) + 31, 32 * (tile % 2), message);
    fail($sformatf("step 5: tensor of slice %0d differs from the model with WINDOW %0d and MIN_NEIGHBOURS %0d: %s",
                   observed.header[55:32], SECOND_WINDOW, SECOND_MINIMUM, message));
    if (fits_first)
      fail($sformatf("step 5: tensor of slice %0d fits WINDOW %0d and MIN_NEIGHBOURS %0d, so the second PART_LOAD was not applied",
                     observed.header[55:32], FIRST_WINDOW, FIRST_MINIMUM));
  endtask

  // Configuration of the model after a load
  function automatic part_config_t loaded(int window, int minimum);
    part_config_t setting;
    setting.stamp_shift = 0;
    setting.window = 16'(window);
    setting.refractory = 16'd50;
    setting.min_neighbours = 4'(minimum);
    setting.flow_floor = 32'd0;
    return setting;
  endfunction

  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog at %t, the run did not finish", $realtime));
    $display("BENCH FAIL run status: watchdog");
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic [31:0] value;
    longint      sent;
    longint      reply;
    longint      deadline;
    int          stopped_reads;
    int          reads;
    bit          returned;
    bit          done_seen;

    $timeformat(-9, 1, " ns", 12);
    model = new();
    first_model = new();
    last_status = 32'hFFFF_FFFF;

    // Release both resets
    repeat (10) @(posedge ring_clk);
    #4ns;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    note("both resets released");
    wait_running(cycle + SNAPSHOT_CYCLES, "partitions running after reset");

    // Configure and load the partitions
    reg_write(REG_UNIT_CYCLES, UNIT_CYCLES);
    reg_write(REG_SLICE_LEN, SLICE_LEN);
    reg_write(REG_WINDOW, FIRST_WINDOW);
    reg_write(REG_MIN_NEIGHBOURS, FIRST_MINIMUM);
    reg_write(REG_FLOW_FLOOR, 0);
    reg_write(REG_PART_LOAD, 1);
    wait_running(reply_cycle + SNAPSHOT_CYCLES, "first configuration loaded");
    model.set_slice_len(SLICE_LEN);
    first_model.set_slice_len(SLICE_LEN);
    model.load_partitions(loaded(FIRST_WINDOW, FIRST_MINIMUM));
    first_model.load_partitions(loaded(FIRST_WINDOW, FIRST_MINIMUM));

    // Step 1: test the partition memories
    reg_write(REG_BIST_START, 2);
    reply = reply_cycle;
    note($sformatf("BIST_START 2 replied at cycle %0d", reply));

    // Step 2: RUN stays 0 from 2,400 cycles after the command until the test and the clear are done.
    // Step 3: a driver waits for the done bits, then loads at the first read that shows RUN.
    stopped_reads = 0;
    reads = 0;
    returned = 0;
    done_seen = 0;
    forever begin
      read_status(status, sent);
      reads++;
      if (!returned && sent >= reply + SNAPSHOT_CYCLES) begin
        if (status[0] == 1'b0) begin
          stopped_reads++;
        end else begin
          returned = 1;
          note($sformatf("step 2: first read with RUN 1 sent %0d cycles after the BIST_START reply, STATUS %h",
                         sent - reply, status));
          if ((status & ST_PART_DONE) != ST_PART_DONE)
            fail($sformatf("step 2: RUN 1 with partition test done bits %b, STATUS %h, read sent %0d cycles after the BIST_START reply",
                           status[12:9], status, sent - reply));
          if ((status & ST_PART_FAIL) != 0)
            fail($sformatf("step 2: partition test fail bits %b, STATUS %h", status[16:13], status));
          if ((status & ST_CLEAR_DONE) != ST_CLEAR_DONE)
            fail($sformatf("step 2: RUN 1 with st_clear_done bits %b, STATUS %h, read sent %0d cycles after the BIST_START reply",
                           status[6:3], status, sent - reply));
        end
      end
      if ((status & ST_PART_DONE) == ST_PART_DONE)
        done_seen = 1;
      if (done_seen && status[0] == 1'b1)
        break;
      if (cycle > reply + WAIT_LIMIT) begin
        fail($sformatf("step 3: partition test done bits and RUN not read within %0d cycles, STATUS %h", WAIT_LIMIT, status));
        break;
      end
    end
    note($sformatf("step 2: %0d STATUS reads, %0d of them with RUN 0 from %0d cycles after the BIST_START reply",
                   reads, stopped_reads, SNAPSHOT_CYCLES));
    if (stopped_reads == 0)
      fail("step 2: no read sent 2,400 cycles or more after BIST_START showed RUN 0 while the test ran");
    if (!returned)
      fail("step 2: no read sent 2,400 cycles or more after BIST_START showed RUN 1 again");
    model.clear_stamps();
    first_model.clear_stamps();

    // Step 3: load the second configuration at once
    note($sformatf("step 3: STATUS %h read, loading WINDOW %0d and MIN_NEIGHBOURS %0d", status, SECOND_WINDOW,
                   SECOND_MINIMUM));
    reg_write(REG_WINDOW, SECOND_WINDOW);
    reg_write(REG_MIN_NEIGHBOURS, SECOND_MINIMUM);
    reg_write(REG_PART_LOAD, 1);
    reply = reply_cycle;
    note($sformatf("step 3: PART_LOAD replied at cycle %0d", reply));
    model.load_partitions(loaded(SECOND_WINDOW, SECOND_MINIMUM));

    // Step 4: events once RUN shows again, then the slice closed by an event of the next slice
    wait_running(reply + SNAPSHOT_CYCLES, "step 3: running after PART_LOAD");
    model.set_flow_mode(1);
    first_model.set_flow_mode(1);
    note($sformatf("step 4: events offered for %0d cycles", EVENT_CYCLES));
    source_on = 1;
    repeat (EVENT_CYCLES) @(posedge clk);
    source_on = 0;
    while (offer_valid)
      @(posedge clk);
    note($sformatf("step 4: %0d events accepted", accepted_events));
    while (accepted_events > 0 && real_time_us() - first_time < SLICE_LEN)
      @(posedge clk);
    offer_event();
    while (offer_valid)
      @(posedge clk);
    note("step 4: event of the next slice accepted");

    // Step 5: collect and compare
    deadline = cycle + WAIT_LIMIT;
    while (tensors.size() == 0 && cycle < deadline)
      @(posedge clk);
    repeat (2000) @(posedge clk);
    if (tensors.size() == 0)
      fail("step 5: no tensor received");
    while (tensors.size() > 0)
      check_tensor(tensors.pop_front());
    if (flow_tiles_seen == 0)
      note("step 5: no tile with flow received");

    // Pending park: RUN reads 0 from 2,400 cycles after CTRL.PARK, and 1 again after it is cleared
    reg_write(REG_PARK_TIMEOUT, PARK_TIMEOUT);
    reg_write(REG_CTRL, 1);
    reply = reply_cycle;
    note("park: CTRL.PARK written 1");
    reads = 0;
    stopped_reads = 0;
    forever begin
      read_status(status, sent);
      if (sent < reply + SNAPSHOT_CYCLES)
        continue;
      reads++;
      if ((status & (ST_RUN | ST_PARKED)) == 0)
        stopped_reads++;
      else if (stopped_reads == reads - 1)
        fail($sformatf("park: STATUS %h while the park is pending, read sent %0d cycles after CTRL.PARK",
                       status, sent - reply));
      if (sent >= reply + SNAPSHOT_CYCLES + PARK_CHECK)
        break;
    end
    note($sformatf("park: %0d reads checked while pending, %0d of them with RUN 0 and PARKED 0", reads, stopped_reads));
    if (stopped_reads != reads)
      fail($sformatf("park: %0d of %0d reads show RUN or PARKED while the park is pending", reads - stopped_reads,
                     reads));
    reg_write(REG_CTRL, 0);
    reply = reply_cycle;
    note("park: CTRL.PARK cleared");
    forever begin
      read_status(status, sent);
      if (sent < reply + SNAPSHOT_CYCLES)
        continue;
      if ((status & (ST_RUN | ST_CLEAR_DONE)) != (ST_RUN | ST_CLEAR_DONE))
        fail($sformatf("park: STATUS %h from a read sent %0d cycles after CTRL.PARK was cleared",
                       status, sent - reply));
      break;
    end

    // Report
    note($sformatf("%0d events accepted, %0d tiles with flow received", accepted_events, flow_tiles_seen));
    if (failures == 0) begin
      $display("run status: PASS");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run status: %0d faults", failures);
    end
    $finish;
  end

endmodule
