// Stall loop of the real RTL with the lanes' B2 outputs as free inputs.
module stall_harness #(
  parameter WB_DEPTH = 6,
  parameter ENGINES = 2,              // engine columns built, the others are never hit
  parameter SAFETY = 1,
  parameter LIVE = 0,
  parameter ORDER = 0,                // order of the tracked record
  parameter PLACES = 1,               // with ORDER, the invariants that make it inductive
  parameter COVER = 0,
  parameter BOUND = 0
) (
  input wire        clk,
  input wire        rst_n,
  input wire        prim_in_valid,
  input wire [1:0]  offered_valid,
  input wire [1:0]  b1_busy,
  input wire [1:0]  b2_busy,
  input wire [1:0]  b2_valid,
  input wire [5:0]  b2_mask0,
  input wire [5:0]  b2_mask1,
  input wire [1:0]  mark_lane,
  input wire        setup_wait,
  input wire [13:0] skew_threshold,
  input wire [5:0]  eng_ready
);

  localparam [5:0] BUILT = (6'd1 << ENGINES) - 6'd1;

  // TRACKED RECORD
  // One primitive in the whole run carries a mark in bit 0 of its id. Every record that it gives
  // must leave its engine after exactly the records that were ahead of it.
  reg        mark_used = 1'b0;
  wire [1:0] mark = {mark_lane[1] & ~mark_lane[0], mark_lane[0]} & {2{~mark_used}};

  wire [159:0] lane_payload = {47'b0, mark[1], 32'b0, 47'b0, mark[0], 32'b0};

  // INPUT AND ACCEPT
  wire         advance;
  wire         prim_in_ready;
  wire [5:0]   stall_flags;
  wire [5:0]   b3_hit0;
  wire [5:0]   b3_hit1;
  wire [2:0]   pending_prims;
  wire         bin_idle;
  wire [1:0]   prims_taken;
  wire         stall_cycle;
  wire [255:0] slot0;
  wire [255:0] slot1;

  hondo_input input_stage (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .prim_in_valid(prim_in_valid),
    .prim_in_ready(prim_in_ready),
    .prim_in_data({255'b0, offered_valid[1], 255'b0, offered_valid[0]}),
    .slot0(slot0),
    .slot1(slot1),
    .advance(advance),
    .stall_flags(stall_flags),
    .b1_busy(b1_busy),
    .b2_busy(b2_busy),
    .b2_valid(b2_valid),
    .b2_mask0(b2_mask0 & BUILT),
    .b2_mask1(b2_mask1 & BUILT),
    .b3_hit0(b3_hit0),
    .b3_hit1(b3_hit1),
    .setup_wait(setup_wait),
    .bin_idle(bin_idle),
    .pending_prims(pending_prims),
    .prims_taken(prims_taken),
    .stall_cycle(stall_cycle)
  );

  always @(posedge clk) begin
    if (advance & |(mark & b2_valid)) begin
      mark_used <= 1'b1;
    end
  end

  // ENGINE COLUMNS
  wire [31:0]  lane_seq;
  wire [11:0]  arriving;
  wire [95:0]  arrival_seq;
  wire [5:0]   wb_nearly_full_next;
  wire [5:0]   eng_valid;
  wire [767:0] eng_data;
  wire [95:0]  head_seq;
  wire [5:0]   taken;
  wire [5:0]   taken_event;

  genvar e;
  generate
    for (e = 0; e < 6; e = e + 1) begin : engine
      if (e < ENGINES) begin : built
        wire [1:0] b3_hit;

        hondo_engine_slice #(
          .WB_DEPTH(WB_DEPTH)
        ) slice (
          .clk(clk),
          .rst_n(rst_n),
          .test_enable(1'b0),
          .advance(advance),
          .column_class(2'd0),
          .row_class(1'b0),
          .lane_hit({b2_valid[1] & b2_mask1[e], b2_valid[0] & b2_mask0[e]}),
          .lane_payload(lane_payload),
          .lane_xrange(96'b0),
          .lane_yrange(64'b0),
          .lane_seq(lane_seq),
          .b3_hit(b3_hit),
          .arriving(arriving[2*e +: 2]),
          .arrival_seq(arrival_seq[16*e +: 16]),
          .wb_nearly_full_next(wb_nearly_full_next[e]),
          .eng_valid(eng_valid[e]),
          .eng_ready(eng_ready[e]),
          .eng_data(eng_data[128*e +: 128]),
          .taken(taken[e]),
          .taken_event(taken_event[e])
        );

        assign b3_hit0[e] = b3_hit[0];
        assign b3_hit1[e] = b3_hit[1];
      end else begin : unused
        assign b3_hit0[e] = 1'b0;
        assign b3_hit1[e] = 1'b0;
        assign arriving[2*e +: 2] = 2'b00;
        assign arrival_seq[16*e +: 16] = 16'd0;
        assign wb_nearly_full_next[e] = 1'b0;
        assign eng_valid[e] = 1'b0;
        assign eng_data[128*e +: 128] = 128'd0;
        assign taken[e] = 1'b0;
        assign taken_event[e] = 1'b0;
      end

      assign head_seq[16*e +: 16] = eng_data[128*e + 64 +: 16];
    end
  endgenerate

  // THROTTLE
  hondo_throttle #(
    .WB_DEPTH(WB_DEPTH)
  ) throttle (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .b2_valid(b2_valid),
    .pending_prims(pending_prims),
    .lane_seq(lane_seq),
    .skew_threshold(skew_threshold),
    .arriving(arriving),
    .arrival_seq(arrival_seq),
    .wb_nearly_full_next(wb_nearly_full_next),
    .head_valid(eng_valid),
    .head_seq(head_seq),
    .taken(taken),
    .stall_flags(stall_flags)
  );

  // CHECKS START AFTER THE FIRST RESET
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // INPUT REGISTER
  // A pair is taken only while IN is empty or moves on, so no pair offered at a stall is lost.
  generate
    if (SAFETY) begin : input_kept
      always @(posedge clk) begin
        if (checking & rst_n) begin
          if (prim_in_valid & prim_in_ready & ~advance) begin
            assert (input_stage.slot_valid == 2'b00);
          end
        end
      end
    end
  endgenerate

  // ENGINES NOT BUILT
  // Nothing reaches them, so their throttle state stays cleared.
  generate
    for (e = ENGINES; e < 6; e = e + 1) begin : idle
      if (SAFETY) begin : cleared
        always @(posedge clk) begin
          if (checking & rst_n) begin
            assert (throttle.engine[e].held == 8'd0);
            assert (!throttle.engine[e].outstanding);
          end
        end
      end
    end
  endgenerate

  // ACCEPT RISES AGAIN
  // With every engine ready and the accept low, each engine that holds a record must give one in
  // every cycle from the sixth on, and three cycles with every engine empty must raise the accept.
  // Since nothing arrives while the accept is low, it stays low for at most
  // 6 + 128 + WB_DEPTH + 3 + 3 cycles in a row.
  localparam integer CAPACITY = 128 + WB_DEPTH + 3;
  localparam integer RISE_LIMIT = 6 + CAPACITY + 3;

  reg [8:0] held_low = 9'd0;          // cycles with the accept low and every engine ready
  reg [1:0] empty_run = 2'd0;         // cycles with every built engine empty, up to three

  wire [ENGINES-1:0]   engine_busy;
  wire [8*ENGINES-1:0] engine_count;

  always @(posedge clk) begin
    if (!rst_n | advance | ~&eng_ready) begin
      held_low <= 9'd0;
    end else if (held_low != 9'h1ff) begin
      held_low <= held_low + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n | (|engine_busy)) begin
      empty_run <= 2'd0;
    end else if (empty_run != 2'd3) begin
      empty_run <= empty_run + 2'd1;
    end
  end

  reg [7:0] most_held;
  integer k;

  always @(*) begin
    most_held = 8'd0;
    for (k = 0; k < ENGINES; k = k + 1) begin
      if (engine_count[8*k +: 8] > most_held) begin
        most_held = engine_count[8*k +: 8];
      end
    end
  end

  generate
    // the two steps, each proved on its own
    if (LIVE) begin : rise
      always @(posedge clk) begin
        if (checking & rst_n) begin
          if (empty_run == 2'd3) begin
            assert (advance);
          end
        end
      end
    end

    // the bound, from the two steps and the proved capacity
    if (BOUND) begin : bound
      always @(posedge clk) begin
        if (checking & rst_n) begin
          if (empty_run == 2'd3) begin
            assume (advance);
          end
          if (held_low >= 9'd6) begin
            assert ({1'b0, held_low} + {2'b0, most_held} <= 10'd6 + CAPACITY + {8'b0, empty_run});
          end
          assert (held_low <= RISE_LIMIT);
        end
      end
    end
  endgenerate

  // PER ENGINE
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : track
      reg [7:0] count;        // records past B3 and not yet taken
      reg       pending;      // the tracked record is past B3
      reg [7:0] ahead;        // records still to leave before it

      wire [1:0] arrive = arriving[2*e +: 2];
      wire [1:0] arrive_mark = arrive & {engine[e].built.slice.b3_record[160], engine[e].built.slice.b3_record[32]};
      wire       take = taken[e];
      wire       take_mark = eng_data[128*e + 32];

      assign engine_busy[e] = count != 8'd0;
      assign engine_count[8*e +: 8] = count;

      wire [7:0] arrive_count = {7'b0, arrive[0]} + {7'b0, arrive[1]};
      wire [7:0] count_next = count + arrive_count - {7'b0, take};

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 8'd0;
          pending <= 1'b0;
          ahead <= 8'd0;
        end else begin
          count <= count_next;
          if (|arrive_mark) begin
            pending <= 1'b1;
            ahead <= count - {7'b0, take} + {7'b0, arrive_mark[1] & arrive[0]};
          end else if (pending & take) begin
            if (ahead == 8'd0) begin
              pending <= 1'b0;
            end else begin
              ahead <= ahead - 8'd1;
            end
          end
        end
      end

      // STORAGE COUNTS
      wire [WB_DEPTH-1:0] wb_filled = engine[e].built.slice.write_buffer.filled;
      wire                wb_write = engine[e].built.slice.write_buffer.write_enable;
      wire [7:0]          fifo_stored = engine[e].built.slice.fifo.stored;
      wire                fifo_landing = engine[e].built.slice.fifo.landing;
      wire [1:0]          skid_held = engine[e].built.slice.output_stage.count;
      wire                skid_valid = engine[e].built.slice.output_stage.valid;
      wire [2:0]          skid_read_select = engine[e].built.slice.output_stage.read_select;
      wire [2:0]          skid_write_select = engine[e].built.slice.output_stage.write_select;
      wire [7:0]          throttle_held = throttle.engine[e].held;

      reg [7:0] wb_count;
      integer i;

      always @(*) begin
        wb_count = 8'd0;
        for (i = 0; i < WB_DEPTH; i = i + 1) begin
          wb_count = wb_count + {7'b0, wb_filled[i]};
        end
      end

      wire [7:0] skid_count = {6'b0, skid_held};
      wire [7:0] stored_count = wb_count + fifo_stored + {7'b0, fifo_landing} + skid_count;

      // RECORD PLACES
      wire [WB_DEPTH*128-1:0] wb_entries = engine[e].built.slice.write_buffer.entries;
      wire [383:0]            skid_stored = engine[e].built.slice.output_stage.entries;
      wire [6:0]              read_addr = engine[e].built.slice.fifo.read_addr;
      wire [6:0]              write_addr = engine[e].built.slice.fifo.write_addr;
      wire                    read_enable = engine[e].built.slice.fifo.read_enable;
      wire                    ram_valid = engine[e].built.slice.fifo.ram.low_half.tracked_valid;
      wire [6:0]              ram_addr = engine[e].built.slice.fifo.ram.low_half.tracked_addr;
      wire                    ram_read_mark = engine[e].built.slice.fifo.ram.low_half.rdata_out[32];
      wire [1:0]              b3_valid = engine[e].built.slice.b3_valid;
      wire [1:0]              b3_mark = {engine[e].built.slice.b3_record[160], engine[e].built.slice.b3_record[32]};

      // skid entries from the read select on, oldest first
      wire [383:0] skid_entries = skid_read_select[0] ? skid_stored :
                                  skid_read_select[1] ? {skid_stored[127:0], skid_stored[383:128]} :
                                  {skid_stored[255:0], skid_stored[383:256]};
      wire [2:0]   skid_one_ahead = {skid_read_select[1:0], skid_read_select[2]};
      wire [2:0]   skid_two_ahead = {skid_read_select[0], skid_read_select[2:1]};
      wire [2:0]   skid_write_expected = (skid_held == 2'd1) ? skid_one_ahead :
                                         (skid_held == 2'd2) ? skid_two_ahead : skid_read_select;

      wire [6:0] ram_distance = ram_addr - read_addr;
      wire       ram_live = ram_valid & ({1'b0, ram_distance} < fifo_stored);
      wire [7:0] fifo_start = skid_count + {7'b0, fifo_landing};
      wire [7:0] wb_start = fifo_start + fifo_stored;

      if (ORDER) begin : order
        always @(posedge clk) begin
          if (checking & rst_n) begin
            // no record lost, duplicated or reordered
            if (take & pending & (ahead == 8'd0)) begin
              assert (take_mark);
            end
            if (take & ~(pending & (ahead == 8'd0))) begin
              assert (!take_mark);
            end
          end
        end
      end

      if (ORDER & PLACES) begin : places
        integer j;

        always @(posedge clk) begin
          if (checking & rst_n) begin
            // storage stays packed, and the skid and FIFO pointers agree with their counts
            assert (skid_read_select == 3'b001 || skid_read_select == 3'b010 || skid_read_select == 3'b100);
            assert (skid_write_select == skid_write_expected);
            assert (skid_valid == (skid_held != 2'd0));
            assert (wb_filled == (({{(WB_DEPTH-1){1'b0}}, 1'b1} << wb_count) - 1'b1));
            assert (write_addr == read_addr + fifo_stored[6:0]);
            assert (!read_enable || fifo_stored != 8'd0);
            assert (skid_count + {7'b0, fifo_landing} + {7'b0, read_enable} <= 8'd3);

            // the tracked record stands at exactly one place, the one given by ahead
            assert (!pending || ahead < count);
            assert (!pending || mark_used);
            for (j = 0; j < 3; j = j + 1) begin
              if (j < skid_count) begin
                assert (skid_entries[128*j + 32] == (pending && ahead == j));
              end
            end
            if (fifo_landing) begin
              assert (ram_read_mark == (pending && ahead == skid_count));
            end
            assert (ram_live == (pending && ahead >= fifo_start && ahead < wb_start));
            if (ram_live) begin
              assert ({1'b0, ram_distance} == ahead - fifo_start);
            end
            for (j = 0; j < WB_DEPTH; j = j + 1) begin
              if (wb_filled[j]) begin
                assert (wb_entries[128*j + 32] == (pending && ahead == wb_start + j));
              end
            end

            // a marked record still in B3 has not been counted
            if (|(b3_valid & b3_mark)) begin
              assert (!pending);
              assert (mark_used);
            end
            assert (!(&b3_valid & &b3_mark));
          end
        end
      end

      // REACHABILITY
      if (COVER) begin : reach
        always @(posedge clk) begin
          if (checking & rst_n) begin
            cover (take & pending & (ahead == 8'd0));
            cover (pending & (ahead >= 8'd4));
            cover (&arrive);
            cover (wb_count == WB_DEPTH);
            cover (skid_count == 8'd3);
          end
        end
      end

      // DRAIN
      if (LIVE) begin : drain
        always @(posedge clk) begin
          if (checking & rst_n) begin
            if ((held_low >= 9'd6) & (count != 8'd0)) begin
              assert (eng_valid[e]);
            end
          end
        end
      end

      if (BOUND) begin : drain_assumed
        always @(posedge clk) begin
          if (checking & rst_n) begin
            if ((held_low >= 9'd6) & (count != 8'd0)) begin
              assume (eng_valid[e]);
            end
            assume (count <= CAPACITY);
          end
        end
      end

      // PROPERTIES
      if (SAFETY) begin : safety
        always @(posedge clk) begin
          if (checking & rst_n) begin
            // no storage overflows
            assert (wb_count + arrive_count - {7'b0, wb_write} <= WB_DEPTH);
            assert (fifo_stored <= 8'd128);
            assert (!(fifo_landing & ~take & (skid_held == 2'd3)));

            // every record is held somewhere, and the throttle counts them all
            assert (stored_count == count);
            assert (throttle_held == count);
            assert (count <= 8'd128 + WB_DEPTH + 8'd3);
          end
        end
      end
    end
  endgenerate

endmodule
