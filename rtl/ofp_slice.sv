// Time slices and bank ownership

module ofp_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] slice_len,
  input  logic        flow_ok,
  input  logic        close_request,
  input  logic        discard,
  input  logic        event_valid,
  input  logic [31:0] event_time,
  output logic        event_go,
  output logic        event_bank,
  output logic        event_count,
  input  logic        take,
  input  logic [1:0]  update_done,
  input  logic [1:0][2:0] retired,
  output logic        stream_ready,
  output logic        stream_bank,
  output logic [23:0] stream_index,
  output logic [31:0] stream_start,
  output logic        stream_count,
  input  logic        stream_done,
  input  logic        partitions_empty,
  output logic        flow_drained,
  output logic [31:0] slice_index
);

  logic        have_reference;
  logic [31:0] reference_start;
  logic [31:0] reference_index;
  logic        open_slice;
  logic        open_bank;
  logic        open_effective;
  logic        close_by_request;

  logic [1:0]  bank_occupied;
  logic [1:0]  bank_closed;
  logic [1:0]  bank_count;
  logic [23:0] bank_index [2];
  logic [31:0] bank_start [2];
  logic [9:0]  bank_pending [2];
  logic        head;

  typedef enum logic [1:0] {
    DIVIDE_IDLE,
    DIVIDE_DOWN,
    DIVIDE_DONE
  } divide_t;

  divide_t     divide_state;
  logic [31:0] divide_index;
  logic [31:0] divide_start;
  logic [29:0] divide_remainder;
  logic [31:0] divide_triple;
  logic [31:0] divide_quotient;
  logic [2:0]  divide_rounds;
  logic [29:0] step_remainder [4];
  logic [31:0] step_quotient [4];
  logic        start_divide;

  logic        waiting;
  logic [31:0] held_length;
  logic [31:0] length;
  logic [31:0] difference;
  logic        below_one;
  logic        below_two;
  logic        case_first;
  logic        case_divided;
  logic        case_within;
  logic        case_next;
  logic        case_jump;

  logic        target_defined;
  logic        target_open;
  logic        target_bank;
  logic [31:0] target_index;
  logic [31:0] target_start;
  logic        bank_free;
  logic        opening;
  logic        moving;
  logic        leaving;

  assign close_by_request = close_request & open_slice & !bank_count[open_bank];
  assign open_effective   = open_slice & !close_by_request;

  // Hold SLICE_LEN from an event's first cycle until it is taken. The reference slice also stays
  // until then, so a write while the event waits for its bank leaves its decision as first made.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= event_valid & !take;
    end
  end

  always_ff @(posedge clk) begin
    if (!waiting) begin
      held_length <= slice_len;
    end
  end

  assign length = waiting ? held_length : slice_len;

  // Compare the event with the open slice
  assign difference = event_time - reference_start;
  assign below_one  = difference < length;
  assign below_two  = {1'b0, difference} < {length, 1'b0};

  assign case_first   = !have_reference;
  assign case_divided = have_reference & (divide_state == DIVIDE_DONE);
  assign case_within  = have_reference & (divide_state == DIVIDE_IDLE) & (difference[31] | below_one);
  assign case_next    = have_reference & (divide_state == DIVIDE_IDLE) & !difference[31] & !below_one & below_two;
  assign case_jump    = have_reference & (divide_state == DIVIDE_IDLE) & !difference[31] & !below_two;

  // Choose the event's slice. The defaults open slice 0 for the first event after reset.
  always_comb begin
    target_defined = 1'b1;
    target_open    = 1'b0;
    target_index   = '0;
    target_start   = event_time;
    if (case_divided) begin
      target_index = divide_index;
      target_start = divide_start;
    end else if (case_within) begin
      target_open  = open_effective;
      target_index = reference_index;
      target_start = reference_start;
    end else if (case_next) begin
      target_index = reference_index + 32'd1;
      target_start = reference_start + length;
    end else if (!case_first) begin
      target_defined = 1'b0;
    end
  end

  // A new slice takes the bank that the last opened slice did not
  assign target_bank = target_open ? open_bank : !open_bank;
  assign bank_free   = !bank_occupied[target_bank];
  assign opening     = !target_open;
  assign event_go    = event_valid & target_defined & (target_open | bank_free);
  assign event_bank  = target_bank;
  assign event_count = target_open ? bank_count[target_bank] : !flow_ok;

  // Close the open slice at the decision, but move to the new one only when the event is taken
  assign moving       = take & opening;
  assign start_divide = event_valid & case_jump;
  assign leaving      = open_effective & ((event_valid & case_next) | start_divide);

  // Reference slice. Bank 1 counts as the last opened after a reset or discard, so slice 0 takes bank 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_reference  <= 1'b0;
      reference_index <= '0;
      reference_start <= '0;
      open_slice      <= 1'b0;
      open_bank       <= 1'b1;
    end else if (discard) begin
      have_reference  <= 1'b0;
      reference_index <= '0;
      open_slice      <= 1'b0;
      open_bank       <= 1'b1;
    end else begin
      if (moving) begin
        have_reference  <= 1'b1;
        reference_index <= target_index;
        reference_start <= target_start;
        open_bank       <= !open_bank;
        open_slice      <= 1'b1;
      end else if (leaving | close_by_request) begin
        open_slice <= 1'b0;
      end
    end
  end

  // Bank records
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic opens_here;
    logic closes_here;

    assign opens_here  = moving & (target_bank == 1'(bank));
    assign closes_here = (leaving | close_by_request) & (open_bank == 1'(bank));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_occupied[bank] <= 1'b0;
        bank_closed[bank]   <= 1'b0;
        bank_count[bank]    <= 1'b0;
        bank_pending[bank]  <= '0;
      end else if (discard) begin
        bank_occupied[bank] <= 1'b0;
        bank_closed[bank]   <= 1'b0;
        bank_pending[bank]  <= '0;
      end else begin
        if (opens_here) begin
          bank_occupied[bank] <= 1'b1;
          bank_closed[bank]   <= 1'b0;
          bank_count[bank]    <= !flow_ok;
        end else begin
          if (closes_here) begin
            bank_closed[bank] <= 1'b1;
          end
          if (stream_done & (head == 1'(bank))) begin
            bank_occupied[bank] <= 1'b0;
          end
        end
        bank_pending[bank] <= bank_pending[bank] + 10'(take & (target_bank == 1'(bank))) - 10'(update_done[bank])
                              - 10'(retired[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (opens_here) begin
        bank_index[bank] <= target_index[23:0];
        bank_start[bank] <= target_start;
      end
    end
  end

  // Oldest bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
    end else if (discard) begin
      head <= 1'b0;
    end else if (stream_done) begin
      head <= !head;
    end else if (moving & !bank_occupied[!target_bank]) begin
      head <= target_bank;
    end
  end

  // Divide a jump, three radix-4 steps a cycle
  assign step_remainder[0] = divide_remainder;
  assign step_quotient[0]  = divide_quotient;

  for (genvar step = 0; step < 3; step++) begin : g_step
    logic [31:0] partial;
    // Bits 31:30 of a difference are zero whenever its multiple fits
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] less_one;
    logic [32:0] less_two;
    logic [32:0] less_three;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fits_one;
    logic        fits_two;
    logic        fits_three;

    // Bring down two bits and take off the largest multiple that fits
    assign partial    = {step_remainder[step], step_quotient[step][31:30]};
    assign less_one   = {1'b0, partial} - {3'b000, held_length[29:0]};
    assign less_two   = {1'b0, partial} - {2'b00, held_length[29:0], 1'b0};
    assign less_three = {1'b0, partial} - {1'b0, divide_triple};
    assign fits_one   = !less_one[32];
    assign fits_two   = !less_two[32];
    assign fits_three = !less_three[32];

    assign step_remainder[step + 1] = fits_three ? less_three[29:0]
                                    : fits_two   ? less_two[29:0]
                                    : fits_one   ? less_one[29:0]
                                    : partial[29:0];
    assign step_quotient[step + 1]  = {step_quotient[step][29:0], fits_two, fits_three | (fits_one & !fits_two)};
  end

  // Division state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_state <= DIVIDE_IDLE;
    end else if (discard) begin
      divide_state <= DIVIDE_IDLE;
    end else begin
      case (divide_state)
        DIVIDE_IDLE: begin
          if (start_divide) begin
            divide_state <= DIVIDE_DOWN;
          end
        end
        DIVIDE_DOWN: begin
          if (divide_rounds == 3'd0) begin
            divide_state <= DIVIDE_DONE;
          end
        end
        default: begin
          if (take) begin
            divide_state <= DIVIDE_IDLE;
          end
        end
      endcase
    end
  end

  // Divide by the held SLICE_LEN, which stays as the jump found it while the event waits, so that a
  // write in mid-division changes nothing. d is at least twice SLICE_LEN and below 2^31, which keeps
  // SLICE_LEN below 2^30 and its triple within 32 bits. Bit 30 of d is divided on the way in and
  // leaves 15 steps, five rounds of three. The quotient fills the dividend's register from the right.
  always_ff @(posedge clk) begin
    if (start_divide) begin
      divide_remainder <= {29'd0, difference[30] & (length != 32'd1)};
      divide_quotient  <= {difference[29:0], 1'b0, difference[30] & (length == 32'd1)};
      divide_triple    <= {1'b0, length[29:0], 1'b0} + {2'b00, length[29:0]};
      divide_rounds    <= 3'd4;
    end else if (divide_state == DIVIDE_DOWN) begin
      divide_remainder <= step_remainder[3];
      divide_quotient  <= step_quotient[3];
      divide_rounds    <= divide_rounds - 3'd1;
    end
  end

  // Index and start of the new slice, summed while the event waits in DIVIDE_DONE
  assign divide_index = reference_index + divide_quotient;
  assign divide_start = event_time - {2'b00, divide_remainder};

  // Stream the oldest bank once its slice is complete
  assign stream_ready = bank_occupied[head] & bank_closed[head] & (bank_pending[head] == 10'd0);
  assign stream_bank  = head;
  assign stream_index = bank_index[head];
  assign stream_start = bank_start[head];
  assign stream_count = bank_count[head];

  // Report to the sequencer
  assign flow_drained = !(open_slice & !bank_count[open_bank]) & partitions_empty;
  assign slice_index  = reference_index;

  // Check the bank counts and records, and the divisor's range
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert ((10'(update_done[bank]) + 10'(retired[bank])) <= bank_pending[bank])
          else $error("slice: bank %0d completes an update it does not expect", bank);
      end
      assert (!(take & opening & bank_occupied[target_bank]))
        else $error("slice: bank %0d opened while occupied", target_bank);
      assert (!(start_divide & (length[31:30] != 2'b00)))
        else $error("slice: jump divided at SLICE_LEN %0d", length);
    end
  end

endmodule
