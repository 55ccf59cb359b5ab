// Small flop FIFO whose entries are all visible for hazard checks.
module opc_slice_fifo #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 4,
  parameter int TAP_LSB = 0,        // field of every entry shown on entry_tap
  parameter int TAP_W   = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [DEPTH-1:0]       entry_valid,
  output logic [DEPTH*TAP_W-1:0] entry_tap
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied  <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      // A push into a full queue that pops in the same cycle reuses the head's place.
      if (pop) begin
        occupied[read_ptr] <= 1'b0;
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push) begin
        occupied[write_ptr] <= 1'b1;
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= push_data;
    end
  end

  assign head_valid  = occupied[read_ptr];
  assign head_data   = store[read_ptr];
  assign entry_valid = occupied;

  for (genvar i = 0; i < DEPTH; i++) begin : g_tap
    assign entry_tap[i*TAP_W +: TAP_W] = store[i][TAP_LSB +: TAP_W];
  end

endmodule
