// Output stage of one engine: a three-entry circular skid buffer in front of the engine port.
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

  reg  [1:0]   count;                    // entries that hold a record
  reg  [2:0]   write_select;             // one-hot, entry for the next landing read
  reg  [2:0]   read_select;              // one-hot, entry offered to the engine
  reg          valid;
  reg          taken_last;
  wire [383:0] entries;

  assign taken = valid & eng_ready;

  // READ CREDIT
  // A read lands two cycles after its enable, so reads in flight count as occupied entries.
  wire [2:0] committed = {1'b0, count} + {2'b0, read_landing} + {2'b0, read_pending};

  assign read_allowed = (committed <= 3'd2) | (taken & (committed == 3'd3));

  // SKID ENTRIES
  // A landing read fills the entry at the write select and a take only moves the read select.
  // The entry enables then come from registers alone, which keeps eng_ready off the 384 flops.
  genvar i;
  genvar half;
  generate
    for (i = 0; i < 3; i = i + 1) begin : slot
      wire load = read_landing & write_select[i];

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
          stored <= read_data[64*half +: 64];
        end

        assign entries[128*i + 64*half +: 64] = stored;
      end
    end
  endgenerate

  // POINTERS AND COUNT
  // Both outcomes of a take are formed ahead, so eng_ready only selects.
  wire [2:0] write_select_next = read_landing ? {write_select[1:0], write_select[2]} : write_select;
  wire [2:0] read_select_next = taken ? {read_select[1:0], read_select[2]} : read_select;

  wire [1:0] count_kept = count + {1'b0, read_landing};
  wire [1:0] count_drained = count_kept - 2'd1;
  wire [1:0] count_next = taken ? count_drained : count_kept;
  wire       valid_next = taken ? (|count_drained) : (|count_kept);

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_select <= 3'b001;
      read_select <= 3'b001;
      valid <= 1'b0;
      taken_last <= 1'b0;
    end else begin
      count <= count_next;
      write_select <= write_select_next;
      read_select <= read_select_next;
      valid <= valid_next;
      taken_last <= taken;
    end
  end

  assign taken_event = taken_last;

  // ENGINE PORT
  wire [127:0] entry0_selected = entries[127:0] & {128{read_select[0]}};
  wire [127:0] entry1_selected = entries[255:128] & {128{read_select[1]}};
  wire [127:0] entry2_selected = entries[383:256] & {128{read_select[2]}};

  assign eng_valid = valid;
  assign eng_data = entry0_selected | entry1_selected | entry2_selected;

endmodule
