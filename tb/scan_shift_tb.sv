// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  // LEVEL, CHAINS, LONGEST, LENGTH and INVERT, traced from the netlist
  `include "scan_chains.svh"

  localparam int PATTERN = 128;
  localparam int CYCLES = LONGEST + PATTERN;
  localparam real PERIOD = 10.0;

  logic clock = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic sent [CHAINS][CYCLES];
  logic [15:0] lfsr [CHAINS];
  int checked [CHAINS];
  int missed [CHAINS];
  int failures = 0;

  scan_harness harness (
    .clock(clock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run every clock at 100 MHz
  always #(PERIOD / 2) clock = ~clock;

  initial begin
    $display("scan shift: %s, %0d chains, longest %0d flops, %0d cycles at %0.1f ns", LEVEL, CHAINS, LONGEST, CYCLES, PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) << 4) ^ 16'(chain);
      checked[chain] = 0;
      missed[chain] = 0;
    end

    // Inputs change on the falling edge, and each output is compared just
    // before it, after the rising edges that have passed.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            missed[chain]++;
            if (missed[chain] <= 4) begin
              $display("scan shift: chain %0d bit %0d came out %b, expected %b", chain, cycle - LENGTH[chain],
                       scan_out[chain], sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
            end
          end
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != PATTERN || missed[chain] != 0) begin
        failures++;
      end
      $display("scan shift: chain %0d, %0d flops, %s, %0d of %0d bits matched%s", chain, LENGTH[chain],
               INVERT[chain] ? "inverted" : "not inverted", checked[chain] - missed[chain], PATTERN,
               missed[chain] != 0 ? ", FAIL" : "");
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
