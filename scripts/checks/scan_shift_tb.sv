// Shifts a random pattern through every scan chain of a stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam int COMPARED = 128;                  // bits checked at each chain's end

  logic clock = 1'b0;
  always #5.0 clock = ~clock;                     // 100 MHz, the shift mode's clock

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Every functional input is left open, because with scan_en high no flop
  // takes its D input. Both resets are held released.
`ifdef SCAN_BRIDGE
  `define SCAN_DESIGN opc_bridge
  `define SCAN_RING_PORTS .ring_clk (clock), .ring_rst_n (1'b1),
`else
  `define SCAN_DESIGN opc_slice
  `define SCAN_RING_PORTS
`endif

  `SCAN_DESIGN dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    `SCAN_RING_PORTS
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  bit sent [CHAINS][$];
  int wrong [CHAINS];
  int checked [CHAINS];

  initial begin
    int longest;
    int failed;
    longest = 0;
    foreach (LENGTH[chain]) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;

    // SHIFT
    // Bit k enters at the falling edge before rising edge k + 1 and leaves a
    // chain of n flops after rising edge k + n.
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + COMPARED) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("chain %0d: bit %0d came out as %b", chain, cycle - LENGTH[chain], scan_out[chain]);
            end
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] != COMPARED) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
