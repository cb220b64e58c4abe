// Register port bridge from clk_reg to the core clock domain.
module hondo_reg_bridge (
  input  wire        clk_reg,
  input  wire        rst_reg_n,
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [5:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  output wire        access_valid,
  output wire        access_write,
  output wire [5:0]  access_addr,
  output wire [31:0] access_wdata,
  input  wire        access_done,
  input  wire [31:0] access_rdata
);

  // PORT REGISTERS
  reg        port_req;
  reg        port_write;
  reg [5:0]  port_addr;
  reg [31:0] port_wdata;
  reg        port_ack;
  reg [31:0] port_rdata;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always @(posedge clk_reg) begin
    port_write <= reg_write;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // REQUEST INTO CLK_CORE
  // The request is forwarded until its completion is seen, and the next one
  // only once that completion has gone low. The core cannot complete a
  // request it no longer sees, so no late completion can answer a new one.
  // It is loaded from the pin beside port_req to save a clk_reg cycle.
  reg  send_req;
  wire reg_complete;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      send_req <= 1'b0;
    end else begin
      send_req <= reg_req & ~port_ack & ~reg_complete;
    end
  end

  wire core_req;

  hondo_sync request_sync (
    .clk(clk_core),
    .d(send_req),
    .q(core_req)
  );

  // CORE ACCESS COPY
  // The access is taken from a copy made when the request is first seen,
  // never from the port registers, which follow the pins again once the
  // request has been answered or reset.
  reg        pending;
  reg        complete;
  reg        copy_write;
  reg [5:0]  copy_addr;
  reg [31:0] copy_wdata;

  wire capture = core_req & ~pending & ~complete;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending <= 1'b0;
      complete <= 1'b0;
    end else if (!core_req) begin
      pending <= 1'b0;
      complete <= 1'b0;
    end else if (access_done) begin
      pending <= 1'b0;
      complete <= 1'b1;
    end else if (capture) begin
      pending <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (capture) begin
      copy_write <= port_write;
      copy_addr <= port_addr;
      copy_wdata <= port_wdata;
    end
  end

  // COMPLETION INTO CLK_REG
  hondo_sync completion_sync (
    .clk(clk_reg),
    .d(complete),
    .q(reg_complete)
  );

  // The acknowledge is held until the host lowers its request, so a core
  // reset after the completion leaves the clk_reg side as it is.
  wire answer = send_req & port_req & reg_complete;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      port_ack <= 1'b0;
    end else if (port_ack) begin
      port_ack <= port_req;
    end else begin
      port_ack <= answer;
    end
  end

  always @(posedge clk_reg) begin
    if (answer & ~port_ack) begin
      port_rdata <= access_rdata;
    end
  end

  // OUTPUTS
  assign reg_ack = port_ack;
  assign reg_rdata = port_rdata;
  assign access_valid = pending & core_req;
  assign access_write = copy_write;
  assign access_addr = copy_addr;
  assign access_wdata = copy_wdata;

endmodule
