// Record FIFO of one engine, 128 entries on the SRAM pair.
module hondo_fifo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         write_enable,
  input  wire [127:0] write_data,
  output wire         full,
  input  wire         read_allowed,      // the output stage has room for one more read
  output wire         read_pending,      // a read is sampled at the end of this cycle
  output wire         read_landing,      // read_data holds a new record in this cycle
  output wire [127:0] read_data
);

  reg [6:0] write_addr;
  reg [6:0] read_addr;
  reg [7:0] stored;      // written and not yet sampled by a read, 0 to 128
  reg       read_enable;
  reg       landing;

  // POINTERS
  // A read frees its word at the edge that samples it, so a write at that edge never hits it.
  wire [7:0] stored_next = stored + {7'b0, write_enable} - {7'b0, read_enable};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= 7'd0;
      read_addr <= 7'd0;
      stored <= 8'd0;
    end else begin
      if (write_enable) begin
        write_addr <= write_addr + 7'd1;
      end
      if (read_enable) begin
        read_addr <= read_addr + 7'd1;
      end
      stored <= stored_next;
    end
  end

  assign full = stored[7];

  // READ ENABLE
  // Only words written before this cycle count, so the enable comes from registers alone.
  wire unread = |stored[7:1] | (stored[0] & ~read_enable);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      landing <= 1'b0;
    end else begin
      read_enable <= read_allowed & unread;
      landing <= read_enable;
    end
  end

  assign read_pending = read_enable;
  assign read_landing = landing;

  // STORAGE
  hondo_fifo_ram ram (
    .clk(clk),
    .test_enable(test_enable),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data)
  );

endmodule
