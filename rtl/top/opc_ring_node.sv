// Register ring node on ring_clk, with the ring side of the level handshake.
module opc_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // RING PINS
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // HANDSHAKE
  output logic        core_req,           // to core_clk, level
  output logic [7:0]  core_addr,          // held while core_req is high
  output logic        core_write,
  output logic [15:0] core_wdata,
  input  logic        core_ack,           // from core_clk, level
  input  logic [15:0] core_rdata,         // held while core_ack is high
  input  logic [1:0]  core_status,
  input  logic        core_ready          // from core_clk, level
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    WAIT_DROP,
    SEND_COMMAND,
    SEND_DATA
  } node_state_e;

  // PORT REGISTERS
  logic        in_valid;
  logic [15:0] in_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word  <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_word  <= ring_in_data;
    end
  end

  // CROSSINGS
  // The acknowledge synchronizer is kept out of reset, so that an acknowledge still held
  // by the core after a ring reset is seen high and ignored.
  logic ack_sync;
  logic ready_sync;

  opc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_sync)
  );

  opc_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // FRAME ALIGNMENT
  // After a reset the node takes no word until it has sampled an idle cycle on
  // the ring, so the second half of a frame cut by the reset is never taken
  // for a command.
  logic sampled;
  logic framed;
  logic word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= 1'b0;
      framed  <= 1'b0;
    end else begin
      sampled <= 1'b1;
      if (sampled && !in_valid) begin
        framed <= 1'b1;
      end
    end
  end

  assign word_valid = in_valid && framed;

  // FRAMES
  // A frame is a command word then a data word. Frames that are done or not yet
  // at their hop pass on, and a frame at hop 0 is held for the access.
  logic        data_next;          // the next word is a data word
  logic        pass_data;          // that data word passes on
  logic        own_frame;
  logic        command;
  logic        for_us;
  logic        armed;
  node_state_e state;
  logic [1:0]  status;
  logic [15:0] reply;

  assign command = word_valid && !data_next;
  assign for_us  = command && !in_word[10] && in_word[15:12] == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_next <= 1'b0;
      pass_data <= 1'b0;
      own_frame <= 1'b0;
    end else if (word_valid) begin
      data_next <= !data_next;
      pass_data <= command && !for_us;
      own_frame <= for_us && state == IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (for_us && state == IDLE) begin
      core_addr  <= in_word[7:0];
      core_write <= in_word[11];
    end
    if (word_valid && data_next && own_frame) begin
      core_wdata <= in_word;
    end
  end

  // ACCESS
  // The ring side ignores the acknowledge after its own reset until it has seen it low,
  // and gives up with status 1 if the core leaves the ready state meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      core_req <= 1'b0;
      armed    <= 1'b0;
      status   <= '0;
      reply    <= '0;
    end else begin
      if (!ack_sync) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (word_valid && data_next && own_frame) begin
            if (ready_sync && armed) begin
              core_req <= 1'b1;
              state    <= WAIT_ACK;
            end else begin
              status <= 2'd1;
              reply  <= in_word;
              state  <= SEND_COMMAND;
            end
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            core_req <= 1'b0;
            status   <= core_status;
            reply    <= core_rdata;
            state    <= WAIT_DROP;
          end else if (!ready_sync) begin
            core_req <= 1'b0;
            status   <= 2'd1;
            reply    <= core_wdata;
            state    <= WAIT_DROP;
          end
        end
        WAIT_DROP: begin
          if (!ack_sync) begin
            state <= SEND_COMMAND;
          end
        end
        SEND_COMMAND: begin
          state <= SEND_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (state == SEND_COMMAND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {4'd0, core_write, 1'b1, status, core_addr};
    end else if (state == SEND_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= reply;
    end else if (command && !for_us) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= in_word[10] ? in_word : {in_word[15:12] - 4'd1, in_word[11:0]};
    end else if (word_valid && data_next && pass_data) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= in_word;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

endmodule
