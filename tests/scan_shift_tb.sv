`timescale 1ns/1ps
// Shifts a pseudo-random stream through all sixteen scan chains of the final netlist.
module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer MAX_LENGTH = 4096;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;

  // Both clocks shift at 100 MHz, in phase.
  always #5 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  // DESIGN
  // Functional inputs stay low, so only the chains move.
  hondo_pd dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .clk_reg(clk_reg),
    .rst_reg_n(1'b1),
    .prim_in_valid(1'b0),
    .prim_in_ready(),
    .prim_in_data(512'b0),
    .eng0_valid(),
    .eng0_ready(1'b0),
    .eng0_data(),
    .eng1_valid(),
    .eng1_ready(1'b0),
    .eng1_data(),
    .eng2_valid(),
    .eng2_ready(1'b0),
    .eng2_data(),
    .eng3_valid(),
    .eng3_ready(1'b0),
    .eng3_data(),
    .eng4_valid(),
    .eng4_ready(1'b0),
    .eng4_data(),
    .eng5_valid(),
    .eng5_ready(1'b0),
    .eng5_data(),
    .l2_in_valid(1'b0),
    .l2_in_data(512'b0),
    .l2_out_valid(),
    .l2_out_data(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(6'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EXPECTED CHAINS
  // One line a chain from the layout: index, flops, and 1 where the chain inverts.
  integer length [CHAINS];
  integer inverts [CHAINS];
  integer longest;
  integer file;
  integer index;
  integer flops;
  integer inverting;

  initial begin
    longest = 0;
    file = $fopen("build/scan/chains.txt", "r");
    if (file == 0) begin
      $display("SCAN FAIL: no chain list");
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, flops, inverting) == 3) begin
      length[index] = flops;
      inverts[index] = inverting;
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
  end

  // SHIFT
  // The stream is loaded on falling edges and read just before each rising edge. After a chain's
  // length in cycles, its output repeats its input from that many cycles before.
  reg [15:0] sent [MAX_LENGTH * 2];
  reg [31:0] lfsr = 32'hace1_2468;
  integer cycle;
  integer chain;
  integer errors = 0;
  integer checked = 0;
  reg expected;

  initial begin
    #1;
    for (cycle = 0; cycle < 2 * longest + 64; cycle = cycle + 1) begin
      @(negedge clk_core);
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[15:0] ^ lfsr[31:16];
      sent[cycle] = scan_in;
      #4.9;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ inverts[chain][0];
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors = errors + 1;
          end
        end
      end
    end
    if (errors == 0 && checked > 0)
      $display("SCAN PASS: %0d chains, longest %0d flops, %0d bits checked", CHAINS, longest, checked);
    else
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
