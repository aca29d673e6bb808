// ============================================================================
// scan_shift_check.svh : shift patterns and checks for every scan chain
// ============================================================================

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets a walking one, a run of zeros whose length depends on the
  // chain, and then alternating bits. Two chains of equal length with their
  // inputs swapped therefore still differ.
  int layout_length [CHAINS];
  int flush_edges;
  int total_edges;

  function automatic logic pattern_bit(input int chain, input int index);
    int gap = GAP * (chain + 1);
    if (index == 0)
      return 1'b1;
    if (index <= gap)
      return 1'b0;
    return logic'((index - gap) % 2);
  endfunction

  // The bit that scan_in carries into shift edge number edge (from 1). The
  // chains are first flushed with zeros, so that their contents are known.
  function automatic logic input_bit(input int chain, input int edge_number);
    int index = edge_number - flush_edges - 1;
    if (index < 0 || index >= layout_length[chain] + MARGIN)
      return 1'b0;
    return pattern_bit(chain, index);
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  bit    chain_failed     [CHAINS] = '{default: 1'b0};
  string first_failure             = "";
  logic background       [CHAINS];
  int   detected_length  [CHAINS] = '{default: -1};

  task automatic check_edge(input int edge_number);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length   = layout_length[chain];
      logic parity   = logic'(length % 2);
      logic expected;

      if (edge_number == flush_edges)
        background[chain] = scan_out[chain];
      if (edge_number > flush_edges && detected_length[chain] < 0
          && scan_out[chain] !== background[chain])
        detected_length[chain] = edge_number - flush_edges;

      if (edge_number < length || chain_failed[chain])
        continue;
      expected = input_bit(chain, edge_number - length + 1) ^ parity;
      if (scan_out[chain] !== expected) begin
        int    bit_index = edge_number - length - flush_edges;
        string message;
        message = $sformatf("chain %0d, first wrong bit %0d of the %s (shift edge %0d): expected %b, got %b",
                            chain, bit_index < 0 ? bit_index + flush_edges : bit_index,
                            bit_index < 0 ? "flush" : "pattern", edge_number, expected,
                            scan_out[chain]);
        $display("ERROR %s", message);
        if (first_failure == "")
          first_failure = message;
        chain_failed[chain] = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int file;
    int longest;

    file = $fopen(LENGTH_FILE, "r");
    if (file == 0) begin
      $display("SCAN-SHIFT FAIL: no chain lengths in %s", LENGTH_FILE);
      $error("chain lengths missing");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", layout_length[chain]) != 1 || layout_length[chain] < 1) begin
        $display("SCAN-SHIFT FAIL: chain %0d has no length in %s", chain, LENGTH_FILE);
        $error("chain lengths unreadable");
        $finish;
      end
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = layout_length[chain] > longest ? layout_length[chain] : longest;
    flush_edges = longest + MARGIN;
    total_edges = flush_edges + 2 * longest + 2 * MARGIN;

    // reset in functional mode
    repeat (4) @(negedge clk);
    release_resets();
    repeat (2) @(negedge clk);

    // shift, driving and sampling at the falling edge
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = input_bit(chain, 1);
    for (int edge_number = 1; edge_number <= total_edges; edge_number++) begin
      @(negedge clk);
      check_edge(edge_number);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = input_bit(chain, edge_number + 1);
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic parity;
      parity = logic'(layout_length[chain] % 2);
      if (detected_length[chain] != layout_length[chain] || background[chain] !== parity) begin
        string message;
        message = $sformatf("chain %0d, length %0d and parity %b detected, %0d and %b in the layout",
                            chain, detected_length[chain], background[chain],
                            layout_length[chain], parity);
        $display("ERROR %s", message);
        if (first_failure == "")
          first_failure = message;
        chain_failed[chain] = 1'b1;
      end
      $display("chain %0d  layout %5d flops, %s  detected %5d, %s  %s", chain,
               layout_length[chain], parity ? "inverting    " : "non-inverting",
               detected_length[chain],
               background[chain] === 1'b1 ? "inverting    " :
               background[chain] === 1'b0 ? "non-inverting" : "unknown      ",
               chain_failed[chain] ? "FAIL" : "pass");
    end

    if (first_failure != "") begin
      $display("SCAN-SHIFT FAIL %s", first_failure);
      $error("scan shift failed");
    end else begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d shift edges at %0.1f ns", CHAINS, total_edges,
               2 * CLK_HALF_NS);
    end
    $finish;
  end
