// Flop FIFO that takes up to two entries a cycle, the first one ahead of the second.
module opc_pair_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               checks_en,        // overflow check, off until every register is reset
  input  logic               push_first,
  input  logic [WIDTH-1:0]   first_data,
  input  logic               push_second,
  input  logic [WIDTH-1:0]   second_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [INDEX_W-1:0] first_index,       // entry taken by the first push
  output logic [INDEX_W-1:0] read_index,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [INDEX_W-1:0] write_ptr;
  logic [INDEX_W-1:0] second_ptr;
  logic [INDEX_W-1:0] read_ptr;
  logic [COUNT_W-1:0] used;
  logic               take;

  function automatic logic [INDEX_W-1:0] next(input logic [INDEX_W-1:0] p);
    return (p == INDEX_W'(DEPTH - 1)) ? '0 : p + 1'b1;
  endfunction

  assign second_ptr  = push_first ? next(write_ptr) : write_ptr;
  assign take        = pop && used != '0;
  assign head_valid  = used != '0;
  assign first_index = write_ptr;
  assign read_index  = read_ptr;
  assign count       = used;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == INDEX_W'(i)) begin
        head_data = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_first && write_ptr == INDEX_W'(i)) begin
        entry[i] <= first_data;
      end else if (push_second && second_ptr == INDEX_W'(i)) begin
        entry[i] <= second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (push_second) begin
        write_ptr <= next(second_ptr);
      end else if (push_first) begin
        write_ptr <= next(write_ptr);
      end
      if (take) begin
        read_ptr <= next(read_ptr);
      end
      used <= used + COUNT_W'(push_first) + COUNT_W'(push_second) - COUNT_W'(take);
    end
  end

  // The reservations upstream keep the FIFO from overflowing
  always_ff @(posedge clk) begin
    if (checks_en) begin
      assert (32'(used) + 32'(push_first) + 32'(push_second) <= DEPTH + 32'(take))
        else $error("pair FIFO overflow");
    end
  end

endmodule
