// Scan chain shift check
module scan_chain_check #(
  parameter int CHAINS = 4
) (
  output logic shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 5.0;
  localparam int WINDOW = 64;
  localparam int PROGRESS_CYCLES = 1000;

  typedef enum {SEARCHING, CONFIRMING, LOCKED, BROKEN} chain_state_t;

  bit stream[CHAINS][$];
  chain_state_t state[CHAINS];
  int length[CHAINS];
  bit parity[CHAINS];
  int confirmed[CHAINS];
  longint checked[CHAINS];
  longint from_second[CHAINS];
  longint mismatches[CHAINS];
  string reason[CHAINS];
  int cycle = 0;
  int seed = 1;
  longint scan_flops = -1;
  longint max_cycles;
  int longest;
  int second_start;
  int second_length;
  longint total_length;
  int delivered;

  // Draw one random bit for each chain
  function automatic void draw_bits();
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain].push_back(1'($urandom));
    end
  endfunction

  // Drive the bits of one cycle
  function automatic void drive(int index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][index];
    end
  endfunction

  // Judge a chain's output after a number of shift edges
  // Every flop starts unknown, so the first known bit at scan_out gives the chain's length, and the
  // bits that follow confirm it and its inversion.
  function automatic void observe(int chain, logic value, int second_start);
    bit expected;
    case (state[chain])
      SEARCHING: begin
        if (value !== 1'bx && value !== 1'bz) begin
          if (cycle == 0) begin
            state[chain] = BROKEN;
            reason[chain] = $sformatf("scan_out[%0d] is %b before any shift edge", chain, value);
          end else begin
            length[chain] = cycle;
            parity[chain] = value ^ stream[chain][0];
            confirmed[chain] = 1;
            state[chain] = CONFIRMING;
            $display("[cycle %0d] chain %0d: first known bit, length %0d, %s", cycle, chain, cycle,
                     parity[chain] ? "inverting" : "not inverting");
          end
        end
      end
      CONFIRMING, LOCKED: begin
        expected = stream[chain][cycle - length[chain]] ^ parity[chain];
        checked[chain]++;
        if (second_start >= 0 && cycle - length[chain] >= second_start
            && cycle - length[chain] < second_start + second_length) begin
          from_second[chain]++;
        end
        if (value !== expected) begin
          mismatches[chain]++;
          if (state[chain] == CONFIRMING) begin
            state[chain] = BROKEN;
            reason[chain] = $sformatf("bit %0d after the first known one is %b, %b expected", confirmed[chain],
                                      value, expected);
            $display("[cycle %0d] chain %0d: %s", cycle, chain, reason[chain]);
          end else if (mismatches[chain] <= 4) begin
            $display("[cycle %0d] chain %0d: scan_out is %b, %b expected", cycle, chain, value, expected);
          end
        end else if (state[chain] == CONFIRMING) begin
          confirmed[chain]++;
          if (confirmed[chain] == WINDOW) begin
            state[chain] = LOCKED;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // Shift one cycle and sample the outputs before the next edge
  task automatic shift_cycle(int second_start);
    #(PERIOD_NS / 2.0) shift_clk = 1'b1;
    #(PERIOD_NS / 2.0) shift_clk = 1'b0;
    cycle++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      observe(chain, scan_out[chain], second_start);
    end
    if (cycle >= stream[0].size()) begin
      draw_bits();
    end
    drive(cycle);
  endtask

  // Count chains in a state
  function automatic int count_state(chain_state_t wanted);
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (state[chain] == wanted) begin
        total++;
      end
    end
    return total;
  endfunction

  initial begin
    shift_clk = 1'b0;
    scan_in = '0;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < 1) begin
      $display("FAIL no scan flop count given (+scan_flops)");
      $fatal(1, "scan shift check cannot run");
    end
    max_cycles = scan_flops + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = SEARCHING;
    end
    $display("scan shift: %0d chains, %0d scan flops, pattern seeds %0d and %0d, at most %0d cycles to lock",
             CHAINS, scan_flops, seed, seed + 1, max_cycles);

    // Shift the first pattern until every chain has locked
    void'($urandom(seed));
    draw_bits();
    drive(0);
    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      observe(chain, scan_out[chain], -1);
    end
    while (cycle < max_cycles && count_state(SEARCHING) + count_state(CONFIRMING) > 0) begin
      shift_cycle(-1);
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("[cycle %0d] first pattern: %0d chains locked, %0d broken, %0d still unknown", cycle,
                 count_state(LOCKED), count_state(BROKEN), count_state(SEARCHING) + count_state(CONFIRMING));
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (state[chain] == SEARCHING || state[chain] == CONFIRMING) begin
        state[chain] = BROKEN;
        reason[chain] = $sformatf("no stable pattern at scan_out[%0d] after %0d cycles", chain, cycle);
      end
    end
    $display("[cycle %0d] first pattern done: %0d chains locked, %0d broken", cycle, count_state(LOCKED),
             count_state(BROKEN));

    // Shift a second pattern through every chain and compare each bit
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (state[chain] == LOCKED && length[chain] > longest) begin
        longest = length[chain];
      end
    end
    second_start = stream[0].size();
    second_length = longest + WINDOW;
    void'($urandom(seed + 1));
    while (stream[0].size() < second_start + second_length + longest + 1) begin
      draw_bits();
    end
    drive(cycle);
    $display("[cycle %0d] second pattern: %0d bits, then %0d more to flush it", cycle, second_length, longest);
    for (int step = 0; step < second_length + longest; step++) begin
      shift_cycle(second_start);
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("[cycle %0d] second pattern: %0d of %0d cycles", cycle, step + 1, second_length + longest);
      end
    end

    // Report each chain
    total_length = 0;
    delivered = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (state[chain] == LOCKED && mismatches[chain] == 0 && from_second[chain] == second_length) begin
        delivered++;
        total_length += length[chain];
        $display("chain %0d: PASS length %0d, %s, %0d bits compared, all %0d of the second pattern", chain,
                 length[chain], parity[chain] ? "inverting" : "not inverting", checked[chain], from_second[chain]);
      end else if (state[chain] == LOCKED) begin
        $display("chain %0d: FAIL length %0d, %0d of %0d bits differ, %0d of %0d bits of the second pattern seen",
                 chain, length[chain], mismatches[chain], checked[chain], from_second[chain], second_length);
      end else begin
        $display("chain %0d: FAIL %s", chain, reason[chain]);
      end
    end

    // Judge the whole
    if (delivered == CHAINS && total_length != scan_flops) begin
      $display("FAIL the chains hold %0d flops, the netlist has %0d scan flops", total_length, scan_flops);
    end
    $display("scan shift: %0d of %0d chains delivered, %0d flops on them, %0d shift cycles", delivered, CHAINS,
             total_length, cycle);
    if (delivered == CHAINS && total_length == scan_flops) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
