// Write buffer that merges the two lanes' records for one engine in primitive order.
module hondo_write_buffer #(
  parameter WB_DEPTH = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         lane0_valid,
  input  wire [127:0] lane0_record,
  input  wire         lane1_valid,
  input  wire [127:0] lane1_record,
  input  wire         fifo_full,
  output wire         write_enable,
  output wire [127:0] write_data,
  output wire         nearly_full_next    // WB_DEPTH - 1 or more entries next cycle
);

  // Entry 0 is the oldest. The entries stay packed, so the FIFO write pins see a 3:1 mux.
  reg  [WB_DEPTH-1:0]     filled;
  wire [128*WB_DEPTH-1:0] entries;

  // MERGE
  wire one_arrives = lane0_valid | lane1_valid;
  wire two_arrive = lane0_valid & lane1_valid;
  wire [127:0] first_record = lane0_valid ? lane0_record : lane1_record;

  assign write_enable = (filled[0] | one_arrives) & ~fifo_full;
  assign write_data = filled[0] ? entries[127:0] : first_record;

  // Position j of the merged list is an entry, the first arrival (at_end) or the second one.
  wire [WB_DEPTH:0] filled_ext = {1'b0, filled};
  wire [WB_DEPTH:0] at_end;
  wire [WB_DEPTH:0] after_end;

  genvar j;
  generate
    for (j = 0; j <= WB_DEPTH; j = j + 1) begin : merged_list
      if (j == 0) begin : head
        assign at_end[j] = ~filled_ext[0];
        assign after_end[j] = 1'b0;
      end else begin : tail
        assign at_end[j] = filled_ext[j-1] & ~filled_ext[j];
        assign after_end[j] = at_end[j-1];
      end
    end
  endgenerate

  wire [WB_DEPTH:0] list_valid = filled_ext | (at_end & {(WB_DEPTH+1){one_arrives}}) | (after_end & {(WB_DEPTH+1){two_arrive}});

  // ENTRIES
  wire [WB_DEPTH-1:0] filled_next;

  genvar i;
  generate
    for (i = 0; i < WB_DEPTH; i = i + 1) begin : slot
      wire load_shifted = list_valid[i+1];
      wire load_in_place = ~filled[i] & list_valid[i];
      wire load = write_enable ? load_shifted : load_in_place;

      wire [127:0] arrival = (write_enable ? at_end[i+1] : at_end[i]) ? first_record : lane1_record;
      wire [127:0] entry_next;

      if (i == WB_DEPTH - 1) begin : last
        assign entry_next = arrival;
      end else begin : inner
        assign entry_next = (write_enable & filled[i+1]) ? entries[128*(i+1) +: 128] : arrival;
      end

      assign filled_next[i] = write_enable ? list_valid[i+1] : list_valid[i];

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

  always @(posedge clk) begin
    if (!rst_n) begin
      filled <= {WB_DEPTH{1'b0}};
    end else begin
      filled <= filled_next;
    end
  end

  // OCCUPANCY FLAG
  assign nearly_full_next = filled_next[WB_DEPTH-2];

endmodule
