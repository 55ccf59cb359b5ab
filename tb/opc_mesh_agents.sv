module opc_mesh_agents
  import opc_pkg::*;
  import opc_tb_pkg::*;
(
  input  logic                  core_clk,

  // INTO THE BRIDGE
  output logic                  mesh_rxreq_flitv,
  output logic [MESH_REQ_W-1:0] mesh_rxreq_flit,
  input  logic                  mesh_rxreq_lcrdv,
  output logic                  mesh_rxsnp_flitv,
  output logic [MESH_SNP_W-1:0] mesh_rxsnp_flit,
  input  logic                  mesh_rxsnp_lcrdv,
  output logic                  mesh_rxrsp_flitv,
  output logic [MESH_RSP_W-1:0] mesh_rxrsp_flit,
  input  logic                  mesh_rxrsp_lcrdv,
  output logic                  mesh_rxdat_flitv,
  output logic [MESH_DAT_W-1:0] mesh_rxdat_flit,
  input  logic                  mesh_rxdat_lcrdv,
  output logic                  mesh_rxla_req,
  input  logic                  mesh_rxla_ack,

  // OUT OF THE BRIDGE
  input  logic                  mesh_txreq_flitv,
  input  logic [MESH_REQ_W-1:0] mesh_txreq_flit,
  output logic                  mesh_txreq_lcrdv,
  input  logic                  mesh_txsnp_flitv,
  input  logic [MESH_SNP_W-1:0] mesh_txsnp_flit,
  output logic                  mesh_txsnp_lcrdv,
  input  logic                  mesh_txrsp_flitv,
  input  logic [MESH_RSP_W-1:0] mesh_txrsp_flit,
  output logic                  mesh_txrsp_lcrdv,
  input  logic                  mesh_txdat_flitv,
  input  logic [MESH_DAT_W-1:0] mesh_txdat_flit,
  output logic                  mesh_txdat_lcrdv,
  input  logic                  mesh_txla_req,
  output logic                  mesh_txla_ack
);

  // KNOBS
  int  tx_pool [4] = '{8, 8, 8, 16};        // mesh buffers for the bridge's outbound channels
  bit  tx_grant_hold = 0;
  bit  tx_chan_hold [4] = '{0, 0, 0, 0};   // one outbound channel's link credits held back
  bit  rx_enable = 1;
  bit  send_enable = 1;
  bit  cut_next_line = 0;                  // the next inbound data line loses beat 1 to a link drop

  function automatic void reset_knobs();
    tx_pool = '{8, 8, 8, 16};
    tx_grant_hold = 0;
    tx_chan_hold = '{0, 0, 0, 0};
    rx_enable = 1;
    send_enable = 1;
    cut_next_line = 0;
  endfunction

  // CREDITS
  int  rx_held [4];
  int  tx_given [4];
  int  tx_owed [4];
  bit  tx_granted_last [4];
  bit  rx_up;
  bit  rx_was_up;
  bit  tx_up;
  bit  tx_was_up;
  bit  ack_next;

  // OUTBOUND DATA ASSEMBLY
  msg_t dat_msg;
  bit   dat_half;

  // INBOUND DATA SECOND BEAT
  msg_t send_dat;
  bit   send_second;

  // CUT LINE
  msg_t cut_msg;
  int   cuts;
  int   rx_down_cycles;                    // cycles since mesh_rxla_req fell

  logic                  out_v [4];
  logic [MESH_DAT_W-1:0] out_f [4];
  logic                  in_crd [4];
  logic                  drive_v [4];
  logic [MESH_DAT_W-1:0] drive_f [4];
  logic                  drive_crd [4];

  assign out_v[CH_REQ] = mesh_txreq_flitv;
  assign out_v[CH_SNP] = mesh_txsnp_flitv;
  assign out_v[CH_RSP] = mesh_txrsp_flitv;
  assign out_v[CH_DAT] = mesh_txdat_flitv;
  assign out_f[CH_REQ] = MESH_DAT_W'(mesh_txreq_flit);
  assign out_f[CH_SNP] = MESH_DAT_W'(mesh_txsnp_flit);
  assign out_f[CH_RSP] = MESH_DAT_W'(mesh_txrsp_flit);
  assign out_f[CH_DAT] = mesh_txdat_flit;
  assign in_crd[CH_REQ] = mesh_rxreq_lcrdv;
  assign in_crd[CH_SNP] = mesh_rxsnp_lcrdv;
  assign in_crd[CH_RSP] = mesh_rxrsp_lcrdv;
  assign in_crd[CH_DAT] = mesh_rxdat_lcrdv;

  function automatic void drop_tx();
    for (int c = 0; c < 4; c++) begin
      tx_given[c] = 0;
      tx_owed[c] = 0;
      tx_granted_last[c] = 0;
    end
    dat_half = 0;
  endfunction

  function automatic void drop_rx();
    for (int c = 0; c < 4; c++) rx_held[c] = 0;
    send_second = 0;
  endfunction

  initial begin
    drop_tx();
    drop_rx();
    rx_was_up = 0;
    tx_was_up = 0;
    ack_next = 0;
    cuts = 0;
    rx_down_cycles = 0;
    for (int c = 0; c < 4; c++) begin
      drive_v[c] = 0;
      drive_f[c] = '0;
      drive_crd[c] = 0;
    end
  end

  always @(posedge core_clk) begin
    msg_t m;
    int need;
    int index;

    for (int c = 0; c < 4; c++) begin
      drive_v[c] = 0;
      drive_f[c] = '0;
      drive_crd[c] = 0;
    end
    ack_next = mesh_txla_req === 1'b1;
    rx_up = mesh_rxla_req && mesh_rxla_ack === 1'b1;
    tx_up = mesh_txla_req === 1'b1 && mesh_txla_ack;
    rx_down_cycles = mesh_rxla_req ? 0 : rx_down_cycles + 1;

    if (!sb.armed) begin
      drop_tx();
      drop_rx();
      rx_was_up = 0;
      tx_was_up = 0;
    end else begin
      // link state
      if (!rx_up) begin
        if (rx_was_up) drop_rx();
        rx_was_up = 0;
      end else begin
        rx_was_up = 1;
      end
      if (!tx_up) begin
        if (tx_was_up) drop_tx();
        tx_was_up = 0;
      end else if (!tx_was_up) begin
        tx_was_up = 1;
        for (int c = 0; c < 4; c++) tx_owed[c] = tx_pool[c];
      end

      // outbound flits
      for (int c = 0; c < 4; c++) begin
        if (out_v[c] === 1'b1) begin
          if (!tx_up) begin
            sb.fail($sformatf("mesh: flit on outbound channel %0d while the link is down", c));
            continue;
          end
          if (c == CH_DAT && !dat_half && tx_given[c] < 2)
            sb.fail($sformatf("mesh: data line started with %0d data credits", tx_given[c]));
          if (tx_given[c] == 0) begin
            sb.fail($sformatf("mesh: flit on outbound channel %0d without a credit", c));
          end else begin
            tx_given[c]--;
            tx_owed[c]++;
          end
          if ($isunknown(out_f[c])) sb.fail($sformatf("mesh: unknown bits in a flit of channel %0d", c));
          m = mesh_fields(c, out_f[c]);
          m.cycle = sb.cycle;
          if (c != CH_DAT) begin
            sb.mesh_seen(c, m);
          end else if (!dat_half) begin
            if (mesh_beat(out_f[c]) !== 1'b0) sb.fail("mesh: data line starts with beat 1");
            dat_msg = m;
            dat_half = 1;
          end else begin
            if (mesh_beat(out_f[c]) !== 1'b1) sb.fail("mesh: second flit of a data line is not beat 1");
            if (m.op != dat_msg.op || m.src_die != dat_msg.src_die || m.tgt_die != dat_msg.tgt_die ||
                m.node != dat_msg.node || m.txn_id != dat_msg.txn_id || m.state != dat_msg.state)
              sb.fail($sformatf("mesh: beats of one line carry different fields: %s / %s", show(dat_msg), show(m)));
            dat_msg.line[511:256] = m.line[255:0];
            dat_half = 0;
            sb.mesh_seen(CH_DAT, dat_msg);
          end
        end else begin
          if (out_v[c] !== 1'b0) sb.fail($sformatf("mesh: flit valid of channel %0d unknown", c));
          if (c == CH_DAT && dat_half) begin
            sb.fail($sformatf("mesh: data beats of %s not in consecutive cycles", show(dat_msg)));
            dat_half = 0;
          end
        end
      end

      for (int c = 0; c < 4; c++) begin
        if (tx_granted_last[c]) tx_given[c]++;
        tx_granted_last[c] = 0;
      end

      // inbound credit grants
      for (int c = 0; c < 4; c++) begin
        if (in_crd[c] === 1'b1) begin
          if (!rx_up) begin
            // a grant already on its way when the mesh dropped its request is discarded
            if (mesh_rxla_req || rx_down_cycles > 2)
              sb.fail($sformatf("mesh: link credit of inbound channel %0d granted while the link is down", c));
          end else begin
            rx_held[c]++;
            if (rx_held[c] > MESH_CREDITS[c])
              sb.fail($sformatf("mesh: inbound channel %0d holds %0d credits, more than %0d", c, rx_held[c],
                                MESH_CREDITS[c]));
          end
        end else if (in_crd[c] !== 1'b0) begin
          sb.fail($sformatf("mesh: link credit of inbound channel %0d unknown", c));
        end
      end

      // outbound credit grants
      if (tx_up && !tx_grant_hold) begin
        for (int c = 0; c < 4; c++) begin
          if (tx_owed[c] > 0 && !tx_chan_hold[c]) begin
            drive_crd[c] = 1;
            tx_owed[c]--;
            tx_granted_last[c] = 1;
          end
        end
      end

      // inbound flits for the next edge
      if (send_second && rx_up && cut_next_line) begin
        // the mesh drops its link request instead of sending beat 1
        rx_enable = 0;
        cut_next_line = 0;
        cut_msg = send_dat;
        cuts++;
        send_second = 0;
      end else if (send_second) begin
        if (rx_up) begin
          drive_v[CH_DAT] = 1;
          drive_f[CH_DAT] = mesh_flit(CH_DAT, send_dat, 1);
          rx_held[CH_DAT]--;
        end
        send_second = 0;
      end else if (rx_up && send_enable) begin
        index = -1;
        for (int j = 0; j < sb.mesh_q[CH_DAT].size(); j++) begin
          if (sb.mesh_q[CH_DAT][j].not_before <= sb.cycle) begin
            index = j;
            break;
          end
        end
        if (index >= 0 && rx_held[CH_DAT] >= 2) begin
          m = sb.mesh_q[CH_DAT][index];
          sb.mesh_q[CH_DAT].delete(index);
          m.cycle = sb.cycle + 1;
          drive_v[CH_DAT] = 1;
          drive_f[CH_DAT] = mesh_flit(CH_DAT, m, 0);
          rx_held[CH_DAT]--;
          send_dat = m;
          send_second = 1;
          sb.mesh_sent(CH_DAT, m);
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (!(rx_up && send_enable && rx_enable) || rx_held[c] == 0) continue;
        index = -1;
        for (int j = 0; j < sb.mesh_q[c].size(); j++) begin
          if (sb.mesh_q[c][j].not_before <= sb.cycle) begin
            index = j;
            break;
          end
        end
        if (index < 0) continue;
        m = sb.mesh_q[c][index];
        sb.mesh_q[c].delete(index);
        m.cycle = sb.cycle + 1;
        drive_v[c] = 1;
        drive_f[c] = mesh_flit(c, m, 0);
        rx_held[c]--;
        sb.mesh_sent(c, m);
      end
    end
  end

  // Inputs of the bridge change half a cycle away from its sampling edge
  always @(negedge core_clk) begin
    mesh_rxreq_flitv <= drive_v[CH_REQ];
    mesh_rxreq_flit <= drive_f[CH_REQ][MESH_REQ_W-1:0];
    mesh_rxsnp_flitv <= drive_v[CH_SNP];
    mesh_rxsnp_flit <= drive_f[CH_SNP][MESH_SNP_W-1:0];
    mesh_rxrsp_flitv <= drive_v[CH_RSP];
    mesh_rxrsp_flit <= drive_f[CH_RSP][MESH_RSP_W-1:0];
    mesh_rxdat_flitv <= drive_v[CH_DAT];
    mesh_rxdat_flit <= drive_f[CH_DAT];
    mesh_txreq_lcrdv <= drive_crd[CH_REQ];
    mesh_txsnp_lcrdv <= drive_crd[CH_SNP];
    mesh_txrsp_lcrdv <= drive_crd[CH_RSP];
    mesh_txdat_lcrdv <= drive_crd[CH_DAT];
    mesh_txla_ack <= ack_next && sb.armed;
    mesh_rxla_req <= rx_enable && sb.armed;
  end

  initial begin
    mesh_rxreq_flitv = 0;
    mesh_rxreq_flit = '0;
    mesh_rxsnp_flitv = 0;
    mesh_rxsnp_flit = '0;
    mesh_rxrsp_flitv = 0;
    mesh_rxrsp_flit = '0;
    mesh_rxdat_flitv = 0;
    mesh_rxdat_flit = '0;
    mesh_txreq_lcrdv = 0;
    mesh_txsnp_lcrdv = 0;
    mesh_txrsp_lcrdv = 0;
    mesh_txdat_lcrdv = 0;
    mesh_txla_ack = 0;
    mesh_rxla_req = 0;
  end

endmodule
