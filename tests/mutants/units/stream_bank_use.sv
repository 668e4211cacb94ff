// Tensor stream with its bank as the top reads it: the accumulator takes stream_bank only in the terms
// stream_active & (stream_bank == b), one for each bank (rtl/ofp_accum.sv, g_bank.streaming), and nothing
// else in the design reads it

module stream_bank_use (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_ready,
  input  logic        slice_bank,
  input  logic [23:0] slice_index,
  input  logic [31:0] slice_start,
  input  logic        slice_count,
  input  logic        hold,
  output logic        done,
  output logic        active,
  output logic [1:0]  streaming,
  output logic        read,
  output logic [9:0]  read_address,
  output logic        zero,
  output logic [9:0]  zero_address,
  input  logic [31:0] read_data [2],
  output logic        tn_tvalid,
  input  logic        tn_tready,
  output logic [63:0] tn_tdata,
  output logic        tn_tlast,
  output logic        tn_tuser
);

  logic bank;

  ofp_stream u_stream (
    .clk, .rst_n, .slice_ready, .slice_bank, .slice_index, .slice_start, .slice_count, .hold, .done,
    .active, .bank, .read, .read_address, .zero, .zero_address, .read_data, .tn_tvalid, .tn_tready,
    .tn_tdata, .tn_tlast, .tn_tuser
  );

  for (genvar b = 0; b < 2; b++) begin : g_use
    assign streaming[b] = active & (bank == 1'(b));
  end

endmodule
