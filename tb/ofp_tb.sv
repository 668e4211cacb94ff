// Top-level bench
`timescale 1ns/1ps

module ofp_tb;
  import ofp_model_pkg::*;

  // Registers
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CTRL           = 8'h01;
  localparam logic [7:0] REG_SLICE_LEN      = 8'h02;
  localparam logic [7:0] REG_STAMP_SHIFT    = 8'h03;
  localparam logic [7:0] REG_WINDOW         = 8'h04;
  localparam logic [7:0] REG_REFRACTORY     = 8'h05;
  localparam logic [7:0] REG_MIN_NEIGHBOURS = 8'h06;
  localparam logic [7:0] REG_FLOW_FLOOR     = 8'h07;
  localparam logic [7:0] REG_UNIT_CYCLES    = 8'h08;
  localparam logic [7:0] REG_PARK_TIMEOUT   = 8'h09;
  localparam logic [7:0] REG_PART_LOAD      = 8'h0A;
  localparam logic [7:0] REG_HOTPIX_WRITE   = 8'h0B;
  localparam logic [7:0] REG_BIST_START     = 8'h0C;
  localparam logic [7:0] REG_COUNT_CLEAR    = 8'h0D;
  localparam logic [7:0] REG_STATUS         = 8'h10;
  localparam logic [7:0] REG_EV_ERRORS      = 8'h11;
  localparam logic [7:0] REG_HOT_DROPS      = 8'h12;
  localparam logic [7:0] REG_SLICE_INDEX    = 8'h13;
  localparam logic [31:0] ID_VALUE = 32'h4F465031;

  // STATUS bits
  localparam logic [31:0] ST_RUN        = 32'h0000_0001;
  localparam logic [31:0] ST_PARKED     = 32'h0000_0002;
  localparam logic [31:0] ST_BANKS      = 32'h0000_0004;
  localparam logic [31:0] ST_CLEAR_DONE = 32'h0000_0078;
  localparam logic [31:0] ST_TOP_DONE   = 32'h0000_0080;
  localparam logic [31:0] ST_TOP_FAIL   = 32'h0000_0100;
  localparam logic [31:0] ST_PART_DONE  = 32'h0000_1E00;
  localparam logic [31:0] ST_PART_FAIL  = 32'h0001_E000;

  // Source gates
  localparam int GATE_OPEN       = 0;
  localparam int GATE_SLICE      = 1;
  localparam int GATE_COUNT_SAFE = 2;
  localparam int GATE_CLOSED     = 3;

  // Allowances in clk cycles
  localparam int SNAPSHOT_CYCLES = 2400;
  localparam int CROSS_CYCLES    = 210;
  localparam int MARCH_CYCLES    = 10240;
  localparam int CLEAR_CYCLES    = 1024;
  localparam int TEST_ALLOWANCE  = 512;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ev_valid;
  logic        ev_ready;
  logic [63:0] ev_data;
  logic        tn_tvalid;
  logic        tn_tready;
  logic [63:0] tn_tdata;
  logic        tn_tlast;
  logic        tn_tuser;
  logic        pw_req;
  logic        pw_ack;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // Run control
  string       test_name;
  int unsigned seed;
  int unsigned watchdog_us;
  real         period_ns;
  real         ring_period_ns;
  real         drive_ns;
  real         ring_drive_ns;
  int          errors;
  longint      cycle;
  longint      ring_cycle;
  ofp_model    model;

  // Scan held inactive, except scan_mode in the park run
  assign scan_en = 1'b0;
  assign scan_in = 12'd0;
  initial scan_mode = 1'b0;

  // Design
  ofp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .tn_tvalid      (tn_tvalid),
    .tn_tready      (tn_tready),
    .tn_tdata       (tn_tdata),
    .tn_tlast       (tn_tlast),
    .tn_tuser       (tn_tuser),
    .pw_req         (pw_req),
    .pw_ack         (pw_ack),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Regulator
  int unsigned regulator_rise_ps = 2_000_000;
  int unsigned regulator_fall_ps = 2_000_000;
  int unsigned regulator_jitter_ps = 9_999;

  ofp_regulator regulator (
    .pw_req    (pw_req),
    .pw_ack    (pw_ack),
    .rise_ps   (regulator_rise_ps),
    .fall_ps   (regulator_fall_ps),
    .jitter_ps (regulator_jitter_ps)
  );

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("ofp_tb %s: %s (cycle %0d)", test_name, message, cycle);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    drive_ns = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Run the ring clock slightly off 40 ns so that its phase against clk drifts through every offset
  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 40.3;
    ring_drive_ns = ring_period_ns / 10.0;
    #(7.3);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  // Expected configuration and state
  logic [31:0] shadow [0:9];

  bit          hot_valid [128];
  int          hot_x [128];
  int          hot_y [128];

  bit          slice_open;
  bit          open_timed_out;
  int          unstreamed [$];
  logic [31:0] slice_start;
  int unsigned slice_len;
  int unsigned slice_index;

  longint      rt_base_cycle;
  logic [31:0] rt_base_us;
  int unsigned unit_cycles;

  function automatic logic [31:0] stored_value(logic [7:0] number, logic [31:0] data);
    case (number)
      REG_CTRL:           return data & 32'd1;
      REG_SLICE_LEN:      return (data == 0) ? 32'd1 : data;
      REG_STAMP_SHIFT:    return data & 32'd7;
      REG_WINDOW,
      REG_REFRACTORY:     return (data[15:0] > 16'd32768) ? 32'd32768 : {16'd0, data[15:0]};
      REG_MIN_NEIGHBOURS: return (data[3:0] > 4'd8) ? 32'd8 : {28'd0, data[3:0]};
      REG_UNIT_CYCLES:    return (data[7:0] == 0) ? 32'd1 : {24'd0, data[7:0]};
      default:            return data;
    endcase
  endfunction

  function automatic void shadow_defaults();
    shadow[0] = ID_VALUE;
    shadow[1] = 0;
    shadow[2] = 10000;
    shadow[3] = 0;
    shadow[4] = 1000;
    shadow[5] = 50;
    shadow[6] = 3;
    shadow[7] = 1024;
    shadow[8] = 100;
    shadow[9] = 100000;
  endfunction

  function automatic part_config_t config_from_shadow();
    part_config_t c;
    c.stamp_shift = shadow[REG_STAMP_SHIFT][2:0];
    c.window = shadow[REG_WINDOW][15:0];
    c.refractory = shadow[REG_REFRACTORY][15:0];
    c.min_neighbours = shadow[REG_MIN_NEIGHBOURS][3:0];
    c.flow_floor = shadow[REG_FLOW_FLOOR];
    return c;
  endfunction

  // Real time in microseconds
  function automatic logic [31:0] rt_us();
    return rt_base_us + 32'((cycle - rt_base_cycle) / longint'(unit_cycles));
  endfunction

  function automatic void set_unit(int unsigned cycles_per_us);
    rt_base_us = rt_us();
    rt_base_cycle = cycle;
    unit_cycles = (cycles_per_us == 0) ? 1 : cycles_per_us;
  endfunction

  function automatic bit time_reached(logic [31:0] t);
    logic [31:0] d;
    d = rt_us() - t;
    return !d[31];
  endfunction

  task automatic wait_rt(logic [31:0] t);
    while (!time_reached(t))
      @(posedge clk);
  endtask

  function automatic void model_slice_len(int unsigned len);
    model.set_slice_len(len);
    slice_len = (len == 0) ? 1 : len;
  endfunction

  function automatic void model_load(part_config_t c);
    model.load_partitions(c);
  endfunction

  function automatic void model_hot_pixel(int entry, bit valid, int x, int y);
    model.write_hot_pixel(entry, valid, x, y);
    hot_valid[entry] = valid;
    hot_x[entry] = x;
    hot_y[entry] = y;
  endfunction

  function automatic bit is_hot(int x, int y);
    for (int i = 0; i < 128; i++)
      if (hot_valid[i] && hot_x[i] == x && hot_y[i] == y)
        return 1;
    return 0;
  endfunction

  function automatic bit beyond_slice(logic [31:0] t, int unsigned len);
    logic [31:0] d;
    d = t - slice_start;
    return !d[31] && d >= len;
  endfunction

  // Next slice boundary
  function automatic logic [31:0] next_boundary();
    logic [31:0] d;
    if (!slice_open)
      return rt_us();
    d = rt_us() - slice_start;
    if (d[31])
      return slice_start + slice_len;
    return slice_start + (d / slice_len + 1) * slice_len;
  endfunction

  function automatic void track_slice(logic [63:0] word);
    logic [31:0] t;
    logic [31:0] d;
    int x;
    int y;
    x = word[42:32];
    y = word[52:43];
    if (x > 1279 || y > 719 || word[63:54] != 0 || is_hot(x, y))
      return;
    t = word[31:0];
    if (!slice_open) begin
      slice_open = 1;
      slice_start = t;
      slice_index = 0;
    end else begin
      d = t - slice_start;

      // Keep the header's index of each slice that waits for its tensor. A slice that the park time-out
      // closed has left already, unless an event of its index reopened it for counting.
      if (!d[31] && d >= slice_len) begin
        if (!open_timed_out)
          unstreamed.push_back(int'(slice_index & 32'hFF_FFFF));
        slice_index += d / slice_len;
        slice_start += (d / slice_len) * slice_len;
      end
    end
    open_timed_out = 0;
  endfunction

  // The design takes in an event whose bank still holds an older slice and keeps it until that slice has
  // left. Such an event fixes its slice only then, so no mode change may be made while one is held. The
  // banks alternate with each opened slice, so the open slice is held while two older ones still wait for
  // their tensors.
  function automatic bit event_held();
    return unstreamed.size() + (slice_open ? 1 : 0) > 2;
  endfunction

  // Power handshake state
  logic   pw_req_before;
  logic   pw_ack_before;
  bit     ack_low_seen;
  bit     ack_rose_since_req;
  longint ack_rise_cycle;
  int     req_rises;

  // Events
  logic [63:0] ev_queue [$];
  bit          source_on;
  int          source_rate;
  int          gate;
  int unsigned gate_len;
  int          source_error_pct;
  int          source_pixel_pct;
  int          source_pixels_x [$];
  int          source_pixels_y [$];
  int          avoid_x [$];
  int          avoid_y [$];
  int          source_rows [$];
  int          source_x0;
  int          source_x1;
  longint      accepted_words;
  longint      refused_offers;
  bit          log_accepts;
  longint      accept_cycles [$];
  logic [63:0] marked_word;
  bit          marked_pending;
  longint      marked_cycle;
  longint      after_marked_cycle;
  bit          after_marked_pending;

  function automatic logic [63:0] event_word(logic [31:0] t, int x, int y);
    logic [63:0] w;
    w = 64'd0;
    w[31:0] = t;
    w[42:32] = 11'(x);
    w[52:43] = 10'(y);
    w[53] = 1'($urandom_range(1, 0));
    return w;
  endfunction

  function automatic logic [63:0] cell_word(logic [31:0] t, int xb, int yb);
    return event_word(t, xb * 4 + $urandom_range(3, 0), yb * 4 + $urandom_range(3, 0));
  endfunction

  function automatic bit avoided(int x, int y);
    foreach (avoid_x[i])
      if (avoid_x[i] == x && avoid_y[i] == y)
        return 1;
    return 0;
  endfunction

  function automatic logic [63:0] generate_event(logic [31:0] t);
    int pick;
    int x;
    int y;
    logic [63:0] w;
    pick = $urandom_range(99, 0);
    if (pick < source_error_pct) begin
      w = event_word(t, $urandom_range(1279, 0), $urandom_range(719, 0));
      case ($urandom_range(2, 0))
        0: w[42:32] = 11'($urandom_range(2047, 1280));
        1: w[52:43] = 10'($urandom_range(1023, 720));
        default: w[63:54] = 10'(1 << $urandom_range(9, 0));
      endcase
      return w;
    end
    for (int attempt = 0; attempt < 20; attempt++) begin
      if (pick < source_error_pct + source_pixel_pct && source_pixels_x.size() > 0) begin
        int k;
        k = $urandom_range(source_pixels_x.size() - 1, 0);
        x = source_pixels_x[k];
        y = source_pixels_y[k];
      end else if (source_rows.size() > 0) begin
        x = $urandom_range(source_x1, source_x0) * 4 + $urandom_range(3, 0);
        y = source_rows[$urandom_range(source_rows.size() - 1, 0)] * 4 + $urandom_range(3, 0);
      end else begin
        x = $urandom_range(1279, 0);
        y = $urandom_range(719, 0);
      end
      if (!avoided(x, y))
        break;
      pick = 100;
    end
    return event_word(t, x, y);
  endfunction

  function automatic bit count_safe();
    return (pw_ack !== 1'b1) || (cycle - ack_rise_cycle < 1000);
  endfunction

  function automatic bit gate_allows(logic [31:0] t);
    case (gate)
      GATE_OPEN:       return 1;
      GATE_SLICE:      return slice_open && !beyond_slice(t, gate_len);
      GATE_COUNT_SAFE: return count_safe();
      default:         return 0;
    endcase
  endfunction

  function automatic void accepted(logic [63:0] word);
    model.event_in(word);
    track_slice(word);
    accepted_words++;
    if (log_accepts)
      accept_cycles.push_back(cycle);
    if (after_marked_pending) begin
      after_marked_cycle = cycle;
      after_marked_pending = 0;
    end
    if (marked_pending && word == marked_word) begin
      marked_cycle = cycle;
      marked_pending = 0;
      after_marked_pending = 1;
    end
  endfunction

  // Drive after the rising edge, sample at the falling edge
  initial begin
    logic [31:0] t;
    ev_valid = 1'b0;
    ev_data = 64'd0;
    forever begin
      @(posedge clk);
      #(drive_ns);
      if (ev_queue.size() == 0 && source_on && $urandom_range(99, 0) < source_rate) begin
        t = rt_us();
        if (gate_allows(t))
          ev_queue.push_back(generate_event(t));
      end
      if (ev_queue.size() > 0) begin
        ev_valid = 1'b1;
        ev_data = ev_queue[0];
      end else begin
        ev_valid = 1'b0;
      end
      @(negedge clk);
      if (ev_valid && rst_n === 1'b1) begin
        if (ev_ready === 1'b1) begin
          accepted(ev_data);
          void'(ev_queue.pop_front());
        end else begin
          refused_offers++;
        end
      end
    end
  end

  task automatic push_event(logic [63:0] word);
    ev_queue.push_back(word);
  endtask

  task automatic drain_events(int limit = 200000);
    longint deadline;
    deadline = cycle + limit;
    while (ev_queue.size() > 0 && cycle < deadline)
      @(posedge clk);
    if (ev_queue.size() > 0)
      fail($sformatf("%0d events still waiting for ev_ready", ev_queue.size()));
  endtask

  // Let the offered word go
  task automatic wait_offered();
    while (ev_queue.size() > 0)
      @(posedge clk);
  endtask

  // Wait for held events
  task automatic wait_settled();
    while (event_held())
      @(posedge clk);
    repeat (50) @(posedge clk);
  endtask

  task automatic source_stop();
    source_on = 0;
    drain_events();
  endtask

  // Hold back new slices
  task automatic hold_new_slices(int unsigned len);
    gate_len = len;
    gate = GATE_SLICE;
    while (ev_queue.size() > 0)
      @(posedge clk);
  endtask

  // Tensors
  tensor_t     rx_tensor;
  tensor_t     rx_queue [$];
  tensor_t     kept [int];
  bit          keep_tensors;
  int          rx_beat;
  bit          rx_stalled;
  logic [63:0] rx_last_data;
  logic        rx_last_user;
  logic        rx_last_last;
  bit          rx_header_shown;
  longint      rx_header_cycle;
  longint      header_cycle_of [int];
  longint      end_cycle_of [int];
  int          tensors_checked;
  int          tensors_received;
  bit          quiet_tensors;
  int          ready_mode;
  int          ready_pct;

  function automatic void check_received();
    tensor_t t;
    string message;
    while (rx_queue.size() > 0 && model.closed_tensors() > 0) begin
      t = rx_queue.pop_front();
      if (!model.check_tensor(t, message))
        fail($sformatf("tensor of slice %0d (kind %0d, start %0d) differs from the model: %s",
                       t.header[55:32], t.header[57:56], t.header[31:0], message));
      tensors_checked++;
      if (!quiet_tensors)
        note($sformatf("tensor of slice %0d, kind %0d, start %0d checked",
                       t.header[55:32], t.header[57:56], t.header[31:0]));
    end
  endfunction

  function automatic void tensor_complete();
    int index;
    index = int'(rx_tensor.header[55:32]);
    tensors_received++;
    header_cycle_of[index] = rx_header_cycle;
    end_cycle_of[index] = cycle;
    foreach (unstreamed[i])
      if (unstreamed[i] == index) begin
        unstreamed.delete(i);
        break;
      end
    if (keep_tensors)
      kept[index] = rx_tensor;
    rx_queue.push_back(rx_tensor);
    check_received();
  endfunction

  function automatic void tensor_beat();
    if (rx_beat == 0) begin
      if (tn_tuser !== 1'b1)
        fail("first beat of a tensor without tn_tuser");
      if (tn_tlast !== 1'b0)
        fail("tn_tlast on a header beat");
      rx_tensor.header = tn_tdata;
      rx_header_shown = 0;
    end else begin
      if (tn_tuser !== 1'b0)
        fail($sformatf("tn_tuser on data beat %0d", rx_beat - 1));
      if (tn_tlast !== (rx_beat == 460))
        fail($sformatf("tn_tlast is %b on data beat %0d", tn_tlast, rx_beat - 1));
      rx_tensor.tiles[2 * (rx_beat - 1)] = tn_tdata[31:0];
      rx_tensor.tiles[2 * (rx_beat - 1) + 1] = tn_tdata[63:32];
    end
    if (rx_beat == 460) begin
      rx_beat = 0;
      tensor_complete();
    end else begin
      rx_beat++;
    end
  endfunction

  initial begin
    rx_beat = 0;
    rx_stalled = 0;
    rx_header_shown = 0;
    forever begin
      @(negedge clk);
      if (rst_n !== 1'b1) begin
        if (tn_tvalid !== 1'b0)
          fail("tn_tvalid not low in reset");
        if (ev_ready !== 1'b0)
          fail("ev_ready not low in reset");
        rx_beat = 0;
        rx_stalled = 0;
        rx_header_shown = 0;
        continue;
      end
      if (rx_stalled && (tn_tvalid !== 1'b1 || tn_tdata !== rx_last_data
                         || tn_tuser !== rx_last_user || tn_tlast !== rx_last_last))
        fail("tensor beat withdrawn or changed while tn_tready was low");
      rx_stalled = 0;
      if (tn_tvalid === 1'b1) begin
        if (rx_beat == 0 && tn_tuser === 1'b1 && !rx_header_shown) begin
          rx_header_shown = 1;
          rx_header_cycle = cycle;
        end
        if (tn_tready === 1'b1) begin
          tensor_beat();
        end else begin
          rx_stalled = 1;
          rx_last_data = tn_tdata;
          rx_last_user = tn_tuser;
          rx_last_last = tn_tlast;
        end
      end else if (tn_tvalid !== 1'b0) begin
        fail("tn_tvalid unknown");
      end
    end
  end

  // Reset release (interface specification, Resets): the clk domain leaves reset through a synchronizer of
  // two registers, so ev_ready rises no sooner than READY_AFTER_RST rising edges of clk after rst_n rises.
  // ready_edges holds the count of the last reset, or -1 until ev_ready has risen after it.
  localparam int READY_AFTER_RST = 1027;
  longint rst_rise_cycle;
  int     ready_edges;

  always @(posedge rst_n)
    rst_rise_cycle = cycle;

  initial begin
    rst_rise_cycle = 0;
    ready_edges = -1;
    forever begin
      @(negedge clk);
      if (rst_n !== 1'b1) begin
        ready_edges = -1;
      end else if (ready_edges < 0 && ev_ready === 1'b1) begin
        ready_edges = int'(cycle - rst_rise_cycle);
        if (ready_edges < READY_AFTER_RST)
          fail($sformatf("ev_ready rose %0d rising edges of clk after rst_n, sooner than %0d", ready_edges,
                         READY_AFTER_RST));
      end
    end
  end

  // After rst_n alone, with the ring side's copy done before the clearing ends, ev_ready rises at the
  // earliest edge
  task automatic check_ready_after_rst(string what);
    longint deadline;
    deadline = cycle + 5000;
    while (ready_edges < 0 && cycle < deadline)
      @(posedge clk);
    if (ready_edges < 0)
      fail($sformatf("ev_ready not high 5,000 cycles %s", what));
    else if (ready_edges != READY_AFTER_RST)
      fail($sformatf("ev_ready rose %0d rising edges of clk %s, not %0d", ready_edges, what, READY_AFTER_RST));
    else
      note($sformatf("ev_ready rose %0d rising edges of clk %s", ready_edges, what));
  endtask

  // Back-pressure modes: 0 ready, 1 random, 2 held low
  initial begin
    tn_tready = 1'b1;
    forever begin
      @(posedge clk);
      #(drive_ns);
      case (ready_mode)
        0: tn_tready = 1'b1;
        1: tn_tready = ($urandom_range(99, 0) < ready_pct);
        default: tn_tready = 1'b0;
      endcase
    end
  end

  task automatic wait_tensors(int limit = 60000);
    longint deadline;
    deadline = cycle + limit;
    while ((model.closed_tensors() > 0 || rx_queue.size() > 0 || rx_beat != 0) && cycle < deadline)
      @(posedge clk);
    if (model.closed_tensors() > 0)
      fail($sformatf("%0d closed slices never arrived", model.closed_tensors()));
    if (rx_queue.size() > 0)
      fail($sformatf("%0d tensors arrived for no closed slice of the model", rx_queue.size()));
    if (rx_beat != 0)
      fail("tensor stopped in mid-stream");
  endtask

  task automatic wait_stream_idle();
    wait_tensors();
    while (tn_tvalid === 1'b1)
      @(posedge clk);
  endtask

  // Close the open slice and collect every tensor
  task automatic flush();
    logic [31:0] b;
    drain_events();
    if (slice_open) begin
      b = next_boundary();
      wait_rt(b);
      push_event(cell_word(b, $urandom_range(319, 0), $urandom_range(179, 0)));
      drain_events();
    end
    wait_tensors();
  endtask

  // Power handshake
  initial begin
    pw_req_before = 1'b0;
    pw_ack_before = 1'b0;
    ack_low_seen = 1;
    ack_rose_since_req = 0;
    ack_rise_cycle = -1000000;
    req_rises = 0;
    forever begin
      @(negedge clk);
      if (pw_req === 1'b1 && pw_req_before !== 1'b1) begin
        if (!ack_low_seen)
          fail("pw_req rose before pw_ack was seen low since pw_req last fell");
        ack_rose_since_req = 0;
        req_rises++;
      end
      if (pw_req !== 1'b1 && pw_req_before === 1'b1)
        ack_low_seen = 0;
      if (pw_ack !== 1'b1)
        ack_low_seen = 1;
      if (pw_ack === 1'b1 && pw_ack_before !== 1'b1) begin
        ack_rise_cycle = cycle;
        if (pw_req === 1'b1)
          ack_rose_since_req = 1;
      end
      if (rst_n === 1'b1 && pw_req !== 1'b0 && pw_req !== 1'b1)
        fail("pw_req unknown");
      pw_req_before = pw_req;
      pw_ack_before = pw_ack;
    end
  end

  // Register ring
  typedef struct {
    bit         valid;
    logic [7:0] data;
    bit         first;
  } ring_slot_t;

  typedef struct {
    longint     start;
    int         length;
    logic [7:0] bytes [16];
  } burst_t;

  ring_slot_t ring_tx [$];
  longint     ring_started [$];
  burst_t     ring_rx [$];
  burst_t     ring_current;
  bit         ring_in_burst;
  longint     reply_cycle;
  int         busy_replies;
  int         not_ready_replies;

  initial begin
    ring_slot_t slot;
    ring_cycle = 0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      #(ring_drive_ns);
      if (ring_tx.size() > 0) begin
        slot = ring_tx.pop_front();
        ring_in_valid = slot.valid;
        ring_in_data = slot.data;
        if (slot.first)
          ring_started.push_back(ring_cycle);
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
      end
    end
  end

  initial begin
    ring_in_burst = 0;
    forever begin
      @(negedge ring_clk);
      if (ring_rst_n !== 1'b1) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid not low in ring reset");
        ring_in_burst = 0;
        continue;
      end
      if (ring_out_valid === 1'b1) begin
        if (!ring_in_burst) begin
          ring_in_burst = 1;
          ring_current.start = ring_cycle;
          ring_current.length = 0;
        end
        if (ring_current.length < 16)
          ring_current.bytes[ring_current.length] = ring_out_data;
        ring_current.length++;
      end else begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid unknown");
        if (ring_in_burst) begin
          ring_in_burst = 0;
          ring_rx.push_back(ring_current);
        end
      end
    end
  end

  // Send one burst, collect the reply two cycles later
  task automatic serve_xfer(input logic [7:0] bytes [16], input int length, input bit lenient,
                           output burst_t reply, output bit got);
    longint start;
    burst_t b;
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
    while (ring_rx.size() > 0) begin
      b = ring_rx.pop_front();
      if (!lenient)
        fail($sformatf("ring burst of %0d bytes left the node unasked", b.length));
    end
    for (int i = 0; i < length; i++)
      ring_tx.push_back('{1'b1, bytes[i], i == 0});
    ring_tx.push_back('{1'b0, 8'd0, 1'b0});
    while (ring_started.size() == 0)
      @(posedge ring_clk);
    start = ring_started.pop_front();
    while (ring_cycle < start + length + 6)
      @(negedge ring_clk);
    got = 0;
    while (ring_rx.size() > 0) begin
      b = ring_rx.pop_front();
      if (!got && b.start == start + 2) begin
        reply = b;
        got = 1;
      end else if (!lenient) begin
        fail($sformatf("ring burst of %0d bytes left %0d cycles after the request, not 2",
                       b.length, b.start - start));
      end
    end
    if (!got && !lenient)
      fail("no ring burst left the node two cycles after the request");
    reply_cycle = cycle;
  endtask

  task automatic serve_access(input bit write, input logic [7:0] number, input logic [31:0] data,
                             input bit lenient, output logic [31:0] rdata, output int status);
    logic [7:0] bytes [16];
    burst_t reply;
    bit got;
    foreach (bytes[i])
      bytes[i] = 8'd0;
    bytes[0] = write ? 8'h40 : 8'h00;
    bytes[1] = number;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    serve_xfer(bytes, 7, lenient, reply, got);
    status = -1;
    rdata = 32'd0;
    if (!got)
      return;
    if (reply.length != 7 || reply.bytes[0] !== 8'h80 || reply.bytes[1] !== number) begin
      if (!lenient)
        fail($sformatf("reply to register %h: %0d bytes, op/hop %h, register %h",
                       number, reply.length, reply.bytes[0], reply.bytes[1]));
      return;
    end
    rdata = {reply.bytes[5], reply.bytes[4], reply.bytes[3], reply.bytes[2]};
    status = int'(reply.bytes[6]);
    if (write && rdata !== data)
      fail($sformatf("write of register %h echoed %h, not %h", number, rdata, data));
    if (status > 3)
      fail($sformatf("status %0d in a reply", status));
    if (status == 1)
      not_ready_replies++;
    if (status == 3)
      busy_replies++;
  endtask

  // Retry while not ready or busy
  task automatic serve_retries(input bit write, input logic [7:0] number, input logic [31:0] data,
                            output logic [31:0] rdata, output int status);
    for (int attempt = 0; attempt < 400; attempt++) begin
      serve_access(write, number, data, 0, rdata, status);
      if (status == 0 || status == 2)
        return;
      repeat (8) @(posedge ring_clk);
    end
    fail($sformatf("register %h still refused after 400 attempts (status %0d)", number, status));
  endtask


  // Serve every ring access from one process. Verilator inlines each task call, and a frame handler
  // copied into every caller made the bench too large to compile in reasonable time.
  localparam int RING_RAW     = 0;
  localparam int RING_ONCE    = 1;
  localparam int RING_RETRIES = 2;

  bit          ring_pending;
  int          ring_kind;
  bit          ring_write;
  bit          ring_lenient;
  logic [7:0]  ring_number;
  logic [31:0] ring_data;
  logic [7:0]  ring_bytes [16];
  int          ring_length;
  logic [31:0] ring_result_data;
  int          ring_result_status;
  burst_t      ring_result_burst;
  bit          ring_result_got;

  initial begin
    ring_pending = 0;
    forever begin
      wait (ring_pending);
      case (ring_kind)
        RING_RAW:  serve_xfer(ring_bytes, ring_length, ring_lenient, ring_result_burst, ring_result_got);
        RING_ONCE: serve_access(ring_write, ring_number, ring_data, ring_lenient, ring_result_data, ring_result_status);
        default:   serve_retries(ring_write, ring_number, ring_data, ring_result_data, ring_result_status);
      endcase
      ring_pending = 0;
    end
  end

  task automatic ring_request(int kind);
    ring_kind = kind;
    ring_pending = 1;
    wait (!ring_pending);
  endtask

  task automatic ring_xfer(input logic [7:0] bytes [16], input int length, input bit lenient,
                           output burst_t reply, output bit got);
    wait (!ring_pending);
    ring_bytes = bytes;
    ring_length = length;
    ring_lenient = lenient;
    ring_request(RING_RAW);
    reply = ring_result_burst;
    got = ring_result_got;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] number, input logic [31:0] data,
                             input bit lenient, output logic [31:0] rdata, output int status);
    wait (!ring_pending);
    ring_write = write;
    ring_number = number;
    ring_data = data;
    ring_lenient = lenient;
    ring_request(RING_ONCE);
    rdata = ring_result_data;
    status = ring_result_status;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] number, input logic [31:0] data,
                            output logic [31:0] rdata, output int status);
    wait (!ring_pending);
    ring_write = write;
    ring_number = number;
    ring_data = data;
    ring_request(RING_RETRIES);
    rdata = ring_result_data;
    status = ring_result_status;
  endtask

  task automatic reg_write(logic [7:0] number, logic [31:0] data);
    logic [31:0] rdata;
    int status;
    reg_access(1, number, data, rdata, status);
    if (status == 2)
      fail($sformatf("write of register %h answered unknown", number));
    if (status == 0 && number >= REG_CTRL && number <= REG_PARK_TIMEOUT)
      shadow[number] = stored_value(number, data);
  endtask

  task automatic reg_read(input logic [7:0] number, output logic [31:0] data);
    int status;
    reg_access(0, number, 32'd0, data, status);
    if (status == 2)
      fail($sformatf("read of register %h answered unknown", number));
  endtask

  task automatic expect_reg(logic [7:0] number, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(number, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, number, data, value));
  endtask

  task automatic wait_cross();
    repeat (CROSS_CYCLES) @(posedge clk);
  endtask

  task automatic wait_ring_ready(int limit = 20000);
    logic [31:0] data;
    int status;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      ring_access(0, REG_ID, 32'd0, 0, data, status);
      if (status == 0) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %h", data));
        return;
      end
      if (cycle > deadline) begin
        fail($sformatf("ring node still answers status %0d", status));
        return;
      end
      repeat (8) @(posedge ring_clk);
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  // Poll STATUS. A snapshot may be up to 2,000 cycles old, so reads earlier than that after the cause
  // are skipped.
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, longint not_before, int limit, string what);
    logic [31:0] status;
    longint deadline;
    while (cycle < not_before)
      @(posedge clk);
    deadline = cycle + limit;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        return;
      if (cycle > deadline) begin
        fail($sformatf("timed out waiting for %s: STATUS %h", what, status));
        return;
      end
      repeat (100) @(posedge clk);
    end
  endtask

  // Resets, power modes and configuration
  longint rst_release_cycle;

  function automatic void forget_state();
    model.reset();
    model_slice_len(shadow[REG_SLICE_LEN]);
    model_load(config_from_shadow());
    model.set_flow_mode(0);
    slice_open = 0;
    open_timed_out = 0;
    unstreamed.delete();
    foreach (hot_valid[i])
      hot_valid[i] = 0;
    rx_queue.delete();
    header_cycle_of.delete();
    end_cycle_of.delete();
    kept.delete();
  endfunction

  task automatic assert_rst();
    rst_n = 1'b0;
    forget_state();
  endtask

  task automatic release_rst();
    @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    set_unit(shadow[REG_UNIT_CYCLES]);
  endtask

  // Minimum-length resets
  task automatic pulse_rst();
    #($urandom_range(9999, 0) * 1ps);
    assert_rst();
    #(8.0 * ring_period_ns + 0.5);
    release_rst();
  endtask

  task automatic pulse_ring_rst();
    #($urandom_range(9999, 0) * 1ps);
    ring_rst_n = 1'b0;
    #(8.0 * ring_period_ns + 0.5);
    @(posedge ring_clk);
    #(ring_drive_ns);
    ring_rst_n = 1'b1;
    shadow_defaults();
  endtask

  // Poll from the cause on: a snapshot that shows STATUS.RUN must also show every partition cleared. Only a
  // read too late to be stale ends the wait.
  task automatic wait_run(longint cause_cycle);
    logic [31:0] status;
    longint deadline;
    bit reported;
    deadline = cause_cycle + SNAPSHOT_CYCLES + 400000;
    reported = 0;
    forever begin
      read_status(status);
      if ((status & ST_RUN) != 0 && (status & ST_CLEAR_DONE) != ST_CLEAR_DONE && !reported) begin
        fail($sformatf("STATUS.RUN before every partition reports its banks cleared: STATUS %h", status));
        reported = 1;
      end
      if ((status & ST_RUN) != 0 && cycle >= cause_cycle + SNAPSHOT_CYCLES)
        break;
      if (cycle > deadline) begin
        fail($sformatf("timed out waiting for STATUS.RUN: STATUS %h", status));
        break;
      end
      repeat (100) @(posedge clk);
    end
    if (pw_req !== 1'b1 || pw_ack !== 1'b1 || !ack_rose_since_req)
      fail("STATUS.RUN without a completed power-up handshake");
    model.clear_stamps();
    model_load(config_from_shadow());
    set_unit(shadow[REG_UNIT_CYCLES]);
    model.set_flow_mode(1);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    shadow_defaults();
    forget_state();
    repeat (10) @(posedge ring_clk);
    #(ring_drive_ns);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    release_rst();
    note("resets released");
    wait_ring_ready();
    wait_run(rst_release_cycle);
    note("partitions running");
  endtask

  // Configure and load the partitions
  task automatic configure(int unsigned len, int unsigned cycles_per_us, int unsigned shift, int unsigned window,
                           int unsigned refractory, int unsigned minimum, int unsigned floor_value);
    gate = GATE_CLOSED;
    drain_events();
    wait_settled();
    reg_write(REG_SLICE_LEN, len);
    reg_write(REG_UNIT_CYCLES, cycles_per_us);
    reg_write(REG_STAMP_SHIFT, shift);
    reg_write(REG_WINDOW, window);
    reg_write(REG_REFRACTORY, refractory);
    reg_write(REG_MIN_NEIGHBOURS, minimum);
    reg_write(REG_FLOW_FLOOR, floor_value);
    reg_write(REG_PART_LOAD, 32'd1);
    wait_cross();
    model_slice_len(shadow[REG_SLICE_LEN]);
    model_load(config_from_shadow());
    set_unit(shadow[REG_UNIT_CYCLES]);
    gate = GATE_OPEN;
  endtask

  task automatic part_load();
    gate = GATE_CLOSED;
    drain_events();
    wait_settled();
    reg_write(REG_PART_LOAD, 32'd1);
    wait_cross();
    model_load(config_from_shadow());
    set_unit(shadow[REG_UNIT_CYCLES]);
  endtask

  task automatic set_slice_length(int unsigned len);
    int unsigned shorter;
    shorter = (len == 0) ? 1 : len;
    if (slice_len < shorter)
      shorter = slice_len;
    hold_new_slices(shorter);
    wait_settled();
    reg_write(REG_SLICE_LEN, len);
    wait_cross();
    model_slice_len(shadow[REG_SLICE_LEN]);
  endtask

  // Request parking
  task automatic request_park();
    hold_new_slices(slice_len);
    wait_settled();
    reg_write(REG_CTRL, 32'd1);
    wait_cross();
    model.set_flow_mode(0);
  endtask

  task automatic wait_parked(longint cause_cycle);
    wait_status(ST_PARKED | ST_RUN, ST_PARKED, cause_cycle + SNAPSHOT_CYCLES, 400000, "STATUS.PARKED");
    if (pw_req !== 1'b0 || pw_ack !== 1'b0)
      fail("STATUS.PARKED with the supply requested or up");
  endtask

  // Wake and wait for a new slice
  task automatic wake();
    longint cause;
    gate = GATE_CLOSED;
    drain_events();
    wait_settled();
    reg_write(REG_CTRL, 32'd0);
    cause = reply_cycle;
    wait_run(cause);
    if (slice_open)
      wait_rt(next_boundary());
  endtask

  task automatic write_hot_pixel(int entry, bit valid, int x, int y);
    logic [31:0] data;
    data = 32'd0;
    data[10:0] = 11'(x);
    data[20:11] = 10'(y);
    data[27:21] = 7'(entry);
    data[31] = valid;
    reg_write(REG_HOTPIX_WRITE, data);
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    repeat (SNAPSHOT_CYCLES) @(posedge clk);
    reg_read(REG_EV_ERRORS, data);
    if (data !== model.ev_errors())
      fail($sformatf("%s: EV_ERRORS %0d, model %0d", what, data, model.ev_errors()));
    reg_read(REG_HOT_DROPS, data);
    if (data !== model.hot_drops()) begin
      fail($sformatf("%s: HOT_DROPS %0d, model %0d", what, data, model.hot_drops()));
      repeat (SNAPSHOT_CYCLES) @(posedge clk);
      reg_read(REG_HOT_DROPS, data);
      note($sformatf("HOT_DROPS reads %0d another %0d cycles later", data, SNAPSHOT_CYCLES));
    end
    reg_read(REG_SLICE_INDEX, data);
    if (slice_open && data !== model.open_slice_index())
      fail($sformatf("%s: SLICE_INDEX %0d, model %0d", what, data, model.open_slice_index()));
  endtask

  task automatic run_source(int cycles);
    source_on = 1;
    repeat (cycles) @(posedge clk);
  endtask

  // Expected flow of one event
  function automatic longint sat_range(longint v, longint low, longint high);
    if (v < low)
      return low;
    if (v > high)
      return high;
    return v;
  endfunction

  // Ages indexed [dy + 1][dx + 1], 0 for no valid neighbour
  function automatic logic [32:0] expected_flow(int age [3][3], int minimum, longint floor_value, output longint n);
    longint sxx, syy, sxy, px, py, d, na, nb, r, a, b, p, q, vx, vy;
    int count, k, f, qf, h;
    sxx = 0; syy = 0; sxy = 0; px = 0; py = 0; count = 0; n = 0;
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++)
        if (!(dx == 0 && dy == 0) && age[dy + 1][dx + 1] > 0) begin
          sxx += dx * dx;
          syy += dy * dy;
          sxy += dx * dy;
          px -= dx * age[dy + 1][dx + 1];
          py -= dy * age[dy + 1][dx + 1];
          count++;
        end
    d = sxx * syy - sxy * sxy;
    if (count < minimum || d == 0)
      return 33'd0;
    na = syy * px - sxy * py;
    nb = sxx * py - sxy * px;
    r = (64'sd131072 + d) / (2 * d);
    a = sat_range((na * r + 128) >>> 8, -64'sd8388608, 64'sd8388607);
    b = sat_range((nb * r + 128) >>> 8, -64'sd8388608, 64'sd8388607);
    n = a * a + b * b;
    if (n < floor_value || n == 0)
      return 33'd0;
    k = 0;
    for (int i = 0; i < 48; i++)
      if (n[i])
        k = i;
    f = int'(((n << 8) >> k) & 255);
    qf = (1 << 25) / (513 + 2 * f);
    p = a * qf;
    q = b * qf;
    h = k - 4;
    if (h > 0) begin
      vx = (p + (64'sd1 <<< (h - 1))) >>> h;
      vy = (q + (64'sd1 <<< (h - 1))) >>> h;
    end else begin
      vx = p <<< (-h);
      vy = q <<< (-h);
    end
    vx = sat_range(vx, -32768, 32767);
    vy = sat_range(vy, -32768, 32767);
    return {1'b1, 16'(vy), 16'(vx)};
  endfunction

  function automatic int tile_of(int xb, int yb);
    return (yb / 8) * 40 + xb / 8;
  endfunction

  // Workload
  // The window lasts until it has accepted the number of events that +events gives. Every cycle offers an
  // event, so each cycle of the window either accepts one or refuses one.
  task automatic run_workload();
    longint window_events;
    longint stall_cycles;
    longint accepted_at_start;
    longint refused_at_start;
    longint start_cycle;
    longint window_accepted;
    longint window_refused;
    longint hundredths;
    real    start_ns;
    real    window_ns;
    int     last_index;
    if (!$value$plusargs("events=%d", window_events))
      window_events = 20000;
    if (!$value$plusargs("stream_stall=%d", stall_cycles))
      stall_cycles = 0;
    start_up();
    set_slice_length(100);
    gate = GATE_OPEN;
    source_rows.delete();
    source_rate = 100;
    source_on = 1;
    repeat (1000) @(posedge clk);
    note($sformatf("window of %0d events at the full offered rate", window_events));
    accepted_at_start = accepted_words;
    refused_at_start = refused_offers;
    start_cycle = cycle;
    start_ns = $realtime;
    while (accepted_words - accepted_at_start < window_events) begin
      @(posedge clk);

      // Hold the stream off halfway, on request, so that both banks fill
      if (stall_cycles > 0 && accepted_words - accepted_at_start >= window_events / 2) begin
        note($sformatf("tn_tready held low for %0d cycles", stall_cycles));
        ready_mode = 2;
        repeat (stall_cycles) @(posedge clk);
        ready_mode = 0;
        stall_cycles = 0;
      end
      if ((cycle - start_cycle) % 100000 == 0)
        note($sformatf("%0d events accepted, %0d refused", accepted_words - accepted_at_start,
                       refused_offers - refused_at_start));
    end
    window_ns = $realtime - start_ns;
    window_accepted = accepted_words - accepted_at_start;
    window_refused = refused_offers - refused_at_start;
    note($sformatf("window of %0d events: %0d accepted in %0d cycles, %0d offered events refused",
                   window_events, window_accepted, cycle - start_cycle, window_refused));
    last_index = slice_index;
    while (slice_index == last_index)
      @(posedge clk);
    source_stop();
    wait_tensors();
    if (tensors_checked < 2)
      fail($sformatf("only %0d tensors in the workload", tensors_checked));
    check_counters("workload");

    // Truncate to hundredths, so that only a window without refusals reads 100.00
    hundredths = longint'($floor(real'(window_accepted) * 100000.0 / window_ns));
    $display("FIGURE mevents_per_s %0d.%02d", hundredths / 100, hundredths % 100);
  endtask

  // Latency of the last event of a slice
  task automatic measure_latency(int xb, int yb, bit neighbours, inout int worst);
    logic [31:0] b;
    logic [63:0] last;
    logic [63:0] closing;
    int dx;
    int dy;
    int index;
    int latency;
    int other;
    longint deadline;
    if (neighbours) begin
      dx = (xb < 319) ? 1 : -1;
      dy = (yb < 179) ? 1 : -1;
      push_event(cell_word(rt_us(), xb + dx, yb));
      push_event(cell_word(rt_us(), xb, yb + dy));
      push_event(cell_word(rt_us(), xb + dx, yb + dy));
      drain_events();
    end
    b = slice_start + slice_len;
    wait_rt(b);
    wait_stream_idle();
    repeat (100) @(posedge clk);
    other = ((yb / 45) + 2) % 4;
    last = cell_word(b - 1, xb, yb);
    closing = cell_word(b, 150 + $urandom_range(20, 0), 45 * other + 22);
    marked_word = last;
    marked_pending = 1;
    push_event(last);
    push_event(closing);
    drain_events();
    index = int'(slice_index) - 1;
    if (after_marked_cycle != marked_cycle + 1)
      note("closing event not taken in the cycle after the measured one");
    deadline = cycle + 5000;
    while (!header_cycle_of.exists(index) && cycle < deadline)
      @(posedge clk);
    if (!header_cycle_of.exists(index)) begin
      fail($sformatf("no tensor for slice %0d after the event at cell (%0d, %0d)", index, xb, yb));
      return;
    end
    latency = int'(header_cycle_of[index] - marked_cycle) - 3;
    note($sformatf("latency %0d cycles at cell (%0d, %0d), %s", latency, xb, yb,
                   neighbours ? "with neighbours" : "alone"));
    if (latency > worst)
      worst = latency;
    wait_tensors();
  endtask

  task automatic run_latency();
    int worst;
    int cells_x [$];
    int cells_y [$];
    cells_x = '{0, 319, 100, 8, 7, 160, 319, 0, 200, 15, 16, 240, 0, 319, 100, 100, 100, 100, 100};
    cells_y = '{0, 0, 22, 44, 45, 67, 89, 90, 112, 134, 135, 157, 179, 179, 40, 47, 88, 128, 135};
    worst = 0;
    start_up();
    configure(100, 10, 0, 1000, 50, 3, 1024);
    push_event(cell_word(rt_us(), 300, 10));
    drain_events();
    note("flow slices, events alone");
    foreach (cells_x[i])
      measure_latency(cells_x[i], cells_y[i], 0, worst);
    note("flow slices, events with three neighbours");
    foreach (cells_x[i])
      measure_latency(cells_x[i], cells_y[i], 1, worst);
    request_park();
    gate = GATE_OPEN;
    measure_latency(100, 22, 0, worst);
    wait_parked(cycle);
    note("count slices");
    for (int i = 0; i < cells_x.size(); i += 2)
      measure_latency(cells_x[i], cells_y[i], 0, worst);
    flush();
    if (worst > 36)
      fail($sformatf("latency %0d cycles exceeds 36", worst));
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // Latency of the first event after a jump
  // Each jump is taken twice: after a plain gap in the events, and after the park time-out has closed the
  // open slice and the partitions have woken again. A reference event opens a slice in a cell of its own
  // and the design drains. The measured event then comes exactly the jump after that slice's start, alone,
  // with an event of the next slice behind it to close its slice. A jump of 2^31 - 1 slices of one
  // microsecond would take 36 minutes of event time, so the bench moves its event clock ahead instead.
  //
  // After a gap the jump itself closes the reference slice, whose tensor then holds the stream for about
  // 920 cycles, and the header of the measured slice follows that tensor. The bench therefore also times
  // the event's stay in the slice stage: events of a hot pixel offered right behind it fill the input
  // stages and are taken again only once it has left. Past the slice stage both cases take the same way,
  // so the latency after a gap is that of the time-out case plus the difference of the two stays.
  localparam int     JUMP_CASES        = 6;
  localparam longint JUMP_SLICES [JUMP_CASES]    = '{2, 3, 4, 101, 65537, 2147483647};
  localparam int     JUMP_SLICE_LEN [JUMP_CASES] = '{10000, 10000, 10000, 10000, 1, 1};
  localparam int     JUMP_PARK_TIMEOUT = 30;
  localparam longint JUMP_LONGEST_WAIT = 100000000;
  localparam int     JUMP_HOT_X        = 1279;
  localparam int     JUMP_HOT_Y        = 719;
  localparam int     JUMP_HOT_EVENTS   = 8;

  // Move the event clock ahead to t
  function automatic void skip_rt(logic [31:0] t);
    rt_base_us += t - rt_us();
  endfunction

  // Cycles from the measured event's accept to the first hot-pixel event taken after ev_ready fell
  function automatic int slice_stage_stay();
    for (int i = 2; i < accept_cycles.size(); i++)
      if (accept_cycles[i] - accept_cycles[i - 1] > 1)
        return int'(accept_cycles[i] - accept_cycles[0]);
    return -1;
  endfunction

  task automatic jump_case(int case_index, bit after_timeout, int place, output int latency, output int stay);
    longint      jump;
    int unsigned len;
    bit          skip;
    int          x;
    int          partition;
    logic [31:0] start;
    logic [31:0] t;
    int unsigned index_before;
    int          key;
    int          closed_key;
    longint      cause;
    longint      deadline;
    string       how;
    latency = -1;
    stay = -1;
    jump = JUMP_SLICES[case_index];
    len = JUMP_SLICE_LEN[case_index];
    skip = jump * len > JUMP_LONGEST_WAIT;
    x = 8 + 24 * place;
    partition = place % 4;
    how = after_timeout ? "after the park time-out and a wake" : "after a gap in the events";
    note($sformatf("jump of %0d slices at SLICE_LEN %0d, %s", jump, len, how));

    // Open the reference slice once the design has drained
    drain_events();
    wait_stream_idle();
    repeat (300) @(posedge clk);
    push_event(cell_word(rt_us(), x, 45 * ((partition + 1) % 4) + 10));
    drain_events();
    start = slice_start;
    index_before = slice_index;
    closed_key = int'(index_before & 32'hFF_FFFF);
    repeat (300) @(posedge clk);
    wait_stream_idle();

    // Close it by the time-out, park and wake
    if (after_timeout) begin
      reg_write(REG_CTRL, 32'd1);
      cause = reply_cycle;
      wait_cross();
      model.set_flow_mode(0);
      while (rx_queue.size() == 0 && cycle < cause + 20000)
        @(posedge clk);
      if (rx_queue.size() == 0) begin
        fail("the open flow slice was not closed by PARK_TIMEOUT");
        return;
      end
      model.close_open_slice();
      check_received();
      open_timed_out = 1;
      wait_parked(cycle);
      reg_write(REG_CTRL, 32'd0);
      wait_run(reply_cycle);
    end

    // Reach the jump
    t = start + 32'(jump * len);
    if (skip) begin
      skip_rt(t);
    end else if (time_reached(t + 1)) begin
      fail($sformatf("no room for a jump of %0d slices: event time is past %0d", jump, t));
      return;
    end
    wait_rt(t);
    wait_stream_idle();
    repeat (100) @(posedge clk);

    // Measure the event alone with hot-pixel events behind it, then close its slice
    key = int'((index_before + 32'(jump)) & 32'hFF_FFFF);
    header_cycle_of.delete(key);
    if (!after_timeout)
      end_cycle_of.delete(closed_key);
    marked_word = cell_word(t, x, 45 * partition + 20);
    marked_pending = 1;
    accept_cycles.delete();
    log_accepts = 1;
    push_event(marked_word);
    for (int i = 0; i < JUMP_HOT_EVENTS; i++)
      push_event(event_word(t, JUMP_HOT_X, JUMP_HOT_Y));
    drain_events();
    log_accepts = 0;
    stay = slice_stage_stay();
    if (stay < 0)
      fail($sformatf("jump of %0d slices, %s: hot-pixel events behind the event were never held", jump, how));
    push_event(cell_word(t + len, x, 45 * ((partition + 2) % 4) + 30));
    drain_events();
    if (slice_index != index_before + 32'(jump) + 1)
      fail($sformatf("slice %0d open after the jump, not %0d", slice_index, index_before + 32'(jump) + 1));
    deadline = cycle + 5000;
    while (!header_cycle_of.exists(key) && cycle < deadline)
      @(posedge clk);
    if (!header_cycle_of.exists(key)) begin
      fail($sformatf("no tensor for the slice of the event after a jump of %0d slices", jump));
      return;
    end

    // Take the header's latency only where the stream was idle for it
    if (after_timeout || !end_cycle_of.exists(closed_key) || end_cycle_of[closed_key] + 4 < header_cycle_of[key])
      latency = int'(header_cycle_of[key] - marked_cycle) - 3;
    note($sformatf("jump of %0d slices at SLICE_LEN %0d, %s%s: %0d cycles from the accept to the slice stage's release, header %0d cycles after the accept%s",
                   jump, len, how, skip ? " (event clock moved ahead)" : "", stay, header_cycle_of[key] - marked_cycle,
                   (latency < 0) ? ", behind the tensor of the slice that the jump closed" : ""));
    wait_tensors();
  endtask

  task automatic run_latency_jump();
    int worst;
    int place;
    int unsigned len;
    int latency [2];
    int stay [2];
    int rest;
    int rest_first;
    int counted;
    worst = 0;
    place = 0;
    len = 0;
    rest_first = -1;
    counted = 0;
    start_up();
    reg_write(REG_PARK_TIMEOUT, JUMP_PARK_TIMEOUT);
    write_hot_pixel(0, 1, JUMP_HOT_X, JUMP_HOT_Y);
    wait_cross();
    model_hot_pixel(0, 1, JUMP_HOT_X, JUMP_HOT_Y);
    for (int c = 0; c < JUMP_CASES; c++) begin
      if (JUMP_SLICE_LEN[c] != len) begin
        len = JUMP_SLICE_LEN[c];
        configure(len, 1, 0, 1000, 50, 3, 1024);
      end
      for (int after_timeout = 0; after_timeout < 2; after_timeout++) begin
        jump_case(c, after_timeout == 1, place, latency[after_timeout], stay[after_timeout]);
        place++;
      end
      if (latency[1] < 0 || stay[0] < 0 || stay[1] < 0) begin
        fail($sformatf("jump of %0d slices: no latency measured", JUMP_SLICES[c]));
        continue;
      end

      // The way past the slice stage takes the same cycles for every jump
      rest = latency[1] - stay[1];
      if (rest_first < 0)
        rest_first = rest;
      else if (rest != rest_first)
        fail($sformatf("jump of %0d slices: %0d cycles past the slice stage, %0d for the first jump", JUMP_SLICES[c],
                       rest, rest_first));
      if (latency[0] < 0)
        latency[0] = stay[0] + rest;
      for (int i = 0; i < 2; i++) begin
        note($sformatf("jump of %0d slices at SLICE_LEN %0d, %s: latency %0d cycles", JUMP_SLICES[c], len,
                       (i == 1) ? "after the park time-out and a wake" : "after a gap in the events", latency[i]));
        counted++;
        if (latency[i] > worst)
          worst = latency[i];
      end
    end
    flush();
    note($sformatf("%0d of %0d jump cases counted", counted, 2 * JUMP_CASES));
    if (counted != 2 * JUMP_CASES)
      fail($sformatf("only %0d of %0d jump cases measured", counted, 2 * JUMP_CASES));
    if (worst > 36)
      fail($sformatf("latency %0d cycles after a jump exceeds 36", worst));
    $display("FIGURE latency_jump_cycles %0d", worst);
  endtask

  // Hot pixels
  function automatic int probe_x(int entry);
    return 10 + 9 * entry;
  endfunction

  function automatic int probe_y(int entry);
    return 300 + 3 * entry;
  endfunction

  task automatic add_source_pixel(int x, int y);
    if (x >= 0 && x <= 1279 && y >= 0 && y <= 719) begin
      source_pixels_x.push_back(x);
      source_pixels_y.push_back(y);
    end
  endtask

  task automatic run_hotpix();
    logic [31:0] data;
    int size;
    int old_x [128];
    int old_y [128];
    int moved_x [128];
    int moved_y [128];
    int new_x;
    int new_y;
    start_up();
    configure(100, 10, 0, 1000, 50, 3, 1024);

    // Find the list size
    note("writing all 128 entries to find the list size");
    for (int e = 0; e < 128; e++)
      write_hot_pixel(e, 1, probe_x(e), probe_y(e));
    wait_cross();
    for (int e = 0; e < 128; e++)
      push_event(event_word(rt_us(), probe_x(e), probe_y(e)));
    drain_events();
    repeat (SNAPSHOT_CYCLES) @(posedge clk);
    reg_read(REG_HOT_DROPS, data);
    size = int'(data);
    note($sformatf("hot-pixel list holds %0d entries", size));
    if (size < 32 || size > 96) begin
      fail($sformatf("hot-pixel list size %0d outside 32 to 96", size));
      size = (size < 32) ? 32 : 96;
    end

    // Discard the probe slice
    pulse_rst();
    wait_ring_ready();
    wait_run(rst_release_cycle);
    expect_reg(REG_HOT_DROPS, 32'd0, "after rst_n");

    // Fill every entry in mid-traffic. No event goes to a pixel whose entry is crossing, since its outcome
    // is free.
    source_rate = 50;
    source_error_pct = 3;
    source_pixel_pct = 25;
    gate = GATE_OPEN;
    source_on = 1;
    for (int e = 0; e < size; e++) begin
      old_x[e] = $urandom_range(1279, 0);
      old_y[e] = $urandom_range(719, 0);
      avoid_x.push_back(old_x[e]);
      avoid_y.push_back(old_y[e]);
    end
    note("filling the list in mid-traffic");
    wait_offered();
    for (int e = 0; e < size; e++)
      write_hot_pixel(e, 1, old_x[e], old_y[e]);
    wait_cross();
    for (int e = 0; e < size; e++) begin
      model_hot_pixel(e, 1, old_x[e], old_y[e]);
      add_source_pixel(old_x[e], old_y[e]);
      add_source_pixel(old_x[e] ^ 1, old_y[e]);
      add_source_pixel(old_x[e], old_y[e] ^ 1);
    end
    avoid_x.delete();
    avoid_y.delete();
    run_source(3000);
    source_stop();
    check_counters("list filled");

    // Entries beyond the list
    note("writing entries beyond the list");
    for (int e = size; e < 128; e++) begin
      new_x = $urandom_range(1279, 0);
      new_y = $urandom_range(719, 0);
      write_hot_pixel(e, 1, new_x, new_y);
      add_source_pixel(new_x, new_y);
    end
    run_source(3000);
    source_stop();
    check_counters("entries beyond the list written");

    // Move half of the entries
    note("moving entries in mid-traffic");
    for (int e = 0; e < size; e += 2) begin
      moved_x[e] = $urandom_range(1279, 0);
      moved_y[e] = $urandom_range(719, 0);
      avoid_x.push_back(old_x[e]);
      avoid_y.push_back(old_y[e]);
      avoid_x.push_back(moved_x[e]);
      avoid_y.push_back(moved_y[e]);
    end
    wait_offered();
    for (int e = 0; e < size; e += 2) begin
      write_hot_pixel(e, 1, moved_x[e], moved_y[e]);
      if (!is_hot(old_x[e], moved_y[e]) && !avoided(old_x[e], moved_y[e]))
        push_event(event_word(rt_us(), old_x[e], moved_y[e]));
      if (!is_hot(moved_x[e], old_y[e]) && !avoided(moved_x[e], old_y[e]))
        push_event(event_word(rt_us(), moved_x[e], old_y[e]));
      old_x[e] = moved_x[e];
      old_y[e] = moved_y[e];
    end
    wait_cross();
    for (int e = 0; e < size; e += 2) begin
      model_hot_pixel(e, 1, old_x[e], old_y[e]);
      add_source_pixel(old_x[e], old_y[e]);
    end
    avoid_x.delete();
    avoid_y.delete();
    run_source(3000);
    source_stop();
    check_counters("entries moved");

    // Clear a third of the entries
    note("clearing entries in mid-traffic");
    for (int e = 1; e < size; e += 3) begin
      avoid_x.push_back(old_x[e]);
      avoid_y.push_back(old_y[e]);
    end
    wait_offered();
    for (int e = 1; e < size; e += 3)
      write_hot_pixel(e, 0, old_x[e], old_y[e]);
    wait_cross();
    for (int e = 1; e < size; e += 3)
      model_hot_pixel(e, 0, old_x[e], old_y[e]);
    avoid_x.delete();
    avoid_y.delete();
    run_source(3000);
    source_stop();
    check_counters("flow traffic");

    // Clear the counters
    reg_write(REG_COUNT_CLEAR, 32'd1);
    wait_cross();
    model.clear_counts();
    check_counters("after COUNT_CLEAR");

    // Hot pixels in count slices
    note("count slices");
    request_park();
    gate = GATE_OPEN;
    run_source(4000);
    wait_parked(cycle);
    run_source(3000);
    source_stop();
    check_counters("count traffic");
    wake();
    gate = GATE_OPEN;
    run_source(2000);
    source_stop();
    flush();
    check_counters("end");
  endtask

  // Steep flow at one cell
  // Fire the eight neighbours at age 1 and the one at (dx, dy) at age 2, then the cell itself. The cell's
  // flow is about 24,000, so that two of them saturate a tile.
  task automatic steep_flow(int xb, int yb, int dx, int dy, logic [31:0] t, inout logic [63:0] cells [$]);
    push_event(cell_word(t - 2, xb + dx, yb + dy));
    for (int j = -1; j <= 1; j++)
      for (int i = -1; i <= 1; i++)
        if (!(i == 0 && j == 0) && !(i == dx && j == dy))
          push_event(cell_word(t - 1, xb + i, yb + j));
    cells.push_back(cell_word(t, xb, yb));
  endtask

  // Boundary rows and back-pressure
  task automatic run_boundary();
    logic [31:0] t;
    int rows_p0 [$];
    int rows_p1 [$];
    start_up();
    configure(100, 10, 0, 8, 2, 3, 1);
    source_rows = '{0, 39, 40, 44, 45, 46, 47, 48, 87, 88, 89, 90, 91, 95, 96, 127, 128, 133, 134, 135, 136, 179};
    source_x0 = 0;
    source_x1 = 31;
    source_rate = 100;
    gate = GATE_OPEN;
    ready_mode = 1;
    ready_pct = 60;
    note("dense traffic on boundary rows, random back-pressure");
    run_source(4000);
    note("stream held off");
    ready_mode = 2;
    run_source(3000);
    ready_mode = 1;
    ready_pct = 30;
    run_source(3000);
    ready_mode = 0;
    source_stop();
    wait_tensors();

    // Three equal flows saturate a tile in any order. On a boundary tile one opposite flow comes from the
    // partition with the short queue, so the sum depends on the merge order.
    note("saturating flow on tiles of rows 5, 11 and 16 and inside partitions");
    rows_p0 = '{42, 88, 131};
    rows_p1 = '{46, 92, 135};
    for (int round = 0; round < 6; round++) begin
      int r;
      int deep_row;
      int other_row;
      int sign;
      int along_y;
      logic [63:0] deep_cells [$];
      logic [63:0] other_cells [$];
      r = round % 3;
      deep_row = (round < 3) ? rows_p0[r] : rows_p1[r];
      other_row = (round < 3) ? rows_p1[r] : rows_p0[r];
      sign = (round % 2) ? 1 : -1;
      along_y = (round / 2) % 2;
      repeat (200) @(posedge clk);
      t = rt_us();
      for (int i = 0; i < 3; i++) begin
        steep_flow(1 + 3 * i, deep_row, along_y ? 0 : sign, along_y ? sign : 0, t, deep_cells);
        steep_flow(81 + 3 * i, 45 * (round % 4) + 20, along_y ? 0 : sign, along_y ? sign : 0, t, other_cells);
      end
      steep_flow(1, other_row, along_y ? 0 : -sign, along_y ? -sign : 0, t, other_cells);
      for (int i = 0; i < 14; i++)
        push_event(cell_word(t, 100 + 2 * i, (round < 3) ? deep_row - 20 : deep_row + 20));
      foreach (deep_cells[i])
        push_event(deep_cells[i]);
      foreach (other_cells[i])
        push_event(other_cells[i]);
      drain_events();
      if ((round % 2) == 1) begin
        wait_rt(next_boundary());
        push_event(cell_word(rt_us(), 200, 100));
        drain_events();
      end
    end
    flush();
  endtask

  // Sparse slices
  task automatic sparse_events(int count);
    for (int i = 0; i < count; i++)
      push_event(cell_word(rt_us(), $urandom_range(319, 0), $urandom_range(179, 0)));
    drain_events();
  endtask

  task automatic sparse_gaps(string kind);
    int gaps [$];
    logic [31:0] b;
    gaps = '{0, 1, 2, 5, 1, 0, 5, 2};
    foreach (gaps[i]) begin
      b = slice_start + (gaps[i] + 1) * slice_len;
      wait_rt(b + $urandom_range(slice_len / 2, 0));
      // Hold the stream off
      if (gaps[i] == 1)
        fork
          begin
            ready_mode = 2;
            repeat (600) @(posedge clk);
            ready_mode = 0;
          end
        join_none
      sparse_events($urandom_range(3, 1));
      if (i == 2) begin
        push_event(cell_word(slice_start - 3, 10, 10));
        drain_events();
      end
      note($sformatf("%s slice %0d after a gap of %0d", kind, slice_index, gaps[i]));
    end
  endtask

  task automatic run_sparse();
    rt_base_us = 32'hFFFF_FFFF - 32'd5200;
    start_up();
    configure(100, 4, 0, 1000, 50, 3, 1024);
    sparse_events(2);
    sparse_gaps("flow");
    note($sformatf("timestamps now at %0d", rt_us()));
    request_park();
    gate = GATE_OPEN;
    sparse_gaps("count");
    wait_parked(cycle);
    sparse_gaps("count");
    wake();
    sparse_events(1);
    sparse_gaps("flow");
    flush();
    check_counters("end");
  endtask

  // Park and wake in mid-traffic
  task automatic park_in_workload();
    source_rows.delete();
    source_rate = 60;
    gate = GATE_OPEN;
    run_source(2500);
    note("park requested in mid-traffic");
    request_park();
    gate = GATE_OPEN;
    wait_rt(next_boundary());
    run_source(200);
    wait_parked(cycle);
    run_source(1500);
    note("wake in mid-traffic");
    wake();
    gate = GATE_OPEN;
    run_source(2500);
  endtask

  // Park with an event one cycle from a partition
  task automatic park_at_boundary(int partition);
    logic [31:0] b;
    source_stop();
    request_park();
    b = next_boundary();
    wait_rt(b);
    for (int i = 1; i <= 5; i++)
      push_event(cell_word(b - 1, 20 + 7 * i, 45 * ((partition + i) % 4) + 10 + i));
    push_event(cell_word(b - 1, 160, 45 * partition + 30));
    push_event(cell_word(b, 60, 45 * ((partition + 2) % 4) + 5));
    drain_events();
    wait_parked(cycle);
    wait_tensors();
    wake();
  endtask

  // Park by the time-out
  task automatic park_by_timeout();
    logic [31:0] b;
    logic [31:0] start;
    longint cause;
    longint arrival;
    source_stop();
    reg_write(REG_PARK_TIMEOUT, 30);
    wait_cross();
    b = next_boundary();
    wait_rt(b);
    push_event(cell_word(b, 100, 100));
    push_event(cell_word(b, 101, 100));
    drain_events();
    start = slice_start;
    wait_tensors();
    note("park requested with a still scene");
    reg_write(REG_CTRL, 32'd1);
    cause = reply_cycle;
    wait_cross();
    model.set_flow_mode(0);
    while (rx_queue.size() == 0 && cycle < cause + 20000)
      @(posedge clk);
    if (rx_queue.size() == 0) begin
      fail("the open flow slice was not closed by PARK_TIMEOUT");
      return;
    end
    arrival = header_cycle_of[int'(slice_index)];
    if (arrival < cause + 30 * shadow[REG_UNIT_CYCLES] - 100 || arrival > cause + 30 * shadow[REG_UNIT_CYCLES] + 400)
      fail($sformatf("time-out tensor presented %0d cycles after the request, time-out is %0d cycles",
                     arrival - cause, 30 * shadow[REG_UNIT_CYCLES]));
    model.close_open_slice();
    check_received();
    open_timed_out = 1;
    note("events of the timed-out slice's index go to a count slice");
    wait_rt(start + 50);
    push_event(cell_word(start + 50, 102, 100));
    drain_events();
    wait_parked(cycle);
    wait_rt(start + slice_len);
    push_event(cell_word(start + slice_len, 103, 100));
    drain_events();
    wait_tensors();
    reg_write(REG_PARK_TIMEOUT, 300);
    wake();
  endtask

  // Park with one event
  task automatic park_now();
    logic [31:0] b;
    source_stop();
    b = next_boundary();
    wait_rt(b);
    push_event(cell_word(b, 30, 30));
    drain_events();
    request_park();
    b = next_boundary();
    wait_rt(b);
    push_event(cell_word(b, 31, 30));
    drain_events();
  endtask

  // rst_n in the power handshake
  task automatic reset_in_handshake();
    longint deadline;
    int rises;
    note("rst_n while pw_req waits for pw_ack to rise");
    park_now();
    wait_parked(cycle);
    wait_tensors();
    reg_write(REG_CTRL, 32'd0);
    deadline = cycle + 5000;
    while (pw_req !== 1'b1 && cycle < deadline)
      @(posedge clk);
    if (pw_req !== 1'b1)
      fail("no pw_req after CTRL.PARK was cleared");
    repeat (100) @(posedge clk);
    pulse_rst();
    wait_ring_ready();
    wait_run(rst_release_cycle);

    note("rst_n just after pw_ack rose");
    park_now();
    wait_parked(cycle);
    wait_tensors();
    reg_write(REG_CTRL, 32'd0);
    deadline = cycle + 5000;
    while (!(pw_ack === 1'b1 && pw_req === 1'b1) && cycle < deadline)
      @(posedge clk);
    repeat (20) @(posedge clk);
    pulse_rst();
    wait_ring_ready();
    wait_run(rst_release_cycle);

    note("rst_n while pw_ack is still high after pw_req fell, with CTRL.PARK set");
    park_now();
    deadline = cycle + 20000;
    while (pw_req !== 1'b0 && cycle < deadline)
      @(posedge clk);
    if (pw_req !== 1'b0)
      fail("pw_req did not fall after the park request");
    repeat (10) @(posedge clk);
    if (pw_ack !== 1'b1)
      note("pw_ack already low when rst_n was pulsed");
    rises = req_rises;
    pulse_rst();
    wait_ring_ready();
    repeat (3000) @(posedge clk);
    if (req_rises != rises)
      fail("pw_req rose after rst_n with CTRL.PARK set");
    wait_parked(rst_release_cycle);
    wake();
  endtask

  // Raise scan_mode with the domain parked. It overrides the clamp, the hold, the partition reset and the
  // clock gate, so the partitions leave reset, clear their banks on the test clock and show it in STATUS
  // through the clamp, while the sequencer stays parked.
  task automatic scan_while_parked();
    logic [31:0] b;
    logic [31:0] data;
    longint cause;
    source_stop();
    request_park();
    b = next_boundary();
    wait_rt(b);
    push_event(cell_word(b, 200, 100));
    drain_events();
    wait_parked(cycle);
    wait_tensors();
    read_status(data);
    if ((data & ST_CLEAR_DONE) != 0)
      fail($sformatf("parked partitions report their banks cleared: STATUS %h", data));

    note("scan_mode raised with the domain parked");
    @(posedge clk);
    #(drive_ns);
    scan_mode = 1'b1;
    cause = cycle;
    repeat (10) @(posedge clk);
    if (pw_req !== 1'b1)
      fail("pw_req low in scan_mode");
    wait_status(ST_CLEAR_DONE, ST_CLEAR_DONE, cause, 20000, "every partition's banks cleared in scan_mode");
    note($sformatf("partitions report their banks cleared %0d cycles after scan_mode rose", cycle - cause));

    note("scan_mode lowered with CTRL.PARK still set");
    @(posedge clk);
    #(drive_ns);
    scan_mode = 1'b0;
    cause = cycle;
    repeat (10) @(posedge clk);
    if (pw_req !== 1'b0)
      fail("pw_req high after scan_mode fell with CTRL.PARK set");
    wait_status(ST_CLEAR_DONE | ST_RUN | ST_PARKED, ST_PARKED, cause + SNAPSHOT_CYCLES, 400000,
                "parked partitions after scan_mode");
    wake();
  endtask

  // Park while a partition's router buffer is full
  // Events alternate between the last cell row of partition 0 and the first of partition 2, so that
  // partition 1 receives every one of them as a boundary copy and its router buffer fills, while partitions
  // 0 and 2 each own every other one. The park request reaches the sequencer during the flood, which lasts
  // to the end of the slice, and an event of the next slice closes the flow slice right behind it. Every owned event's result must be in the
  // slice, and no copy may reach partition 1 after the wake has cleared it: each probe below a recent copy
  // is then given two neighbours and finds no third, so it has no flow.
  localparam int FLOOD_PROBES = 12;

  // The partition load's frame alone holds routing for its 80 bits
  localparam int LOAD_STOP_CYCLES = 80;

  function automatic int flood_column(int index);
    return (3 * (index / 2)) % 318 + 1;
  endfunction

  task automatic park_with_router_full();
    logic [31:0] b;
    logic [31:0] t;
    longint      refused_before;
    longint      accepted_before;
    int          flooded;
    int          last_copy;
    int          column;
    source_stop();
    configure(300, 10, 0, 30000, 50, 3, 1);

    // Open the flow slice and let the one before it leave, so that no event waits for its bank
    b = next_boundary();
    wait_rt(b);
    push_event(cell_word(b, 300, 170));
    drain_events();
    wait_stream_idle();
    accepted_before = accepted_words;
    flooded = 0;
    note("park requested while partition 1's router buffer is full of boundary copies");
    fork
      begin
        while (!time_reached(b + slice_len)) begin
          if (ev_queue.size() == 0) begin
            push_event(cell_word(rt_us(), flood_column(flooded), (flooded % 2 == 0) ? 44 : 90));
            flooded++;
          end
          @(posedge clk);
        end
        push_event(cell_word(b + slice_len, 200, 160));
      end
      begin
        // Request once the flood has filled the router buffer and ev_ready has fallen
        while (accepted_words - accepted_before < 20)
          @(posedge clk);
        refused_before = refused_offers;
        while (refused_offers == refused_before)
          @(posedge clk);
        reg_write(REG_CTRL, 32'd1);
        wait_cross();
        model.set_flow_mode(0);
      end
    join
    drain_events();
    note($sformatf("%0d events in the flood", flooded));
    wait_parked(cycle);
    wait_tensors();
    wake();

    // Probe below the last copies
    t = rt_us() + 1;
    wait_rt(t);
    last_copy = (flooded - 1) & ~1;
    for (int k = 0; k < FLOOD_PROBES; k++) begin
      column = flood_column(last_copy - 2 * k);
      push_event(cell_word(t - 1, column - 1, 45));
      push_event(cell_word(t - 1, column, 46));
    end
    for (int k = 0; k < FLOOD_PROBES; k++)
      push_event(cell_word(t, flood_column(last_copy - 2 * k), 45));
    drain_events();
    flush();
    configure(100, 10, 0, 1000, 50, 3, 1024);
  endtask

  // A partition load while partition 1's router buffer is full of boundary copies. The interface
  // specification (Registers) has PART_LOAD stop routing until every event in the partitions has returned
  // its result, then load and resume. The load carries the values already in use, so every event keeps
  // one outcome whichever side of the load the design routes it, and the model takes them all as they
  // come. The flood goes on through the load, so the router still holds copies when routing stops; the
  // probes below the last copies then read the stamps that those copies left.
  task automatic load_with_router_full();
    logic [31:0] b;
    logic [31:0] t;
    longint      refused_before;
    longint      accepted_before;
    longint      low_run;
    longint      longest_low;
    bit          flooding;
    int          flooded;
    int          last_copy;
    int          column;
    source_stop();
    configure(300, 10, 0, 30000, 50, 3, 1);

    b = next_boundary();
    wait_rt(b);
    push_event(cell_word(b, 300, 170));
    drain_events();
    wait_stream_idle();
    accepted_before = accepted_words;
    flooded = 0;
    flooding = 1;
    longest_low = 0;
    note("partition load requested while partition 1's router buffer is full of boundary copies");
    fork
      begin
        while (!time_reached(b + slice_len)) begin
          if (ev_queue.size() == 0) begin
            push_event(cell_word(rt_us(), flood_column(flooded), (flooded % 2 == 0) ? 44 : 90));
            flooded++;
          end
          @(posedge clk);
        end
        push_event(cell_word(b + slice_len, 200, 160));
        flooding = 0;
      end
      begin
        while (accepted_words - accepted_before < 20)
          @(posedge clk);
        refused_before = refused_offers;
        while (refused_offers == refused_before)
          @(posedge clk);
        reg_write(REG_PART_LOAD, 32'd1);
        wait_cross();
        model_load(config_from_shadow());
      end
      begin
        // The longest time that ev_ready stays low in the flood, which the load's stop makes
        low_run = 0;
        while (flooding) begin
          @(negedge clk);
          low_run = (ev_ready === 1'b1) ? 0 : low_run + 1;
          if (low_run > longest_low)
            longest_low = low_run;
        end
      end
    join
    drain_events();
    note($sformatf("%0d events in the flood, ev_ready low for at most %0d cycles in a row", flooded,
                   longest_low));
    if (longest_low < LOAD_STOP_CYCLES)
      fail($sformatf("ev_ready never low for %0d cycles in the flood: the partition load did not stop routing",
                     LOAD_STOP_CYCLES));

    // Probe below the last copies
    t = rt_us() + 1;
    wait_rt(t);
    last_copy = (flooded - 1) & ~1;
    for (int k = 0; k < FLOOD_PROBES; k++) begin
      column = flood_column(last_copy - 2 * k);
      push_event(cell_word(t - 1, column - 1, 45));
      push_event(cell_word(t - 1, column, 46));
    end
    for (int k = 0; k < FLOOD_PROBES; k++)
      push_event(cell_word(t, flood_column(last_copy - 2 * k), 45));
    drain_events();
    flush();
    configure(100, 10, 0, 1000, 50, 3, 1024);
  endtask

  task automatic run_park();
    regulator_rise_ps = 5_000_000;
    regulator_fall_ps = 8_000_000;
    start_up();
    configure(100, 10, 0, 1000, 50, 3, 1024);
    reg_write(REG_PARK_TIMEOUT, 300);
    park_in_workload();
    park_in_workload();
    source_stop();
    for (int k = 0; k < 4; k++) begin
      note($sformatf("park with an event one cycle from partition %0d", k));
      park_at_boundary(k);
    end
    park_with_router_full();
    load_with_router_full();
    scan_while_parked();
    park_by_timeout();
    reset_in_handshake();
    source_rate = 40;
    gate = GATE_OPEN;
    run_source(2000);
    source_stop();
    flush();
    check_counters("end");
  endtask

  // Resets
  task automatic expect_shadow(string what);
    for (int r = 0; r <= 9; r++)
      expect_reg(8'(r), shadow[r], what);
  endtask

  // Event right after a reset
  task automatic offer_event_now();
    logic [31:0] t;
    if (ev_queue.size() > 0)
      return;
    t = rt_us();
    if (slice_open && beyond_slice(t, slice_len))
      t = slice_start + slice_len / 2;
    push_event(cell_word(t, $urandom_range(319, 0), $urandom_range(179, 0)));
  endtask

  // rst_n alone, then an access
  task automatic reset_clk_domain_with_access();
    logic [31:0] data;
    int status;
    gate = GATE_COUNT_SAFE;
    #($urandom_range(9999, 0) * 1ps);
    assert_rst();
    #(8.0 * ring_period_ns + 0.5);
    offer_event_now();
    fork
      release_rst();
      begin
        @(posedge rst_n);
        ring_access(0, REG_ID, 32'd0, 1, data, status);
        if (status != 1)
          fail($sformatf("ring access right after rst_n answered status %0d, not 1", status));
      end
    join
    wait_ring_ready();
  endtask

  // ring_rst_n alone, then an access
  task automatic reset_ring_domain_with_access();
    logic [7:0] bytes [16];
    burst_t reply;
    bit got;
    foreach (bytes[i])
      bytes[i] = 8'd0;
    #($urandom_range(9999, 0) * 1ps);
    ring_rst_n = 1'b0;
    #(8.0 * ring_period_ns + 0.5);
    offer_event_now();
    @(posedge ring_clk);
    #(ring_drive_ns / 2.0);
    ring_rst_n = 1'b1;
    shadow_defaults();
    ring_xfer(bytes, 7, 1, reply, got);
    if (got && reply.length == 7 && reply.bytes[0] == 8'h80 && reply.bytes[6] == 0
        && {reply.bytes[5], reply.bytes[4], reply.bytes[3], reply.bytes[2]} !== ID_VALUE)
      fail("read of ID right after ring_rst_n returned a wrong value with status 0");
    if (!got)
      note("the frame sent in the first cycle after ring_rst_n got no reply");
    wait_ring_ready();
  endtask

  task automatic restore_configuration();
    configure(50, 10, 0, 1000, 50, 3, 1024);
    reg_write(REG_PARK_TIMEOUT, 300);
  endtask

  task automatic traffic_and_compare(int cycles);
    source_rows.delete();
    source_rate = 30;
    gate = GATE_OPEN;
    run_source(cycles);
    source_stop();
    flush();
  endtask

  // Resume after rst_n
  task automatic settle_after_rst();
    run_source(200);
    source_on = 0;
    drain_events();
    wait_run(rst_release_cycle);
    if (slice_open)
      wait_rt(next_boundary());
  endtask

  // Reset during a write
  task automatic crossing_rst(int offset);
    logic [31:0] data;
    int status;
    bit expect_park;
    int rises;
    longint deadline;
    fork
      ring_access(1, REG_CTRL, 32'd1, 1, data, status);
      begin
        @(posedge ring_in_valid);
        repeat (offset) @(posedge clk);
        #($urandom_range(9999, 0) * 1ps);
        assert_rst();
        rises = req_rises;
        #(8.0 * ring_period_ns + 0.5);
        release_rst();
      end
    join
    expect_park = (status == 0);
    if (expect_park)
      shadow[REG_CTRL] = 1;
    wait_ring_ready();
    expect_reg(REG_CTRL, {31'd0, expect_park}, $sformatf("rst_n %0d cycles into a write", offset));
    deadline = cycle + 2500;
    while (req_rises == rises && cycle < deadline)
      @(posedge clk);
    if (expect_park && req_rises != rises)
      fail($sformatf("rst_n %0d cycles into a write: woke although CTRL.PARK reads 1", offset));
    if (!expect_park && req_rises == rises)
      fail($sformatf("rst_n %0d cycles into a write: did not wake although CTRL.PARK reads 0", offset));
    if (expect_park)
      reg_write(REG_CTRL, 32'd0);
  endtask

  task automatic crossing_ring_rst(int offset);
    logic [31:0] data;
    int status;
    fork
      ring_access(1, REG_CTRL, 32'd1, 1, data, status);
      begin
        @(posedge ring_in_valid);
        repeat (offset) @(posedge clk);
        #($urandom_range(9999, 0) * 1ps);
        ring_rst_n = 1'b0;
        #(8.0 * ring_period_ns + 0.5);
        @(posedge ring_clk);
        #(ring_drive_ns);
        ring_rst_n = 1'b1;
      end
    join
    shadow_defaults();
    wait_ring_ready();
    expect_reg(REG_CTRL, 32'd0, $sformatf("ring_rst_n %0d cycles into a write", offset));
    expect_reg(REG_SLICE_LEN, 32'd10000, $sformatf("ring_rst_n %0d cycles into a write", offset));
  endtask

  task automatic run_resets();
    regulator_rise_ps = 10_000_000;
    regulator_fall_ps = 5_000_000;
    start_up();
    restore_configuration();

    // rst_n in mid-stream
    note("rst_n alone in mid-traffic, in mid-stream");
    source_rate = 30;
    gate = GATE_OPEN;
    source_on = 1;
    while (rx_beat < 100)
      @(negedge clk);
    reset_clk_domain_with_access();
    settle_after_rst();
    traffic_and_compare(1500);

    note("rst_n alone in mid-traffic, at a random time");
    source_rate = 30;
    gate = GATE_OPEN;
    run_source($urandom_range(1500, 300));
    reset_clk_domain_with_access();
    settle_after_rst();
    expect_shadow("after rst_n");
    traffic_and_compare(1500);

    // ring_rst_n in mid-traffic. SLICE_LEN returns to 10,000 on the clk side at a time the bench cannot
    // see, so no slice opens until then.
    note("ring_rst_n alone in mid-traffic");
    source_rate = 30;
    gate = GATE_OPEN;
    run_source(800);
    hold_new_slices(slice_len);
    reset_ring_domain_with_access();
    repeat (1000) @(posedge clk);
    model_slice_len(10000);
    expect_shadow("after ring_rst_n");
    gate = GATE_OPEN;
    run_source(800);
    source_stop();
    note("configuration restored");
    reg_write(REG_PARK_TIMEOUT, 300);
    configure(10000, 10, 0, 1000, 50, 3, 1024);
    set_slice_length(50);
    traffic_and_compare(1500);

    // Odd number of writes, then a reset
    note("three hot-pixel writes, then rst_n alone");
    write_hot_pixel(1, 1, 401, 201);
    write_hot_pixel(2, 1, 402, 202);
    write_hot_pixel(3, 1, 403, 203);
    wait_cross();
    model_hot_pixel(1, 1, 401, 201);
    model_hot_pixel(2, 1, 402, 202);
    model_hot_pixel(3, 1, 403, 203);
    push_event(event_word(rt_us(), 403, 203));
    drain_events();
    pulse_rst();
    check_ready_after_rst("after a minimum-length rst_n alone");
    wait_ring_ready();
    expect_shadow("after rst_n");
    wait_run(rst_release_cycle);
    for (int i = 1; i <= 3; i++)
      push_event(event_word(rt_us(), 400 + i, 200 + i));
    traffic_and_compare(800);
    check_counters("after rst_n");

    note("three register writes, then ring_rst_n alone");
    source_stop();
    gate = GATE_CLOSED;
    reg_write(REG_WINDOW, 777);
    reg_write(REG_REFRACTORY, 33);
    reg_write(REG_MIN_NEIGHBOURS, 4);
    pulse_ring_rst();
    wait_ring_ready();
    repeat (1000) @(posedge clk);
    model_slice_len(10000);
    expect_shadow("after ring_rst_n");
    gate = GATE_OPEN;
    push_event(event_word(rt_us(), 0, 0));
    push_event(event_word(rt_us(), 1, 0));
    drain_events();
    reg_write(REG_PARK_TIMEOUT, 300);
    configure(10000, 10, 0, 1000, 50, 3, 1024);
    set_slice_length(50);
    traffic_and_compare(800);
    check_counters("after ring_rst_n");

    // Resets in each cycle of a write
    regulator_rise_ps = 300_000;
    regulator_fall_ps = 300_000;
    source_stop();
    gate = GATE_CLOSED;
    note("ring_rst_n in each cycle of a write of CTRL");
    for (int offset = 16; offset < 48; offset++)
      crossing_ring_rst(offset);
    model_slice_len(10000);
    note("rst_n in each cycle of a write of CTRL");
    for (int offset = 16; offset < 48; offset++)
      crossing_rst(offset);
    wait_run(cycle);
    restore_configuration();
    traffic_and_compare(800);

    // rst_n released while ring_rst_n is still held. The clk side gets its configuration only from the ring
    // side, so ev_ready stays low until that domain is out of reset and has sent its copy.
    note("rst_n released while ring_rst_n is held for another 3,000 cycles, an event offered");
    regulator_rise_ps = 10_000_000;
    regulator_fall_ps = 5_000_000;
    #($urandom_range(9999, 0) * 1ps);
    assert_rst();
    ring_rst_n = 1'b0;
    shadow_defaults();
    forget_state();
    #(8.0 * ring_period_ns + 0.5);
    offer_event_now();
    release_rst();
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      if (ev_ready !== 1'b0) begin
        fail($sformatf("ev_ready high %0d cycles after rst_n with the ring domain still in reset", i));
        break;
      end
    end
    @(posedge ring_clk);
    #(ring_drive_ns);
    ring_rst_n = 1'b1;
    wait_ring_ready();
    expect_shadow("after rst_n and then ring_rst_n");
    drain_events();
    wait_run(rst_release_cycle);
    restore_configuration();
    traffic_and_compare(800);

    // Both resets from random states
    for (int round = 0; round < 3; round++) begin
      note($sformatf("both resets at a random time, round %0d", round));
      source_rate = 40;
      gate = GATE_OPEN;
      source_on = 1;
      if (round == 1) begin
        request_park();
        gate = GATE_OPEN;
      end
      repeat ($urandom_range(3000, 100)) @(posedge clk);
      source_on = 0;
      #($urandom_range(9999, 0) * 1ps);
      assert_rst();
      ring_rst_n = 1'b0;
      repeat ($urandom_range(20, 8)) @(posedge ring_clk);
      #(ring_drive_ns);
      ring_rst_n = 1'b1;
      shadow_defaults();
      forget_state();
      ev_queue.delete();
      repeat ($urandom_range(4, 0)) @(posedge ring_clk);
      release_rst();
      wait_ring_ready();
      expect_shadow("after both resets");
      wait_run(rst_release_cycle);
      restore_configuration();
      traffic_and_compare(800);
    end
    check_counters("end");
  endtask

  // Register ring
  task automatic expect_pass_through(logic [7:0] bytes [16], int length, logic [7:0] expected0, string what);
    burst_t reply;
    bit got;
    ring_xfer(bytes, length, 0, reply, got);
    if (!got)
      return;
    if (reply.length != length) begin
      fail($sformatf("%s: %0d bytes left the node, %0d went in", what, reply.length, length));
      return;
    end
    for (int i = 0; i < length; i++)
      if (reply.bytes[i] !== ((i == 0) ? expected0 : bytes[i]))
        fail($sformatf("%s: byte %0d left as %h, expected %h", what, i, reply.bytes[i],
                       (i == 0) ? expected0 : bytes[i]));
  endtask

  function automatic void frame_bytes(output logic [7:0] bytes [16], input logic [7:0] first,
                                      input logic [7:0] number, input logic [31:0] data);
    foreach (bytes[i])
      bytes[i] = 8'($urandom());
    bytes[0] = first;
    bytes[1] = number;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    bytes[6] = 8'd0;
  endfunction

  // Frames one idle cycle apart
  task automatic ring_back_to_back(logic [7:0] frames [4][7], int count, output int statuses [4]);
    longint starts [4];
    burst_t b;
    bit got [4];
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
    for (int f = 0; f < count; f++) begin
      for (int i = 0; i < 7; i++)
        ring_tx.push_back('{1'b1, frames[f][i], i == 0});
      ring_tx.push_back('{1'b0, 8'd0, 1'b0});
    end
    for (int f = 0; f < count; f++) begin
      while (ring_started.size() == 0)
        @(posedge ring_clk);
      starts[f] = ring_started.pop_front();
      got[f] = 0;
      statuses[f] = -1;
    end
    while (ring_cycle < starts[count - 1] + 14)
      @(negedge ring_clk);
    while (ring_rx.size() > 0) begin
      b = ring_rx.pop_front();
      for (int f = 0; f < count; f++)
        if (b.start == starts[f] + 2 && b.length == 7 && b.bytes[0] == 8'h80 && b.bytes[1] == frames[f][1]) begin
          got[f] = 1;
          statuses[f] = int'(b.bytes[6]);
        end
    end
    for (int f = 0; f < count; f++)
      if (!got[f])
        fail($sformatf("no reply to frame %0d of %0d sent back to back", f, count));
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] bytes [16];
    logic [7:0] frames [4][7];
    int statuses [4];
    int status;
    int hops [$];
    int unknown [$];
    int lengths [$];
    logic [31:0] patterns [$];
    longint deadline;
    start_up();

    note("reset values");
    expect_shadow("after reset");
    expect_reg(REG_EV_ERRORS, 32'd0, "after reset");
    expect_reg(REG_HOT_DROPS, 32'd0, "after reset");
    expect_reg(REG_SLICE_INDEX, 32'd0, "after reset");
    read_status(data);
    if ((data & (ST_RUN | ST_PARKED | ST_BANKS | ST_CLEAR_DONE)) != (ST_RUN | ST_BANKS | ST_CLEAR_DONE))
      fail($sformatf("STATUS %h while running", data));
    for (logic [7:0] r = REG_PART_LOAD; r <= REG_COUNT_CLEAR; r++)
      expect_reg(r, 32'd0, "write-only register");

    note("unknown registers");
    unknown = '{8'h0E, 8'h0F, 8'h14, 8'h15, 8'h1F, 8'h20, 8'h3F, 8'h80, 8'hFF};
    foreach (unknown[i]) begin
      ring_access(0, 8'(unknown[i]), 32'd0, 0, data, status);
      if (status != 2)
        fail($sformatf("read of register %h answered %0d, not 2", unknown[i], status));
      ring_access(1, 8'(unknown[i]), 32'h1234_5678, 0, data, status);
      if (status != 2)
        fail($sformatf("write of register %h answered %0d, not 2", unknown[i], status));
    end
    ring_access(1, REG_ID, 32'h0, 0, data, status);
    expect_reg(REG_ID, ID_VALUE, "after a write of ID");

    note("read and write every register");
    patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0000_8000, 32'h0000_8001,
                 32'h0000_7FFF, 32'h0000_0009, 32'h0000_0008, 32'h0000_0100, 32'h0001_0000, 32'h8000_0000};
    for (logic [7:0] r = REG_SLICE_LEN; r <= REG_PARK_TIMEOUT; r++) begin
      foreach (patterns[i]) begin
        reg_write(r, patterns[i]);
        expect_reg(r, stored_value(r, patterns[i]), "read back");
      end
      for (int bit_index = 0; bit_index < 32; bit_index += 3) begin
        reg_write(r, 32'd1 << bit_index);
        expect_reg(r, stored_value(r, 32'd1 << bit_index), "walking one");
      end
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 32'd0, "read back");
    shadow_defaults();
    for (logic [7:0] r = REG_SLICE_LEN; r <= REG_PARK_TIMEOUT; r++)
      reg_write(r, shadow[r]);
    expect_shadow("defaults written back");
    wait_cross();

    note("hop counts");
    hops = '{1, 2, 5, 17, 32, 62, 63};
    foreach (hops[i]) begin
      frame_bytes(bytes, 8'h40 | 8'(hops[i]), REG_SLICE_LEN, 32'd77);
      expect_pass_through(bytes, 7, 8'h40 | 8'(hops[i] - 1), $sformatf("write with hop %0d", hops[i]));
      frame_bytes(bytes, 8'(hops[i]), REG_ID, 32'd0);
      expect_pass_through(bytes, 7, 8'(hops[i] - 1), $sformatf("read with hop %0d", hops[i]));
    end
    expect_reg(REG_SLICE_LEN, shadow[REG_SLICE_LEN], "after writes for other nodes");

    note("replies, op 3 frames and other bursts pass unchanged");
    for (int i = 0; i < 6; i++) begin
      frame_bytes(bytes, 8'h80 | 8'($urandom_range(63, 0)), 8'($urandom()), $urandom());
      bytes[6] = 8'($urandom());
      expect_pass_through(bytes, 7, bytes[0], "reply");
      frame_bytes(bytes, 8'hC0 | 8'($urandom_range(63, 0)), 8'($urandom()), $urandom());
      expect_pass_through(bytes, 7, bytes[0], "op 3 frame");
    end
    lengths = '{1, 2, 3, 6, 8, 12};
    foreach (lengths[i]) begin
      frame_bytes(bytes, 8'h80 | 8'($urandom_range(63, 0)), 8'($urandom()), $urandom());
      expect_pass_through(bytes, lengths[i], bytes[0], $sformatf("reply burst of %0d bytes", lengths[i]));
      frame_bytes(bytes, 8'hC0, REG_SLICE_LEN, 32'd55);
      expect_pass_through(bytes, lengths[i], bytes[0], $sformatf("op 3 burst of %0d bytes", lengths[i]));
    end
    foreach (lengths[i]) begin
      burst_t reply;
      bit got;
      frame_bytes(bytes, 8'h40, REG_SLICE_LEN, 32'd66);
      if (lengths[i] == 7)
        continue;
      ring_xfer(bytes, lengths[i], 1, reply, got);
      expect_reg(REG_SLICE_LEN, shadow[REG_SLICE_LEN], $sformatf("after a write burst of %0d bytes", lengths[i]));
    end

    note("status 1 while the clk domain is in reset");
    assert_rst();
    repeat (20) @(posedge ring_clk);
    ring_access(0, REG_ID, 32'd0, 0, data, status);
    if (status != 1)
      fail($sformatf("read during rst_n answered %0d, not 1", status));
    ring_access(1, REG_SLICE_LEN, 32'd777, 0, data, status);
    if (status != 1)
      fail($sformatf("write during rst_n answered %0d, not 1", status));
    release_rst();
    wait_ring_ready();
    expect_reg(REG_SLICE_LEN, shadow[REG_SLICE_LEN], "after a write refused in reset");
    wait_run(rst_release_cycle);
    configure(100, 10, 0, 1000, 50, 3, 1024);

    note("commands back to back");
    for (int round = 0; round < 4; round++) begin
      for (int f = 0; f < 4; f++) begin
        value = 32'd0;
        value[10:0] = 11'(500 + 10 * round + f);
        value[20:11] = 10'(100 + round);
        value[27:21] = 7'(8 + 4 * round + f);
        value[31] = 1'b1;
        frames[f] = '{8'h40, REG_HOTPIX_WRITE, value[7:0], value[15:8], value[23:16], value[31:24], 8'h00};
      end
      ring_back_to_back(frames, 4, statuses);
      wait_cross();
      for (int f = 0; f < 4; f++) begin
        if (statuses[f] == 0)
          model_hot_pixel(8 + 4 * round + f, 1, 500 + 10 * round + f, 100 + round);
        else if (statuses[f] != 3)
          fail($sformatf("command sent back to back answered %0d", statuses[f]));
      end
      note($sformatf("back-to-back commands answered %0d %0d %0d %0d", statuses[0], statuses[1], statuses[2], statuses[3]));
      for (int f = 0; f < 4; f++)
        push_event(event_word(rt_us(), 500 + 10 * round + f, 100 + round));
      drain_events();
    end
    note($sformatf("%0d busy replies seen", busy_replies));

    note("reads with one idle cycle between frames");
    for (int f = 0; f < 4; f++)
      frames[f] = '{8'h00, 8'(f), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_back_to_back(frames, 4, statuses);
    foreach (statuses[f])
      if (statuses[f] != 0)
        fail($sformatf("read %0d of four back to back answered %0d", f, statuses[f]));

    note("snapshot registers");
    source_error_pct = 10;
    source_rate = 40;
    gate = GATE_OPEN;
    run_source(4000);
    source_stop();
    check_counters("snapshots");

    // Count malformed events past 16 bits
    note("malformed events, one a cycle, until EV_ERRORS passes 65,535");
    source_error_pct = 100;
    source_rate = 100;
    source_on = 1;
    deadline = cycle + 80000;
    while (model.ev_errors() < 65600 && cycle < deadline)
      @(posedge clk);
    source_stop();
    if (model.ev_errors() < 65600)
      fail($sformatf("only %0d malformed events taken in 80,000 cycles", model.ev_errors()));
    check_counters("past 65,535 malformed events");
    reg_write(REG_COUNT_CLEAR, 32'd1);
    wait_cross();
    model.clear_counts();
    check_counters("after COUNT_CLEAR");
    source_error_pct = 0;
    flush();
  endtask

  // Memory test
  // Each STATUS fail bit must read as expected once the selected tests are done. A unit that was not
  // tested keeps the result of its last test.
  task automatic bist_and_check(logic [31:0] select, logic [31:0] done_mask, logic [31:0] fail_expected);
    logic [31:0] data;
    logic [31:0] seen;
    longint cause;
    longint deadline;
    longint longest;
    reg_write(REG_BIST_START, select);
    cause = reply_cycle;
    repeat (CROSS_CYCLES) @(posedge clk);
    for (int i = 0; i < 1500; i++) begin
      @(negedge clk);
      if (ev_ready !== 1'b0) begin
        fail("ev_ready high while a memory test runs");
        break;
      end
    end

    // Time the test by ev_ready, which stays low until the tested memories are cleared again. A port makes
    // one operation a cycle, so March C- takes 10,240 cycles for each port of the top's memories in turn and
    // 10,240 for the partitions', and the clearing 1,024 more. The allowance covers the command's way to the
    // memories and back to ev_ready.
    longest = (select[0] ? 2 : 1) * MARCH_CYCLES + CLEAR_CYCLES + CROSS_CYCLES + TEST_ALLOWANCE;
    while (ev_ready !== 1'b1 && cycle < cause + 4 * longest)
      @(negedge clk);
    note($sformatf("memory test %0d: ev_ready low until %0d cycles after the command, at most %0d", select,
                   cycle - cause, longest));
    if (cycle - cause > longest)
      fail($sformatf("memory test %0d held ev_ready low for %0d cycles, longer than March C- and the clearing allow (%0d)",
                     select, cycle - cause, longest));

    // Poll each done bit on its own. March C- makes ten operations on each of 1,024 words, and a port makes
    // one a cycle, so no memory can be done sooner than 10,240 cycles after the command.
    while (cycle < cause + SNAPSHOT_CYCLES)
      @(posedge clk);
    seen = 32'd0;
    deadline = cycle + 1000000;
    while ((seen & done_mask) != done_mask && cycle < deadline) begin
      read_status(data);
      for (int b = 0; b < 32; b++)
        if (done_mask[b] && data[b] && !seen[b]) begin
          seen[b] = 1'b1;
          if (cycle - cause < MARCH_CYCLES)
            fail($sformatf("STATUS bit %0d shows a memory test done %0d cycles after the command, not %0d",
                           b, cycle - cause, MARCH_CYCLES));
        end
      if ((seen & done_mask) != done_mask)
        repeat (100) @(posedge clk);
    end
    if ((seen & done_mask) != done_mask)
      fail($sformatf("timed out waiting for BIST done: STATUS %h", data));
    read_status(data);
    note($sformatf("memory test %0d done %0d cycles after the command, STATUS %h", select, cycle - cause, data));
    if ((data & (ST_TOP_FAIL | ST_PART_FAIL)) != fail_expected)
      fail($sformatf("memory test reports failed units %h, expected %h: STATUS %h",
                     data & (ST_TOP_FAIL | ST_PART_FAIL), fail_expected, data));
    wait_status(ST_RUN | ST_CLEAR_DONE | ST_BANKS, ST_RUN | ST_CLEAR_DONE | ST_BANKS, cycle, 400000, "running after the test");
    model.clear_stamps();
  endtask

  // Stuck cells, one memory at a time: both accumulator memories with every unit tested, then each stamp
  // memory of each partition with the partitions tested. STATUS names a unit, not the memory in it. Each
  // accumulator memory also gets a stuck bit that only one port's reads show, at the value that the other
  // port's reads alone would not catch if each port ran only part of the test.
  localparam int TOP_ROUNDS = 4;
  localparam int TOP_ROUND_PORT [TOP_ROUNDS] = '{-1, -1, 1, 0};

  task automatic stuck_cell_tests();
    int round;
    int address;
    int bit_index;
    bit value;
    round = 0;
    for (int top_round = 0; top_round < TOP_ROUNDS; top_round++) begin
      address = (389 * round + 1023) % 1024;
      bit_index = (13 * round + 31) % 32;
      value = 1'(round % 2);
      note($sformatf("accumulator memory %0d: bit %0d of word %0d stuck at %0d on %0s", top_round % 2, bit_index,
                     address, value, (TOP_ROUND_PORT[top_round] < 0) ? "both ports"
                                     : (TOP_ROUND_PORT[top_round] == 0) ? "port A" : "port B"));
      ofp_fault_pkg::set_fault(ofp_fault_pkg::TOP_UNIT, top_round % 2, address, bit_index, value,
                               TOP_ROUND_PORT[top_round]);
      bist_and_check(32'd3, ST_TOP_DONE | ST_PART_DONE, ST_TOP_FAIL);
      ofp_fault_pkg::clear_fault();
      round++;
    end
    note("every memory without a stuck cell");
    bist_and_check(32'd3, ST_TOP_DONE | ST_PART_DONE, 32'd0);
    for (int partition = 0; partition < 4; partition++)
      for (int memory = 0; memory < 4; memory++) begin
        address = (389 * round) % 1024;
        bit_index = (23 * round + 7) % 64;
        value = 1'(round % 2);
        note($sformatf("partition %0d, stamp memory %0d: bit %0d of word %0d stuck at %0d", partition, memory,
                       bit_index, address, value));
        ofp_fault_pkg::set_fault(partition, memory, address, bit_index, value);
        bist_and_check(32'd2, ST_PART_DONE, ST_PART_FAIL & (32'd1 << (13 + partition)));
        ofp_fault_pkg::clear_fault();
        round++;
      end
  endtask

  // Fault cores of the fault bench, one for each stamp memory and accumulator memory
  task automatic check_fault_cores();
    int missing;
    missing = 0;
    for (int unit = 0; unit < ofp_fault_pkg::UNITS; unit++)
      for (int memory = 0; memory < ((unit == ofp_fault_pkg::TOP_UNIT) ? 2 : 4); memory++)
        if (!ofp_fault_pkg::core_registered(unit, memory))
          missing++;
    if (missing > 0)
      fail($sformatf("+faults=1 without the fault-injecting memory cores: %0d of 18 memories have none", missing));
    else
      note("fault-injecting cores found in all 18 memories");
  endtask

  task automatic run_bist();
    int faults;
    if (!$value$plusargs("faults=%d", faults))
      faults = 0;
    start_up();
    if (faults != 0) begin
      check_fault_cores();
      if (errors == 0)
        stuck_cell_tests();
    end else begin
      note("stuck-cell rounds are left to the fault bench (+faults=1), which runs on the fault-injecting cores");
      note("every memory without a stuck cell");
      bist_and_check(32'd3, ST_TOP_DONE | ST_PART_DONE, 32'd0);
    end
    configure(100, 10, 0, 1000, 50, 3, 1024);
    traffic_and_compare(3000);
    note("memory test of the partition memories alone");
    pulse_rst();
    wait_ring_ready();
    wait_run(rst_release_cycle);
    bist_and_check(32'd2, ST_PART_DONE, 32'd0);
    traffic_and_compare(2000);
    note("memory test of the top memories alone");
    pulse_rst();
    wait_ring_ready();
    wait_run(rst_release_cycle);
    bist_and_check(32'd1, ST_TOP_DONE, 32'd0);
    traffic_and_compare(2000);
  endtask

  // Flow cases
  function automatic bit tensor_all_zero(int index);
    if (!kept.exists(index)) begin
      fail($sformatf("tensor of slice %0d missing", index));
      return 0;
    end
    foreach (kept[index].tiles[i])
      if (kept[index].tiles[i] != 0)
        return 0;
    return 1;
  endfunction

  task automatic expect_tile(int index, int xb, int yb, logic [31:0] value, string what);
    if (!kept.exists(index)) begin
      fail($sformatf("%s: tensor of slice %0d missing", what, index));
      return;
    end
    if (kept[index].tiles[tile_of(xb, yb)] !== value)
      fail($sformatf("%s: tile %0d of slice %0d holds %h, expected %h", what, tile_of(xb, yb), index,
                     kept[index].tiles[tile_of(xb, yb)], value));
  endtask

  // Slice without flow
  task automatic no_flow_slice(int base, inout int indices [$]);
    int x;
    int y;
    logic [31:0] t;
    t = rt_us();
    for (int p = 0; p < 4; p++) begin
      x = base + 12 * p;
      y = 45 * p + 10;
      push_event(cell_word(t, x, y));
      push_event(cell_word(t, x, y + 4));
      push_event(cell_word(t, x + 4, y - 1));
      push_event(cell_word(t, x + 4, y + 1));
      push_event(cell_word(t, x + 7, y));
      push_event(cell_word(t, x + 9, y));
      push_event(cell_word(t, x + 11, y - 1));
      push_event(cell_word(t, x + 13, y + 1));
    end
    wait_rt(t + 1);
    for (int p = 0; p < 4; p++) begin
      x = base + 12 * p;
      y = 45 * p + 10;
      push_event(cell_word(t + 1, x, y + 4));
      push_event(cell_word(t + 1, x + 4, y));
      push_event(cell_word(t + 1, x + 8, y));
      push_event(cell_word(t + 1, x + 12, y));
    end
    drain_events();
    indices.push_back(int'(slice_index));
    wait_rt(next_boundary());
  endtask

  // Slice of a recent event
  function automatic int index_of(logic [31:0] t);
    logic [31:0] d;
    d = t - slice_start;
    return d[31] ? int'(slice_index) - 1 : int'(slice_index);
  endfunction

  // Neighbour exactly WINDOW old
  // Each event has two helpers one unit old and, at one of the eight positions, a neighbour exactly WINDOW
  // old, so that it has flow only while that neighbour counts. Each event lies alone in its tile.
  localparam int POSITION_DX [8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
  localparam int POSITION_DY [8] = '{-1, -1, -1, 0, 0, 1, 1, 1};

  // Count the positions in a variable, so that Verilator keeps the searches below as loops. Unrolled, each
  // pass would hold its own copy of expected_flow, and the bench would take many minutes to compile.
  int positions = 8;

  function automatic void window_case(int position, int window, output int helpers [2],
                                      output logic [32:0] expected);
    int age [3][3];
    longint n;
    for (int first = 0; first < positions; first++)
      for (int second = first + 1; second < positions; second++) begin
        if (first == position || second == position)
          continue;
        foreach (age[j, i])
          age[j][i] = 0;
        age[POSITION_DY[position] + 1][POSITION_DX[position] + 1] = window;
        age[POSITION_DY[first] + 1][POSITION_DX[first] + 1] = 1;
        age[POSITION_DY[second] + 1][POSITION_DX[second] + 1] = 1;
        expected = expected_flow(age, 3, 1, n);
        if (expected[32]) begin
          helpers[0] = first;
          helpers[1] = second;
          return;
        end
      end
    expected = 33'd0;
  endfunction

  function automatic int window_case_x(int round, int position);
    return 8 * (1 + position + 10 * round) + 3;
  endfunction

  function automatic int window_case_y(int partition);
    return 45 * partition + 36;
  endfunction

  // Saturated fit
  // Three neighbours exactly 32,768 old on one side of the event (below, above, right, left) take b or
  // a past 24 bits, so that only the saturated value, and its sign, decides the flow.
  localparam int SATURATION_SIDES = 4;

  function automatic int saturation_x(int side);
    return 8 * (21 + 2 * side) + 3;
  endfunction

  function automatic bit saturation_neighbour(int side, int position);
    case (side)
      0:       return POSITION_DY[position] == 1;
      1:       return POSITION_DY[position] == -1;
      2:       return POSITION_DX[position] == 1;
      default: return POSITION_DX[position] == -1;
    endcase
  endfunction

  function automatic logic [32:0] saturation_case(int side, int window);
    int age [3][3];
    longint n;
    foreach (age[j, i])
      age[j][i] = 0;
    for (int position = 0; position < 8; position++)
      if (saturation_neighbour(side, position))
        age[POSITION_DY[position] + 1][POSITION_DX[position] + 1] = window;
    return expected_flow(age, 3, 1, n);
  endfunction

  // Nearly flat fit
  // Three neighbours WINDOW, WINDOW - 1 and WINDOW - 2 old, the oldest at the given position, so that the
  // fit is nearly flat and its flow large. Without the oldest neighbour the event has no flow.
  function automatic int plateau_y(int partition);
    return 45 * partition + 24;
  endfunction

  function automatic void plateau_case(int position, int window, output int others [2], output logic [32:0] expected);
    int age [3][3];
    longint n;
    int size;
    int best;
    logic [32:0] flow;
    best = -1;
    expected = 33'd0;
    others = '{0, 0};
    for (int first = 0; first < positions; first++)
      for (int second = 0; second < positions; second++) begin
        if (first == second || first == position || second == position)
          continue;
        foreach (age[j, i])
          age[j][i] = 0;
        age[POSITION_DY[position] + 1][POSITION_DX[position] + 1] = window;
        age[POSITION_DY[first] + 1][POSITION_DX[first] + 1] = window - 1;
        age[POSITION_DY[second] + 1][POSITION_DX[second] + 1] = window - 2;
        flow = expected_flow(age, 3, 1, n);
        size = (flow[15] ? -int'(signed'(flow[15:0])) : int'(flow[15:0]))
             + (flow[31] ? -int'(signed'(flow[31:16])) : int'(flow[31:16]));
        if (flow[32] && size > best) begin
          best = size;
          others = '{first, second};
          expected = flow;
        end
      end
  endfunction

  task automatic window_limit_cases();
    int windows [2];
    logic [31:0] fired [2];
    int index [2];
    int helpers [2];
    logic [32:0] expected;
    logic [31:0] t;
    int others [2];
    windows = '{32768, 32767};
    note("a neighbour exactly WINDOW old at each position in each partition, WINDOW 32,768 and 32,767");
    note("the same with two more neighbours one and two units younger, the fit nearly flat");
    note("three neighbours 32,768 old on each side of an event in each partition, the fit saturated");
    configure(4096, 1, 0, windows[0], 10, 3, 1);

    // Fire the old neighbours of both rounds
    for (int round = 0; round < 2; round++) begin
      wait_rt(rt_us() + 2000 * round);
      fired[round] = rt_us();
      for (int p = 0; p < 4; p++)
        for (int position = 0; position < 8; position++)
          push_event(cell_word(fired[round], window_case_x(round, position) + POSITION_DX[position],
                               window_case_y(p) + POSITION_DY[position]));
      if (round == 0)
        for (int p = 0; p < 4; p++)
          for (int side = 0; side < SATURATION_SIDES; side++)
            for (int position = 0; position < 8; position++)
              if (saturation_neighbour(side, position))
                push_event(cell_word(fired[0], saturation_x(side) + POSITION_DX[position],
                                     window_case_y(p) + POSITION_DY[position]));

      // Oldest plateau neighbours, then the two younger ones a unit apart
      for (int age_step = 0; age_step < 3; age_step++)
        for (int p = 0; p < 4; p++)
          for (int position = 0; position < 8; position++) begin
            int neighbour;
            plateau_case(position, windows[round], others, expected);
            neighbour = (age_step == 0) ? position : others[age_step - 1];
            push_event(cell_word(fired[round] + 32'(age_step), window_case_x(round, position) + POSITION_DX[neighbour],
                                 plateau_y(p) + POSITION_DY[neighbour]));
          end
      drain_events();
    end

    // Fire the helpers, then each event exactly one window after its old neighbour
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        reg_write(REG_WINDOW, windows[1]);
        part_load();
        gate = GATE_OPEN;
      end
      t = fired[round] + windows[round];
      wait_rt(t);
      for (int p = 0; p < 4; p++)
        for (int position = 0; position < 8; position++) begin
          window_case(position, windows[round], helpers, expected);
          for (int h = 0; h < 2; h++)
            push_event(cell_word(t - 1, window_case_x(round, position) + POSITION_DX[helpers[h]],
                                 window_case_y(p) + POSITION_DY[helpers[h]]));
        end
      for (int p = 0; p < 4; p++)
        for (int position = 0; position < 8; position++) begin
          push_event(cell_word(t, window_case_x(round, position), window_case_y(p)));
          push_event(cell_word(t, window_case_x(round, position), plateau_y(p)));
        end
      if (round == 0)
        for (int p = 0; p < 4; p++)
          for (int side = 0; side < SATURATION_SIDES; side++)
            push_event(cell_word(t, saturation_x(side), window_case_y(p)));
      drain_events();
      index[round] = index_of(t);
    end

    // Close the slice away from every case
    wait_rt(next_boundary());
    push_event(cell_word(rt_us(), 310, 2));
    drain_events();
    wait_tensors();
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < 4; p++)
        for (int position = 0; position < 8; position++) begin
          window_case(position, windows[round], helpers, expected);
          if (!expected[32])
            fail($sformatf("no helper pair gives flow for position %0d", position));
          expect_tile(index[round], window_case_x(round, position), window_case_y(p), expected[31:0],
                      $sformatf("neighbour at (%0d, %0d) exactly WINDOW %0d old", POSITION_DX[position],
                                POSITION_DY[position], windows[round]));
          plateau_case(position, windows[round], others, expected);
          if (!expected[32])
            fail($sformatf("no plateau gives flow for position %0d", position));
          expect_tile(index[round], window_case_x(round, position), plateau_y(p), expected[31:0],
                      $sformatf("nearly flat fit with its oldest neighbour at (%0d, %0d) exactly WINDOW %0d old",
                                POSITION_DX[position], POSITION_DY[position], windows[round]));
        end
    for (int p = 0; p < 4; p++)
      for (int side = 0; side < SATURATION_SIDES; side++) begin
        expected = saturation_case(side, windows[0]);
        if (!expected[32])
          fail($sformatf("no flow in the saturated fit of side %0d", side));
        expect_tile(index[0], saturation_x(side), window_case_y(p), expected[31:0],
                    $sformatf("three neighbours %0d old on side %0d, fit saturated", windows[0], side));
      end
  endtask

  // Neighbours older than a scrub sweep
  // A cell in every lane of every bank of each partition, and two cells beside it one and two units
  // younger. An event that sees all three SWEEP_AGE units later has a nearly flat fit and a large flow,
  // and none if the scrub took any of the three. The cases start where bit 14 of the stamp stays set
  // until the events, since the scrub's age subtracts the stamp from its estimate.
  localparam int SWEEP_AGE = 6000;

  function automatic int sweep_case_x(int index);
    return 256 + 8 * (index % 8) + 4 * ((index / 4) % 2) + index % 4;
  endfunction

  function automatic int sweep_case_y(int partition, int index);
    return 45 * partition + 10 + 3 * (index / 8);
  endfunction

  function automatic logic [31:0] add_flow(logic [31:0] sum, logic [31:0] flow);
    return {16'(sat_range(longint'(signed'(sum[31:16])) + longint'(signed'(flow[31:16])), -32768, 32767)),
            16'(sat_range(longint'(signed'(sum[15:0])) + longint'(signed'(flow[15:0])), -32768, 32767))};
  endfunction

  task automatic sweep_age_cases(logic [31:0] deadline);
    logic [31:0] t;
    logic [31:0] offset;
    logic [31:0] expected_tiles [int];
    logic [32:0] expected;
    int age [3][3];
    int index;
    int tile;
    longint n;
    t = rt_us();
    offset = t % 32768;
    if (offset < 16384)
      t += 16384 - offset;
    else if (offset > 32767 - SWEEP_AGE - 500)
      t += 32768 - offset + 16384;
    if ((deadline - t - SWEEP_AGE - 5000) >= 32'h8000_0000) begin
      fail("no room for the cases older than a sweep before the deadline");
      return;
    end
    note($sformatf("cells in every lane and bank of each partition, seen again %0d units later", SWEEP_AGE));
    wait_rt(t);
    for (int step = 0; step < 3; step++)
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 16; c++)
          case (step)
            0:       push_event(cell_word(t, sweep_case_x(c), sweep_case_y(p, c)));
            1:       push_event(cell_word(t + 1, sweep_case_x(c) - 2, sweep_case_y(p, c) + 1));
            default: push_event(cell_word(t + 2, sweep_case_x(c) - 1, sweep_case_y(p, c) + 2));
          endcase
    drain_events();
    wait_rt(t + SWEEP_AGE);
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 16; c++)
        push_event(cell_word(t + SWEEP_AGE, sweep_case_x(c) - 1, sweep_case_y(p, c) + 1));
    drain_events();
    index = index_of(t + SWEEP_AGE);

    // Expected sums, two events to a tile in some partitions
    foreach (age[j, i])
      age[j][i] = 0;
    age[0][2] = SWEEP_AGE;
    age[1][0] = SWEEP_AGE - 1;
    age[2][1] = SWEEP_AGE - 2;
    expected = expected_flow(age, 3, 1024, n);
    if (!expected[32] || expected[31:0] == 0)
      fail("the cases older than a sweep give no flow");
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 16; c++) begin
        tile = tile_of(sweep_case_x(c) - 1, sweep_case_y(p, c) + 1);
        if (!expected_tiles.exists(tile))
          expected_tiles[tile] = 32'd0;
        expected_tiles[tile] = add_flow(expected_tiles[tile], expected[31:0]);
      end
    wait_rt(next_boundary());
    push_event(cell_word(rt_us(), 310, 175));
    drain_events();
    wait_tensors();
    foreach (expected_tiles[tile_index])
      if (!kept.exists(index))
        fail($sformatf("tensor of slice %0d missing", index));
      else if (kept[index].tiles[tile_index] !== expected_tiles[tile_index])
        fail($sformatf("cells older than a sweep: tile %0d of slice %0d holds %h, expected %h", tile_index, index,
                       kept[index].tiles[tile_index], expected_tiles[tile_index]));
  endtask

  // A neighbour a few units old at each position in each partition, with two helpers one unit old, each case
  // alone in its tile, so that every bit of a small age shows in the tile's sum
  task automatic small_age_cases();
    int helpers [2];
    int age;
    int index;
    logic [32:0] expected;
    logic [31:0] t;
    note("a neighbour 2 to 9 units old at each position in each partition, the fit unsaturated");
    configure(600, 1, 0, 1000, 100, 3, 1);
    t = next_boundary() + 20;
    wait_rt(t);

    // Oldest neighbours first, then the helpers, then the events
    for (age = 9; age >= 2; age--)
      for (int p = 0; p < 4; p++)
        push_event(cell_word(t - age, window_case_x(0, age - 2) + POSITION_DX[age - 2],
                             45 * p + 12 + POSITION_DY[age - 2]));
    for (int p = 0; p < 4; p++)
      for (int position = 0; position < 8; position++) begin
        window_case(position, position + 2, helpers, expected);
        for (int h = 0; h < 2; h++)
          push_event(cell_word(t - 1, window_case_x(0, position) + POSITION_DX[helpers[h]],
                               45 * p + 12 + POSITION_DY[helpers[h]]));
      end
    for (int p = 0; p < 4; p++)
      for (int position = 0; position < 8; position++)
        push_event(cell_word(t, window_case_x(0, position), 45 * p + 12));
    drain_events();
    index = index_of(t);
    flush();
    for (int p = 0; p < 4; p++)
      for (int position = 0; position < 8; position++) begin
        window_case(position, position + 2, helpers, expected);
        if (!expected[32])
          fail($sformatf("no helper pair gives flow for position %0d", position));
        expect_tile(index, window_case_x(0, position), 45 * p + 12, expected[31:0],
                    $sformatf("neighbour at (%0d, %0d) %0d units old in partition %0d", POSITION_DX[position],
                              POSITION_DY[position], position + 2, p));
      end
  endtask

  task automatic run_flowcases();
    int indices [$];
    int age [3][3];
    longint n;
    logic [32:0] expected;
    logic [31:0] t;
    logic [31:0] t0;
    int index;
    int index_refire;
    int xs [8];
    int ys [8];
    int lane_xs [$];
    int lane_ys [$];
    start_up();
    keep_tensors = 1;
    window_limit_cases();
    small_age_cases();
    configure(600, 1, 0, 1000, 100, 2, 1024);

    note("slices whose events give no flow: empty neighbourhoods, refractory drops, singular fits");
    for (int s = 0; s < 5; s++)
      no_flow_slice(20 + 60 * s, indices);
    flush();
    foreach (indices[i])
      if (!tensor_all_zero(indices[i]))
        fail($sformatf("slice %0d holds flow although none of its events may give any", indices[i]));

    // Flat and shallow slopes
    note("equal stamps in all eight neighbours");
    configure(600, 1, 0, 1000, 100, 3, 1024);
    t = next_boundary();
    wait_rt(t);
    for (int j = -1; j <= 1; j++)
      for (int i = -1; i <= 1; i++)
        if (i != 0 || j != 0)
          push_event(cell_word(t - 1, 200 + i, 60 + j));
    push_event(cell_word(t, 200, 60));
    drain_events();
    index = int'(slice_index);
    flush();
    expect_tile(index, 200, 60, 32'd0, "equal stamps");

    foreach (age[j, i])
      age[j][i] = 3 - i;
    age[1][1] = 0;
    expected = expected_flow(age, 3, 1, n);
    note($sformatf("slope of n = %0d", n));
    for (int round = 0; round < 2; round++) begin
      reg_write(REG_FLOW_FLOOR, 32'(n) + ((round == 0) ? 32'd1 : 32'd0));
      part_load();
      gate = GATE_OPEN;
      t = next_boundary();
      wait_rt(t);
      for (int a = 3; a >= 1; a--)
        for (int j = -1; j <= 1; j++)
          for (int i = -1; i <= 1; i++)
            if ((i != 0 || j != 0) && age[j + 1][i + 1] == a)
              push_event(cell_word(t - a, 240 + 20 * round + i, 100 + j));
      push_event(cell_word(t, 240 + 20 * round, 100));
      drain_events();
      index = int'(slice_index);
      flush();
      expect_tile(index, 240 + 20 * round, 100, (round == 0) ? 32'd0 : expected[31:0],
                  (round == 0) ? "slope just below the floor" : "slope at the floor");
    end

    // Limits of WINDOW and REFRACTORY
    note("limits of WINDOW and REFRACTORY");
    configure(600, 1, 0, 20, 10, 3, 1);
    t = next_boundary();
    wait_rt(t);
    push_event(cell_word(t - 25, 40, 150));
    push_event(cell_word(t - 25, 60, 150));
    push_event(cell_word(t - 21, 100, 150));
    push_event(cell_word(t - 20, 80, 150));
    push_event(cell_word(t - 16, 40, 150));
    push_event(cell_word(t - 15, 60, 150));
    for (int k = 0; k < 4; k++) begin
      push_event(cell_word(t - 1, 39 + 20 * k, 151));
      push_event(cell_word(t - 1, 40 + 20 * k, 151));
    end
    for (int k = 0; k < 4; k++)
      push_event(cell_word(t, 39 + 20 * k, 150));
    drain_events();
    index = int'(slice_index);
    flush();
    foreach (age[j, i])
      age[j][i] = 0;
    age[2][1] = 1;
    age[2][2] = 1;
    age[1][2] = 15;
    expected = expected_flow(age, 3, 1, n);
    expect_tile(index, 39, 150, 32'd0, "neighbour fired again one unit inside REFRACTORY");
    expect_tile(index, 59, 150, expected[31:0], "neighbour fired again exactly REFRACTORY later");
    age[1][2] = 20;
    expected = expected_flow(age, 3, 1, n);
    expect_tile(index, 79, 150, expected[31:0], "neighbour exactly WINDOW old");
    expect_tile(index, 99, 150, 32'd0, "neighbour one unit older than WINDOW");

    // Cells quiet for a stamp wrap
    note("cells left quiet for more than one stamp wrap");
    configure(4096, 1, 0, SWEEP_AGE + 2000, 1000, 3, 1024);

    // Place the quiet cells in local rows of both parities, and so in all four stamp banks of each partition
    for (int p = 0; p < 8; p++) begin
      xs[p] = 40 + 70 * (p % 4);
      ys[p] = 45 * (p % 4) + 20 + 9 * (p / 4);
    end

    // Add one quiet cell for each row parity, word parity and lane, at a low and a high word address of
    // each partition, so that the scrub must reach every lane of every bank and its upper half
    for (int p = 0; p < 4; p++)
      for (int high = 0; high < 2; high++)
        for (int j = 0; j < 16; j++) begin
          lane_xs.push_back(16 * j + 4 * ((j >> 2) & 1) + (j & 3));
          lane_ys.push_back(45 * p + (high ? 38 : 4) + ((j >> 3) ? 0 : 1));
        end

    // Fire the quiet cells
    t0 = rt_us();
    for (int p = 0; p < 8; p++) begin
      push_event(cell_word(t0, xs[p], ys[p]));
      push_event(cell_word(t0, xs[p] + 20, ys[p]));
    end
    foreach (lane_xs[c])
      push_event(cell_word(t0, lane_xs[c], lane_ys[c]));
    drain_events();

    sweep_age_cases(t0 + 40000);

    // Stop the other traffic well before the quiet cells turn stale, so that only each partition's own
    // estimate of the current stamp can age them out
    while (!time_reached(t0 + 40000)) begin
      repeat (3000) @(posedge clk);
      if (!time_reached(t0 + 40000))
        push_event(cell_word(rt_us(), $urandom_range(319, 300), 45 * $urandom_range(3, 0) + 40));
    end
    wait_rt(t0 + 65539);
    for (int p = 0; p < 8; p++) begin
      push_event(cell_word(t0 + 65537, xs[p] + 20, ys[p]));
      push_event(cell_word(t0 + 65537, xs[p] + 2, ys[p] + 1));
      push_event(cell_word(t0 + 65537, xs[p] + 1, ys[p] + 2));
    end
    foreach (lane_xs[c]) begin
      push_event(cell_word(t0 + 65537, lane_xs[c] + 2, lane_ys[c] + 1));
      push_event(cell_word(t0 + 65537, lane_xs[c] + 1, lane_ys[c] + 2));
    end
    for (int p = 0; p < 8; p++) begin
      push_event(cell_word(t0 + 65538, xs[p] + 1, ys[p] + 1));
      push_event(cell_word(t0 + 65538, xs[p] + 22, ys[p] + 1));
      push_event(cell_word(t0 + 65538, xs[p] + 21, ys[p] + 2));
    end
    foreach (lane_xs[c])
      push_event(cell_word(t0 + 65538, lane_xs[c] + 1, lane_ys[c] + 1));
    for (int p = 0; p < 8; p++)
      push_event(cell_word(t0 + 65539, xs[p] + 21, ys[p] + 1));
    drain_events();
    index = index_of(t0 + 65538);
    index_refire = index_of(t0 + 65539);
    flush();
    foreach (age[j, i])
      age[j][i] = 0;
    age[0][0] = 2;
    age[1][2] = 1;
    age[2][1] = 1;
    expected = expected_flow(age, 3, 1024, n);
    for (int p = 0; p < 8; p++) begin
      expect_tile(index, xs[p] + 1, ys[p] + 1, 32'd0, "neighbour quiet for more than a wrap");
      expect_tile(index_refire, xs[p] + 21, ys[p] + 1, expected[31:0], "neighbour fired again after a wrap");
    end
    foreach (lane_xs[c])
      expect_tile(index, lane_xs[c] + 1, lane_ys[c] + 1, 32'd0,
                  $sformatf("neighbour in lane %0d of bank %0d quiet for more than a wrap", lane_xs[c] % 4,
                            2 * ((lane_ys[c] % 45 + 1) % 2) + (lane_xs[c] / 4) % 2));
  endtask

  // Scrub under load
  // Partition 0 takes, back to back, an event that writes its bank 2 (odd local row, column bit 2 clear)
  // and one of an even local row. The bank is then free in one of each event's three cycles, so its
  // scrub visits one word for every two events, and holds it while the one bank 2 write between them
  // lands.
  // A sweep that writes two words per visit overtakes the scrub once, and at that word it writes a
  // stale stamp that the scrub is about to clear. Each stale stamp is a neighbour of a later probe,
  // whose flow shows whether the stamp written over it was kept.
  localparam int SWEEP_WORDS       = 920;
  localparam int SWEEP_PROBE       = 21;
  localparam int SWEEP_SECOND      = 1440;
  localparam int SWEEP_STEP_CYCLES = 6;
  localparam int STALE_UNITS       = 49153;
  localparam int QUIET_CELLS  = 8;
  localparam int QUIET_WORD [QUIET_CELLS] = '{5, 13, 22, 31, 37, 2, 18, 27};
  localparam int QUIET_ROW [QUIET_CELLS]  = '{4, 10, 16, 22, 28, 34, 40, 42};

  // Even words first, then odd ones
  function automatic int sweep_word(int step);
    return (step < SWEEP_WORDS / 2) ? 2 * step : 2 * (step - SWEEP_WORDS / 2) + 1;
  endfunction

  // Word w of bank 2 holds columns 8 (w mod 40) to 8 (w mod 40) + 3 of local row 2 (w / 40) + 1
  function automatic int sweep_x(int word, int lane);
    return 8 * (word % 40) + lane;
  endfunction

  function automatic int sweep_y(int word);
    return 2 * (word / 40);
  endfunction

  // Probe of a swept cell and the one two rows below it, from the even row between them
  function automatic bit sweep_probe(int step, int start, int lane, output int x, output int y);
    int k;
    int word;
    k = step - start - SWEEP_PROBE;
    if (k < 0 || k >= SWEEP_WORDS)
      return 0;
    word = sweep_word(k);
    if (word / 40 > 21)
      return 0;
    x = sweep_x(word, lane) + 1;
    y = sweep_y(word) + 1;
    return 1;
  endfunction

  // Offer the next event as soon as the last one is taken
  task automatic feed_cell(int x, int y);
    while (ev_queue.size() > 0)
      @(posedge clk);
    push_event(cell_word(rt_us(), x, y));
  endtask

  // Scrub of a bank that is busy in two cycles of every slot
  // Partition 0 alternates events that write its bank 2 (odd local row, column bit 2 clear) with events of
  // even local rows, and partition 1 does the same for its bank 1 (even local row, column bit 2 set). The
  // bank is then idle in the second cycle of one slot and the third of the next, so a scrub write is due in
  // a busy cycle after every read, and must wait for the next idle one. Stale cells of those banks are
  // probed after a stamp wrap, from a cell below with a helper beside it.
  localparam int ALTERNATION_CELLS = 5;
  localparam int ALTERNATION_START = 45000;
  localparam int ALTERNATION_PROBE = 65540;

  function automatic int alternation_x(int partition, int index);
    return 8 * (5 + 6 * index) + ((partition == 0) ? 1 : 5);
  endfunction

  function automatic int alternation_y(int partition, int index);
    return 45 * partition + 4 + 8 * index + partition;
  endfunction

  task automatic scrub_alternation();
    logic [31:0] t0;
    int step;
    int item;
    int column;
    int stale;
    configure(34000, 1, 0, 1000, 10, 2, 1);
    note("stale cells in bank 2 of partition 0 and bank 1 of partition 1");
    t0 = rt_us();
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < ALTERNATION_CELLS; c++)
        push_event(cell_word(t0, alternation_x(p, c), alternation_y(p, c)));
    drain_events();
    wait_rt(t0 + ALTERNATION_START);
    note("both partitions alternate a write of the bank with a read of the other row parity");
    step = 0;
    item = 0;
    while (item < 3 * ALTERNATION_CELLS + 80) begin
      column = 256 + 8 * ((step / 2) % 8);
      for (int p = 0; p < 2; p++) begin
        if (step % 2 == 0) begin
          feed_cell(column + ((p == 0) ? 2 : 6), (p == 0) ? 40 : 86);
        end else if (item < 3 * ALTERNATION_CELLS && time_reached(t0 + ALTERNATION_PROBE)) begin
          // Helper, other traffic, then the probe below the stale cell
          stale = item / 3;
          case (item % 3)
            0:       feed_cell(alternation_x(p, stale) - 1, alternation_y(p, stale) + 1);
            1:       feed_cell(column + 4, (p == 0) ? 43 : 87);
            default: feed_cell(alternation_x(p, stale), alternation_y(p, stale) + 1);
          endcase
        end else begin
          feed_cell(column + 4, (p == 0) ? 43 : 87);
        end
      end
      if (step % 2 == 1 && (item > 0 || time_reached(t0 + ALTERNATION_PROBE)))
        item++;
      step++;
    end
    note($sformatf("%0d steps of alternating events", step));
    flush();
  endtask

  task automatic run_scrub();
    logic [31:0] t0;
    logic [31:0] second;
    int step;
    int quiet_step;
    int x;
    int y;
    start_up();
    configure(34000, 1, 0, 1000, 10, 2, 1);

    // Stamps that turn stale together
    note("stamps of the first sweep and quiet cells written in bank 2 of partition 0");
    t0 = rt_us();
    for (int word = 0; word < SWEEP_WORDS; word++)
      push_event(cell_word(t0, sweep_x(word, 0), sweep_y(word)));
    for (int q = 0; q < QUIET_CELLS; q++)
      push_event(cell_word(t0, sweep_x(QUIET_WORD[q], 1), QUIET_ROW[q]));
    drain_events();

    // Time the second sweep's stamps to turn stale as it starts, half a scrub round after the first
    wait_rt(t0 + SWEEP_STEP_CYCLES * SWEEP_SECOND - 140);
    note("stamps of the second sweep written");
    second = rt_us();
    for (int word = 0; word < SWEEP_WORDS; word++)
      push_event(cell_word(second, sweep_x(word, 2), sweep_y(word)));
    drain_events();

    // Close the first slice away from partition 0
    wait_rt(t0 + 40000);
    push_event(cell_word(rt_us(), 300, 170));
    drain_events();

    // Sweep, probe and keep the load until the quiet cells have wrapped
    wait_rt(t0 + STALE_UNITS + 60);
    note("two sweeps over bank 2 of partition 0 at its full event rate");
    step = 0;
    quiet_step = 0;
    while (quiet_step < 2 * QUIET_CELLS) begin
      if (step < SWEEP_WORDS)
        feed_cell(sweep_x(sweep_word(step), 0), sweep_y(sweep_word(step)));
      else if (step >= SWEEP_SECOND && step < SWEEP_SECOND + SWEEP_WORDS)
        feed_cell(sweep_x(sweep_word(step - SWEEP_SECOND), 2), sweep_y(sweep_word(step - SWEEP_SECOND)));
      else
        feed_cell(8 * (step % 8) + ((step < 1000) ? 3 : 1), 0);

      if (sweep_probe(step, 0, 0, x, y) || sweep_probe(step, SWEEP_SECOND, 2, x, y)) begin
        feed_cell(x, y);
      end else if (step > SWEEP_SECOND + SWEEP_WORDS + SWEEP_PROBE && time_reached(t0 + 65537)) begin
        if (quiet_step == 0)
          note("quiet cells of bank 2 probed after a wrap");
        if (quiet_step < QUIET_CELLS)
          feed_cell(sweep_x(QUIET_WORD[quiet_step], 2), QUIET_ROW[quiet_step] + 1);
        else
          feed_cell(sweep_x(QUIET_WORD[quiet_step - QUIET_CELLS], 1), QUIET_ROW[quiet_step - QUIET_CELLS] + 1);
        quiet_step++;
      end else begin
        feed_cell(8 * (step % 8) + 6, 1);
      end
      step++;
    end
    note($sformatf("%0d steps of two events", step));
    flush();
    scrub_alternation();
  endtask

  // Queues and flow control
  localparam int FIRST_FALL_EVENTS = 46;
  localparam int STEADY_EVENTS     = 30;
  localparam int BANK_WAIT_MOST    = 3;
  localparam int BURST_PHASES      = 5;
  localparam int BURST_SIZES [BURST_PHASES] = '{90, 45, 23, 23, 12};

  // Event in local rows 2 to 44 of a partition, which have no boundary copy
  function automatic logic [63:0] own_row_event(int partition, logic [31:0] t);
    return cell_word(t, $urandom_range(319, 0), 45 * partition + $urandom_range(43, 1));
  endfunction

  // Offer one partition's events in every cycle to the empty design
  task automatic fill_partition(int partition);
    longint accepted_before;
    longint refused_before;
    longint accepted_at_fall;
    int     wrong_gaps;
    repeat (800) @(posedge clk);
    accepted_before = accepted_words;
    refused_before = refused_offers;
    accept_cycles.delete();
    log_accepts = 1;
    for (int i = 0; i < FIRST_FALL_EVENTS + STEADY_EVENTS + 1; i++)
      push_event(own_row_event(partition, rt_us()));
    while (refused_offers == refused_before && ev_queue.size() > 0)
      @(posedge clk);
    accepted_at_fall = accepted_words - accepted_before;
    drain_events();
    log_accepts = 0;
    if (accepted_at_fall != FIRST_FALL_EVENTS)
      fail($sformatf("partition %0d: %0d events accepted before ev_ready first fell, not %0d", partition,
                     accepted_at_fall, FIRST_FALL_EVENTS));

    // Check the spacing of the accepts after the first fall
    wrong_gaps = 0;
    for (int i = int'(accepted_at_fall) + 1; i < accept_cycles.size(); i++)
      if (accept_cycles[i] - accept_cycles[i - 1] != 3) begin
        if (wrong_gaps == 0)
          fail($sformatf("partition %0d: accept %0d came %0d cycles after the one before, not 3", partition, i,
                         accept_cycles[i] - accept_cycles[i - 1]));
        wrong_gaps++;
      end
    note($sformatf("partition %0d: %0d events accepted before ev_ready fell, then %0d accepts %0s three cycles apart",
                   partition, accepted_at_fall, accept_cycles.size() - accepted_at_fall,
                   (wrong_gaps == 0) ? "all" : "not all"));
  endtask

  // Hold tn_tready low through two slices at one event a cycle, spread over the partitions in turn. Each
  // slice lasts 3,000 cycles, so the flush's tensors have left before its slice ends.
  task automatic stream_held_off();
    longint refused_before;
    longint accepted_at_wait;
    longint deadline;
    int     first_index;
    int     partition;
    configure(300, 10, 0, 1000, 50, 3, 1);
    flush();
    first_index = int'(slice_index);
    note($sformatf("tn_tready held low from slice %0d on, one event a cycle", first_index));
    ready_mode = 2;
    refused_before = refused_offers;
    partition = 0;
    deadline = cycle + 20000;
    while (int'(slice_index) < first_index + 2 && cycle < deadline) begin
      @(posedge clk);
      if (ev_queue.size() == 0) begin
        push_event(own_row_event(partition, rt_us()));
        partition = (partition + 1) % 4;
      end
    end
    if (int'(slice_index) < first_index + 2)
      fail("no event of the third slice was accepted");
    if (refused_offers != refused_before)
      fail($sformatf("%0d offers refused with tn_tready low before any event waited for its bank",
                     refused_offers - refused_before));

    // The event of the third slice waits for the bank of the first, which the stream holds
    accepted_at_wait = accepted_words;
    repeat (1000) begin
      @(posedge clk);
      if (ev_queue.size() == 0) begin
        push_event(own_row_event(partition, rt_us()));
        partition = (partition + 1) % 4;
      end
    end
    note($sformatf("%0d events accepted behind the event that waits for its bank", accepted_words - accepted_at_wait));
    if (accepted_words - accepted_at_wait > BANK_WAIT_MOST)
      fail($sformatf("%0d events accepted behind an event that waits for its bank, at most %0d",
                     accepted_words - accepted_at_wait, BANK_WAIT_MOST));
    if (refused_offers == refused_before)
      fail("ev_ready did not fall while an event waited for its bank");
    ready_mode = 0;
    drain_events();
    flush();
  endtask

  // Offer events one at a time behind an event that waits for its bank. ev_ready falls only when an event
  // cannot move on, so the input register and its skid register each take one before it falls.
  task automatic bank_wait_one_at_a_time();
    longint accepted_at_wait;
    longint behind;
    configure(300, 10, 0, 1000, 50, 3, 1);
    flush();
    note("events offered one at a time behind an event that waits for its bank");
    ready_mode = 2;
    wait_rt(next_boundary());
    push_event(own_row_event(0, rt_us()));
    drain_events();
    wait_rt(next_boundary());
    push_event(own_row_event(1, rt_us()));
    drain_events();
    repeat (20) @(posedge clk);
    accepted_at_wait = accepted_words;
    for (int i = 0; i < 6; i++) begin
      push_event(own_row_event(2, rt_us()));
      repeat (10) @(posedge clk);
    end
    behind = accepted_words - accepted_at_wait;
    note($sformatf("%0d events accepted one at a time behind the event that waits for its bank", behind));
    if (behind < 2 || behind > BANK_WAIT_MOST)
      fail($sformatf("%0d events offered one at a time accepted behind an event that waits for its bank, not 2 to %0d",
                     behind, BANK_WAIT_MOST));
    ready_mode = 0;
    drain_events();
    flush();
  endtask

  // Fire a row in each partition, then the row below it in phases, each given to partitions 0 and 1 in turn
  // or to 2 and 3 in turn. Each event of the second row has the three cells above it as neighbours, so
  // every result has flow. Two partitions at one event a cycle fill their queues, and the other pair
  // starts before those have drained, so that all four partitions return results at their full rate for
  // about 200 cycles, faster than the merge writes them.
  task automatic flow_burst(int x0);
    logic [31:0] t;
    int last [4];
    int next [4];
    foreach (last[p]) begin
      last[p] = 0;
      for (int phase = p / 2; phase < BURST_PHASES; phase += 2)
        last[p] += BURST_SIZES[phase];
    end
    t = rt_us();
    for (int p = 0; p < 4; p++)
      for (int x = 0; x <= last[p] + 1; x++)
        push_event(cell_word(t, x0 + x, 45 * p + 20));
    drain_events();
    wait_rt(t + 5);
    t = rt_us();
    foreach (next[p])
      next[p] = 1;
    for (int phase = 0; phase < BURST_PHASES; phase++)
      for (int i = 0; i < BURST_SIZES[phase]; i++)
        for (int p = 2 * (phase % 2); p < 2 * (phase % 2) + 2; p++) begin
          push_event(cell_word(t, x0 + next[p], 45 * p + 21));
          next[p]++;
        end
    drain_events();
  endtask

  task automatic run_queues();
    start_up();

    // One partition at a time, within one long slice
    configure(10000, 10, 0, 1000, 50, 3, 1);
    note("one partition's events in every cycle, from an empty design");
    for (int p = 0; p < 4; p++)
      fill_partition(p);

    stream_held_off();
    bank_wait_one_at_a_time();

    note("results with flow from all four partitions at once");
    flow_burst(0);
    flush();

    note("rst_n while results of all four partitions wait for the merge");
    flow_burst(160);
    repeat (15) @(posedge clk);
    pulse_rst();
    wait_ring_ready();
    wait_run(rst_release_cycle);
    traffic_and_compare(1500);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":     run_workload();
      // The patched design bounds the latency after a slice jump too, so its latency run measures both
      "latency": begin
        run_latency();
        run_latency_jump();
      end
      "latency_jump": run_latency_jump();
      "hotpix":       run_hotpix();
      "boundary":     run_boundary();
      "sparse":       run_sparse();
      "park":         run_park();
      "resets":       run_resets();
      "ring":         run_ring();
      "bist":         run_bist();
      "flowcases":    run_flowcases();
      "scrub":        run_scrub();
      "queues":       run_queues();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    source_on = 0;
    source_rate = 100;
    gate = GATE_OPEN;
    gate_len = 1;
    source_error_pct = 0;
    source_pixel_pct = 0;
    source_x0 = 0;
    source_x1 = 319;
    accepted_words = 0;
    refused_offers = 0;
    log_accepts = 0;
    marked_pending = 0;
    after_marked_pending = 0;
    keep_tensors = 0;
    tensors_checked = 0;
    tensors_received = 0;
    quiet_tensors = 0;
    ready_mode = 0;
    ready_pct = 100;
    busy_replies = 0;
    not_ready_replies = 0;
    slice_open = 0;
    open_timed_out = 0;
    slice_len = 10000;
    slice_index = 0;
    rt_base_cycle = 0;
    rt_base_us = 32'd1000;
    unit_cycles = 100;
    foreach (hot_valid[i]) begin
      hot_valid[i] = 0;
      hot_x[i] = 0;
      hot_y[i] = 0;
    end
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    // Give a long workload window twice its own time on top of the default
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      longint events;
      real clock_ns;
      watchdog_us = (test_name == "latency" || test_name == "latency_jump") ? 100000 : 20000;
      if (!$value$plusargs("period_ns=%f", clock_ns))
        clock_ns = 10.0;
      if ($value$plusargs("events=%d", events))
        watchdog_us += int'(2.0 * real'(events) * clock_ns / 1000.0);
    end
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: run not finished after %0d us of simulated time", watchdog_us));
        $finish;
      end
    join_none
    note($sformatf("seed %0d, clk period %0.2f ns, ring_clk period %0.2f ns", seed, period_ns, ring_period_ns));
    run_test(test_name);
    if (errors == 0) begin
      note($sformatf("%0d tensors checked, %0d events accepted", tensors_checked, accepted_words));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end
endmodule
