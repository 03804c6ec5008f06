`timescale 1ns/1ps
// Shift bench of the scan chains in a laid-out netlist of wqs_slice or wqs_top
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int SLICE_CHAINS = 4;
  localparam int PATTERN_CYCLES = 352;

  // CLOCK AND PINS
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;   // unknown until the first falling edge
  wire  [CHAINS-1:0] scan_out;

  always #0.5555 clk = ~clk;

  // The functional inputs are held low. With scan_en at 1 every flop takes its SI pin and every clock gate is open.
`ifdef SCAN_TOP
  wqs_top dut (
    .clk               (clk),
    .rst_n             (1'b0),
    .client_req_valid  (8'd0),
    .client_req_data   (768'd0),
    .client_req_credit (),
    .client_rsp_valid  (),
    .client_rsp_data   (),
    .client_rsp_credit (8'd0),
    .fabric_n_data     (256'd0),
    .fabric_n_valid    (2'd0),
    .fabric_n_credit   (),
    .fabric_s_data     (),
    .fabric_s_valid    (),
    .fabric_s_credit   (2'd0),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  wqs_slice dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .link_req_valid  (1'b0),
    .link_req_data   (88'd0),
    .link_rsp_valid  (),
    .link_rsp_data   (),
    .link_ready      (),
    .fabric_n_data   (128'd0),
    .fabric_n_valid  (1'b0),
    .fabric_n_credit (),
    .fabric_s_data   (),
    .fabric_s_valid  (),
    .fabric_s_credit (1'b0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // EXPECTED LENGTHS
  // Layout cuts each level's scan flops, in placement order, into equal chains, so that chain c of n over
  // a count of f flops ends at flop (c + 1) * f / n.
  int slice_flops;
  int top_flops;
  int expected [CHAINS];

  function automatic int share(int flops, int chains, int chain);
    return (chain + 1) * flops / chains - chain * flops / chains;
  endfunction

  // PATTERN
  // A walking one, alternating bits, a walking zero, then a different pseudo-random sequence on each chain,
  // and zeros until the longest chain has emptied.
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];

  task automatic make_pattern(int cycles);
    logic [15:0] lfsr [CHAINS];
    pattern = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < 16)
          pattern[cycle][chain] = cycle == 0;
        else if (cycle < 80)
          pattern[cycle][chain] = cycle[0];
        else if (cycle < 96)
          pattern[cycle][chain] = cycle != 80;
        else if (cycle < PATTERN_CYCLES) begin
          pattern[cycle][chain] = lfsr[chain][0];
          lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
        end else
          pattern[cycle][chain] = 1'b0;
      end
    end
  endtask

  // SHIFT
  // At each falling edge the output is recorded and the next bit is applied. A bit applied at cycle t reaches
  // the end of a chain of n flops at cycle t + n, inverted when n is odd, since every SDFH drives QN.
  task automatic shift(int cycles);
    observed = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
    end
  endtask

  // CHECK
  function automatic int check_chain(int chain, int cycles);
    int length = expected[chain];
    int first_known = -1;
    int mismatches = 0;
    int first_mismatch = -1;
    logic want;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (first_known < 0 && !$isunknown(observed[cycle][chain]))
        first_known = cycle;
      if (cycle >= length) begin
        want = pattern[cycle - length][chain] ^ length[0];
        if (observed[cycle][chain] !== want) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = cycle;
        end
      end
    end
    $display("chain %2d: %4d flops expected, first known output at cycle %4d, %s, %0d bits wrong%s", chain,
             length, first_known, length[0] ? "inverted" : "not inverted", mismatches,
             first_mismatch < 0 ? "" : $sformatf(" (first at cycle %0d)", first_mismatch));
    if (first_known != length || mismatches != 0) begin
      $display("chain %2d: FAIL", chain);
      return 1;
    end
    return 0;
  endfunction

  // RUN
  initial begin
    int longest;
    int cycles;
    int failures;
    int total;
    if (!$value$plusargs("slice_flops=%d", slice_flops) || slice_flops < CHAINS)
      $fatal(1, "+slice_flops=N is missing or too small");
`ifdef SCAN_TOP
    if (!$value$plusargs("top_flops=%d", top_flops) || top_flops < SLICE_CHAINS)
      $fatal(1, "+top_flops=N is missing or too small");
`endif

    // Chains 4s to 4s+3 run through slice s, and the top's own chains follow the sixteen of the slices.
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain < 16)
        expected[chain] = share(slice_flops, SLICE_CHAINS, chain % SLICE_CHAINS);
      else
        expected[chain] = share(top_flops, SLICE_CHAINS, chain - 16);
      total += expected[chain];
      if (expected[chain] > longest)
        longest = expected[chain];
    end

    cycles = PATTERN_CYCLES + longest + 8;
    make_pattern(cycles);
    shift(cycles);

    for (int chain = 0; chain < CHAINS; chain++)
      if ($isunknown(observed[0][chain]) == 0) begin
        $display("chain %2d: output known at the first falling edge, so the run did not start from X", chain);
        failures++;
      end
    for (int chain = 0; chain < CHAINS; chain++)
      failures += check_chain(chain, cycles);

    $display("%0d chains, %0d scan flops, %0d shift cycles", CHAINS, total, cycles);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chains failed", failures);
    end
    $finish;
  end

endmodule
