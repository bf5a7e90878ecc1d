`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;

  logic         gpu_clk = 1'b0;
  logic         gpu_rst_n = 1'b1;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         ld_req_valid = 1'b0;
  logic         ld_req_ready;
  logic [2:0]   ld_req_surface = '0;
  logic         ld_rsp_valid;
  logic [143:0] ld_rsp_data;
  logic [1:0]   ld_rsp_status;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [7:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tile_prefetch dut (.*);

  // Both clocks shift from one tester edge.
  always #(PERIOD_NS / 2) gpu_clk = ~gpu_clk;
  always #(PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  int lengths [CHAINS];
  int longest;
  int cycles;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failed;
  logic [MAX_CYCLES-1:0] pattern [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN SHIFT FAIL: no +length%0d", chain);
        $fatal(1);
      end
      lengths[chain] = length;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    // stimulus
    // A pseudo-random sequence of its own for each chain, so that a chain
    // shifted into another one shows up as well.
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];

    // Edge e takes bit e into the first flop, and the last flop of a chain
    // of length L shows bit e - L + 1 after it, inverted when L is odd
    // because every SDFH drives QN.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge gpu_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = edge_index - lengths[chain] + 1;
        if (source >= 0) begin
          expected = pattern[chain][source] ^ lengths[chain][0];
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan_out[%0d] after edge %0d is %b, expected %b", chain, edge_index, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        if (edge_index + 1 < cycles) scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      compared = cycles - lengths[chain] + 1;
      $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d", chain, lengths[chain], compared, mismatches[chain], unknowns[chain]);
      if (mismatches[chain] || unknowns[chain]) failed++;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d chains", failed);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
