`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int FLOPS = 1;
  // Every chain is compared over this many cycles after its length, so that
  // a random pattern matches at a wrong length with odds of 2^-128.
  localparam int WINDOW = 128;
  localparam int CYCLES = FLOPS + WINDOW;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] captured [CHAINS];

  scan_shift_dut dut (
    .clk(clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int seed = 1;
  int lengths [CHAINS];
  logic polarities [CHAINS];
  int next_delay [CHAINS];
  int shifted;
  int reached;
  int open_chains;
  int failures;
  bit same;
  logic polarity;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      next_delay[chain] = 1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
    end

    // A chain of length L shows the bit loaded in cycle t at its output in
    // cycle t + L, inverted when it holds an odd number of inversions. Its
    // length is the first delay at which the output agrees over the window.
    // Shifting stops once every chain has its length, or once no chain left
    // can be longer than the scan flops not yet accounted for.
    shifted = 0;
    open_chains = CHAINS;
    while (shifted < CYCLES && open_chains > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shifted];
      end
      #(PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][shifted] = scan_out[chain];
      end
      #(PERIOD_NS * 0.1) clk = 1'b1;
      #(PERIOD_NS * 0.5) clk = 1'b0;
      shifted++;

      reached = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        reached += lengths[chain];
      end
      open_chains = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        while (lengths[chain] == 0 && next_delay[chain] + WINDOW <= shifted) begin
          polarity = captured[chain][next_delay[chain]] ^ pattern[chain][0];
          same = (polarity === 1'b0 || polarity === 1'b1);
          for (int cycle = 0; cycle < WINDOW && same; cycle++) begin
            if (captured[chain][next_delay[chain] + cycle] !== (pattern[chain][cycle] ^ polarity)) begin
              same = 1'b0;
            end
          end
          if (same) begin
            lengths[chain] = next_delay[chain];
            polarities[chain] = polarity;
          end else begin
            next_delay[chain]++;
          end
        end
        if (lengths[chain] == 0 && next_delay[chain] <= FLOPS - reached) begin
          open_chains++;
        end
      end
    end

    reached = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > 0) begin
        reached += lengths[chain];
        $display("chain %0d: length %0d, %0s, PASS", chain, lengths[chain],
                 polarities[chain] ? "inverting" : "non-inverting");
      end else begin
        failures++;
        $display("chain %0d: no length up to %0d reproduces the pattern at scan_out[%0d], FAIL",
                 chain, next_delay[chain] - 1, chain);
      end
    end
    if (reached != FLOPS) begin
      failures++;
      $display("chains found hold %0d of the netlist's %0d scan flops", reached, FLOPS);
    end
    if (failures == 0) begin
      $display("SHIFT PASS %0d chains, %0d scan flops, %0d cycles", CHAINS, FLOPS, shifted);
    end else begin
      $display("SHIFT FAIL after %0d cycles", shifted);
    end
    $finish;
  end

endmodule
