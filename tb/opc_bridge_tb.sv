module opc_bridge_tb;
  import opc_pkg::*;
  import opc_tb_pkg::*;

  // REGISTERS
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CTRL       = 8'h01;
  localparam logic [7:0] REG_STATUS     = 8'h02;
  localparam logic [7:0] REG_ECC_INJECT = 8'h03;
  localparam logic [7:0] REG_CNT_SBE    = 8'h04;
  localparam logic [7:0] REG_CNT_DBE    = 8'h05;
  localparam logic [7:0] REG_CNT_STALE  = 8'h06;
  localparam logic [7:0] REG_CNT_RETRY  = 8'h07;
  localparam logic [7:0] REG_CNT_PROTO  = 8'h08;
  localparam logic [7:0] REG_LOST_WAY   = 8'h09;

  // TAG ENTRY
  // {check bits, presence, state, tag}, as the slice stores it in its tag register files
  localparam int          TAG_ENTRY_W = 50;
  localparam logic [63:0] TAG_MATCH   = 64'h0000_007F_FFFF_FFFF;   // state and tag

  // CLOCKS AND RESETS
  real   period_ns;
  string test;
  int    seed;
  int    watchdog_cycles;
  bit    ending;
  logic  core_clk;
  logic  ring_clk;
  logic  core_rst_n;
  logic  ring_rst_n;

  // DUT PORTS
  logic                  d2d_tx_flitv;
  logic [1:0]            d2d_tx_vc;
  logic [FLIT_W-1:0]     d2d_tx_flit;
  logic [3:0]            d2d_tx_crd;
  logic                  d2d_rx_flitv;
  logic [1:0]            d2d_rx_vc;
  logic [FLIT_W-1:0]     d2d_rx_flit;
  logic [3:0]            d2d_rx_crd;
  logic                  d2d_link_active;
  logic                  d2d_peer_active;
  logic                  mesh_rxreq_flitv;
  logic [MESH_REQ_W-1:0] mesh_rxreq_flit;
  logic                  mesh_rxreq_lcrdv;
  logic                  mesh_rxsnp_flitv;
  logic [MESH_SNP_W-1:0] mesh_rxsnp_flit;
  logic                  mesh_rxsnp_lcrdv;
  logic                  mesh_rxrsp_flitv;
  logic [MESH_RSP_W-1:0] mesh_rxrsp_flit;
  logic                  mesh_rxrsp_lcrdv;
  logic                  mesh_rxdat_flitv;
  logic [MESH_DAT_W-1:0] mesh_rxdat_flit;
  logic                  mesh_rxdat_lcrdv;
  logic                  mesh_rxla_req;
  logic                  mesh_rxla_ack;
  logic                  mesh_txreq_flitv;
  logic [MESH_REQ_W-1:0] mesh_txreq_flit;
  logic                  mesh_txreq_lcrdv;
  logic                  mesh_txsnp_flitv;
  logic [MESH_SNP_W-1:0] mesh_txsnp_flit;
  logic                  mesh_txsnp_lcrdv;
  logic                  mesh_txrsp_flitv;
  logic [MESH_RSP_W-1:0] mesh_txrsp_flit;
  logic                  mesh_txrsp_lcrdv;
  logic                  mesh_txdat_flitv;
  logic [MESH_DAT_W-1:0] mesh_txdat_flit;
  logic                  mesh_txdat_lcrdv;
  logic                  mesh_txla_req;
  logic                  mesh_txla_ack;
  logic                  ring_in_valid;
  logic [15:0]           ring_in_data;
  logic                  ring_out_valid;
  logic [15:0]           ring_out_data;
  logic                  scan_en;
  logic [19:0]           scan_in;
  logic [19:0]           scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  opc_bridge dut (.*);

  opc_adapter_model u_adapter (
    .core_clk        (core_clk),
    .d2d_tx_flitv    (d2d_tx_flitv),
    .d2d_tx_vc       (d2d_tx_vc),
    .d2d_tx_flit     (d2d_tx_flit),
    .d2d_tx_crd      (d2d_tx_crd),
    .d2d_rx_flitv    (d2d_rx_flitv),
    .d2d_rx_vc       (d2d_rx_vc),
    .d2d_rx_flit     (d2d_rx_flit),
    .d2d_rx_crd      (d2d_rx_crd),
    .d2d_link_active (d2d_link_active),
    .d2d_peer_active (d2d_peer_active)
  );

  opc_mesh_agents u_mesh (
    .core_clk         (core_clk),
    .mesh_rxreq_flitv (mesh_rxreq_flitv),
    .mesh_rxreq_flit  (mesh_rxreq_flit),
    .mesh_rxreq_lcrdv (mesh_rxreq_lcrdv),
    .mesh_rxsnp_flitv (mesh_rxsnp_flitv),
    .mesh_rxsnp_flit  (mesh_rxsnp_flit),
    .mesh_rxsnp_lcrdv (mesh_rxsnp_lcrdv),
    .mesh_rxrsp_flitv (mesh_rxrsp_flitv),
    .mesh_rxrsp_flit  (mesh_rxrsp_flit),
    .mesh_rxrsp_lcrdv (mesh_rxrsp_lcrdv),
    .mesh_rxdat_flitv (mesh_rxdat_flitv),
    .mesh_rxdat_flit  (mesh_rxdat_flit),
    .mesh_rxdat_lcrdv (mesh_rxdat_lcrdv),
    .mesh_rxla_req    (mesh_rxla_req),
    .mesh_rxla_ack    (mesh_rxla_ack),
    .mesh_txreq_flitv (mesh_txreq_flitv),
    .mesh_txreq_flit  (mesh_txreq_flit),
    .mesh_txreq_lcrdv (mesh_txreq_lcrdv),
    .mesh_txsnp_flitv (mesh_txsnp_flitv),
    .mesh_txsnp_flit  (mesh_txsnp_flit),
    .mesh_txsnp_lcrdv (mesh_txsnp_lcrdv),
    .mesh_txrsp_flitv (mesh_txrsp_flitv),
    .mesh_txrsp_flit  (mesh_txrsp_flit),
    .mesh_txrsp_lcrdv (mesh_txrsp_lcrdv),
    .mesh_txdat_flitv (mesh_txdat_flitv),
    .mesh_txdat_flit  (mesh_txdat_flit),
    .mesh_txdat_lcrdv (mesh_txdat_lcrdv),
    .mesh_txla_req    (mesh_txla_req),
    .mesh_txla_ack    (mesh_txla_ack)
  );

  opc_ring_ctrl u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  initial begin
    core_clk = 0;
    ring_clk = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    ending = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    random_seed(seed);
    fork
      forever #(period_ns / 2.0) core_clk = !core_clk;
      begin
        #2.3;
        forever #5.0 ring_clk = !ring_clk;
      end
    join_none
  end

  always @(negedge core_clk) sb.cycle++;

  // WATCHDOG, ERROR STOP AND AGE CHECK
  initial begin
    watchdog_cycles = 40000;
    wait (sb.cycle > 0);
    while (sb.cycle < watchdog_cycles) @(posedge core_clk);
    sb.fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
  end

  always @(posedge core_clk) begin
    if (sb.errors > 0 && !ending) begin
      ending = 1;
      fork
        begin
          repeat (20) @(posedge core_clk);
          end_bench();
        end
      join_none
    end
    if (sb.armed && !sb.flushing && sb.cycle % 64 == 0) sb.check_ages(3000);
  end

  // Links must fall within three cycles of core_rst_n falling
  always @(negedge core_rst_n) begin
    if (sb.armed) begin
      fork
        begin
          repeat (4) @(posedge core_clk);
          if (d2d_link_active !== 1'b0 || mesh_txla_req !== 1'b0 || mesh_rxla_ack !== 1'b0)
            sb.fail($sformatf("links not down three cycles after core_rst_n fell (%b %b %b)", d2d_link_active,
                              mesh_txla_req, mesh_rxla_ack));
        end
      join_none
    end
  end

  function automatic void end_bench();
    sb.report();
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", sb.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // RING ACCESS
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] value,
                            output logic [15:0] result, input int want_status);
    int status;
    bit got;
    u_ring.access(write, address, value, status, result, got);
    if (!got) sb.fail($sformatf("ring: no answer to %s of register %h", write ? "write" : "read", address));
    else if (status != want_status)
      sb.fail($sformatf("ring: status %0d for %s of register %h, expected %0d", status, write ? "write" : "read",
                        address, want_status));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    reg_access(0, address, 16'h0, value, 0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] echo;
    reg_access(1, address, value, echo, 0);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] want, input logic [15:0] mask);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) !== (want & mask))
      sb.fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, want, mask));
  endtask

  task automatic set_die(input logic [1:0] die);
    reg_write(REG_CTRL, 16'(die));
    sb.die_id = die;
  endtask

  task automatic check_counters();
    reg_expect(REG_CNT_SBE, 16'(sb.cnt_sbe), 16'hFFFF);
    reg_expect(REG_CNT_DBE, 16'(sb.cnt_dbe), 16'hFFFF);
    reg_expect(REG_CNT_STALE, 16'(sb.cnt_stale), 16'hFFFF);
    reg_expect(REG_CNT_RETRY, 16'(sb.cnt_retry), 16'hFFFF);
    reg_expect(REG_CNT_PROTO, 16'(sb.cnt_proto), 16'hFFFF);
    reg_expect(REG_LOST_WAY, sb.lost_way, sb.lost_way_any_way ? 16'hFF3F : 16'hFFFF);
  endtask

  // BRIDGE CONTROL
  task automatic wait_links(input int limit);
    int i;
    for (i = 0; i < limit; i++) begin
      @(posedge core_clk);
      if (d2d_link_active === 1'b1 && mesh_txla_req === 1'b1 && mesh_rxla_ack === 1'b1) break;
    end
    if (i == limit) sb.fail($sformatf("links not up %0d cycles after reset", limit));
  endtask

  task automatic check_credits(input string when);
    for (int k = 0; k < 4; k++) begin
      if (u_adapter.rx_held[k] != D2D_CREDITS[k])
        sb.fail($sformatf("adapter holds %0d credits of pool %0d %s, expected %0d", u_adapter.rx_held[k], k, when,
                          D2D_CREDITS[k]));
      if (u_mesh.rx_held[k] != MESH_CREDITS[k])
        sb.fail($sformatf("mesh holds %0d credits of inbound channel %0d %s, expected %0d", u_mesh.rx_held[k], k,
                          when, MESH_CREDITS[k]));
    end
  endtask

  // Both resets are held across four ring_clk edges and at least twelve core_clk edges. A reset
  // that is already low at time 0 has no falling edge, so the synchronizers clear only by
  // clocking and the logic behind them two edges later. Nothing is judged before that.
  task automatic start_bridge(input logic [1:0] die);
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    sb.armed = 1;
    sb.die_id = 0;
    core_rst_n = 1;
    ring_rst_n = 1;
    wait_links(1000);
    reg_expect(REG_STATUS, 16'h000F, 16'h000F);
    set_die(die);
    repeat (20) @(posedge core_clk);
    check_credits("after link-up");
  endtask

  task automatic drain(input int limit);
    int quiet;
    int i;
    quiet = 0;
    for (i = 0; i < limit && quiet < 30; i++) begin
      @(posedge core_clk);
      if (sb.idle() && u_adapter.tx_beats_left == 0 && u_adapter.rx_beats_left == 0 && !u_mesh.dat_half)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 30) begin
      sb.fail($sformatf("traffic not drained after %0d cycles: %0d operations in flight", limit, sb.ops.num()));
      foreach (sb.ops[t]) begin
        $display("  waiting: %s sent %0d forwarded %0d answered %0d", show(sb.ops[t].msg), sb.ops[t].sent,
                 sb.ops[t].forwarded, sb.ops[t].answer_sent);
      end
    end
  endtask

  task automatic finish_test();
    drain(4000);
    repeat (40) @(posedge core_clk);
    check_credits("after the traffic drained");
    check_counters();
  endtask

  task automatic wait_op(opc_op o, input int limit);
    int i;
    for (i = 0; i < limit && !o.done; i++) @(posedge core_clk);
    if (!o.done) sb.fail($sformatf("operation not finished after %0d cycles: %s", limit, show(o.msg)));
  endtask

  // Allocates lines through SNP_SHARED misses that the mesh answers with dirty data
  task automatic preload(input int per_slice, input int first_set, ref logic [41:0] pool [$]);
    logic [41:0] a;
    opc_op o;
    sb.answer_mode = 1;
    for (int i = 0; i < per_slice; i++) begin
      for (int s = 0; s < 4; s++) begin
        a = sb.fresh_line(s, (first_set + i) % 64);
        o = sb.peer_snoop(a, 0, sb.other_die());
        pool.push_back(a);
      end
      while (sb.adapter_q[VC_SNP].size() > 8) @(posedge core_clk);
    end
    drain(4000);
    sb.answer_mode = 0;
    foreach (pool[i]) if (!sb.owned(pool[i])) sb.fail($sformatf("preloaded line %h not Owned", pool[i]));
  endtask

  task automatic allocate(input logic [41:0] a);
    opc_op o;
    o = sb.peer_snoop(a, 0, sb.other_die());
    o.forced_answer = ANS_DATA_UD;
    wait_op(o, 2000);
    if (!sb.owned(a)) sb.fail($sformatf("line %h not allocated", a));
  endtask

  task automatic snoop_wait(input logic [41:0] a, input bit ownership, input int answer, input bit resend);
    opc_op o;
    o = sb.peer_snoop(a, ownership, sb.other_die());
    o.forced_answer = answer;
    o.auto_resend = resend;
    wait_op(o, 2000);
  endtask

  task automatic request_wait(input logic [41:0] a, input bit ownership, input bit resend);
    opc_op o;
    o = sb.mesh_request(a, ownership);
    o.auto_resend = resend;
    wait_op(o, 2000);
  endtask

  // A snoop of a line whose write-back has both rows written and waits for a start or for its
  // completion. Revision A retries it, and change a answers it from the rows.
  task automatic snoop_writeback(input logic [41:0] a, input string where);
    opc_op o;
    int retries;
    int answers;
    retries = sb.n_retry;
    answers = sb.n_wb_answer;
    o = sb.race_snoop(a, sb.other_die());
    wait_op(o, 2000);
    if (!CHANGE_A && sb.n_retry != retries + 1)
      sb.fail($sformatf("%s: snoop of %h not retried", where, a));
    if (CHANGE_A && sb.n_wb_answer != answers + 1)
      sb.fail($sformatf("%s: snoop of %h not answered from the write-back's rows", where, a));
  endtask

  function automatic logic [1:0] die_not_in(logic [3:0] presence);
    logic [1:0] d;
    for (int i = 0; i < 8; i++) begin
      d = sb.other_die();
      if (!presence[d]) return d;
    end
    return sb.other_die();
  endfunction

  // TRAFFIC
  bit traffic_on;
  int traffic_kind;
  logic [41:0] traffic_pool [$];

  // Keeps the queues of the adapter and the mesh filled while traffic_on is set
  always @(posedge core_clk) begin
    logic [41:0] a;
    opc_op o;
    int r;
    if (traffic_on && sb.armed && !sb.flushing) begin
      case (traffic_kind)
        0: begin
          // workload: snoop hits, peer data responses, local snoops and data
          if (sb.adapter_q[VC_SNP].size() < 2) begin
            for (int t = 0; t < 4; t++) begin
              a = traffic_pool[random_range(0, traffic_pool.size() - 1)];
              if (sb.owned(a) && sb.can_start(a, 1)) begin
                o = sb.peer_snoop(a, 0, sb.other_die());
                break;
              end
            end
          end
          if (sb.adapter_q[VC_RSP].size() < 3) sb.pass_peer_response(random_range(0, 1));
          if (sb.adapter_q[VC_REQ].size() < 1 && random_range(0, 3) == 0) sb.pass_peer_request(0);
          if (sb.mesh_q[CH_SNP].size() < 1 && random_range(0, 2) == 0) sb.pass_mesh_snoop();
          if (sb.mesh_q[CH_DAT].size() < 1 && random_range(0, 2) == 0) sb.pass_mesh_data();
          if (sb.mesh_q[CH_RSP].size() < 1 && random_range(0, 3) == 0) sb.pass_mesh_response();
          if (sb.mesh_q[CH_REQ].size() < 1 && random_range(0, 3) == 0) begin
            a = traffic_pool[random_range(0, traffic_pool.size() - 1)];
            if (sb.owned(a) && sb.can_start(a, 1)) o = sb.mesh_request(a, 0);
          end
        end
        1: begin
          // background snoop hits only
          if (sb.adapter_q[VC_SNP].size() < 2 && random_range(0, 1) == 0) begin
            a = traffic_pool[random_range(0, traffic_pool.size() - 1)];
            if (sb.owned(a) && sb.can_start(a, 1)) o = sb.peer_snoop(a, 0, sb.other_die());
          end
        end
        3: begin
          // snoop hits as fast as the adapter takes them
          if (sb.adapter_q[VC_SNP].size() < 4) begin
            for (int t = 0; t < 8; t++) begin
              a = traffic_pool[random_range(0, traffic_pool.size() - 1)];
              if (sb.owned(a) && sb.can_start(a, 1)) begin
                o = sb.peer_snoop(a, 0, sb.other_die());
                break;
              end
            end
          end
        end
        4: begin
          // data messages at full rate both ways, single flits among them
          if (sb.adapter_q[VC_RSP].size() < 3) sb.pass_peer_response(random_range(0, 5) < 4 ? random_range(0, 1) : random_range(2, 5));
          if (sb.adapter_q[VC_REQ].size() < 3) sb.pass_peer_request(random_range(0, 3) == 0 ? random_range(0, 1) : 2);
        end
        5: begin
          // adapter requests only
          while (sb.adapter_q[VC_REQ].size() < 4) sb.pass_peer_request(0);
        end
        6: begin
          // adapter write-backs only
          while (sb.adapter_q[VC_REQ].size() < 4) sb.pass_peer_request(2);
        end
        default: begin
          // random mix over a small pool of lines, so sets fill and lines collide
          if (random_range(0, 2) == 0 && sb.adapter_q[VC_SNP].size() < 4 && sb.mesh_q[CH_REQ].size() < 4) begin
            a = traffic_pool[random_range(0, traffic_pool.size() - 1)];
            r = random_range(0, 99);
            if (r < 45) begin
              if (sb.can_start(a, sb.owned(a))) o = sb.peer_snoop(a, 0, sb.other_die());
            end else if (r < 60) begin
              if (sb.can_start(a, 0)) o = sb.peer_snoop(a, 1, sb.other_die());
            end else if (r < 85) begin
              if (sb.can_start(a, sb.owned(a))) o = sb.mesh_request(a, 0);
            end else begin
              if (sb.can_start(a, 0)) o = sb.mesh_request(a, 1);
            end
          end
          if (random_range(0, 5) == 0 && sb.adapter_q[VC_RSP].size() < 3 && sb.mesh_q[CH_DAT].size() < 3)
            sb.random_pass();
        end
      endcase
    end
  end

  // INTERNAL PROBES
  // Two runs time their stimulus by signals inside the bridge, and allocation_tag_wait checks
  // that its stimulus reached the held tag write. The probes are compiled only with
  // OPC_TB_PROBES, because the gate-level runs of the bench have no such hierarchy.
`ifdef OPC_TB_PROBES
  logic       probe_ring_req;      // ring side request to the core
  logic       probe_core_ack;      // core side acknowledge
  logic       probe_ack_back;      // acknowledge as the ring side sees it
  logic [3:0] probe_beat;          // a data beat on a slice's adapter output

  assign probe_ring_req = dut.u_ring_node.core_req;
  assign probe_core_ack = dut.u_regs.ring_ack;
  assign probe_ack_back = dut.u_ring_node.ack_sync;

  // Data beats have an output of their own, beside the header pins
  assign probe_beat[0] = dut.u_slice0.d2d_out_valid === 1'b1;
  assign probe_beat[1] = dut.u_slice1.d2d_out_valid === 1'b1;
  assign probe_beat[2] = dut.u_slice2.d2d_out_valid === 1'b1;
  assign probe_beat[3] = dut.u_slice3.d2d_out_valid === 1'b1;

  // A forward slot's tag write waits while S2 holds an operation
  int tag_waits [4];
  always @(posedge core_clk) begin
    if (dut.u_slice0.slot_tag_want === 1'b1 && dut.u_slice0.slot_tag_grant === 1'b0) tag_waits[0]++;
    if (dut.u_slice1.slot_tag_want === 1'b1 && dut.u_slice1.slot_tag_grant === 1'b0) tag_waits[1]++;
    if (dut.u_slice2.slot_tag_want === 1'b1 && dut.u_slice2.slot_tag_grant === 1'b0) tag_waits[2]++;
    if (dut.u_slice3.slot_tag_want === 1'b1 && dut.u_slice3.slot_tag_grant === 1'b0) tag_waits[3]++;
  end
`endif

  // RUNS
  // A sign-off run plays its own scenario first, then the directed scenarios listed for it
  string scenarios [$];
  bit    appended;                 // a scenario after the run's own

  initial begin
    wait (core_clk === 1'b1);
    scenarios.push_back(test);
    case (test)
      "snoop_hit": begin
        scenarios.push_back("miss_then_hit");
        scenarios.push_back("request_then_hit");
      end
      "transactions": begin
        scenarios.push_back("request_phase");
        scenarios.push_back("mesh_request_rate");
        scenarios.push_back("one_slice_misses");
        scenarios.push_back("two_slice_miss_share");
      end
      "core_reset": begin
        scenarios.push_back("stale_snoop_answer");
        scenarios.push_back("both_resets_epoch");
      end
      "ring_reset": begin
        scenarios.push_back("ring_reset_pass");
        scenarios.push_back("link_drop_mid_message");
      end
      "back_to_back": begin
        scenarios.push_back("response_drain");
        scenarios.push_back("shared_credit_floor");
        scenarios.push_back("ingress_credit_loop");
        scenarios.push_back("ingress_writeback_stream");
      end
      "snoop_burst": begin
        scenarios.push_back("snoop_shared_credits");
        scenarios.push_back("ingress_pools");
      end
      "resources": begin
        scenarios.push_back("forward_slots");
        scenarios.push_back("allocation_tag_wait");
        scenarios.push_back("read_miss_turns");
      end
      "registers":      scenarios.push_back("peer_writeback_completion");
      "tag_ecc": begin
        scenarios.push_back("replay_odd_slot");
        scenarios.push_back("tag_soft_error");
        scenarios.push_back("double_bit_other_way");
        scenarios.push_back("single_bit_beside_double");
      end
      "writeback_race": begin
        scenarios.push_back("wb_overtake");
        scenarios.push_back("snoop_complete_writeback");
      end
      default: ;
    endcase
    foreach (scenarios[i]) begin
      if (i > 0) begin
        if (sb.errors != 0) break;
        sb.report();
        restart_bench(scenarios[i]);
      end
      play(scenarios[i]);
    end
    end_bench();
  end

  task automatic play(input string name);
    case (name)
      "workload":       run_workload();
      "snoop_hit":      run_snoop_hit();
      "transactions":   run_transactions();
      "core_reset":     run_core_reset();
      "ring_reset":     run_ring_reset();
      "back_to_back":   run_back_to_back();
      "snoop_burst":    run_snoop_burst();
      "resources":      run_resources();
      "tag_ecc":        run_tag_ecc();
      "writeback_race": run_writeback_race();
      "registers":      run_registers();
      "random":         run_random();
      "wb_overtake":          run_wb_overtake();
      "snoop_shared_credits": run_snoop_shared_credits();
      "response_drain":       run_response_drain();
      "ring_core_reset":      run_ring_core_reset();
      "stale_snoop_answer":   run_stale_snoop_answer();
      "slice_rate":           run_slice_rate();
      "ring_reset_pass":      run_ring_reset_pass();
      "request_phase":        run_request_phase();
      "forward_slots":        run_forward_slots();
      "miss_then_hit":        run_miss_then_hit();
      "request_then_hit":     run_request_then_hit();
      "hit_behind_read_hit":  run_hit_behind_read_hit();
      "two_hits_one_slice":   run_two_hits_one_slice();
      "read_miss_snoop_miss_hit": run_read_miss_snoop_miss_hit();
      "replay_odd_slot":      run_replay_odd_slot();
      "tag_soft_error":       run_tag_soft_error();
      "snoop_complete_writeback": run_snoop_complete_writeback();
      "shared_credit_floor":  run_shared_credit_floor();
      "peer_writeback_completion": run_peer_writeback_completion();
      "link_drop_mid_message": run_link_drop_mid_message();
      "both_resets_epoch":    run_both_resets_epoch();
      "double_bit_other_way": run_double_bit_other_way();
      "single_bit_beside_double": run_single_bit_beside_double();
      "mesh_request_rate":    run_mesh_request_rate();
      "ingress_pools":        run_ingress_pools();
      "ingress_credit_loop":  run_ingress_credit_loop();
      "allocation_tag_wait":  run_allocation_tag_wait();
      "read_miss_turns":      run_read_miss_turns();
      "ingress_writeback_stream": run_ingress_writeback_stream();
      "one_slice_misses":     run_one_slice_misses();
      "two_slice_miss_share": run_two_slice_miss_share();
      default: begin
        sb.fail($sformatf("unknown test %s", name));
        end_bench();
      end
    endcase
  endtask

  // Both resets go low with the traffic drained, and the next scenario gets a fresh reference
  // model, the models' default knobs and the random numbers it has when run alone. The swap
  // waits past the check that the links fell, which still reports to the old model.
  task automatic restart_bench(input string name);
    opc_scoreboard fresh;
    $display("scenario %s", name);
    traffic_on = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (10) @(posedge core_clk);
    fresh = new();
    fresh.cycle = sb.cycle;
    fresh.errors = sb.errors;
    // A reset of both domains is a core reset too, so the epoch counts on
    fresh.epoch = sb.epoch + 5'd1;
    fresh.epoch_unknown = sb.epoch_unknown;
    sb = fresh;
    traffic_kind = 0;
    traffic_pool.delete();
    u_adapter.reset_knobs();
    u_mesh.reset_knobs();
    watchdog_cycles = int'(sb.cycle) + 40000;
    appended = 1;
    random_seed(seed);
  endtask

  // Sustained traffic both ways; the window figures give the port throughput
  task automatic run_workload();
    longint tx_start;
    longint rx_start;
    longint window;
    real egress;
    real ingress;
    start_bridge(2'd2);
    preload(32, 0, traffic_pool);
    u_adapter.shared_allowed[VC_SNP] = 0;
    traffic_kind = 0;
    traffic_on = 1;
    repeat (300) @(posedge core_clk);
    tx_start = u_adapter.tx_flits;
    rx_start = u_adapter.rx_flits;
    window = 2000;
    repeat (window) @(posedge core_clk);
    egress = 32.0 * real'(u_adapter.tx_flits - tx_start) / (real'(window) * period_ns);
    ingress = 32.0 * real'(u_adapter.rx_flits - rx_start) / (real'(window) * period_ns);
    traffic_on = 0;
    $display("workload window %0d cycles: %0d egress flits, %0d ingress flits", window,
             u_adapter.tx_flits - tx_start, u_adapter.rx_flits - rx_start);
    $display("FIGURE egress_gbps %.2f", egress);
    $display("FIGURE ingress_gbps %.2f", ingress);
    finish_test();
  endtask

  // Uncontended SNP_SHARED hit on every slice, header in to first beat out
  task automatic run_snoop_hit();
    logic [41:0] pool [$];
    opc_op o;
    int worst;
    int fastest;
    int hits;
    start_bridge(2'd1);
    preload(1, 5, pool);
    repeat (50) @(posedge core_clk);
    worst = 0;
    for (int rep = 0; rep < 2; rep++) begin
      foreach (pool[i]) begin
        hits = sb.n_hit;
        o = sb.peer_snoop(pool[i], 0, sb.other_die());
        o.auto_resend = 0;
        wait_op(o, 500);
        if (sb.n_hit != hits + 1) sb.fail($sformatf("uncontended snoop of Owned line %h not answered with data", pool[i]));
        else if (sb.hit_latency > worst) worst = sb.hit_latency;
        $display("snoop hit in slice %0d: %0d cycles", slice_hash(pool[i]), sb.hit_latency);
        repeat (40) @(posedge core_clk);
      end
    end
    $display("FIGURE snoop_hit_cycles %0d", worst);
    if (worst > 9) sb.fail($sformatf("snoop hit took %0d cycles, the limit is 9", worst));

    // Uncontended RD_SHARED hits, eight per slice, one started in each phase of eight cycles.
    // A request is held only while its slice is busy, so every one takes the same time.
    fastest = 0;
    worst = 0;
    foreach (pool[i]) begin
      for (int phase = 0; phase < 8; phase++) begin
        repeat (40) @(posedge core_clk);
        while (sb.cycle % 8 != phase) @(posedge core_clk);
        hits = sb.n_request_hit;
        o = sb.mesh_request(pool[i], 0);
        o.auto_resend = 0;
        wait_op(o, 500);
        if (sb.n_request_hit != hits + 1) begin
          sb.fail($sformatf("uncontended RD_SHARED of Owned line %h not answered with data", pool[i]));
        end else begin
          if (fastest == 0 || sb.request_latency < fastest) fastest = sb.request_latency;
          if (sb.request_latency > worst) worst = sb.request_latency;
        end
      end
    end
    $display("read hit on the mesh: %0d to %0d cycles", fastest, worst);
    if (worst != fastest) sb.fail($sformatf("uncontended read hits took %0d to %0d cycles", fastest, worst));
    finish_test();
  endtask

  // A snoop miss in one slice, then a snoop hit in another slice one cycle later
  task automatic run_miss_then_hit();
    logic [41:0] pool [$];
    logic [41:0] m;
    opc_op om;
    opc_op oh;
    int worst;
    start_bridge(2'd1);
    preload(1, 5, pool);
    repeat (50) @(posedge core_clk);
    worst = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a == b) continue;
        m = sb.fresh_line(a, 30 + 4 * a + b);
        om = sb.peer_snoop(m, 0, sb.other_die());
        om.forced_answer = ANS_RSP_I;
        oh = sb.peer_snoop(pool[b], 0, sb.other_die());
        oh.auto_resend = 0;
        wait_op(oh, 500);
        $display("miss in slice %0d then hit in slice %0d: hit latency %0d cycles", slice_hash(m), slice_hash(pool[b]), sb.hit_latency);
        if (sb.hit_latency > worst) worst = sb.hit_latency;
        wait_op(om, 2000);
        repeat (60) @(posedge core_clk);
      end
    end
    if (appended) $display("miss then hit: worst hit latency %0d cycles", worst);
    else $display("FIGURE miss_then_hit_worst %0d", worst);
    if (worst > 9) sb.fail($sformatf("snoop hit behind a snoop miss in another slice took %0d cycles, the limit is 9", worst));
    finish_test();
  endtask

  // A mesh read hit, then a snoop hit on another set of the same slice 0 to 13 cycles later
  task automatic run_hit_behind_read_hit();
    logic [41:0] pool [$];
    opc_op orq;
    opc_op oh;
    int worst;
    start_bridge(2'd1);
    preload(2, 5, pool);
    repeat (50) @(posedge core_clk);
    worst = 0;
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d < 14; d++) begin
        orq = sb.mesh_request(pool[s], 0);
        repeat (d) @(posedge core_clk);
        oh = sb.peer_snoop(pool[4 + s], 0, sb.other_die());
        oh.auto_resend = 0;
        wait_op(oh, 500);
        if (sb.hit_latency > worst) worst = sb.hit_latency;
        wait_op(orq, 3000);
        repeat (80) @(posedge core_clk);
      end
    end
    $display("FIGURE hit_behind_read_hit_worst %0d", worst);
    if (worst > 9) sb.fail($sformatf("snoop hit behind one mesh read hit of its slice took %0d cycles, the limit is 9", worst));
    finish_test();
  endtask

  // A snoop miss in one slice, then two snoop hits on two sets of another slice in the next two cycles
  task automatic run_two_hits_one_slice();
    logic [41:0] pool [$];
    logic [41:0] m;
    opc_op om;
    opc_op first;
    opc_op second;
    int worst;
    start_bridge(2'd1);
    preload(2, 5, pool);
    repeat (50) @(posedge core_clk);
    worst = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a == b) continue;
        m = sb.fresh_line(a, 30 + 4 * a + b);
        om = sb.peer_snoop(m, 0, sb.other_die());
        om.forced_answer = ANS_RSP_I;
        first = sb.peer_snoop(pool[b], 0, sb.other_die());
        first.auto_resend = 0;
        second = sb.peer_snoop(pool[4 + b], 0, sb.other_die());
        second.auto_resend = 0;
        wait_op(first, 500);
        if (sb.hit_latency > worst) worst = sb.hit_latency;
        wait_op(second, 500);
        if (sb.hit_latency > worst) worst = sb.hit_latency;
        wait_op(om, 2000);
        repeat (60) @(posedge core_clk);
      end
    end
    $display("FIGURE two_hits_one_slice_worst %0d", worst);
    if (worst > 9) sb.fail($sformatf("a snoop hit behind a miss and another hit took %0d cycles, the limit is 9", worst));
    finish_test();
  endtask

  // A forwarded mesh read, then 0 to 11 cycles later a snoop miss in one slice and a snoop hit in another
  task automatic run_read_miss_snoop_miss_hit();
    logic [41:0] pool [$];
    logic [41:0] m;
    logic [41:0] r;
    opc_op orq;
    opc_op om;
    opc_op oh;
    int worst;
    int k;
    start_bridge(2'd1);
    preload(1, 5, pool);
    repeat (50) @(posedge core_clk);
    worst = 0;
    k = 0;
    for (int c = 0; c < 4; c += 3) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 1; b < 3; b++) begin
          if (a == b) continue;
          for (int d = 0; d < 12; d++) begin
            k++;
            r = sb.fresh_line(c, 20 + (k % 40));
            m = sb.fresh_line(a, 20 + ((k + 7) % 40));
            orq = sb.mesh_request(r, 0);
            repeat (d) @(posedge core_clk);
            om = sb.peer_snoop(m, 0, sb.other_die());
            om.forced_answer = ANS_RSP_I;
            oh = sb.peer_snoop(pool[b], 0, sb.other_die());
            oh.auto_resend = 0;
            wait_op(oh, 500);
            if (sb.hit_latency > worst) worst = sb.hit_latency;
            wait_op(om, 2000);
            wait_op(orq, 3000);
            repeat (80) @(posedge core_clk);
          end
        end
      end
    end
    $display("FIGURE read_miss_snoop_miss_hit_worst %0d", worst);
    if (worst > 9) sb.fail($sformatf("a snoop hit behind a forwarded read and a snoop miss took %0d cycles, the limit is 9", worst));
    finish_test();
  endtask

  // A mesh read miss (RD_SHARED to home) in one slice, then a snoop hit in another slice
  task automatic run_request_then_hit();
    logic [41:0] pool [$];
    logic [41:0] m;
    opc_op orq;
    opc_op oh;
    int worst;
    start_bridge(2'd1);
    preload(1, 5, pool);
    repeat (50) @(posedge core_clk);
    worst = 0;
    for (int d = 0; d < 16; d++) begin
      m = sb.fresh_line(0, 40 + d);
      orq = sb.mesh_request(m, 0);
      repeat (d) @(posedge core_clk);
      oh = sb.peer_snoop(pool[1], 0, sb.other_die());
      oh.auto_resend = 0;
      wait_op(oh, 500);
      $display("read miss in slice 0, snoop hit in slice 1 %0d cycles later: hit latency %0d cycles", d, sb.hit_latency);
      if (sb.hit_latency > worst) worst = sb.hit_latency;
      wait_op(orq, 3000);
      repeat (80) @(posedge core_clk);
    end
    if (appended) $display("request then hit: worst hit latency %0d cycles", worst);
    else $display("FIGURE request_then_hit_worst %0d", worst);
    if (worst > 9) sb.fail($sformatf("snoop hit near one read miss took %0d cycles, the limit is 9", worst));
    finish_test();
  endtask

  // Every row of the slice transaction tables, and every pass-through route
  task automatic run_transactions();
    logic [41:0] a;
    logic [41:0] set_lines [$];
    opc_op o;
    int s;
    int retries;
    int misses;
    start_bridge(2'd3);
    s = random_range(0, 3);

    // snoop misses with every mesh answer
    a = sb.fresh_line(s, 10);
    for (int k = 0; k < 4; k++) begin
      snoop_wait(a, 0, k, 1);
      if (sb.owned(a)) sb.fail("line allocated by a clean or empty mesh answer");
    end
    snoop_wait(a, 1, ANS_DATA_SD, 1);
    snoop_wait(a, 1, ANS_DATA_UD, 1);
    if (sb.owned(a)) sb.fail("line allocated by SNP_UNIQUE");
    snoop_wait(a, 0, ANS_DATA_SD, 1);
    if (!sb.owned(a)) sb.fail("SNP_SHARED miss with SD data did not allocate");

    // hits: shared, unique with a local copy
    snoop_wait(a, 0, -1, 1);
    snoop_wait(a, 1, -1, 1);
    if (sb.owned(a)) sb.fail("SNP_UNIQUE hit left the line Owned");

    // mesh reads of Owned lines
    a = sb.fresh_line(s, 11);
    allocate(a);
    request_wait(a, 0, 1);
    request_wait(a, 0, 1);
    snoop_wait(a, 0, -1, 1);

    // SNP_UNIQUE hit without a local copy, then misses to the home die
    a = sb.fresh_line(s, 12);
    allocate(a);
    snoop_wait(a, 1, -1, 1);
    request_wait(a, 0, 1);
    request_wait(a, 1, 1);

    // RD_UNIQUE hit: write-back, retry, and the pending write-back seen by later accesses
    a = sb.fresh_line(s, 13);
    allocate(a);
    sb.comp_hold = 1;
    request_wait(a, 1, 0);
    retries = sb.n_request_retry;
    request_wait(a, 0, 0);
    if (sb.n_request_retry != retries + 1) sb.fail("request for a pending write-back not retried");
    snoop_writeback(a, "write-back of an RD_UNIQUE hit");
    sb.release_completions();
    repeat (30) @(posedge core_clk);
    request_wait(a, 1, 1);
    snoop_wait(a, 0, ANS_DATA_UD, 1);
    if (!sb.owned(a)) sb.fail("line not allocated again after its write-back completed");

    // evictions from a full set, with hits in between to move the replacement order
    for (int i = 0; i < 4; i++) begin
      a = sb.fresh_line(s, 20);
      allocate(a);
      set_lines.push_back(a);
    end
    for (int i = 0; i < 6; i++) begin
      snoop_wait(set_lines[random_range(0, 3)], 0, -1, 1);
      a = sb.fresh_line(s, 20);
      allocate(a);
      set_lines.delete();
      foreach (sb.lines[l]) if (set_index(l) == set_index(a)) set_lines.push_back(l);
      if (set_lines.size() != 4) sb.fail($sformatf("set holds %0d lines after an eviction", set_lines.size()));
    end
    if (sb.n_evict < 6) sb.fail("evictions missing");

    // every slice answers mesh reads and snoops
    for (int t = 0; t < 4; t++) begin
      a = sb.fresh_line(t, 30);
      allocate(a);
      request_wait(a, 0, 1);
      snoop_wait(a, 0, -1, 1);
    end

    // evictions in every slice, the victim checked against the pseudo-LRU tree
    for (int t = 0; t < 4; t++) begin
      set_lines.delete();
      for (int i = 0; i < 4; i++) begin
        a = sb.fresh_line(t, 21);
        allocate(a);
        set_lines.push_back(a);
      end
      for (int i = 0; i < 5; i++) begin
        if (random_range(0, 1) == 0) snoop_wait(set_lines[random_range(0, 3)], 0, -1, 1);
        else request_wait(set_lines[random_range(0, 3)], 0, 1);
        a = sb.fresh_line(t, 21);
        allocate(a);
        set_lines.delete();
        foreach (sb.lines[l]) if (set_index(l) == set_index(a)) set_lines.push_back(l);
      end
    end

    // RD_UNIQUE to the home, COMP_DATA back to the mesh, then the requester's COMP_ACK. The
    // acknowledgement is an open point of the protocol: opcode 6 is outside the routing table,
    // so the bridge must drop and count it, and the later snoop of the line is a plain miss.
    a = sb.fresh_line(s, 14);
    misses = sb.n_request_miss;
    o = sb.mesh_request(a, 1);
    o.auto_resend = 0;
    wait_op(o, 2000);
    if (sb.n_request_miss != misses + 1) sb.fail("RD_UNIQUE of a line not Owned was not sent to the home die");
    sb.home_data(o.msg.node, o.msg.txn_id, a[41:40], ST_UD);
    drain(1000);
    sb.mesh_response_to(o.msg.node, o.msg.txn_id, 4'h6);
    drain(1000);
    snoop_wait(a, 0, ANS_RSP_I, 1);

    // read hit, then SNP_UNIQUE of the line before the requester could acknowledge. With no
    // acknowledgement in revision A the slice cannot retry it, so it snoops the mesh first.
    a = sb.fresh_line(s, 15);
    snoop_wait(a, 0, ANS_DATA_SD, 1);
    request_wait(a, 0, 1);
    o = sb.peer_snoop(a, 1, sb.other_die());
    o.forced_answer = ANS_RSP_I;
    wait_op(o, 2000);
    if (!o.hit_unique) sb.fail("SNP_UNIQUE of a line with a local copy answered without a mesh snoop");
    if (sb.owned(a)) sb.fail("SNP_UNIQUE hit left the line Owned");

    // pass-through routes
    for (int k = 0; k < 3; k++) sb.pass_peer_request(k);
    for (int k = 0; k < 6; k++) sb.pass_peer_response(k);
    for (int k = 0; k < 3; k++) begin
      sb.pass_mesh_snoop();
      sb.pass_mesh_response();
      sb.pass_mesh_data();
    end
    finish_test();
  endtask

  // Core reset alone in mid-traffic
  // Core reset pulse; the model forgets every line and its queues at once
  task automatic core_pulse(input int cycles);
    core_rst_n = 0;
    sb.core_reset();
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    sb.flushing = 0;
  endtask

  task automatic run_core_reset();
    msg_t old_completion;
    logic [41:0] a;
    logic [41:0] fresh;
    logic [11:0] txn;
    logic [15:0] value;
    int status;
    bit got;
    opc_op o;
    opc_op first_snoop;
    opc_op first_request;
    int retries;
    start_bridge(2'd2);
    preload(6, 0, traffic_pool);

    // write-backs left waiting across the reset
    sb.comp_hold = 1;
    request_wait(traffic_pool[0], 1, 0);
    request_wait(traffic_pool[1], 1, 0);
    sb.comp_hold = 0;
    traffic_kind = 2;
    traffic_on = 1;
    repeat (random_range(150, 400)) @(posedge core_clk);

    // reset at an arbitrary point in a cycle
    #(period_ns * real'(random_range(5, 95)) / 100.0);
    core_rst_n = 0;
    traffic_on = 0;
    sb.core_reset();
    traffic_pool.delete();
    $display("core reset at cycle %0d, epoch now %0d", sb.cycle, sb.epoch);

    // the ring answers status 1 while the core is in reset
    u_ring.access(0, REG_STATUS, 16'h0, status, value, got);
    if (!got || status != 1) sb.fail($sformatf("ring access during core reset: answered %0d status %0d", got, status));
    repeat (10) @(posedge core_clk);
    if (d2d_link_active !== 1'b0 || mesh_txla_req !== 1'b0 || mesh_rxla_ack !== 1'b0)
      sb.fail("links up while core_rst_n is low");

    // release, then traffic queued for the first cycle the links allow
    @(negedge core_clk);
    core_rst_n = 1;
    sb.flushing = 0;
    sb.comp_hold = 0;
    fresh = sb.fresh_line(1, 40);
    first_snoop = sb.peer_snoop(fresh, 0, sb.other_die());
    first_snoop.forced_answer = ANS_DATA_UD;
    first_request = sb.mesh_request(sb.fresh_line(2, 41), 0);
    sb.pass_mesh_snoop();
    sb.pass_peer_request(0);
    fork
      begin
        u_ring.access(0, REG_STATUS, 16'h0, status, value, got);
        if (!got) sb.fail("ring access in the first cycle after the core reset not answered");
        else if (status == 0 && value[0] !== 1'b1) sb.fail("ring status 0 before the slices are initialized");
        else if (status != 0 && status != 1) sb.fail($sformatf("ring status %0d after the core reset", status));
      end
      wait_links(1000);
    join
    wait_op(first_snoop, 1000);
    wait_op(first_request, 1000);

    // completions from before the reset are stale
    foreach (sb.stale_txns[i]) sb.comp_wb(sb.stale_slices[i], sb.stale_txns[i], sb.stale_lines[i][41:40], 0);
    if (sb.stale_txns.size() == 0) sb.fail("no write-back was waiting at the core reset");
    drain(2000);

    // a new write-back is not freed by a completion with the old epoch
    sb.comp_hold = 1;
    request_wait(fresh, 1, 0);
    if (sb.wbs.exists(fresh)) begin
      txn = sb.wbs[fresh].txn;
      sb.comp_wb(slice_hash(fresh), txn ^ 12'h080, fresh[41:40], 0);
      repeat (20) @(posedge core_clk);
      snoop_writeback(fresh, "new write-back after a stale completion");
    end else begin
      sb.fail("RD_UNIQUE hit after the core reset made no write-back");
    end
    sb.release_completions();
    drain(2000);

    // the ring did not replay its last access into the fresh core
    reg_expect(REG_CTRL, 16'h0000, 16'h0003);
    set_die(2'd3);
    preload(4, 8, traffic_pool);
    traffic_kind = 2;
    traffic_on = 1;
    repeat (600) @(posedge core_clk);
    traffic_on = 0;
    drain(4000);

    // a write-back waits across a core reset, the line is written back again (from the same
    // tracker entry in this design), and the old COMP_WB arrives first: it is stale, and snoops
    // of the line meet the write-back until the new COMP_WB
    a = sb.fresh_line(0, 50);
    allocate(a);
    sb.comp_hold = 1;
    request_wait(a, 1, 0);
    if (sb.comp_held.size() != 1) begin
      sb.fail($sformatf("%0d completions held for one write-back", sb.comp_held.size()));
    end else begin
      old_completion = sb.comp_held[0];
      sb.comp_held.delete();
      core_pulse(10);
      wait_links(1000);
      allocate(a);
      request_wait(a, 1, 0);
      if (sb.wbs.exists(a)) begin
        $display("write-back of %h from entry %0d before the reset and %0d after", a, old_completion.txn_id[4:0],
                 sb.wbs[a].txn[4:0]);
        old_completion.tgt_die = sb.die_id;
        old_completion.not_before = sb.cycle;
        sb.adapter_q[VC_RSP].push_back(old_completion);
        repeat (30) @(posedge core_clk);
        for (int k = 0; k < 3; k++) begin
          snoop_writeback(a, "write-back after a stale completion");
        end
        reg_expect(REG_CNT_STALE, 16'd1, 16'hFFFF);
      end else begin
        sb.fail("RD_UNIQUE hit after the core reset made no write-back");
      end
      sb.release_completions();
      repeat (30) @(posedge core_clk);
      snoop_wait(a, 0, ANS_RSP_I, 1);
    end
    sb.comp_hold = 0;
    drain(2000);

    // core reset while a register write crosses, and again three cycles after it ends: the
    // frame comes back with status 1, and the next frame, sent in the first ring cycle after
    // the links are up again, is performed once
    fork
      u_ring.access(1, REG_CTRL, 16'h0002, status, value, got);
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        #(period_ns * 0.3);
        core_pulse(5);
        repeat (3) @(posedge core_clk);
        core_pulse(5);
      end
    join
    if (!got || status != 1) sb.fail($sformatf("ring: write across a core reset answered %0d status %0d, expected status 1", got, status));
    wait_links(1000);
    u_ring.access(1, REG_CTRL, 16'h0003, status, value, got);
    if (!got || status != 0) sb.fail($sformatf("ring: first write after the core reset answered %0d status %0d", got, status));
    else sb.die_id = 2'd3;
    reg_expect(REG_CTRL, 16'h0003, 16'h0003);
    finish_test();
  endtask

  // Ring reset alone during a register access
  task automatic run_ring_reset();
    logic [15:0] command;
    logic [15:0] data;
    logic [15:0] value;
    int status;
    bit got;
    start_bridge(2'd1);
    preload(8, 0, traffic_pool);

    // last completed access clears CNT_PROTO; then two dropped flits count
    reg_write(REG_CNT_PROTO, 16'h0);
    sb.cnt_proto = 0;
    sb.bad_adapter_flit(VC_REQ, 4'h7);
    sb.bad_adapter_flit(VC_RSP, 4'hF);
    drain(1000);
    traffic_kind = 1;
    traffic_on = 1;

    // the reset hits while the read crosses to the core
    u_ring.send_frame({4'd0, 1'b0, 1'b0, 2'd0, REG_ID}, 16'h0);
    #(10.0 * real'(random_range(10, 90)) / 100.0);
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    u_ring.receive_frame(40, command, data, got);
    if (got) sb.fail("ring: frame out for an access dropped by the ring reset");

    // access in the first ring cycle after the reset: answered, or dropped and sent again
    u_ring.access(0, REG_CNT_PROTO, 16'h0, status, value, got);
    if (got && (status != 0 || value != 16'd2))
      sb.fail($sformatf("ring: first access after the ring reset answered status %0d value %h", status, value));
    if (!got) $display("first access after the ring reset was not taken; sent again");
    traffic_on = 0;
    drain(2000);

    // core registers kept their values and saw no replayed access
    reg_expect(REG_CTRL, 16'h0001, 16'h0003);
    reg_expect(REG_CNT_PROTO, 16'h0002, 16'hFFFF);
    reg_expect(REG_ID, 16'h0C51, 16'hFFFF);

    // a write crossing when ring_rst_n is low for two ring cycles, then a read in the first ring
    // cycle after release: no frame for the write, CTRL changed at most once. The node is still
    // held by its reset synchronizer then, so the read is either answered in full or not taken
    // at all, and is sent again.
    u_ring.send_frame({4'd0, 1'b1, 1'b0, 2'd0, REG_CTRL}, 16'h0002);
    #(10.0 * real'(random_range(10, 90)) / 100.0);
    ring_rst_n = 0;
    repeat (2) @(posedge ring_clk);
    #1;
    ring_rst_n = 1;
    u_ring.access(0, REG_CTRL, 16'h0, status, value, got);
    if (!got) begin
      if (u_ring.words.size() != 0) sb.fail($sformatf("ring: %0d words out for a frame sent during the node's reset", u_ring.words.size()));
      $display("read in the first ring cycle after the ring reset was not taken; sent again");
      u_ring.access(0, REG_CTRL, 16'h0, status, value, got);
    end
    if (!got) sb.fail("ring: read after a ring reset not answered");
    else if (status != 0 || (value[1:0] != 2'd1 && value[1:0] != 2'd2))
      sb.fail($sformatf("ring: read after the ring reset answered status %0d, CTRL %h", status, value));
    else sb.die_id = value[1:0];
    reg_expect(REG_CTRL, 16'(sb.die_id), 16'h0003);

    // frames sent 0 to 3 ring cycles after a ring reset that cut a write
    for (int delay = 0; delay < 4; delay++) ring_probe(delay);
    reg_expect(REG_ID, 16'h0C51, 16'hFFFF);

    traffic_on = 1;
    repeat (300) @(posedge core_clk);
    traffic_on = 0;
    finish_test();
  endtask

  // A write of CTRL is cut by a two-cycle ring reset, then a read of CTRL is sent a given number
  // of ring cycles after release. Its data word looks like a write of CTRL, so a node that took
  // it for a command would change CTRL or send a stray word. The read is answered in full or
  // not taken at all and sent again, and CTRL changes at most once.
  task automatic ring_probe(input int delay);
    logic [1:0]  old_die;
    logic [1:0]  cut;
    logic [15:0] command;
    logic [15:0] data;
    logic [15:0] value;
    int status;
    bit got;
    old_die = sb.die_id;
    cut = old_die + 2'd1;
    u_ring.send_frame({4'd0, 1'b1, 1'b0, 2'd0, REG_CTRL}, 16'(cut));
    #(10.0 * real'(random_range(10, 90)) / 100.0);
    ring_rst_n = 0;
    repeat (2) @(posedge ring_clk);
    #1;
    ring_rst_n = 1;
    repeat (delay) @(negedge ring_clk);
    if (u_ring.words.size() != 0)
      sb.fail($sformatf("ring: %0d words out for a write cut by a ring reset", u_ring.words.size()));

    u_ring.send_frame({4'd0, 1'b0, 1'b0, 2'd0, REG_CTRL}, {4'd0, 1'b1, 1'b0, 2'd0, REG_CTRL});
    u_ring.receive_frame(400, command, data, got);
    if (got) begin
      status = int'(command[9:8]);
      if (command != {4'd0, 1'b0, 1'b1, 2'd0, REG_CTRL} || status != 0)
        sb.fail($sformatf("ring: read %0d cycles after a ring reset answered %h %h", delay, command, data));
      value = data;
      $display("ring probe %0d cycles after release: taken", delay);
    end else begin
      if (u_ring.words.size() != 0)
        sb.fail($sformatf("ring: %0d words out for a read sent %0d cycles after a ring reset", u_ring.words.size(), delay));
      $display("ring probe %0d cycles after release: not taken, sent again", delay);
      u_ring.access(0, REG_CTRL, 16'h0, status, value, got);
      if (!got || status != 0)
        sb.fail($sformatf("ring: read resent %0d cycles after a ring reset answered %0d status %0d", delay, got, status));
    end

    if (value[1:0] != old_die && value[1:0] != cut)
      sb.fail($sformatf("ring: CTRL %h after a ring reset, expected %0d or %0d", value, old_die, cut));
    else sb.die_id = value[1:0];
    reg_expect(REG_CTRL, 16'(sb.die_id), 16'h0003);
  endtask

  // Back-to-back line reads in one slice, data compared beat by beat
  task automatic run_back_to_back();
    logic [41:0] pool [$];
    logic [41:0] pairs [$];
    logic [41:0] lines [$];
    int sets [3] = '{3, 9, 20};
    logic [41:0] a;
    opc_op o;
    int s;
    start_bridge(2'd0);
    s = random_range(0, 3);
    for (int set = 0; set < 16; set++) begin
      a = sb.fresh_line(s, set);
      allocate(a);
      pool.push_back(a);
    end
    for (int set = 0; set < 4; set++) begin
      a = sb.fresh_line(s, set);
      allocate(a);
      pairs.push_back(a);
    end

    // snoop hits to sixteen sets, one a cycle as credits allow
    for (int rep = 0; rep < 3; rep++) begin
      foreach (pool[i]) o = sb.peer_snoop(pool[i], 0, sb.other_die());
      drain(2000);
    end

    // two lines of one set in consecutive cycles
    for (int rep = 0; rep < 3; rep++) begin
      for (int set = 0; set < 4; set++) begin
        o = sb.peer_snoop(pool[set], 0, sb.other_die());
        o = sb.peer_snoop(pairs[set], 0, sb.other_die());
      end
      drain(2000);
    end

    // snoop hits and mesh read hits mixed
    for (int rep = 0; rep < 3; rep++) begin
      for (int i = 0; i < 8; i++) begin
        o = sb.peer_snoop(pool[i], 0, sb.other_die());
        o = sb.mesh_request(pool[i + 8], 0);
      end
      drain(2000);
    end

    // fills beside line reads
    for (int i = 0; i < 8; i++) begin
      o = sb.peer_snoop(sb.fresh_line(s, 32 + i), 0, sb.other_die());
      o.forced_answer = ANS_DATA_UD;
      o = sb.peer_snoop(pool[i], 0, sb.other_die());
    end
    drain(2000);

    // SNP_UNIQUE hits back to back
    foreach (pairs[i]) o = sb.peer_snoop(pairs[i], 1, sb.other_die());
    drain(2000);

    // every slice: snoop hits to sets 3 and 9 in consecutive cycles, then a mesh read hit
    for (int t = 0; t < 4; t++) begin
      lines.delete();
      foreach (sets[i]) begin
        a = sb.fresh_line(t, sets[i]);
        allocate(a);
        lines.push_back(a);
      end
      for (int rep = 0; rep < 2; rep++) begin
        o = sb.peer_snoop(lines[0], 0, sb.other_die());
        o = sb.peer_snoop(lines[1], 0, sb.other_die());
        o = sb.mesh_request(lines[2], 0);
        drain(2000);
      end
    end

    // RD_UNIQUE hits behind two snoop hits of one slice, the request sent 0 to 5 cycles after the
    // snoops, so that some wait in the hit queue
    for (int delay = 0; delay < 6; delay++) begin
      lines.delete();
      for (int i = 0; i < 3; i++) begin
        a = sb.fresh_line(2, 10 + delay * 3 + i);
        allocate(a);
        lines.push_back(a);
      end
      repeat (20) @(posedge core_clk);
      o = sb.peer_snoop(lines[0], 0, sb.other_die());
      o = sb.peer_snoop(lines[1], 0, sb.other_die());
      repeat (delay) @(posedge core_clk);
      o = sb.mesh_request(lines[2], 1);
      o.auto_resend = 0;
      wait_op(o, 1000);
      if (!o.wb_seen) sb.fail($sformatf("RD_UNIQUE hit %0d cycles behind two snoop hits made no write-back", delay));
      drain(2000);
    end
    finish_test();
  endtask

  // A snoop-hit burst longer than the egress storage
  task automatic run_snoop_burst();
    opc_op misses [$];
    longint tx_start;
    int hits;
    int window;
    int waiting;
    real usage;
    start_bridge(2'd2);
    preload(32, 0, traffic_pool);
    hits = sb.n_hit;

    // the burst starts while the adapter holds back its egress credits, with request misses
    // and local snoops behind it, so that every egress pool runs dry
    u_adapter.tx_grant_hold = 1;
    traffic_kind = 3;
    traffic_on = 1;
    for (int i = 0; i < 10; i++) begin
      for (int s = 0; s < 4; s++) misses.push_back(sb.mesh_request(sb.fresh_line(s, 40 + i), 0));
      sb.pass_mesh_snoop();
      sb.pass_mesh_snoop();
    end
    repeat (400) @(posedge core_clk);
    $display("snoop burst: %0d snoops answered while egress credits were held", sb.n_hit - hits);

    // release and measure the drain rate with the burst still arriving
    u_adapter.tx_grant_hold = 0;
    repeat (20) @(posedge core_clk);
    tx_start = u_adapter.tx_flits;
    window = 450;
    waiting = 0;
    for (int i = 0; i < window; i++) begin
      @(posedge core_clk);
      if (sb.adapter_q[VC_SNP].size() != 0 && u_adapter.rx_held[VC_SNP] == 0 && u_adapter.rx_held[3] == 0) waiting++;
    end
    usage = real'(u_adapter.tx_flits - tx_start) / real'(window);
    traffic_on = 0;
    $display("egress use after release: %.3f flits per cycle; snoops waited for a credit in %0d of %0d cycles",
             usage, waiting, window);
    if (usage < 0.95) sb.fail($sformatf("egress not saturated while draining a snoop burst: %.3f flits per cycle", usage));
    drain(4000);
    foreach (misses[i]) if (!misses[i].done) sb.fail($sformatf("request miss lost in the burst: %s", show(misses[i].msg)));
    $display("snoop burst: %0d snoops answered in all", sb.n_hit - hits);

    // request misses to one slice, more than the held egress credits cover; each slice must
    // send them to the home die in arrival order
    for (int s = 0; s < 4; s++) begin
      misses.delete();
      u_adapter.tx_grant_hold = 1;
      for (int i = 0; i < 48; i++) misses.push_back(sb.mesh_request(sb.fresh_line(s, 16 + i), 0));
      repeat (200) @(posedge core_clk);
      u_adapter.tx_grant_hold = 0;
      drain(4000);
      foreach (misses[i]) if (!misses[i].done) sb.fail($sformatf("request miss lost behind held credits: %s", show(misses[i].msg)));
    end
    // the two egress banks hold 64 lines
    if (sb.n_hit - hits < 128) sb.fail("snoop burst not longer than twice the egress storage");
    finish_test();
  endtask

  // Forward slots and tracker entries running out
  task automatic run_resources();
    logic [41:0] written [$];
    int retries;
    logic [41:0] pool [$];
    logic [41:0] full_set [$];
    logic [41:0] a;
    opc_op held [$];
    opc_op miss;
    opc_op o;
    int forwarded;
    int done;
    start_bridge(2'd1);

    // twelve misses to one slice with the mesh holding its answers
    for (int i = 0; i < 12; i++) begin
      o = sb.peer_snoop(sb.fresh_line(1, 40 + i), 0, sb.other_die());
      o.forced_answer = ANS_DATA_UD;
      o.hold_answer = 1;
      held.push_back(o);
    end
    repeat (300) @(posedge core_clk);
    forwarded = 0;
    foreach (held[i]) begin
      if (held[i].forwarded) forwarded++;
      $display("  miss %0d: sent %0d at %0d, forwarded %0d, retries %0d", i, held[i].sent, held[i].sent_cycle,
               held[i].forwarded, held[i].retries);
    end
    $display("resources: %0d of 12 misses forwarded with the mesh silent", forwarded);
    if (forwarded != FWD_SLOTS) sb.fail($sformatf("%0d snoops forwarded with %0d forward slots", forwarded, FWD_SLOTS));
    foreach (held[i]) held[i].hold_answer = 0;
    sb.release_answers();
    drain(3000);

    // an ownership request takes the last tracker entry while a miss waits for its data
    for (int i = 0; i < 4; i++) begin
      a = sb.fresh_line(2, 50);
      allocate(a);
      full_set.push_back(a);
    end
    for (int set = 0; set < 30; set++) begin
      a = sb.fresh_line(2, set);
      allocate(a);
      pool.push_back(a);
    end
    sb.comp_hold = 1;
    miss = sb.peer_snoop(sb.fresh_line(2, 50), 0, sb.other_die());
    miss.forced_answer = ANS_DATA_UD;
    miss.hold_answer = 1;
    for (int i = 0; i < 200 && !miss.forwarded; i++) @(posedge core_clk);
    if (!miss.forwarded) sb.fail("miss to a full set not forwarded");
    done = 0;
    foreach (pool[i]) begin
      o = sb.mesh_request(pool[i], 1);
      o.auto_resend = 0;
      o.patient = 1;
      for (int c = 0; c < 200 && !o.done; c++) @(posedge core_clk);
      if (!o.done) break;
      done++;
    end
    $display("resources: %0d ownership requests written back with a miss waiting", done);
    if (done < 7 || done > 23) sb.fail($sformatf("%0d write-backs accepted beside a waiting miss, the tracker holds 8 to 24", done));
    miss.hold_answer = 0;
    sb.release_answers();
    wait_op(miss, 1000);
    if (!miss.evict_seen) sb.fail("the waiting miss did not evict from its full set");
    sb.release_completions();
    drain(3000);

    // Slice 0: write-backs wait for their completions until a probe snoop is retried for want
    // of a tracker entry, which gives the tracker size as the ports show it
    full_set.delete();
    pool.delete();
    for (int i = 0; i < 4; i++) begin
      a = sb.fresh_line(0, 60);
      allocate(a);
      full_set.push_back(a);
    end
    for (int i = 0; i < 25; i++) begin
      a = sb.fresh_line(0, 30 + i);
      allocate(a);
      pool.push_back(a);
    end
    sb.comp_hold = 1;
    written.delete();
    foreach (pool[i]) begin
      retries = sb.n_retry;
      o = sb.peer_snoop(sb.fresh_line(0, 62), 0, sb.other_die());
      o.forced_answer = ANS_RSP_I;
      o.auto_resend = 0;
      wait_op(o, 1000);
      if (sb.n_retry != retries) break;
      request_wait(pool[i], 1, 0);
      written.push_back(pool[i]);
    end
    $display("resources: %0d write-backs fill the tracker of slice 0", written.size());
    if (written.size() < 8 || written.size() > 24)
      sb.fail($sformatf("slice 0 took %0d write-backs, the tracker holds 8 to 24", written.size()));

    // every entry matches its own line: requests are retried while the tracker is full
    foreach (written[i]) begin
      retries = sb.n_request_retry;
      request_wait(written[i], 0, 0);
      if (sb.n_request_retry != retries + 1) sb.fail($sformatf("request for line %h, whose write-back waits, not retried", written[i]));
    end

    // one entry free again: snoops of the waiting lines meet their write-backs
    release_one_completion();
    repeat (30) @(posedge core_clk);
    foreach (written[i]) begin
      if (!sb.wbs.exists(written[i])) continue;
      snoop_writeback(written[i], "write-back in a tracker with one free entry");
    end

    // a miss to the full set takes the last entry for its victim, and a second snoop meanwhile
    // is retried for want of an entry
    miss = sb.peer_snoop(sb.fresh_line(0, 60), 0, sb.other_die());
    miss.forced_answer = ANS_DATA_UD;
    miss.hold_answer = 1;
    for (int i = 0; i < 200 && !miss.forwarded; i++) @(posedge core_clk);
    if (!miss.forwarded) sb.fail("miss to a full set not forwarded with one tracker entry free");
    retries = sb.n_retry;
    o = sb.peer_snoop(sb.fresh_line(0, 61), 0, sb.other_die());
    o.auto_resend = 0;
    wait_op(o, 1000);
    if (sb.n_retry != retries + 1) sb.fail("snoop accepted while a miss held the last tracker entry");
    miss.hold_answer = 0;
    sb.release_answers();
    wait_op(miss, 1000);
    if (!miss.evict_seen) sb.fail("the miss holding the last tracker entry did not write back its victim");
    sb.release_completions();
    drain(3000);

    // a snoop of a set whose miss waits in forward slot 0, 1, 2 or 3 is retried
    held.delete();
    for (int i = 0; i < 4; i++) begin
      o = sb.peer_snoop(sb.fresh_line(3, 20 + i), 0, sb.other_die());
      o.forced_answer = ANS_DATA_UD;
      o.hold_answer = 1;
      held.push_back(o);
      for (int c = 0; c < 200 && !o.forwarded; c++) @(posedge core_clk);
      if (!o.forwarded) sb.fail($sformatf("miss %0d with the mesh silent not forwarded", i));
    end
    foreach (held[i]) begin
      retries = sb.n_retry;
      o = sb.peer_snoop(sb.fresh_line(3, 20 + i), 0, sb.other_die());
      o.auto_resend = 0;
      wait_op(o, 1000);
      if (sb.n_retry != retries + 1) sb.fail($sformatf("snoop of set %0d accepted while its miss waits for the mesh", 20 + i));
    end
    foreach (held[i]) held[i].hold_answer = 0;
    sb.release_answers();
    drain(3000);
    finish_test();
  endtask

  task automatic release_one_completion();
    msg_t c;
    if (sb.comp_held.size() == 0) begin
      sb.fail("no completion held");
      return;
    end
    c = sb.comp_held.pop_back();
    c.not_before = sb.cycle;
    sb.adapter_q[VC_RSP].push_back(c);
  endtask

  // Injected tag errors under snoop traffic
  task automatic run_tag_ecc();
    logic [41:0] a;
    logic [41:0] b;
    opc_op held;
    opc_op next;
    logic [15:0] value;
    opc_op o;
    int retries;
    start_bridge(2'd0);
    preload(8, 0, traffic_pool);
    traffic_kind = 1;
    traffic_on = 1;

    // single-bit error met by a snoop
    reg_write(REG_ECC_INJECT, 16'h0005);
    sb.inject_armed[1] = 1;
    a = sb.fresh_line(1, 30);
    allocate(a);
    snoop_wait(a, 0, -1, 1);
    snoop_wait(a, 0, -1, 1);
    reg_expect(REG_ECC_INJECT, 16'h0000, 16'hFFFF);

    // double-bit error met by a snoop: error answer, line lost, later a miss
    reg_write(REG_ECC_INJECT, 16'h000A);
    sb.inject_armed[2] = 2;
    a = sb.fresh_line(2, 31);
    allocate(a);
    snoop_wait(a, 0, -1, 1);
    if (sb.owned(a)) sb.fail("line kept after a double-bit tag error");
    snoop_wait(a, 0, ANS_RSP_I, 1);

    // single-bit error met by a mesh read
    reg_write(REG_ECC_INJECT, 16'h0004);
    sb.inject_armed[0] = 1;
    a = sb.fresh_line(0, 32);
    allocate(a);
    request_wait(a, 0, 1);

    // double-bit error met by a mesh read: finishes as a miss
    reg_write(REG_ECC_INJECT, 16'h000B);
    sb.inject_armed[3] = 2;
    a = sb.fresh_line(3, 33);
    allocate(a);
    request_wait(a, 0, 1);
    if (sb.owned(a)) sb.fail("line kept after a double-bit tag error met by a request");

    // single-bit error met by a snoop in every slice; the replay must keep the snoop's ret_die
    for (int s = 0; s < 4; s++) begin
      reg_write(REG_ECC_INJECT, 16'h0004 | 16'(s));
      sb.inject_armed[s] = 1;
      a = sb.fresh_line(s, 40 + s);
      allocate(a);
      o = sb.peer_snoop(a, 0, 2'd1);
      wait_op(o, 2000);
      if (sb.lines.exists(a) && !sb.lines[a].presence[1]) sb.fail("replayed snoop hit did not set the presence bit of its ret_die");
    end
    traffic_on = 0;
    drain(2000);
    if (sb.cnt_sbe != 6 || sb.cnt_dbe != 2) sb.fail($sformatf("model saw %0d single-bit and %0d double-bit errors", sb.cnt_sbe, sb.cnt_dbe));

    // single-bit error in way 1 met by a snoop miss of its set, while slot 0 holds a miss and a
    // second snoop follows in the next cycle, so the replay must keep its own forward slot
    a = sb.fresh_line(1, 50);
    allocate(a);
    reg_write(REG_ECC_INJECT, 16'h0005);
    sb.inject_armed[1] = 1;
    b = sb.fresh_line(1, 50);
    allocate(b);
    held = sb.peer_snoop(sb.fresh_line(1, 51), 0, sb.other_die());
    held.forced_answer = ANS_DATA_UD;
    held.hold_answer = 1;
    for (int i = 0; i < 200 && !held.forwarded; i++) @(posedge core_clk);
    if (!held.forwarded) sb.fail("miss held in the mesh not forwarded");
    o = sb.peer_snoop(sb.fresh_line(1, 50), 0, sb.other_die());
    o.forced_answer = ANS_DATA_UD;
    next = sb.peer_snoop(sb.fresh_line(1, 52), 0, sb.other_die());
    next.forced_answer = ANS_DATA_UD;
    wait_op(o, 2000);
    wait_op(next, 2000);
    held.hold_answer = 0;
    sb.release_answers();
    wait_op(held, 2000);
    drain(2000);

    // The model ties the error to line b, but the miss met it first and the entry was corrected.
    sb.cnt_sbe++;
    sb.poison.delete(b);
    reg_expect(REG_CNT_SBE, 16'(sb.cnt_sbe), 16'hFFFF);
    snoop_wait(b, 0, -1, 1);
    if (!sb.owned(b)) sb.fail($sformatf("line %h lost after a single-bit error in way 1", b));
    finish_test();
  endtask

  // Snoops meeting a write-back in every phase of its life (revision A retries them)
  task automatic run_writeback_race();
    logic [41:0] a;
    opc_op request;
    opc_op snoop;
    int retries;
    start_bridge(2'd2);
    for (int k = 0; k < 14; k++) begin
      a = sb.fresh_line(k % 4, 20 + k);
      allocate(a);

      // ownership request and a snoop k cycles apart
      sb.comp_hold = 1;
      request = sb.mesh_request(a, 1);
      request.auto_resend = 0;
      for (int i = 0; i < 100 && !request.sent; i++) @(posedge core_clk);
      repeat (k) @(posedge core_clk);
      snoop = sb.race_snoop(a, die_not_in(sb.lines.exists(a) ? sb.lines[a].presence : 4'b0));
      wait_op(request, 1000);
      wait_op(snoop, 1000);

      // while the write-back waits for its completion
      snoop_writeback(a, "write-back waiting for its completion");
      retries = sb.n_request_retry;
      request_wait(a, 0, 0);
      if (sb.n_request_retry != retries + 1) sb.fail("request for a waiting write-back not retried");

      // completion and snoop in adjacent cycles, in either order
      if (k % 2 == 0) begin
        sb.release_completions();
        snoop = sb.peer_snoop(a, 0, sb.other_die());
      end else begin
        snoop = sb.peer_snoop(a, 0, sb.other_die());
        sb.release_completions();
      end
      snoop.forced_answer = ANS_RSP_I;
      wait_op(snoop, 2000);
      drain(1000);
    end
    finish_test();
  endtask

  // Register access, ring pass-through and protocol errors
  task automatic run_registers();
    logic [15:0] value;
    logic [15:0] command;
    logic [15:0] data;
    logic [41:0] a;
    int status;
    bit got;
    start_bridge(2'd1);
    reg_expect(REG_ID, 16'h0C51, 16'hFFFF);
    reg_expect(REG_CTRL, 16'h0001, 16'h0003);
    set_die(2'd2);
    reg_expect(REG_CTRL, 16'h0002, 16'h0003);
    reg_expect(REG_STATUS, 16'h000F, 16'h000F);
    reg_expect(REG_ECC_INJECT, 16'h0000, 16'hFFFF);
    reg_expect(REG_LOST_WAY, 16'h0000, 16'h8000);

    // no such register
    reg_access(0, 8'h0A, 16'h0, value, 2);
    reg_access(1, 8'h7F, 16'h1234, value, 2);
    reg_access(0, 8'hFF, 16'h0, value, 2);

    // frames for other nodes pass with the hop count less one, done frames unchanged
    u_ring.send_frame({4'd2, 1'b0, 1'b0, 2'd0, REG_ID}, 16'hBEEF);
    u_ring.receive_frame(40, command, data, got);
    if (!got || command != {4'd1, 1'b0, 1'b0, 2'd0, REG_ID} || data != 16'hBEEF)
      sb.fail($sformatf("ring: passed frame %h %h (answered %0d)", command, data, got));
    u_ring.send_frame({4'd0, 1'b1, 1'b1, 2'd0, REG_CTRL}, 16'h0003);
    u_ring.receive_frame(40, command, data, got);
    if (!got || command != {4'd0, 1'b1, 1'b1, 2'd0, REG_CTRL} || data != 16'h0003)
      sb.fail($sformatf("ring: done frame changed to %h %h (answered %0d)", command, data, got));
    reg_expect(REG_CTRL, 16'h0002, 16'h0003);

    // dropped flits: bad opcodes on each channel, virtual channel 3, a bad mesh request
    sb.bad_adapter_flit(VC_REQ, 4'h7);
    sb.bad_adapter_flit(VC_SNP, OP_RD_SHARED);
    sb.bad_adapter_flit(VC_RSP, 4'hF);
    sb.bad_adapter_flit(2'd3, OP_SNP_SHARED);
    sb.bad_mesh_request(4'hF);
    for (int s = 0; s < 4; s++) sb.bad_mesh_response(SLICE_NODE_BASE + 7'(s), s % 2 ? OP_COMP_WB : OP_RETRY);
    sb.bad_mesh_response(sb.local_node(), OP_COMP_DATA);
    sb.bad_mesh_response(sb.local_node(), 4'h6);
    sb.bad_mesh_response(sb.local_node(), OP_SNP_RESP_DATA);
    drain(1000);
    reg_expect(REG_CNT_PROTO, 16'd12, 16'hFFFF);
    reg_access(1, REG_CNT_PROTO, 16'h1234, value, 0);
    sb.cnt_proto = 0;
    reg_expect(REG_CNT_PROTO, 16'd0, 16'hFFFF);

    // a retried snoop counts in CNT_RETRY; a write clears it
    a = sb.fresh_line(0, 7);
    allocate(a);
    sb.comp_hold = 1;
    request_wait(a, 1, 0);
    snoop_wait(a, 0, -1, 0);
    sb.release_completions();
    drain(1000);
    reg_expect(REG_CNT_RETRY, 16'(sb.cnt_retry), 16'hFFFF);
    reg_write(REG_CNT_RETRY, 16'hFFFF);
    sb.cnt_retry = 0;

    // traffic with the new die_id still passes the credit checks
    preload(2, 0, traffic_pool);
    for (int k = 0; k < 6; k++) sb.random_pass();
    finish_test();
  endtask

  // Seeded mixed traffic over a small pool of lines
  task automatic run_random();
    start_bridge(2'(random_range(0, 3)));
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 3; set++) begin
        for (int i = 0; i < 6; i++) traffic_pool.push_back(sb.fresh_line(s, 3 + set * 9 + s));
      end
    end
    sb.comp_delay_min = 4;
    sb.comp_delay_max = 80;
    sb.mesh_delay_min = 1;
    sb.mesh_delay_max = 30;
    traffic_kind = 2;
    traffic_on = 1;
    repeat (3000) @(posedge core_clk);
    traffic_on = 0;
    finish_test();
  endtask

  // Evicts the first of four lines of a set through a fifth allocation, and waits until the
  // allocating answer has left, so that the victim's write-back is in flight
  task automatic evict_first(input int slice, input int set, output logic [41:0] victim);
    opc_op fill;
    victim = sb.fresh_line(slice, set);
    allocate(victim);
    for (int i = 0; i < 3; i++) allocate(sb.fresh_line(slice, set));
    fill = sb.peer_snoop(sb.fresh_line(slice, set), 0, sb.other_die());
    fill.forced_answer = ANS_DATA_UD;
    for (int i = 0; i < 1000 && !fill.responded; i++) @(posedge core_clk);
    if (!fill.responded) sb.fail($sformatf("allocation into the full set %0d of slice %0d not answered", set, slice));
    if (!sb.pending_victim.exists(victim))
      sb.fail($sformatf("the model does not name line %h, allocated first, as the victim", victim));
    repeat (20) @(posedge core_clk);
  endtask

  // A mesh read of a line whose write-back cannot leave for want of request and shared credits
  task automatic run_wb_overtake();
    logic [41:0] victims [2];
    opc_op reads [2];
    opc_op ahead [$];
    int slices [2];
    int held;

    // the bridge gets no request or shared credit of the adapter until the release
    u_adapter.tx_pool_hold[VC_REQ] = 1;
    u_adapter.tx_pool_hold[3] = 1;
    start_bridge(2'd2);
    slices[0] = random_range(0, 3);
    slices[1] = (slices[0] + 1 + random_range(0, 2)) % 4;

    // read of the victim alone, retried while the write-back waits
    evict_first(slices[0], 10, victims[0]);
    reads[0] = sb.mesh_request(victims[0], 0);
    for (int i = 0; i < 300 && reads[0].retries == 0; i++) @(posedge core_clk);
    if (reads[0].retries == 0)
      sb.fail($sformatf("RD_SHARED of %h got no RETRY in 300 cycles while its WB_FULL waits for credits", victims[0]));
    if (sb.wb_port_cycle.exists(victims[0])) sb.fail("WB_FULL left with no request or shared credit");

    // read of the victim behind four request misses of its slice, which fill the slice's
    // room in the egress, so that its answer waits too
    evict_first(slices[1], 11, victims[1]);
    for (int i = 0; i < 4; i++) ahead.push_back(sb.mesh_request(sb.fresh_line(slices[1], 40 + i), 0));
    repeat (100) @(posedge core_clk);
    reads[1] = sb.mesh_request(victims[1], 0);
    repeat (300) @(posedge core_clk);
    held = reads[1].retries;
    foreach (victims[i]) begin
      if (sb.wb_port_cycle.exists(victims[i]) || sb.miss_port_cycle.exists(victims[i]))
        sb.fail($sformatf("line %h: a message left the adapter port while request and shared credits were held", victims[i]));
    end

    // release, then each write-back completes before its line's read goes home
    u_adapter.tx_pool_hold[VC_REQ] = 0;
    u_adapter.tx_pool_hold[3] = 0;
    foreach (reads[i]) wait_op(reads[i], 3000);
    foreach (ahead[i]) wait_op(ahead[i], 1000);
    foreach (victims[i]) begin
      if (!sb.wb_port_cycle.exists(victims[i])) begin
        sb.fail($sformatf("no WB_FULL of %h at the adapter after the release", victims[i]));
      end else if (!sb.miss_port_cycle.exists(victims[i])) begin
        sb.fail($sformatf("retried RD_SHARED of %h never reached the home die", victims[i]));
      end else begin
        if (sb.miss_port_cycle[victims[i]] <= sb.wb_port_cycle[victims[i]])
          sb.fail($sformatf("RD_SHARED of %h at the adapter in cycle %0d, before its WB_FULL in cycle %0d", victims[i],
                            sb.miss_port_cycle[victims[i]], sb.wb_port_cycle[victims[i]]));
        $display("line %h: WB_FULL at cycle %0d, RD_SHARED to the home at cycle %0d after %0d retries",
                 victims[i], sb.wb_port_cycle[victims[i]], sb.miss_port_cycle[victims[i]], reads[i].retries);
      end
    end
    $display("read behind four misses: %0d retries while the credits were held", held);
    finish_test();
  endtask

  // Snoop hits on snoop and then shared credits while the adapter returns no egress credit
  task automatic run_snoop_shared_credits();
    longint granted [4];
    longint taken [4];
    longint late [4];
    int hits;
    start_bridge(2'd1);
    preload(24, 0, traffic_pool);
    hits = sb.n_hit;

    u_adapter.tx_grant_hold = 1;
    for (int k = 0; k < 4; k++) begin
      granted[k] = u_adapter.rx_granted[k];
      taken[k] = u_adapter.rx_taken[k];
    end
    traffic_kind = 3;
    traffic_on = 1;
    repeat (900) @(posedge core_clk);
    for (int k = 0; k < 4; k++) late[k] = u_adapter.rx_granted[k];
    repeat (1200) @(posedge core_clk);

    // the bridge has stopped granting snoop and shared credits with snoops still waiting
    $display("credits held 2100 cycles: %0d snoops sent, %0d on shared credits; %0d snoop and %0d shared grants",
             u_adapter.rx_taken[VC_SNP] + u_adapter.rx_taken[3] - taken[VC_SNP] - taken[3],
             u_adapter.rx_taken[3] - taken[3], u_adapter.rx_granted[VC_SNP] - granted[VC_SNP],
             u_adapter.rx_granted[3] - granted[3]);
    if (u_adapter.rx_taken[3] == taken[3]) sb.fail("no snoop went on a shared credit while egress credits were held");
    if (sb.adapter_q[VC_SNP].size() == 0) sb.fail("no snoop left waiting at the adapter while egress credits were held");
    if (u_adapter.rx_granted[VC_SNP] != late[VC_SNP] || u_adapter.rx_granted[3] != late[3])
      sb.fail($sformatf("bridge still granting after 900 cycles without egress credits: %0d snoop and %0d shared grants in the last 1200 cycles",
                        u_adapter.rx_granted[VC_SNP] - late[VC_SNP], u_adapter.rx_granted[3] - late[3]));

    // release with the snoops still coming, then every one is answered once
    u_adapter.tx_grant_hold = 0;
    repeat (300) @(posedge core_clk);
    traffic_on = 0;
    drain(4000);
    $display("snoop_shared_credits: %0d snoops answered", sb.n_hit - hits);
    finish_test();
  endtask

  // Responses drain whatever waits on the request channels, at the adapter and on the mesh
  task automatic run_response_drain();
    logic [41:0] a;
    opc_op request;
    opc_op snoops [$];
    int writebacks;
    int hits;
    int s;
    bit data_out;

    u_adapter.tx_pool_hold[VC_REQ] = 1;
    u_adapter.tx_pool_hold[3] = 1;
    u_mesh.tx_chan_hold[CH_REQ] = 1;
    start_bridge(2'd3);
    preload(4, 20, traffic_pool);
    s = random_range(0, 3);

    // write-back held at the egress
    a = sb.fresh_line(s, 30);
    allocate(a);
    request = sb.mesh_request(a, 1);
    request.auto_resend = 0;
    for (int i = 0; i < 500 && !request.retry_seen; i++) @(posedge core_clk);
    if (!request.retry_seen) sb.fail("RD_UNIQUE hit not retried");
    repeat (30) @(posedge core_clk);
    writebacks = sb.n_writeback;

    // snoop hits in the same slice and in every slice are answered with their data
    hits = sb.n_hit;
    foreach (traffic_pool[i]) begin
      if (slice_hash(traffic_pool[i]) == s || i < 4) snoops.push_back(sb.peer_snoop(traffic_pool[i], 0, sb.other_die()));
    end
    foreach (snoops[i]) wait_op(snoops[i], 600);
    if (sb.n_hit != hits + snoops.size())
      sb.fail($sformatf("%0d of %0d snoop hits answered with data while a WB_FULL waits for request credits",
                        sb.n_hit - hits, snoops.size()));
    if (sb.n_writeback != writebacks) sb.fail("WB_FULL left with no request or shared credit");

    // A peer WB_FULL waits for a mesh request credit. The COMP_DATA behind it must reach the
    // mesh data channel, after the WB_DATA beats.
    sb.pass_peer_request(2);
    for (int i = 0; i < 200 && sb.adapter_q[VC_REQ].size() != 0; i++) @(posedge core_clk);
    sb.pass_peer_response(0);
    data_out = 0;
    for (int i = 0; i < 300 && !data_out; i++) begin
      @(posedge core_clk);
      if (sb.adapter_q[VC_RSP].size() == 0 && sb.exp_mesh_dat.size() == 0) begin
        data_out = 1;
        if (sb.exp_mesh_wbdata.size() != 0) sb.fail("COMP_DATA on the mesh data channel ahead of the WB_DATA sent before it");
      end
    end
    if (!data_out) sb.fail("COMP_DATA did not reach the mesh while a WB_FULL header waits for a request credit");
    if (sb.exp_mesh_req.size() != 1) sb.fail("the peer WB_FULL header is not waiting for its mesh request credit");

    // release both
    u_mesh.tx_chan_hold[CH_REQ] = 0;
    u_adapter.tx_pool_hold[VC_REQ] = 0;
    u_adapter.tx_pool_hold[3] = 0;
    wait_op(request, 1000);
    finish_test();
  endtask

  // A core reset alone while the ring node's request to the core is high. The offset counts
  // core cycles after the request rises. The frame must come back with status 1, or with
  // status 0 and the true data.
  task automatic ring_core_probe(input int pulse, input int offset, output bit early, output bit late);
`ifdef OPC_TB_PROBES
    int status;
    int i;
    bit got;
    bit request;
    logic [15:0] value;
    early = 0;
    late = 0;
    request = 0;
    fork
      u_ring.access(0, REG_ID, 16'h0, status, value, got);
      begin
        for (i = 0; i < 2000 && probe_ring_req !== 1'b1; i++) @(posedge core_clk);
        if (i < 2000) begin
          repeat (offset) @(posedge core_clk);
          #(period_ns * 0.4);
          request = probe_ring_req === 1'b1;
          early = request && probe_core_ack !== 1'b1 && probe_ack_back !== 1'b1;
          late = request && probe_core_ack === 1'b1 && probe_ack_back !== 1'b1;
          core_pulse(pulse);
        end
      end
    join
    if (!request) $display("ring probe %0d/%0d: request already down at the reset", pulse, offset);
    if (!got) sb.fail($sformatf("ring: no frame back for a read of ID with a %0d-cycle core reset %0d cycles after the request rose",
                                pulse, offset));
    else if (status == 0 && value !== 16'h0C51)
      sb.fail($sformatf("ring: read of ID across a %0d-cycle core reset %0d cycles after the request rose answered status 0 with %h (core ack %0d)",
                        pulse, offset, value, late));
    else if (status != 0 && status != 1)
      sb.fail($sformatf("ring: read of ID across a core reset answered status %0d", status));

    // the next access once the core is ready again
    wait_links(2000);
    repeat (3) @(posedge ring_clk);
    u_ring.access(0, REG_ID, 16'h0, status, value, got);
    if (!got || status != 0 || value !== 16'h0C51)
      sb.fail($sformatf("ring: read of ID after a %0d-cycle core reset %0d cycles into an access answered %0d status %0d data %h",
                        pulse, offset, got, status, value));
`endif
  endtask

  task automatic run_ring_core_reset();
`ifdef OPC_TB_PROBES
    int pulses [2] = '{3, 150};
    int early;
    int late;
    int status;
    bit got;
    bit early_one;
    bit late_one;
    logic [15:0] value;
    watchdog_cycles = 60000;
    start_bridge(2'd1);
    early = 0;
    late = 0;
    foreach (pulses[p]) begin
      for (int offset = 0; offset <= 30; offset += 2) begin
        ring_core_probe(pulses[p], offset, early_one, late_one);
        early += early_one;
        late += late_one;
      end

      // a read sent in the first ring cycle after the core reset ends
      fork
        core_pulse(pulses[p]);
        begin
          @(posedge core_rst_n);
          u_ring.access(0, REG_ID, 16'h0, status, value, got);
        end
      join
      if (!got || (status != 0 && status != 1) || (status == 0 && value !== 16'h0C51))
        sb.fail($sformatf("ring: read of ID in the first cycle after a %0d-cycle core reset answered %0d status %0d data %h",
                          pulses[p], got, status, value));
      wait_links(2000);
      repeat (3) @(posedge ring_clk);
      reg_expect(REG_ID, 16'h0C51, 16'hFFFF);
    end
    $display("ring_core_reset: %0d resets before the core acknowledged, %0d after it did and before the ring side saw it",
             early, late);
    if (early == 0 || late == 0) sb.fail("the offsets did not reach both sides of the core's acknowledge");
    finish_test();
`else
    sb.fail("run ring_core_reset needs the internal probes (OPC_TB_PROBES)");
    end_bench();
`endif
  endtask

  // An answer held by the mesh across core resets must not complete a later snoop on its slot
  task automatic run_stale_snoop_answer();
    logic [41:0] a;
    logic [41:0] b;
    logic [11:0] old_txn;
    logic [11:0] new_txn;
    opc_op old_snoop;
    opc_op new_snoop;
    msg_t stale;
    int s;
    int dropped;
    start_bridge(2'd2);
    s = random_range(0, 3);
    for (int resets = 1; resets <= 2; resets++) begin
      a = sb.fresh_line(s, 10 + resets);
      old_snoop = sb.peer_snoop(a, 0, sb.other_die());
      old_snoop.forced_answer = resets == 1 ? ANS_DATA_UD : ANS_DATA_SD;
      old_snoop.hold_answer = 1;
      for (int i = 0; i < 300 && !old_snoop.forwarded; i++) @(posedge core_clk);
      if (!old_snoop.forwarded) sb.fail($sformatf("snoop miss of %h not forwarded", a));
      old_txn = 12'(old_snoop.forward_key % 4096);

      // the mesh keeps A's answer, data and all, with the identifier it was sent with
      stale = msg_new();
      stale.op = OP_SNP_RESP_DATA;
      stale.src_die = sb.die_id;
      stale.tgt_die = sb.die_id;
      stale.node = SLICE_NODE_BASE + 7'(s);
      stale.txn_id = old_txn;
      stale.state = resets == 1 ? ST_UD : ST_SD;
      stale.line = random_line();
      stale.stale = 1;

      for (int r = 0; r < resets; r++) begin
        repeat (20) @(posedge core_clk);
        core_pulse(10);
        wait_links(1000);
        repeat (3) @(posedge ring_clk);
        set_die(2'd2);
      end

      // B on the same forward slot, with A's answer first
      b = sb.fresh_line(s, 40 + resets);
      new_snoop = sb.peer_snoop(b, 0, sb.other_die());
      new_snoop.forced_answer = ANS_DATA_SD;
      new_snoop.hold_answer = 1;
      for (int i = 0; i < 300 && !new_snoop.forwarded; i++) @(posedge core_clk);
      if (!new_snoop.forwarded) sb.fail($sformatf("snoop miss of %h after the core reset not forwarded", b));
      new_txn = 12'(new_snoop.forward_key % 4096);
      $display("forward slot txn_id %h, and %h after %0d core resets", old_txn, new_txn, resets);
      if (new_txn[2:0] != old_txn[2:0]) sb.fail($sformatf("B went to forward slot %0d, A to slot %0d", new_txn[2:0], old_txn[2:0]));

      dropped = sb.n_stale_answers;
      stale.not_before = sb.cycle;
      sb.mesh_q[CH_DAT].push_back(stale);
      for (int i = 0; i < 200 && sb.n_stale_answers == dropped; i++) @(posedge core_clk);
      if (sb.n_stale_answers == dropped) sb.fail("the mesh did not send the old answer");
      repeat (60) @(posedge core_clk);
      if (new_snoop.responded) sb.fail($sformatf("snoop of %h answered from the answer to the snoop of %h before the reset", b, a));

      // B's own answer completes it, and B holds B's data
      new_snoop.hold_answer = 0;
      sb.release_answers();
      wait_op(new_snoop, 1000);
      snoop_wait(b, 0, -1, 1);
      snoop_wait(a, 0, ANS_RSP_I, 1);
      if (sb.owned(a)) sb.fail($sformatf("line %h allocated", a));
    end
    finish_test();
  endtask

  // One slice's line rate at its partition pins under back-to-back snoop hits. The first
  // eight lines of a burst fit the top's room for the slice's answers, so the top does
  // not hold them back, and they must leave within 16 cycles.
  task automatic run_slice_rate();
`ifdef OPC_TB_PROBES
    logic [41:0] lines [64];
    opc_op o;
    longint tx_start;
    int s;
    int next;
    int cycles;
    int beats;
    int retries;
    int i;
    bit measured;
    real rate;
    start_bridge(2'd0);
    s = random_range(0, 3);

    // an Owned line in every set of the slice
    sb.answer_mode = 1;
    for (int set = 0; set < 64; set++) begin
      lines[set] = sb.fresh_line(s, set);
      o = sb.peer_snoop(lines[set], 0, sb.other_die());
      while (sb.adapter_q[VC_SNP].size() > 8) @(posedge core_clk);
    end
    drain(4000);
    sb.answer_mode = 0;

    // SNP_SHARED hits to the sets in turn, as fast as the adapter takes them
    next = 0;
    measured = 0;
    retries = sb.n_retry;
    fork
      begin
        while (!measured) begin
          @(posedge core_clk);
          for (int k = 0; k < 8 && sb.adapter_q[VC_SNP].size() < 8; k++) begin
            if (sb.owned(lines[next]) && sb.can_start(lines[next], 1)) o = sb.peer_snoop(lines[next], 0, sb.other_die());
            next = (next + 1) % 64;
          end
        end
      end
      begin
        for (i = 0; i < 1000 && !probe_beat[s]; i++) @(negedge core_clk);
        tx_start = u_adapter.tx_flits;
        cycles = 0;
        beats = 0;
        while (beats < 16 && cycles < 200) begin
          if (probe_beat[s]) beats++;
          cycles++;
          @(negedge core_clk);
        end
        measured = 1;
      end
    join
    rate = real'(beats) / 2.0 / real'(cycles);
    $display("slice %0d: %0d data beats at its pins in %0d cycles, %.3f lines per cycle; adapter egress %0d flits; %0d snoops retried",
             s, beats, cycles, rate, u_adapter.tx_flits - tx_start, sb.n_retry - retries);
    $display("FIGURE slice_lines_per_cycle %.3f", rate);
    if (beats < 16 || cycles > 16)
      sb.fail($sformatf("slice %0d sent the first 8 lines of a burst in %0d cycles, more than one line per two cycles allows (16)", s, cycles));
    drain(4000);
    finish_test();
`else
    sb.fail("run slice_rate needs the internal probes (OPC_TB_PROBES)");
    end_bench();
`endif
  endtask

  // Ring reset alone while frames for later nodes pass. The node takes no word while its reset
  // is asserted, so frames sent during the reset are dropped and nothing leaves the node.
  task automatic run_ring_reset_pass();
    logic [15:0] command;
    logic [15:0] data;
    bit got;
    start_bridge(2'd1);
    preload(4, 0, traffic_pool);
    traffic_kind = 1;
    traffic_on = 1;

    // a passing frame before the reset, for reference
    u_ring.send_frame({4'd2, 1'b0, 1'b0, 2'd0, REG_ID}, 16'hA5A5);
    u_ring.receive_frame(40, command, data, got);
    if (!got || command != {4'd1, 1'b0, 1'b0, 2'd0, REG_ID} || data != 16'hA5A5)
      sb.fail($sformatf("ring: passed frame %h %h (answered %0d)", command, data, got));

    for (int rep = 0; rep < 3; rep++) begin
      // the reset cuts a passing frame at a random point
      fork
        u_ring.send_frame({4'd3, 1'b1, 1'b0, 2'd0, REG_CTRL}, 16'h5A5A);
        begin
          #(10.0 * real'(random_range(5, 250)) / 100.0);
          ring_rst_n = 0;
        end
      join

      // frames for later nodes and a done frame sent while the reset is held
      repeat (2) @(posedge ring_clk);
      u_ring.send_frame({4'd1, 1'b0, 1'b0, 2'd0, REG_ID}, 16'h1234);
      u_ring.send_frame({4'd0, 1'b1, 1'b1, 2'd0, REG_CTRL}, 16'h0003);
      u_ring.send_frame({4'd4, 1'b0, 1'b0, 2'd0, REG_STATUS}, 16'h4321);
      repeat (4) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1;
      u_ring.receive_frame(20, command, data, got);
      if (got) sb.fail($sformatf("ring: frame %h %h out for a frame sent while ring_rst_n was low", command, data));

      // the node passes frames again once it has sampled an idle cycle
      repeat (3) @(posedge ring_clk);
      u_ring.send_frame({4'd2, 1'b0, 1'b0, 2'd0, REG_ID}, 16'(16'hC000 + rep));
      u_ring.receive_frame(40, command, data, got);
      if (!got || command != {4'd1, 1'b0, 1'b0, 2'd0, REG_ID} || data != 16'(16'hC000 + rep))
        sb.fail($sformatf("ring: frame passed after a ring reset came back as %h %h (answered %0d)", command, data, got));
    end

    // core registers kept their values
    reg_expect(REG_CTRL, 16'h0001, 16'h0003);
    reg_expect(REG_ID, 16'h0C51, 16'hFFFF);
    traffic_on = 0;
    finish_test();
  endtask

  // Uncontended mesh requests that miss, and requests retried for a waiting write-back, in every
  // slice and each started in one of eight phases. The slice holds a request only while it is
  // busy, so every request of one kind takes the same time from the mesh port to its answer.
  task automatic run_request_phase();
    logic [41:0] a;
    logic [41:0] pending;
    opc_op o;
    int misses;
    int retries;
    int fastest [2];
    int slowest [2];
    start_bridge(2'd2);
    for (int kind = 0; kind < 2; kind++) begin
      fastest[kind] = 0;
      slowest[kind] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      // misses to the home die
      for (int phase = 0; phase < 8; phase++) begin
        a = sb.fresh_line(s, 8 + phase);
        repeat (40) @(posedge core_clk);
        while (sb.cycle % 8 != phase) @(posedge core_clk);
        misses = sb.n_request_miss;
        o = sb.mesh_request(a, phase % 2);
        o.auto_resend = 0;
        wait_op(o, 500);
        if (sb.n_request_miss != misses + 1) sb.fail($sformatf("uncontended request for %h did not reach the home die", a));
        else note_latency(0, fastest, slowest);
      end

      // retries while a write-back of the line waits for its completion
      pending = sb.fresh_line(s, 20);
      allocate(pending);
      sb.comp_hold = 1;
      request_wait(pending, 1, 0);
      repeat (40) @(posedge core_clk);
      for (int phase = 0; phase < 8; phase++) begin
        repeat (40) @(posedge core_clk);
        while (sb.cycle % 8 != phase) @(posedge core_clk);
        retries = sb.n_request_retry;
        o = sb.mesh_request(pending, 0);
        o.auto_resend = 0;
        wait_op(o, 500);
        if (sb.n_request_retry != retries + 1) sb.fail($sformatf("uncontended request for %h, whose write-back waits, not retried", pending));
        else note_latency(1, fastest, slowest);
      end
      sb.release_completions();
      drain(1000);
    end
    $display("request to the home die: %0d to %0d cycles; retry: %0d to %0d cycles", fastest[0], slowest[0],
             fastest[1], slowest[1]);
    if (fastest[0] != slowest[0]) sb.fail($sformatf("uncontended request misses took %0d to %0d cycles", fastest[0], slowest[0]));
    if (fastest[1] != slowest[1]) sb.fail($sformatf("uncontended retried requests took %0d to %0d cycles", fastest[1], slowest[1]));
    finish_test();
  endtask

  function automatic void note_latency(input int kind, ref int fastest [2], ref int slowest [2]);
    if (fastest[kind] == 0 || sb.request_latency < fastest[kind]) fastest[kind] = sb.request_latency;
    if (sb.request_latency > slowest[kind]) slowest[kind] = sb.request_latency;
  endfunction

  // Every forward slot of slice 0, the instance that the slice's own sign-off replaces, takes
  // each kind of mesh answer in turn. The eight misses of a round are held in the mesh and then
  // answered in a chosen order, so that one slot's data is followed at once by another's, a
  // response meets a data beat, a slot answers with a state other than its last one, and every
  // slot evicts from a full set while no lower slot allocates.
  task automatic run_forward_slots();
    int answers [4][8] = '{
      '{ANS_DATA_SD, ANS_RSP_SC,  ANS_DATA_UC, ANS_DATA_SC, ANS_DATA_UD, ANS_DATA_SC, ANS_RSP_I,   ANS_DATA_UD},
      '{ANS_RSP_I,   ANS_DATA_UC, ANS_RSP_SC,  ANS_RSP_I,   ANS_RSP_SC,  ANS_DATA_UD, ANS_DATA_SD, ANS_DATA_UD},
      '{ANS_DATA_UD, ANS_DATA_SD, ANS_DATA_UD, ANS_DATA_SD, ANS_DATA_UD, ANS_RSP_SC,  ANS_RSP_SC,  ANS_RSP_I},
      '{ANS_DATA_SC, ANS_RSP_I,   ANS_DATA_UC, ANS_RSP_SC,  ANS_DATA_UC, ANS_DATA_UD, ANS_DATA_UC, ANS_DATA_SC}};
    int order [4][8] = '{
      '{4, 5, 3, 0, 2, 7, 1, 6},
      '{1, 5, 6, 7, 4, 3, 0, 2},
      '{4, 3, 2, 1, 0, 7, 6, 5},
      '{0, 5, 6, 7, 2, 4, 1, 3}};
    int first_set [4] = '{40, 48, 56, 0};
    int full_sets [8] = '{53, 54, 55, 56, 57, 58, 59, 60};
    int want_evictions [4] = '{0, 3, 5, 0};
    logic [41:0] a;
    opc_op slots [8];
    opc_op o;
    int evictions;
    start_bridge(2'd1);

    // full sets for the slots that evict in the second and third rounds
    foreach (full_sets[k]) begin
      for (int i = 0; i < 4; i++) allocate(sb.fresh_line(0, full_sets[k]));
    end
    drain(2000);

    for (int round = 0; round < 4; round++) begin
      evictions = sb.n_evict;
      for (int k = 0; k < 8; k++) begin
        a = sb.fresh_line(0, first_set[round] + k);
        o = sb.peer_snoop(a, 0, sb.other_die());
        o.forced_answer = answers[round][k];
        o.hold_answer = 1;
        for (int i = 0; i < 300 && !o.forwarded; i++) @(posedge core_clk);
        if (!o.forwarded) sb.fail($sformatf("round %0d: miss %0d not forwarded", round, k));
        else if (o.forward_key % 8 != k) sb.fail($sformatf("round %0d: miss %0d went to forward slot %0d", round, k, o.forward_key % 8));
        slots[k] = o;
      end
      repeat (20) @(posedge core_clk);

      // the mesh sends the answers of each channel in this order, the first of both channels together
      sb.held_answers.delete();
      for (int i = 0; i < 8; i++) sb.held_answers.push_back(slots[order[round][i]]);
      sb.release_answers();
      for (int k = 0; k < 8; k++) wait_op(slots[k], 2000);
      drain(2000);
      if (sb.n_evict != evictions + want_evictions[round])
        sb.fail($sformatf("round %0d: %0d evictions, expected %0d", round, sb.n_evict - evictions, want_evictions[round]));
    end
    finish_test();
  endtask

  // A snoop miss of slice 0 meets a single-bit tag error in an odd forward slot (1, 3, 5, 7)
  // while every lower slot waits for its mesh answer. The replay must go on with the slot
  // that the snoop reserved, so it is forwarded and answered, and the waiting slots keep
  // their own snoops.
  task automatic run_replay_odd_slot();
    logic [41:0] poisoned;
    logic [41:0] missed;
    opc_op held [$];
    opc_op replayed;
    opc_op o;
    int set;
    start_bridge(2'd3);

    for (int slot = 1; slot < FWD_SLOTS; slot += 2) begin
      set = 8 + slot;

      // Owned line with a corrupted check bit
      reg_write(REG_ECC_INJECT, 16'h0004);
      sb.inject_armed[0] = 1;
      poisoned = sb.fresh_line(0, set);
      allocate(poisoned);
      drain(1000);

      // lower slots held in the mesh
      held.delete();
      for (int k = 0; k < slot; k++) begin
        o = sb.peer_snoop(sb.fresh_line(0, 20 + 8 * (slot / 2) + k), 0, sb.other_die());
        o.forced_answer = k % 2 ? ANS_DATA_SC : ANS_RSP_I;
        o.hold_answer = 1;
        for (int i = 0; i < 300 && !o.forwarded; i++) @(posedge core_clk);
        if (!o.forwarded) sb.fail($sformatf("slot %0d: held miss %0d not forwarded", slot, k));
        else if (o.forward_key % 8 != k) sb.fail($sformatf("slot %0d: held miss %0d went to forward slot %0d", slot, k, o.forward_key % 8));
        held.push_back(o);
      end

      // miss of the poisoned set, squashed and replayed
      missed = sb.fresh_line(0, set);
      replayed = sb.peer_snoop(missed, 0, sb.other_die());
      replayed.forced_answer = ANS_DATA_UD;
      for (int i = 0; i < 300 && !replayed.forwarded; i++) @(posedge core_clk);
      if (!replayed.forwarded)
        sb.fail($sformatf("replayed snoop miss of %h, which reserved forward slot %0d, not forwarded", missed, slot));
      else if (replayed.forward_key % 8 != slot)
        sb.fail($sformatf("replayed snoop miss of %h forwarded on slot %0d, expected slot %0d", missed, replayed.forward_key % 8, slot));
      else
        $display("snoop miss of %h replayed from forward slot %0d (txn_id %h)", missed, slot, 12'(replayed.forward_key));
      wait_op(replayed, 1000);
      if (!sb.owned(missed)) sb.fail($sformatf("replayed snoop miss of %h did not allocate its line", missed));

      sb.release_answers();
      foreach (held[k]) wait_op(held[k], 1000);
      drain(1000);

      // The model ties the error to the poisoned line, but the miss met it and the entry was corrected.
      sb.cnt_sbe++;
      sb.poison.delete(poisoned);
      reg_expect(REG_CNT_SBE, 16'(sb.cnt_sbe), 16'hFFFF);

      // both lines of the set hit
      snoop_wait(poisoned, 0, -1, 1);
      snoop_wait(missed, 0, -1, 1);
      if (!sb.owned(poisoned) || !sb.owned(missed))
        sb.fail($sformatf("set %0d of slice 0 lost a line after the replay from slot %0d", set, slot));
    end
    finish_test();
  endtask

  // A snoop meets the write-back of an RD_UNIQUE hit in each slice, with the write-back held at
  // the egress (no request or shared credit), then waiting for its completion, which the home
  // holds back. Revision A retries the snoop, and change a answers it from the write-back's
  // rows. Then snoops sent 0 to 11 cycles after an RD_UNIQUE hit meet the write-back in every
  // phase: a hit while they come first, a retry while the rows are not written or are read for
  // WB_FULL, and after that revision A's retry or change a's answer from the rows.
  task automatic run_snoop_complete_writeback();
    logic [41:0] lines [$];
    logic [41:0] a;
    opc_op requests [$];
    opc_op request;
    opc_op snoop;
    int retried;
    int answered;
    string outcomes;
    u_adapter.tx_pool_hold[VC_REQ] = 1;
    u_adapter.tx_pool_hold[3] = 1;
    start_bridge(2'd2);

    // write-backs held at the egress with both rows written
    sb.comp_hold = 1;
    for (int s = 0; s < 4; s++) begin
      a = sb.fresh_line(s, 12 + s);
      allocate(a);
      request = sb.mesh_request(a, 1);
      request.auto_resend = 0;
      for (int i = 0; i < 500 && !request.retry_seen; i++) @(posedge core_clk);
      if (!request.retry_seen) sb.fail($sformatf("RD_UNIQUE hit of %h not retried", a));
      lines.push_back(a);
      requests.push_back(request);
    end
    repeat (30) @(posedge core_clk);
    foreach (lines[i]) begin
      if (sb.wb_port_cycle.exists(lines[i])) sb.fail("WB_FULL left with no request or shared credit");
      snoop_writeback(lines[i], "write-back held at the egress");
      snoop_writeback(lines[i], "write-back held at the egress, second snoop");
    end

    // WB_FULL leaves, the completion stays with the home
    u_adapter.tx_pool_hold[VC_REQ] = 0;
    u_adapter.tx_pool_hold[3] = 0;
    foreach (requests[i]) wait_op(requests[i], 1000);
    foreach (lines[i]) snoop_writeback(lines[i], "write-back waiting for its completion");
    foreach (lines[i]) begin
      retried = sb.n_request_retry;
      request_wait(lines[i], 0, 0);
      if (sb.n_request_retry != retried + 1) sb.fail($sformatf("request for %h, whose write-back waits, not retried", lines[i]));
    end
    sb.release_completions();
    repeat (40) @(posedge core_clk);
    foreach (lines[i]) snoop_wait(lines[i], 0, ANS_RSP_I, 1);
    drain(2000);

    // a snoop k cycles after the RD_UNIQUE request
    retried = 0;
    answered = 0;
    outcomes = "";
    for (int k = 0; k < 12; k++) begin
      a = sb.fresh_line(k % 4, 30 + k);
      allocate(a);
      sb.comp_hold = 1;
      request = sb.mesh_request(a, 1);
      request.auto_resend = 0;
      for (int i = 0; i < 100 && !request.sent; i++) @(posedge core_clk);
      repeat (k) @(posedge core_clk);
      snoop = sb.race_snoop(a, die_not_in(sb.lines.exists(a) ? sb.lines[a].presence : 4'b0));
      wait_op(snoop, 1000);
      wait_op(request, 1000);
      if (snoop.wb_answer) begin
        answered++;
        outcomes = {outcomes, " rows"};
      end else if (snoop.retry_seen) begin
        retried++;
        outcomes = {outcomes, " retry"};
      end else begin
        outcomes = {outcomes, " hit"};
      end
      sb.release_completions();
      repeat (40) @(posedge core_clk);
      drain(1000);
    end
    $display("snoops 0 to 11 cycles after an RD_UNIQUE hit:%s", outcomes);
    if (retried == 0) sb.fail("no snoop met the write-back before its rows were written or while WB_FULL read them");
    if (CHANGE_A && answered == 0) sb.fail("no snoop 0 to 11 cycles after an RD_UNIQUE hit was answered from the write-back's rows");
    finish_test();
  endtask

  // Requests and snoops wait for the egress with the shared pool low and a response behind them.
  // The adapter grants no request, snoop or response credit and six shared ones, and stops the
  // shared grants once the bridge holds all six. Revision A spends them on request misses and
  // local snoops. Change b leaves the last four, so three stay for a snoop hit's answer, which
  // then leaves while every other credit is held.
  task automatic run_shared_credit_floor();
    logic [41:0] pool [$];
    logic [41:0] a;
    opc_op waiting [$];
    opc_op hit;
    longint low_takes;
    int i;
    u_adapter.tx_pool_hold[VC_REQ] = 1;
    u_adapter.tx_pool_hold[VC_SNP] = 1;
    u_adapter.tx_pool_hold[VC_RSP] = 1;
    u_adapter.tx_pool[3] = 6;
    start_bridge(2'd1);

    // Owned lines, whose allocating answers go on shared credits alone
    for (int s = 0; s < 4; s++) begin
      a = sb.fresh_line(s, 9);
      allocate(a);
      pool.push_back(a);
    end
    drain(2000);
    for (i = 0; i < 200 && (u_adapter.tx_given[3] != 6 || u_adapter.tx_owed[3] != 0); i++) @(posedge core_clk);
    if (i == 200) sb.fail($sformatf("the bridge holds %0d of the six shared credits", u_adapter.tx_given[3]));
    u_adapter.tx_pool_hold[3] = 1;

    // request misses and local snoops, more than the shared credits
    low_takes = u_adapter.low_shared_takes;
    for (int s = 0; s < 4; s++) waiting.push_back(sb.mesh_request(sb.fresh_line(s, 40 + s), 0));
    for (int k = 0; k < 3; k++) sb.pass_mesh_snoop();
    repeat (200) @(posedge core_clk);
    $display("shared credits held after the requests and snoops: %0d, %0d taken below four", u_adapter.tx_given[3],
             u_adapter.low_shared_takes - low_takes);
    if (CHANGE_B && u_adapter.tx_given[3] != 3)
      sb.fail($sformatf("the bridge holds %0d shared credits with requests waiting, change b keeps 3", u_adapter.tx_given[3]));
    if (!CHANGE_B && u_adapter.low_shared_takes == low_takes)
      sb.fail("no request or snoop took one of the last three shared credits, revision A takes any free one");

    // a snoop hit behind them
    hit = sb.peer_snoop(pool[1], 0, sb.other_die());
    hit.auto_resend = 0;
    for (i = 0; i < 300 && !hit.done; i++) @(posedge core_clk);
    if (CHANGE_B && !hit.done) sb.fail("snoop hit not answered on the three shared credits that requests left");
    if (hit.done) $display("snoop hit behind waiting requests: answered");
    else $display("snoop hit behind waiting requests: waits for credits");

    // every pool granted again
    u_adapter.tx_pool_hold = '{0, 0, 0, 0};
    wait_op(hit, 1000);
    foreach (waiting[k]) wait_op(waiting[k], 1000);
    finish_test();
  endtask

  // Inverts one bit of the stored tag entry of an Owned line, in whichever slice and way holds
  // it. The flip lands on the next clock edge, with the bridge idle.
  task automatic flip_tag_bit(input logic [41:0] a, input int position);
    @(negedge core_clk);
    sram_fault_pkg::regfile_flip_row   = a[5:0];
    sram_fault_pkg::regfile_flip_mask  = TAG_MATCH;
    sram_fault_pkg::regfile_flip_value = {25'd0, MOESI_O, a[41:6]};
    sram_fault_pkg::regfile_flip_bits  = 64'd1 << position;
    sram_fault_pkg::regfile_flip_request++;
    repeat (2) @(posedge core_clk);
    sb.poison[a] = 1;
  endtask

  // A single-bit soft error in each bit of the tag entry (tag, state, presence and check bits),
  // spread over every way of every slice. Each is met by a snoop or a mesh read of its line, or
  // by a snoop of another line of its set, and the line must hit after the correction and again
  // once the corrected entry is written back.
  task automatic run_tag_soft_error();
    logic [41:0] pool [$];
    logic [41:0] a;
    logic [41:0] neighbour;
    int hits;
    start_bridge(2'd1);

    // Owned lines in the four ways of set 17 of every slice
    for (int way = 0; way < 4; way++) begin
      for (int s = 0; s < 4; s++) begin
        a = sb.fresh_line(s, 17);
        allocate(a);
        pool.push_back(a);
      end
    end

    for (int position = 0; position < TAG_ENTRY_W; position++) begin
      a = pool[position % 16];
      neighbour = pool[(position + 4) % 16];
      flip_tag_bit(a, position);
      case (position % 3)
        0: begin
          hits = sb.n_hit;
          snoop_wait(a, 0, -1, 0);
          if (sb.n_hit != hits + 1) sb.fail($sformatf("snoop of %h did not hit after an error in bit %0d of its tag entry", a, position));
        end
        1: begin
          hits = sb.n_request_hit;
          request_wait(a, 0, 0);
          if (sb.n_request_hit != hits + 1) sb.fail($sformatf("mesh read of %h did not hit after an error in bit %0d of its tag entry", a, position));
        end
        default: begin
          // The model ties the error to the line, but the snoop of the other way meets it first.
          hits = sb.n_hit;
          snoop_wait(neighbour, 0, -1, 0);
          if (sb.n_hit != hits + 1) sb.fail($sformatf("snoop of %h did not hit beside an error in bit %0d of the tag entry of %h", neighbour, position, a));
          sb.cnt_sbe++;
          sb.poison.delete(a);
        end
      endcase
      if (position == 0) reg_expect(REG_CNT_SBE, 16'd1, 16'hFFFF);

      // the corrected entry, written back
      hits = sb.n_hit;
      snoop_wait(a, 0, -1, 0);
      if (sb.n_hit != hits + 1) sb.fail($sformatf("snoop of %h did not hit once bit %0d of its tag entry was corrected", a, position));
    end
    $display("tag_soft_error: %0d single-bit errors corrected", sb.cnt_sbe);
    finish_test();
  endtask

  // A peer's slice writes a line back to this die's home through the bridge, and the home's
  // COMP_WB comes back on the mesh for that slice node of the peer. It must leave on the
  // adapter response channel, since only a slice node of this die belongs to a slice here.
  task automatic run_peer_writeback_completion();
    msg_t wb;
    msg_t done;
    int i;
    start_bridge(2'd0);
    sb.route_by_die = 1;
    for (int s = 0; s < 4; s++) begin
      wb = msg_new();
      wb.op = OP_WB_FULL;
      wb.src_die = 2'(1 + s % 3);
      wb.tgt_die = sb.die_id;
      wb.node = SLICE_NODE_BASE + 7'(s);
      wb.txn_id = sb.new_txn(1);
      wb.addr = {10'(random_word()), random_word()};
      wb.addr[41:40] = sb.die_id;
      wb.vc = VC_REQ;
      wb.line = random_line();
      sb.adapter_q[VC_REQ].push_back(wb);
      drain(1000);

      // the home's completion, to the writing slice's node on the peer
      done = msg_new();
      done.op = OP_COMP_WB;
      done.src_die = sb.die_id;
      done.tgt_die = wb.src_die;
      done.node = wb.node;
      done.txn_id = wb.txn_id;
      sb.txn_used[done.txn_id] = 1;
      sb.mesh_q[CH_RSP].push_back(done);
      for (i = 0; i < 300 && (sb.mesh_q[CH_RSP].size() != 0 || sb.exp_d2d_rsp.size() != 0); i++) @(posedge core_clk);
      if (sb.exp_d2d_rsp.size() != 0) begin
        sb.fail($sformatf("COMP_WB for node %h of die %0d not on the adapter response channel 300 cycles after the mesh sent it",
                          done.node, done.tgt_die));
        sb.exp_d2d_rsp.delete();
        sb.free_txn(done.txn_id);
      end
    end
    finish_test();
  endtask

  // LINK DROPS IN A MESSAGE
  // Removes every expectation of a message cut by a link drop; returns how many were found
  function automatic int forget_cut(logic [11:0] txn);
    int found;
    found = 0;
    for (int i = sb.exp_mesh_req.size() - 1; i >= 0; i--) if (sb.exp_mesh_req[i].txn_id == txn) begin sb.exp_mesh_req.delete(i); found++; end
    for (int i = sb.exp_mesh_wbdata.size() - 1; i >= 0; i--) if (sb.exp_mesh_wbdata[i].txn_id == txn) begin sb.exp_mesh_wbdata.delete(i); found++; end
    for (int i = sb.exp_mesh_dat.size() - 1; i >= 0; i--) if (sb.exp_mesh_dat[i].txn_id == txn) begin sb.exp_mesh_dat.delete(i); found++; end
    for (int i = sb.exp_d2d_dat.size() - 1; i >= 0; i--) if (sb.exp_d2d_dat[i].txn_id == txn) begin sb.exp_d2d_dat.delete(i); found++; end
    return found;
  endfunction

  // The adapter drops d2d_peer_active in place of beat 1 of the next data message on its queue
  // head of the given channel, and raises it again 20 to 60 cycles later
  task automatic adapter_cut(input string what, input int want_found);
    msg_t cut;
    int cuts;
    int found;
    int i;
    cuts = u_adapter.cuts;
    u_adapter.cut_next_line = 1;
    for (i = 0; i < 300 && u_adapter.cuts == cuts; i++) @(posedge core_clk);
    if (u_adapter.cuts == cuts) begin
      sb.fail($sformatf("%s: the adapter did not cut the message", what));
      return;
    end
    cut = u_adapter.cut_msg;
    found = forget_cut(cut.txn_id);
    if (found != want_found)
      sb.fail($sformatf("%s: part of the cut message already left the bridge (%0d of %0d outputs still expected): %s",
                        what, found, want_found, show(cut)));
    repeat (random_range(20, 60)) @(posedge core_clk);
    u_adapter.peer_enable = 1;
    for (i = 0; i < 200 && !(d2d_link_active === 1'b1 && d2d_peer_active === 1'b1); i++) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    for (int k = 0; k < 4; k++) begin
      if (u_adapter.rx_held[k] != D2D_CREDITS[k])
        sb.fail($sformatf("%s: adapter holds %0d credits of pool %0d 100 cycles after link-up, expected %0d", what,
                          u_adapter.rx_held[k], k, D2D_CREDITS[k]));
    end
    sb.free_txn(cut.txn_id);
  endtask

  // The mesh drops mesh_rxla_req in place of beat 1 of the next line it sends, and raises it
  // again 20 to 60 cycles later
  task automatic mesh_cut(input string what, output msg_t cut);
    int cuts;
    int i;
    cuts = u_mesh.cuts;
    u_mesh.cut_next_line = 1;
    for (i = 0; i < 300 && u_mesh.cuts == cuts; i++) @(posedge core_clk);
    if (u_mesh.cuts == cuts) begin
      sb.fail($sformatf("%s: the mesh did not cut the line", what));
      return;
    end
    cut = u_mesh.cut_msg;
    repeat (random_range(20, 60)) @(posedge core_clk);
    u_mesh.rx_enable = 1;
    for (i = 0; i < 200 && !(mesh_rxla_req === 1'b1 && mesh_rxla_ack === 1'b1); i++) @(posedge core_clk);
    if (i == 200) sb.fail($sformatf("%s: mesh_rxla_ack not raised again", what));
    repeat (100) @(posedge core_clk);
    for (int c = 0; c < 4; c++) begin
      if (u_mesh.rx_held[c] != MESH_CREDITS[c])
        sb.fail($sformatf("%s: mesh holds %0d credits of inbound channel %0d 100 cycles after link-up, expected %0d", what,
                          u_mesh.rx_held[c], c, MESH_CREDITS[c]));
    end
  endtask

  task automatic run_link_drop_mid_message();
    msg_t cut;
    msg_t answer;
    logic [41:0] a;
    opc_op o;
    int s;
    int found;
    start_bridge(2'd1);
    u_adapter.credits_at_start = 1;

    // a line for a slice node of this die, the answer to a forwarded snoop; after link-up the
    // mesh sends the whole answer, which the slice must take in full
    s = random_range(0, 3);
    a = sb.fresh_line(s, 30);
    o = sb.peer_snoop(a, 0, sb.other_die());
    o.forced_answer = ANS_DATA_SD;
    o.hold_answer = 1;
    for (int i = 0; i < 300 && !o.forwarded; i++) @(posedge core_clk);
    if (!o.forwarded) sb.fail($sformatf("snoop miss of %h not forwarded", a));
    answer = msg_new();
    answer.op = OP_SNP_RESP_DATA;
    answer.src_die = sb.die_id;
    answer.tgt_die = sb.die_id;
    answer.node = SLICE_NODE_BASE + 7'(s);
    answer.txn_id = 12'(o.forward_key % 4096);
    answer.state = ST_UD;
    answer.line = random_line();
    answer.not_before = sb.cycle;
    sb.mesh_q[CH_DAT].push_back(answer);
    mesh_cut("mesh answer for a slice cut after beat 0", cut);
    o.answer_sent = 0;
    if (o.responded) sb.fail($sformatf("snoop of %h answered from a line cut after beat 0", a));
    o.hold_answer = 0;
    sb.release_answers();
    wait_op(o, 1000);
    snoop_wait(a, 0, -1, 1);

    // a line for a node of another die, beat 0 then the mesh drop
    sb.pass_mesh_data();
    mesh_cut("mesh line for the adapter cut after beat 0", cut);
    found = forget_cut(cut.txn_id);
    if (found != 1) sb.fail($sformatf("mesh line for the adapter cut after beat 0: %0d expectations left of 1: %s", found, show(cut)));
    sb.free_txn(cut.txn_id);
    sb.pass_mesh_data();
    drain(1000);

    // WB_FULL on the request channel: header and beat 0, then the drop
    sb.pass_peer_request(2);
    adapter_cut("WB_FULL cut after beat 0", 2);
    sb.pass_peer_request(2);
    drain(1000);

    // COMP_DATA on the response channel
    sb.pass_peer_response(0);
    adapter_cut("COMP_DATA cut after beat 0", 1);
    sb.pass_peer_response(0);
    drain(1000);
    finish_test();
  endtask

  // Both resets together: answers from before them must match nothing after them, as after a
  // core reset alone
  task automatic both_pulse();
    core_rst_n = 0;
    ring_rst_n = 0;
    sb.core_reset();
    repeat (4) @(posedge ring_clk);
    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    sb.flushing = 0;
    sb.epoch_unknown = 1;
    wait_links(1000);
    repeat (3) @(posedge ring_clk);
    set_die(2'd2);
  endtask

  task automatic run_both_resets_epoch();
    logic [41:0] a;
    logic [41:0] b;
    logic [41:0] victim;
    logic [11:0] old_txn;
    logic [11:0] new_txn;
    opc_op old_snoop;
    opc_op new_snoop;
    msg_t stale;
    msg_t old_completion;
    int s;
    int dropped;
    start_bridge(2'd2);
    s = random_range(0, 3);

    // a forwarded snoop's answer kept by the mesh across both resets
    a = sb.fresh_line(s, 12);
    old_snoop = sb.peer_snoop(a, 0, sb.other_die());
    old_snoop.forced_answer = ANS_DATA_UD;
    old_snoop.hold_answer = 1;
    for (int i = 0; i < 300 && !old_snoop.forwarded; i++) @(posedge core_clk);
    if (!old_snoop.forwarded) sb.fail($sformatf("snoop miss of %h not forwarded", a));
    old_txn = 12'(old_snoop.forward_key % 4096);
    stale = msg_new();
    stale.op = OP_SNP_RESP_DATA;
    stale.src_die = sb.die_id;
    stale.tgt_die = sb.die_id;
    stale.node = SLICE_NODE_BASE + 7'(s);
    stale.txn_id = old_txn;
    stale.state = ST_UD;
    stale.line = random_line();
    stale.stale = 1;
    repeat (20) @(posedge core_clk);
    both_pulse();

    b = sb.fresh_line(s, 42);
    new_snoop = sb.peer_snoop(b, 0, sb.other_die());
    new_snoop.forced_answer = ANS_DATA_SD;
    new_snoop.hold_answer = 1;
    for (int i = 0; i < 300 && !new_snoop.forwarded; i++) @(posedge core_clk);
    if (!new_snoop.forwarded) sb.fail($sformatf("snoop miss of %h after both resets not forwarded", b));
    new_txn = 12'(new_snoop.forward_key % 4096);
    $display("forward slot txn_id %h before both resets, %h after", old_txn, new_txn);
    if (new_txn[2:0] != old_txn[2:0]) sb.fail($sformatf("B went to forward slot %0d, A to slot %0d", new_txn[2:0], old_txn[2:0]));
    dropped = sb.n_stale_answers;
    stale.not_before = sb.cycle;
    sb.mesh_q[CH_DAT].push_back(stale);
    for (int i = 0; i < 200 && sb.n_stale_answers == dropped; i++) @(posedge core_clk);
    if (sb.n_stale_answers == dropped) sb.fail("the mesh did not send the old answer");
    repeat (60) @(posedge core_clk);
    if (new_snoop.responded) sb.fail($sformatf("snoop of %h answered from the answer to the snoop of %h before both resets", b, a));
    new_snoop.hold_answer = 0;
    sb.release_answers();
    wait_op(new_snoop, 1000);
    snoop_wait(b, 0, -1, 1);
    drain(2000);

    // a write-back's completion held by the home across both resets
    sb.comp_hold = 1;
    evict_first(s, 20, victim);
    for (int i = 0; i < 300 && sb.comp_held.size() == 0; i++) @(posedge core_clk);
    if (sb.comp_held.size() != 1) begin
      sb.fail($sformatf("%0d completions held for one write-back", sb.comp_held.size()));
    end else begin
      old_completion = sb.comp_held[0];
      sb.comp_held.delete();
      both_pulse();
      sb.comp_hold = 1;
      a = sb.fresh_line(s, 21);
      allocate(a);
      request_wait(a, 1, 0);
      if (sb.wbs.exists(a)) begin
        $display("write-back txn_id %h before both resets, %h after", old_completion.txn_id, sb.wbs[a].txn);
        old_completion.tgt_die = sb.die_id;
        old_completion.not_before = sb.cycle;
        old_completion.stale = 1;
        sb.adapter_q[VC_RSP].push_back(old_completion);
        repeat (30) @(posedge core_clk);
        for (int k = 0; k < 3; k++) snoop_writeback(a, "write-back after both resets and an old completion");
        reg_expect(REG_CNT_STALE, 16'd1, 16'hFFFF);
      end else begin
        sb.fail("RD_UNIQUE hit after both resets made no write-back");
      end
      sb.release_completions();
      repeat (30) @(posedge core_clk);
      snoop_wait(a, 0, ANS_RSP_I, 1);
    end
    sb.comp_hold = 0;
    finish_test();
  endtask

  // A double-bit tag error in one way of a set, met by a request or snoop that hits a good way
  task automatic run_double_bit_other_way();
    logic [41:0] good;
    logic [41:0] bad;
    logic [15:0] lost;
    opc_op o;
    int s;
    int set;
    int hits;
    int errors;
    start_bridge(2'd1);
    for (int kind = 0; kind < 2; kind++) begin
      s = (kind + random_range(0, 1) * 2) % 4;
      set = 20 + kind;
      good = sb.fresh_line(s, set);
      allocate(good);
      reg_write(REG_ECC_INJECT, 16'h0008 | 16'(s));
      sb.inject_armed[s] = 2;
      bad = sb.fresh_line(s, set);
      allocate(bad);
      lost = 16'h8000 | (16'(s) << 8) | (16'(sb.way_of[bad]) << 6) | 16'(set);
      if (kind == 0) begin
        // RD_UNIQUE: written back and retried
        o = sb.mesh_request(good, 1);
        o.auto_resend = 0;
        wait_op(o, 2000);
        if (!o.wb_seen || !o.retry_seen)
          sb.fail($sformatf("RD_UNIQUE of Owned line %h beside a double-bit error in its set: write-back %0d, retry %0d",
                            good, o.wb_seen, o.retry_seen));
      end else begin
        // SNP_SHARED: answered with the line's data, twice
        for (int k = 0; k < 2; k++) begin
          hits = sb.n_hit;
          errors = sb.n_error_resp;
          snoop_wait(good, 0, -1, 0);
          if (sb.n_hit != hits + 1 || sb.n_error_resp != errors)
            sb.fail($sformatf("snoop %0d of Owned line %h beside a double-bit error in its set not answered with its data", k, good));
        end
      end
      sb.double_bit_loss(bad);
      sb.lost_way = lost;
      sb.lost_way_any_way = 0;
      drain(2000);
      reg_expect(REG_CNT_DBE, 16'(sb.cnt_dbe), 16'hFFFF);
      reg_expect(REG_LOST_WAY, lost, 16'hFFFF);
      snoop_wait(bad, 0, ANS_RSP_I, 1);
    end
    finish_test();
  endtask

  // A single-bit error in way 1 beside a double-bit error in way 0 of one set: the single-bit
  // error is corrected in its own way and the snoop replayed, the replay drops way 0, and the
  // snoop hits. Then the corrected line hits again and the lost line misses.
  task automatic run_single_bit_beside_double();
    logic [41:0] lost_line;
    logic [41:0] good;
    logic [15:0] lost;
    int s;
    int set;
    int hits;
    int errors;
    start_bridge(2'd1);
    for (int round = 0; round < 4; round++) begin
      s = round;
      set = 40 + round;
      lost_line = sb.fresh_line(s, set);
      allocate(lost_line);
      good = sb.fresh_line(s, set);
      allocate(good);
      lost = 16'h8000 | (16'(s) << 8) | (16'(sb.way_of[lost_line]) << 6) | 16'(set);
      if (sb.way_of[lost_line] != 0 || sb.way_of[good] != 1)
        sb.fail($sformatf("set %0d of slice %0d: lines in ways %0d and %0d, 0 and 1 expected", set, s, sb.way_of[lost_line], sb.way_of[good]));
      flip_tag_bits(lost_line, (64'd1 << (3 + round)) | (64'd1 << (20 + round)));
      flip_tag_bits(good, 64'd1 << (7 + 5 * round));
      sb.poison[good] = 1;
      hits = sb.n_hit;
      errors = sb.n_error_resp;
      snoop_wait(good, 0, -1, 0);
      if (sb.n_hit != hits + 1 || sb.n_error_resp != errors)
        sb.fail($sformatf("snoop of %h with a single-bit error beside a double-bit error in way 0 not answered with its data", good));
      sb.double_bit_loss(lost_line);
      sb.lost_way = lost;
      sb.lost_way_any_way = 0;
      drain(2000);
      reg_expect(REG_CNT_SBE, 16'(sb.cnt_sbe), 16'hFFFF);
      reg_expect(REG_CNT_DBE, 16'(sb.cnt_dbe), 16'hFFFF);
      reg_expect(REG_LOST_WAY, lost, 16'hFFFF);
      hits = sb.n_hit;
      snoop_wait(good, 0, -1, 0);
      if (sb.n_hit != hits + 1) sb.fail($sformatf("snoop of %h did not hit once its entry was corrected", good));
      snoop_wait(lost_line, 0, ANS_RSP_I, 1);
    end
    finish_test();
  endtask

  // Bit flips in the tag entry of a line, planted in the tag macro's model
  task automatic flip_tag_bits(input logic [41:0] a, input logic [63:0] bits);
    @(negedge core_clk);
    sram_fault_pkg::regfile_flip_row   = a[5:0];
    sram_fault_pkg::regfile_flip_mask  = TAG_MATCH;
    sram_fault_pkg::regfile_flip_value = {25'd0, MOESI_O, a[41:6]};
    sram_fault_pkg::regfile_flip_bits  = bits;
    sram_fault_pkg::regfile_flip_request++;
    repeat (2) @(posedge core_clk);
  endtask

  // PORT SAMPLING
  // A tenth of a cycle after the falling edge both the bench's inputs, driven on that edge, and
  // the bridge's registered outputs hold their values for the cycle
  task automatic port_sample();
    @(negedge core_clk);
    #(period_ns * 0.1);
  endtask

  // Mesh requests into one slice and into four: rate taken and lines returned
  task automatic run_mesh_request_rate();
    logic [41:0] lines [64];
    logic [41:0] a;
    opc_op o;
    int s;
    int next;
    int cycles;
    int count;
    int first;
    bit measured;
    real rate;
    start_bridge(2'd0);
    s = random_range(0, 3);
    sb.answer_mode = 1;
    for (int set = 0; set < 64; set++) begin
      lines[set] = sb.fresh_line(s, set);
      o = sb.peer_snoop(lines[set], 0, sb.other_die());
      while (sb.adapter_q[VC_SNP].size() > 8) @(posedge core_clk);
    end
    drain(4000);
    sb.answer_mode = 0;

    // RD_SHARED hits on the Owned lines of one slice, lines counted on mesh_txdat
    next = 0;
    measured = 0;
    fork
      while (!measured) begin
        @(posedge core_clk);
        for (int k = 0; k < 8 && sb.mesh_q[CH_REQ].size() < 8; k++) begin
          if (sb.can_start(lines[next], 1)) o = sb.mesh_request(lines[next], 0);
          next = (next + 1) % 64;
        end
      end
      begin
        count = 0;
        cycles = 0;
        first = 0;
        for (int i = 0; i < 4000 && count < 65; i++) begin
          port_sample();
          if (count > 0) cycles++;
          if (mesh_txdat_flitv === 1'b1 && mesh_beat(mesh_txdat_flit) == 1'b0) count++;
        end
        measured = 1;
      end
    join
    rate = real'(count - 1) / real'(cycles);
    $display("read hits in slice %0d: %0d lines on mesh_txdat in %0d cycles after the first", s, count - 1, cycles);
    $display("FIGURE read_hit_lines_per_cycle %.3f", rate);
    if (count < 65 || rate < 0.45)
      sb.fail($sformatf("read hits of one slice gave %.3f lines per cycle on mesh_txdat, at least 0.45 expected", rate));
    drain(4000);

    // RD_SHARED misses, to one slice and then spread over four
    for (int spread = 0; spread < 2; spread++) begin
      next = 0;
      measured = 0;
      fork
        while (!measured) begin
          @(posedge core_clk);
          for (int k = 0; k < 8 && sb.mesh_q[CH_REQ].size() < 8; k++) begin
            a = spread ? sb.fresh_line(next % 4, 32 + (next / 4) % 32) : sb.fresh_line(s, 32 + next % 32);
            if (sb.can_start(a, 0)) o = sb.mesh_request(a, 0);
            next++;
          end
        end
        begin
          count = 0;
          cycles = 0;
          for (int i = 0; i < 4000 && count < 65; i++) begin
            port_sample();
            if (count > 0) cycles++;
            if (mesh_rxreq_lcrdv === 1'b1) count++;
          end
          measured = 1;
        end
      join
      rate = real'(count - 1) / real'(cycles);
      $display("read misses to %s: %0d requests taken in %0d cycles", spread ? "four slices" : $sformatf("slice %0d", s),
               count - 1, cycles);
      if (spread) begin
        $display("FIGURE miss_requests_per_cycle_four_slices %.3f", rate);
        if (count < 65 || rate < 0.9)
          sb.fail($sformatf("read misses spread over four slices taken at %.3f per cycle, at least 0.9 expected", rate));
      end else begin
        $display("FIGURE miss_requests_per_cycle_one_slice %.3f", rate);
        if (count < 65 || rate < 0.9)
          sb.fail($sformatf("read misses to one slice taken at %.3f per cycle, at least 0.9 expected", rate));
      end
      drain(4000);
    end
    finish_test();
  endtask

  // Read misses queued in all four slices behind held egress credits, then forwarded
  task automatic run_read_miss_turns();
    opc_op misses [$];
    msg_t m;
    int passed [4];
    int waiting [4];
    int forwarded [4];
    int worst [4];
    int slice;
    int beats;
    int queued;
    int total;
    start_bridge(2'd3);
    u_adapter.tx_grant_hold = 1;
    for (int i = 0; i < 24; i++) begin
      for (int s = 0; s < 4; s++) misses.push_back(sb.mesh_request(sb.fresh_line(s, 8 + i), 0));
    end
    repeat (300) @(posedge core_clk);
    queued = 0;
    foreach (misses[k]) if (!misses[k].done) queued++;
    u_adapter.tx_grant_hold = 0;

    // A slice takes a permit start and the read start after it, so in a fair turn the three
    // others forward at most six reads between two of its own. The limit allows one more.
    passed = '{0, 0, 0, 0};
    forwarded = '{0, 0, 0, 0};
    worst = '{0, 0, 0, 0};
    beats = 0;
    total = 0;
    for (int i = 0; i < 2000 && total < queued; i++) begin
      port_sample();
      if (d2d_tx_flitv !== 1'b1) continue;
      if (beats > 0) begin
        beats--;
        continue;
      end
      m = header_fields(d2d_tx_flit, d2d_tx_vc);
      if (has_data(m.op)) beats = 2;
      if (m.vc != VC_REQ || m.op != OP_RD_SHARED) continue;
      waiting = '{0, 0, 0, 0};
      foreach (misses[k]) if (misses[k].sent && !misses[k].done) waiting[misses[k].slice]++;
      slice = int'(slice_hash(m.addr));
      forwarded[slice]++;
      total++;
      for (int s = 0; s < 4; s++) begin
        if (s == slice || waiting[s] == 0) begin
          passed[s] = 0;
        end else begin
          passed[s]++;
          if (passed[s] > worst[s]) worst[s] = passed[s];
          if (passed[s] == 8)
            sb.fail($sformatf("slice %0d with %0d reads waiting passed over by %0d forwarded reads of other slices",
                              s, waiting[s], passed[s]));
        end
      end
    end
    $display("read misses forwarded after the release by slice %0d/%0d/%0d/%0d, most passed over %0d/%0d/%0d/%0d",
             forwarded[0], forwarded[1], forwarded[2], forwarded[3], worst[0], worst[1], worst[2], worst[3]);
    if (total < queued) sb.fail($sformatf("%0d of %0d queued read misses forwarded", total, queued));
    finish_test();
  endtask

  // Data messages whose beats follow a grant of their own pool, with the adapter taking every
  // credit of a message as it starts it: the pools granted back must be the pools used
  task automatic run_ingress_pools();
    msg_t wb;
    start_bridge(2'd1);
    u_adapter.credits_at_start = 1;

    // one to four requests on request credits, then a WB_FULL a few cycles later, while the
    // requests' credits come back
    for (int requests = 1; requests <= 4; requests++) begin
      for (int gap = 0; gap < 4; gap++) begin
        repeat (20) @(posedge core_clk);
        for (int k = 0; k < requests; k++) sb.pass_peer_request(0);
        sb.pass_peer_request(2);
        sb.adapter_q[VC_REQ][$].not_before = sb.cycle + requests + gap;
        drain(1000);
        check_credits($sformatf("after %0d requests and a WB_FULL %0d cycles behind them", requests, gap));
      end
    end

    // data messages at full rate on both channels, with single flits among them
    traffic_kind = 4;
    traffic_on = 1;
    repeat (1500) @(posedge core_clk);
    traffic_on = 0;
    $display("ingress pools: grants %0d/%0d/%0d/%0d, flits taken %0d/%0d/%0d/%0d", u_adapter.rx_granted[0],
             u_adapter.rx_granted[1], u_adapter.rx_granted[2], u_adapter.rx_granted[3], u_adapter.rx_taken[0],
             u_adapter.rx_taken[1], u_adapter.rx_taken[2], u_adapter.rx_taken[3]);
    finish_test();
  endtask

  // The ingress credit loops, from a flit on the bridge's input to its credit on the grant pins
  task automatic ingress_loop(input string what, input int channel, input bit mesh, output int loop);
    int i;
    loop = -1;
    for (i = 0; i < 300; i++) begin
      port_sample();
      if (mesh ? (channel == CH_REQ ? mesh_rxreq_flitv : channel == CH_SNP ? mesh_rxsnp_flitv : mesh_rxrsp_flitv) === 1'b1
               : d2d_rx_flitv === 1'b1) break;
    end
    if (i == 300) begin
      sb.fail($sformatf("%s: no flit sent", what));
      return;
    end
    for (i = 1; i < 40; i++) begin
      port_sample();
      if (mesh ? (channel == CH_REQ ? mesh_rxreq_lcrdv : channel == CH_SNP ? mesh_rxsnp_lcrdv : mesh_rxrsp_lcrdv) === 1'b1
               : d2d_rx_crd[channel] === 1'b1) break;
    end
    loop = i;
    $display("%s: credit granted %0d cycles after the flit", what, loop);
  endtask

  task automatic run_ingress_credit_loop();
    longint first;
    longint flits;
    int loop;
    int worst;
    real rate;
    start_bridge(2'd1);
    repeat (40) @(posedge core_clk);

    // single request flits on an idle bridge
    worst = 0;
    for (int k = 0; k < 4; k++) begin
      sb.pass_peer_request(0);
      ingress_loop("adapter request", VC_REQ, 0, loop);
      if (loop > worst) worst = loop;
      drain(500);
    end
    $display("FIGURE adapter_credit_loop_cycles %0d", worst);
    if (worst > 4) sb.fail($sformatf("credit of a single request flit granted %0d cycles after it, at most 4 expected", worst));

    // the same on the inbound mesh channels
    worst = 0;
    for (int k = 0; k < 4; k++) begin
      sb.pass_mesh_snoop();
      ingress_loop("mesh snoop", CH_SNP, 1, loop);
      if (loop > worst) worst = loop;
      drain(500);
      sb.pass_mesh_response();
      ingress_loop("mesh response", CH_RSP, 1, loop);
      if (loop > worst) worst = loop;
      drain(500);
      void'(sb.mesh_request(sb.fresh_line(k, 10), 0));
      ingress_loop("mesh request", CH_REQ, 1, loop);
      if (loop > worst) worst = loop;
      drain(500);
    end
    $display("FIGURE mesh_credit_loop_cycles %0d", worst);
    if (worst > 4) sb.fail($sformatf("credit of a single mesh flit granted %0d cycles after it, at most 4 expected", worst));

    // requests from an adapter that uses a grant 8 cycles after it appears
    u_adapter.grant_delay = 8;
    traffic_kind = 5;
    traffic_on = 1;
    repeat (20) @(posedge core_clk);
    first = 0;
    flits = 0;
    for (int i = 0; i < 1000 && flits < 201; i++) begin
      port_sample();
      if (flits > 0) first++;
      if (d2d_rx_flitv === 1'b1) flits++;
    end
    traffic_on = 0;
    rate = real'(flits - 1) / real'(first);
    $display("requests with an adapter delay of 8: %0d flits in %0d cycles", flits - 1, first);
    $display("FIGURE request_stream_flits_per_cycle %.3f", rate);
    if (flits < 201 || rate < 0.99)
      sb.fail($sformatf("requests from an adapter with a delay of 8 ran at %.3f flits per cycle, at least 0.99 expected", rate));
    finish_test();
  endtask

  // An allocating SNP_SHARED miss in each slice, then six snoop misses of that slice 0 to 11
  // cycles after the mesh answer, the last four held back by 0 to 3 cycles. Snoops enter the
  // slice as the new line's tag write is due at some of these offsets, and each new line must
  // then hit.
  task automatic run_allocation_tag_wait();
    logic [41:0] a;
    opc_op miss;
    opc_op stream [$];
    int hits;
    int set;
    start_bridge(2'd1);
    for (int s = 0; s < 4; s++) begin
      set = 8;
      for (int hold = 0; hold < 4; hold++) begin
        for (int offset = 0; offset < 12; offset++) begin
          a = sb.fresh_line(s, set);
          set++;
          miss = sb.peer_snoop(a, 0, sb.other_die());
          miss.forced_answer = offset % 2 ? ANS_DATA_SD : ANS_DATA_UD;
          miss.hold_answer = 1;
          for (int i = 0; i < 300 && !miss.forwarded; i++) @(posedge core_clk);
          if (!miss.forwarded) sb.fail($sformatf("slice %0d: miss of %h not forwarded", s, a));
          repeat (10) @(posedge core_clk);

          // answer, then the stream
          sb.release_answers();
          repeat (offset) @(posedge core_clk);
          stream.delete();
          for (int k = 0; k < 6; k++) begin
            stream.push_back(sb.peer_snoop(sb.fresh_line(s, 56 + k), 0, sb.other_die()));
            stream[k].forced_answer = ANS_RSP_I;
            if (k >= 2) sb.adapter_q[VC_SNP][$].not_before = sb.cycle + 1 + hold;
          end
          wait_op(miss, 2000);
          foreach (stream[k]) wait_op(stream[k], 2000);
          drain(2000);

          // the new line answers from the slice
          hits = sb.n_hit;
          snoop_wait(a, 0, -1, 0);
          if (sb.n_hit != hits + 1)
            sb.fail($sformatf("slice %0d, offset %0d, hold %0d: line %h allocated beside a snoop stream did not hit",
                              s, offset, hold, a));
        end
      end
    end
`ifdef OPC_TB_PROBES
    $display("tag writes held back by S2: %0d/%0d/%0d/%0d cycles", tag_waits[0], tag_waits[1], tag_waits[2],
             tag_waits[3]);
    foreach (tag_waits[s]) if (tag_waits[s] == 0) sb.fail($sformatf("no tag write of slice %0d met a snoop in S2", s));
`endif
    finish_test();
  endtask

  // WB_FULL messages from the adapter back to back on the request channel
  // A failed figure is reported once all figures are printed, since the first error ends the bench
  task automatic run_ingress_writeback_stream();
    int delays [4] = '{1, 2, 4, 8};
    int returned [$];
    string misses [$];
    int i;
    longint first;
    longint flits;
    real rate;
    start_bridge(2'd1);
    repeat (40) @(posedge core_clk);

    // credits of a single WB_FULL, header at offset 0
    sb.pass_peer_request(2);
    for (i = 0; i < 300; i++) begin
      port_sample();
      if (d2d_rx_flitv === 1'b1) break;
    end
    if (i == 300) sb.fail("single WB_FULL: no flit sent");
    returned.delete();
    for (i = 1; i < 40 && returned.size() < 3; i++) begin
      port_sample();
      if (d2d_rx_crd[VC_REQ] === 1'b1) returned.push_back(i);
      if (d2d_rx_crd[3] === 1'b1 && returned.size() < 3) returned.push_back(i);
    end
    while (returned.size() < 3) returned.push_back(-1);
    $display("single WB_FULL: request credits granted %0d, %0d and %0d cycles after the header", returned[0],
             returned[1], returned[2]);
    $display("FIGURE writeback_credit_header_cycles %0d", returned[0]);
    $display("FIGURE writeback_credit_beat0_cycles %0d", returned[1]);
    $display("FIGURE writeback_credit_beat1_cycles %0d", returned[2]);
    for (int k = 0; k < 3; k++) begin
      if (returned[k] < 0 || returned[k] > 4 + k)
        misses.push_back($sformatf("credit of flit %0d of a single WB_FULL granted %0d cycles after the header, at most %0d expected",
                          k, returned[k], 4 + k));
    end
    drain(500);

    // streams from adapters of growing delay, single WB_FULL credits judged with them
    foreach (delays[d]) begin
      u_adapter.grant_delay = delays[d];
      traffic_kind = 6;
      traffic_on = 1;
      repeat (20) @(posedge core_clk);
      first = 0;
      flits = 0;
      for (i = 0; i < 1000 && flits < 202; i++) begin
        port_sample();
        if (flits > 0) first++;
        if (d2d_rx_flitv === 1'b1) flits++;
      end
      traffic_on = 0;
      rate = real'(flits - 1) / real'(first);
      $display("write-backs with an adapter delay of %0d: %0d flits in %0d cycles", delays[d], flits - 1, first);
      $display("FIGURE writeback_stream_flits_per_cycle_a%0d %.3f", delays[d], rate);
      if (flits < 202 || rate < 0.99)
        misses.push_back($sformatf("write-backs from an adapter with a delay of %0d ran at %.3f flits per cycle, at least 0.99 expected",
                          delays[d], rate));
      drain(2000);
      check_credits($sformatf("after the write-backs with a delay of %0d", delays[d]));
    end
    foreach (misses[k]) sb.fail(misses[k]);
    finish_test();
  endtask

  // RD_SHARED misses of one slice from a mesh that sends on every credit, each slice in turn
  task automatic run_one_slice_misses();
    logic [41:0] a;
    opc_op o;
    msg_t m;
    int next;
    int cycles;
    int count;
    int forwarded;
    int forward_cycles;
    int refused;
    int beats;
    bit measured;
    real rate;
    real forward_rate;
    real lowest_rate;
    real lowest_forward_rate;
    string misses [$];
    start_bridge(2'd0);
    repeat (40) @(posedge core_clk);
    lowest_rate = 1.0;
    lowest_forward_rate = 1.0;
    for (int s = 0; s < 4; s++) begin
      next = 0;
      refused = 0;
      measured = 0;
      fork
        while (!measured) begin
          @(posedge core_clk);
          for (int k = 0; k < 8 && sb.mesh_q[CH_REQ].size() < 8; k++) begin
            a = sb.fresh_line(s, next % 64);
            if (sb.can_start(a, 0)) o = sb.mesh_request(a, 0);
            else refused++;
            next++;
          end
        end
        begin
          count = 0;
          cycles = 0;
          forwarded = 0;
          forward_cycles = 0;
          beats = 0;
          // Requests taken are timed from the first credit to the 65th, forwards from the
          // first forward to the 65th, each in its own window, so that the cycles between
          // taking a request and forwarding it do not count against either rate.
          for (int i = 0; i < 4000 && (count < 65 || forwarded < 65); i++) begin
            port_sample();
            if (count > 0 && count < 65) cycles++;
            if (forwarded > 0 && forwarded < 65) forward_cycles++;
            if (mesh_rxreq_lcrdv === 1'b1 && count < 65) count++;
            if (d2d_tx_flitv === 1'b1) begin
              if (beats > 0) begin
                beats--;
              end else begin
                m = header_fields(d2d_tx_flit, d2d_tx_vc);
                if (has_data(m.op) && m.vc != 3) beats = 2;
                if (count > 0 && m.vc == VC_REQ && m.op == OP_RD_SHARED && forwarded < 65) forwarded++;
              end
            end
          end
          measured = 1;
        end
      join
      rate = (cycles > 0) ? real'(count - 1) / real'(cycles) : 0.0;
      forward_rate = (forward_cycles > 0) ? real'(forwarded - 1) / real'(forward_cycles) : 0.0;
      $display("read misses to slice %0d: %0d requests taken in %0d cycles and %0d forwarded in %0d cycles, %0d lines held back by the bench",
               s, count - 1, cycles, forwarded - 1, forward_cycles, refused);
      $display("FIGURE one_slice_miss_requests_per_cycle_slice%0d %.3f", s, rate);
      $display("FIGURE one_slice_miss_forwards_per_cycle_slice%0d %.3f", s, forward_rate);
      if (count < 65) rate = 0.0;
      if (rate < lowest_rate) lowest_rate = rate;
      if (forward_rate < lowest_forward_rate) lowest_forward_rate = forward_rate;
      if (count < 65 || rate < 0.95)
        misses.push_back($sformatf("read misses to slice %0d taken at %.3f per cycle, at least 0.95 expected", s, rate));
      if (forwarded < 65) forward_rate = 0.0;
      if (forwarded < 65 || forward_rate < 0.95)
        misses.push_back($sformatf("read misses of slice %0d forwarded to the adapter at %.3f per cycle, at least 0.95 expected",
                          s, forward_rate));
      drain(4000);
    end

    // lowest of the four slices
    $display("FIGURE one_slice_miss_requests_per_cycle %.3f", lowest_rate);
    $display("FIGURE one_slice_miss_forwards_per_cycle %.3f", lowest_forward_rate);
    foreach (misses[k]) sb.fail(misses[k]);
    finish_test();
  endtask

  // RD_SHARED misses of two slices at once, from a mesh that sends on every credit: the
  // egress's starts go round the slices that ask, so each pair of slices shares the
  // adapter request channel about evenly, at one forward per cycle in all
  task automatic run_two_slice_miss_share();
    int pairs [3][2] = '{'{0, 1}, '{1, 3}, '{0, 2}};
    logic [41:0] a;
    opc_op o;
    msg_t m;
    int next;
    int forwarded [4];
    int total;
    int cycles;
    int beats;
    bit measured;
    real rate;
    real share;
    real lowest;
    string misses [$];
    start_bridge(2'd0);
    repeat (40) @(posedge core_clk);
    lowest = 1.0;
    foreach (pairs[p]) begin
      next = 0;
      measured = 0;
      forwarded = '{0, 0, 0, 0};
      fork
        while (!measured) begin
          @(posedge core_clk);
          for (int k = 0; k < 8 && sb.mesh_q[CH_REQ].size() < 8; k++) begin
            a = sb.fresh_line(pairs[p][next % 2], (next / 2) % 64);
            if (sb.can_start(a, 0)) o = sb.mesh_request(a, 0);
            next++;
          end
        end
        begin
          total = 0;
          cycles = 0;
          beats = 0;
          for (int i = 0; i < 4000 && total < 160; i++) begin
            port_sample();
            if (total > 0) cycles++;
            if (d2d_tx_flitv === 1'b1) begin
              if (beats > 0) begin
                beats--;
              end else begin
                m = header_fields(d2d_tx_flit, d2d_tx_vc);
                if (has_data(m.op) && m.vc != 3) beats = 2;
                if (m.vc == VC_REQ && m.op == OP_RD_SHARED) begin
                  forwarded[slice_hash(m.addr)]++;
                  total++;
                end
              end
            end
          end
          measured = 1;
        end
      join
      rate = (cycles > 0) ? real'(total - 1) / real'(cycles) : 0.0;
      $display("read misses to slices %0d and %0d: %0d and %0d of %0d forwarded in %0d cycles", pairs[p][0], pairs[p][1],
               forwarded[pairs[p][0]], forwarded[pairs[p][1]], total, cycles);
      $display("FIGURE two_slice_miss_forwards_per_cycle_slices%0d%0d %.3f", pairs[p][0], pairs[p][1], rate);
      if (total < 160 || rate < 0.95)
        misses.push_back($sformatf("read misses to slices %0d and %0d forwarded at %.3f per cycle, at least 0.95 expected",
                          pairs[p][0], pairs[p][1], rate));
      share = (total > 0) ? real'(forwarded[pairs[p][0]] < forwarded[pairs[p][1]] ? forwarded[pairs[p][0]]
                                                                                  : forwarded[pairs[p][1]]) / real'(total)
                          : 0.0;
      $display("FIGURE two_slice_miss_share_slices%0d%0d %.3f", pairs[p][0], pairs[p][1], share);
      if (share < lowest) lowest = share;
      if (total < 160 || share < 0.4)
        misses.push_back($sformatf("read misses to slices %0d and %0d: the smaller share of the forwards is %.3f, at least 0.4 expected",
                          pairs[p][0], pairs[p][1], share));
      drain(4000);
    end
    $display("FIGURE two_slice_miss_share %.3f", lowest);
    foreach (misses[k]) sb.fail(misses[k]);
    finish_test();
  endtask

endmodule
