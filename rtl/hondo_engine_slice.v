// One engine column: the B3 records, write buffer, FIFO and output stage.
module hondo_engine_slice #(
  parameter WB_DEPTH = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         advance,
  input  wire [1:0]   column_class,
  input  wire         row_class,
  input  wire [1:0]   lane_hit,          // B2 of each lane holds a primitive for this engine
  input  wire [159:0] lane_payload,
  input  wire [95:0]  lane_xrange,
  input  wire [63:0]  lane_yrange,
  input  wire [31:0]  lane_seq,
  output wire [1:0]   b3_hit,
  output wire [1:0]   arriving,
  output wire [15:0]  arrival_seq,
  output wire         wb_nearly_full_next,
  output wire         eng_valid,
  input  wire         eng_ready,
  output wire [127:0] eng_data,
  output wire         taken,
  output wire         taken_event
);

  // B3 RECORDS
  reg  [1:0]   b3_valid;
  wire [255:0] b3_record;

  always @(posedge clk) begin
    if (!rst_n) begin
      b3_valid <= 2'b00;
    end else if (advance) begin
      b3_valid <= lane_hit;
    end
  end

  genvar lane;
  genvar half;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lane_record
      wire [47:0] xrange = lane_xrange[48*lane +: 48];
      wire [31:0] yrange = lane_yrange[32*lane +: 32];
      wire [79:0] payload = lane_payload[80*lane +: 80];

      wire [15:0] local_x = column_class[1] ? xrange[47:32] : (column_class[0] ? xrange[31:16] : xrange[15:0]);
      wire [15:0] local_y = row_class ? yrange[31:16] : yrange[15:0];

      wire [127:0] record_next = {local_y, local_x, payload[79:64], lane_seq[16*lane +: 16], payload[63:0]};

      for (half = 0; half < 2; half = half + 1) begin : data_group
        wire       gated_clk;
        reg [63:0] stored;

        hondo_clock_gate gate (
          .clk(clk),
          .enable(advance & lane_hit[lane]),
          .test_enable(test_enable),
          .gated_clk(gated_clk)
        );

        always @(posedge gated_clk) begin
          stored <= record_next[64*half +: 64];
        end

        assign b3_record[128*lane + 64*half +: 64] = stored;
      end
    end
  endgenerate

  assign b3_hit = b3_valid;
  assign arriving = b3_valid & {2{advance}};
  assign arrival_seq = b3_valid[0] ? b3_record[79:64] : b3_record[207:192];

  // WRITE BUFFER
  wire         fifo_full;
  wire         write_enable;
  wire [127:0] write_data;

  hondo_write_buffer #(
    .WB_DEPTH(WB_DEPTH)
  ) write_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .lane0_valid(arriving[0]),
    .lane0_record(b3_record[127:0]),
    .lane1_valid(arriving[1]),
    .lane1_record(b3_record[255:128]),
    .fifo_full(fifo_full),
    .write_enable(write_enable),
    .write_data(write_data),
    .nearly_full_next(wb_nearly_full_next)
  );

  // FIFO
  wire         read_allowed;
  wire         read_pending;
  wire         read_landing;
  wire [127:0] read_data;

  hondo_fifo fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .write_enable(write_enable),
    .write_data(write_data),
    .full(fifo_full),
    .read_allowed(read_allowed),
    .read_pending(read_pending),
    .read_landing(read_landing),
    .read_data(read_data)
  );

  // OUTPUT
  hondo_output output_stage (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .read_pending(read_pending),
    .read_landing(read_landing),
    .read_data(read_data),
    .read_allowed(read_allowed),
    .eng_valid(eng_valid),
    .eng_ready(eng_ready),
    .eng_data(eng_data),
    .taken(taken),
    .taken_event(taken_event)
  );

endmodule
