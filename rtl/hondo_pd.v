// Hondo-PD primitive distributor for six shader engines.
module hondo_pd #(
  parameter WB_DEPTH = 6
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_reg,
  input  wire         rst_reg_n,

  input  wire         prim_in_valid,
  output wire         prim_in_ready,
  input  wire [511:0] prim_in_data,

  output wire         eng0_valid,
  input  wire         eng0_ready,
  output wire [127:0] eng0_data,
  output wire         eng1_valid,
  input  wire         eng1_ready,
  output wire [127:0] eng1_data,
  output wire         eng2_valid,
  input  wire         eng2_ready,
  output wire [127:0] eng2_data,
  output wire         eng3_valid,
  input  wire         eng3_ready,
  output wire [127:0] eng3_data,
  output wire         eng4_valid,
  input  wire         eng4_ready,
  output wire [127:0] eng4_data,
  output wire         eng5_valid,
  input  wire         eng5_ready,
  output wire [127:0] eng5_data,

  input  wire         l2_in_valid,
  input  wire [511:0] l2_in_data,
  output wire         l2_out_valid,
  output wire [511:0] l2_out_data,

  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [5:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'b0;

  // RESET SYNCHRONIZERS
  wire core_rst_n;
  wire reg_rst_n;

  hondo_sync core_reset_sync (
    .clk(clk_core),
    .d(rst_core_n),
    .q(core_rst_n)
  );

  hondo_sync reg_reset_sync (
    .clk(clk_reg),
    .d(rst_reg_n),
    .q(reg_rst_n)
  );

  // REGISTER PORT
  wire        access_valid;
  wire        access_write;
  wire [5:0]  access_addr;
  wire [31:0] access_wdata;
  wire        access_done;
  wire [31:0] access_rdata;

  hondo_reg_bridge bridge (
    .clk_reg(clk_reg),
    .rst_reg_n(reg_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  wire        setup_wait;
  wire        bin_idle;
  wire [8:0]  last_col;
  wire [8:0]  last_row;
  wire [11:0] engine_col;
  wire [5:0]  engine_row;
  wire [13:0] skew_threshold;
  wire [1:0]  prims_taken;
  wire [1:0]  culled;
  wire        stall_cycle;
  wire [5:0]  records_taken;

  hondo_regs regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .setup_wait(setup_wait),
    .bin_idle(bin_idle),
    .last_col(last_col),
    .last_row(last_row),
    .engine_col(engine_col),
    .engine_row(engine_row),
    .skew_threshold(skew_threshold),
    .prims_taken(prims_taken),
    .prims_culled({culled[0] & culled[1], culled[0] ^ culled[1]}),
    .stall_cycle(stall_cycle),
    .records_taken(records_taken)
  );

  // L2 RETURN BUS
  hondo_l2_pipe l2_pipe (
    .clk(clk_core),
    .test_enable(scan_en),
    .in_valid(l2_in_valid),
    .in_data(l2_in_data),
    .out_valid(l2_out_valid),
    .out_data(l2_out_data)
  );

  // INPUT REGISTER AND ACCEPT
  wire [255:0] slot0;
  wire [255:0] slot1;
  wire         advance;
  wire [5:0]   stall_flags;
  wire [1:0]   b1_busy;
  wire [1:0]   b2_busy;
  wire [1:0]   b2_valid;
  wire [5:0]   b2_mask0;
  wire [5:0]   b2_mask1;
  wire [11:0]  b3_hit;
  wire [5:0]   b3_hit0;
  wire [5:0]   b3_hit1;
  wire [2:0]   pending_prims;

  hondo_input input_stage (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .prim_in_valid(prim_in_valid),
    .prim_in_ready(prim_in_ready),
    .prim_in_data(prim_in_data),
    .slot0(slot0),
    .slot1(slot1),
    .advance(advance),
    .stall_flags(stall_flags),
    .b1_busy(b1_busy),
    .b2_busy(b2_busy),
    .b2_valid(b2_valid),
    .b2_mask0(b2_mask0),
    .b2_mask1(b2_mask1),
    .b3_hit0(b3_hit0),
    .b3_hit1(b3_hit1),
    .setup_wait(setup_wait),
    .bin_idle(bin_idle),
    .pending_prims(pending_prims),
    .prims_taken(prims_taken),
    .stall_cycle(stall_cycle)
  );

  // BINNING LANES
  wire [159:0] b2_payload;
  wire [95:0]  b2_xrange;
  wire [63:0]  b2_yrange;

  hondo_bin_lane lane0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .advance(advance),
    .slot(slot0),
    .last_col(last_col),
    .last_row(last_row),
    .engine_col(engine_col),
    .engine_row(engine_row),
    .b1_busy(b1_busy[0]),
    .b2_busy(b2_busy[0]),
    .culled(culled[0]),
    .b2_valid(b2_valid[0]),
    .b2_mask(b2_mask0),
    .b2_payload(b2_payload[79:0]),
    .b2_xrange(b2_xrange[47:0]),
    .b2_yrange(b2_yrange[31:0])
  );

  hondo_bin_lane lane1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .advance(advance),
    .slot(slot1),
    .last_col(last_col),
    .last_row(last_row),
    .engine_col(engine_col),
    .engine_row(engine_row),
    .b1_busy(b1_busy[1]),
    .b2_busy(b2_busy[1]),
    .culled(culled[1]),
    .b2_valid(b2_valid[1]),
    .b2_mask(b2_mask1),
    .b2_payload(b2_payload[159:80]),
    .b2_xrange(b2_xrange[95:48]),
    .b2_yrange(b2_yrange[63:32])
  );

  // ENGINE COLUMNS
  wire [31:0]  lane_seq;
  wire [11:0]  arriving;
  wire [95:0]  arrival_seq;
  wire [5:0]   wb_nearly_full_next;
  wire [5:0]   eng_valid;
  wire [5:0]   eng_ready = {eng5_ready, eng4_ready, eng3_ready, eng2_ready, eng1_ready, eng0_ready};
  wire [767:0] eng_data;
  wire [95:0]  head_seq;
  wire [5:0]   record_taken;

  genvar e;
  generate
    for (e = 0; e < 6; e = e + 1) begin : column
      hondo_engine_slice #(
        .WB_DEPTH(WB_DEPTH)
      ) slice (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .advance(advance),
        .column_class(engine_col[2*e +: 2]),
        .row_class(engine_row[e]),
        .lane_hit({b2_valid[1] & b2_mask1[e], b2_valid[0] & b2_mask0[e]}),
        .lane_payload(b2_payload),
        .lane_xrange(b2_xrange),
        .lane_yrange(b2_yrange),
        .lane_seq(lane_seq),
        .b3_hit(b3_hit[2*e +: 2]),
        .arriving(arriving[2*e +: 2]),
        .arrival_seq(arrival_seq[16*e +: 16]),
        .wb_nearly_full_next(wb_nearly_full_next[e]),
        .eng_valid(eng_valid[e]),
        .eng_ready(eng_ready[e]),
        .eng_data(eng_data[128*e +: 128]),
        .taken(record_taken[e]),
        .taken_event(records_taken[e])
      );

      assign b3_hit0[e] = b3_hit[2*e];
      assign b3_hit1[e] = b3_hit[2*e+1];
      assign head_seq[16*e +: 16] = eng_data[128*e + 64 +: 16];
    end
  endgenerate

  // THROTTLE
  hondo_throttle #(
    .WB_DEPTH(WB_DEPTH)
  ) throttle (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .advance(advance),
    .b2_valid(b2_valid),
    .pending_prims(pending_prims),
    .lane_seq(lane_seq),
    .skew_threshold(skew_threshold),
    .arriving(arriving),
    .arrival_seq(arrival_seq),
    .wb_nearly_full_next(wb_nearly_full_next),
    .head_valid(eng_valid),
    .head_seq(head_seq),
    .taken(record_taken),
    .stall_flags(stall_flags)
  );

  // ENGINE PORTS
  assign eng0_valid = eng_valid[0];
  assign eng1_valid = eng_valid[1];
  assign eng2_valid = eng_valid[2];
  assign eng3_valid = eng_valid[3];
  assign eng4_valid = eng_valid[4];
  assign eng5_valid = eng_valid[5];
  assign eng0_data = eng_data[127:0];
  assign eng1_data = eng_data[255:128];
  assign eng2_data = eng_data[383:256];
  assign eng3_data = eng_data[511:384];
  assign eng4_data = eng_data[639:512];
  assign eng5_data = eng_data[767:640];

endmodule
