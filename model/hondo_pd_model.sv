// Reference model of the Hondo-PD binning rules and register map.
package hondo_pd_model;

  // REGISTER MAP
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_SCREEN = 6'h02;
  localparam logic [5:0] ADDR_MAP = 6'h03;
  localparam logic [5:0] ADDR_SKEW = 6'h04;
  localparam logic [5:0] ADDR_PRIM_COUNT = 6'h08;
  localparam logic [5:0] ADDR_CULL_COUNT = 6'h09;
  localparam logic [5:0] ADDR_STALL_COUNT = 6'h0A;
  localparam logic [5:0] ADDR_RECORD_COUNT0 = 6'h10;

  localparam logic [31:0] ID_VALUE = 32'h48504401;
  localparam logic [31:0] SCREEN_RESET = 32'h01FF01FF;
  localparam logic [31:0] MAP_RESET = 32'h00543210;
  localparam logic [31:0] SKEW_RESET = 32'h00000040;

  localparam logic [31:0] SCREEN_MASK = 32'h01FF01FF;
  localparam logic [31:0] MAP_MASK = 32'h00777777;
  localparam logic [31:0] SKEW_MASK = 32'h00003FFF;

  localparam int ENGINES = 6;
  localparam int TILE_SHIFT = 13;

  typedef struct packed {
    logic [31:0] screen;
    logic [31:0] map;
    logic [31:0] skew;
    logic        map_error;
  } regs_t;

  // Result of binning one slot. range[e] is {ly1, ly0, lx1, lx0}.
  typedef struct packed {
    logic             valid;
    logic             culled;
    logic [5:0]       mask;
    logic [5:0][31:0] range;
    logic [31:0]      attr;
    logic [31:0]      id;
    logic [15:0]      state;
  } bin_t;

  // REGISTER RULES
  function automatic regs_t regs_reset();
    regs_t regs;
    regs.screen = SCREEN_RESET;
    regs.map = MAP_RESET;
    regs.skew = SKEW_RESET;
    regs.map_error = 1'b0;
    return regs;
  endfunction

  function automatic bit is_setup_addr(logic [5:0] addr);
    return addr == ADDR_SCREEN || addr == ADDR_MAP || addr == ADDR_SKEW;
  endfunction

  function automatic bit is_counter_addr(logic [5:0] addr);
    return addr == ADDR_PRIM_COUNT || addr == ADDR_CULL_COUNT || addr == ADDR_STALL_COUNT
        || (addr >= ADDR_RECORD_COUNT0 && addr < ADDR_RECORD_COUNT0 + 6);
  endfunction

  function automatic logic [2:0] map_field(logic [31:0] map, int k);
    return map[4 * k +: 3];
  endfunction

  function automatic bit map_is_permutation(logic [31:0] value);
    logic [7:0] seen;
    seen = 8'h00;
    for (int k = 0; k < 6; k++)
      seen[map_field(value, k)] = 1'b1;
    return seen == 8'h3F;
  endfunction

  // Value read at a plain or unlisted address. Counters are kept by the caller.
  function automatic logic [31:0] register_read(regs_t regs, logic [5:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_STATUS: return {31'd0, regs.map_error};
      ADDR_SCREEN: return regs.screen;
      ADDR_MAP: return regs.map;
      ADDR_SKEW: return regs.skew;
      default: return 32'd0;
    endcase
  endfunction

  function automatic regs_t register_write(regs_t regs, logic [5:0] addr, logic [31:0] data);
    regs_t next;
    next = regs;
    case (addr)
      ADDR_STATUS: begin
        if (data[0])
          next.map_error = 1'b0;
      end
      ADDR_SCREEN: next.screen = data & SCREEN_MASK;
      ADDR_MAP: begin
        if (map_is_permutation(data & MAP_MASK))
          next.map = data & MAP_MASK;
        else
          next.map_error = 1'b1;
      end
      ADDR_SKEW: next.skew = data & SKEW_MASK;
      default: ;
    endcase
    return next;
  endfunction

  function automatic int last_col(regs_t regs);
    return int'(regs.screen[8:0]);
  endfunction

  function automatic int last_row(regs_t regs);
    return int'(regs.screen[24:16]);
  endfunction

  function automatic int skew_threshold(regs_t regs);
    return int'(regs.skew[13:0]);
  endfunction

  function automatic int engine_of_class(regs_t regs, int k);
    return int'(map_field(regs.map, k));
  endfunction

  // ARITHMETIC
  function automatic int floor_div(int numerator, int divisor);
    if (numerator >= 0)
      return numerator / divisor;
    return -((-numerator + divisor - 1) / divisor);
  endfunction

  function automatic int ceil_div(int numerator, int divisor);
    return -floor_div(-numerator, divisor);
  endfunction

  function automatic int coordinate(logic [23:0] value);
    return int'($signed(value));
  endfunction

  function automatic int tile_of(int value);
    return value >>> TILE_SHIFT;
  endfunction

  function automatic int min3(int a, int b, int c);
    int m;
    m = a;
    if (b < m)
      m = b;
    if (c < m)
      m = c;
    return m;
  endfunction

  function automatic int max3(int a, int b, int c);
    int m;
    m = a;
    if (b > m)
      m = b;
    if (c > m)
      m = c;
    return m;
  endfunction

  // BINNING
  function automatic bin_t bin_slot(logic [255:0] slot, regs_t regs);
    bin_t result;
    int xs[3];
    int ys[3];
    int xmin;
    int xmax;
    int ymin;
    int ymax;
    int tx0;
    int tx1;
    int ty0;
    int ty1;
    int cx0;
    int cx1;
    int cy0;
    int cy1;
    int engine;
    bit column_hit[3];
    bit row_hit[2];

    result = '0;
    result.valid = slot[0];
    result.state = slot[31:16];
    result.id = slot[63:32];
    result.attr = slot[95:64];
    if (!slot[0])
      return result;

    for (int v = 0; v < 3; v++) begin
      xs[v] = coordinate(slot[96 + 48 * v +: 24]);
      ys[v] = coordinate(slot[120 + 48 * v +: 24]);
    end
    xmin = min3(xs[0], xs[1], xs[2]);
    xmax = max3(xs[0], xs[1], xs[2]);
    ymin = min3(ys[0], ys[1], ys[2]);
    ymax = max3(ys[0], ys[1], ys[2]);

    // empty box
    if (xmin == xmax || ymin == ymax) begin
      result.culled = 1'b1;
      return result;
    end

    // tile box and screen cull
    tx0 = tile_of(xmin);
    tx1 = tile_of(xmax);
    ty0 = tile_of(ymin);
    ty1 = tile_of(ymax);
    if (tx1 < 0 || ty1 < 0 || tx0 > last_col(regs) || ty0 > last_row(regs)) begin
      result.culled = 1'b1;
      return result;
    end

    // clip to the screen
    cx0 = tx0 < 0 ? 0 : tx0;
    cx1 = tx1 > last_col(regs) ? last_col(regs) : tx1;
    cy0 = ty0 < 0 ? 0 : ty0;
    cy1 = ty1 > last_row(regs) ? last_row(regs) : ty1;

    // classes covered
    for (int c = 0; c < 3; c++)
      column_hit[c] = 1'b0;
    for (int r = 0; r < 2; r++)
      row_hit[r] = 1'b0;
    for (int col = cx0; col <= cx1 && col < cx0 + 3; col++)
      column_hit[col % 3] = 1'b1;
    for (int row = cy0; row <= cy1 && row < cy0 + 2; row++)
      row_hit[row % 2] = 1'b1;

    // one record for each covered class
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 3; c++) begin
        if (column_hit[c] && row_hit[r]) begin
          engine = engine_of_class(regs, c + 3 * r);
          result.mask[engine] = 1'b1;
          result.range[engine][7:0] = 8'(ceil_div(cx0 - c, 3));
          result.range[engine][15:8] = 8'(floor_div(cx1 - c, 3));
          result.range[engine][23:16] = 8'(ceil_div(cy0 - r, 2));
          result.range[engine][31:24] = 8'(floor_div(cy1 - r, 2));
        end
      end
    end
    return result;
  endfunction

  // RECORDS
  function automatic logic [127:0] make_record(bin_t binned, int engine, logic [15:0] sequence_number);
    logic [127:0] record;
    record[31:0] = binned.attr;
    record[63:32] = binned.id;
    record[79:64] = sequence_number;
    record[95:80] = binned.state;
    record[127:96] = binned.range[engine];
    return record;
  endfunction

  // SLOTS
  function automatic logic [255:0] make_slot(logic valid, logic [15:0] state, logic [31:0] id,
                                             logic [31:0] attr, int x0, int y0, int x1, int y1,
                                             int x2, int y2);
    logic [255:0] slot;
    slot = '0;
    slot[0] = valid;
    slot[31:16] = state;
    slot[63:32] = id;
    slot[95:64] = attr;
    slot[119:96] = 24'(x0);
    slot[143:120] = 24'(y0);
    slot[167:144] = 24'(x1);
    slot[191:168] = 24'(y1);
    slot[215:192] = 24'(x2);
    slot[239:216] = 24'(y2);
    return slot;
  endfunction

endpackage
