// Core-domain register block and the core side of the register ring handshake.
module opc_regs
  import opc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // RING NODE HANDSHAKE
  input  logic               ring_req,           // from ring_clk, level
  input  logic [7:0]         ring_addr,          // held while ring_req is high
  input  logic               ring_write,
  input  logic [15:0]        ring_wdata,
  output logic               ring_ack,           // to ring_clk, level
  output logic [15:0]        ring_rdata,         // held while ring_ack is high
  output logic [1:0]         ring_status,
  output logic               core_ready,         // to ring_clk, level

  // STATUS
  input  logic               slices_ready,
  input  logic               d2d_up,
  input  logic               mesh_tx_up,
  input  logic               mesh_rx_up,

  // EVENTS
  input  logic [3:0]         ev_sbe,
  input  logic [3:0]         ev_dbe,
  input  logic [3:0]         ev_stale,
  input  logic [3:0]         ev_retry,
  input  logic [4:0]         ev_proto,
  input  logic [7:0]         dbe_set_way [4],

  // CONTROL
  output logic [DIE_W-1:0]   die_id,
  output logic [3:0]         inject_sbe,
  output logic [3:0]         inject_dbe
);

  // HANDSHAKE
  // After a core reset the request level is ignored until it has been seen low. The
  // request synchronizer is kept out of reset, because a cleared synchronizer would read
  // low at once and let a request held from before the reset start a fresh access.
  logic req_sync;
  logic armed;
  logic start;

  opc_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_req),
    .q     (req_sync)
  );

  assign start = armed && req_sync && !ring_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (start) begin
        ring_ack <= 1'b1;
      end else if (!req_sync) begin
        ring_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= slices_ready;
    end
  end

  // REGISTERS
  logic [15:0] counter [5];          // SBE, DBE, STALE, RETRY, PROTO
  logic [15:0] lost_way;
  logic [2:0]  events  [5];
  logic [15:0] read_word;
  logic        known;
  logic        write_ctrl;
  logic        write_inject;
  logic [4:0]  write_counter;

  always_comb begin
    known     = 1'b1;
    read_word = '0;
    case (ring_addr)
      8'h00:   read_word = 16'h0C51;
      8'h01:   read_word = 16'(die_id);
      8'h02:   read_word = {12'd0, mesh_rx_up, mesh_tx_up, d2d_up, slices_ready};
      8'h03:   read_word = '0;
      8'h04:   read_word = counter[0];
      8'h05:   read_word = counter[1];
      8'h06:   read_word = counter[2];
      8'h07:   read_word = counter[3];
      8'h08:   read_word = counter[4];
      8'h09:   read_word = lost_way;
      default: known = 1'b0;
    endcase
  end

  assign write_ctrl   = start && ring_write && ring_addr == 8'h01;
  assign write_inject = start && ring_write && ring_addr == 8'h03;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      write_counter[c] = start && ring_write && ring_addr == 8'(4 + c);
    end
  end

  // The answer is kept through a core reset. An acknowledge that rose just before the
  // reset can still reach the ring side, which then takes this answer.
  always_ff @(posedge clk) begin
    if (start) begin
      ring_rdata  <= ring_write ? ring_wdata : read_word;
      ring_status <= known ? 2'd0 : 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      die_id     <= '0;
      inject_sbe <= '0;
      inject_dbe <= '0;
    end else begin
      if (write_ctrl) begin
        die_id <= ring_wdata[DIE_W-1:0];
      end
      for (int s = 0; s < 4; s++) begin
        inject_sbe[s] <= write_inject && ring_wdata[1:0] == 2'(s) && ring_wdata[2];
        inject_dbe[s] <= write_inject && ring_wdata[1:0] == 2'(s) && ring_wdata[3];
      end
    end
  end

  // COUNTERS
  // Counters stop at FFFF and any write clears them.
  always_comb begin
    events[0] = 3'(ev_sbe[0]) + 3'(ev_sbe[1]) + 3'(ev_sbe[2]) + 3'(ev_sbe[3]);
    events[1] = 3'(ev_dbe[0]) + 3'(ev_dbe[1]) + 3'(ev_dbe[2]) + 3'(ev_dbe[3]);
    events[2] = 3'(ev_stale[0]) + 3'(ev_stale[1]) + 3'(ev_stale[2]) + 3'(ev_stale[3]);
    events[3] = 3'(ev_retry[0]) + 3'(ev_retry[1]) + 3'(ev_retry[2]) + 3'(ev_retry[3]);
    events[4] = 3'(ev_proto[0]) + 3'(ev_proto[1]) + 3'(ev_proto[2]) + 3'(ev_proto[3]) + 3'(ev_proto[4]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 5; c++) begin
        counter[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 5; c++) begin
        logic [16:0] sum;
        sum = 17'(counter[c]) + 17'(events[c]);
        if (write_counter[c]) begin
          counter[c] <= '0;
        end else begin
          counter[c] <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end
    end
  end

  // LOST WAY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_way <= '0;
    end else begin
      for (int s = 3; s >= 0; s--) begin
        if (ev_dbe[s]) begin
          lost_way <= {1'b1, 5'd0, 2'(s), dbe_set_way[s]};
        end
      end
    end
  end

endmodule
