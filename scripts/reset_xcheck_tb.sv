`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         gpu_clk = 1'b0;
  logic         gpu_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = 'x;
  logic         ld_req_valid = 1'b0;
  logic         ld_req_ready;
  logic [2:0]   ld_req_surface = 'x;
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
  logic [127:0] axi_rdata = 'x;
  logic [7:0]   axi_rid = 'x;
  logic [1:0]   axi_rresp = 'x;
  logic         axi_rlast = 1'bx;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  tile_prefetch dut (.*);

  always #0.588 gpu_clk = ~gpu_clk;

  initial begin
    #0.377;
    forever #0.833 fabric_clk = ~fabric_clk;
  end

  int gpu_reset_cycles = 1;
  int fabric_reset_cycles = 1;
  int check_cycles = 300;
  int unknowns;
  bit gpu_checking;
  bit fabric_checking;

  // Icarus misreads $isunknown on a concatenation, so every bit is tested on its own
  function automatic bit unknown(logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  function automatic void report(string name, logic value);
    if (unknown(value)) begin
      if (unknowns < 20) $display("XCHECK unknown: %s is %b at %0.3f ns", name, value, $realtime);
      unknowns++;
    end
  endfunction

  // outputs are read 0.1 ns after every edge from the first one that samples its reset low
  always @(posedge gpu_clk) begin
    #0.1;
    if (gpu_checking) begin
      report("cmd_ready", cmd_ready);
      report("ld_req_ready", ld_req_ready);
      report("ld_rsp_valid", ld_rsp_valid);
      for (int bit_index = 0; bit_index < 16; bit_index++)
        report($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
    end
  end

  always @(posedge fabric_clk) begin
    #0.1;
    if (fabric_checking) begin
      report("axi_arvalid", axi_arvalid);
      report("axi_rready", axi_rready);
    end
  end

  initial begin
    void'($value$plusargs("gpu_reset_cycles=%d", gpu_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    $display("gpu_rst_n low for %0d gpu_clk cycles, fabric_rst_n low for %0d fabric_clk cycles, inputs unknown where the interface allows",
             gpu_reset_cycles, fabric_reset_cycles);
    fork
      begin
        @(posedge gpu_clk);
        gpu_checking = 1;
        repeat (gpu_reset_cycles - 1) @(posedge gpu_clk);
        #0.2;
        gpu_rst_n = 1'b1;
      end
      begin
        @(posedge fabric_clk);
        fabric_checking = 1;
        repeat (fabric_reset_cycles - 1) @(posedge fabric_clk);
        #0.2;
        fabric_rst_n = 1'b1;
      end
    join
    repeat (check_cycles) @(posedge gpu_clk);
    #0.5;
    if (unknowns > 0) begin
      $display("XCHECK FAIL: %0d unknown samples of control outputs", unknowns);
      $finish;
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
