// Scan shift testbench for one level's routed netlist, in mode shift.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime SHIFT_PERIOD = 10.0;  // 100 MHz

  // CLOCKS AND TEST CONTROLS
  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    pclk = ~pclk;
  end

`ifdef SCAN_APB_CLOCK
  `SCAN_TOP dut (
    .clk       (clk),
    .pclk      (pclk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_TOP dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  int path_flops [CHAINS];
  bit listed [CHAINS];

  task automatic read_table(string file);
    int channel;
    string line;
    int chain;
    int chain_length;
    int chain_inverted;
    int chain_flops;
    channel = $fopen(file, "r");
    if (channel == 0) begin
      $fatal(1, "scan shift: cannot open chain table %s", file);
    end
    while ($fgets(line, channel)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d", chain, chain_length, chain_inverted, chain_flops) != 4) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan shift: chain table names chain %0d, the level has %0d", chain, CHAINS);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      path_flops[chain] = chain_flops;
      listed[chain] = 1'b1;
    end
    $fclose(channel);
  endtask

  // SHIFT
  // Bit t of a chain's pattern is driven before rising edge t + 1 and must leave the chain's
  // output length cycles later, inverted where the path holds an odd number of inversions.
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  function automatic int mismatches(int chain, int offset, bit invert, int bits);
    int count = 0;
    for (int t = 0; t < bits; t++) begin
      if (seen[t + offset][chain] !== (sent[t][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string table_file;
    int seed;
    int longest;
    int pattern_bits;
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan shift: no chain table (+chains=FILE)");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_table(table_file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $fatal(1, "scan shift: chain %0d is missing from the chain table", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_bits = longest;

    scan_in = '0;
    for (int t = 0; t < longest + pattern_bits; t++) begin
      logic [CHAINS-1:0] bits;
      @(negedge clk);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = $urandom() & 1;
      end
      sent.push_back(bits);
      scan_in = bits;
    end
    @(negedge clk);
    seen.push_back(scan_out);

    // CHECK
    // A failing chain is also searched for the length at which its output does follow its input.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = mismatches(chain, length[chain], inverted[chain], pattern_bits);
      if (wrong == 0) begin
        $display("scan shift: chain %0d passes, %0d flops%s", chain, length[chain],
                 inverted[chain] ? ", inverted" : "");
      end else begin
        string found;
        found = "the output follows the input at no length";
        for (int offset = 1; offset <= longest; offset++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (mismatches(chain, offset, invert[0], pattern_bits) == 0) begin
              found = $sformatf("the output follows the input at length %0d%s", offset,
                                invert ? ", inverted" : "");
            end
          end
        end
        $error("scan shift: chain %0d fails: %0d of %0d bits differ at the reported length %0d (%s); %s",
               chain, wrong, pattern_bits, length[chain],
               path_flops[chain] < 0 ? "no single path in the netlist"
                                     : $sformatf("netlist path of %0d flops", path_flops[chain]),
               found);
        failed++;
      end
    end

    if (failed > 0) begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, longest + pattern_bits);
    end
    $finish;
  end

endmodule
