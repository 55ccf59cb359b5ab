// Behavioural model of the 64x64 two-port register file macro.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import sram_fault_pkg::*;

  logic [63:0] mem [64];
  int unsigned flip_served;    // last flip request taken

  // WRITE PORT
  // A flip that the testbench requests lands on the next write clock edge. A write to the
  // same row in that edge wins.
  always_ff @(posedge wclk) begin
    if (flip_served !== regfile_flip_request) begin
      flip_served <= regfile_flip_request;
      if ((mem[regfile_flip_row] & regfile_flip_mask) == regfile_flip_value) begin
        mem[regfile_flip_row] <= mem[regfile_flip_row] ^ regfile_flip_bits;
      end
    end
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the row being written in the same cycle returns the old row.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
