`timescale 1ns/1ps
// Sustained pairs of single-engine primitives with every engine ready, at one write-buffer depth.
module throughput_tb #(
  parameter WB_DEPTH = 6
);

  localparam real CORE_HALF = 0.5745;
  localparam real REG_HALF = 5.0;
  localparam integer WARMUP = 100;
  localparam integer WINDOW = 2000;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_reg_n = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(REG_HALF) clk_reg = ~clk_reg;

  // DESIGN
  reg          prim_in_valid = 1'b0;
  wire         prim_in_ready;
  reg  [511:0] prim_in_data = 512'b0;
  wire [5:0]   eng_valid;
  wire [767:0] eng_data;
  wire         l2_out_valid;
  wire [511:0] l2_out_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  hondo_pd #(
    .WB_DEPTH(WB_DEPTH)
  ) dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .prim_in_valid(prim_in_valid),
    .prim_in_ready(prim_in_ready),
    .prim_in_data(prim_in_data),
    .eng0_valid(eng_valid[0]),
    .eng0_ready(1'b1),
    .eng0_data(eng_data[127:0]),
    .eng1_valid(eng_valid[1]),
    .eng1_ready(1'b1),
    .eng1_data(eng_data[255:128]),
    .eng2_valid(eng_valid[2]),
    .eng2_ready(1'b1),
    .eng2_data(eng_data[383:256]),
    .eng3_valid(eng_valid[3]),
    .eng3_ready(1'b1),
    .eng3_data(eng_data[511:384]),
    .eng4_valid(eng_valid[4]),
    .eng4_ready(1'b1),
    .eng4_data(eng_data[639:512]),
    .eng5_valid(eng_valid[5]),
    .eng5_ready(1'b1),
    .eng5_data(eng_data[767:640]),
    .l2_in_valid(1'b0),
    .l2_in_data(512'b0),
    .l2_out_valid(l2_out_valid),
    .l2_out_data(l2_out_data),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(6'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // PRIMITIVES
  // With the identity map, engine c + 3r owns the tiles of column class c and row class r, so a
  // small triangle inside one such tile touches exactly one engine.
  function automatic [255:0] single_engine_slot(input integer engine, input integer index);
    integer column;
    integer row;
    reg [23:0] x;
    reg [23:0] y;
    begin
      column = 3 * (index % 150) + engine % 3;
      row = 2 * ((index / 7) % 200) + engine / 3;
      x = column * 8192;
      y = row * 8192;
      single_engine_slot = 256'b0;
      single_engine_slot[0] = 1'b1;
      single_engine_slot[31:16] = index[15:0];
      single_engine_slot[63:32] = index;
      single_engine_slot[95:64] = 32'h1000_0000 + engine;
      single_engine_slot[119:96] = x + 24'd100;
      single_engine_slot[143:120] = y + 24'd100;
      single_engine_slot[167:144] = x + 24'd200;
      single_engine_slot[191:168] = y + 24'd100;
      single_engine_slot[215:192] = x + 24'd100;
      single_engine_slot[239:216] = y + 24'd200;
    end
  endfunction

  // Phases of 500 pairs: mostly engines 1 and 2 with rare pairs on the others, a fixed pair on
  // engines 0 and 1, a rotation over all six, and a reversed slot order.
  function automatic [5:0] pair_engines(input integer pair);
    integer offset;
    begin
      offset = pair % 50;
      case ((pair / 500) % 4)
        0: pair_engines = (offset == 49) ? {3'd3, 3'd0} : ((offset == 24) ? {3'd5, 3'd4} : {3'd2, 3'd1});
        1: pair_engines = {3'd1, 3'd0};
        2: pair_engines = {3'((pair + 1) % 6), 3'(pair % 6)};
        default: pair_engines = (offset == 11) ? {3'd0, 3'd3} : {3'd4, 3'd5};
      endcase
    end
  endfunction

  integer pair_index = 0;
  integer cycle = 0;
  integer prims_in_window = 0;
  integer pairs_sent = 0;
  integer records_out = 0;
  integer errors = 0;
  reg [5:0] engines;

  // A run with +repeat_engine sends every eighth pair to one engine twice, which must fail.
  reg repeat_engine = 1'b0;

  initial begin
    repeat_engine = $test$plusargs("repeat_engine");
  end

  task automatic offer_pair;
    begin
      engines = pair_engines(pair_index);
      if (repeat_engine && pair_index % 8 == 7) begin
        engines[5:3] = engines[2:0];
      end
      prim_in_data = {single_engine_slot(engines[5:3], 2 * pair_index + 1), single_engine_slot(engines[2:0], 2 * pair_index)};
    end
  endtask

  // STIMULUS
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      cycle <= cycle + 1;
      if (prim_in_valid & prim_in_ready) begin
        pairs_sent <= pairs_sent + 1;
        if (cycle >= WARMUP && cycle < WARMUP + WINDOW) begin
          prims_in_window <= prims_in_window + 2;
        end
      end
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      if (prim_in_valid & prim_in_ready) begin
        pair_index = pair_index + 1;
      end
      prim_in_valid = cycle < WARMUP + WINDOW;
      offer_pair();
    end
  end

  // RECORDS
  // Each engine sees its records in id order, since every primitive touches one engine.
  reg [31:0] last_id [0:5];
  reg [5:0]  seen = 6'b0;
  integer e;

  always @(posedge clk_core) begin
    for (e = 0; e < 6; e = e + 1) begin
      if (rst_core_n & eng_valid[e]) begin
        records_out = records_out + 1;
        if (seen[e] && eng_data[128*e + 32 +: 32] <= last_id[e]) begin
          errors = errors + 1;
          $display("record out of order at engine %0d: id %0d after %0d", e, eng_data[128*e + 32 +: 32], last_id[e]);
        end
        if (eng_data[128*e +: 32] != 32'h1000_0000 + e) begin
          errors = errors + 1;
          $display("record at engine %0d carries the pointer of another engine", e);
        end
        last_id[e] = eng_data[128*e + 32 +: 32];
        seen[e] = 1'b1;
      end
    end
  end

  // RUN
  initial begin
    #60.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait (cycle == WARMUP + WINDOW + 200);
    if (records_out != 2 * pairs_sent) begin
      errors = errors + 1;
      $display("%0d records left the engines for %0d primitives", records_out, 2 * pairs_sent);
    end
    $display("WB_DEPTH %0d prims_per_kcycle %0d", WB_DEPTH, prims_in_window * 1000 / WINDOW);
    if (errors == 0 && prims_in_window * 1000 / WINDOW == 2000) begin
      $display("THROUGHPUT PASS");
    end else begin
      $display("THROUGHPUT FAIL");
    end
    $finish;
  end

endmodule
