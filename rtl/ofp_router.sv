// Event router

module ofp_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_load,
  input  logic             cfg_data,
  input  logic             route_hold,
  input  logic [31:0]      event_time,
  input  logic [10:0]      event_x,
  input  logic [9:0]       event_y,
  input  logic             event_go,
  input  logic             event_bank,
  input  logic             event_count,
  output logic             take,
  input  logic [3:0]       tag_room,
  output logic [3:0]       tag_push,
  output logic [3:0][10:0] tag_data,
  output logic             count_valid,
  output logic             count_bank,
  output logic [9:0]       count_tile,
  output logic [3:0]       part_in_valid,
  input  logic [3:0]       part_in_ready,
  output logic [3:0][31:0] part_in_data,
  output logic             idle
);

  logic [8:0]  cell_x;
  logic [7:0]  cell_y;
  logic [1:0]  stripe;
  logic [7:0]  stripe_base;
  logic [5:0]  local_row;
  logic        copy_down;
  logic        copy_up;
  logic        copy;
  logic [1:0]  copy_stripe;
  logic [5:0]  copy_row;
  logic [9:0]  tile;
  logic [15:0] shifted_time;
  logic [15:0] stamp;
  logic [31:0] owned_word;
  logic [31:0] copy_word;
  logic [3:0]  buffer_room;
  logic [3:0]  buffer_empty;
  logic        flow_ready;

  logic [1:0]  frame_bits;
  logic [2:0]  frame_shift;
  logic        frame_loading;
  logic [2:0]  stamp_shift;

  // Follow the stamp shift that the partitions hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bits    <= '0;
      frame_shift   <= '0;
      frame_loading <= 1'b0;
      stamp_shift   <= '0;
    end else begin
      frame_loading <= cfg_load;
      if (cfg_load) begin
        if (frame_bits != 2'd3) begin
          frame_shift[frame_bits] <= cfg_data;
          frame_bits              <= frame_bits + 2'd1;
        end
      end else begin
        frame_bits <= '0;
        if (frame_loading) begin
          stamp_shift <= frame_shift;
        end
      end
    end
  end

  // Bin the event
  assign cell_x = event_x[10:2];
  assign cell_y = event_y[9:2];

  always_comb begin
    if (cell_y >= 8'd135) begin
      stripe      = 2'd3;
      stripe_base = 8'd135;
    end else if (cell_y >= 8'd90) begin
      stripe      = 2'd2;
      stripe_base = 8'd90;
    end else if (cell_y >= 8'd45) begin
      stripe      = 2'd1;
      stripe_base = 8'd45;
    end else begin
      stripe      = 2'd0;
      stripe_base = 8'd0;
    end
  end

  assign local_row   = 6'(cell_y - stripe_base) + 6'd1;
  assign copy_down   = (local_row == 6'd1) & (stripe != 2'd0);
  assign copy_up     = (local_row == 6'd45) & (stripe != 2'd3);
  assign copy        = copy_down | copy_up;
  assign copy_stripe = copy_down ? stripe - 2'd1 : stripe + 2'd1;
  assign copy_row    = copy_down ? 6'd46 : 6'd0;
  assign tile        = {cell_y[7:3], 5'b00000} + {2'b00, cell_y[7:3], 3'b000} + {4'b0000, cell_x[8:3]};

  // Stamp, with zero kept for empty
  assign shifted_time = 16'(event_time >> stamp_shift);
  assign stamp        = (shifted_time == 16'd0) ? 16'd1 : shifted_time;
  assign owned_word   = {1'b1, local_row, cell_x, stamp};
  assign copy_word    = {1'b0, copy_row, cell_x, stamp};

  // Take the event when every queue it needs has room
  assign flow_ready = buffer_room[stripe] & (!copy | buffer_room[copy_stripe]);
  assign take       = event_go & !route_hold & (event_count | flow_ready);

  // Count increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= take & event_count;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      count_bank <= event_bank;
      count_tile <= tile;
    end
  end

  assign idle = (part_in_valid == 4'b0000) & (buffer_empty == 4'b1111);

  // Partition buffers: a 12-entry queue ahead of each output register, each owned word with its tag.
  // A partition takes an event every three cycles and receives about 0.26 a cycle at the sustained
  // workload, so its queue and this one together absorb the bursts.
  localparam int BUFFER_DEPTH = 12;

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic        push;
    logic [42:0] push_entry;
    logic        pop;
    logic        free;
    logic        buffered;
    logic [42:0] head_entry;
    logic        load;
    logic        from_buffer;
    logic        bypass;
    logic        store;
    logic [42:0] entries [BUFFER_DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [3:0]  count;

    assign push       = take & !event_count & ((stripe == 2'(part)) | (copy & (copy_stripe == 2'(part))));
    assign push_entry = (stripe == 2'(part)) ? {event_bank, tile, owned_word} : {11'd0, copy_word};
    assign pop        = part_in_valid[part] & part_in_ready[part];

    // The output register takes the oldest queued word, else the new one, once it is free. An owned word
    // also needs a place in its partition's tag queue, which it takes as it leaves.
    assign free        = pop | !part_in_valid[part];
    assign buffered    = count != 4'd0;
    assign head_entry  = buffered ? entries[read_pointer] : push_entry;
    assign load        = free & (buffered | push) & (tag_room[part] | !head_entry[31]);
    assign from_buffer = load & buffered;
    assign bypass      = load & !buffered;
    assign store       = push & !bypass;

    assign buffer_room[part]  = count < 4'(BUFFER_DEPTH);
    assign buffer_empty[part] = !buffered;
    assign tag_push[part]     = load & head_entry[31];
    assign tag_data[part]     = head_entry[42:32];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_in_valid[part] <= 1'b0;
        write_pointer       <= '0;
        read_pointer        <= '0;
        count               <= '0;
      end else begin
        if (free) begin
          part_in_valid[part] <= load;
        end
        if (store) begin
          write_pointer <= (write_pointer == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
        end
        if (from_buffer) begin
          read_pointer <= (read_pointer == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
        end
        count <= count + 4'(store) - 4'(from_buffer);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        part_in_data[part] <= head_entry[31:0];
      end
      if (store) begin
        entries[write_pointer] <= push_entry;
      end
    end

    // Check that no word is pushed into a full queue
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(store & (count == 4'(BUFFER_DEPTH))))
          else $error("router: partition %0d buffer overrun", part);
      end
    end
  end

endmodule
