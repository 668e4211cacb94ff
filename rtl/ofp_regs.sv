// Register file and crossings

module ofp_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  // access from the ring node
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_register,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic [1:0]  access_status,
  // configuration, clk side copies
  output logic        cfg_ready,
  output logic        cfg_park,
  output logic [31:0] cfg_slice_len,
  output logic [2:0]  cfg_stamp_shift,
  output logic [15:0] cfg_window,
  output logic [15:0] cfg_refractory,
  output logic [3:0]  cfg_min_neighbours,
  output logic [31:0] cfg_flow_floor,
  output logic [7:0]  cfg_unit_cycles,
  output logic [31:0] cfg_park_timeout,
  // commands
  output logic        cmd_part_load,
  output logic        cmd_hotpix_write,
  output logic [6:0]  cmd_hotpix_entry,
  output logic [10:0] cmd_hotpix_x,
  output logic [9:0]  cmd_hotpix_y,
  output logic        cmd_hotpix_valid,
  output logic [1:0]  cmd_bist_start,
  output logic        cmd_count_clear,
  // status from the clk domain
  input  logic [16:0] status,
  input  logic [31:0] ev_errors,
  input  logic [31:0] hot_drops,
  input  logic [31:0] slice_index
);

  // Register numbers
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

  localparam logic [31:0] ID_VALUE = 32'h4F46_5031;

  // Reset values
  localparam logic [31:0] DEFAULT_SLICE_LEN      = 32'd10_000;
  localparam logic [2:0]  DEFAULT_STAMP_SHIFT    = 3'd0;
  localparam logic [15:0] DEFAULT_WINDOW         = 16'd1_000;
  localparam logic [15:0] DEFAULT_REFRACTORY     = 16'd50;
  localparam logic [3:0]  DEFAULT_MIN_NEIGHBOURS = 4'd3;
  localparam logic [31:0] DEFAULT_FLOW_FLOOR     = 32'd1_024;
  localparam logic [7:0]  DEFAULT_UNIT_CYCLES    = 8'd100;
  localparam logic [31:0] DEFAULT_PARK_TIMEOUT   = 32'd100_000;

  // Access status codes
  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN   = 2'd2;
  localparam logic [1:0] STATUS_BUSY      = 2'd3;

  // Transfer codes are the low nibble of the register number, and this one
  // marks the end of a copy. A cleared word (code 0) is never a valid transfer.
  localparam logic [3:0] CODE_COPY_DONE = 4'hF;

  localparam int REGISTER_COUNT = 9;
  localparam int CONFIG_WIDTH   = 36;
  localparam int STATUS_WIDTH   = 34;

  // Crossing control, ring side
  logic ring_released;
  logic ring_link;
  logic ring_echo;
  logic ring_echo_rst_n;
  logic ring_run;
  logic ring_clear;

  // Crossing control, clk side
  logic clk_released;
  logic clk_link;
  logic clk_echo;
  logic clk_echo_rst_n;
  logic clk_run;
  logic clk_clear;

  // Register values
  logic        ctrl_park;
  logic [31:0] slice_len;
  logic [2:0]  stamp_shift;
  logic [15:0] window;
  logic [15:0] refractory;
  logic [3:0]  min_neighbours;
  logic [31:0] flow_floor;
  logic [7:0]  unit_cycles;
  logic [31:0] park_timeout;

  // Status snapshot
  logic [16:0] snapshot_status;
  logic [31:0] snapshot_ev_errors;
  logic [31:0] snapshot_hot_drops;
  logic [31:0] snapshot_slice_index;

  // Access decode
  logic        known_register;
  logic        command_register;
  logic [1:0]  status_next;
  logic        write_accepted;
  logic [31:0] read_value;
  logic [7:0]  reply_register;
  logic [15:0][31:0] stored_value;

  // Copy and command state
  logic                      ready;
  logic [REGISTER_COUNT-1:0] dirty;
  logic [REGISTER_COUNT-1:0] dirty_set;
  logic [REGISTER_COUNT-1:0] dirty_sent;
  logic                      copy_done_pending;
  logic                      copy_done_in_flight;
  logic                      command_pending;
  logic                      command_in_flight;
  logic [3:0]                command_code;
  logic [28:0]               command_data;

  // Config transfer
  logic                    config_idle;
  logic                    config_send;
  logic                    config_send_wanted;
  logic [CONFIG_WIDTH-1:0] config_word;
  logic [3:0]              register_code;
  logic                    config_load;
  logic [CONFIG_WIDTH-1:0] config_received;
  logic [3:0]              received_code;
  logic [31:0]             received_value;
  logic                    send_register;
  logic                    send_command;
  logic                    send_copy_done;

  // Status transfer
  logic                    status_idle;
  logic                    status_send;
  logic                    status_load;
  logic [STATUS_WIDTH-1:0] status_received;
  logic [1:0]              status_word;
  logic [31:0]             status_value;

  // Flag each domain out of reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_released <= 1'b0;
    end else begin
      ring_released <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      clk_released <= 1'b0;
    end else begin
      clk_released <= 1'b1;
    end
  end

  // Ring side view of the clk domain
  // ring_link is low while the clk domain is in reset. ring_echo is low once
  // the clk side has stopped loading, and only then is the ring end cleared.
  ofp_sync u_ring_link_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (clk_released),
    .q     (ring_link)
  );

  // Reset the echo flags directly in scan_mode only; in function mode they
  // must fall through the other domain first.
  assign ring_echo_rst_n = ring_rst_n | ~scan_mode;

  ofp_sync u_ring_echo_sync (
    .clk   (ring_clk),
    .rst_n (ring_echo_rst_n),
    .d     (clk_link),
    .q     (ring_echo)
  );

  assign ring_run   = ring_link & ring_echo;
  assign ring_clear = ~ring_echo;

  // Clk side view of the ring domain
  ofp_sync u_clk_link_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (ring_released),
    .q     (clk_link)
  );

  assign clk_echo_rst_n = clk_rst_n | ~scan_mode;

  ofp_sync u_clk_echo_sync (
    .clk   (clk),
    .rst_n (clk_echo_rst_n),
    .d     (ring_link),
    .q     (clk_echo)
  );

  assign clk_run   = clk_link & clk_echo;
  assign clk_clear = ~clk_echo;

  // Decode the access
  assign known_register   = (access_register <= REG_COUNT_CLEAR)
                         || (access_register >= REG_STATUS && access_register <= REG_SLICE_INDEX);
  assign command_register = (access_register >= REG_PART_LOAD) && (access_register <= REG_COUNT_CLEAR);

  always_comb begin
    if (!ready) begin
      status_next = STATUS_NOT_READY;
    end else if (!known_register) begin
      status_next = STATUS_UNKNOWN;
    end else if (access_write && command_register && command_pending) begin
      status_next = STATUS_BUSY;
    end else begin
      status_next = STATUS_OK;
    end
  end

  assign write_accepted = access_valid && access_write && (status_next == STATUS_OK);

  // Collect the stored values
  always_comb begin
    stored_value                          = '0;
    stored_value[REG_CTRL[3:0]]           = {31'd0, ctrl_park};
    stored_value[REG_SLICE_LEN[3:0]]      = slice_len;
    stored_value[REG_STAMP_SHIFT[3:0]]    = {29'd0, stamp_shift};
    stored_value[REG_WINDOW[3:0]]         = {16'd0, window};
    stored_value[REG_REFRACTORY[3:0]]     = {16'd0, refractory};
    stored_value[REG_MIN_NEIGHBOURS[3:0]] = {28'd0, min_neighbours};
    stored_value[REG_FLOW_FLOOR[3:0]]     = flow_floor;
    stored_value[REG_UNIT_CYCLES[3:0]]    = {24'd0, unit_cycles};
    stored_value[REG_PARK_TIMEOUT[3:0]]   = park_timeout;
  end

  // Select the read value
  always_comb begin
    case (reply_register)
      REG_ID:          read_value = ID_VALUE;
      REG_STATUS:      read_value = {15'd0, snapshot_status};
      REG_EV_ERRORS:   read_value = snapshot_ev_errors;
      REG_HOT_DROPS:   read_value = snapshot_hot_drops;
      REG_SLICE_INDEX: read_value = snapshot_slice_index;
      default:         read_value = (reply_register[7:4] == 4'd0) ? stored_value[reply_register[3:0]] : 32'd0;
    endcase
  end

  // Register the reply
  // The read value is selected in the cycle after the access from the
  // registered number, which saves a 32-bit data register.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      access_status  <= STATUS_OK;
      reply_register <= 8'd0;
    end else if (access_valid) begin
      access_status  <= status_next;
      reply_register <= access_register;
    end
  end

  assign access_read_data = (access_status == STATUS_OK) ? read_value : 32'd0;

  // Write the registers with their range rules
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl_park      <= 1'b0;
      slice_len      <= DEFAULT_SLICE_LEN;
      stamp_shift    <= DEFAULT_STAMP_SHIFT;
      window         <= DEFAULT_WINDOW;
      refractory     <= DEFAULT_REFRACTORY;
      min_neighbours <= DEFAULT_MIN_NEIGHBOURS;
      flow_floor     <= DEFAULT_FLOW_FLOOR;
      unit_cycles    <= DEFAULT_UNIT_CYCLES;
      park_timeout   <= DEFAULT_PARK_TIMEOUT;
    end else if (write_accepted) begin
      case (access_register)
        REG_CTRL: begin
          ctrl_park <= access_write_data[0];
        end
        REG_SLICE_LEN: begin
          slice_len <= (access_write_data == 32'd0) ? 32'd1 : access_write_data;
        end
        REG_STAMP_SHIFT: begin
          stamp_shift <= access_write_data[2:0];
        end
        REG_WINDOW: begin
          window <= (access_write_data[15:0] > 16'd32_768) ? 16'd32_768 : access_write_data[15:0];
        end
        REG_REFRACTORY: begin
          refractory <= (access_write_data[15:0] > 16'd32_768) ? 16'd32_768 : access_write_data[15:0];
        end
        REG_MIN_NEIGHBOURS: begin
          min_neighbours <= (access_write_data[3:0] > 4'd8) ? 4'd8 : access_write_data[3:0];
        end
        REG_FLOW_FLOOR: begin
          flow_floor <= access_write_data;
        end
        REG_UNIT_CYCLES: begin
          unit_cycles <= (access_write_data[7:0] == 8'd0) ? 8'd1 : access_write_data[7:0];
        end
        REG_PARK_TIMEOUT: begin
          park_timeout <= access_write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Mark written registers for the copy
  always_comb begin
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      dirty_set[index] = write_accepted && (access_register == 8'(index + 1));
    end
  end

  // Choose the next config transfer
  // Registers go first, lowest number first, so a command never overtakes a
  // value written before it.
  assign dirty_sent = dirty & (~dirty + 1'b1);

  always_comb begin
    register_code = 4'd0;
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (dirty_sent[index]) begin
        register_code = 4'(index + 1);
      end
    end
  end

  assign send_register  = |dirty;
  assign send_command   = !send_register && command_pending && !command_in_flight;
  assign send_copy_done = !send_register && !send_command && copy_done_pending;

  always_comb begin
    if (send_register) begin
      config_word = {register_code, stored_value[register_code]};
    end else if (send_command) begin
      config_word = {command_code, command_data[28], 3'd0, command_data[27:0]};
    end else begin
      config_word = {CODE_COPY_DONE, 32'd0};
    end
  end

  assign config_send_wanted = send_register || send_command || send_copy_done;
  assign config_send        = ring_run && config_idle && config_send_wanted;

  // Track the copy and the command in flight
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ready               <= 1'b0;
      dirty               <= '1;
      copy_done_pending   <= 1'b1;
      copy_done_in_flight <= 1'b0;
      command_pending     <= 1'b0;
      command_in_flight   <= 1'b0;
      command_code        <= 4'd0;
      command_data        <= 29'd0;
    end else if (ring_clear) begin
      ready               <= 1'b0;
      dirty               <= '1;
      copy_done_pending   <= 1'b1;
      copy_done_in_flight <= 1'b0;
      command_pending     <= 1'b0;
      command_in_flight   <= 1'b0;
    end else begin
      if (!ring_run) begin
        ready <= 1'b0;
      end else if (copy_done_in_flight && config_idle) begin
        ready <= 1'b1;
      end

      dirty <= (dirty & ~(config_send ? dirty_sent : '0)) | dirty_set;

      if (config_send && send_copy_done) begin
        copy_done_pending   <= 1'b0;
        copy_done_in_flight <= 1'b1;
      end else if (config_idle) begin
        copy_done_in_flight <= 1'b0;
      end

      if (write_accepted && command_register) begin
        command_pending <= 1'b1;
        command_code    <= access_register[3:0];
        command_data    <= {access_write_data[31], access_write_data[27:0]};
      end else if (command_in_flight && config_idle) begin
        command_pending <= 1'b0;
      end

      if (config_send && send_command) begin
        command_in_flight <= 1'b1;
      end else if (config_idle) begin
        command_in_flight <= 1'b0;
      end
    end
  end

  // Cross the configuration to clk
  ofp_xfer #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_xfer (
    .source_clk   (ring_clk),
    .source_rst_n (ring_rst_n),
    .source_clear (ring_clear),
    .source_send  (config_send),
    .source_data  (config_word),
    .source_idle  (config_idle),
    .dest_clk     (clk),
    .dest_rst_n   (clk_rst_n),
    .dest_clear   (clk_clear),
    .dest_run     (clk_run),
    .dest_load    (config_load),
    .dest_data    (config_received)
  );

  assign received_code  = config_received[35:32];
  assign received_value = config_received[31:0];

  // Load the clk side copies on clocks gated by their own codes, and issue commands
  localparam int COPIES = 9;

  logic [COPIES-1:0] copy_load;
  logic [COPIES-1:0] copy_clk;

  assign copy_load[0] = config_load && (received_code == REG_SLICE_LEN[3:0]);
  assign copy_load[1] = config_load && (received_code == REG_STAMP_SHIFT[3:0]);
  assign copy_load[2] = config_load && (received_code == REG_WINDOW[3:0]);
  assign copy_load[3] = config_load && (received_code == REG_REFRACTORY[3:0]);
  assign copy_load[4] = config_load && (received_code == REG_MIN_NEIGHBOURS[3:0]);
  assign copy_load[5] = config_load && (received_code == REG_FLOW_FLOOR[3:0]);
  assign copy_load[6] = config_load && (received_code == REG_UNIT_CYCLES[3:0]);
  assign copy_load[7] = config_load && (received_code == REG_PARK_TIMEOUT[3:0]);
  assign copy_load[8] = config_load && (received_code == REG_HOTPIX_WRITE[3:0]);

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    ofp_clkgate u_gate (
      .clk         (clk),
      .enable      (copy_load[copy]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[copy])
    );
  end

  always_ff @(posedge copy_clk[0] or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_slice_len <= DEFAULT_SLICE_LEN;
    end else begin
      cfg_slice_len <= received_value;
    end
  end

  always_ff @(posedge copy_clk[1] or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_stamp_shift <= DEFAULT_STAMP_SHIFT;
    end else begin
      cfg_stamp_shift <= received_value[2:0];
    end
  end

  always_ff @(posedge copy_clk[2] or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_window <= DEFAULT_WINDOW;
    end else begin
      cfg_window <= received_value[15:0];
    end
  end

  always_ff @(posedge copy_clk[3] or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_refractory <= DEFAULT_REFRACTORY;
    end else begin
      cfg_refractory <= received_value[15:0];
    end
  end

  always_ff @(posedge copy_clk[4] or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_min_neighbours <= DEFAULT_MIN_NEIGHBOURS;
    end else begin
      cfg_min_neighbours <= received_value[3:0];
    end
  end

  always_ff @(posedge copy_clk[5] or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_flow_floor <= DEFAULT_FLOW_FLOOR;
    end else begin
      cfg_flow_floor <= received_value;
    end
  end

  always_ff @(posedge copy_clk[6] or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_unit_cycles <= DEFAULT_UNIT_CYCLES;
    end else begin
      cfg_unit_cycles <= received_value[7:0];
    end
  end

  always_ff @(posedge copy_clk[7] or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_park_timeout <= DEFAULT_PARK_TIMEOUT;
    end else begin
      cfg_park_timeout <= received_value;
    end
  end

  always_ff @(posedge copy_clk[8] or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cmd_hotpix_entry <= 7'd0;
      cmd_hotpix_x     <= 11'd0;
      cmd_hotpix_y     <= 10'd0;
      cmd_hotpix_valid <= 1'b0;
    end else begin
      cmd_hotpix_x     <= received_value[10:0];
      cmd_hotpix_y     <= received_value[20:11];
      cmd_hotpix_entry <= received_value[27:21];
      cmd_hotpix_valid <= received_value[31];
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cfg_ready          <= 1'b0;
      cfg_park           <= 1'b0;
      cmd_part_load      <= 1'b0;
      cmd_hotpix_write   <= 1'b0;
      cmd_bist_start     <= 2'd0;
      cmd_count_clear    <= 1'b0;
    end else begin
      cmd_part_load    <= 1'b0;
      cmd_hotpix_write <= 1'b0;
      cmd_bist_start   <= 2'd0;
      cmd_count_clear  <= 1'b0;

      if (!clk_run) begin
        cfg_ready <= 1'b0;
      end

      if (config_load) begin
        case (received_code)
          REG_CTRL[3:0]: begin
            cfg_park <= received_value[0];
          end
          REG_PART_LOAD[3:0]: begin
            cmd_part_load <= 1'b1;
          end
          REG_HOTPIX_WRITE[3:0]: begin
            cmd_hotpix_write <= 1'b1;
          end
          REG_BIST_START[3:0]: begin
            cmd_bist_start <= received_value[1:0];
          end
          REG_COUNT_CLEAR[3:0]: begin
            cmd_count_clear <= 1'b1;
          end
          CODE_COPY_DONE: begin
            cfg_ready <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Send the status words in turn
  // One word a transfer keeps the held data narrow; each word is still
  // refreshed within about 80 clk cycles.
  assign status_send = clk_run && status_idle;

  always_comb begin
    case (status_word)
      2'd0:    status_value = {15'd0, status};
      2'd1:    status_value = ev_errors;
      2'd2:    status_value = hot_drops;
      default: status_value = slice_index;
    endcase
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      status_word <= 2'd0;
    end else if (status_send) begin
      status_word <= status_word + 2'd1;
    end
  end

  ofp_xfer #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_xfer (
    .source_clk   (clk),
    .source_rst_n (clk_rst_n),
    .source_clear (clk_clear),
    .source_send  (status_send),
    .source_data  ({status_word, status_value}),
    .source_idle  (status_idle),
    .dest_clk     (ring_clk),
    .dest_rst_n   (ring_rst_n),
    .dest_clear   (ring_clear),
    .dest_run     (ring_run),
    .dest_load    (status_load),
    .dest_data    (status_received)
  );

  // Keep the ring side snapshot
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_status      <= 17'd0;
      snapshot_ev_errors   <= 32'd0;
      snapshot_hot_drops   <= 32'd0;
      snapshot_slice_index <= 32'd0;
    end else if (status_load) begin
      case (status_received[33:32])
        2'd0: begin
          snapshot_status <= status_received[16:0];
        end
        2'd1: begin
          snapshot_ev_errors <= status_received[31:0];
        end
        2'd2: begin
          snapshot_hot_drops <= status_received[31:0];
        end
        default: begin
          snapshot_slice_index <= status_received[31:0];
        end
      endcase
    end
  end

endmodule
