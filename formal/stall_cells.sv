// Formal models of the clock gate cell and of the register-file macro for the stall harness.
// The clock gate stays a black box, and a script turns every flop behind it into an enable flop.
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);
endmodule

// Only bit 32 of a word is stored, and only for the one word written with it set. That bit
// carries the tracked record through the FIFO exactly, and every other bit reads as a free value.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire        wclk,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  wire [62:0] noise;     // left undriven, so a free value in every step

  reg       tracked_valid = 1'b0;
  reg [6:0] tracked_addr;

  always @(posedge wclk) begin
    if (wen_in & wmask_in[32]) begin
      if (wdata_in[32]) begin
        tracked_valid <= 1'b1;
        tracked_addr <= waddr_in;
      end else if (waddr_in == tracked_addr) begin
        tracked_valid <= 1'b0;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= {noise[62:32], tracked_valid & (raddr_in == tracked_addr), noise[31:0]};
    end
  end

endmodule
