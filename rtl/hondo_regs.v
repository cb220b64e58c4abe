// Setup registers, event counters and register access in the core clock domain.
module hondo_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        access_valid,
  input  wire        access_write,
  input  wire [5:0]  access_addr,
  input  wire [31:0] access_wdata,
  output wire        access_done,
  output wire [31:0] access_rdata,    // held until the next access is applied
  output wire        setup_wait,
  input  wire        bin_idle,
  output wire [8:0]  last_col,
  output wire [8:0]  last_row,
  output wire [11:0] engine_col,
  output wire [5:0]  engine_row,
  output wire [13:0] skew_threshold,
  input  wire [1:0]  prims_taken,
  input  wire [1:0]  prims_culled,
  input  wire        stall_cycle,
  input  wire [5:0]  records_taken
);

  localparam [5:0] ADDR_ID = 6'h00;
  localparam [5:0] ADDR_STATUS = 6'h01;
  localparam [5:0] ADDR_SCREEN = 6'h02;
  localparam [5:0] ADDR_MAP = 6'h03;
  localparam [5:0] ADDR_SKEW = 6'h04;
  localparam [5:0] ADDR_PRIM_COUNT = 6'h08;
  localparam [5:0] ADDR_CULL_COUNT = 6'h09;
  localparam [5:0] ADDR_STALL_COUNT = 6'h0A;
  localparam [5:0] ADDR_RECORD_COUNT0 = 6'h10;
  localparam [5:0] ADDR_RECORD_COUNT1 = 6'h11;
  localparam [5:0] ADDR_RECORD_COUNT2 = 6'h12;
  localparam [5:0] ADDR_RECORD_COUNT3 = 6'h13;
  localparam [5:0] ADDR_RECORD_COUNT4 = 6'h14;
  localparam [5:0] ADDR_RECORD_COUNT5 = 6'h15;

  localparam [31:0] BLOCK_ID = 32'h48504401;

  // STATE
  reg        done;
  reg [31:0] read_value;
  reg        waiting;
  reg        map_error;
  reg [8:0]  screen_last_col;
  reg [8:0]  screen_last_row;
  reg [11:0] class_col;        // column class of each engine
  reg [5:0]  class_row;        // row class of each engine
  reg [13:0] skew;
  reg [31:0] prim_count;
  reg [31:0] cull_count;
  reg [31:0] stall_count;
  reg [191:0] record_count;    // 32 bits per engine

  // ACCESS DECODE
  wire setup_access = access_write & ((access_addr == ADDR_SCREEN) | (access_addr == ADDR_MAP) | (access_addr == ADDR_SKEW));
  wire start = access_valid & ~done & ~waiting;
  wire apply_now = start & ~setup_access;
  wire apply_setup = waiting & access_valid & bin_idle;
  wire apply = apply_now | apply_setup;

  // MAP CHECK AND INVERSE
  // A written map is kept as its inverse, the class of each engine, which
  // is what the binning lanes use.
  reg [5:0]  engine_found;
  reg [11:0] new_class_col;
  reg [5:0]  new_class_row;
  integer    row;
  integer    column;
  integer    engine_index;

  always @(*) begin
    engine_found = 6'd0;
    new_class_col = 12'd0;
    new_class_row = 6'd0;
    for (engine_index = 0; engine_index < 6; engine_index = engine_index + 1) begin
      for (row = 0; row < 2; row = row + 1) begin
        for (column = 0; column < 3; column = column + 1) begin
          if (access_wdata[4*(column+3*row) +: 3] == engine_index[2:0]) begin
            engine_found[engine_index] = 1'b1;
            new_class_col[2*engine_index +: 2] = column[1:0];
            new_class_row[engine_index] = row[0];
          end
        end
      end
    end
  end

  wire map_ok = &engine_found;

  // MAP READBACK
  reg [23:0] map_value;
  integer    readback_row;
  integer    readback_column;
  integer    readback_engine;

  always @(*) begin
    map_value = 24'd0;
    for (readback_engine = 0; readback_engine < 6; readback_engine = readback_engine + 1) begin
      for (readback_row = 0; readback_row < 2; readback_row = readback_row + 1) begin
        for (readback_column = 0; readback_column < 3; readback_column = readback_column + 1) begin
          if ((class_col[2*readback_engine +: 2] == readback_column[1:0]) && (class_row[readback_engine] == readback_row[0])) begin
            map_value[4*(readback_column+3*readback_row) +: 3] = readback_engine[2:0];
          end
        end
      end
    end
  end

  // READ MULTIPLEXER
  reg [31:0] read_mux;

  always @(*) begin
    case (access_addr)
      ADDR_ID: read_mux = BLOCK_ID;
      ADDR_STATUS: read_mux = {31'd0, map_error};
      ADDR_SCREEN: read_mux = {7'd0, screen_last_row, 7'd0, screen_last_col};
      ADDR_MAP: read_mux = {8'd0, map_value};
      ADDR_SKEW: read_mux = {18'd0, skew};
      ADDR_PRIM_COUNT: read_mux = prim_count;
      ADDR_CULL_COUNT: read_mux = cull_count;
      ADDR_STALL_COUNT: read_mux = stall_count;
      ADDR_RECORD_COUNT0: read_mux = record_count[31:0];
      ADDR_RECORD_COUNT1: read_mux = record_count[63:32];
      ADDR_RECORD_COUNT2: read_mux = record_count[95:64];
      ADDR_RECORD_COUNT3: read_mux = record_count[127:96];
      ADDR_RECORD_COUNT4: read_mux = record_count[159:128];
      ADDR_RECORD_COUNT5: read_mux = record_count[191:160];
      default: read_mux = 32'd0;
    endcase
  end

  // ACCESS SEQUENCE
  // A setup write first raises waiting, which holds the input, and is applied
  // once the binning stages are empty. It is dropped if the request goes away.
  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      waiting <= 1'b0;
    end else begin
      done <= apply;
      if (waiting) begin
        waiting <= access_valid & ~bin_idle;
      end else begin
        waiting <= start & setup_access;
      end
    end
  end

  // The read value has no reset, so an access completed just before a core
  // reset still returns its own data.
  always @(posedge clk) begin
    if (apply) begin
      read_value <= access_write ? 32'd0 : read_mux;
    end
  end

  // SETUP REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      map_error <= 1'b0;
      screen_last_col <= 9'd511;
      screen_last_row <= 9'd511;
      class_col <= 12'b10_01_00_10_01_00;
      class_row <= 6'b111000;
      skew <= 14'd64;
    end else if (apply & access_write) begin
      case (access_addr)
        ADDR_STATUS: begin
          if (access_wdata[0]) begin
            map_error <= 1'b0;
          end
        end
        ADDR_SCREEN: begin
          screen_last_col <= access_wdata[8:0];
          screen_last_row <= access_wdata[24:16];
        end
        ADDR_MAP: begin
          if (map_ok) begin
            class_col <= new_class_col;
            class_row <= new_class_row;
          end else begin
            map_error <= 1'b1;
          end
        end
        ADDR_SKEW: begin
          skew <= access_wdata[13:0];
        end
        default: begin
        end
      endcase
    end
  end

  // COUNTERS
  integer engine;

  always @(posedge clk) begin
    if (!rst_n) begin
      prim_count <= 32'd0;
      cull_count <= 32'd0;
      stall_count <= 32'd0;
      record_count <= 192'd0;
    end else begin
      prim_count <= prim_count + {30'd0, prims_taken};
      cull_count <= cull_count + {30'd0, prims_culled};
      stall_count <= stall_count + {31'd0, stall_cycle};
      for (engine = 0; engine < 6; engine = engine + 1) begin
        record_count[32*engine +: 32] <= record_count[32*engine +: 32] + {31'd0, records_taken[engine]};
      end
    end
  end

  // OUTPUTS
  assign access_done = done;
  assign access_rdata = read_value;
  assign setup_wait = waiting;
  assign last_col = screen_last_col;
  assign last_row = screen_last_row;
  assign engine_col = class_col;
  assign engine_row = class_row;
  assign skew_threshold = skew;

endmodule
