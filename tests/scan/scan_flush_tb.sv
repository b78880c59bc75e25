module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;         // cycles past two chain lengths
  localparam int TAP_CYCLES = 32;     // last cycles in which every flop is compared
  localparam int APB_CHAIN = 15;      // the only chain on pclk
  localparam realtime QUARTER = 2.5;  // of the 10 ns shift period

  logic core_clock = 1'b0;
  logic apb_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN IN SHIFT MODE
  // pclk rises half a period after clk, as the shift constraints time it.
  urmia_cse dut (
    .clk           (core_clock),
    .rst_n         (1'b1),
    .pclk          (apb_clock),
    .presetn       (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .apb_psel      ('0),
    .apb_penable   ('0),
    .apb_pwrite    ('0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .axi_arvalid   (),
    .axi_arready   ('0),
    .axi_araddr    (),
    .axi_arid      (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_aruser    (),
    .axi_rvalid    ('0),
    .axi_rready    (),
    .axi_rlast     ('0),
    .axi_rdata     ('0),
    .axi_rid       ('0),
    .axi_rresp     ('0),
    .page_req_valid(),
    .page_req_ready('0),
    .page_req_data (),
    .page_rsp_valid('0),
    .page_rsp_ready(),
    .page_rsp_data ('0),
    .cmd_valid     (),
    .cmd_ready     ('0),
    .cmd_data      (),
    .prog_valid    ('0),
    .prog_ready    (),
    .prog_data     ('0)
  );

  // FLOP TAPS
  // The taps read every flop in the order of the chain record, so a flop that
  // sits elsewhere in its chain than the record says is caught even where
  // scan_out is right.
  scan_chain_taps taps ();

  int lengths [CHAINS];
  int cycles_total;
  int flop_chain [$];
  int flop_position [$];
  bit misplaced [];
  bit stimulus [CHAINS][];
  logic observed [CHAINS][];

  // CHAIN RECORD
  task automatic read_chains(input string path);
    int file;
    int chain;
    int position;
    string flop;
    string header;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL cannot read %s", path);
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%d %d %s", chain, position, flop) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "SCAN FAIL %s names chain %0d", path, chain);
      end
      if (position != lengths[chain]) begin
        $fatal(1, "SCAN FAIL %s has %s at position %0d of chain %0d, expected %0d",
               path, flop, position, chain, lengths[chain]);
      end
      flop_chain.push_back(chain);
      flop_position.push_back(position);
      lengths[chain]++;
    end
    $fclose(file);
  endtask

  // STIMULUS
  // Each chain gets its own pseudo-random sequence, so that data crossing
  // into another chain of the same length is still caught.
  function automatic bit next_bit(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // CHECK OF ONE CHAIN
  // A chain of n flops inverts n times. From an unknown start, scan_out first
  // carries a known value n cycles after the first shift.
  function automatic bit check_chain(int chain, int cycles);
    int length = lengths[chain];
    int measured = 0;
    int mismatches = 0;
    int unknowns = 0;
    int wrong_flops = 0;
    int first_wrong = -1;
    bit inverted = length[0];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!$isunknown(observed[chain][cycle])) begin
        measured = cycle + 1;
        break;
      end
    end

    for (int cycle = length - 1; cycle < cycles && length > 0; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        unknowns++;
      end else if (observed[chain][cycle] !== (stimulus[chain][cycle - length + 1] ^ inverted)) begin
        mismatches++;
      end
    end

    foreach (misplaced[index]) begin
      if (flop_chain[index] == chain && misplaced[index]) begin
        wrong_flops++;
        if (first_wrong < 0 || flop_position[index] < first_wrong) begin
          first_wrong = flop_position[index];
        end
      end
    end

    check_chain = length > 0 && measured == length && mismatches == 0 && unknowns == 0 && wrong_flops == 0;
    $display("chain %2d  length %4d  measured %4d  inverted %0d  mismatches %4d  unknown %4d  misplaced %4d  %s",
             chain, length, measured, inverted, mismatches, unknowns, wrong_flops, check_chain ? "pass" : "FAIL");
    if (wrong_flops > 0) begin
      $display("chain %2d  first misplaced flop at position %0d", chain, first_wrong);
    end
  endfunction

  // CHECK OF THE TAPS
  // After the posedge of a cycle the flop at position p shows the bit shifted
  // in p cycles earlier, inverted p + 1 times.
  task automatic check_taps(int cycle, bit apb_side);
    foreach (misplaced[index]) begin
      int chain = flop_chain[index];
      int position = flop_position[index];
      bit expected;
      if (position > cycle || (chain == APB_CHAIN) != apb_side) begin
        continue;
      end
      expected = stimulus[chain][cycle - position] ^ !position[0];
      if (taps.value[index] !== expected) begin
        misplaced[index] = 1'b1;
      end
    end
  endtask

  task automatic read_apb_chain(int cycle);
    observed[APB_CHAIN][cycle] = scan_out[APB_CHAIN];
    if (cycle >= cycles_total - TAP_CYCLES) begin
      check_taps(cycle, 1'b1);
    end
  endtask

  initial begin
    string chains_file;
    int unsigned state [CHAINS];
    int longest;
    int flops;
    int found;
    int failed;
    int cycles;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "SCAN FAIL no +chains=FILE given");
    end
    read_chains(chains_file);
    if (flop_chain.size() != taps.FLOPS) begin
      $fatal(1, "SCAN FAIL %0d flops in %s but %0d taps", flop_chain.size(), chains_file, taps.FLOPS);
    end
    misplaced = new[flop_chain.size()];

    longest = 0;
    flops = 0;
    found = 0;
    foreach (lengths[chain]) begin
      found += lengths[chain] > 0;
      flops += lengths[chain];
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    // SHIFT
    // Two chain lengths: the first fills the chains, the second unloads every
    // bit that went in.
    cycles = 2 * longest + MARGIN;
    cycles_total = cycles;
    foreach (stimulus[chain]) begin
      stimulus[chain] = new[cycles];
      observed[chain] = new[cycles];
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    // Each cycle: core inputs, clk rises, core outputs read and the APB input
    // set, then clk falls as pclk rises. The APB chain is read a quarter period
    // after its edge, at the start of the next cycle.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain][cycle] = next_bit(state[chain]);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != APB_CHAIN) begin
          scan_in[chain] = stimulus[chain][cycle];
        end
      end
      if (cycle > 0) begin
        read_apb_chain(cycle - 1);
      end
      #QUARTER;
      core_clock = 1'b1;
      apb_clock = 1'b0;
      #QUARTER;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != APB_CHAIN) begin
          observed[chain][cycle] = scan_out[chain];
        end
      end
      if (cycle >= cycles - TAP_CYCLES) begin
        check_taps(cycle, 1'b0);
      end
      scan_in[APB_CHAIN] = stimulus[APB_CHAIN][cycle];
      #QUARTER;
      core_clock = 1'b0;
      apb_clock = 1'b1;
      #QUARTER;
    end
    read_apb_chain(cycles - 1);
    #QUARTER;
    apb_clock = 1'b0;
    #QUARTER;

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failed += !check_chain(chain, cycles);
    end
    if (failed == 0 && found == CHAINS) begin
      $display("SCAN PASS chains=%0d flops=%0d longest=%0d cycles=%0d", found, flops, longest, cycles);
    end else begin
      $display("SCAN FAIL chains=%0d failed=%0d flops=%0d longest=%0d cycles=%0d",
               found, failed, flops, longest, cycles);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
