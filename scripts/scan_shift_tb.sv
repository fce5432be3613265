// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int REPORTED = 4;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Hold shift mode, with every functional input low
  pdr dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .save_valid(1'b0),
    .save_data('0),
    .fill_valid(1'b0),
    .fill_taken(1'b0),
    .fill_tag('0),
    .fill_data('0),
    .tap_valid(1'b0),
    .tap_first(1'b0),
    .tap_data('0),
    .drain_valid(1'b0),
    .drain_data('0),
    .reissue_ready(1'b0),
    .img_awready(1'b0),
    .img_wready(1'b0),
    .img_bvalid(1'b0),
    .img_bresp('0)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int flush_value [CHAINS];
  bit stream [CHAINS][$];

  // Read the traced length and parity of each chain
  task automatic read_table(string path);
    int file;
    int rows;
    string line;
    int chain;
    int chain_length;
    int inversions;
    int chain_parity;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open chain table %s", path);
    end
    rows = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) begin
        break;
      end
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d", chain, chain_length, inversions, chain_parity) != 4
          || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_parity != inversions % 2) begin
        $fatal(1, "scan shift: unparsed chain table line: %s", line);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "scan shift: chain table %s has %0d chains, the design %0d", path, rows, CHAINS);
    end
  endtask

  initial begin
    string table_path;
    int longest;
    int flush;
    int random_bits;
    int cycles;
    int failed;
    bit [31:0] state;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan shift: no +chains=TABLE");
    end
    read_table(table_path);
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Build each chain's input: a flush of zeros, a pseudo-random run of twice
    // the longest chain, and zeros again until the last random bit is out
    flush = longest;
    random_bits = 2 * longest + 64;
    cycles = flush + random_bits + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle >= flush && cycle < flush + random_bits) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[chain].push_back(state[0]);
        end else begin
          stream[chain].push_back(1'b0);
        end
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      flush_value[chain] = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns",
             CHAINS, longest, cycles, PERIOD);

    // Drive each bit after the falling edge and compare the output before the
    // next one. The bit that entered at edge e leaves the last flop after
    // edge e + length - 1.
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = edge_count - length[chain];
        if (entered >= 0) begin
          expected = stream[chain][entered] ^ parity[chain][0];
          if (entered == flush - 1) begin
            flush_value[chain] = scan_out[chain] === 1'b1 ? 1 : scan_out[chain] === 1'b0 ? 0 : -1;
          end
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED) begin
              $display("scan shift: chain %0d, bit %0d: scan_out is %b, expected %b",
                       chain, entered, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = stream[chain][edge_count];
      end
      if (edge_count % 1000 == 0 && edge_count > 0) begin
        failed = 0;
        foreach (mismatches[chain]) begin
          failed += mismatches[chain] > 0;
        end
        $display("scan shift: cycle %0d of %0d, %0d chains with mismatches", edge_count, cycles, failed);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit passed;
      passed = mismatches[chain] == 0 && checked[chain] >= cycles - length[chain] - 1;
      $display("scan shift: chain %2d: %5d flops, parity %0d, flush reads %2d, %5d bits checked, %0d mismatches: %s",
               chain, length[chain], parity[chain], flush_value[chain], checked[chain],
               mismatches[chain], passed ? "pass" : "FAIL");
      failed += !passed;
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
