// Flow partition

module ofp_flow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [32:0] out_data,
  input  logic        cfg_load,
  input  logic        cfg_data,
  output logic        st_idle,
  output logic        st_clear_done,
  output logic        st_bist_done,
  output logic        st_bist_fail,
  // Scan enable opens the clock gates; scan chains are stitched in layout
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  logic        in_valid_q;
  logic        in_granted;
  logic [31:0] in_data_q;
  logic        cfg_load_q;
  logic        cfg_data_q;
  logic        out_ready_q;
  logic        in_take;

  logic        queue_valid;
  logic [31:0] queue_data;
  logic        queue_room;

  logic [2:0]  cfg_stamp_shift;
  logic [7:0]  cfg_unit_cycles;
  logic [15:0] cfg_window;
  logic [15:0] cfg_refractory;
  logic [3:0]  cfg_min_neighbours;
  logic [31:0] cfg_flow_floor;
  logic        cfg_test_start;

  logic        event_take;
  logic        accepting;
  logic        slot_idle;
  logic        credit;
  logic        drained;

  logic        test_start;
  logic        test_busy;
  logic        test_done;
  logic        test_fail;
  logic        bist_enable;
  logic        bist_select;
  logic        bist_write;
  logic [9:0]  bist_address;
  logic [63:0] bist_write_data;

  logic [63:0] bank_data [4];
  logic        window_load;
  logic        row_parity;
  logic        word_parity;
  logic [1:0]  lane;
  logic        left_edge;
  logic        right_edge;
  logic [15:0] stamp;
  logic        owned;
  logic        dropped;

  logic        window_valid;
  logic        window_flow_allowed;
  logic [7:0]  neighbour_valid;
  logic [15:0] neighbour_age [8];

  logic        fit_valid;
  logic        fit_flow_allowed;
  logic [23:0] fit_a;
  logic [23:0] fit_b;

  logic        flow_valid;
  logic        flow;
  logic [15:0] flow_vx;
  logic [15:0] flow_vy;

  logic        result_valid;
  logic [32:0] result_data;
  logic        result_pop;
  logic        out_pending;

  // Register the inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q  <= 1'b0;
      in_granted  <= 1'b0;
      cfg_load_q  <= 1'b0;
      out_ready_q <= 1'b0;
    end else begin
      in_valid_q  <= in_valid;
      in_granted  <= in_ready;
      cfg_load_q  <= cfg_load;
      out_ready_q <= out_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q  <= in_data;
    cfg_data_q <= cfg_data;
  end

  // Take an event that met in_ready at the port
  assign in_take = in_valid_q && in_granted;

  ofp_cfg_shadow u_cfg (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (cfg_load_q),
    .data           (cfg_data_q),
    .stamp_shift    (cfg_stamp_shift),
    .unit_cycles    (cfg_unit_cycles),
    .window         (cfg_window),
    .refractory     (cfg_refractory),
    .min_neighbours (cfg_min_neighbours),
    .flow_floor     (cfg_flow_floor),
    .test_start     (cfg_test_start)
  );

  ofp_flow_queue #(
    .POINTER_WIDTH (4),
    .WIDTH         (32)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (in_take),
    .push_data  (in_data_q),
    .pop        (event_take),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .granted    (in_ready),
    .room       (queue_room)
  );

  ofp_tsmem u_tsmem (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .event_valid     (queue_valid),
    .event_data      (queue_data),
    .credit          (credit),
    .event_take      (event_take),
    .stamp_shift     (cfg_stamp_shift),
    .unit_cycles     (cfg_unit_cycles),
    .refractory      (cfg_refractory),
    .test_request    (cfg_test_start),
    .test_start      (test_start),
    .test_busy       (test_busy),
    .bist_enable     (bist_enable),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .accepting       (accepting),
    .slot_idle       (slot_idle),
    .bank_data       (bank_data),
    .window_load     (window_load),
    .row_parity      (row_parity),
    .word_parity     (word_parity),
    .lane            (lane),
    .left_edge       (left_edge),
    .right_edge      (right_edge),
    .stamp           (stamp),
    .owned           (owned),
    .dropped         (dropped)
  );

  ofp_mbist #(
    .MEMORIES      (4),
    .WIDTH         (64),
    .ADDRESS_WIDTH (10),
    .PORTS         (1),
    .READ_LATENCY  (2)
  ) u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (test_start),
    .busy            (test_busy),
    .done            (test_done),
    .fail            (test_fail),
    .bist_enable     (bist_enable),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       ({bank_data[3], bank_data[2], bank_data[1], bank_data[0]})
  );

  ofp_window u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bank_data           (bank_data),
    .load                (window_load),
    .row_parity          (row_parity),
    .word_parity         (word_parity),
    .lane                (lane),
    .left_edge           (left_edge),
    .right_edge          (right_edge),
    .stamp               (stamp),
    .owned               (owned),
    .dropped             (dropped),
    .window              (cfg_window),
    .out_valid           (window_valid),
    .out_flow_allowed    (window_flow_allowed),
    .out_neighbour_valid (neighbour_valid),
    .out_neighbour_age   (neighbour_age)
  );

  ofp_planefit u_planefit (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (window_valid),
    .in_flow_allowed    (window_flow_allowed),
    .in_neighbour_valid (neighbour_valid),
    .in_neighbour_age   (neighbour_age),
    .min_neighbours     (cfg_min_neighbours),
    .out_valid          (fit_valid),
    .out_flow_allowed   (fit_flow_allowed),
    .out_a              (fit_a),
    .out_b              (fit_b)
  );

  ofp_normflow u_normflow (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (fit_valid),
    .in_flow_allowed (fit_flow_allowed),
    .in_a            (fit_a),
    .in_b            (fit_b),
    .flow_floor      (cfg_flow_floor),
    .out_valid       (flow_valid),
    .out_flow        (flow),
    .out_vx          (flow_vx),
    .out_vy          (flow_vy)
  );

  // Give the result queue eight places: an owned event holds one from its slot until its result
  // leaves the queue, about 17 cycles, which is six events at one event every three cycles
  ofp_flow_outq #(
    .POINTER_WIDTH (3),
    .WIDTH         (33)
  ) u_outq (
    .clk        (clk),
    .rst_n      (rst_n),
    .reserve    (event_take && queue_data[31]),
    .credit     (credit),
    .push       (flow_valid),
    .push_data  ({flow, flow_vy, flow_vx}),
    .pop        (result_pop),
    .head_valid (result_valid),
    .head_data  (result_data),
    .drained    (drained)
  );

  // Present each result for one cycle, then look at out_ready through its input register
  // to learn whether it was taken, and present it again if not. Holding out_valid high
  // instead would hand the same result over twice, since out_ready is only seen a cycle late.
  assign result_pop = result_valid && !out_valid && (!out_pending || out_ready_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_pending <= 1'b0;
      out_data    <= 33'd0;
    end else if (out_valid) begin
      out_valid <= 1'b0;
    end else if (out_pending && !out_ready_q) begin
      out_valid <= 1'b1;
    end else if (result_valid) begin
      out_valid   <= 1'b1;
      out_pending <= 1'b1;
      out_data    <= result_data;
    end else begin
      out_pending <= 1'b0;
    end
  end

  // Register the status outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready      <= 1'b0;
      st_idle       <= 1'b0;
      st_clear_done <= 1'b0;
      st_bist_done  <= 1'b0;
      st_bist_fail  <= 1'b0;
    end else begin
      in_ready      <= accepting && queue_room;
      st_idle       <= !in_take && !queue_valid && slot_idle && drained && !out_valid && !out_pending;
      st_clear_done <= accepting;
      st_bist_done  <= test_done;
      st_bist_fail  <= test_fail;
    end
  end

  assign scan_out = 2'b00;

endmodule
