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

  typedef enum logic [2:0] {
    DIVIDE_IDLE,
    DIVIDE_UP,
    DIVIDE_DOWN,
    DIVIDE_FINISH,
    DIVIDE_DONE
  } divide_t;

  divide_t     divide_state;
  logic [31:0] divide_index;
  logic [31:0] divide_start;
  logic [31:0] divide_remainder;
  logic [31:0] divide_divisor;
  logic [31:0] divide_quotient;
  logic [4:0]  divide_shift;
  logic [32:0] divide_step;
  logic        divide_fits;
  logic        divide_doubles;
  logic        start_divide;

  logic [31:0] difference;
  logic        below_one;
  logic        below_two;
  logic        below_four;
  logic [31:0] beyond_two;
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

  assign open_bank        = reference_index[0];
  assign close_by_request = close_request & open_slice & !bank_count[open_bank];
  assign open_effective   = open_slice & !close_by_request;

  // Compare the event with the open slice
  assign difference = event_time - reference_start;
  assign below_one  = difference < slice_len;
  assign below_two  = {1'b0, difference} < {slice_len, 1'b0};
  assign below_four = {2'b00, difference} < {slice_len, 2'b00};
  assign beyond_two = difference - {slice_len[30:0], 1'b0};

  assign case_first   = !have_reference;
  assign case_divided = have_reference & (divide_state == DIVIDE_DONE);
  assign case_within  = have_reference & (divide_state == DIVIDE_IDLE) & (difference[31] | below_one);
  assign case_next    = have_reference & (divide_state == DIVIDE_IDLE) & !difference[31] & !below_one & below_two;
  assign case_jump    = have_reference & (divide_state == DIVIDE_IDLE) & !difference[31] & !below_two;

  // Choose the event's slice. The defaults open slice 0 for the first event after reset.
  always_comb begin
    target_defined = 1'b1;
    target_open    = 1'b0;
    target_bank    = 1'b0;
    target_index   = '0;
    target_start   = event_time;
    if (case_divided) begin
      target_index = divide_index;
      target_start = divide_start;
      target_bank  = divide_index[0];
    end else if (case_within) begin
      target_open  = open_effective;
      target_index = reference_index;
      target_start = reference_start;
      target_bank  = reference_index[0];
    end else if (case_next) begin
      target_index = reference_index + 32'd1;
      target_start = reference_start + slice_len;
      target_bank  = !reference_index[0];
    end else if (!case_first) begin
      target_defined = 1'b0;
    end
  end

  assign bank_free   = !bank_occupied[target_bank];
  assign opening     = !target_open;
  assign event_go    = event_valid & target_defined & (target_open | bank_free);
  assign event_bank  = target_bank;
  assign event_count = target_open ? bank_count[target_bank] : !flow_ok;

  assign moving       = event_valid & target_defined & opening & (take | !bank_free);
  assign start_divide = event_valid & case_jump;
  assign leaving      = open_effective & ((moving & case_next) | start_divide);

  // Reference slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_reference  <= 1'b0;
      reference_index <= '0;
      reference_start <= '0;
      open_slice      <= 1'b0;
    end else if (discard) begin
      have_reference  <= 1'b0;
      reference_index <= '0;
      open_slice      <= 1'b0;
    end else begin
      if (moving) begin
        have_reference  <= 1'b1;
        reference_index <= target_index;
        reference_start <= target_start;
      end
      if (take & opening) begin
        open_slice <= 1'b1;
      end else if (leaving | close_by_request | moving) begin
        open_slice <= 1'b0;
      end
    end
  end

  // Bank records
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic opens_here;
    logic closes_here;

    assign opens_here  = take & opening & (target_bank == 1'(bank));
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
    end else if (take & opening & !bank_occupied[!target_bank]) begin
      head <= target_bank;
    end
  end

  // Divide a jump of two or more slices
  assign divide_step    = {1'b0, divide_remainder} - {1'b0, divide_divisor};
  assign divide_fits    = !divide_step[32];
  assign divide_doubles = {divide_divisor, 1'b0} <= {1'b0, divide_remainder};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_state <= DIVIDE_IDLE;
    end else if (discard) begin
      divide_state <= DIVIDE_IDLE;
    end else begin
      case (divide_state)
        DIVIDE_IDLE: begin
          if (start_divide) begin
            divide_state <= below_four ? DIVIDE_DOWN : DIVIDE_UP;
          end
        end
        DIVIDE_UP: begin
          if (!divide_doubles) begin
            divide_state <= DIVIDE_DOWN;
          end
        end
        DIVIDE_DOWN: begin
          if (divide_shift == 5'd0) begin
            divide_state <= DIVIDE_FINISH;
          end
        end
        DIVIDE_FINISH: begin
          divide_state <= DIVIDE_DONE;
        end
        default: begin
          if (moving) begin
            divide_state <= DIVIDE_IDLE;
          end
        end
      endcase
    end
  end

  // Start from two slice lengths below the event, or double up from four
  always_ff @(posedge clk) begin
    if (start_divide) begin
      if (below_four) begin
        divide_remainder <= beyond_two;
        divide_divisor   <= slice_len;
        divide_quotient  <= 32'd1;
        divide_shift     <= 5'd0;
      end else begin
        divide_remainder <= difference;
        divide_divisor   <= {slice_len[29:0], 2'b00};
        divide_quotient  <= '0;
        divide_shift     <= 5'd2;
      end
    end else if ((divide_state == DIVIDE_UP) | (divide_state == DIVIDE_DOWN)) begin
      if ((divide_state == DIVIDE_UP) & divide_doubles) begin
        divide_divisor <= {divide_divisor[30:0], 1'b0};
        divide_shift   <= divide_shift + 5'd1;
      end else begin
        if (divide_fits) begin
          divide_remainder <= divide_step[31:0];
        end
        divide_quotient <= {divide_quotient[30:0], divide_fits};
        if (divide_shift != 5'd0) begin
          divide_divisor <= {1'b0, divide_divisor[31:1]};
          divide_shift   <= divide_shift - 5'd1;
        end
      end
    end
  end

  // Sum the new slice's index and start in a cycle of their own, off the event's path.
  always_ff @(posedge clk) begin
    if (divide_state == DIVIDE_FINISH) begin
      divide_index <= reference_index + divide_quotient;
      divide_start <= event_time - divide_remainder;
    end
  end

  // Stream the oldest bank once its slice is complete
  assign stream_ready = bank_occupied[head] & bank_closed[head] & (bank_pending[head] == 10'd0);
  assign stream_bank  = head;
  assign stream_index = bank_index[head];
  assign stream_start = bank_start[head];
  assign stream_count = bank_count[head];

  // Report to the sequencer
  assign flow_drained = !(open_slice & !bank_count[open_bank]) & partitions_empty;
  assign slice_index  = reference_index;

  // Check that no bank counts below zero or holds two slices
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert ((10'(update_done[bank]) + 10'(retired[bank])) <= bank_pending[bank])
          else $error("slice: bank %0d completes an update it does not expect", bank);
      end
      assert (!(take & opening & bank_occupied[target_bank]))
        else $error("slice: bank %0d opened while occupied", target_bank);
    end
  end

endmodule
