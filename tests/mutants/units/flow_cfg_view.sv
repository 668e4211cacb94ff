// Flow partition seen at its configuration shadow, which is the only reader of the registered load and
// data (rtl/ofp_flow.sv, u_cfg). The load is held low in reset, as the input hold does in the top. With
// the partition's other units as stubs (flow_stubs.sv), the outputs are the shadow's, its frame where it
// must agree, and the count of the current load's shifts. A frame shifted once in reset may differ in
// every bit until a load has shifted 80 times; before that, the bits below 80 - shifts are masked.

module flow_cfg_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_load,
  input  logic        cfg_data,
  output logic [2:0]  stamp_shift,
  output logic [7:0]  unit_cycles,
  output logic [15:0] window,
  output logic [15:0] refractory,
  output logic [3:0]  min_neighbours,
  output logic [31:0] flow_floor,
  output logic        test_start,
  output logic        shadow_load,
  output logic [6:0]  shifts,
  output logic        full,
  output logic [79:0] frame_seen
);

  logic        load_in;
  logic [79:0] mask;

  assign load_in = cfg_load & rst_n;

  ofp_flow u_flow (
    .clk, .rst_n, .in_valid (1'b0), .in_ready (), .in_data ('0), .out_valid (), .out_ready (1'b0),
    .out_data (), .cfg_load (load_in), .cfg_data, .st_idle (), .st_clear_done (), .st_bist_done (),
    .st_bist_fail (), .scan_en (1'b0), .scan_mode (1'b0), .scan_in ('0), .scan_out ()
  );

  assign stamp_shift    = u_flow.cfg_stamp_shift;
  assign unit_cycles    = u_flow.cfg_unit_cycles;
  assign window         = u_flow.cfg_window;
  assign refractory     = u_flow.cfg_refractory;
  assign min_neighbours = u_flow.cfg_min_neighbours;
  assign flow_floor     = u_flow.cfg_flow_floor;
  assign test_start     = u_flow.cfg_test_start;

  // The shadow's load as the released partition registers it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_load <= 1'b0;
    end else begin
      shadow_load <= load_in;
    end
  end

  // Shifts of the current load, and whether a load has shifted the whole frame since power-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifts <= 7'd0;
      full   <= 1'b0;
    end else begin
      if (!shadow_load) begin
        shifts <= 7'd0;
      end else if (shifts != 7'd127) begin
        shifts <= shifts + 7'd1;
      end
      if (shadow_load && shifts >= 7'd79) begin
        full <= 1'b1;
      end
    end
  end

  always_comb begin
    mask = '0;
    if (!full) begin
      for (int k = 0; k < 80; k++) begin
        if (k < 80 - int'(shifts)) begin
          mask[k] = 1'b1;
        end
      end
    end
  end

  assign frame_seen = u_flow.u_cfg.frame & ~mask;

endmodule
