// Result merge

module ofp_flow_arb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       part_out_valid,
  output logic [3:0]       part_out_ready,
  input  logic [3:0][32:0] part_out_data,
  input  logic [3:0]       tag_push,
  input  logic [3:0][10:0] tag_data,
  output logic [3:0]       tag_room,
  output logic             partitions_empty,
  output logic             result_valid,
  output logic             result_bank,
  output logic [9:0]       result_tile,
  output logic             result_flow,
  output logic [31:0]      result_value,
  output logic [1:0][2:0]  retired
);

  localparam int TAGS = 32;

  logic [3:0]        tag_pending;
  logic [3:0][10:0]  tag_pending_data;
  logic [3:0]        head_valid;
  logic [3:0][32:0]  head_data;
  logic [3:0][10:0]  tag_head;
  logic [3:0]        tag_empty;
  logic [3:0]        head_flow;
  logic [3:0]        retire;
  logic [3:0]        grant;
  logic [1:0]        granted;
  logic [1:0]        last_granted;

  // Take each tag a cycle after its event leaves, which keeps the queue writes off the routing path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pending <= '0;
    end else begin
      tag_pending <= tag_push;
    end
  end

  always_ff @(posedge clk) begin
    tag_pending_data <= tag_data;
  end

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic        push;
    logic        pop;
    logic        second_valid;
    logic        second_valid_next;
    logic [32:0] second_data;
    logic [10:0] tags [TAGS];
    logic [4:0]  tag_write;
    logic [4:0]  tag_read;
    logic [5:0]  tag_count;

    assign push = part_out_valid[part] & part_out_ready[part];
    assign pop  = grant[part] | retire[part];

    // Input register and its second entry
    assign second_valid_next = (head_valid[part] & !pop) ? (second_valid | push) : (second_valid & push);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[part]     <= 1'b0;
        second_valid         <= 1'b0;
        part_out_ready[part] <= 1'b0;
      end else begin
        if (!head_valid[part] | pop) begin
          head_valid[part] <= second_valid | push;
        end
        second_valid         <= second_valid_next;
        part_out_ready[part] <= !second_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!head_valid[part] | pop) begin
        head_data[part] <= second_valid ? second_data : part_out_data[part];
      end
      if (push) begin
        second_data <= part_out_data[part];
      end
    end

    // Tag queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_write <= '0;
        tag_read  <= '0;
        tag_count <= '0;
      end else begin
        if (tag_pending[part]) begin
          tag_write <= tag_write + 5'd1;
        end
        if (pop) begin
          tag_read <= tag_read + 5'd1;
        end
        tag_count <= tag_count + 6'(tag_pending[part]) - 6'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (tag_pending[part]) begin
        tags[tag_write] <= tag_pending_data[part];
      end
    end

    assign tag_head[part]  = tags[tag_read];
    assign tag_empty[part] = (tag_count == 6'd0) & !tag_pending[part];
    assign tag_room[part]  = (tag_count + 6'(tag_pending[part])) < 6'(TAGS);

    // A result without flow needs no accumulator update: retire it with its tag at once, so that only
    // results with flow share the accumulator's one update a cycle
    assign head_flow[part] = head_valid[part] & head_data[part][32];
    assign retire[part]    = head_valid[part] & !head_data[part][32];

    // Check that every result has its tag
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(pop & (tag_count == 6'd0)))
          else $error("flow_arb: result of partition %0d without a tag", part);
      end
    end
  end

  // Round robin over the inputs whose result has flow
  always_comb begin
    grant   = '0;
    granted = last_granted;
    for (int step = 1; step <= 4; step++) begin
      if ((grant == '0) & head_flow[2'(last_granted + 2'(step))]) begin
        grant[2'(last_granted + 2'(step))] = 1'b1;
        granted                            = 2'(last_granted + 2'(step));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_granted <= '0;
      result_valid <= 1'b0;
      retired      <= '0;
    end else begin
      result_valid <= |grant;
      if (|grant) begin
        last_granted <= granted;
      end
      for (int bank = 0; bank < 2; bank++) begin
        retired[bank] <= 3'(retire[0] & (tag_head[0][10] == 1'(bank))) + 3'(retire[1] & (tag_head[1][10] == 1'(bank)))
                       + 3'(retire[2] & (tag_head[2][10] == 1'(bank))) + 3'(retire[3] & (tag_head[3][10] == 1'(bank)));
      end
    end
  end

  always_ff @(posedge clk) begin
    result_bank  <= tag_head[granted][10];
    result_tile  <= tag_head[granted][9:0];
    result_flow  <= head_data[granted][32];
    result_value <= head_data[granted][31:0];
  end

  assign partitions_empty = &tag_empty;

endmodule
