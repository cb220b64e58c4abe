// Output stage of one engine: a three-entry skid buffer whose head drives the engine port.
module hondo_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         read_pending,
  input  wire         read_landing,
  input  wire [127:0] read_data,
  output wire         read_allowed,
  output wire         eng_valid,
  input  wire         eng_ready,
  output wire [127:0] eng_data,
  output wire         taken,
  output wire         taken_event        // taken, one cycle later, for the record counter
);

  // Entry 0 is the head and is the output register itself.
  reg  [2:0]   filled;
  wire [383:0] entries;

  assign taken = filled[0] & eng_ready;

  // READ CREDIT
  // A read lands two cycles after its enable, so reads in flight count as occupied entries.
  wire [2:0] committed = {2'b0, filled[0]} + {2'b0, filled[1]} + {2'b0, filled[2]} + {2'b0, read_landing} + {2'b0, read_pending};

  assign read_allowed = (committed <= 3'd2) | (taken & (committed == 3'd3));

  // SKID ENTRIES
  wire [3:0] filled_ext = {1'b0, filled};
  wire [2:0] filled_next;

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : slot
      wire at_end_shifted = filled_ext[i] & ~filled_ext[i+1];
      wire at_end_in_place;

      if (i == 0) begin : head
        assign at_end_in_place = ~filled[0];
      end else begin : tail
        assign at_end_in_place = filled[i-1] & ~filled[i];
      end

      wire load = taken ? (filled_ext[i+1] | (at_end_shifted & read_landing)) : (at_end_in_place & read_landing);
      wire [127:0] entry_next;

      if (i == 2) begin : last
        assign entry_next = read_data;
      end else begin : inner
        assign entry_next = (taken & filled[i+1]) ? entries[128*(i+1) +: 128] : read_data;
      end

      assign filled_next[i] = taken ? (filled_ext[i+1] | (at_end_shifted & read_landing)) : (filled[i] | (at_end_in_place & read_landing));

      genvar half;
      for (half = 0; half < 2; half = half + 1) begin : data_group
        wire       gated_clk;
        reg [63:0] stored;

        hondo_clock_gate gate (
          .clk(clk),
          .enable(load),
          .test_enable(test_enable),
          .gated_clk(gated_clk)
        );

        always @(posedge gated_clk) begin
          stored <= entry_next[64*half +: 64];
        end

        assign entries[128*i + 64*half +: 64] = stored;
      end
    end
  endgenerate

  reg taken_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      filled <= 3'b000;
      taken_last <= 1'b0;
    end else begin
      filled <= filled_next;
      taken_last <= taken;
    end
  end

  assign taken_event = taken_last;

  assign eng_valid = filled[0];
  assign eng_data = entries[127:0];

endmodule
