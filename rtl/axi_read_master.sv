module axi_read_master (
  input  logic                         fabric_clk,
  input  logic                         fabric_rst_n,
  input  logic                         scan_en,
  input  logic                         fab_xing_run,
  input  logic                         fab_gpu_flush,
  output logic                         fab_drain_done,
  input  logic                         ar_valid,
  output logic                         ar_ready,
  input  tile_prefetch_pkg::ar_req_t   ar_req,
  output logic                         beat_valid,
  input  logic                         beat_ready,
  output tile_prefetch_pkg::ret_beat_t beat,
  input  logic                         buffer_almost_full,
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  output logic [39:0]                  axi_araddr,
  output logic [7:0]                   axi_arid,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,
  output logic [3:0]                   axi_arcache,
  output logic [2:0]                   axi_arprot,
  input  logic                         axi_rvalid,
  output logic                         axi_rready,
  input  logic [127:0]                 axi_rdata,
  input  logic [7:0]                   axi_rid,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast
);

  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [3:0] CACHE_MODIFIABLE_BUFFERABLE = 4'b0011;
  localparam logic [2:0] PROT_DATA_SECURE_UNPRIVILEGED = 3'b000;

  logic       address_valid;
  logic       address_taken;
  logic       address_accepted;
  logic       ready_register;
  logic       beat_accepted;
  logic       last_accepted;
  logic [7:0] outstanding;

  // read address channel
  assign ar_ready = fab_xing_run && !fab_gpu_flush && (!address_valid || axi_arready);
  assign address_taken = ar_valid && ar_ready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      address_valid <= 1'b0;
    else if (address_taken)
      address_valid <= 1'b1;
    else if (axi_arready)
      address_valid <= 1'b0;
  end

  always_ff @(posedge fabric_clk) begin
    if (address_taken) begin
      axi_araddr <= ar_req.addr;
      axi_arid <= ar_req.id;
      axi_arlen <= ar_req.len;
      axi_arsize <= ar_req.size;
    end
  end

  // Burst, cache and protection are loaded with every address and cleared by
  // reset, so that they stay registers and not constant outputs.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      axi_arburst <= '0;
      axi_arcache <= '0;
      axi_arprot <= '0;
    end
    else if (address_taken) begin
      axi_arburst <= BURST_INCR;
      axi_arcache <= CACHE_MODIFIABLE_BUFFERABLE;
      axi_arprot <= PROT_DATA_SECURE_UNPRIVILEGED;
    end
  end

  // AXI wants arvalid and rready low from the first cycle of reset, so the reset gates them after the register.
  assign axi_arvalid = address_valid && fabric_rst_n;
  assign axi_rready = ready_register && fabric_rst_n;

  // read data channel
  assign beat_accepted = axi_rvalid && axi_rready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      ready_register <= 1'b0;
    else
      ready_register <= fab_gpu_flush || (fab_xing_run && !buffer_almost_full);
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      beat_valid <= 1'b0;
    else if (beat_accepted && !fab_gpu_flush)
      beat_valid <= 1'b1;
    else if (beat_ready || fab_gpu_flush)
      beat_valid <= 1'b0;
  end

  always_ff @(posedge fabric_clk) begin
    if (beat_accepted) begin
      beat.data <= axi_rdata;
      beat.id <= axi_rid;
      beat.resp <= axi_rresp;
      beat.last <= axi_rlast;
    end
  end

  // outstanding bursts
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      address_accepted <= 1'b0;
      last_accepted <= 1'b0;
      outstanding <= '0;
    end
    else begin
      address_accepted <= address_valid && axi_arready;
      last_accepted <= beat_accepted && axi_rlast;
      outstanding <= outstanding + {7'd0, address_accepted} - {7'd0, last_accepted};
    end
  end

  assign fab_drain_done = outstanding == '0 && !address_valid && !address_accepted && !last_accepted;

  // shift loads every register, so the state means nothing until the next reset
  logic shifted;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      shifted <= 1'b0;
    else if (scan_en)
      shifted <= 1'b1;
  end

  // no read starts during a reset handshake or a drain
  no_read_while_stopped: assert property (@(posedge fabric_clk)
    !fabric_rst_n || scan_en || shifted || !address_taken || fab_xing_run && !fab_gpu_flush);

endmodule
