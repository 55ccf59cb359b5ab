// Tree pseudo-LRU state of the 64 sets, with invalid ways taken first.
module opc_slice_plru (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] lookup_set,
  input  logic [3:0] way_valid,
  output logic [1:0] victim_way,
  output logic       victim_owned,  // every way valid, so the victim holds a line
  input  logic       touch,
  input  logic [5:0] touch_set,
  input  logic [1:0] touch_way
);

  logic [2:0] tree [64];
  logic [2:0] lookup_bits;
  logic [1:0] lru_way;

  // UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        tree[s] <= '0;
      end
    end else if (touch) begin
      tree[touch_set][0] <= !touch_way[1];
      if (touch_way[1]) begin
        tree[touch_set][2] <= !touch_way[0];
      end else begin
        tree[touch_set][1] <= !touch_way[0];
      end
    end
  end

  // VICTIM
  assign lookup_bits = tree[lookup_set];
  assign lru_way     = lookup_bits[0] ? {1'b1, lookup_bits[2]} : {1'b0, lookup_bits[1]};

  always_comb begin
    victim_way = lru_way;
    if (!way_valid[3]) victim_way = 2'd3;
    if (!way_valid[2]) victim_way = 2'd2;
    if (!way_valid[1]) victim_way = 2'd1;
    if (!way_valid[0]) victim_way = 2'd0;
  end

  assign victim_owned = &way_valid;

endmodule
