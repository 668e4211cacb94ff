// Normal-flow preprocessor

module ofp_top #(
  parameter int HOT_PIXELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [63:0] ev_data,
  output logic        tn_tvalid,
  input  logic        tn_tready,
  output logic [63:0] tn_tdata,
  output logic        tn_tlast,
  output logic        tn_tuser,
  output logic        pw_req,
  input  logic        pw_ack,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  // The top's own chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // Resets
  logic        clk_reset_synced;
  logic        ring_reset_synced;
  logic        clk_rst_n;
  logic        ring_rst_sync_n;

  // Register ring and configuration
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_register;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic [1:0]  access_status;
  logic        cfg_ready;
  logic        cfg_park;
  logic [31:0] cfg_slice_len;
  logic [2:0]  cfg_stamp_shift;
  logic [15:0] cfg_window;
  logic [15:0] cfg_refractory;
  logic [3:0]  cfg_min_neighbours;
  logic [31:0] cfg_flow_floor;
  logic [7:0]  cfg_unit_cycles;
  logic [31:0] cfg_park_timeout;
  logic        cmd_part_load;
  logic        cmd_hotpix_write;
  logic [6:0]  cmd_hotpix_entry;
  logic [10:0] cmd_hotpix_x;
  logic [9:0]  cmd_hotpix_y;
  logic        cmd_hotpix_valid;
  logic [1:0]  cmd_bist_start;
  logic        cmd_count_clear;
  logic [16:0] status;
  logic [31:0] ev_errors;
  logic [31:0] hot_drops;
  logic [31:0] slice_index;

  // Sequencer
  logic        flow_ok;
  logic        close_request;
  logic        route_hold;
  logic        part_clamp;
  logic        part_hold;
  logic        part_rst_n;
  logic        part_clk_enable;
  logic        cfg_load;
  logic        cfg_data;
  logic        status_run;
  logic        status_parked;
  logic        flow_drained;
  logic        slice_drained;
  logic        router_idle;

  // Event path
  logic        block;
  logic        front_advance;
  logic        input_valid;
  logic [31:0] input_time;
  logic [10:0] input_x;
  logic [9:0]  input_y;
  logic        event_valid;
  logic [31:0] event_time;
  logic [10:0] event_x;
  logic [9:0]  event_y;
  logic        event_go;
  logic        event_bank;
  logic        event_count;
  logic        take;
  logic [3:0]  tag_room;
  logic [3:0]  tag_push;
  logic [3:0][10:0] tag_data;
  logic        count_valid;
  logic        count_bank;
  logic [9:0]  count_tile;

  // Partition ports, top side
  logic [3:0]       part_in_valid;
  logic [3:0]       part_in_ready;
  logic [3:0][31:0] part_in_data;
  logic [3:0]       part_out_valid;
  logic [3:0]       part_out_ready;
  logic [3:0][32:0] part_out_data;
  logic [3:0]       part_st_clear_done;
  logic [3:0]       part_st_bist_done;
  logic [3:0]       part_st_bist_fail;
  logic [3:0]       part_clear_done;
  logic [3:0]       part_bist_done;
  logic [3:0]       part_bist_fail;

  // Partition ports, partition side
  logic [3:0]       flow_clk;
  logic [3:0]       flow_rst_n;
  logic [3:0]       flow_in_valid;
  logic [3:0]       flow_in_ready;
  logic [3:0][31:0] flow_in_data;
  logic [3:0]       flow_out_valid;
  logic [3:0]       flow_out_ready;
  logic [3:0][32:0] flow_out_data;
  logic [3:0]       flow_cfg_load;
  logic [3:0]       flow_cfg_data;
  logic [3:0]       flow_st_idle;
  logic [3:0]       flow_st_clear_done;
  logic [3:0]       flow_st_bist_done;
  logic [3:0]       flow_st_bist_fail;
  logic [3:0][1:0]  flow_scan_in;
  logic [3:0][1:0]  flow_scan_out;

  // Results, accumulator and stream
  logic        partitions_empty;
  logic        result_valid;
  logic        result_bank;
  logic [9:0]  result_tile;
  logic        result_flow;
  logic [31:0] result_value;
  logic [1:0]  update_done;
  logic [1:0][2:0] retired;
  logic [31:0] read_data [2];
  logic        memory_busy;
  logic        accum_idle;
  logic        traffic_idle;
  logic        discard;
  logic        accum_cleared;
  logic        bist_done;
  logic        bist_fail;
  logic        slice_ready;
  logic        slice_bank;
  logic [23:0] slice_record_index;
  logic [31:0] slice_record_start;
  logic        slice_record_count;
  logic        stream_done;
  logic        stream_active;
  logic        stream_bank;
  logic        stream_read;
  logic [9:0]  stream_read_address;
  logic        stream_zero;
  logic [9:0]  stream_zero_address;

  // Synchronize the resets, bypassed in scan_mode
  ofp_sync u_clk_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_reset_synced)
  );

  ofp_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_reset_synced)
  );

  assign clk_rst_n       = scan_mode ? rst_n : clk_reset_synced;
  assign ring_rst_sync_n = scan_mode ? ring_rst_n : ring_reset_synced;

  // Register ring and register file
  ofp_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_register   (access_register),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_status     (access_status)
  );

  ofp_regs u_regs (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .clk                (clk),
    .clk_rst_n          (clk_rst_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_register    (access_register),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data),
    .access_status      (access_status),
    .cfg_ready          (cfg_ready),
    .cfg_park           (cfg_park),
    .cfg_slice_len      (cfg_slice_len),
    .cfg_stamp_shift    (cfg_stamp_shift),
    .cfg_window         (cfg_window),
    .cfg_refractory     (cfg_refractory),
    .cfg_min_neighbours (cfg_min_neighbours),
    .cfg_flow_floor     (cfg_flow_floor),
    .cfg_unit_cycles    (cfg_unit_cycles),
    .cfg_park_timeout   (cfg_park_timeout),
    .cmd_part_load      (cmd_part_load),
    .cmd_hotpix_write   (cmd_hotpix_write),
    .cmd_hotpix_entry   (cmd_hotpix_entry),
    .cmd_hotpix_x       (cmd_hotpix_x),
    .cmd_hotpix_y       (cmd_hotpix_y),
    .cmd_hotpix_valid   (cmd_hotpix_valid),
    .cmd_bist_start     (cmd_bist_start),
    .cmd_count_clear    (cmd_count_clear),
    .status             (status),
    .ev_errors          (ev_errors),
    .hot_drops          (hot_drops),
    .slice_index        (slice_index)
  );

  // Power sequencer
  ofp_pwrseq u_pwrseq (
    .clk                (clk),
    .clk_rst_n          (clk_rst_n),
    .scan_mode          (scan_mode),
    .pw_ack             (pw_ack),
    .pw_req             (pw_req),
    .cfg_ready          (cfg_ready),
    .cfg_park           (cfg_park),
    .cfg_park_timeout   (cfg_park_timeout),
    .cfg_unit_cycles    (cfg_unit_cycles),
    .cfg_stamp_shift    (cfg_stamp_shift),
    .cfg_window         (cfg_window),
    .cfg_refractory     (cfg_refractory),
    .cfg_min_neighbours (cfg_min_neighbours),
    .cfg_flow_floor     (cfg_flow_floor),
    .cmd_part_load      (cmd_part_load),
    .cmd_part_bist      (cmd_bist_start[1]),
    .part_clear_done    (part_clear_done),
    .part_bist_done     (part_bist_done),
    .flow_drained       (flow_drained),
    .partitions_empty   (partitions_empty & router_idle),
    .flow_ok            (flow_ok),
    .close_request      (close_request),
    .route_hold         (route_hold),
    .part_clamp         (part_clamp),
    .part_hold          (part_hold),
    .part_rst_n         (part_rst_n),
    .part_clk_enable    (part_clk_enable),
    .cfg_load           (cfg_load),
    .cfg_data           (cfg_data),
    .status_run         (status_run),
    .status_parked      (status_parked)
  );

  // Event input, hot-pixel filter, slices and routing
  assign block         = memory_busy | !cfg_ready | route_hold;
  assign front_advance = !event_valid | take;

  ofp_ev_in u_ev_in (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_data     (ev_data),
    .block       (block),
    .advance     (front_advance),
    .out_valid   (input_valid),
    .out_time    (input_time),
    .out_x       (input_x),
    .out_y       (input_y),
    .count_clear (cmd_count_clear),
    .errors      (ev_errors)
  );

  ofp_hotpix #(
    .HOT_PIXELS (HOT_PIXELS)
  ) u_hotpix (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .entry_write (cmd_hotpix_write),
    .entry_index (cmd_hotpix_entry),
    .entry_x     (cmd_hotpix_x),
    .entry_y     (cmd_hotpix_y),
    .entry_valid (cmd_hotpix_valid),
    .advance     (front_advance),
    .in_valid    (input_valid),
    .in_time     (input_time),
    .in_x        (input_x),
    .in_y        (input_y),
    .out_valid   (event_valid),
    .out_time    (event_time),
    .out_x       (event_x),
    .out_y       (event_y),
    .count_clear (cmd_count_clear),
    .drops       (hot_drops)
  );

  ofp_slice u_slice (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .slice_len        (cfg_slice_len),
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
    .stream_ready     (slice_ready),
    .stream_bank      (slice_bank),
    .stream_index     (slice_record_index),
    .stream_start     (slice_record_start),
    .stream_count     (slice_record_count),
    .stream_done      (stream_done),
    .partitions_empty (partitions_empty),
    .flow_drained     (slice_drained),
    .slice_index      (slice_index)
  );

  ofp_router u_router (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .cfg_load      (cfg_load),
    .cfg_data      (cfg_data),
    .route_hold    (route_hold | memory_busy),
    .event_time    (event_time),
    .event_x       (event_x),
    .event_y       (event_y),
    .event_go      (event_go),
    .event_bank    (event_bank),
    .event_count   (event_count),
    .take          (take),
    .tag_room      (tag_room),
    .tag_push      (tag_push),
    .tag_data      (tag_data),
    .count_valid   (count_valid),
    .count_bank    (count_bank),
    .count_tile    (count_tile),
    .part_in_valid (part_in_valid),
    .part_in_ready (part_in_ready),
    .part_in_data  (part_in_data),
    .idle          (router_idle)
  );

  // Let the sequencer park only once boundary copies have left for their partitions too.
  assign flow_drained = slice_drained & router_idle;

  // Partitions, each behind its isolation
  ofp_iso u_iso0 (
    .clk                (clk),
    .scan_mode          (scan_mode),
    .rst_n_pin          (rst_n),
    .part_clamp         (part_clamp),
    .part_hold          (part_hold),
    .part_rst_n         (part_rst_n),
    .part_clk_enable    (part_clk_enable),
    .flow_clk           (flow_clk[0]),
    .flow_rst_n         (flow_rst_n[0]),
    .top_in_valid       (part_in_valid[0]),
    .flow_in_valid      (flow_in_valid[0]),
    .top_in_data        (part_in_data[0]),
    .flow_in_data       (flow_in_data[0]),
    .top_out_ready      (part_out_ready[0]),
    .flow_out_ready     (flow_out_ready[0]),
    .top_cfg_load       (cfg_load),
    .flow_cfg_load      (flow_cfg_load[0]),
    .top_cfg_data       (cfg_data),
    .flow_cfg_data      (flow_cfg_data[0]),
    .top_scan_in        (scan_in[5:4]),
    .flow_scan_in       (flow_scan_in[0]),
    .flow_in_ready      (flow_in_ready[0]),
    .top_in_ready       (part_in_ready[0]),
    .flow_out_valid     (flow_out_valid[0]),
    .top_out_valid      (part_out_valid[0]),
    .flow_out_data      (flow_out_data[0]),
    .top_out_data       (part_out_data[0]),
    .flow_st_idle       (flow_st_idle[0]),
    .top_st_idle        (),
    .flow_st_clear_done (flow_st_clear_done[0]),
    .top_st_clear_done  (part_st_clear_done[0]),
    .flow_st_bist_done  (flow_st_bist_done[0]),
    .top_st_bist_done   (part_st_bist_done[0]),
    .flow_st_bist_fail  (flow_st_bist_fail[0]),
    .top_st_bist_fail   (part_st_bist_fail[0]),
    .flow_scan_out      (flow_scan_out[0]),
    .top_scan_out       (scan_out[5:4])
  );

  ofp_flow u_flow0 (
    .clk           (flow_clk[0]),
    .rst_n         (flow_rst_n[0]),
    .in_valid      (flow_in_valid[0]),
    .in_ready      (flow_in_ready[0]),
    .in_data       (flow_in_data[0]),
    .out_valid     (flow_out_valid[0]),
    .out_ready     (flow_out_ready[0]),
    .out_data      (flow_out_data[0]),
    .cfg_load      (flow_cfg_load[0]),
    .cfg_data      (flow_cfg_data[0]),
    .st_idle       (flow_st_idle[0]),
    .st_clear_done (flow_st_clear_done[0]),
    .st_bist_done  (flow_st_bist_done[0]),
    .st_bist_fail  (flow_st_bist_fail[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (flow_scan_in[0]),
    .scan_out      (flow_scan_out[0])
  );

  ofp_iso u_iso1 (
    .clk                (clk),
    .scan_mode          (scan_mode),
    .rst_n_pin          (rst_n),
    .part_clamp         (part_clamp),
    .part_hold          (part_hold),
    .part_rst_n         (part_rst_n),
    .part_clk_enable    (part_clk_enable),
    .flow_clk           (flow_clk[1]),
    .flow_rst_n         (flow_rst_n[1]),
    .top_in_valid       (part_in_valid[1]),
    .flow_in_valid      (flow_in_valid[1]),
    .top_in_data        (part_in_data[1]),
    .flow_in_data       (flow_in_data[1]),
    .top_out_ready      (part_out_ready[1]),
    .flow_out_ready     (flow_out_ready[1]),
    .top_cfg_load       (cfg_load),
    .flow_cfg_load      (flow_cfg_load[1]),
    .top_cfg_data       (cfg_data),
    .flow_cfg_data      (flow_cfg_data[1]),
    .top_scan_in        (scan_in[7:6]),
    .flow_scan_in       (flow_scan_in[1]),
    .flow_in_ready      (flow_in_ready[1]),
    .top_in_ready       (part_in_ready[1]),
    .flow_out_valid     (flow_out_valid[1]),
    .top_out_valid      (part_out_valid[1]),
    .flow_out_data      (flow_out_data[1]),
    .top_out_data       (part_out_data[1]),
    .flow_st_idle       (flow_st_idle[1]),
    .top_st_idle        (),
    .flow_st_clear_done (flow_st_clear_done[1]),
    .top_st_clear_done  (part_st_clear_done[1]),
    .flow_st_bist_done  (flow_st_bist_done[1]),
    .top_st_bist_done   (part_st_bist_done[1]),
    .flow_st_bist_fail  (flow_st_bist_fail[1]),
    .top_st_bist_fail   (part_st_bist_fail[1]),
    .flow_scan_out      (flow_scan_out[1]),
    .top_scan_out       (scan_out[7:6])
  );

  ofp_flow u_flow1 (
    .clk           (flow_clk[1]),
    .rst_n         (flow_rst_n[1]),
    .in_valid      (flow_in_valid[1]),
    .in_ready      (flow_in_ready[1]),
    .in_data       (flow_in_data[1]),
    .out_valid     (flow_out_valid[1]),
    .out_ready     (flow_out_ready[1]),
    .out_data      (flow_out_data[1]),
    .cfg_load      (flow_cfg_load[1]),
    .cfg_data      (flow_cfg_data[1]),
    .st_idle       (flow_st_idle[1]),
    .st_clear_done (flow_st_clear_done[1]),
    .st_bist_done  (flow_st_bist_done[1]),
    .st_bist_fail  (flow_st_bist_fail[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (flow_scan_in[1]),
    .scan_out      (flow_scan_out[1])
  );

  ofp_iso u_iso2 (
    .clk                (clk),
    .scan_mode          (scan_mode),
    .rst_n_pin          (rst_n),
    .part_clamp         (part_clamp),
    .part_hold          (part_hold),
    .part_rst_n         (part_rst_n),
    .part_clk_enable    (part_clk_enable),
    .flow_clk           (flow_clk[2]),
    .flow_rst_n         (flow_rst_n[2]),
    .top_in_valid       (part_in_valid[2]),
    .flow_in_valid      (flow_in_valid[2]),
    .top_in_data        (part_in_data[2]),
    .flow_in_data       (flow_in_data[2]),
    .top_out_ready      (part_out_ready[2]),
    .flow_out_ready     (flow_out_ready[2]),
    .top_cfg_load       (cfg_load),
    .flow_cfg_load      (flow_cfg_load[2]),
    .top_cfg_data       (cfg_data),
    .flow_cfg_data      (flow_cfg_data[2]),
    .top_scan_in        (scan_in[9:8]),
    .flow_scan_in       (flow_scan_in[2]),
    .flow_in_ready      (flow_in_ready[2]),
    .top_in_ready       (part_in_ready[2]),
    .flow_out_valid     (flow_out_valid[2]),
    .top_out_valid      (part_out_valid[2]),
    .flow_out_data      (flow_out_data[2]),
    .top_out_data       (part_out_data[2]),
    .flow_st_idle       (flow_st_idle[2]),
    .top_st_idle        (),
    .flow_st_clear_done (flow_st_clear_done[2]),
    .top_st_clear_done  (part_st_clear_done[2]),
    .flow_st_bist_done  (flow_st_bist_done[2]),
    .top_st_bist_done   (part_st_bist_done[2]),
    .flow_st_bist_fail  (flow_st_bist_fail[2]),
    .top_st_bist_fail   (part_st_bist_fail[2]),
    .flow_scan_out      (flow_scan_out[2]),
    .top_scan_out       (scan_out[9:8])
  );

  ofp_flow u_flow2 (
    .clk           (flow_clk[2]),
    .rst_n         (flow_rst_n[2]),
    .in_valid      (flow_in_valid[2]),
    .in_ready      (flow_in_ready[2]),
    .in_data       (flow_in_data[2]),
    .out_valid     (flow_out_valid[2]),
    .out_ready     (flow_out_ready[2]),
    .out_data      (flow_out_data[2]),
    .cfg_load      (flow_cfg_load[2]),
    .cfg_data      (flow_cfg_data[2]),
    .st_idle       (flow_st_idle[2]),
    .st_clear_done (flow_st_clear_done[2]),
    .st_bist_done  (flow_st_bist_done[2]),
    .st_bist_fail  (flow_st_bist_fail[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (flow_scan_in[2]),
    .scan_out      (flow_scan_out[2])
  );

  ofp_iso u_iso3 (
    .clk                (clk),
    .scan_mode          (scan_mode),
    .rst_n_pin          (rst_n),
    .part_clamp         (part_clamp),
    .part_hold          (part_hold),
    .part_rst_n         (part_rst_n),
    .part_clk_enable    (part_clk_enable),
    .flow_clk           (flow_clk[3]),
    .flow_rst_n         (flow_rst_n[3]),
    .top_in_valid       (part_in_valid[3]),
    .flow_in_valid      (flow_in_valid[3]),
    .top_in_data        (part_in_data[3]),
    .flow_in_data       (flow_in_data[3]),
    .top_out_ready      (part_out_ready[3]),
    .flow_out_ready     (flow_out_ready[3]),
    .top_cfg_load       (cfg_load),
    .flow_cfg_load      (flow_cfg_load[3]),
    .top_cfg_data       (cfg_data),
    .flow_cfg_data      (flow_cfg_data[3]),
    .top_scan_in        (scan_in[11:10]),
    .flow_scan_in       (flow_scan_in[3]),
    .flow_in_ready      (flow_in_ready[3]),
    .top_in_ready       (part_in_ready[3]),
    .flow_out_valid     (flow_out_valid[3]),
    .top_out_valid      (part_out_valid[3]),
    .flow_out_data      (flow_out_data[3]),
    .top_out_data       (part_out_data[3]),
    .flow_st_idle       (flow_st_idle[3]),
    .top_st_idle        (),
    .flow_st_clear_done (flow_st_clear_done[3]),
    .top_st_clear_done  (part_st_clear_done[3]),
    .flow_st_bist_done  (flow_st_bist_done[3]),
    .top_st_bist_done   (part_st_bist_done[3]),
    .flow_st_bist_fail  (flow_st_bist_fail[3]),
    .top_st_bist_fail   (part_st_bist_fail[3]),
    .flow_scan_out      (flow_scan_out[3]),
    .top_scan_out       (scan_out[11:10])
  );

  ofp_flow u_flow3 (
    .clk           (flow_clk[3]),
    .rst_n         (flow_rst_n[3]),
    .in_valid      (flow_in_valid[3]),
    .in_ready      (flow_in_ready[3]),
    .in_data       (flow_in_data[3]),
    .out_valid     (flow_out_valid[3]),
    .out_ready     (flow_out_ready[3]),
    .out_data      (flow_out_data[3]),
    .cfg_load      (flow_cfg_load[3]),
    .cfg_data      (flow_cfg_data[3]),
    .st_idle       (flow_st_idle[3]),
    .st_clear_done (flow_st_clear_done[3]),
    .st_bist_done  (flow_st_bist_done[3]),
    .st_bist_fail  (flow_st_bist_fail[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (flow_scan_in[3]),
    .scan_out      (flow_scan_out[3])
  );

  assign scan_out[3:0] = 4'b0000;

  // Register the partition status
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      part_clear_done <= '0;
      part_bist_done  <= '0;
      part_bist_fail  <= '0;
    end else begin
      part_clear_done <= part_st_clear_done;
      part_bist_done  <= part_st_bist_done;
      part_bist_fail  <= part_st_bist_fail;
    end
  end

  // Results, accumulator and stream
  ofp_flow_arb u_flow_arb (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .part_out_valid   (part_out_valid),
    .part_out_ready   (part_out_ready),
    .part_out_data    (part_out_data),
    .tag_push         (tag_push),
    .tag_data         (tag_data),
    .tag_room         (tag_room),
    .partitions_empty (partitions_empty),
    .result_valid     (result_valid),
    .result_bank      (result_bank),
    .result_tile      (result_tile),
    .result_flow      (result_flow),
    .result_value     (result_value),
    .retired          (retired)
  );

  assign traffic_idle = partitions_empty & router_idle & !result_valid & (retired == '0) & !count_valid & accum_idle
                      & !stream_active;

  ofp_accum u_accum (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .result_valid        (result_valid),
    .result_bank         (result_bank),
    .result_tile         (result_tile),
    .result_flow         (result_flow),
    .result_value        (result_value),
    .count_valid         (count_valid),
    .count_bank          (count_bank),
    .count_tile          (count_tile),
    .update_done         (update_done),
    .stream_active       (stream_active),
    .stream_bank         (stream_bank),
    .stream_read         (stream_read),
    .stream_read_address (stream_read_address),
    .stream_zero         (stream_zero),
    .stream_zero_address (stream_zero_address),
    .read_data           (read_data),
    .bist_request        (cmd_bist_start[0]),
    .traffic_idle        (traffic_idle),
    .busy                (memory_busy),
    .idle                (accum_idle),
    .discard             (discard),
    .cleared             (accum_cleared),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  ofp_stream u_stream (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .slice_ready  (slice_ready),
    .slice_bank   (slice_bank),
    .slice_index  (slice_record_index),
    .slice_start  (slice_record_start),
    .slice_count  (slice_record_count),
    .hold         (memory_busy),
    .done         (stream_done),
    .active       (stream_active),
    .bank         (stream_bank),
    .read         (stream_read),
    .read_address (stream_read_address),
    .zero         (stream_zero),
    .zero_address (stream_zero_address),
    .read_data    (read_data),
    .tn_tvalid    (tn_tvalid),
    .tn_tready    (tn_tready),
    .tn_tdata     (tn_tdata),
    .tn_tlast     (tn_tlast),
    .tn_tuser     (tn_tuser)
  );

  // Status
  assign status = {part_bist_fail, part_bist_done, bist_fail, bist_done, part_clear_done,
                   accum_cleared, status_parked, status_run};

endmodule
