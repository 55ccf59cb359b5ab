// Beat queue of two single-port banks, even beats in bank 0, with a two-entry skid per bank.
module opc_beat_queue
  import opc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              push,
  input  logic [FLIT_W-1:0] push_data,
  input  logic              pop,
  output logic              head_valid,
  output logic              pair_valid,     // the head and the beat after it are both ready
  output logic [FLIT_W-1:0] head_data,
  output logic              empty
);

  logic              write_bank;           // bank of the next pushed beat
  logic              read_bank;            // bank of the head beat
  logic [5:0]        write_ptr   [2];
  logic [5:0]        read_ptr    [2];
  logic [6:0]        stored      [2];      // beats in the macro, not yet read
  logic              read_flight [2];      // read issued last cycle
  logic [1:0]        skid_count  [2];
  logic [FLIT_W-1:0] skid        [2][2];
  logic [FLIT_W-1:0] bank_rdata  [2];
  logic              bank_write  [2];
  logic              bank_read   [2];
  logic              bypass      [2];
  logic              skid_pop    [2];

  // BANK ACCESS
  // A beat goes straight to the skid while its bank holds nothing older.
  // The write wins a bank over a read, and the read goes in the next cycle.
  // Neither choice looks at this cycle's pop, which comes late from the mesh arbiter.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      skid_pop[b]   = pop && read_bank == 1'(b) && skid_count[b] != 2'd0;
      bypass[b]     = push && write_bank == 1'(b) && stored[b] == 7'd0 && !read_flight[b]
                      && skid_count[b] != 2'd2;
      bank_write[b] = push && write_bank == 1'(b) && !bypass[b];
      bank_read[b]  = !bank_write[b] && stored[b] != 7'd0 && (skid_count[b] + 2'(read_flight[b])) < 2'd2;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    opc_sram_64x256 u_bank (
      .clk   (clk),
      .ce    (bank_write[b] || bank_read[b]),
      .we    (bank_write[b]),
      .addr  (bank_write[b] ? write_ptr[b] : read_ptr[b]),
      .wdata (push_data),
      .rdata (bank_rdata[b])
    );
  end

  // POINTERS AND SKIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank  <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        write_ptr[b]   <= '0;
        read_ptr[b]    <= '0;
        stored[b]      <= '0;
        read_flight[b] <= 1'b0;
        skid_count[b]  <= '0;
      end
    end else begin
      if (push) begin
        write_bank <= !write_bank;
      end
      if (pop && head_valid) begin
        read_bank <= !read_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b]) begin
          write_ptr[b] <= write_ptr[b] + 1'b1;
        end
        if (bank_read[b]) begin
          read_ptr[b] <= read_ptr[b] + 1'b1;
        end
        stored[b]      <= stored[b] + 7'(bank_write[b]) - 7'(bank_read[b]);
        read_flight[b] <= bank_read[b];
        skid_count[b]  <= skid_count[b] + 2'(bypass[b] || read_flight[b]) - 2'(skid_pop[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (skid_pop[b]) begin
        skid[b][0] <= skid[b][1];
      end
      if (bypass[b] || read_flight[b]) begin
        if (skid_count[b] == 2'd0 || (skid_count[b] == 2'd1 && skid_pop[b])) begin
          skid[b][0] <= read_flight[b] ? bank_rdata[b] : push_data;
        end else begin
          skid[b][1] <= read_flight[b] ? bank_rdata[b] : push_data;
        end
      end
    end
  end

  // HEAD
  assign head_valid = skid_count[read_bank] != 2'd0;
  assign pair_valid = head_valid && skid_count[!read_bank] != 2'd0;
  assign head_data  = skid[read_bank][0];
  assign empty      = stored[0] == 7'd0 && stored[1] == 7'd0 && !read_flight[0] && !read_flight[1]
                      && skid_count[0] == 2'd0 && skid_count[1] == 2'd0;

endmodule
