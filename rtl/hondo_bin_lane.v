// Binning lane with the tile box in B1 and the class ranges and engine mask in B2.
module hondo_bin_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         advance,
  input  wire [255:0] slot,
  input  wire [8:0]   last_col,
  input  wire [8:0]   last_row,
  input  wire [11:0]  engine_col,
  input  wire [5:0]   engine_row,
  output wire         b1_busy,
  output wire         b2_busy,
  output wire         culled,
  output wire         b2_valid,
  output wire [5:0]   b2_mask,
  output wire [79:0]  b2_payload,
  output wire [47:0]  b2_xrange,
  output wire [31:0]  b2_yrange
);

  // DIVISION BY THREE
  // Long division in base 8, three digits, so each step is a small
  // five-input function and the quotient needs no carry chain.
  function [4:0] divide_step;
    input [1:0] remainder_in;
    input [2:0] digit;
    reg [4:0] partial;
    reg [4:0] quotient_digit;
    reg [4:0] remainder_out;
    begin
      partial = {remainder_in, digit};
      quotient_digit = partial / 5'd3;
      remainder_out = partial % 5'd3;
      divide_step = {quotient_digit[2:0], remainder_out[1:0]};
    end
  endfunction

  // {quotient, remainder} of a column below 512
  function [9:0] divide_by_three;
    input [8:0] value;
    reg [4:0] high_step;
    reg [4:0] middle_step;
    reg [4:0] low_step;
    begin
      high_step = divide_step(2'd0, value[8:6]);
      middle_step = divide_step(high_step[1:0], value[5:3]);
      low_step = divide_step(middle_step[1:0], value[2:0]);
      divide_by_three = {high_step[3:2], middle_step[4:2], low_step[4:2], low_step[1:0]};
    end
  endfunction

  // SLOT FIELDS
  wire        slot_valid = slot[0];
  wire [79:0] slot_payload = {slot[31:16], slot[63:32], slot[95:64]};
  wire [23:0] vertex0_x = slot[119:96];
  wire [23:0] vertex0_y = slot[143:120];
  wire [23:0] vertex1_x = slot[167:144];
  wire [23:0] vertex1_y = slot[191:168];
  wire [23:0] vertex2_x = slot[215:192];
  wire [23:0] vertex2_y = slot[239:216];

  wire signed [10:0] tile0_x = vertex0_x[23:13];
  wire signed [10:0] tile1_x = vertex1_x[23:13];
  wire signed [10:0] tile2_x = vertex2_x[23:13];
  wire signed [10:0] tile0_y = vertex0_y[23:13];
  wire signed [10:0] tile1_y = vertex1_y[23:13];
  wire signed [10:0] tile2_y = vertex2_y[23:13];

  // EMPTY BOX
  wire flat_x = (vertex0_x == vertex1_x) & (vertex1_x == vertex2_x);
  wire flat_y = (vertex0_y == vertex1_y) & (vertex1_y == vertex2_y);

  // VERTEX ORDER
  wire x_le_01 = tile0_x <= tile1_x;
  wire x_le_02 = tile0_x <= tile2_x;
  wire x_le_12 = tile1_x <= tile2_x;
  wire y_le_01 = tile0_y <= tile1_y;
  wire y_le_02 = tile0_y <= tile2_y;
  wire y_le_12 = tile1_y <= tile2_y;

  wire x_min_is_0 = x_le_01 & x_le_02;
  wire x_max_is_0 = ~x_le_01 & ~x_le_02;
  wire y_min_is_0 = y_le_01 & y_le_02;
  wire y_max_is_0 = ~y_le_01 & ~y_le_02;

  // PER-VERTEX SCREEN TESTS AND QUOTIENTS
  // Each vertex column is divided before the minimum and maximum are chosen,
  // so the division runs beside the comparators instead of after them.
  wire x0_negative = tile0_x[10];
  wire x1_negative = tile1_x[10];
  wire x2_negative = tile2_x[10];
  wire y0_negative = tile0_y[10];
  wire y1_negative = tile1_y[10];
  wire y2_negative = tile2_y[10];

  wire x0_beyond = ~tile0_x[10] & (tile0_x[9:0] > {1'b0, last_col});
  wire x1_beyond = ~tile1_x[10] & (tile1_x[9:0] > {1'b0, last_col});
  wire x2_beyond = ~tile2_x[10] & (tile2_x[9:0] > {1'b0, last_col});
  wire y0_beyond = ~tile0_y[10] & (tile0_y[9:0] > {1'b0, last_row});
  wire y1_beyond = ~tile1_y[10] & (tile1_y[9:0] > {1'b0, last_row});
  wire y2_beyond = ~tile2_y[10] & (tile2_y[9:0] > {1'b0, last_row});

  wire [9:0] x0_division = divide_by_three(tile0_x[8:0]);
  wire [9:0] x1_division = divide_by_three(tile1_x[8:0]);
  wire [9:0] x2_division = divide_by_three(tile2_x[8:0]);
  wire [9:0] last_col_division = divide_by_three(last_col);

  wire [7:0] x0_quotient = x0_division[9:2];
  wire [7:0] x1_quotient = x1_division[9:2];
  wire [7:0] x2_quotient = x2_division[9:2];
  wire [7:0] last_col_quotient = last_col_division[9:2];
  wire [1:0] x0_remainder = x0_division[1:0];
  wire [1:0] x1_remainder = x1_division[1:0];
  wire [1:0] x2_remainder = x2_division[1:0];
  wire [1:0] last_col_remainder = last_col_division[1:0];

  wire [8:0] x0_next = tile0_x[8:0] + 9'd1;
  wire [8:0] x1_next = tile1_x[8:0] + 9'd1;
  wire [8:0] x2_next = tile2_x[8:0] + 9'd1;

  // MINIMUM AND MAXIMUM WITH CLIP
  // The clip is folded into one-hot selects, so the comparators drive a
  // single level of AND-OR gates.
  wire x_min_select0 = x_min_is_0 & ~x0_negative;
  wire x_min_select1 = ~x_min_is_0 & x_le_12 & ~x1_negative;
  wire x_min_select2 = ~x_min_is_0 & ~x_le_12 & ~x2_negative;

  wire x_max_select0 = x_max_is_0 & ~x0_beyond;
  wire x_max_select1 = ~x_max_is_0 & ~x_le_12 & ~x1_beyond;
  wire x_max_select2 = ~x_max_is_0 & x_le_12 & ~x2_beyond;
  wire x_max_select_last = (x_max_is_0 & x0_beyond) | (~x_max_is_0 & ~x_le_12 & x1_beyond) | (~x_max_is_0 & x_le_12 & x2_beyond);

  wire y_min_select0 = y_min_is_0 & ~y0_negative;
  wire y_min_select1 = ~y_min_is_0 & y_le_12 & ~y1_negative;
  wire y_min_select2 = ~y_min_is_0 & ~y_le_12 & ~y2_negative;

  wire y_max_select0 = y_max_is_0 & ~y0_beyond;
  wire y_max_select1 = ~y_max_is_0 & ~y_le_12 & ~y1_beyond;
  wire y_max_select2 = ~y_max_is_0 & y_le_12 & ~y2_beyond;
  wire y_max_select_last = (y_max_is_0 & y0_beyond) | (~y_max_is_0 & ~y_le_12 & y1_beyond) | (~y_max_is_0 & y_le_12 & y2_beyond);

  wire [8:0] clip_x0 = ({9{x_min_select0}} & tile0_x[8:0]) | ({9{x_min_select1}} & tile1_x[8:0]) | ({9{x_min_select2}} & tile2_x[8:0]);
  wire [8:0] clip_x0_next = ({9{x_min_select0}} & x0_next) | ({9{x_min_select1}} & x1_next) | ({9{x_min_select2}} & x2_next) | {8'd0, ~(x_min_select0 | x_min_select1 | x_min_select2)};
  wire [7:0] clip_x0_quotient = ({8{x_min_select0}} & x0_quotient) | ({8{x_min_select1}} & x1_quotient) | ({8{x_min_select2}} & x2_quotient);
  wire [1:0] clip_x0_remainder = ({2{x_min_select0}} & x0_remainder) | ({2{x_min_select1}} & x1_remainder) | ({2{x_min_select2}} & x2_remainder);

  wire [8:0] clip_x1 = ({9{x_max_select0}} & tile0_x[8:0]) | ({9{x_max_select1}} & tile1_x[8:0]) | ({9{x_max_select2}} & tile2_x[8:0]) | ({9{x_max_select_last}} & last_col);
  wire [7:0] clip_x1_quotient = ({8{x_max_select0}} & x0_quotient) | ({8{x_max_select1}} & x1_quotient) | ({8{x_max_select2}} & x2_quotient) | ({8{x_max_select_last}} & last_col_quotient);
  wire [1:0] clip_x1_remainder = ({2{x_max_select0}} & x0_remainder) | ({2{x_max_select1}} & x1_remainder) | ({2{x_max_select2}} & x2_remainder) | ({2{x_max_select_last}} & last_col_remainder);

  wire [8:0] clip_y0 = ({9{y_min_select0}} & tile0_y[8:0]) | ({9{y_min_select1}} & tile1_y[8:0]) | ({9{y_min_select2}} & tile2_y[8:0]);
  wire [8:0] clip_y1 = ({9{y_max_select0}} & tile0_y[8:0]) | ({9{y_max_select1}} & tile1_y[8:0]) | ({9{y_max_select2}} & tile2_y[8:0]) | ({9{y_max_select_last}} & last_row);

  // CULL
  wire x_max_negative = x_max_is_0 ? x0_negative : (~x_le_12 ? x1_negative : x2_negative);
  wire x_min_beyond = x_min_is_0 ? x0_beyond : (x_le_12 ? x1_beyond : x2_beyond);
  wire y_max_negative = y_max_is_0 ? y0_negative : (~y_le_12 ? y1_negative : y2_negative);
  wire y_min_beyond = y_min_is_0 ? y0_beyond : (y_le_12 ? y1_beyond : y2_beyond);

  wire slot_culled = flat_x | flat_y | x_max_negative | y_max_negative | x_min_beyond | y_min_beyond;

  // B1 REGISTERS
  reg        b1_full;
  reg        b1_culled;
  reg [63:0] b1_payload_low;
  reg [15:0] b1_payload_high;
  reg [8:0]  b1_x0;
  reg [8:0]  b1_x0_next;
  reg [8:0]  b1_x1;
  reg [7:0]  b1_x0_quotient;
  reg [1:0]  b1_x0_remainder;
  reg [7:0]  b1_x1_quotient;
  reg [1:0]  b1_x1_remainder;
  reg [8:0]  b1_y0;
  reg [8:0]  b1_y1;

  wire b1_payload_clk;
  wire b1_box_clk;

  hondo_clock_gate b1_payload_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(b1_payload_clk)
  );

  hondo_clock_gate b1_box_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(b1_box_clk)
  );

  always @(posedge b1_payload_clk) begin
    b1_payload_low <= slot_payload[63:0];
  end

  always @(posedge b1_box_clk) begin
    b1_payload_high <= slot_payload[79:64];
    b1_culled <= slot_culled;
    b1_x0 <= clip_x0;
    b1_x0_next <= clip_x0_next;
    b1_x1 <= clip_x1;
    b1_x0_quotient <= clip_x0_quotient;
    b1_x0_remainder <= clip_x0_remainder;
    b1_x1_quotient <= clip_x1_quotient;
    b1_x1_remainder <= clip_x1_remainder;
    b1_y0 <= clip_y0;
    b1_y1 <= clip_y1;
  end

  // CLASSES COVERED
  // The box spans three columns or more unless x1 is x0 or x0 + 1.
  wire x_wide = (b1_x1 != b1_x0) & (b1_x1 != b1_x0_next);
  wire y_wide = b1_y0 != b1_y1;

  wire [3:0] column_covered;
  assign column_covered[0] = x_wide | (b1_x0_remainder == 2'd0) | (b1_x1_remainder == 2'd0);
  assign column_covered[1] = x_wide | (b1_x0_remainder == 2'd1) | (b1_x1_remainder == 2'd1);
  assign column_covered[2] = x_wide | (b1_x0_remainder == 2'd2) | (b1_x1_remainder == 2'd2);
  assign column_covered[3] = 1'b0;

  wire [1:0] row_covered;
  assign row_covered[0] = y_wide | ~b1_y0[0];
  assign row_covered[1] = y_wide | b1_y0[0];

  // ENGINE MASK
  wire       b1_live = b1_full & ~b1_culled;
  wire [5:0] engine_mask;

  genvar engine;
  generate
    for (engine = 0; engine < 6; engine = engine + 1) begin : mask_bit
      assign engine_mask[engine] = b1_live & column_covered[engine_col[2*engine +: 2]] & row_covered[engine_row[engine]];
    end
  endgenerate

  // RANGES IN EACH CLASS LATTICE
  wire [7:0] x0_up = b1_x0_quotient + 8'd1;
  wire [7:0] x1_down = b1_x1_quotient - 8'd1;

  wire [7:0] class0_x0 = (b1_x0_remainder != 2'd0) ? x0_up : b1_x0_quotient;
  wire [7:0] class0_x1 = b1_x1_quotient;
  wire [7:0] class1_x0 = (b1_x0_remainder == 2'd2) ? x0_up : b1_x0_quotient;
  wire [7:0] class1_x1 = (b1_x1_remainder == 2'd0) ? x1_down : b1_x1_quotient;
  wire [7:0] class2_x0 = b1_x0_quotient;
  wire [7:0] class2_x1 = (b1_x1_remainder != 2'd2) ? x1_down : b1_x1_quotient;

  wire [7:0] class0_y0 = b1_y0[8:1] + {7'd0, b1_y0[0]};
  wire [7:0] class0_y1 = b1_y1[8:1];
  wire [7:0] class1_y0 = b1_y0[8:1];
  wire [7:0] class1_y1 = b1_y1[8:1] - {7'd0, ~b1_y1[0]};

  // B2 REGISTERS
  reg        b2_full;
  reg        b2_culled;
  reg [63:0] b2_payload_low;
  reg [15:0] b2_payload_high;
  reg [5:0]  b2_mask_q;
  reg [47:0] b2_xrange_q;
  reg [15:0] b2_yrange_low;
  reg [15:0] b2_yrange_high;

  wire b2_payload_clk;
  wire b2_range_clk;
  wire b2_rest_clk;

  hondo_clock_gate b2_payload_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(b2_payload_clk)
  );

  hondo_clock_gate b2_range_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(b2_range_clk)
  );

  hondo_clock_gate b2_rest_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(b2_rest_clk)
  );

  always @(posedge b2_payload_clk) begin
    b2_payload_low <= b1_payload_low;
  end

  always @(posedge b2_range_clk) begin
    b2_xrange_q <= {class2_x1, class2_x0, class1_x1, class1_x0, class0_x1, class0_x0};
    b2_yrange_low <= {class0_y1, class0_y0};
  end

  always @(posedge b2_rest_clk) begin
    b2_payload_high <= b1_payload_high;
    b2_yrange_high <= {class1_y1, class1_y0};
    b2_mask_q <= engine_mask;
    b2_culled <= b1_culled;
  end

  // STAGE VALID BITS
  always @(posedge clk) begin
    if (!rst_n) begin
      b1_full <= 1'b0;
      b2_full <= 1'b0;
    end else if (advance) begin
      b1_full <= slot_valid;
      b2_full <= b1_full;
    end
  end

  // OUTPUTS
  assign b1_busy = b1_full;
  assign b2_busy = b2_full;
  assign b2_valid = b2_full & ~b2_culled;
  assign culled = advance & b2_full & b2_culled;
  assign b2_mask = b2_mask_q;
  assign b2_payload = {b2_payload_high, b2_payload_low};
  assign b2_xrange = b2_xrange_q;
  assign b2_yrange = {b2_yrange_high, b2_yrange_low};

endmodule
