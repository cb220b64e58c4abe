// Input register for the primitive pair and the accept of the binning pipeline.
module hondo_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         prim_in_valid,
  output wire         prim_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [511:0] prim_in_data,       // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [255:0] slot0,
  output wire [255:0] slot1,
  output wire         advance,
  input  wire [5:0]   stall_flags,
  input  wire [1:0]   b1_busy,
  input  wire [1:0]   b2_busy,
  input  wire [1:0]   b2_valid,
  input  wire [5:0]   b2_mask0,
  input  wire [5:0]   b2_mask1,
  input  wire [5:0]   b3_hit0,
  input  wire [5:0]   b3_hit1,
  input  wire         setup_wait,
  output wire         bin_idle,
  output wire [2:0]   pending_prims,
  output wire [1:0]   prims_taken,
  output wire         stall_cycle
);

  reg       ready;
  reg       accept;
  reg [1:0] slot_valid;

  wire transfer = prim_in_valid & ready;

  // SLOT VALID BITS
  wire [1:0] offered_valid = {prim_in_data[256], prim_in_data[0]};
  wire [1:0] slot_valid_next = transfer ? offered_valid : (accept ? 2'b00 : slot_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  // SLOT FIELDS
  // Only bits 239:16 of a slot are stored, since the reserved bits are ignored.
  wire [447:0] fields;

  genvar slot_index;
  genvar group;
  generate
    for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin : slot_store
      for (group = 0; group < 4; group = group + 1) begin : field_group
        wire       gated_clk;
        reg [55:0] stored;

        hondo_clock_gate gate (
          .clk(clk),
          .enable(transfer & offered_valid[slot_index]),
          .test_enable(test_enable),
          .gated_clk(gated_clk)
        );

        always @(posedge gated_clk) begin
          stored <= prim_in_data[256*slot_index + 16 + 56*group +: 56];
        end

        assign fields[224*slot_index + 56*group +: 56] = stored;
      end
    end
  endgenerate

  assign slot0 = {16'b0, fields[223:0], 15'b0, slot_valid[0]};
  assign slot1 = {16'b0, fields[447:224], 15'b0, slot_valid[1]};

  // ACCEPT AND READY
  // Both registers load from one next-state term, so ready never runs a cycle behind the accept.
  // The term judges the pair that stands in B3 next cycle: B2's pair while advancing, else B3's own.
  wire [5:0] b2_cover = (b2_mask0 & {6{b2_valid[0]}}) | (b2_mask1 & {6{b2_valid[1]}});
  wire [5:0] b3_cover = b3_hit0 | b3_hit1;
  wire [5:0] next_cover = accept ? b2_cover : b3_cover;
  wire       accept_next = ~|(next_cover & stall_flags);
  wire       ready_next = ~setup_wait & (accept_next | ~|slot_valid_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      ready <= 1'b0;
    end else begin
      accept <= accept_next;
      ready <= ready_next;
    end
  end

  assign advance = accept;
  assign prim_in_ready = ready;

  // STATUS AND EVENTS
  // The ready register stands in for a transfer in this cycle, which keeps the prim_in_valid pin off
  // the setup registers' enables. A waiting setup write has held ready low since the cycle before.
  assign bin_idle = ~|slot_valid & ~|b1_busy & ~|b2_busy & ~|b3_cover & ~ready;
  assign pending_prims = {2'b0, slot_valid[0]} + {2'b0, slot_valid[1]} + {2'b0, b1_busy[0]} + {2'b0, b1_busy[1]} + {2'b0, b2_valid[0]} + {2'b0, b2_valid[1]};
  // The counter events are registered to keep the input pins off the 32-bit adders.
  reg [1:0] taken_event;
  reg       stall_event;

  always @(posedge clk) begin
    if (!rst_n) begin
      taken_event <= 2'b00;
      stall_event <= 1'b0;
    end else begin
      taken_event <= transfer ? {offered_valid[0] & offered_valid[1], offered_valid[0] ^ offered_valid[1]} : 2'b00;
      stall_event <= prim_in_valid & ~ready;
    end
  end

  assign prims_taken = taken_event;
  assign stall_cycle = stall_event;

endmodule
