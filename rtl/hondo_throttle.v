// Sequence numbers, engine positions and the six registered stall flags.
module hondo_throttle #(
  parameter WB_DEPTH = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         advance,
  input  wire [1:0]   b2_valid,
  input  wire [2:0]   pending_prims,     // primitives in IN to B2 that may still take a number
  output wire [31:0]  lane_seq,          // {lane 1, lane 0} numbers for the pair entering B3
  input  wire [13:0]  skew_threshold,
  input  wire [11:0]  arriving,          // two per engine, lane 0 in the low bit
  input  wire [95:0]  arrival_seq,
  input  wire [5:0]   wb_nearly_full_next,
  input  wire [5:0]   head_valid,
  input  wire [95:0]  head_seq,
  input  wire [5:0]   taken,
  output wire [5:0]   stall_flags
);

  // An engine holds 128 + WB_DEPTH + 3 records in FIFO, write buffer and skid buffer. The flag
  // rises with room for fewer than four, since two more pairs can enter before it acts.
  localparam integer ROOM_COUNT = 128 + WB_DEPTH;
  localparam [7:0] ROOM_LIMIT = ROOM_COUNT[7:0];

  // SEQUENCE NUMBERS
  reg [15:0] next_seq;

  wire [1:0] seq_step = advance ? ({1'b0, b2_valid[0]} + {1'b0, b2_valid[1]}) : 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= 16'd0;
    end else begin
      next_seq <= next_seq + {14'b0, seq_step};
    end
  end

  assign lane_seq = {next_seq + {15'b0, b2_valid[0]}, next_seq};

  reg [1:0] last_step;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_step <= 2'd0;
    end else begin
      last_step <= seq_step;
    end
  end

  wire [3:0] numbers_ahead = {2'b0, last_step} + {1'b0, pending_prims};

  // PER ENGINE
  reg  [5:0] flags;
  wire [5:0] room_low_next;
  wire [5:0] skew_over;

  genvar e;
  generate
    for (e = 0; e < 6; e = e + 1) begin : engine
      reg [7:0]  held;         // records past B3 and not yet taken
      reg [15:0] marked;       // position while the head register is empty
      reg        outstanding;
      reg [15:0] margin;       // signed, position plus threshold less the next number

      wire [1:0]  arrive = arriving[2*e +: 2];
      wire [15:0] arrive_seq = arrival_seq[16*e +: 16];
      wire [15:0] head = head_seq[16*e +: 16];
      wire        take = taken[e];

      // OCCUPANCY
      // Compare before the add, so eng_ready only steers a mux on its way to the flag.
      // The take comes late from the eng_ready pin, so both sums are formed ahead and it only selects.
      wire [7:0] held_arrived = held + {7'b0, arrive[0]} + {7'b0, arrive[1]};
      wire [7:0] held_drained = held_arrived - 8'd1;
      wire [7:0] held_next = take ? held_drained : held_arrived;
      wire       within_two = held >= ROOM_LIMIT - 8'd2;
      wire       within_one = held >= ROOM_LIMIT - 8'd1;
      wire       at_limit = held >= ROOM_LIMIT;
      wire       past_limit = held >= ROOM_LIMIT + 8'd1;

      assign room_low_next[e] = (arrive == 2'b11) ? (take ? within_one : within_two) :
                                (arrive != 2'b00) ? (take ? at_limit : within_one) :
                                (take ? past_limit : at_limit);

      always @(posedge clk) begin
        if (!rst_n) begin
          held <= 8'd0;
        end else begin
          held <= held_next;
        end
      end

      // POSITION
      // A record reaching an engine with nothing outstanding marks its own number. After the
      // head is taken the mark is the taken number plus one, a lower bound until the next
      // record lands in the head. Both outcomes of a take are formed ahead, as for the occupancy.
      wire        arrive_idle = (|arrive) & (held == 8'd0);
      wire        arrive_last = (|arrive) & (held <= 8'd1);
      wire [15:0] head_next = head + 16'd1;
      wire [15:0] marked_kept = arrive_idle ? arrive_seq : marked;
      wire [15:0] marked_taken = arrive_last ? arrive_seq : head_next;

      always @(posedge clk) begin
        if (!rst_n) begin
          marked <= 16'd0;
        end else begin
          marked <= take ? marked_taken : marked_kept;
        end
      end

      wire [15:0] position = head_valid[e] ? head : marked;

      // SKEW MARGIN
      // The margin is registered and only the few numbers given since, or still to be given
      // in IN to B2, are compared live, which keeps the adders out of the flag cycle. An
      // engine with nothing outstanding stands at the next number and never limits.
      always @(posedge clk) begin
        if (!rst_n) begin
          outstanding <= 1'b0;
          margin <= 16'd0;
        end else begin
          outstanding <= held != 8'd0;
          margin <= position + {2'b00, skew_threshold} - next_seq;
        end
      end

      wire margin_short = ~|margin[15:4] & (margin[3:0] < numbers_ahead);

      assign skew_over[e] = outstanding & (margin[15] | margin_short);
    end
  endgenerate

  // FLAGS
  // Every engine stops while any one lags, since any new record would carry a later number.
  wire skew_stop = |skew_over;

  always @(posedge clk) begin
    if (!rst_n) begin
      flags <= 6'b000000;
    end else begin
      flags <= wb_nearly_full_next | room_low_next | {6{skew_stop}};
    end
  end

  assign stall_flags = flags;

endmodule
