// Stamp memory

module ofp_tsmem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic [31:0] event_data,
  input  logic        credit,
  output logic        event_take,
  input  logic [2:0]  stamp_shift,
  input  logic [7:0]  unit_cycles,
  input  logic [15:0] refractory,
  input  logic        test_request,
  output logic        test_start,
  input  logic        test_busy,
  input  logic        bist_enable,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic [9:0]  bist_address,
  input  logic [63:0] bist_write_data,
  output logic        accepting,
  output logic        slot_idle,
  output logic [63:0] bank_data [4],
  output logic        window_load,
  output logic        row_parity,
  output logic        word_parity,
  output logic [1:0]  lane,
  output logic        left_edge,
  output logic        right_edge,
  output logic [15:0] stamp,
  output logic        owned,
  output logic        dropped
);

  typedef enum logic [1:0] {
    MODE_CLEAR,
    MODE_RUN,
    MODE_TEST
  } mode_t;

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_FIRST_READ,
    SLOT_SECOND_READ,
    SLOT_WRITE
  } slot_t;

  typedef enum logic [1:0] {
    SCRUB_READ,
    SCRUB_WAIT,
    SCRUB_CHECK,
    SCRUB_WRITE
  } scrub_t;

  localparam logic [9:0]  LAST_CLEAR_ADDRESS = 10'd1023;
  localparam logic [9:0]  LAST_STAMP_ADDRESS = 10'd959;
  localparam logic [15:0] SCRUB_AGE          = 16'd49152;
  localparam logic [8:0]  LAST_COLUMN        = 9'd319;
  // A scrub read falls due in each bank once every SCRUB_PACE cycles (interface specification,
  // "Stamp scrub"): 960 words take 9,600 cycles, and a due read waits at most three cycles
  localparam logic [3:0]  SCRUB_PACE         = 4'd10;

  mode_t       mode;
  slot_t       slot;
  logic        running;
  logic        test_pending;
  logic [9:0]  clear_address;

  logic [15:0] event_stamp;
  logic [8:0]  event_column;
  logic [5:0]  event_row;
  logic        event_owned;
  logic [9:0]  column_before;
  logic [9:0]  row_base;
  logic [9:0]  upper_base;
  logic [9:0]  lower_base;
  logic [9:0]  even_offset;
  logic [9:0]  odd_offset;
  logic [9:0]  write_offset;

  logic [9:0]  row_even_address;
  logic [9:0]  row_odd_address;
  logic [9:0]  upper_even_address;
  logic [9:0]  upper_odd_address;
  logic [9:0]  lower_even_address;
  logic [9:0]  lower_odd_address;
  logic [9:0]  write_address;
  logic        write_word_parity;
  logic [1:0]  write_lane;

  logic [15:0] own_stamp;
  logic        drop;

  logic [15:0] estimate;
  logic [14:0] prescale;
  logic [14:0] unit_length;
  logic        estimate_tick;

  logic [63:0] read_data [4];

  logic [3:0]  scrub_pace;
  logic        scrub_tick;

  // Decode the event at the queue head
  assign event_stamp  = event_data[15:0];
  assign event_column = event_data[24:16];
  assign event_row    = event_data[30:25];
  assign event_owned  = event_data[31];

  assign running    = mode == MODE_RUN;
  assign accepting  = running && !test_pending;
  assign slot_idle  = slot == SLOT_IDLE;
  assign test_start = test_pending && (mode != MODE_TEST) && (slot == SLOT_IDLE);

  // Start a slot every third cycle; an owned event needs a result place
  assign event_take = accepting
                   && ((slot == SLOT_IDLE) || (slot == SLOT_WRITE))
                   && event_valid
                   && (credit || !event_owned);

  // Find the words of columns c-1 to c+1 and the row bases
  // Word w holds column c-1. The even bank reads whichever of w and w+1 is even, at (w+1)/2, and the
  // odd bank the other, at w/2. For column 0 the odd bank reads offset -1, a word the edge mask drops.
  assign column_before = {1'b0, event_column} - 10'd1;
  assign row_base      = {event_row[5:1], 5'd0} + {2'd0, event_row[5:1], 3'd0};
  assign upper_base    = event_row[0] ? row_base : row_base - 10'd40;
  assign lower_base    = event_row[0] ? row_base + 10'd40 : row_base;
  assign even_offset   = ({1'b0, event_column} + 10'd3) >> 3;
  assign odd_offset    = {{3{column_before[9]}}, column_before[9:3]};
  assign write_offset  = {4'd0, event_column[8:3]};

  // Load the slot
  always_ff @(posedge clk) begin
    if (event_take) begin
      stamp              <= (event_stamp == 16'd0) ? 16'd1 : event_stamp;
      owned              <= event_owned;
      row_parity         <= event_row[0];
      word_parity        <= column_before[2];
      lane               <= column_before[1:0];
      left_edge          <= event_column == 9'd0;
      right_edge         <= event_column == LAST_COLUMN;
      write_word_parity  <= event_column[2];
      write_lane         <= event_column[1:0];
      row_even_address   <= row_base + even_offset;
      row_odd_address    <= row_base + odd_offset;
      upper_even_address <= upper_base + even_offset;
      upper_odd_address  <= upper_base + odd_offset;
      lower_even_address <= lower_base + even_offset;
      lower_odd_address  <= lower_base + odd_offset;
      write_address      <= row_base + write_offset;
    end
  end

  // Step through the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= SLOT_IDLE;
    end else if (event_take) begin
      slot <= SLOT_FIRST_READ;
    end else begin
      case (slot)
        SLOT_FIRST_READ:  slot <= SLOT_SECOND_READ;
        SLOT_SECOND_READ: slot <= SLOT_WRITE;
        default:          slot <= SLOT_IDLE;
      endcase
    end
  end

  // Clear after reset and after a memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= MODE_CLEAR;
      clear_address <= 10'd0;
      test_pending  <= 1'b0;
    end else begin
      if (test_request) begin
        test_pending <= 1'b1;
      end else if (test_start) begin
        test_pending <= 1'b0;
      end
      case (mode)
        MODE_CLEAR: begin
          clear_address <= clear_address + 10'd1;
          if (test_start) begin
            mode <= MODE_TEST;
          end else if (clear_address == LAST_CLEAR_ADDRESS) begin
            mode <= MODE_RUN;
          end
        end
        MODE_RUN: begin
          if (test_start) begin
            mode <= MODE_TEST;
          end
        end
        default: begin
          clear_address <= 10'd0;
          if (!test_busy) begin
            mode <= MODE_CLEAR;
          end
        end
      endcase
    end
  end

  // Check the own cell against the refractory period
  assign own_stamp = bank_data[{row_parity, write_word_parity}][write_lane * 16 +: 16];

  ofp_refractory u_refractory (
    .stamp      (stamp),
    .own_stamp  (own_stamp),
    .refractory (refractory),
    .drop       (drop)
  );

  assign window_load = slot == SLOT_WRITE;

  // Pace the scrub: one tick every SCRUB_PACE cycles while running, shared by the four banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_pace <= 4'd0;
    end else if (!running || scrub_tick) begin
      scrub_pace <= 4'd0;
    end else begin
      scrub_pace <= scrub_pace + 4'd1;
    end
  end

  assign scrub_tick = running && (scrub_pace == SCRUB_PACE - 4'd1);
  assign dropped     = drop;

  // Advance the estimate of the current stamp
  assign unit_length   = {7'd0, unit_cycles} << stamp_shift;
  assign estimate_tick = ({1'b0, prescale} + 16'd1) >= {1'b0, unit_length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= 16'd0;
      prescale <= 15'd0;
    end else if (event_take) begin
      estimate <= (event_stamp == 16'd0) ? 16'd1 : event_stamp;
      prescale <= 15'd0;
    end else if (estimate_tick) begin
      estimate <= estimate + 16'd1;
      prescale <= 15'd0;
    end else begin
      prescale <= prescale + 15'd1;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic BANK_PARITY = 1'(bank >> 1);
    localparam logic BANK_WORD   = 1'(bank & 1);

    logic        own_row;
    logic        event_read;
    logic        event_write;
    logic [9:0]  event_address;
    logic        busy;
    logic        needed;
    logic        scrub_due;
    logic        capture;
    logic        capture_clk;
    logic [3:0]  event_lanes;
    logic [3:0]  stale;
    scrub_t      scrub_state;
    logic [9:0]  scrub_address;
    logic [3:0]  scrub_mask;
    logic [3:0]  scrub_conflict;
    logic        scrub_read;
    logic        scrub_write;
    logic        sram_enable;
    logic        sram_write;
    logic [9:0]  sram_address;
    logic [63:0] sram_data;
    logic [63:0] sram_mask;

    // Map the slot onto this bank. Columns c-1 to c+1 lie in one word when c-1 is in lane 0 or 1, and
    // then only the bank that holds that word reads
    assign own_row     = BANK_PARITY == row_parity;
    assign needed      = lane[1] || (BANK_WORD == word_parity);
    assign event_read  = ((slot == SLOT_FIRST_READ) || ((slot == SLOT_SECOND_READ) && !own_row)) && needed;
    assign event_write = (slot == SLOT_WRITE) && own_row && (BANK_WORD == write_word_parity);
    assign busy        = event_read || event_write;

    always_comb begin
      if (slot == SLOT_FIRST_READ) begin
        if (own_row) begin
          event_address = BANK_WORD ? row_odd_address : row_even_address;
        end else begin
          event_address = BANK_WORD ? upper_odd_address : upper_even_address;
        end
      end else if (slot == SLOT_SECOND_READ) begin
        event_address = BANK_WORD ? lower_odd_address : lower_even_address;
      end else begin
        event_address = write_address;
      end
    end

    // Find stale stamps in the word read by the scrub
    for (genvar word_lane = 0; word_lane < 4; word_lane++) begin : g_lane
      logic [15:0] lane_stamp;
      logic [15:0] lane_age;
      assign lane_stamp       = bank_data[bank][word_lane * 16 +: 16];
      assign lane_age         = estimate - lane_stamp;
      assign stale[word_lane] = (lane_stamp != 16'd0) && (lane_age > SCRUB_AGE);
    end

    // Spare the lane that an event writes while the scrub holds its word
    assign event_lanes = (event_write && (write_address == scrub_address))
                       ? 4'b0001 << write_lane
                       : 4'b0000;

    assign scrub_read  = running && (scrub_state == SCRUB_READ) && scrub_due && !busy;

    // Hold a due scrub read until the bank is free
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scrub_due <= 1'b0;
      end else if (!running) begin
        scrub_due <= 1'b0;
      end else begin
        scrub_due <= scrub_tick || (scrub_due && !scrub_read);
      end
    end
    assign scrub_write = running && (scrub_state == SCRUB_WRITE) && (scrub_mask != 4'd0) && !busy;

    // Scrub one word at a time in the bank's idle cycles
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scrub_state   <= SCRUB_READ;
        scrub_address <= 10'd0;
      end else if (!running) begin
        scrub_state <= SCRUB_READ;
      end else begin
        case (scrub_state)
          SCRUB_READ: begin
            if (scrub_read) begin
              scrub_state <= SCRUB_WAIT;
            end
          end
          SCRUB_WAIT: begin
            scrub_state <= SCRUB_CHECK;
          end
          SCRUB_CHECK: begin
            scrub_state <= SCRUB_WRITE;
          end
          default: begin
            if ((scrub_mask == 4'd0) || !busy) begin
              scrub_state   <= SCRUB_READ;
              scrub_address <= (scrub_address == LAST_STAMP_ADDRESS) ? 10'd0 : scrub_address + 10'd1;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      case (scrub_state)
        SCRUB_READ: begin
          scrub_conflict <= 4'd0;
        end
        SCRUB_WAIT: begin
          scrub_conflict <= scrub_conflict | event_lanes;
        end
        SCRUB_CHECK: begin
          scrub_mask <= stale & ~scrub_conflict & ~event_lanes;
        end
        default: begin
          scrub_mask <= scrub_mask & ~event_lanes;
        end
      endcase
    end

    // Drive the bank: clear, event, then scrub
    always_comb begin
      sram_enable  = 1'b0;
      sram_write   = 1'b0;
      sram_address = scrub_address;
      sram_data    = 64'd0;
      sram_mask    = 64'd0;
      if (mode == MODE_CLEAR) begin
        sram_enable  = 1'b1;
        sram_write   = 1'b1;
        sram_address = clear_address;
        sram_mask    = {64{1'b1}};
      end else if (event_read) begin
        sram_enable  = 1'b1;
        sram_address = event_address;
      end else if (event_write) begin
        sram_enable  = !drop;
        sram_write   = 1'b1;
        sram_address = event_address;
        sram_data    = {4{stamp}};
        sram_mask    = {48'd0, 16'hffff} << (write_lane * 16);
      end else if (scrub_read) begin
        sram_enable  = 1'b1;
      end else if (scrub_write) begin
        sram_enable  = 1'b1;
        sram_write   = 1'b1;
        sram_mask    = {{16{scrub_mask[3]}}, {16{scrub_mask[2]}}, {16{scrub_mask[1]}}, {16{scrub_mask[0]}}};
      end
    end

    ofp_sram_1p u_sram (
      .clk             (clk),
      .enable          (sram_enable),
      .write           (sram_write),
      .address         (sram_address),
      .write_data      (sram_data),
      .write_mask      (sram_mask),
      .read_data       (read_data[bank]),
      .bist_enable     (bist_enable),
      .bist_select     (bist_select),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data)
    );

    // Capture the read word at the macro, with nothing in between, in the cycle after a read alone:
    // the macro's output changes only after a read, so the capture holds what it would load
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture <= 1'b0;
      end else begin
        capture <= (sram_enable && !sram_write) || bist_enable;
      end
    end

    ofp_clkgate u_capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      bank_data[bank] <= read_data[bank];
    end
  end

endmodule
