module opc_ring_ctrl
  import opc_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  logic [15:0] words [$];
  longint      word_cycle [$];
  longint      ring_cycle;
  bit          expecting;
  int          reset_edges;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    expecting = 0;
    ring_cycle = 0;
    reset_edges = 0;
  end

  // Every word leaving the ring belongs to a frame that this controller sent
  always @(posedge ring_clk) begin
    ring_cycle++;
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
    if (sb.armed) begin
      if (ring_out_valid === 1'b1) begin
        if (reset_edges >= 2) sb.fail("ring: word out while ring_rst_n is low");
        else if (!expecting) sb.fail($sformatf("ring: word %h out with no frame in flight", ring_out_data));
        words.push_back(ring_out_data);
        word_cycle.push_back(ring_cycle);
      end else if (ring_out_valid !== 1'b0 && reset_edges == 0) begin
        sb.fail("ring: ring_out_valid unknown");
      end
    end
  end

  task automatic send_frame(input logic [15:0] command, input logic [15:0] data);
    words.delete();
    word_cycle.delete();
    expecting = 1;
    @(negedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= command;
    @(negedge ring_clk);
    ring_in_data <= data;
    @(negedge ring_clk);
    ring_in_valid <= 0;
    ring_in_data <= '0;
  endtask

  // Waits for a frame; returns 0 when none comes back within the limit
  task automatic receive_frame(input int limit, output logic [15:0] command, output logic [15:0] data,
                               output bit got);
    got = 0;
    command = '0;
    data = '0;
    for (int i = 0; i < limit && words.size() < 2; i++) @(posedge ring_clk);
    #1;
    if (words.size() >= 2) begin
      got = 1;
      command = words[0];
      data = words[1];
      if (word_cycle[1] != word_cycle[0] + 1) sb.fail("ring: frame words not in consecutive cycles");
    end
    repeat (4) @(posedge ring_clk);
    if (words.size() > 2) sb.fail($sformatf("ring: %0d words out for one frame", words.size()));
    expecting = 0;
  endtask

  // A register access through this node (hop count 0)
  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] value,
                        output int status, output logic [15:0] result, output bit got);
    logic [15:0] command;
    logic [15:0] data;
    send_frame({4'd0, write, 1'b0, 2'd0, address}, value);
    receive_frame(400, command, data, got);
    status = -1;
    result = data;
    if (got) begin
      status = int'(command[9:8]);
      if (command[15:12] != 0 || command[11] != write || command[10] != 1'b1 || command[7:0] != address)
        sb.fail($sformatf("ring: answer command %h for access %h", command, {4'd0, write, 3'd0, address}));
      if (status == 3) sb.fail("ring: status 3 is not defined");
      if (write && status == 0 && data != value) sb.fail($sformatf("ring: write answer data %h, written %h", data, value));
    end
  endtask

endmodule
