// Event queue

module ofp_flow_queue #(
  parameter int POINTER_WIDTH = 4,
  parameter int WIDTH         = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             granted,
  output logic             room
);

  localparam int DEPTH = 1 << POINTER_WIDTH;

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;

  // Store entries, each on a clock gated by its own write. Each entry is a register of its own, since
  // an array written on several clocks reads as a memory.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ofp_clkgate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[entry] = value;
  end

  // Move pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // Keep one place for the transfer granted now and one for the next
  assign room = ({1'b0, count_next} + (POINTER_WIDTH + 2)'(granted)) < (POINTER_WIDTH + 2)'(DEPTH);

  assign head_valid = count != '0;
  assign head_data  = entries[read_pointer];

endmodule
