module hondo_pd_tb;
  import hondo_pd_model::*;

  // SETTINGS
  localparam int OUTCOMES = 64;
  localparam int RING = 512;
  localparam int ACK_BOUND = 10;        // clk_reg cycles from reg_req to reg_ack, every engine ready
  localparam real REG_PERIOD = 10.0;
  localparam int ERROR_LIMIT = 20;
  localparam int TILE = 8192;
  localparam int EDGE_SKEWS [5] = '{0, 2, 5, 10, 64};
  localparam int WB_DEPTH = 6;          // depth of the frozen RTL
  localparam int CAPACITY = 128 + WB_DEPTH + 3;
  localparam int RELEASE_STEPS = 14;
  localparam int FALLBACK_SKEW = 8;

  typedef struct packed {
    logic [127:0] data;
    logic [63:0]  sequence_number;      // unwrapped, for the skew check
    logic [31:0]  skew_allowed;
    logic [31:0]  culls_before;
    logic [63:0]  take_cycle;
  } expect_t;

  typedef enum int {
    SOURCE_OFF,
    SOURCE_PATTERN,
    SOURCE_RANDOM,
    SOURCE_CULLED
  } source_mode_t;

  typedef enum int {
    READY_ALWAYS,
    READY_STOP,
    READY_RANDOM,
    READY_BURST
  } ready_mode_t;

  typedef enum int {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_RELEASE
  } host_state_t;

  string test_name;
  real core_period = 0.0;             // set from +period_ns before the clocks start
  real reset_minimum;
  realtime watchdog_ns;
  int errors;
  longint unsigned rng_state;

  // PINS
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic prim_in_valid;
  logic prim_in_ready;
  logic [511:0] prim_in_data;
  logic [5:0] eng_valid;
  logic [5:0] eng_ready;
  logic [5:0][127:0] eng_data;
  logic l2_in_valid;
  logic [511:0] l2_in_data;
  logic l2_out_valid;
  logic [511:0] l2_out_data;
  logic reg_req;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  hondo_pd dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .prim_in_valid(prim_in_valid),
    .prim_in_ready(prim_in_ready),
    .prim_in_data(prim_in_data),
    .eng0_valid(eng_valid[0]),
    .eng0_ready(eng_ready[0]),
    .eng0_data(eng_data[0]),
    .eng1_valid(eng_valid[1]),
    .eng1_ready(eng_ready[1]),
    .eng1_data(eng_data[1]),
    .eng2_valid(eng_valid[2]),
    .eng2_ready(eng_ready[2]),
    .eng2_data(eng_data[2]),
    .eng3_valid(eng_valid[3]),
    .eng3_ready(eng_ready[3]),
    .eng3_data(eng_data[3]),
    .eng4_valid(eng_valid[4]),
    .eng4_ready(eng_ready[4]),
    .eng4_data(eng_data[4]),
    .eng5_valid(eng_valid[5]),
    .eng5_ready(eng_ready[5]),
    .eng5_data(eng_data[5]),
    .l2_in_valid(l2_in_valid),
    .l2_in_data(l2_in_data),
    .l2_out_valid(l2_out_valid),
    .l2_out_data(l2_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors == ERROR_LIMIT)
      finish_run();
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return int'(longint'(low) + longint'(random32() % span));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  // OUTCOMES
  // The exact cycle at which a waiting setup write is applied, and whether an
  // access cut by a reset was applied, cannot be seen at the ports. Each
  // outcome that the specification allows is kept as a model state of its
  // own, and outputs and reads discard those that disagree.
  int              outcome_limit;     // a variable, so that loops over outcomes stay rolled
  bit              outcome_live [OUTCOMES];
  regs_t           outcome_regs [OUTCOMES];
  longint unsigned outcome_next [OUTCOMES];
  longint unsigned outcome_culls [OUTCOMES];
  longint unsigned outcome_culls_low [OUTCOMES];
  bit              outcome_applied [OUTCOMES];
  realtime         outcome_old_take [OUTCOMES];
  // Expected records of outcome h for engine e, in a ring at h * 6 + e. Arrays
  // of queues are avoided, since Verilator 5.046 loses entries when one is
  // pushed through a variable index.
  expect_t         ring [OUTCOMES * 6][RING];
  int              ring_head [OUTCOMES * 6];
  int              ring_count [OUTCOMES * 6];

  function automatic int queue_size(int h, int e);
    return ring_count[h * 6 + e];
  endfunction

  function automatic expect_t queue_at(int h, int e, int i);
    return ring[h * 6 + e][(ring_head[h * 6 + e] + i) % RING];
  endfunction

  function automatic void queue_push(int h, int e, expect_t item);
    int k;
    k = h * 6 + e;
    if (ring_count[k] == RING) begin
      fail($sformatf("more than %0d records outstanding for engine %0d", RING, e));
      return;
    end
    ring[k][(ring_head[k] + ring_count[k]) % RING] = item;
    ring_count[k]++;
  endfunction

  function automatic void queue_pop(int h, int e);
    int k;
    k = h * 6 + e;
    if (ring_count[k] > 0) begin
      ring_head[k] = (ring_head[k] + 1) % RING;
      ring_count[k]--;
    end
  endfunction

  function automatic void queue_clear(int h, int e);
    ring_head[h * 6 + e] = 0;
    ring_count[h * 6 + e] = 0;
  endfunction

  function automatic void queue_copy(int h, int source, int e);
    for (int i = 0; i < ring_count[source * 6 + e]; i++)
      ring[h * 6 + e][i] = queue_at(source, e, i);
    ring_head[h * 6 + e] = 0;
    ring_count[h * 6 + e] = ring_count[source * 6 + e];
  endfunction

  bit              pending_open;      // a setup write may still be applied
  bit              pending_dropped;   // its request was cut by rst_reg_n
  logic [5:0]      pending_addr;
  logic [31:0]     pending_data;

  function automatic int outcome_count();
    int count;
    count = 0;
    for (int h = 0; h < outcome_limit; h++)
      if (outcome_live[h])
        count++;
    return count;
  endfunction

  function automatic int outcome_first();
    for (int h = 0; h < outcome_limit; h++)
      if (outcome_live[h])
        return h;
    return -1;
  endfunction

  function automatic void outcome_kill(int h);
    outcome_live[h] = 1'b0;
    for (int e = 0; e < 6; e++)
      queue_clear(h, e);
  endfunction

  function automatic int outcome_fork(int source);
    for (int h = 0; h < outcome_limit; h++) begin
      if (!outcome_live[h]) begin
        outcome_live[h] = 1'b1;
        outcome_regs[h] = outcome_regs[source];
        outcome_next[h] = outcome_next[source];
        outcome_culls[h] = outcome_culls[source];
        outcome_culls_low[h] = outcome_culls_low[source];
        outcome_applied[h] = outcome_applied[source];
        outcome_old_take[h] = outcome_old_take[source];
        for (int e = 0; e < 6; e++)
          queue_copy(h, source, e);
        return h;
      end
    end
    fail("bench limit: too many open outcomes of setup writes");
    return source;
  endfunction

  function automatic bit outcome_equal(int a, int b);
    if (outcome_regs[a] != outcome_regs[b] || outcome_next[a] != outcome_next[b] || outcome_culls[a] != outcome_culls[b])
      return 1'b0;
    for (int e = 0; e < 6; e++) begin
      if (queue_size(a, e) != queue_size(b, e))
        return 1'b0;
      for (int i = 0; i < queue_size(a, e); i++)
        if (queue_at(a, e, i) != queue_at(b, e, i))
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // Equal outcomes merge. The earlier take under the old setup is kept, which
  // only widens what a later reg_ack accepts.
  function automatic void outcome_merge();
    for (int a = 0; a < outcome_limit; a++) begin
      if (!outcome_live[a])
        continue;
      for (int b = a + 1; b < outcome_limit; b++) begin
        if (outcome_live[b] && outcome_applied[a] == outcome_applied[b] && outcome_equal(a, b)) begin
          if (outcome_culls_low[b] < outcome_culls_low[a])
            outcome_culls_low[a] = outcome_culls_low[b];
          if (outcome_old_take[b] < outcome_old_take[a])
            outcome_old_take[a] = outcome_old_take[b];
          outcome_kill(b);
        end
      end
    end
  endfunction

  function automatic longint unsigned position_min(int h);
    longint unsigned minimum;
    minimum = outcome_next[h];
    for (int e = 0; e < 6; e++)
      if (queue_size(h, e) > 0 && queue_at(h, e, 0).sequence_number < minimum)
        minimum = queue_at(h, e, 0).sequence_number;
    return minimum;
  endfunction

  // CORE STATE SEEN AT THE PORTS
  longint unsigned core_cycle;
  realtime         core_edge_time;
  int              core_low_edges;
  int              core_high_edges;
  bit              core_was_reset;
  bit              core_checking;
  bit              taken_flag;
  bit [5:0]        held;
  logic [5:0][127:0] held_data;
  longint unsigned last_valid_take;
  longint unsigned prims_taken_total;
  longint unsigned prim_count;
  longint unsigned stall_low;
  longint unsigned stall_high;
  longint unsigned record_count [6];
  longint unsigned records_total;
  int              ready_low_run;
  bit              setup_watch;       // count the low runs of prim_in_ready
  bit              ready_was_high;
  int              ready_low_runs;
  bit              latency_on;
  int              latency_min;
  int              latency_max;
  int              latency_samples;
  longint unsigned core_resets_seen;

  // stimulus
  source_mode_t    source_mode;
  longint          source_budget;     // pairs left to generate, or -1
  int              source_pattern [$]; // engine per slot, -1 for an empty slot, 6 for a culled one
  int              source_position;
  regs_t           source_regs;       // setup used to aim primitives
  logic [31:0]     next_id;
  logic [511:0]    pair_queue [$];
  int              idle_percent;
  ready_mode_t     ready_mode [6];
  int              ready_percent [6];
  int              burst_left [6];
  bit              burst_on [6];
  bit              l2_on;
  int              l2_percent;

  // L2 check
  bit              l2_history_valid [2];
  logic [511:0]    l2_history_data [2];
  int              l2_samples;
  bit              l2_any;
  logic [511:0]    l2_last;
  longint unsigned l2_beats;

  // REGISTER PORT STATE
  host_state_t     host_state;
  bit              host_abort;
  bit              reset_moves_pins;  // a port reset also drives new reg_write, reg_addr and reg_wdata
  bit              reg_hold;          // no access may start
  int              reg_low_edges;
  int              reg_high_edges;
  bit              reg_was_reset;
  bit              reg_checking;
  realtime         reg_edge_time;
  realtime         reg_edge_previous;
  realtime         reg_negedge_time;
  bit              ack_sample;
  logic [31:0]     rdata_sample;
  logic [31:0]     rdata_before;
  bit              ack_before;
  bit              rdata_held;        // reg_rdata has carried an access's data
  int              edges_since_request;
  bit              ack_seen;
  realtime         ack_rise_time;
  int              ack_edges;
  logic [31:0]     ack_data;
  typedef struct packed {
    logic        write;
    logic [5:0]  addr;
    logic [31:0] data;
    logic [31:0] bound;
  } host_request_t;

  host_request_t   host_requests [$];
  int              host_issued;
  int              host_finished;
  bit              host_busy;
  bit              host_locked;
  logic            access_write;
  logic [5:0]      access_addr;
  logic [31:0]     access_data;
  bit              access_crossed_reset;
  logic [31:0]     access_values [$];
  longint unsigned access_low;
  longint unsigned access_high_before;
  longint unsigned access_high_after;
  int              accesses_done;
  int              ack_cycles_max;    // over accesses with every engine ready

  // COUNTERS
  function automatic longint unsigned counter_low(logic [5:0] addr, int h);
    if (addr == ADDR_PRIM_COUNT)
      return prim_count;
    if (addr == ADDR_CULL_COUNT)
      return outcome_culls_low[h];
    if (addr == ADDR_STALL_COUNT)
      return stall_low;
    return record_count[addr - ADDR_RECORD_COUNT0];
  endfunction

  function automatic longint unsigned counter_high(logic [5:0] addr, int h);
    if (addr == ADDR_PRIM_COUNT)
      return prim_count;
    if (addr == ADDR_CULL_COUNT)
      return outcome_culls[h];
    if (addr == ADDR_STALL_COUNT)
      return stall_high;
    return record_count[addr - ADDR_RECORD_COUNT0];
  endfunction

  function automatic longint unsigned counter_low_all(logic [5:0] addr);
    longint unsigned value;
    value = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int h = 0; h < outcome_limit; h++)
      if (outcome_live[h] && counter_low(addr, h) < value)
        value = counter_low(addr, h);
    return value;
  endfunction

  function automatic longint unsigned counter_high_all(logic [5:0] addr);
    longint unsigned value;
    value = 0;
    for (int h = 0; h < outcome_limit; h++)
      if (outcome_live[h] && counter_high(addr, h) > value)
        value = counter_high(addr, h);
    return value;
  endfunction

  // MODEL UPDATES
  function automatic void bin_into(int h, logic [255:0] slot);
    bin_t binned;
    longint unsigned allowed;
    binned = bin_slot(slot, outcome_regs[h]);
    if (!binned.valid)
      return;
    if (binned.culled) begin
      outcome_culls[h]++;
      return;
    end
    allowed = skew_threshold(outcome_regs[h]);
    if (pending_open && pending_addr == ADDR_SKEW && longint'(pending_data & SKEW_MASK) > allowed)
      allowed = pending_data & SKEW_MASK;
    for (int e = 0; e < 6; e++) begin
      if (binned.mask[e]) begin
        expect_t item;
        item.data = make_record(binned, e, outcome_next[h][15:0]);
        item.sequence_number = outcome_next[h];
        item.skew_allowed = 32'(allowed);
        item.culls_before = 32'(outcome_culls[h]);
        item.take_cycle = core_cycle;
        queue_push(h, e, item);
      end
    end
    outcome_next[h]++;
  endfunction

  function automatic void take_pair(logic [511:0] pair);
    bit has_valid;
    bit may_switch;
    bit snapshot [OUTCOMES];
    has_valid = pair[0] || pair[256];
    // a pair boundary needs an idle cycle at the input, since IN is full in between
    may_switch = pending_open && has_valid && core_cycle - last_valid_take >= 2;
    for (int h = 0; h < outcome_limit; h++)
      snapshot[h] = outcome_live[h];
    if (may_switch) begin
      for (int h = 0; h < outcome_limit; h++) begin
        if (snapshot[h] && !outcome_applied[h]) begin
          int n;
          n = outcome_fork(h);
          outcome_regs[n] = register_write(outcome_regs[n], pending_addr, pending_data);
          outcome_applied[n] = 1'b1;
        end
      end
    end
    for (int h = 0; h < outcome_limit; h++) begin
      if (outcome_live[h]) begin
        if (pending_open && has_valid && !outcome_applied[h])
          outcome_old_take[h] = $realtime;
        bin_into(h, pair[255:0]);
        bin_into(h, pair[511:256]);
      end
    end
    if (has_valid)
      last_valid_take = core_cycle;
    if (pending_open && outcome_count() > 4)
      outcome_merge();
    prim_count += 64'(pair[0]) + 64'(pair[256]);
    prims_taken_total += 64'(pair[0]) + 64'(pair[256]);
  endfunction

  function automatic string describe_head(int h, int e);
    if (h < 0)
      return "no outcome left";
    if (queue_size(h, e) == 0)
      return "no record expected";
    return $sformatf("expected %h (sequence %0d)", queue_at(h, e, 0).data,
                     queue_at(h, e, 0).sequence_number);
  endfunction

  // Furthest a record may be ahead of the slowest engine: SKEW + 1, or 7 if that is more.
  function automatic longint unsigned skew_reach(logic [31:0] threshold);
    return threshold + 1 > 7 ? longint'(threshold) + 1 : 7;
  endfunction

  function automatic void check_output(int e, logic [127:0] data, bit first);
    bit agrees [OUTCOMES];
    int agreeing;
    bit skew_ok;
    int leading;
    agreeing = 0;
    for (int h = 0; h < outcome_limit; h++) begin
      agrees[h] = outcome_live[h] && queue_size(h, e) > 0 && queue_at(h, e, 0).data == data;
      if (agrees[h])
        agreeing++;
    end
    if (agreeing == 0) begin
      leading = outcome_first();
      fail($sformatf("eng%0d_data %h is not the next record, %s", e, data, describe_head(leading, e)));
      return;
    end
    for (int h = 0; h < outcome_limit; h++)
      if (outcome_live[h] && !agrees[h])
        outcome_kill(h);
    if (!first)
      return;
    skew_ok = 1'b0;
    for (int h = 0; h < outcome_limit; h++) begin
      if (outcome_live[h]) begin
        expect_t head;
        head = queue_at(h, e, 0);
        if (head.sequence_number <= position_min(h) + skew_reach(head.skew_allowed))
          skew_ok = 1'b1;
        if (head.culls_before > outcome_culls_low[h])
          outcome_culls_low[h] = head.culls_before;
      end
    end
    leading = outcome_first();
    if (!skew_ok)
      fail($sformatf("eng%0d record %0d is %0d ahead of the slowest engine, limit %0d", e,
                     queue_at(leading, e, 0).sequence_number,
                     queue_at(leading, e, 0).sequence_number - position_min(leading),
                     skew_reach(queue_at(leading, e, 0).skew_allowed)));
    if (latency_on) begin
      int latency;
      latency = int'(core_cycle - 1 - queue_at(leading, e, 0).take_cycle);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      latency_samples++;
    end
  endfunction

  function automatic void record_taken(int e);
    for (int h = 0; h < outcome_limit; h++)
      if (outcome_live[h] && queue_size(h, e) > 0)
        queue_pop(h, e);
    record_count[e]++;
    records_total++;
  endfunction

  function automatic void note_core_reset();
    if (!host_busy)
      return;
    if (!access_write) begin
      if (is_counter_addr(access_addr)) begin
        if (!access_crossed_reset)
          access_high_before = counter_high_all(access_addr);
        else if (counter_high_all(access_addr) > access_high_after)
          access_high_after = counter_high_all(access_addr);
      end else begin
        access_values.push_back(register_read(regs_reset(), access_addr));
      end
    end
    access_crossed_reset = 1'b1;
  endfunction

  function automatic void core_reset_model();
    note_core_reset();
    for (int h = 0; h < outcome_limit; h++) begin
      if (outcome_live[h]) begin
        outcome_regs[h] = regs_reset();
        outcome_next[h] = 0;
        outcome_culls[h] = 0;
        outcome_culls_low[h] = 0;
        outcome_applied[h] = 1'b0;
        outcome_old_take[h] = -1.0;
        for (int e = 0; e < 6; e++)
          queue_clear(h, e);
      end
    end
    prim_count = 0;
    stall_low = 0;
    stall_high = 0;
    for (int e = 0; e < 6; e++)
      record_count[e] = 0;
    source_regs = regs_reset();
    core_resets_seen++;
    outcome_merge();
  endfunction

  // REGISTER ACCESS CHECKS
  function automatic void access_begin(logic write, logic [5:0] addr, logic [31:0] data);
    host_busy = 1'b1;
    access_write = write;
    access_addr = addr;
    access_data = data;
    access_crossed_reset = 1'b0;
    access_values.delete();
    access_low = 0;
    access_high_before = 0;
    access_high_after = 0;
    if (!write) begin
      if (is_counter_addr(addr)) begin
        access_low = counter_low_all(addr);
      end else begin
        for (int h = 0; h < outcome_limit; h++)
          if (outcome_live[h])
            access_values.push_back(register_read(outcome_regs[h], addr));
      end
    end else if (is_setup_addr(addr)) begin
      pending_open = 1'b1;
      pending_dropped = 1'b0;
      pending_addr = addr;
      pending_data = data;
      for (int h = 0; h < outcome_limit; h++) begin
        outcome_applied[h] = 1'b0;
        outcome_old_take[h] = -1.0;
      end
    end
  endfunction

  function automatic void close_setup(realtime ack_time);
    bit keep [OUTCOMES];
    int kept;
    kept = 0;
    for (int h = 0; h < outcome_limit; h++) begin
      keep[h] = outcome_live[h] && (access_crossed_reset || outcome_old_take[h] < ack_time);
      if (keep[h])
        kept++;
    end
    if (kept == 0) begin
      fail($sformatf("a pair taken after reg_ack rose for the write of %h to 0x%02h was binned with the old setup",
                     pending_data, pending_addr));
      for (int h = 0; h < outcome_limit; h++)
        keep[h] = outcome_live[h];
    end
    for (int h = 0; h < outcome_limit; h++) begin
      if (outcome_live[h] && !keep[h]) begin
        outcome_kill(h);
      end else if (outcome_live[h] && !outcome_applied[h]) begin
        if (access_crossed_reset) begin
          int n;
          n = outcome_fork(h);
          outcome_regs[n] = register_write(outcome_regs[n], pending_addr, pending_data);
          outcome_applied[n] = 1'b1;
        end else begin
          outcome_regs[h] = register_write(outcome_regs[h], pending_addr, pending_data);
          outcome_applied[h] = 1'b1;
        end
      end
    end
    pending_open = 1'b0;
    outcome_merge();
  endfunction

  function automatic void access_end(logic [31:0] data, realtime ack_time);
    host_busy = 1'b0;
    accesses_done++;
    if (!access_write) begin
      if (is_counter_addr(access_addr)) begin
        longint unsigned high_now;
        bit ok;
        high_now = counter_high_all(access_addr);
        if (!access_crossed_reset)
          ok = longint'(data) >= access_low && longint'(data) <= high_now;
        else
          ok = (longint'(data) >= access_low && longint'(data) <= access_high_before)
               || longint'(data) <= access_high_after || longint'(data) <= high_now;
        if (!ok)
          fail($sformatf("counter 0x%02h read %0d, expected %0d to %0d", access_addr, data, access_low, high_now));
      end else begin
        bit found;
        int kept;
        for (int h = 0; h < outcome_limit; h++)
          if (outcome_live[h])
            access_values.push_back(register_read(outcome_regs[h], access_addr));
        found = 1'b0;
        foreach (access_values[i])
          if (access_values[i] == data)
            found = 1'b1;
        if (!found) begin
          fail($sformatf("register 0x%02h read %h, expected %h", access_addr, data, access_values[0]));
        end else if (!access_crossed_reset) begin
          kept = 0;
          for (int h = 0; h < outcome_limit; h++)
            if (outcome_live[h] && register_read(outcome_regs[h], access_addr) == data)
              kept++;
          if (kept > 0)
            for (int h = 0; h < outcome_limit; h++)
              if (outcome_live[h] && register_read(outcome_regs[h], access_addr) != data)
                outcome_kill(h);
        end
      end
    end else begin
      if (data != 32'd0)
        fail($sformatf("reg_rdata is %h after a write to 0x%02h, expected 0", data, access_addr));
      if (is_setup_addr(access_addr)) begin
        close_setup(ack_time);
      end else if (access_addr == ADDR_STATUS) begin
        for (int h = 0; h < outcome_limit; h++)
          if (outcome_live[h])
            outcome_regs[h] = register_write(outcome_regs[h], access_addr, access_data);
      end
    end
    outcome_merge();
  endfunction

  function automatic void access_abort();
    if (!host_busy)
      return;
    host_busy = 1'b0;
    if (access_write && is_setup_addr(access_addr)) begin
      pending_dropped = 1'b1;
    end else if (access_write && access_addr == ADDR_STATUS && access_data[0]) begin
      bit snapshot [OUTCOMES];
      for (int h = 0; h < outcome_limit; h++)
        snapshot[h] = outcome_live[h];
      for (int h = 0; h < outcome_limit; h++) begin
        if (snapshot[h] && outcome_regs[h].map_error) begin
          int n;
          n = outcome_fork(h);
          outcome_regs[n].map_error = 1'b0;
        end
      end
    end
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    wait (core_period > 0.0);
    fork
      begin
        int high_ps;
        int low_ps;
        high_ps = int'(core_period * 500.0);
        low_ps = int'(core_period * 1000.0) - high_ps;
        forever begin
          #(real'(low_ps) / 1000.0);
          clk_core = 1'b1;
          #(real'(high_ps) / 1000.0);
          clk_core = 1'b0;
        end
      end
      begin
        #(real'(random_range(1, 9999)) / 1000.0);
        forever begin
          clk_reg = 1'b1;
          #(REG_PERIOD / 2.0);
          clk_reg = 1'b0;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none
  end

  // CORE MONITOR
  always @(posedge clk_core) begin : core_monitor
    bit in_valid;
    bit in_ready;
    logic [511:0] in_data;
    logic [5:0] valid;
    logic [5:0] ready;
    logic [5:0][127:0] data;
    bit out_valid_l2;
    logic [511:0] out_data_l2;
    bit effect;
    bit window;
    bit uncertain;

    in_valid = prim_in_valid;
    in_ready = prim_in_ready;
    in_data = prim_in_data;
    valid = eng_valid;
    ready = eng_ready;
    data = eng_data;
    out_valid_l2 = l2_out_valid;
    out_data_l2 = l2_out_data;
    core_edge_time = $realtime;
    core_cycle++;

    // reset edges
    effect = 1'b0;
    window = 1'b0;
    uncertain = 1'b0;
    if (!rst_core_n) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges == 3) begin
        effect = 1'b1;
        core_was_reset = 1'b1;
      end
      if (core_low_edges >= 4)
        window = 1'b1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_was_reset) begin
        if (core_high_edges <= 3) begin
          window = 1'b1;
          uncertain = 1'b1;
        end else begin
          core_was_reset = 1'b0;
        end
      end
    end

    // L2 return bus
    if (l2_samples >= 2) begin
      if (out_valid_l2 !== l2_history_valid[1]) begin
        fail($sformatf("l2_out_valid is %b, l2_in_valid two cycles earlier was %b", out_valid_l2, l2_history_valid[1]));
      end else if (l2_history_valid[1]) begin
        if (out_data_l2 !== l2_history_data[1])
          fail("l2_out_data differs from l2_in_data two cycles earlier");
        l2_last = l2_history_data[1];
        l2_any = 1'b1;
        l2_beats++;
      end else if (l2_any && out_data_l2 !== l2_last) begin
        fail("l2_out_data does not hold the last beat");
      end
    end
    l2_history_valid[1] = l2_history_valid[0];
    l2_history_data[1] = l2_history_data[0];
    l2_history_valid[0] = l2_in_valid;
    l2_history_data[0] = l2_in_data;
    l2_samples++;

    if (core_checking) begin
      if (window) begin
        if (in_ready)
          fail("prim_in_ready is high during the core reset");
        for (int e = 0; e < 6; e++)
          if (valid[e])
            fail($sformatf("eng%0d_valid is high during the core reset", e));
        if (in_valid && !in_ready && uncertain)
          stall_high++;
        held = '0;
        ready_low_run = 0;
      end else begin
        // engine outputs
        for (int e = 0; e < 6; e++) begin
          if (held[e] && (!valid[e] || data[e] != held_data[e]))
            fail($sformatf("eng%0d changed before its record was taken", e));
          if (valid[e]) begin
            check_output(e, data[e], !held[e]);
            if (ready[e])
              record_taken(e);
          end
          held[e] = valid[e] && !ready[e];
          held_data[e] = data[e];
        end

        // primitive input
        if (in_valid && in_ready) begin
          take_pair(in_data);
          taken_flag = 1'b1;
        end
        if (in_valid && !in_ready) begin
          stall_low++;
          stall_high++;
        end

        // the input must recover with every engine ready
        if (in_valid && !in_ready && ready == 6'h3F && !pending_open)
          ready_low_run++;
        else
          ready_low_run = 0;
        if (ready_low_run == 1000)
          fail("prim_in_ready stays low for 1000 cycles with every engine ready");

        // low runs of the input during a setup write
        if (setup_watch) begin
          if (!in_ready && ready_was_high)
            ready_low_runs++;
          ready_was_high = in_ready;
        end
      end
    end
    if (effect) begin
      core_reset_model();
      held = '0;
      taken_flag = 1'b0;
      core_checking = 1'b1;
    end
    if (core_checking && core_cycle % 128 == 0 && outcome_count() > 1)
      outcome_merge();
  end

  // STIMULUS
  function automatic logic [255:0] finish_slot(logic [255:0] slot);
    slot[15:1] = random32();
    slot[255:240] = random32();
    return slot;
  endfunction

  function automatic logic [255:0] empty_slot();
    logic [255:0] slot;
    slot = random512();
    slot[0] = 1'b0;
    return slot;
  endfunction

  function automatic int clamp_tile(int value);
    if (value < -1024)
      return -1024;
    if (value > 1023)
      return 1023;
    return value;
  endfunction

  function automatic void span_values(int low_tile, int high_tile, output int lowest, output int highest,
                                      output int middle);
    lowest = low_tile * TILE + random_range(0, TILE - 1);
    highest = high_tile * TILE + random_range(0, TILE - 1);
    if (low_tile == high_tile) begin
      if (lowest > highest) begin
        int swap;
        swap = lowest;
        lowest = highest;
        highest = swap;
      end
      if (lowest == highest) begin
        if ((highest & (TILE - 1)) != TILE - 1)
          highest = highest + 1;
        else
          lowest = lowest - 1;
      end
    end
    middle = random_range(lowest, highest);
  endfunction

  function automatic logic [255:0] box_slot(int tx0, int ty0, int tx1, int ty1);
    int xs[3];
    int ys[3];
    int order;
    int x_order[3];
    int y_order[3];
    tx0 = clamp_tile(tx0);
    tx1 = clamp_tile(tx1);
    ty0 = clamp_tile(ty0);
    ty1 = clamp_tile(ty1);
    if (tx0 > tx1) begin
      int swap;
      swap = tx0;
      tx0 = tx1;
      tx1 = swap;
    end
    if (ty0 > ty1) begin
      int swap;
      swap = ty0;
      ty0 = ty1;
      ty1 = swap;
    end
    span_values(tx0, tx1, xs[0], xs[1], xs[2]);
    span_values(ty0, ty1, ys[0], ys[1], ys[2]);
    order = random_range(0, 5);
    x_order = '{order % 3, (order + 1 + order / 3) % 3, (order + 2 - order / 3) % 3};
    order = random_range(0, 5);
    y_order = '{order % 3, (order + 1 + order / 3) % 3, (order + 2 - order / 3) % 3};
    next_id++;
    return finish_slot(make_slot(1'b1, 16'(random32()), next_id, random32(),
                                 xs[x_order[0]], ys[y_order[0]], xs[x_order[1]], ys[y_order[1]],
                                 xs[x_order[2]], ys[y_order[2]]));
  endfunction

  function automatic logic [255:0] culled_slot();
    int col_last;
    int row_last;
    int pick;
    col_last = last_col(source_regs);
    row_last = last_row(source_regs);
    pick = random_range(0, 3);
    if (pick == 0)
      return box_slot(random_range(-1024, -2), random_range(-4, row_last), -1, random_range(0, row_last));
    if (pick == 1)
      return box_slot(random_range(0, col_last), random_range(-1024, -2), random_range(0, col_last), -1);
    if (pick == 2)
      return box_slot(col_last + 1, random_range(0, row_last), random_range(col_last + 1, 1023), random_range(0, row_last));
    return box_slot(random_range(0, col_last), row_last + 1, random_range(0, col_last), random_range(row_last + 1, 1023));
  endfunction

  function automatic logic [255:0] engine_slot(int engine);
    int col_last;
    int row_last;
    int choices [$];
    int k;
    int c;
    int r;
    int tx;
    int ty;
    col_last = last_col(source_regs);
    row_last = last_row(source_regs);
    for (int i = 0; i < 6; i++)
      if (engine_of_class(source_regs, i) == engine && i % 3 <= col_last && i / 3 <= row_last)
        choices.push_back(i);
    if (choices.size() == 0)
      return culled_slot();
    k = choices[random_range(0, choices.size() - 1)];
    c = k % 3;
    r = k / 3;
    tx = c + 3 * random_range(0, (col_last - c) / 3);
    ty = r + 2 * random_range(0, (row_last - r) / 2);
    return box_slot(tx, ty, tx, ty);
  endfunction

  function automatic logic [255:0] degenerate_slot();
    logic [255:0] slot;
    int x;
    int y;
    x = random_range(-100000, 200000);
    y = random_range(-100000, 200000);
    next_id++;
    if (chance(50))
      slot = make_slot(1'b1, 16'(random32()), next_id, random32(), x, y, x, y + random_range(1, 90000), x,
                       y - random_range(0, 5000));
    else
      slot = make_slot(1'b1, 16'(random32()), next_id, random32(), x, y, x + random_range(1, 90000), y,
                       x - random_range(0, 5000), y);
    return finish_slot(slot);
  endfunction

  function automatic logic [255:0] random_slot();
    int col_last;
    int row_last;
    int pick;
    int tx;
    int ty;
    col_last = last_col(source_regs);
    row_last = last_row(source_regs);
    pick = random_range(0, 99);
    if (pick < 5)
      return empty_slot();
    if (pick < 40) begin
      tx = random_range(0, col_last);
      ty = random_range(0, row_last);
      return box_slot(tx, ty, tx, ty);
    end
    if (pick < 60) begin
      tx = random_range(0, col_last);
      ty = random_range(0, row_last);
      return box_slot(tx, ty, tx + random_range(0, 4), ty + random_range(0, 3));
    end
    if (pick < 65) begin
      tx = random_range(0, col_last);
      ty = random_range(0, row_last);
      return box_slot(tx, ty, tx + random_range(0, col_last + 1), ty + random_range(0, row_last + 1));
    end
    if (pick < 72)
      return box_slot(random_range(-6, 0), random_range(-6, 0), random_range(0, 4), random_range(0, 4));
    if (pick < 78)
      return culled_slot();
    if (pick < 84)
      return degenerate_slot();
    if (pick < 92) begin
      tx = col_last - random_range(0, 2);
      ty = row_last - random_range(0, 2);
      return box_slot(tx, ty, col_last + random_range(0, 2), row_last + random_range(0, 2));
    end
    next_id++;
    return finish_slot(make_slot(1'b1, 16'(random32()), next_id, random32(),
                                 int'($signed(random32()) >>> 8), int'($signed(random32()) >>> 8),
                                 int'($signed(random32()) >>> 8), int'($signed(random32()) >>> 8),
                                 int'($signed(random32()) >>> 8), int'($signed(random32()) >>> 8)));
  endfunction

  function automatic logic [255:0] coded_slot(int code);
    if (code < 0)
      return empty_slot();
    if (code >= 6)
      return culled_slot();
    return engine_slot(code);
  endfunction

  function automatic logic [511:0] generate_pair();
    int a;
    int b;
    case (source_mode)
      SOURCE_PATTERN: begin
        a = source_pattern[source_position];
        b = source_pattern[source_position + 1];
        source_position += 2;
        if (source_position >= source_pattern.size())
          source_position = 0;
        return {coded_slot(b), coded_slot(a)};
      end
      SOURCE_CULLED: return {culled_slot(), culled_slot()};
      default: return {random_slot(), random_slot()};
    endcase
  endfunction

  // CORE DRIVER
  always @(negedge clk_core) begin : core_driver
    while (source_mode != SOURCE_OFF && pair_queue.size() < 4) begin
      pair_queue.push_back(generate_pair());
      if (source_budget > 0) begin
        source_budget--;
        if (source_budget == 0)
          source_mode = SOURCE_OFF;
      end
    end
    if (!prim_in_valid || taken_flag) begin
      taken_flag = 1'b0;
      if (pair_queue.size() > 0 && !chance(idle_percent)) begin
        prim_in_data = pair_queue.pop_front();
        prim_in_valid = 1'b1;
      end else begin
        prim_in_valid = 1'b0;
        prim_in_data = {empty_slot(), empty_slot()};
      end
    end
    for (int e = 0; e < 6; e++) begin
      case (ready_mode[e])
        READY_ALWAYS: eng_ready[e] = 1'b1;
        READY_STOP: eng_ready[e] = 1'b0;
        READY_RANDOM: eng_ready[e] = chance(ready_percent[e]);
        default: begin
          if (burst_left[e] <= 0) begin
            burst_on[e] = !burst_on[e];
            burst_left[e] = random_range(1, 40);
          end
          burst_left[e]--;
          eng_ready[e] = burst_on[e];
        end
      endcase
    end
    if (l2_on) begin
      l2_in_valid = chance(l2_percent);
      l2_in_data = random512();
    end else begin
      l2_in_valid = 1'b0;
    end
  end

  // REGISTER MONITOR
  always @(negedge clk_reg)
    reg_negedge_time = $realtime;

  always @(posedge clk_reg) begin : reg_monitor
    bit window;
    ack_sample = reg_ack;
    rdata_sample = reg_rdata;
    reg_edge_previous = reg_edge_time;
    reg_edge_time = $realtime;
    window = 1'b0;
    if (!rst_reg_n) begin
      reg_high_edges = 0;
      reg_low_edges++;
      if (reg_low_edges == 3) begin
        reg_was_reset = 1'b1;
        reg_checking = 1'b1;
      end
      if (reg_low_edges >= 4)
        window = 1'b1;
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
      if (reg_was_reset) begin
        if (reg_high_edges <= 3)
          window = 1'b1;
        if (reg_high_edges == 3) begin
          reg_hold = 1'b0;
          if (pending_open && pending_dropped) begin
            pending_open = 1'b0;
            pending_dropped = 1'b0;
            outcome_merge();
          end
        end
        if (reg_high_edges >= 4)
          reg_was_reset = 1'b0;
      end
    end
    // reg_rdata may change only as reg_ack rises, or where a port reset takes effect
    if (reg_checking && rdata_held && rdata_sample != rdata_before && !(ack_sample && !ack_before)
        && reg_low_edges != 4)
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack did not rise", rdata_before, rdata_sample));
    if (reg_checking && ack_sample)
      rdata_held = 1'b1;
    rdata_before = rdata_sample;
    ack_before = ack_sample;

    if (reg_checking) begin
      if (window) begin
        if (ack_sample)
          fail("reg_ack is high during the register-port reset");
      end else if (rst_reg_n && !reg_was_reset) begin
        case (host_state)
          HOST_IDLE: begin
            if (ack_sample)
              fail("reg_ack is high with no request");
          end
          HOST_REQUEST: begin
            edges_since_request++;
            if (ack_sample && !ack_seen) begin
              ack_seen = 1'b1;
              ack_rise_time = reg_edge_previous;
              ack_edges = edges_since_request;
              ack_data = rdata_sample;
              if (ack_edges < 2)
                fail("reg_ack was already high when reg_req rose");
            end else if (ack_seen && !ack_sample) begin
              fail("reg_ack fell while reg_req was high");
            end else if (ack_seen && rdata_sample != ack_data) begin
              fail("reg_rdata changed while reg_ack was high");
            end
          end
          default: begin
            if (ack_sample && rdata_sample != ack_data)
              fail("reg_rdata changed while reg_ack was high");
          end
        endcase
      end
    end
  end

  // RESETS
  // Pins move well clear of every clock edge, so each count of edges in the
  // monitors is exact.
  task automatic clear_of_edges();
    forever begin
      realtime now;
      now = $realtime;
      if (now - core_edge_time > 0.03 && core_edge_time + core_period - now > 0.03
          && now - reg_edge_time > 0.03 && reg_edge_time + REG_PERIOD - now > 0.03
          && (now - reg_negedge_time > 0.03 || now < reg_negedge_time)
          && reg_negedge_time + REG_PERIOD - now > 0.03)
        break;
      #0.037;
    end
  endtask

  function automatic logic [5:0] other_setup_addr(logic [5:0] addr);
    logic [5:0] picked;
    do
      picked = 6'(random_range(ADDR_SCREEN, ADDR_SKEW));
    while (picked == addr);
    return picked;
  endfunction

  task automatic fall_reg_pin();
    rst_reg_n = 1'b0;
    reg_hold = 1'b1;
    host_abort = 1'b1;
    if (host_state == HOST_REQUEST)
      access_abort();
    host_state = HOST_IDLE;
    reg_req = 1'b0;

    // the pins are free once reg_req is low
    if (reset_moves_pins) begin
      reg_write = random32() % 2 == 0;
      reg_addr = chance(80) ? other_setup_addr(reg_addr) : 6'(random32());
      reg_wdata = random32();
    end
  endtask

  task automatic reset_pulse(bit core, bit register, real length);
    clear_of_edges();
    if (core)
      rst_core_n = 1'b0;
    if (register)
      fall_reg_pin();
    #(length);
    clear_of_edges();
    if (core)
      rst_core_n = 1'b1;
    if (register)
      rst_reg_n = 1'b1;
  endtask

  task automatic wait_reset_end();
    while (reg_hold || core_was_reset || !rst_core_n || !rst_reg_n)
      @(negedge clk_core);
  endtask

  // REGISTER HOST
  task automatic reg_access(input logic write, input logic [5:0] addr, input logic [31:0] data,
                            input int bound, output bit completed, output logic [31:0] rdata);
    int hold_cycles;
    completed = 1'b0;
    rdata = 32'd0;
    while (host_locked)
      @(negedge clk_reg);
    host_locked = 1'b1;
    if ($realtime != reg_negedge_time || reg_hold)
      @(negedge clk_reg);
    while (reg_hold)
      @(negedge clk_reg);
    host_abort = 1'b0;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? data : random32();
    reg_req = 1'b1;
    host_state = HOST_REQUEST;
    edges_since_request = 0;
    ack_seen = 1'b0;
    access_begin(write, addr, data);
    forever begin
      @(negedge clk_reg);
      if (host_abort) begin
        host_locked = 1'b0;
        return;
      end
      if (ack_seen)
        break;
      if (edges_since_request > 20000) begin
        fail($sformatf("no reg_ack for the access to 0x%02h", addr));
        host_locked = 1'b0;
        return;
      end
    end
    if (bound > 0 && ack_edges - 1 > ack_cycles_max)
      ack_cycles_max = ack_edges - 1;
    if (bound > 0 && ack_edges - 1 > bound)
      fail($sformatf("reg_ack for the access to 0x%02h rose %0d clk_reg cycles after reg_req, limit %0d",
                     addr, ack_edges - 1, bound));
    access_end(ack_data, ack_rise_time);
    rdata = ack_data;
    completed = 1'b1;

    // release
    hold_cycles = random_range(0, 2);
    repeat (hold_cycles) begin
      @(negedge clk_reg);
      if (host_abort) begin
        host_locked = 1'b0;
        return;
      end
    end
    reg_req = 1'b0;
    host_state = HOST_RELEASE;
    for (int i = 0; ; i++) begin
      @(negedge clk_reg);
      if (host_abort) begin
        host_locked = 1'b0;
        return;
      end
      if (!ack_sample)
        break;
      if (i == 50) begin
        fail("reg_ack does not fall after reg_req fell");
        break;
      end
    end
    host_state = HOST_IDLE;
    host_locked = 1'b0;
  endtask

  // One process serves every access, so the handshake code exists once.
  initial begin : host_process
    wait (core_period > 0.0);
    forever begin
      bit completed;
      logic [31:0] rdata;
      host_request_t request;
      while (host_requests.size() == 0)
        @(negedge clk_reg);
      request = host_requests[0];
      reg_access(request.write, request.addr, request.data, request.bound, completed, rdata);
      if (completed && request.write && is_setup_addr(request.addr))
        source_regs = register_write(source_regs, request.addr, request.data);
      void'(host_requests.pop_front());
      host_finished++;
    end
  end

  task automatic reg_do(logic write, logic [5:0] addr, logic [31:0] data, int bound);
    int ticket;
    host_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.bound = bound;
    host_requests.push_back(request);
    host_issued++;
    ticket = host_issued;
    wait (host_finished >= ticket);
  endtask

  task automatic read_register(logic [5:0] addr, int bound);
    reg_do(1'b0, addr, 32'd0, bound);
  endtask

  // SETUP VALUES
  function automatic logic [31:0] map_value(int permutation [6]);
    logic [31:0] value;
    value = 32'd0;
    for (int k = 0; k < 6; k++)
      value[4 * k +: 3] = 3'(permutation[k]);
    return value;
  endfunction

  function automatic logic [31:0] random_map();
    int permutation [6];
    for (int k = 0; k < 6; k++)
      permutation[k] = k;
    for (int k = 5; k > 0; k--) begin
      int j;
      int swap;
      j = random_range(0, k);
      swap = permutation[k];
      permutation[k] = permutation[j];
      permutation[j] = swap;
    end
    return map_value(permutation) | (random32() & 32'hFF888888);
  endfunction

  function automatic logic [31:0] bad_map();
    logic [31:0] value;
    int k;
    value = random_map();
    k = random_range(0, 5);
    if (chance(50))
      value[4 * k +: 3] = 3'(random_range(6, 7));
    else
      value[4 * k +: 3] = value[4 * ((k + random_range(1, 5)) % 6) +: 3];
    return value;
  endfunction

  function automatic logic [31:0] random_screen(bit reduced);
    int col_last;
    int row_last;
    if (reduced) begin
      col_last = random_range(0, 6);
      row_last = random_range(0, 4);
    end else if (chance(20)) begin
      col_last = 511;
      row_last = 511;
    end else begin
      col_last = random_range(2, 511);
      row_last = random_range(1, 511);
    end
    return {7'(random32()), 9'(row_last), 7'(random32()), 9'(col_last)};
  endfunction

  function automatic logic [31:0] random_skew(bit reduced);
    if (reduced && chance(60))
      return 32'(random_range(0, 12)) | (random32() & 32'hFFFFC000);
    if (chance(30))
      return 32'(random_range(64, 200));
    return random32();
  endfunction

  function automatic logic [5:0] random_address();
    int pick;
    pick = random_range(0, 9);
    if (pick < 3)
      return 6'(random_range(0, 4));
    if (pick < 5)
      return 6'(random_range(8, 10));
    if (pick < 8)
      return 6'(random_range(16, 21));
    return 6'(random32());
  endfunction

  // TEST HELPERS
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic set_ready(ready_mode_t mode);
    for (int e = 0; e < 6; e++)
      ready_mode[e] = mode;
  endtask

  task automatic set_pattern(int codes [$]);
    source_pattern = codes;
    source_position = 0;
    source_mode = SOURCE_PATTERN;
    source_budget = -1;
  endtask

  task automatic push_pair(logic [255:0] slot0, logic [255:0] slot1);
    pair_queue.push_back({slot1, slot0});
  endtask

  task automatic wait_input_empty();
    while (pair_queue.size() > 0 || prim_in_valid || source_mode != SOURCE_OFF)
      @(negedge clk_core);
  endtask

  function automatic bit all_drained();
    for (int h = 0; h < outcome_limit; h++) begin
      if (outcome_live[h]) begin
        bit empty;
        empty = 1'b1;
        for (int e = 0; e < 6; e++)
          if (queue_size(h, e) > 0)
            empty = 1'b0;
        if (empty)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Stop the input, let every engine take its records, and then require them all.
  task automatic drain(int limit);
    int waited;
    source_mode = SOURCE_OFF;
    set_ready(READY_ALWAYS);
    wait_input_empty();
    waited = 0;
    while (!all_drained() && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    core_cycles(24);
    if (!all_drained()) begin
      int leading;
      leading = outcome_first();
      for (int e = 0; e < 6; e++)
        if (leading >= 0 && queue_size(leading, e) > 0)
          fail($sformatf("eng%0d: %0d records never came out, first %s", e, queue_size(leading, e),
                         describe_head(leading, e)));
    end else begin
      for (int h = 0; h < outcome_limit; h++) begin
        if (outcome_live[h]) begin
          bit empty;
          empty = 1'b1;
          for (int e = 0; e < 6; e++)
            if (queue_size(h, e) > 0)
              empty = 1'b0;
          if (!empty)
            outcome_kill(h);
          else
            outcome_culls_low[h] = outcome_culls[h];
        end
      end
      outcome_merge();
    end
  endtask

  task automatic read_all_counters();
    read_register(ADDR_PRIM_COUNT, ACK_BOUND);
    read_register(ADDR_CULL_COUNT, ACK_BOUND);
    read_register(ADDR_STALL_COUNT, ACK_BOUND);
    for (int e = 0; e < 6; e++)
      read_register(6'(ADDR_RECORD_COUNT0 + e), ACK_BOUND);
  endtask

  task automatic read_setup();
    read_register(ADDR_ID, ACK_BOUND);
    read_register(ADDR_STATUS, ACK_BOUND);
    read_register(ADDR_SCREEN, ACK_BOUND);
    read_register(ADDR_MAP, ACK_BOUND);
    read_register(ADDR_SKEW, ACK_BOUND);
  endtask

  task automatic settle_and_check();
    drain(3000);
    read_all_counters();
    read_setup();
    if (outcome_count() != 1)
      $display("note: %0d outcomes still open", outcome_count());
  endtask

  function automatic int measure_rate(longint unsigned prims, longint unsigned cycles);
    return int'(prims * 1000 / cycles);
  endfunction

  task automatic measure_window(int cycles, output int rate);
    longint unsigned prims_start;
    longint unsigned cycle_start;
    prims_start = prims_taken_total;
    cycle_start = core_cycle;
    core_cycles(cycles);
    rate = measure_rate(prims_taken_total - prims_start, core_cycle - cycle_start);
  endtask

  task automatic start_run();
    core_cycles(2);
    wait_reset_end();
    core_cycles(4);
    set_ready(READY_ALWAYS);
  endtask

  bit reads_running;
  bit reads_stop;

  task automatic reads_loop();
    reads_running = 1'b1;
    while (!reads_stop) begin
      read_register(random_address(), ACK_BOUND);
      repeat (random_range(0, 3)) @(negedge clk_reg);
    end
    reads_running = 1'b0;
  endtask

  task automatic stop_reads();
    reads_stop = 1'b1;
    wait (!reads_running);
    reads_stop = 1'b0;
  endtask

  // TESTS
  function automatic void workload_pattern(ref int codes [$]);
    int common [8][2];
    common = '{'{1, 2}, '{4, 5}, '{2, 4}, '{5, 1}, '{1, 4}, '{2, 5}, '{4, 1}, '{5, 2}};
    codes.delete();
    for (int block = 0; block < 8; block++) begin
      for (int i = 0; i < 24; i++) begin
        codes.push_back(common[(i + block) % 8][0]);
        codes.push_back(common[(i + block) % 8][1]);
      end
      if (block % 2 == 0) begin
        codes.push_back(0);
        codes.push_back(3);
      end else begin
        codes.push_back(3);
        codes.push_back(random_range(0, 2) == 0 ? 0 : 1);
      end
    end
  endfunction

  task automatic test_workload();
    int codes [$];
    int rate;
    start_run();
    l2_on = 1'b1;
    l2_percent = 70;
    workload_pattern(codes);
    set_pattern(codes);
    fork
      reads_loop();
    join_none
    core_cycles(300);
    measure_window(4000, rate);
    $display("FIGURE prims_per_kcycle %0d", rate);
    if (rate < 2000)
      fail($sformatf("workload took %0d primitives per 1000 cycles, expected 2000", rate));
    stop_reads();

    // setup writes in the running workload
    for (int i = 0; i < 12; i++) begin
      logic [5:0] addr;
      logic [31:0] value;
      core_cycles(random_range(20, 250));
      case (i % 3)
        0: begin
          addr = ADDR_SKEW;
          value = 32'(random_range(64, 3000));
        end
        1: begin
          addr = ADDR_MAP;
          value = random_map();
        end
        default: begin
          addr = ADDR_SCREEN;
          value = random_screen(1'b0);
        end
      endcase

      // one hold of the input for each write, through the read behind it
      // Every engine is ready, SKEW is 64 or more and each slot goes to one engine of its own, so
      // the write alone may hold the input. A SCREEN write is not counted, because pairs aimed at
      // the old screen may be culled after it, and a culled slot is outside that rate promise.
      ready_low_runs = 0;
      ready_was_high = 1'b1;
      setup_watch = 1'b1;
      reg_do(1'b1, addr, value, ACK_BOUND);
      read_register(random_address(), ACK_BOUND);
      setup_watch = 1'b0;
      if (addr != ADDR_SCREEN && ready_low_runs != 1)
        fail($sformatf("prim_in_ready was held low %0d times for the setup write of %h to 0x%02h, expected once",
                       ready_low_runs, value, addr));
    end
    settle_and_check();
  endtask

  task automatic test_throughput();
    int rate;
    int codes [$];
    start_run();

    // latency of isolated pairs
    latency_on = 1'b1;
    latency_min = 1000;
    latency_max = 0;
    latency_samples = 0;
    for (int i = 0; i < 12; i++) begin
      push_pair(engine_slot(i % 6), chance(50) ? engine_slot((i + 1 + i / 6) % 6) : empty_slot());
      core_cycles(30);
    end
    push_pair(box_slot(0, 0, 1, 0), box_slot(5, 1, 5, 3));
    core_cycles(30);
    latency_on = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("latency %0d to %0d cycles over %0d records", latency_min, latency_max, latency_samples);
    if (latency_samples == 0 || latency_min != 7 || latency_max != 7)
      fail($sformatf("latency %0d to %0d cycles, expected 7", latency_min, latency_max));

    // pairs of engines 0 and 1 in every cycle
    set_pattern('{0, 1});
    core_cycles(100);
    measure_window(2000, rate);
    $display("engines 0 and 1: %0d primitives per 1000 cycles", rate);
    if (rate < 2000)
      fail($sformatf("pairs (e0,e1) took %0d primitives per 1000 cycles, expected 2000", rate));

    // rarely used engines at the reset threshold
    codes.delete();
    for (int i = 0; i < 49; i++) begin
      codes.push_back(1);
      codes.push_back(2);
    end
    codes.push_back(0);
    codes.push_back(3);
    set_pattern(codes);
    core_cycles(100);
    measure_window(3000, rate);
    $display("engines 1 and 2 with rare 0 and 3: %0d primitives per 1000 cycles", rate);
    if (rate < 2000)
      fail($sformatf("rare-engine pattern took %0d primitives per 1000 cycles, expected 2000", rate));

    codes.delete();
    for (int i = 0; i < 200; i++) begin
      codes.push_back(4 + i % 2);
      codes.push_back(5 - i % 2);
    end
    codes.push_back(0);
    codes.push_back(1);
    for (int i = 0; i < 100; i++) begin
      codes.push_back(2);
      codes.push_back(3);
    end
    codes.push_back(5);
    codes.push_back(0);
    set_pattern(codes);
    core_cycles(100);
    measure_window(2400, rate);
    $display("long runs with rare engines: %0d primitives per 1000 cycles", rate);
    if (rate < 2000)
      fail($sformatf("long-run pattern took %0d primitives per 1000 cycles, expected 2000", rate));

    // engine 2 rare while the sequence number passes 32768 and 65536
    codes.delete();
    for (int i = 0; i < 40; i++) begin
      codes.push_back(i % 2 == 0 ? 0 : 3);
      codes.push_back(i % 2 == 0 ? 1 : 4);
      codes.push_back(5);
      codes.push_back(i % 3);
      if (codes[codes.size() - 1] == 2)
        codes[codes.size() - 1] = 1;
    end
    codes.push_back(2);
    codes.push_back(5);
    set_pattern(codes);
    measure_window(26000, rate);
    $display("engine 2 rare past sequence wrap: %0d primitives per 1000 cycles", rate);
    if (rate < 2000)
      fail($sformatf("rare engine 2 past the sequence wrap took %0d primitives per 1000 cycles, expected 2000", rate));
    settle_and_check();
  endtask

  task automatic random_phase(bit small_screens);
    int stopped;
    stopped = 0;
    for (int e = 0; e < 6; e++) begin
      int pick;
      pick = random_range(0, 99);
      if (pick < 45) begin
        ready_mode[e] = READY_ALWAYS;
      end else if (pick < 70) begin
        ready_mode[e] = READY_RANDOM;
        ready_percent[e] = random_range(5, 95);
      end else if (pick < 88) begin
        ready_mode[e] = READY_BURST;
      end else if (stopped < 2) begin
        ready_mode[e] = READY_STOP;
        stopped++;
      end else begin
        ready_mode[e] = READY_RANDOM;
        ready_percent[e] = 50;
      end
    end
    idle_percent = chance(50) ? 0 : random_range(0, 60);
  endtask

  task automatic random_access(bit reduced);
    int pick;
    pick = random_range(0, 99);
    if (pick < 35)
      read_register(random_address(), 0);
    else if (pick < 47)
      reg_do(1'b1, ADDR_SKEW, random_skew(reduced), 0);
    else if (pick < 62)
      reg_do(1'b1, ADDR_MAP, random_map(), 0);
    else if (pick < 68)
      reg_do(1'b1, ADDR_MAP, bad_map(), 0);
    else if (pick < 82)
      reg_do(1'b1, ADDR_SCREEN, random_screen(reduced && chance(70)), 0);
    else if (pick < 88)
      reg_do(1'b1, ADDR_STATUS, random32(), 0);
    else
      reg_do(1'b1, random_address(), random32(), 0);
  endtask

  task automatic test_random(bit small_screens, int phases);
    start_run();
    l2_on = 1'b1;
    l2_percent = 50;
    source_mode = SOURCE_RANDOM;
    source_budget = -1;
    if (small_screens)
      reg_do(1'b1, ADDR_SCREEN, random_screen(1'b1), ACK_BOUND);
    for (int phase = 0; phase < phases; phase++) begin
      bit accesses_finished;
      random_phase(small_screens);
      accesses_finished = 1'b0;
      fork
        begin
          repeat (random_range(1, 4)) begin
            random_access(small_screens);
            repeat (random_range(0, 20)) @(negedge clk_reg);
          end
          accesses_finished = 1'b1;
        end
      join_none
      core_cycles(random_range(300, 700));
      if (chance(30))
        set_ready(READY_ALWAYS);
      while (!accesses_finished) begin
        core_cycles(50);
        set_ready(READY_ALWAYS);
      end
    end
    idle_percent = 0;
    settle_and_check();
  endtask

  task automatic test_binning();
    int file;
    string line;
    int cases;
    int permutation [6];
    start_run();

    // hand-worked cases, each in both slots
    file = $fopen("tests/cases/binning_cases.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/binning_cases.txt");
      return;
    end
    cases = 0;
    while ($fgets(line, file)) begin
      int v [6];
      int col_last;
      int row_last;
      logic [31:0] map;
      logic [31:0] mask;
      logic [31:0] ranges [6];
      logic [255:0] slot;
      bin_t binned;
      regs_t regs;
      if (line.len() < 8 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %h %h %h %h %h %h %h %h", v[0], v[1], v[2], v[3], v[4], v[5],
                  col_last, row_last, map, mask, ranges[0], ranges[1], ranges[2], ranges[3], ranges[4], ranges[5]) != 16) begin
        fail($sformatf("cannot read case: %s", line));
        continue;
      end
      cases++;
      regs = regs_reset();
      regs.screen = {7'd0, 9'(row_last), 7'd0, 9'(col_last)};
      regs.map = map;
      next_id++;
      slot = finish_slot(make_slot(1'b1, 16'(random32()), next_id, random32(), v[0], v[1], v[2], v[3], v[4], v[5]));
      binned = bin_slot(slot, regs);
      if (binned.culled != (mask == 0) || binned.mask != mask[5:0])
        fail($sformatf("model mask %h for case %0d, worked %h", binned.mask, cases, mask));
      for (int e = 0; e < 6; e++)
        if (binned.mask[e] && binned.range[e] != ranges[e])
          fail($sformatf("model range %h for engine %0d of case %0d, worked %h", binned.range[e], e, cases, ranges[e]));
      if (regs.screen != source_regs.screen)
        reg_do(1'b1, ADDR_SCREEN, regs.screen, ACK_BOUND);
      if (regs.map != source_regs.map)
        reg_do(1'b1, ADDR_MAP, regs.map, ACK_BOUND);
      push_pair(slot, random_slot());
      push_pair(random_slot(), slot);
      push_pair(slot, slot);
      wait_input_empty();
    end
    $fclose(file);
    $display("%0d hand-worked cases", cases);
    if (cases < 20)
      fail("too few hand-worked cases");
    drain(2000);

    // every class map, with boxes over every class and random shapes
    reg_do(1'b1, ADDR_SCREEN, SCREEN_RESET, ACK_BOUND);
    set_pattern('{-1, -1});
    source_mode = SOURCE_RANDOM;
    for (int k = 0; k < 6; k++)
      permutation[k] = k;
    for (int count = 0; count < 720; count++) begin
      reg_do(1'b1, ADDR_MAP, map_value(permutation), ACK_BOUND);
      push_pair(box_slot(0, 0, 2, 1), box_slot(random_range(0, 500), random_range(0, 500), random_range(0, 511),
                                               random_range(0, 511)));
      if (count % 40 == 39)
        reg_do(1'b1, ADDR_SCREEN, random_screen(chance(50)), ACK_BOUND);
      // next permutation in lexicographic order
      begin
        int i;
        int j;
        i = 4;
        while (i >= 0 && permutation[i] >= permutation[i + 1])
          i--;
        if (i >= 0) begin
          j = 5;
          while (permutation[j] <= permutation[i])
            j--;
          permutation[i] ^= permutation[j];
          permutation[j] ^= permutation[i];
          permutation[i] ^= permutation[j];
          for (int a = i + 1, b = 5; a < b; a++, b--) begin
            int swap;
            swap = permutation[a];
            permutation[a] = permutation[b];
            permutation[b] = swap;
          end
        end
      end
    end
    settle_and_check();
  endtask

  task automatic wait_stalled(int run);
    int low;
    low = 0;
    for (int i = 0; i < 20000 && low < run; i++) begin
      @(negedge clk_core);
      if (prim_in_valid && !prim_in_ready)
        low++;
      else
        low = 0;
    end
    if (low < run)
      fail("the input did not stall");
  endtask

  task automatic wait_taken_or_stalled(int run);
    int low;
    low = 0;
    while ((pair_queue.size() > 0 || prim_in_valid) && low < run) begin
      @(negedge clk_core);
      if (prim_in_valid && !prim_in_ready)
        low++;
      else
        low = 0;
    end
  endtask

  task automatic test_fill();
    int fills [5];
    start_run();

    // back-to-back doubles into each engine, then with the engine taking at random
    for (int e = 0; e < 6; e++) begin
      set_pattern('{e, e});
      core_cycles(300);
      ready_mode[e] = READY_RANDOM;
      ready_percent[e] = random_range(30, 70);
      set_pattern('{e, e, e, (e + 1) % 6, -1, e});
      core_cycles(400);
      ready_mode[e] = READY_ALWAYS;
    end
    set_pattern('{0, 0, 1, 1, 0, 0, 2, 3});
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 50;
    core_cycles(600);
    drain(2000);

    // each engine filled by singles, then doubles, with the skew throttle out of the way
    reg_do(1'b1, ADDR_SKEW, 32'h3FFF, ACK_BOUND);
    fills = '{131, 129, 133, 134, 135};
    for (int e = 0; e < 6; e++) begin
      int queued;
      int fill;
      fill = e == 0 ? 131 : fills[random_range(0, 4)];
      ready_mode[e] = READY_STOP;
      for (int i = 0; i < fill; i++)
        if (i % 2 == 0)
          push_pair(engine_slot(e), engine_slot((e + 1 + i % 5) % 6));
        else
          push_pair(engine_slot((e + 1 + i % 5) % 6), engine_slot(e));
      wait_taken_or_stalled(100);
      queued = queue_size(outcome_first(), e);
      for (int i = 0; i < 12; i++)
        push_pair(engine_slot(e), engine_slot(e));
      core_cycles(150);
      $display("engine %0d stopped: %0d records taken by singles of %0d, %0d after doubles", e, queued, fill,
               queue_size(outcome_first(), e));
      ready_mode[e] = READY_ALWAYS;
      drain(3000);

      // doubles while the engine stops and starts near full
      set_pattern('{e, e});
      ready_mode[e] = READY_BURST;
      core_cycles(400);
      drain(3000);
    end
    settle_and_check();
  endtask

  task automatic skew_phase(int threshold, int traffic);
    int codes [$];
    int low_run;
    reg_do(1'b1, ADDR_SKEW, 32'(threshold), ACK_BOUND);
    ready_mode[0] = READY_STOP;
    push_pair(engine_slot(0), engine_slot(1));
    core_cycles(20);
    if (!eng_valid[0])
      fail("engine 0 record is not shown");

    // off-screen primitives pass a stopped engine
    source_mode = SOURCE_CULLED;
    source_budget = 35000;
    wait_input_empty();

    // traffic for the other engines until the throttle stops it
    codes = '{1, 2, 3, 4, 5, 1, 2, 5, 4, 3};
    set_pattern(codes);
    low_run = 0;
    for (int i = 0; i < traffic; i++) begin
      @(negedge clk_core);
      if (prim_in_valid && !prim_in_ready)
        low_run++;
      else
        low_run = 0;
    end
    if (low_run < 100)
      fail($sformatf("the input did not stop with engine 0 stopped at SKEW %0d", threshold));
    $display("SKEW %0d: %0d primitives ahead of engine 0", threshold,
             outcome_next[outcome_first()] - position_min(outcome_first()));
    ready_mode[0] = READY_ALWAYS;
    core_cycles(600);
    drain(5000);
  endtask

  // Engine 0 stops with one record while the others run up to the limit. The first way sends a
  // full pipeline right behind engine 0's record, which gives the furthest records at a low SKEW.
  task automatic skew_edge_phase(int threshold);
    int approach [3][$];
    approach[0] = '{2, 3, 4, 5, 1, 2, 3, 4, 5, 1};
    approach[1] = '{2, 3, 4, 5, 1, 2, 3, 4, 5, 1};
    approach[2] = '{-1, -1, -1, -1, -1, 2, -1, -1, -1, -1, -1, 3, -1, -1, -1, -1, -1, 4};
    reg_do(1'b1, ADDR_SKEW, 32'(threshold), ACK_BOUND);
    for (int way = 0; way < 3; way++) begin
      ready_mode[0] = READY_STOP;
      if (way == 0) begin
        push_pair(engine_slot(0), engine_slot(1));
      end else begin
        push_pair(engine_slot(0), empty_slot());
        core_cycles(20);
      end
      set_pattern(approach[way]);
      wait_stalled(40);
      $display("SKEW %0d, approach %0d: %0d primitives taken ahead of engine 0", threshold, way,
               outcome_next[outcome_first()] - position_min(outcome_first()));
      if (outcome_next[outcome_first()] - position_min(outcome_first()) < threshold + 1)
        fail($sformatf("the input stopped before a primitive %0d ahead of engine 0 was taken", threshold));
      drain(1000);
    end
  endtask

  task automatic test_skew();
    start_run();
    foreach (EDGE_SKEWS[i])
      skew_edge_phase(EDGE_SKEWS[i]);
    skew_phase(64, 1500);
    skew_phase(16383, 9500);
    read_all_counters();
    settle_and_check();
  endtask

  task automatic test_setup();
    start_run();
    l2_on = 1'b1;
    l2_percent = 40;
    source_mode = SOURCE_RANDOM;
    source_budget = -1;
    for (int i = 0; i < 40; i++) begin
      core_cycles(random_range(0, 150));
      case (random_range(0, 3))
        0: reg_do(1'b1, ADDR_SKEW, random_skew(1'b0), ACK_BOUND);
        1: reg_do(1'b1, ADDR_MAP, random_map(), ACK_BOUND);
        2: reg_do(1'b1, ADDR_SCREEN, random_screen(chance(30)), ACK_BOUND);
        default: read_register(random_address(), ACK_BOUND);
      endcase
    end

    // refused maps
    for (int i = 0; i < 12; i++) begin
      core_cycles(random_range(0, 100));
      reg_do(1'b1, ADDR_MAP, bad_map(), ACK_BOUND);
      read_register(ADDR_MAP, ACK_BOUND);
      read_register(ADDR_STATUS, ACK_BOUND);
      if (i % 3 == 1)
        reg_do(1'b1, ADDR_MAP, random_map(), ACK_BOUND);
      reg_do(1'b1, ADDR_STATUS, i % 2 == 0 ? 32'h0 : 32'hFFFFFFFF, ACK_BOUND);
      read_register(ADDR_STATUS, ACK_BOUND);
      reg_do(1'b1, ADDR_STATUS, 32'h1, ACK_BOUND);
      read_register(ADDR_STATUS, ACK_BOUND);
    end

    // read-only and unlisted addresses
    for (int i = 0; i < 16; i++) begin
      logic [5:0] addr;
      addr = 6'(random_range(5, 63));
      if (is_setup_addr(addr) || addr == ADDR_STATUS)
        addr = ADDR_ID;
      reg_do(1'b1, addr, random32(), ACK_BOUND);
      read_register(addr, ACK_BOUND);
    end
    reg_do(1'b1, ADDR_ID, random32(), ACK_BOUND);
    read_setup();
    settle_and_check();
  endtask

  // Drop rst_reg_n at a given number of clk_reg cycles into an access.
  task automatic reg_reset_in_access(logic write, logic [5:0] addr, logic [31:0] data, int offset);
    fork
      reg_do(write, addr, data, 0);
      begin
        wait (host_state == HOST_REQUEST);
        #(REG_PERIOD * offset + real'(random_range(0, 9900)) / 1000.0);
        reset_pulse(1'b0, 1'b1, reset_minimum);
      end
    join
    if (host_state != HOST_IDLE)
      fail("host not idle");
    // first access after the reset
    case (offset % 3)
      0: read_register(ADDR_ID, ACK_BOUND);
      1: read_register(addr == ADDR_SKEW ? ADDR_SCREEN : ADDR_SKEW, ACK_BOUND);
      default: reg_do(1'b1, ADDR_STATUS, 32'h1, ACK_BOUND);
    endcase
    read_register(addr, ACK_BOUND);
  endtask

  task automatic test_reg_reset();
    start_run();
    l2_on = 1'b1;
    l2_percent = 30;
    source_mode = SOURCE_RANDOM;
    source_budget = -1;
    for (int offset = 0; offset < 14; offset++) begin
      reg_reset_in_access(1'b0, ADDR_SKEW, 32'd0, offset);
      reg_reset_in_access(1'b1, ADDR_SCREEN, random_screen(1'b0), offset);
      reg_reset_in_access(1'b1, ADDR_MAP, random_map(), offset);
      reg_reset_in_access(1'b1, ADDR_STATUS, 32'h1, offset);
      reg_reset_in_access(1'b0, ADDR_PRIM_COUNT, 32'd0, offset);
    end

    // a setup write held by a stopped engine
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] screen;
      int engine;
      engine = offset % 6;
      source_mode = SOURCE_OFF;
      wait_input_empty();
      reg_do(1'b1, ADDR_SCREEN, SCREEN_RESET, ACK_BOUND);
      ready_mode[engine] = READY_STOP;
      set_pattern('{engine, -1, engine, (engine + 1) % 6});
      wait_stalled(40);
      screen = random_screen(1'b0);
      fork
        reg_do(1'b1, ADDR_SCREEN, screen, 0);
        begin
          wait (host_state == HOST_REQUEST);
          #(REG_PERIOD * offset + real'(random_range(0, 9900)) / 1000.0);
          reset_pulse(1'b0, 1'b1, reset_minimum);
        end
      join
      read_register(ADDR_ID, ACK_BOUND);
      ready_mode[engine] = READY_ALWAYS;
      core_cycles(200);
      read_register(ADDR_SCREEN, ACK_BOUND);
      source_mode = SOURCE_RANDOM;
      core_cycles(200);
    end
    settle_and_check();
  endtask

  task automatic core_reset_in_access(logic write, logic [5:0] addr, logic [31:0] data, int offset);
    fork
      reg_do(write, addr, data, 0);
      begin
        wait (host_state == HOST_REQUEST);
        #(REG_PERIOD * offset + real'(random_range(0, 9900)) / 1000.0);
        reset_pulse(1'b1, 1'b0, reset_minimum);
      end
    join
    wait_reset_end();
    read_register(offset % 2 == 0 ? addr : ADDR_SCREEN, ACK_BOUND);
  endtask

  task automatic after_reset_accesses();
    wait_reset_end();
    set_ready(READY_ALWAYS);
    case (random_range(0, 3))
      0: read_register(ADDR_SCREEN, ACK_BOUND);
      1: read_register(ADDR_PRIM_COUNT, ACK_BOUND);
      2: reg_do(1'b1, ADDR_MAP, random_map(), 0);
      default: read_register(ADDR_MAP, ACK_BOUND);
    endcase
  endtask

  task automatic test_core_reset();
    start_run();
    l2_on = 1'b1;
    l2_percent = 60;
    source_mode = SOURCE_RANDOM;
    source_budget = -1;

    // each reset alone, and both, in traffic
    for (int i = 0; i < 18; i++) begin
      bit core;
      bit register;
      real length;
      set_ready(READY_ALWAYS);
      if (chance(40))
        reg_do(1'b1, ADDR_SCREEN, random_screen(chance(30)), ACK_BOUND);
      if (chance(40))
        reg_do(1'b1, ADDR_MAP, random_map(), ACK_BOUND);
      if (chance(40))
        reg_do(1'b1, ADDR_SKEW, random_skew(1'b1), ACK_BOUND);
      random_phase(1'b0);
      idle_percent = 0;
      core_cycles(random_range(10, 400));
      core = i % 3 != 1;
      register = i % 3 != 0;
      length = i < 9 ? reset_minimum : reset_minimum + real'(random_range(0, 200000)) / 1000.0;
      reset_pulse(core, register, length);
      after_reset_accesses();
      set_ready(READY_ALWAYS);
      core_cycles(100);
      wait (host_state == HOST_IDLE);
    end

    // a core reset at each cycle of a register access
    set_ready(READY_ALWAYS);
    for (int offset = 0; offset < 14; offset++) begin
      reg_do(1'b1, ADDR_SCREEN, random_screen(1'b0), ACK_BOUND);
      core_reset_in_access(1'b0, ADDR_SCREEN, 32'd0, offset);
      reg_do(1'b1, ADDR_SKEW, 32'(random_range(64, 1000)), ACK_BOUND);
      core_reset_in_access(1'b0, ADDR_SKEW, 32'd0, offset);
      core_cycles(random_range(50, 300));
      core_reset_in_access(1'b0, ADDR_PRIM_COUNT, 32'd0, offset);
      core_reset_in_access(1'b1, ADDR_MAP, random_map(), offset);
      core_reset_in_access(1'b1, ADDR_SCREEN, random_screen(1'b0), offset);
      core_reset_in_access(1'b0, ADDR_ID, 32'd0, offset);
    end
    settle_and_check();
  endtask

  // Engine e stops at CAPACITY - 4 records, the most that leave its room flag clear, and then
  // gets back-to-back doubles. Two of them enter before the flag acts, so it ends exactly full.
  // The first two records go alone, so that the third has to find the last skid entry later.
  task automatic fill_to_capacity(int e);
    int level;
    next_id = random32();
    ready_mode[e] = READY_STOP;
    push_pair(engine_slot(e), empty_slot());
    push_pair(empty_slot(), engine_slot(e));
    wait_input_empty();
    core_cycles(20);
    for (int i = 2; i < CAPACITY - 4; i++)
      if (i % 2 == 0)
        push_pair(engine_slot(e), engine_slot((e + 1 + i % 5) % 6));
      else
        push_pair(engine_slot((e + 1 + i % 5) % 6), engine_slot(e));
    wait_taken_or_stalled(100);
    core_cycles(20);
    level = queue_size(outcome_first(), e);
    if (level != CAPACITY - 4)
      fail($sformatf("engine %0d stopped took %0d records before the doubles, expected %0d", e, level, CAPACITY - 4));

    for (int i = 0; i < 12; i++)
      push_pair(engine_slot(e), engine_slot(e));
    wait_taken_or_stalled(100);

    // IN, B1, B2 and B3 hold a double each behind the stall
    level = queue_size(outcome_first(), e) - 8;
    $display("engine %0d stopped: %0d records after the doubles", e, level);
    if (level != CAPACITY)
      fail($sformatf("engine %0d stopped holds %0d records after the doubles, capacity %0d", e, level, CAPACITY));
    ready_mode[e] = READY_ALWAYS;
    drain(3000);
  endtask

  // Engine e is the slowest, holding record h, and takes it in a single cycle just after h + 1
  // has entered its write buffer, so its position falls back to h + 1 for a cycle or two. A
  // train of pairs for the other engines meets the skew limit at that time, and its last pair
  // follows after a gap in some rounds, which keeps it out of the pending count.
  task automatic position_fallback(int e, int pairs, int gap, int offset, bit lone);
    int other [5];
    int count;
    longint unsigned start;
    longint unsigned taken_before;
    next_id = random32();
    count = 0;
    for (int f = 0; f < 6; f++)
      if (f != e)
        other[count++] = f;

    // the head number h lands where h + 1 has bit 7 clear
    start = outcome_next[outcome_first()] % 256;
    if (start > 100) begin
      for (longint unsigned n = start; n < 256; n += 2)
        push_pair(engine_slot(other[n % 5]), engine_slot(other[(n + 1) % 5]));
      wait_input_empty();
      core_cycles(10);
    end

    ready_mode[e] = READY_STOP;
    push_pair(engine_slot(e), empty_slot());
    wait_input_empty();
    core_cycles(20);

    taken_before = prims_taken_total;
    push_pair(engine_slot(e), lone ? empty_slot() : engine_slot(other[0]));
    for (int i = 0; i < pairs; i++)
      push_pair(engine_slot(other[(i + 1) % 5]), engine_slot(other[(i + 2) % 5]));
    repeat (gap)
      push_pair(empty_slot(), empty_slot());
    push_pair(engine_slot(other[3]), engine_slot(other[4]));
    while (prims_taken_total == taken_before)
      @(negedge clk_core);
    core_cycles(offset);
    ready_mode[e] = READY_ALWAYS;
    core_cycles(1);
    ready_mode[e] = READY_STOP;
    wait_taken_or_stalled(30);
    core_cycles(20);
    drain(1000);
  endtask

  task automatic test_capacity();
    int rate;
    int codes [$];
    start_run();
    l2_on = 1'b1;
    l2_percent = 50;

    // every engine filled to its capacity, with the skew throttle out of the way
    reg_do(1'b1, ADDR_SKEW, 32'h3FFF, ACK_BOUND);
    for (int e = 0; e < 6; e++)
      fill_to_capacity(e);

    // Doubles alternating between two engines give each one record per cycle. Its write buffer
    // then holds at most one record and no flag rises, so the input takes a pair every cycle.
    reg_do(1'b1, ADDR_SKEW, SKEW_RESET, ACK_BOUND);
    for (int a = 0; a < 6; a += 2) begin
      next_id = random32();
      codes = '{a, a, a + 1, a + 1};
      set_pattern(codes);
      core_cycles(100);
      measure_window(600, rate);
      $display("doubles for engines %0d and %0d: %0d primitives per 1000 cycles", a, a + 1, rate);
      if (rate < 2000)
        fail($sformatf("doubles for engines %0d and %0d took %0d primitives per 1000 cycles, expected 2000",
                       a, a + 1, rate));
      drain(1000);
    end

    // position fall-back of the slowest engine
    reg_do(1'b1, ADDR_SKEW, 32'(FALLBACK_SKEW), ACK_BOUND);
    for (int e = 0; e < 6; e++)
      for (int pairs = 2; pairs <= 3; pairs++)
        for (int gap = 0; gap <= 1; gap++)
          for (int offset = 4; offset <= 5; offset++)
            for (int lone = 0; lone < 2; lone++)
              position_fallback(e, pairs, gap, offset, lone);
    settle_and_check();
  endtask

  // A setup write waits behind the skew stall of a stopped engine when rst_reg_n falls. The
  // engine is released at a different cycle in each round, so that in some round the write is
  // applied just as the port pins, free again after reg_req fell, carry another access.
  task automatic test_reg_wait();
    int other [5];
    start_run();
    l2_on = 1'b1;
    l2_percent = 30;
    reg_do(1'b1, ADDR_SKEW, 32'd4, ACK_BOUND);
    for (int i = 0; i < 2 * RELEASE_STEPS; i++) begin
      logic [31:0] value;
      logic [5:0] addr;
      int engine;
      int count;
      int step;
      engine = i % 6;
      step = i % RELEASE_STEPS;
      count = 0;
      for (int f = 0; f < 6; f++)
        if (f != engine)
          other[count++] = f;
      if (i < RELEASE_STEPS) begin
        addr = ADDR_SCREEN;
        value = random_screen(1'b0);
      end else begin
        addr = ADDR_MAP;
        value = random_map();
      end
      next_id = random32();

      // engine stopped with one record, the others up to the skew limit
      ready_mode[engine] = READY_STOP;
      push_pair(engine_slot(engine), empty_slot());
      core_cycles(12);
      set_pattern('{other[0], other[1], other[2], other[3], other[4], other[0]});
      wait_stalled(20);

      reset_moves_pins = 1'b1;
      fork
        reg_do(1'b1, addr, value, 0);
        begin
          wait (host_state == HOST_REQUEST);
          #(REG_PERIOD * 2 + real'(random_range(0, 9900)) / 1000.0);
          fork
            begin
              #(core_period * step + real'(random_range(0, 1000)) / 1000.0);
              ready_mode[engine] = READY_ALWAYS;
            end
          join_none
          #(12.0);
          reset_pulse(1'b0, 1'b1, reset_minimum);
        end
      join
      reset_moves_pins = 1'b0;
      ready_mode[engine] = READY_ALWAYS;
      core_cycles(60);
      read_register(ADDR_SKEW, ACK_BOUND);
      read_register(ADDR_MAP, ACK_BOUND);
      read_register(ADDR_STATUS, ACK_BOUND);
      read_register(ADDR_SCREEN, ACK_BOUND);

      // known setup again, since the next round aims at its engine
      reg_do(1'b1, ADDR_STATUS, 32'h1, ACK_BOUND);
      reg_do(1'b1, ADDR_SCREEN, SCREEN_RESET, ACK_BOUND);
      reg_do(1'b1, ADDR_MAP, MAP_RESET, ACK_BOUND);
      reg_do(1'b1, ADDR_SKEW, 32'd4, ACK_BOUND);
      drain(500);
    end
    settle_and_check();
  endtask

  // MAIN
  initial begin
    errors = 0;
    core_period = 0.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    prim_in_valid = 1'b0;
    prim_in_data = '0;
    eng_ready = 6'h3F;
    l2_in_valid = 1'b0;
    l2_in_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 6'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    core_cycle = 0;
    core_edge_time = 0.0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_was_reset = 1'b0;
    core_checking = 1'b0;
    taken_flag = 1'b0;
    held = '0;
    held_data = '0;
    last_valid_take = 0;
    prims_taken_total = 0;
    prim_count = 0;
    stall_low = 0;
    stall_high = 0;
    records_total = 0;
    ready_low_run = 0;
    setup_watch = 1'b0;
    ready_was_high = 1'b1;
    ready_low_runs = 0;
    latency_on = 1'b0;
    latency_min = 0;
    latency_max = 0;
    latency_samples = 0;
    core_resets_seen = 0;
    source_mode = SOURCE_OFF;
    source_budget = -1;
    source_position = 0;
    source_regs = regs_reset();
    next_id = 32'd0;
    idle_percent = 0;
    l2_on = 1'b0;
    l2_percent = 50;
    l2_samples = 0;
    l2_any = 1'b0;
    l2_last = '0;
    l2_beats = 0;
    l2_history_valid = '{1'b0, 1'b0};
    l2_history_data = '{512'd0, 512'd0};
    host_state = HOST_IDLE;
    host_abort = 1'b0;
    reset_moves_pins = 1'b0;
    reg_hold = 1'b1;
    reg_low_edges = 0;
    reg_high_edges = 0;
    reg_was_reset = 1'b0;
    reg_checking = 1'b0;
    reg_edge_time = 0.0;
    reg_edge_previous = 0.0;
    reg_negedge_time = -1.0;
    ack_sample = 1'b0;
    rdata_sample = 32'd0;
    rdata_before = 32'd0;
    ack_before = 1'b0;
    rdata_held = 1'b0;
    edges_since_request = 0;
    ack_seen = 1'b0;
    ack_rise_time = 0.0;
    ack_edges = 0;
    ack_data = 32'd0;
    host_busy = 1'b0;
    host_locked = 1'b0;
    host_issued = 0;
    host_finished = 0;
    access_write = 1'b0;
    access_addr = 6'd0;
    access_data = 32'd0;
    access_crossed_reset = 1'b0;
    accesses_done = 0;
    ack_cycles_max = 0;
    pending_open = 1'b0;
    pending_dropped = 1'b0;
    pending_addr = 6'd0;
    pending_data = 32'd0;
    reads_running = 1'b0;
    reads_stop = 1'b0;
    for (int e = 0; e < 6; e++) begin
      record_count[e] = 0;
      ready_mode[e] = READY_ALWAYS;
      ready_percent[e] = 100;
      burst_left[e] = 0;
      burst_on[e] = 1'b0;
    end
    outcome_limit = OUTCOMES;
    for (int h = 0; h < outcome_limit; h++) begin
      outcome_live[h] = h == 0;
      for (int e = 0; e < 6; e++)
        queue_clear(h, e);
      outcome_regs[h] = regs_reset();
      outcome_next[h] = 0;
      outcome_culls[h] = 0;
      outcome_culls_low[h] = 0;
      outcome_applied[h] = 1'b0;
      outcome_old_take[h] = -1.0;
    end

    // run settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rng_state = 64'h9E3779B97F4A7C15;
    begin
      longint unsigned seed;
      if ($value$plusargs("seed=%d", seed))
        rng_state = rng_state ^ (seed * 64'hD1B54A32D192ED03);
    end
    begin
      real period;
      if (!$value$plusargs("period_ns=%f", period))
        period = 1.149;
      core_period = period;
    end
    reset_minimum = 5.0 * REG_PERIOD + 3.0 * core_period;
    $display("test %s, clk_core %0.3f ns, minimum reset %0.3f ns", test_name, core_period, reset_minimum);
    watchdog_ns = 1.0e6;

    // both resets from the start
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    #(100.0);
    clear_of_edges();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "random": test_random(1'b0, 30);
      "small": test_random(1'b1, 30);
      "binning": test_binning();
      "fill": test_fill();
      "skew": test_skew();
      "setup": test_setup();
      "regreset": test_reg_reset();
      "coreset": test_core_reset();
      "capacity": test_capacity();
      "regwait": test_reg_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d primitives, %0d records, %0d register accesses, %0d L2 beats, %0d core resets, %0d cycles",
             prims_taken_total, records_total, accesses_done, l2_beats, core_resets_seen, core_cycle);
    $display("%0d sequence numbers given since the last core reset", outcome_next[outcome_first()]);
    $display("slowest reg_ack with every engine ready: %0d clk_reg cycles", ack_cycles_max);
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  end

endmodule
