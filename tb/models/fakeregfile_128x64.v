// Behavioural model of the kit's 128x64 two-port register file, for simulation only.
module fakeregfile_128x64 (
  input             wclk,
  input             rclk,
  input      [6:0]  waddr_in,
  input      [6:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  integer    row;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if (^waddr_in === 1'bx) begin
        for (row = 0; row < 128; row = row + 1) begin
          memory[row] <= {64{1'bx}};
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end else if (wen_in !== 1'b0) begin
      for (row = 0; row < 128; row = row + 1) begin
        memory[row] <= {64{1'bx}};
      end
    end
  end

  // READ PORT
  // A read of the row being written in the same cycle, and any cycle without a
  // read, give unknown data, so that a design relying on either shows it.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (^raddr_in === 1'bx) begin
        rdata_out <= {64{1'bx}};
      end else if (wen_in !== 1'b0 && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
