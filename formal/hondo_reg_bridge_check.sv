// Handshake properties of the register bridge and access engine under resets of either clock domain.
module hondo_reg_bridge_check #(
  parameter REG_HALF = 2,              // fewest global steps per clk_reg phase
  parameter RESET_REG_CYCLES = 5       // fewest clk_reg edges a reset is held
) (
  input wire        clk_core,
  input wire        clk_reg,
  input wire        rst_core_n,
  input wire        rst_reg_n,
  input wire        host_raise,
  input wire        host_lower,
  input wire        host_write,
  input wire [5:0]  host_addr,
  input wire [29:0] host_wdata,
  input wire        bin_idle,
  input wire [1:0]  prims_taken,
  input wire [1:0]  prims_culled,
  input wire        stall_cycle,
  input wire [5:0]  records_taken
);

  // DESIGN
  reg        reg_req;
  reg        reg_write;
  reg [5:0]  reg_addr;
  reg [31:0] reg_wdata;
  wire       reg_ack;
  wire [31:0] reg_rdata;
  wire       access_valid;
  wire       access_write;
  wire [5:0] access_addr;
  wire [31:0] access_wdata;
  wire       access_done;
  wire [31:0] access_rdata;
  wire       setup_wait;
  wire [8:0] last_col;
  wire [8:0] last_row;
  wire [11:0] engine_col;
  wire [5:0] engine_row;
  wire [13:0] skew_threshold;

  hondo_reg_bridge bridge (
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n), .clk_core(clk_core), .rst_core_n(rst_core_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .access_valid(access_valid), .access_write(access_write), .access_addr(access_addr), .access_wdata(access_wdata),
    .access_done(access_done), .access_rdata(access_rdata)
  );

  hondo_regs regs (
    .clk(clk_core), .rst_n(rst_core_n),
    .access_valid(access_valid), .access_write(access_write), .access_addr(access_addr), .access_wdata(access_wdata),
    .access_done(access_done), .access_rdata(access_rdata), .setup_wait(setup_wait), .bin_idle(bin_idle),
    .last_col(last_col), .last_row(last_row), .engine_col(engine_col), .engine_row(engine_row),
    .skew_threshold(skew_threshold), .prims_taken(prims_taken), .prims_culled(prims_culled),
    .stall_cycle(stall_cycle), .records_taken(records_taken)
  );

  // CLOCKS AND RESETS
  // clk_core toggles on every global step, clk_reg holds each phase for
  // REG_HALF steps or more, and each synchronized reset changes only at a
  // rising edge of its own clock.
  reg        initial_step = 1'b1;
  reg        clk_core_before;
  reg        clk_reg_before;
  reg        rst_core_before;
  reg        rst_reg_before;
  reg [7:0]  reg_phase_steps;
  reg [3:0]  core_reset_reg_edges;
  reg [3:0]  reg_reset_reg_edges;

  wire core_edge = clk_core & ~clk_core_before;
  wire reg_edge = clk_reg & ~clk_reg_before;

  always @($global_clock) begin
    initial_step <= 1'b0;
    clk_core_before <= clk_core;
    clk_reg_before <= clk_reg;
    rst_core_before <= rst_core_n;
    rst_reg_before <= rst_reg_n;
    reg_phase_steps <= (clk_reg != clk_reg_before) ? 8'd1 : ((reg_phase_steps == 8'hff) ? 8'hff : reg_phase_steps + 8'd1);
    if (!rst_core_n) begin
      core_reset_reg_edges <= (reg_edge && core_reset_reg_edges != 4'hf) ? core_reset_reg_edges + 4'd1 : core_reset_reg_edges;
    end else begin
      core_reset_reg_edges <= 4'd0;
    end
    if (!rst_reg_n) begin
      reg_reset_reg_edges <= (reg_edge && reg_reset_reg_edges != 4'hf) ? reg_reset_reg_edges + 4'd1 : reg_reset_reg_edges;
    end else begin
      reg_reset_reg_edges <= 4'd0;
    end
  end

  always @(*) begin
    if (initial_step) begin
      assume (!rst_core_n);
      assume (!rst_reg_n);
      assume (reg_phase_steps == 8'd1);
      assume (core_reset_reg_edges == 4'd0);
      assume (reg_reset_reg_edges == 4'd0);
    end else begin
      assume (clk_core != clk_core_before);
      if (clk_reg != clk_reg_before) begin
        assume (reg_phase_steps >= REG_HALF);
      end
      if (rst_core_n != rst_core_before) begin
        assume (core_edge);
      end
      if (rst_reg_n != rst_reg_before) begin
        assume (reg_edge);
      end
      if (rst_core_n && !rst_core_before) begin
        assume (core_reset_reg_edges >= RESET_REG_CYCLES);
      end
      if (rst_reg_n && !rst_reg_before) begin
        assume (reg_reset_reg_edges >= RESET_REG_CYCLES);
      end
    end
  end

  // HOST
  // Four-phase host. It drops its request in a register-port reset, tags
  // every request in the ignored write-data bits 31:30, lowers it at any
  // time after it has seen reg_ack, and may raise a new request in the cycle
  // after it sees reg_ack low. Between requests the pins carry another tag,
  // so an access taken from them is caught.
  reg [1:0] host_tag;
  reg       host_waiting;             // request raised, no acknowledge seen yet

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_req <= 1'b0;
      host_waiting <= 1'b0;
      reg_write <= host_write;
      reg_addr <= host_addr;
      reg_wdata <= {host_tag + 2'd2, host_wdata};
    end else if (!reg_req) begin
      if (host_raise && !reg_ack) begin
        reg_req <= 1'b1;
        reg_write <= host_write;
        reg_addr <= host_addr;
        reg_wdata <= {host_tag + 2'd1, host_wdata};
        host_tag <= host_tag + 2'd1;
        host_waiting <= 1'b1;
      end else begin
        reg_write <= host_write;
        reg_addr <= host_addr;
        reg_wdata <= {host_tag + 2'd2, host_wdata};
      end
    end else begin
      if (reg_ack) begin
        host_waiting <= 1'b0;
      end
      if (host_lower && (reg_ack || !host_waiting)) begin
        reg_req <= 1'b0;
      end
    end
  end

  // APPLIED ACCESSES
  // A completion counts for the current request when the core copy carries
  // its tag. The count restarts at each new request and at each core reset,
  // since a core reset may apply a request afresh. Only the request just
  // lowered may still complete after a new one is raised, and none once a
  // register-port reset has been held for three clk_reg edges, by which
  // time clk_core has seen the request fall.
  reg       request_before;
  reg       reset_since_request;      // clk_reg was reset since the current request rose
  reg       previous_may_complete;
  reg       ack_before;
  reg [1:0] done_count;
  reg       done_for_request;

  wire request_rise = reg_req & ~request_before;
  wire ack_rise = reg_ack & ~ack_before;
  wire done_cycle = core_edge & access_done;     // each cycle of access_done counts
  wire previous_ok = request_rise ? ~reset_since_request : previous_may_complete;
  wire done_current = done_cycle & (access_wdata[31:30] == host_tag);

  always @($global_clock) begin
    request_before <= reg_req;
    ack_before <= reg_ack;
    if (!rst_reg_n && reg_reset_reg_edges >= 4'd3) begin
      reset_since_request <= 1'b1;
      previous_may_complete <= 1'b0;
    end else if (request_rise) begin
      reset_since_request <= 1'b0;
      previous_may_complete <= ~reset_since_request;
    end
    if (request_rise) begin
      done_count <= 2'd0;
      done_for_request <= 1'b0;
    end else begin
      if (!rst_core_n) begin
        done_count <= 2'd0;
      end else if (done_current && done_count != 2'd3) begin
        done_count <= done_count + 2'd1;
      end
      if (done_current) begin
        done_for_request <= 1'b1;
      end
    end
  end

  always @(*) begin
    if (initial_step) begin
      assume (!request_before);
      assume (!reg_req);
      assume (host_tag == 2'd0);
      assume (!done_for_request);
      assume (done_count == 2'd0);
      assume (reset_since_request);
      assume (!previous_may_complete);
    end
  end

  // REACHABILITY
  reg waiting_at_reset;               // a setup write waited when clk_reg was reset
  reg first_after_reset;              // current request was raised in the first cycle after that reset
  reg core_reset_in_request;          // a core reset came while the current request was high

  always @($global_clock) begin
    if (!rst_reg_n && setup_wait) begin
      waiting_at_reset <= 1'b1;
    end
    if (request_rise) begin
      core_reset_in_request <= 1'b0;
    end else if (!rst_core_n && reg_req) begin
      core_reset_in_request <= 1'b1;
    end
    if (rst_reg_n && !rst_reg_before) begin
      first_after_reset <= 1'b1;
    end else if (reg_edge && !request_rise) begin
      first_after_reset <= first_after_reset & reg_req;
    end
  end

  always @(*) begin
    if (initial_step) begin
      assume (!waiting_at_reset);
      assume (!first_after_reset);
      assume (!core_reset_in_request);
    end else begin
      cover (ack_rise && reg_write && reg_addr == 6'h03);
      cover (ack_rise && !reg_write && waiting_at_reset && first_after_reset);
      cover (ack_rise && !rst_core_n);
      cover (done_current && done_for_request && core_reset_in_request);
    end
  end

  // PROPERTIES
  always @(*) begin
    if (!initial_step) begin
      // acknowledge only for a request raised since the last clk_reg reset
      // and answered by the core for that request
      if (ack_rise) begin
        assert (reg_req);
        assert (done_for_request);
      end

      // the acknowledge is held until the host lowers its request
      if (ack_before && !reg_ack && rst_reg_n) begin
        assert (!reg_req);
      end

      // no stale completion, and none at all across a register-port reset
      if (done_cycle && rst_core_n && access_wdata[31:30] != host_tag) begin
        assert (previous_ok);
        assert (access_wdata[31:30] == host_tag - 2'd1);
      end

      // an access is applied at most once per request between core resets
      assert (done_count <= 2'd1);

      // reg_ack is low from the second clk_reg edge of a register-port reset
      if (!rst_reg_n && reg_reset_reg_edges >= 4'd2) begin
        assert (!reg_ack);
      end
    end
  end

endmodule
