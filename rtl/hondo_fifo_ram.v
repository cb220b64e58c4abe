// FIFO storage of 128 words of 128 bits on two register-file macros.
module hondo_fifo_ram (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         write_enable,
  input  wire [6:0]   write_addr,
  input  wire [127:0] write_data,
  input  wire         read_enable,
  input  wire [6:0]   read_addr,
  output wire [127:0] read_data
);

  wire write_clk;
  wire read_clk;

  // CLOCK GATES
  hondo_clock_gate write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  hondo_clock_gate read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  // MACROS
  fakeregfile_128x64 low_half (
    .rdata_out(read_data[63:0]),
    .raddr_in(read_addr),
    .ren_in(read_enable),
    .rclk(read_clk),
    .waddr_in(write_addr),
    .wen_in(write_enable),
    .wclk(write_clk),
    .wdata_in(write_data[63:0]),
    .wmask_in({64{1'b1}})
  );

  fakeregfile_128x64 high_half (
    .rdata_out(read_data[127:64]),
    .raddr_in(read_addr),
    .ren_in(read_enable),
    .rclk(read_clk),
    .waddr_in(write_addr),
    .wen_in(write_enable),
    .wclk(write_clk),
    .wdata_in(write_data[127:64]),
    .wmask_in({64{1'b1}})
  );

endmodule
