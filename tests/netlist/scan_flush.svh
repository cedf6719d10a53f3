  localparam int SHIFTS = 2 * LONGEST + 4;

  // a shorter overlap could let a random pattern match at a wrong length
  localparam int OVERLAP = 32;

  bit   pattern [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS + 1];
  int   output_mismatches [CHAINS];
  int   cell_mismatches [CHAINS];
  int   unknown_cells [CHAINS];
  int   first_wrong_position [CHAINS];
  string first_wrong_cell [CHAINS];
  string first_output_mismatch [CHAINS];
  int   seed = 7;
  int   compared = 0;

  // every cell against its place in the chain file, once all chains are full
  function automatic void check_cells(int shifts);
    logic expected;
    int chain;
    for (int i = 0; i < CELLS; i++) begin
      chain = cell_chain[i];
      expected = pattern[chain][shifts - 1 - cell_position[i]] ^ cell_invert[i];
      if (cells[i] !== expected) begin
        cell_mismatches[chain]++;
        if ($isunknown(cells[i])) begin
          unknown_cells[chain]++;
        end
        if (first_wrong_position[chain] < 0 || cell_position[i] < first_wrong_position[chain]) begin
          first_wrong_position[chain] = cell_position[i];
          first_wrong_cell[chain] = cell_names[i];
        end
        if ($test$plusargs("verbose")) begin
          $display("info: chain %0d: %s at position %0d holds %b where %b was shifted in", chain, cell_names[i],
                   cell_position[i], cells[i], expected);
        end
      end
    end
  endfunction

  function automatic void check_outputs(int shifts);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      seen[c][shifts] = scan_out[c];
      if (shifts >= chain_length[c]) begin
        expected = pattern[c][shifts - chain_length[c]] ^ chain_invert[c];
        compared++;
        if (scan_out[c] !== expected) begin
          output_mismatches[c]++;
          if (output_mismatches[c] == 1) begin
            first_output_mismatch[c] = $sformatf("scan_out is %b after %0d shifts, expected %b", scan_out[c], shifts,
                                                 expected);
          end
        end
      end
    end
  endfunction

  // shifts from scan_in to scan_out, or -1 if the output never follows the input
  function automatic int measured_length(int chain, bit invert);
    bit follows;
    for (int length = 1; length <= SHIFTS - OVERLAP; length++) begin
      follows = 1'b1;
      for (int n = length; n <= SHIFTS && follows; n++) begin
        follows = seen[chain][n] === (pattern[chain][n - length] ^ invert);
      end
      if (follows) begin
        return length;
      end
    end
    return -1;
  endfunction

  function automatic string held_value(int chain);
    logic value;
    value = seen[chain][SHIFTS];
    for (int n = LONGEST; n <= SHIFTS; n++) begin
      if (seen[chain][n] !== value) begin
        return "toggles";
      end
    end
    return $sformatf("holds %b", value);
  endfunction

  // the cause of a chain's mismatches, from its measured length and its cells
  function automatic string diagnosis(int chain);
    int straight;
    int inverted;
    string cause;
    string seen_sense;
    string listed_sense;
    straight = measured_length(chain, chain_invert[chain]);
    inverted = measured_length(chain, ~chain_invert[chain]);
    if (straight == chain_length[chain]) begin
      cause = $sformatf("scan_out follows scan_in after the listed %0d shifts", chain_length[chain]);
    end else if (straight > 0 || inverted > 0) begin
      seen_sense = (straight > 0) == chain_invert[chain] ? "with" : "without";
      listed_sense = chain_invert[chain] ? "with" : "without";
      cause = $sformatf("scan_out follows scan_in after %0d shifts %s inversion, but the chain file gives %0d cells %s inversion",
                        straight > 0 ? straight : inverted, seen_sense, chain_length[chain], listed_sense);
    end else begin
      cause = $sformatf("scan_out does not follow scan_in and %s, so the chain is broken", held_value(chain));
    end
    if (cell_mismatches[chain] == 0) begin
      cause = {cause, "; every cell holds its pattern bit, so the fault is between the last cell and scan_out"};
    end else begin
      cause = {cause, $sformatf("; %0d of %0d cells wrong (%0d unknown), the first at position %0d (%s)",
                                cell_mismatches[chain], chain_length[chain], unknown_cells[chain],
                                first_wrong_position[chain], first_wrong_cell[chain])};
    end
    if (output_mismatches[chain] > 0) begin
      cause = {cause, $sformatf("; %0d output mismatches, first: %s", output_mismatches[chain],
                                first_output_mismatch[chain])};
    end
    return cause;
  endfunction

  always #5 clk = ~clk;

  initial begin
    int failing;
    int matched;

    for (int c = 0; c < CHAINS; c++) begin
      output_mismatches[c] = 0;
      cell_mismatches[c] = 0;
      unknown_cells[c] = 0;
      first_wrong_position[c] = -1;
      for (int n = 0; n < SHIFTS; n++) begin
        pattern[c][n] = $random(seed);
      end
    end

    // scan_in changes on the falling edge, half a shift period from the sampling edge
    for (int n = 0; n < SHIFTS; n++) begin
      // a falling-edge flop takes its bit at this edge, so the cells are read a little after it
      if (n == LONGEST) begin
        #1;
        check_cells(n);
      end
      check_outputs(n);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][n];
      end
      @(negedge clk);
    end
    check_outputs(SHIFTS);

    failing = 0;
    matched = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (output_mismatches[c] > 0 || cell_mismatches[c] > 0) begin
        failing++;
        $display("fail: chain %0d: %s", c, diagnosis(c));
      end else if (measured_length(c, chain_invert[c]) == chain_length[c]) begin
        matched++;
      end
    end

    $display("info: %0d chains, %0d cells shifted, %0d shift cycles at 10 ns, %0d chain outputs compared", CHAINS, CELLS,
             SHIFTS, compared);
    $display("info: %0d chains with the listed length and polarity at scan_out and every cell in its listed place, longest %0d",
             matched, LONGEST);
    if (failing == 0 && matched == CHAINS) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
    end
    $finish(0);
  end
