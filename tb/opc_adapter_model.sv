module opc_adapter_model
  import opc_pkg::*;
  import opc_tb_pkg::*;
(
  input  logic              core_clk,

  // BRIDGE EGRESS
  input  logic              d2d_tx_flitv,
  input  logic [1:0]        d2d_tx_vc,
  input  logic [FLIT_W-1:0] d2d_tx_flit,
  output logic [3:0]        d2d_tx_crd,

  // BRIDGE INGRESS
  output logic              d2d_rx_flitv,
  output logic [1:0]        d2d_rx_vc,
  output logic [FLIT_W-1:0] d2d_rx_flit,
  input  logic [3:0]        d2d_rx_crd,

  // LINK
  input  logic              d2d_link_active,
  output logic              d2d_peer_active
);

  // KNOBS
  int  tx_pool [4] = '{16, 16, 16, 16};    // adapter buffers for the bridge's egress
  bit  tx_grant_hold = 0;
  bit  tx_pool_hold [4] = '{0, 0, 0, 0};   // one pool's grants held back
  bit  shared_allowed [4] = '{1, 1, 1, 1};
  bit  peer_enable = 1;
  bit  send_enable = 1;
  bit  credits_at_start = 1;               // a data message takes all three credits with its header
  int  grant_delay = 1;                    // cycles from a grant on the pins to a flit sent on it
  bit  cut_next_line = 0;                  // the next data message loses beat 1 to a peer drop

  function automatic void reset_knobs();
    tx_pool = '{16, 16, 16, 16};
    tx_grant_hold = 0;
    tx_pool_hold = '{0, 0, 0, 0};
    shared_allowed = '{1, 1, 1, 1};
    peer_enable = 1;
    send_enable = 1;
    credits_at_start = 1;
    grant_delay = 1;
    cut_next_line = 0;
  endfunction

  // CREDITS
  int  rx_held [4];                         // bridge ingress credits held here
  int  tx_given [4];                        // credits the bridge holds, as counted here
  int  tx_owed [4];                         // credits still to grant to the bridge
  bit  tx_granted_last [4];
  bit  link_up;
  bit  link_was_up;
  int  peer_down_cycles;                    // cycles since d2d_peer_active fell
  longint rx_usable [4][$];                 // clock edge from which each grant held may carry a flit
  int  rx_ready [4];                        // credits held that may carry a flit, by pool
  longint edges;                            // clock edges seen

  // EGRESS ASSEMBLY
  msg_t tx_msg;
  int   tx_beats_left;

  // INGRESS SENDING
  msg_t rx_msg;
  int   rx_beats_left;
  bit   rx_paid;                            // the beats' credits went with the header
  int   rr;

  // CUT MESSAGE
  msg_t cut_msg;
  int   cuts;

  // STATISTICS
  longint tx_flits;
  longint rx_flits;
  longint rx_granted [4];                   // bridge ingress credit grants by pool
  longint rx_taken [4];                     // ingress flits sent, by the pool they used
  longint low_shared_takes;                 // request and snoop flits on one of the last three shared credits

  logic              drive_flitv;
  logic [1:0]        drive_vc;
  logic [FLIT_W-1:0] drive_flit;
  logic [3:0]        drive_crd;

  function automatic void drop_link();
    for (int k = 0; k < 4; k++) begin
      rx_held[k] = 0;
      tx_given[k] = 0;
      tx_owed[k] = 0;
      tx_granted_last[k] = 0;
    end
    tx_beats_left = 0;
    rx_beats_left = 0;
    for (int k = 0; k < 4; k++) begin
      rx_usable[k].delete();
      rx_ready[k] = 0;
    end
  endfunction

  function automatic int take_credit(int vc);
    int pool;
    pool = (vc != 3 && rx_held[vc] > 0) ? vc : 3;
    rx_held[pool]--;
    rx_taken[pool]++;
    // A flit on a credit not yet ready goes on a ready one of the channel's other pool, so
    // that the channel's ready credits count what it may send
    if (rx_ready[pool] > 0 || vc == 3) rx_ready[pool]--;
    else rx_ready[pool == 3 ? vc : 3]--;
    return pool;
  endfunction

  initial begin
    drop_link();
    rr = 0;
    cuts = 0;
    edges = 0;
    peer_down_cycles = 0;
    tx_flits = 0;
    rx_flits = 0;
    low_shared_takes = 0;
    for (int k = 0; k < 4; k++) begin
      rx_granted[k] = 0;
      rx_taken[k] = 0;
    end
    link_was_up = 0;
    drive_flitv = 0;
    drive_vc = 0;
    drive_flit = '0;
    drive_crd = 0;
  end

  always @(posedge core_clk) begin
    int pool;
    int need;
    int chosen;
    int index;
    msg_t m;

    drive_flitv = 0;
    drive_vc = 0;
    drive_flit = '0;
    drive_crd = 0;
    link_up = d2d_link_active && d2d_peer_active;
    edges++;
    peer_down_cycles = d2d_peer_active ? 0 : peer_down_cycles + 1;

    if (!sb.armed) begin
      drop_link();
      link_was_up = 0;
    end else begin
      // link state; either side dropping ends the link
      if (!link_up) begin
        if (link_was_up) drop_link();
        link_was_up = 0;
      end else if (link_up && !link_was_up) begin
        link_was_up = 1;
        for (int k = 0; k < 4; k++) tx_owed[k] = tx_pool[k];
      end

      // egress flits and their credits
      if (d2d_tx_flitv === 1'b1) begin
        tx_flits++;
        if (!d2d_link_active) begin
          sb.fail("adapter: flit sent while d2d_link_active is low");
        end else if (!d2d_peer_active) begin
          // The bridge sees the drop through its port register, so a flit already on its way is discarded
          if (peer_down_cycles > 2) sb.fail("adapter: flit sent while d2d_peer_active is low");
        end else begin
          if (tx_beats_left == 0 && has_data(d2d_tx_flit[3:0]) && d2d_tx_vc != 3 &&
              tx_given[d2d_tx_vc] + tx_given[3] < 3)
            sb.fail($sformatf("adapter: data message started on vc %0d with %0d + %0d shared credits",
                              d2d_tx_vc, tx_given[d2d_tx_vc], tx_given[3]));
          pool = (d2d_tx_vc != 3 && tx_given[d2d_tx_vc] > 0) ? int'(d2d_tx_vc) : (tx_given[3] > 0 ? 3 : -1);
          // Change b leaves the last four shared credits to responses
          if (pool == 3 && (d2d_tx_vc == VC_REQ || d2d_tx_vc == VC_SNP) && tx_given[3] < 4) begin
            low_shared_takes++;
            if (CHANGE_B)
              sb.fail($sformatf("adapter: flit on vc %0d took a shared credit with %0d shared credits held", d2d_tx_vc, tx_given[3]));
          end
          if (pool < 0) begin
            sb.fail($sformatf("adapter: flit on vc %0d without a credit", d2d_tx_vc));
          end else begin
            tx_given[pool]--;
            tx_owed[pool]++;
          end
          if (tx_beats_left > 0) begin
            if (d2d_tx_vc != tx_msg.vc) sb.fail("adapter: data beat on another virtual channel than its header");
            if (tx_beats_left == 2) begin
              tx_msg.line[255:0] = d2d_tx_flit;
              tx_msg.beat_cycle = sb.cycle;
            end else begin
              tx_msg.line[511:256] = d2d_tx_flit;
            end
            tx_beats_left--;
            if (tx_beats_left == 0) sb.adapter_seen(tx_msg);
          end else begin
            tx_msg = header_fields(d2d_tx_flit, d2d_tx_vc);
            tx_msg.cycle = sb.cycle;
            if (d2d_tx_flit[FLIT_W-1:D2D_HDR_W] !== '0)
              sb.fail($sformatf("adapter: header bits 255:78 not zero: %s", show(tx_msg)));
            if ($isunknown(d2d_tx_flit[D2D_HDR_W-1:0]) || $isunknown(d2d_tx_vc))
              sb.fail("adapter: unknown bits in an egress header");
            if (has_data(tx_msg.op) && d2d_tx_vc != 3) tx_beats_left = 2;
            else sb.adapter_seen(tx_msg);
          end
        end
      end else begin
        if (d2d_tx_flitv !== 1'b0) sb.fail("adapter: d2d_tx_flitv unknown");
        if (tx_beats_left > 0) begin
          sb.fail($sformatf("adapter: data beats of %s not back to back", show(tx_msg)));
          tx_beats_left = 0;
        end
      end

      // the grants driven last cycle are now seen by the bridge
      for (int k = 0; k < 4; k++) begin
        if (tx_granted_last[k]) tx_given[k]++;
        tx_granted_last[k] = 0;
      end

      // ingress credit grants
      for (int k = 0; k < 4; k++) begin
        if (d2d_rx_crd[k] === 1'b1) begin
          if (!link_up) begin
            // a grant already on its way when the peer dropped is discarded
            if (!d2d_link_active || peer_down_cycles > 2)
              sb.fail($sformatf("adapter: credit of pool %0d granted while the link is down", k));
          end else begin
            rx_held[k]++;
            rx_granted[k]++;
            rx_usable[k].push_back(edges + longint'(grant_delay) - 1);
            if (rx_held[k] > D2D_CREDITS[k])
              sb.fail($sformatf("adapter: pool %0d holds %0d credits, more than the %0d granted after link-up",
                                k, rx_held[k], D2D_CREDITS[k]));
          end
        end else if (d2d_rx_crd[k] !== 1'b0) begin
          sb.fail("adapter: d2d_rx_crd unknown");
        end
      end

      // A slower adapter holds a grant from the cycle after it appears, so its pools are the ones
      // the bridge counts, but sends on it only grant_delay cycles after it appeared
      for (int k = 0; k < 4; k++) begin
        while (rx_usable[k].size() != 0 && rx_usable[k][0] <= edges) begin
          void'(rx_usable[k].pop_front());
          rx_ready[k]++;
        end
      end

      // egress credits back to the bridge
      if (link_up && !tx_grant_hold) begin
        for (int k = 0; k < 4; k++) begin
          if (tx_owed[k] > 0 && !tx_pool_hold[k]) begin
            drive_crd[k] = 1;
            tx_owed[k]--;
            tx_granted_last[k] = 1;
          end
        end
      end

      // ingress flit for the next edge
      if (rx_beats_left == 1 && link_up && cut_next_line) begin
        // the peer drops instead of sending beat 1
        peer_enable = 0;
        cut_next_line = 0;
        cut_msg = rx_msg;
        cuts++;
        rx_beats_left = 0;
      end else if (rx_beats_left > 0) begin
        if (link_up) begin
          drive_flitv = 1;
          drive_vc = rx_msg.vc;
          drive_flit = rx_beats_left == 2 ? rx_msg.line[255:0] : rx_msg.line[511:256];
          if (!rx_paid) void'(take_credit(rx_msg.vc));
          rx_flits++;
        end
        rx_beats_left--;
      end else if (link_up && send_enable) begin
        chosen = -1;
        index = -1;
        for (int i = 0; i < 4 && chosen < 0; i++) begin
          int vc;
          vc = (rr + i) % 4;
          for (int j = 0; j < sb.adapter_q[vc].size(); j++) begin
            if (sb.adapter_q[vc][j].not_before <= sb.cycle) begin
              need = (vc != 3 && has_data(sb.adapter_q[vc][j].op)) ? 3 : 1;
              if (rx_ready[vc] + (vc != 3 && shared_allowed[vc] ? rx_ready[3] : 0) >= need &&
                  ((vc != 3 && rx_held[vc] >= need) ||
                  (rx_held[3] + (vc != 3 ? rx_held[vc] : 0) >= need && shared_allowed[vc]))) begin
                chosen = vc;
                index = j;
              end
              break;
            end
          end
        end
        if (chosen >= 0) begin
          m = sb.adapter_q[chosen][index];
          sb.adapter_q[chosen].delete(index);
          rr = (chosen + 1) % 4;
          m.vc = 2'(chosen);
          m.cycle = sb.cycle + 1;
          drive_flitv = 1;
          drive_vc = m.vc;
          drive_flit = header_flit(m);
          void'(take_credit(chosen));
          rx_flits++;
          // a message takes the credits of its beats with its header
          if (chosen != 3 && has_data(m.op)) begin
            rx_msg = m;
            rx_beats_left = 2;
            rx_paid = credits_at_start;
            if (rx_paid) begin
              void'(take_credit(chosen));
              void'(take_credit(chosen));
            end
          end
          sb.adapter_sent(m);
        end
      end
    end
  end

  // Inputs of the bridge change half a cycle away from its sampling edge
  always @(negedge core_clk) begin
    d2d_rx_flitv <= drive_flitv;
    d2d_rx_vc <= drive_vc;
    d2d_rx_flit <= drive_flit;
    d2d_tx_crd <= drive_crd;
    d2d_peer_active <= peer_enable;
  end

  initial begin
    d2d_rx_flitv = 0;
    d2d_rx_vc = 0;
    d2d_rx_flit = '0;
    d2d_tx_crd = 0;
    d2d_peer_active = 0;
  end

endmodule
