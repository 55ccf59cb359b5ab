// Data array, write-back buffer and the slice output registers, driven by a job calendar.
module opc_slice_engine
  import opc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // JOB ISSUE
  output logic [7:0]             issue_ok,      // one bit per job kind code
  input  logic                   job_valid,
  input  logic [2:0]             job_kind,
  input  logic [5:0]             job_set,
  input  logic [1:0]             job_way,
  input  logic [4:0]             job_rowpair,
  input  d2d_hdr_t               job_hdr,

  // LOCAL SNOOP DATA
  input  logic                   beat_push,
  input  logic [2:0]             beat_push_slot,
  input  logic                   beat_push_index,
  input  logic [FLIT_W-1:0]      beat_push_data,
  output logic                   beat_written,
  output logic [2:0]             beat_slot,
  output logic                   beat_index,

  // ROW EVENTS
  output logic                   rows_done,     // both rows of a pair written
  output logic [4:0]             rows_index,
  output logic                   read_done,     // last row of a pair read
  output logic [4:0]             read_index,

  // OUTPUTS
  input  logic [1:0]             d2d_start,     // a request or a response may start this cycle
  input  logic [1:0]             mesh_start,    // a line or a response may start on the mesh
  output logic                   request_buf_ok,    // a write-back may start
  output logic                   request_hdr_ok,    // a request without data may start
  output logic                   retry_ok,          // a RETRY may start
  output logic                   d2d_out_header_valid,
  output logic [1:0]             d2d_out_vc,
  output logic [D2D_HDR_W-1:0]   d2d_out_header,
  output logic                   d2d_out_valid,
  output logic [FLIT_W-1:0]      d2d_out_flit,
  output logic                   mesh_out_valid,
  output logic [1:0]             mesh_out_chan,
  output logic [MESH_DAT_W-1:0]  mesh_out_flit
);

  localparam logic [2:0] KIND_ARR_D2D  = 3'd0;
  localparam logic [2:0] KIND_ARR_MESH = 3'd1;
  localparam logic [2:0] KIND_ARR_BUF  = 3'd2;
  localparam logic [2:0] KIND_BUF_D2D  = 3'd3;
  localparam logic [2:0] KIND_HDR_D2D  = 3'd4;
  localparam logic [2:0] KIND_HDR_MESH = 3'd5;
  localparam logic [2:0] KIND_BUF_FILL = 3'd6;
  localparam int STAGE_DEPTH = 3;

  // Bit k of a calendar marks the resource as taken k cycles from now. The adapter header
  // register takes one job a cycle and needs none.
  logic [3:0] cal_array;
  logic [3:0] cal_buffer;
  logic [3:0] cal_beat;
  logic [3:0] cal_mesh;
  logic [3:0] take_array;
  logic [3:0] take_buffer;
  logic [3:0] take_beat;
  logic [3:0] take_mesh;

  logic       stage_quiet;
  logic       stage_valid;
  logic [259:0] stage_head;
  logic       stage_pop;
  logic [STAGE_DEPTH-1:0] stage_occupied;
  logic [STAGE_DEPTH-1:0] unused_stage_tap;

  logic       issue_array;
  logic       issue_buffer;
  logic       to_d2d;
  logic [1:0] job_vc;

  // First and second beat stages of a running job
  logic       first_valid;
  logic [2:0] first_kind;
  logic [4:0] first_rowpair;
  logic [5:0] first_set;
  logic [1:0] first_way;
  logic [29:0] first_mesh;    // mesh data fields below the beat bit
  logic       second_valid;
  logic [2:0] second_kind;
  logic [4:0] second_rowpair;
  logic [5:0] second_set;
  logic [1:0] second_way;
  logic [29:0] second_mesh;
  logic [FLIT_W-1:0] upper_beat;    // macros 2 and 3, held for the second beat

  logic [127:0] array_rdata [4];
  logic [FLIT_W-1:0] lower_beat;
  logic         array_ce [4];
  logic         array_we [4];
  logic [7:0]   array_addr [4];
  logic [127:0] array_wdata [4];

  logic         buffer_ce;
  logic         buffer_we;
  logic [5:0]   buffer_addr;
  logic [FLIT_W-1:0] buffer_wdata;
  logic [FLIT_W-1:0] buffer_rdata;
  logic         buffer_busy;

  mesh_snp_t    mesh_snoop;
  mesh_rsp_t    mesh_response;
  logic [29:0]  job_mesh;

  // ISSUE CHECK
  // A job that touches the buffer starts only with no local snoop beat waiting. Beats that arrive
  // meanwhile wait while the buffer is taken for at most three cycles, so three places suffice
  // and the pins stay off this path.
  assign stage_quiet = !stage_valid;

  // Adapter messages start only in a cycle that the egress permits for their channel, and mesh
  // lines and RETRYs only in one that the mesh sender permits. The kinds below are answers;
  // write-backs, forwarded reads and RETRYs have checks of their own. Both start bits at once
  // permit a request without data alone, which the egress may give in the cycle after another
  // start, so neither a write-back nor an answer takes it.
  logic request_start;
  logic answer_start;

  assign request_start = d2d_start == 2'b01;
  assign answer_start  = d2d_start == 2'b10;

  assign issue_ok[KIND_ARR_D2D]  = !cal_array[0] && !cal_array[1] && !cal_beat[2] && answer_start;
  assign issue_ok[KIND_ARR_MESH] = !cal_array[0] && !cal_array[1] && !cal_mesh[2] && !cal_mesh[3] && mesh_start[0];
  assign issue_ok[KIND_ARR_BUF]  = !cal_array[0] && !cal_array[1] && !cal_buffer[1] && !cal_buffer[2] && stage_quiet;
  assign issue_ok[KIND_BUF_D2D]  = !cal_buffer[0] && !cal_buffer[1] && !cal_beat[2] && stage_quiet && answer_start;
  assign issue_ok[KIND_HDR_D2D]  = answer_start;
  assign request_buf_ok          = !cal_buffer[0] && !cal_buffer[1] && !cal_beat[2] && stage_quiet && request_start;
  assign request_hdr_ok          = d2d_start[0];
  assign retry_ok                = !cal_mesh[1] && mesh_start[1];
  assign issue_ok[KIND_HDR_MESH] = !cal_mesh[1];
  assign issue_ok[KIND_BUF_FILL] = issue_ok[KIND_BUF_D2D] && !cal_array[1] && !cal_array[2];
  assign issue_ok[7]             = 1'b0;

  // RESERVATIONS
  always_comb begin
    take_array  = '0;
    take_buffer = '0;
    take_beat   = '0;
    take_mesh   = '0;
    if (job_valid) begin
      case (job_kind)
        KIND_ARR_D2D: begin
          take_array = 4'b0011;
          take_beat  = 4'b1100;
        end
        KIND_ARR_MESH: begin
          take_array = 4'b0011;
          take_mesh  = 4'b1100;
        end
        KIND_ARR_BUF: begin
          take_array  = 4'b0011;
          take_buffer = 4'b0110;
        end
        KIND_BUF_D2D: begin
          take_buffer = 4'b0011;
          take_beat   = 4'b1100;
        end
        KIND_BUF_FILL: begin
          take_buffer = 4'b0011;
          take_beat   = 4'b1100;
          take_array  = 4'b0110;
        end
        KIND_HDR_MESH: begin
          take_mesh = 4'b0010;
        end
        default: begin
          take_beat = 4'b0000;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_array  <= '0;
      cal_buffer <= '0;
      cal_beat   <= '0;
      cal_mesh   <= '0;
    end else begin
      cal_array  <= (cal_array | take_array) >> 1;
      cal_buffer <= (cal_buffer | take_buffer) >> 1;
      cal_beat   <= (cal_beat | take_beat) >> 1;
      cal_mesh   <= (cal_mesh | take_mesh) >> 1;
    end
  end

  // JOB DECODE
  assign issue_array  = job_valid &&
                        (job_kind == KIND_ARR_D2D || job_kind == KIND_ARR_MESH || job_kind == KIND_ARR_BUF);
  assign issue_buffer = job_valid && (job_kind == KIND_BUF_D2D || job_kind == KIND_BUF_FILL);
  assign to_d2d       = job_valid && (job_kind == KIND_ARR_D2D || job_kind == KIND_BUF_D2D ||
                                      job_kind == KIND_BUF_FILL || job_kind == KIND_HDR_D2D);
  assign job_vc       = (job_hdr.op == OP_RD_SHARED || job_hdr.op == OP_RD_UNIQUE || job_hdr.op == OP_WB_FULL) ?
                        VC_REQ : VC_RSP;

  assign job_mesh = {job_hdr.state, job_hdr.txn_id, job_hdr.node, job_hdr.src_die, job_hdr.src_die, job_hdr.op};

  // JOB STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= job_valid && (issue_array || issue_buffer);
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_kind     <= job_kind;
    first_rowpair  <= job_rowpair;
    first_set      <= job_set;
    first_way      <= job_way;
    first_mesh     <= job_mesh;
    second_kind    <= first_kind;
    second_rowpair <= first_rowpair;
    second_set     <= first_set;
    second_way     <= first_way;
    second_mesh    <= first_mesh;
  end

  // DATA ARRAY
  assign lower_beat = {array_rdata[1], array_rdata[0]};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      array_ce[q]    = issue_array;
      array_we[q]    = 1'b0;
      array_addr[q]  = {job_set, job_way};
      array_wdata[q] = buffer_rdata[(q % 2) * 128 +: 128];
    end

    // A fill writes the first beat into macros 0 and 1, the second into macros 2 and 3.
    if (first_valid && first_kind == KIND_BUF_FILL) begin
      for (int q = 0; q < 2; q++) begin
        array_ce[q]   = 1'b1;
        array_we[q]   = 1'b1;
        array_addr[q] = {first_set, first_way};
      end
    end
    if (second_valid && second_kind == KIND_BUF_FILL) begin
      for (int q = 2; q < 4; q++) begin
        array_ce[q]   = 1'b1;
        array_we[q]   = 1'b1;
        array_addr[q] = {second_set, second_way};
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_data
    opc_sram_256x128 u_data (
      .clk   (clk),
      .ce    (array_ce[q]),
      .we    (array_we[q]),
      .addr  (array_addr[q]),
      .wdata (array_wdata[q]),
      .rdata (array_rdata[q])
    );
  end

  always_ff @(posedge clk) begin
    if (first_valid && first_kind <= KIND_ARR_BUF) begin
      upper_beat <= {array_rdata[3], array_rdata[2]};
    end
  end

  // LOCAL SNOOP BEATS
  opc_slice_fifo #(
    .WIDTH (260),
    .DEPTH (STAGE_DEPTH)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (beat_push),
    .push_data   ({beat_push_slot, beat_push_index, beat_push_data}),
    .pop         (stage_pop),
    .head_valid  (stage_valid),
    .head_data   (stage_head),
    .entry_valid (stage_occupied),
    .entry_tap   (unused_stage_tap)
  );

  // BUFFER PORT
  // Write data depends only on the running stages, so the late issue decision steers just the
  // address and enables.
  always_comb begin
    if (second_valid && second_kind == KIND_ARR_BUF) begin
      buffer_wdata = upper_beat;
    end else if (first_valid && first_kind == KIND_ARR_BUF) begin
      buffer_wdata = lower_beat;
    end else begin
      buffer_wdata = stage_head[FLIT_W-1:0];
    end
  end

  always_comb begin
    buffer_busy = 1'b1;
    buffer_ce   = 1'b1;
    buffer_we   = 1'b0;
    buffer_addr = {job_rowpair, 1'b0};
    if (second_valid && second_kind == KIND_ARR_BUF) begin
      buffer_we   = 1'b1;
      buffer_addr = {second_rowpair, 1'b1};
    end else if (first_valid && first_kind == KIND_ARR_BUF) begin
      buffer_we   = 1'b1;
      buffer_addr = {first_rowpair, 1'b0};
    end else if (first_valid && (first_kind == KIND_BUF_D2D || first_kind == KIND_BUF_FILL)) begin
      buffer_addr = {first_rowpair, 1'b1};
    end else if (!issue_buffer) begin
      buffer_busy = 1'b0;
      buffer_ce   = stage_valid;
      buffer_we   = 1'b1;
      buffer_addr = {2'b11, stage_head[259:257], stage_head[256]};
    end
  end

  assign stage_pop    = stage_valid && !buffer_busy;

  // The issue check keeps the staging queue from overflowing.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_push && (&stage_occupied) && !stage_pop));
    end
  end
  assign beat_written = stage_pop;
  assign beat_slot    = stage_head[259:257];
  assign beat_index   = stage_head[256];

  opc_sram_64x256 u_buffer (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_addr),
    .wdata (buffer_wdata),
    .rdata (buffer_rdata)
  );

  assign rows_done  = second_valid && second_kind == KIND_ARR_BUF;
  assign rows_index = second_rowpair;
  assign read_done  = first_valid && (first_kind == KIND_BUF_D2D || first_kind == KIND_BUF_FILL);
  assign read_index = first_rowpair;

  // ADAPTER OUTPUT REGISTERS
  // The header has its own register, so the beats of one line can follow those of the last
  // one without a gap. The first beat of an array read goes from macros 0 and 1 straight into
  // the beat register.
  logic first_to_d2d;
  logic second_to_d2d;

  assign first_to_d2d  = first_valid &&
                         (first_kind == KIND_ARR_D2D || first_kind == KIND_BUF_D2D || first_kind == KIND_BUF_FILL);
  assign second_to_d2d = second_valid &&
                         (second_kind == KIND_ARR_D2D || second_kind == KIND_BUF_D2D || second_kind == KIND_BUF_FILL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_out_header_valid <= 1'b0;
      d2d_out_vc           <= VC_REQ;
      d2d_out_valid        <= 1'b0;
    end else begin
      d2d_out_header_valid <= to_d2d;
      d2d_out_valid        <= first_to_d2d || second_to_d2d;
      if (to_d2d) begin
        d2d_out_vc <= job_vc;
      end
    end
  end

  // The header loads in every cycle and counts only with its valid, which saves the hold
  // multiplexers of 78 bits.
  always_ff @(posedge clk) begin
    d2d_out_header <= job_hdr;
  end

  always_ff @(posedge clk) begin
    if (first_to_d2d && first_kind == KIND_ARR_D2D) begin
      d2d_out_flit <= lower_beat;
    end else if (second_to_d2d && second_kind == KIND_ARR_D2D) begin
      d2d_out_flit <= upper_beat;
    end else if (first_to_d2d || second_to_d2d) begin
      d2d_out_flit <= buffer_rdata;
    end
  end

  // MESH OUTPUT REGISTER
  always_comb begin
    mesh_snoop         = '0;
    mesh_snoop.op      = job_hdr.op;
    mesh_snoop.src_die = job_hdr.src_die;
    mesh_snoop.tgt_die = job_hdr.src_die;
    mesh_snoop.node    = job_hdr.node;
    mesh_snoop.txn_id  = job_hdr.txn_id;
    mesh_snoop.addr    = job_hdr.addr;
    mesh_snoop.ret_die = job_hdr.ret_die;
    mesh_response         = '0;
    mesh_response.op      = job_hdr.op;
    mesh_response.src_die = job_hdr.src_die;
    mesh_response.tgt_die = job_hdr.src_die;
    mesh_response.node    = job_hdr.node;
    mesh_response.txn_id  = job_hdr.txn_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_out_valid <= 1'b0;
      mesh_out_chan  <= 2'd0;
    end else begin
      if (job_valid && job_kind == KIND_HDR_MESH) begin
        mesh_out_chan <= (job_hdr.op == OP_RETRY) ? 2'd1 : 2'd0;
      end else if ((first_valid && first_kind == KIND_ARR_MESH) || (second_valid && second_kind == KIND_ARR_MESH)) begin
        mesh_out_chan <= 2'd2;
      end
      mesh_out_valid <= (job_valid && job_kind == KIND_HDR_MESH) ||
                        (first_valid && first_kind == KIND_ARR_MESH) ||
                        (second_valid && second_kind == KIND_ARR_MESH);
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_kind == KIND_HDR_MESH) begin
      if (job_hdr.op == OP_RETRY) begin
        mesh_out_flit <= MESH_DAT_W'(mesh_response);
      end else begin
        mesh_out_flit <= MESH_DAT_W'(mesh_snoop);
      end
    end else if (first_valid && first_kind == KIND_ARR_MESH) begin
      mesh_out_flit <= {lower_beat, 1'b0, first_mesh};
    end else if (second_valid && second_kind == KIND_ARR_MESH) begin
      mesh_out_flit <= {upper_beat, 1'b1, second_mesh};
    end
  end

endmodule
