// Power sequencer

module ofp_pwrseq (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_mode,
  input  logic        pw_ack,
  output logic        pw_req,
  input  logic        cfg_ready,
  input  logic        cfg_park,
  input  logic [31:0] cfg_park_timeout,
  input  logic [7:0]  cfg_unit_cycles,
  input  logic [2:0]  cfg_stamp_shift,
  input  logic [15:0] cfg_window,
  input  logic [15:0] cfg_refractory,
  input  logic [3:0]  cfg_min_neighbours,
  input  logic [31:0] cfg_flow_floor,
  input  logic        cmd_part_load,
  input  logic        cmd_part_bist,
  input  logic [3:0]  part_clear_done,
  input  logic [3:0]  part_bist_done,
  input  logic        flow_drained,
  input  logic        partitions_empty,
  output logic        flow_ok,
  output logic        close_request,
  output logic        route_hold,
  output logic        part_clamp,
  output logic        part_hold,
  output logic        part_rst_n,
  output logic        part_clk_enable,
  output logic        cfg_load,
  output logic        cfg_data,
  output logic        status_run,
  output logic        status_parked
);

  typedef enum logic [3:0] {
    OFF,
    POWER_UP,
    WAKE_RESET,
    WAKE_RELEASE,
    WAKE_CONFIG,
    SEND,
    WAKE_CLEAR,
    RUN,
    QUIET,
    BIST_RUN,
    DRAIN,
    PARK_ISOLATE,
    PARK_RESET,
    PARK_STOP
  } state_t;

  localparam int FRAME_BITS = 80;

  // Last cycle of the 16-cycle partition reset
  localparam logic [7:0] RESET_LAST = 8'd15;

  // Quiet time before a load: the routing pipeline and a full partition queue
  // of boundary copies, which partitions_empty does not count.
  localparam logic [7:0] QUIET_LAST = 8'd127;

  // Time for the partitions to take the test frame and drop their done flags
  localparam logic [7:0] BIST_START_LAST = 8'd31;

  localparam logic [7:0] FRAME_LAST = 8'(FRAME_BITS - 1);

  state_t                  state;
  state_t                  state_next;
  logic [7:0]              step_count;
  logic                    step_clear;
  logic [FRAME_BITS-1:0]   frame;
  logic                    frame_start;
  logic                    frame_test;

  logic                    ack_synced;
  logic [1:0]              request_history;
  logic                    ack_low_seen;
  logic                    pw_req_flop;

  logic                    park_request;
  logic [7:0]              unit_count;
  logic                    unit_tick;
  logic [31:0]             timeout_left;
  logic                    timeout_fired;

  logic                    run_next;
  logic                    route_hold_next;
  logic                    clamp_next;

  // Synchronize the supply acknowledge
  // Reset to high, so that only a sample taken after the reset counts as low.
  ofp_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (pw_ack),
    .q     (ack_synced)
  );

  // Track pw_ack low since the last fall of pw_req
  // A sample counts only once pw_req has been low for the two cycles that the
  // synchronizer lags behind.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_history <= 2'b00;
      ack_low_seen    <= 1'b0;
    end else begin
      request_history <= {request_history[0], pw_req_flop};
      if (pw_req_flop || request_history != 2'b00) begin
        ack_low_seen <= 1'b0;
      end else if (!ack_synced) begin
        ack_low_seen <= 1'b1;
      end
    end
  end

  assign park_request = cfg_ready && cfg_park;

  // Choose the next state
  always_comb begin
    state_next  = state;
    frame_start = 1'b0;
    case (state)
      OFF: begin
        if (cfg_ready && !cfg_park && ack_low_seen && !ack_synced) begin
          state_next = POWER_UP;
        end
      end
      POWER_UP: begin
        if (park_request) begin
          state_next = OFF;
        end else if (ack_synced) begin
          state_next = WAKE_RESET;
        end
      end
      WAKE_RESET: begin
        if (step_count == RESET_LAST) begin
          state_next = WAKE_RELEASE;
        end
      end
      WAKE_RELEASE: begin
        state_next = WAKE_CONFIG;
      end
      WAKE_CONFIG: begin
        if (cfg_ready) begin
          state_next  = SEND;
          frame_start = 1'b1;
        end
      end
      SEND: begin
        if (step_count == FRAME_LAST) begin
          if (part_clamp) begin
            state_next = WAKE_CLEAR;
          end else if (frame_test) begin
            state_next = BIST_RUN;
          end else begin
            state_next = RUN;
          end
        end
      end
      WAKE_CLEAR: begin
        if (&part_clear_done) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (cmd_part_load || cmd_part_bist) begin
          state_next = QUIET;
        end else if (park_request) begin
          state_next = DRAIN;
        end
      end
      QUIET: begin
        if (partitions_empty && step_count == QUIET_LAST) begin
          state_next  = SEND;
          frame_start = 1'b1;
        end
      end
      BIST_RUN: begin
        if (step_count >= BIST_START_LAST && (&part_bist_done) && (&part_clear_done)) begin
          state_next = RUN;
        end
      end
      DRAIN: begin
        if (!park_request) begin
          state_next = RUN;
        end else if (flow_drained) begin
          state_next = PARK_ISOLATE;
        end
      end
      PARK_ISOLATE: begin
        state_next = PARK_RESET;
      end
      PARK_RESET: begin
        state_next = PARK_STOP;
      end
      PARK_STOP: begin
        state_next = OFF;
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  // Count cycles within a state
  assign step_clear = (state_next != state) || (state == QUIET && !partitions_empty);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      state      <= OFF;
      step_count <= 8'd0;
    end else begin
      state <= state_next;
      if (step_clear) begin
        step_count <= 8'd0;
      end else if (step_count != 8'hFF) begin
        step_count <= step_count + 8'd1;
      end
    end
  end

  // Shift out the configuration frame
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      frame      <= '0;
      frame_test <= 1'b0;
      cfg_load   <= 1'b0;
    end else begin
      if (state == RUN) begin
        frame_test <= cmd_part_bist;
      end

      if (frame_start) begin
        frame <= {state == QUIET && frame_test,
                  cfg_flow_floor,
                  cfg_min_neighbours,
                  cfg_refractory,
                  cfg_window,
                  cfg_unit_cycles,
                  cfg_stamp_shift};
      end else if (state == SEND) begin
        frame <= {1'b0, frame[FRAME_BITS-1:1]};
      end

      cfg_load <= (state_next == SEND);
    end
  end

  assign cfg_data = frame[0];

  // Time the park request
  assign unit_tick = ({1'b0, unit_count} + 9'd1 >= {1'b0, cfg_unit_cycles});

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      unit_count    <= 8'd0;
      timeout_left  <= 32'd0;
      timeout_fired <= 1'b0;
      close_request <= 1'b0;
    end else begin
      close_request <= 1'b0;
      if (state != DRAIN) begin
        unit_count    <= 8'd0;
        timeout_left  <= cfg_park_timeout;
        timeout_fired <= 1'b0;
      end else begin
        unit_count <= unit_tick ? 8'd0 : unit_count + 8'd1;
        if (unit_tick && timeout_left != 32'd0) begin
          timeout_left <= timeout_left - 32'd1;
        end
        if (timeout_left == 32'd0 && !timeout_fired && state_next == DRAIN) begin
          close_request <= 1'b1;
          timeout_fired <= 1'b1;
        end
      end
    end
  end

  // Drive the partition and supply controls
  // A frame sent from QUIET is the only one with the clamp off, so the clamp
  // tells a load's or a test's frame from a wake's.
  always_comb begin
    case (state_next)
      RUN, QUIET, BIST_RUN, DRAIN: run_next = 1'b1;
      SEND:                        run_next = !part_clamp;
      default:                     run_next = 1'b0;
    endcase

    case (state_next)
      QUIET, BIST_RUN: route_hold_next = 1'b1;
      SEND:            route_hold_next = route_hold;
      default:         route_hold_next = 1'b0;
    endcase

    case (state_next)
      WAKE_CLEAR, RUN, QUIET, BIST_RUN, DRAIN: clamp_next = 1'b0;
      SEND:                                    clamp_next = part_clamp;
      default:                                 clamp_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pw_req_flop     <= 1'b0;
      part_clamp      <= 1'b1;
      part_hold       <= 1'b1;
      part_rst_n      <= 1'b0;
      part_clk_enable <= 1'b0;
      route_hold      <= 1'b0;
      status_run      <= 1'b0;
      flow_ok         <= 1'b0;
      status_parked   <= 1'b0;
    end else begin
      pw_req_flop     <= (state_next != OFF);
      part_clamp      <= clamp_next;
      part_hold       <= (state_next == OFF) || (state_next == POWER_UP) || (state_next == WAKE_RESET)
                      || (state_next == WAKE_RELEASE) || (state_next == PARK_ISOLATE)
                      || (state_next == PARK_RESET) || (state_next == PARK_STOP);
      part_rst_n      <= !((state_next == OFF) || (state_next == POWER_UP) || (state_next == WAKE_RESET)
                      || (state_next == PARK_RESET) || (state_next == PARK_STOP));
      part_clk_enable <= !((state_next == OFF) || (state_next == POWER_UP) || (state_next == PARK_STOP));
      route_hold      <= route_hold_next;
      // Show RUN only where PART_LOAD and the partition test are taken
      status_run      <= (state_next == RUN);
      flow_ok         <= run_next && !park_request;
      status_parked   <= (state_next == OFF) && ack_low_seen;
    end
  end

  // Keep the supply on in scan_mode
  // Scan shift loads pattern data into the request flop, which must not switch
  // VDD_FLOW off while the partitions' chains shift.
  assign pw_req = pw_req_flop | scan_mode;

endmodule
