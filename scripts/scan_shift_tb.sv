`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk;
  logic        reg_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  int          errors;
  int          chain_errors [16];
  int          cycle;

  euonymus_ftl dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + 64;

  logic [15:0] stream [CYCLES];

  // A flop at a position holds the bit that entered its chain that many edges before the last one.
  function automatic void expect_flop(int chain, int position, bit inverted, logic value);
    logic wanted;
    wanted = stream[cycle - 1 - position][chain] ^ inverted;
    if (value !== wanted) begin
      if (errors < 20) begin
        $display("chain %0d position %0d holds %b after %0d edges, expected %b", chain, position, value, cycle, wanted);
      end
      errors++;
      chain_errors[chain]++;
    end
  endfunction

  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    errors  = 0;
    foreach (chain_errors[chain]) begin
      chain_errors[chain] = 0;
    end
    foreach (stream[t]) begin
      stream[t] = 16'($urandom);
    end

    // SHIFT
    // Both clocks pulse together at the 10 ns shift period, and scan_in changes only while they are low.
    for (cycle = 0; cycle < CYCLES; ) begin
      scan_in = stream[cycle];
      #5;
      clk     = 1'b1;
      reg_clk = 1'b1;
      cycle++;
      #5;
      clk     = 1'b0;
      reg_clk = 1'b0;

      for (int chain = 0; chain < 16; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (stream[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
          if (errors < 20) begin
            $display("scan_out[%0d] is %b after %0d edges", chain, scan_out[chain], cycle);
          end
          errors++;
          chain_errors[chain]++;
        end
      end

      // Once every chain is full, each flop is held to its place in the chain order.
      if (cycle > LONGEST) begin
        check_flops();
      end
    end

    for (int chain = 0; chain < 16; chain++) begin
      $display("chain %0d: %0d flops, output %s, %0d mismatches", chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "true",
               chain_errors[chain]);
    end
    if (errors) begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    end else begin
      $display("SCAN SHIFT PASS: %0d edges through 16 chains", CYCLES);
    end
    $finish;
  end

endmodule
