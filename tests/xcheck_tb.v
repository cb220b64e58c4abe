`timescale 1ns/1ps
// Four-state check that no control output is unknown once both resets have acted.
module xcheck_tb;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_reg_n = 1'b0;

  always #0.5745 clk_core = ~clk_core;
  always #5.0 clk_reg = ~clk_reg;

  // DESIGN
  reg          prim_in_valid = 1'b0;
  wire         prim_in_ready;
  reg  [511:0] prim_in_data = 512'b0;
  wire [5:0]   eng_valid;
  wire [767:0] eng_data;
  reg          l2_in_valid = 1'b0;
  reg  [511:0] l2_in_data = 512'b0;
  wire         l2_out_valid;
  wire [511:0] l2_out_data;
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [5:0]   reg_addr = 6'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  hondo_pd dut (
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
    .l2_in_valid(l2_in_valid),
    .l2_in_data(l2_in_data),
    .l2_out_valid(l2_out_valid),
    .l2_out_data(l2_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // CHECKS
  // Core outputs are judged from the third clk_core edge of the reset, when the synchronized
  // reset has reached the registers, and reg_ack from the third clk_reg edge.
  integer core_edges = 0;
  integer reg_edges = 0;
  integer unknown = 0;
  integer checked = 0;

  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
  end

  always @(posedge clk_reg) begin
    reg_edges = reg_edges + 1;
  end

  always @(negedge clk_core) begin
    if (core_edges >= 3) begin
      checked = checked + 1;
      if (^{prim_in_ready, eng_valid, l2_out_valid} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("%0.1f ns: unknown control output: prim_in_ready %b eng_valid %b l2_out_valid %b",
                   $realtime, prim_in_ready, eng_valid, l2_out_valid);
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_edges >= 3 && ^reg_ack === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10) begin
        $display("%0.1f ns: reg_ack unknown", $realtime);
      end
    end
  end

  // L2 BEATS
  always @(negedge clk_core) begin
    l2_in_valid <= core_edges % 3 != 1;
    l2_in_data <= {16{core_edges}};
  end

  // PRIMITIVES
  // A small triangle in tile (column, row) touches the engine of class (column mod 3, row mod 2).
  function [255:0] triangle;
    input integer column;
    input integer row;
    input integer id;
    begin
      triangle = 256'b0;
      triangle[0] = 1'b1;
      triangle[63:32] = id;
      triangle[119:96] = column * 8192 + 100;
      triangle[143:120] = row * 8192 + 100;
      triangle[167:144] = column * 8192 + 200;
      triangle[191:168] = row * 8192 + 100;
      triangle[215:192] = column * 8192 + 100;
      triangle[239:216] = row * 8192 + 200;
    end
  endfunction

  integer pair;

  // RUN
  initial begin
    #54.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    repeat (20) @(negedge clk_core);
    for (pair = 0; pair < 40; pair = pair + 1) begin
      prim_in_valid = 1'b1;
      prim_in_data = {triangle(pair % 7 + 1, pair % 5, 2 * pair + 1), triangle(pair % 6, pair % 4, 2 * pair)};
      @(posedge clk_core);
      while (!prim_in_ready) begin
        @(posedge clk_core);
      end
      @(negedge clk_core);
    end
    prim_in_valid = 1'b0;

    @(negedge clk_reg);
    reg_addr = 6'h00;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge clk_reg);
    if (reg_rdata !== 32'h48504401) begin
      unknown = unknown + 1;
      $display("ID read gave %h", reg_rdata);
    end
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);

    repeat (100) @(negedge clk_core);
    $display("xcheck: %0d core cycles checked, %0d unknown", checked, unknown);
    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000.0;
    $display("xcheck: watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
