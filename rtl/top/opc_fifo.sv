// Flop FIFO with an optional path from the input straight to the head.
module opc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit WRITE_THROUGH = 1'b0,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [INDEX_W-1:0] write_index,
  output logic [INDEX_W-1:0] read_index,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [INDEX_W-1:0] write_ptr;
  logic [INDEX_W-1:0] read_ptr;
  logic [COUNT_W-1:0] used;
  logic               empty;
  logic               pass;
  logic               store;
  logic               take;

  assign empty = used == '0;

  // A push into an empty FIFO that is popped in the same cycle never lands
  assign pass  = WRITE_THROUGH && empty && push && pop;
  assign store = push && !pass;
  assign take  = pop && !empty;

  logic [WIDTH-1:0] stored_head;

  // A depth that is no power of two reads only the entries that exist
  if (DEPTH == 2 ** INDEX_W) begin : g_full_index
    assign stored_head = entry[read_ptr];
  end else begin : g_part_index
    always_comb begin
      stored_head = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_ptr == INDEX_W'(i)) begin
          stored_head = entry[i];
        end
      end
    end
  end

  assign head_valid  = WRITE_THROUGH ? (!empty || push) : !empty;
  assign head_data   = (WRITE_THROUGH && empty) ? push_data : stored_head;
  assign write_index = write_ptr;
  assign read_index  = read_ptr;
  assign count       = used;

  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == INDEX_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= (read_ptr == INDEX_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      used <= used + COUNT_W'(store) - COUNT_W'(take);
    end
  end

endmodule
