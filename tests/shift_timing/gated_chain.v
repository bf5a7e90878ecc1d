module tile_prefetch (
  input          gpu_clk,
  input          gpu_rst_n,
  input          fabric_clk,
  input          fabric_rst_n,
  input          cmd_valid,
  output         cmd_ready,
  input  [63:0]  cmd_data,
  input          ld_req_valid,
  output         ld_req_ready,
  input  [2:0]   ld_req_surface,
  output         ld_rsp_valid,
  output [143:0] ld_rsp_data,
  output [1:0]   ld_rsp_status,
  output         axi_arvalid,
  input          axi_arready,
  output [39:0]  axi_araddr,
  output [7:0]   axi_arid,
  output [7:0]   axi_arlen,
  output [2:0]   axi_arsize,
  output [1:0]   axi_arburst,
  output [3:0]   axi_arcache,
  output [2:0]   axi_arprot,
  input          axi_rvalid,
  output         axi_rready,
  input  [127:0] axi_rdata,
  input  [7:0]   axi_rid,
  input  [1:0]   axi_rresp,
  input          axi_rlast,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);
  wire gated_clock, first_qn, second_qn, lockup_q, fabric_qn;

  ICGx1_ASAP7_75t_L gate (.CLK(gpu_clk), .ENA(cmd_valid), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_L first (.CLK(gated_clock), .D(cmd_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn));
  SDFHx1_ASAP7_75t_L second (.CLK(gated_clock), .D(cmd_data[1]), .SE(scan_en), .SI(first_qn), .QN(second_qn));
  DLLx1_ASAP7_75t_L lockup (.CLK(gated_clock), .D(second_qn), .Q(lockup_q));
  SDFHx1_ASAP7_75t_L fabric (.CLK(fabric_clk), .D(axi_rvalid), .SE(scan_en), .SI(lockup_q), .QN(fabric_qn));
  assign scan_out[0] = fabric_qn;
endmodule
