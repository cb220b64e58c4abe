// Two pass-through register stages on the L2 return bus.
module hondo_l2_pipe (
  input  wire         clk,
  input  wire         test_enable,
  input  wire         in_valid,
  input  wire [511:0] in_data,
  output wire         out_valid,
  output wire [511:0] out_data
);

  reg stage_a_valid;
  reg stage_b_valid;

  // VALID
  // No reset, so beats keep their two-cycle latency through a reset of the block.
  always @(posedge clk) begin
    stage_a_valid <= in_valid;
    stage_b_valid <= stage_a_valid;
  end

  // DATA, ONE CLOCK GATE PER 64 BITS
  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : data_group
      wire       stage_a_clk;
      wire       stage_b_clk;
      reg [63:0] stage_a_data;
      reg [63:0] stage_b_data;

      hondo_clock_gate stage_a_gate (
        .clk(clk),
        .enable(in_valid),
        .test_enable(test_enable),
        .gated_clk(stage_a_clk)
      );

      hondo_clock_gate stage_b_gate (
        .clk(clk),
        .enable(stage_a_valid),
        .test_enable(test_enable),
        .gated_clk(stage_b_clk)
      );

      always @(posedge stage_a_clk) begin
        stage_a_data <= in_data[64*group +: 64];
      end

      always @(posedge stage_b_clk) begin
        stage_b_data <= stage_a_data;
      end

      assign out_data[64*group +: 64] = stage_b_data;
    end
  endgenerate

  assign out_valid = stage_b_valid;

endmodule
