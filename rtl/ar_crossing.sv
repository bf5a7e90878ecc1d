module ar_crossing (
  input  logic                       gpu_clk,
  input  logic                       scan_en,
  input  logic                       gpu_xing_clear,
  input  logic                       gpu_xing_run,
  input  logic                       push_valid,
  output logic                       push_ready,
  input  tile_prefetch_pkg::ar_req_t push_req,
  input  logic                       fabric_clk,
  input  logic                       fab_xing_clear,
  input  logic                       fab_xing_run,
  output logic                       pop_valid,
  input  logic                       pop_ready,
  output tile_prefetch_pkg::ar_req_t pop_req
);

  tile_prefetch_pkg::ar_req_t entries [0:7];
  tile_prefetch_pkg::ar_req_t head_entry;

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       push;

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       head_valid;
  logic       load;
  logic       pop;

  // gpu half
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push_ready = gpu_xing_run && !full;
  assign push = push_valid && push_ready;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge gpu_clk) begin
    if (gpu_xing_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end
    else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // one clock gate per entry, so the entries need no hold multiplexer
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic                       entry_clk;
    tile_prefetch_pkg::ar_req_t entry;

    clock_gate u_gate (
      .clk         (gpu_clk),
      .enable      (push && write_binary[2:0] == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= push_req;

    assign entries[index] = entry;
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : read_pointer_sync
    sync_bit stage (
      .clk (gpu_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_synced[bit_index])
    );
  end

  // fabric half
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : write_pointer_sync
    sync_bit stage (
      .clk (fabric_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_synced[bit_index])
    );
  end

  assign empty = read_gray == write_gray_synced;
  assign pop_valid = head_valid && fab_xing_run;
  assign pop = pop_valid && pop_ready;
  assign load = fab_xing_run && !empty && (!head_valid || pop);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge fabric_clk) begin
    if (fab_xing_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end
    else if (load) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      head_valid <= 1'b1;
    end
    else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // entries are stable here, because the synchronized write pointer only shows them after they were written
  always_comb begin
    head_entry = '0;
    for (int index = 0; index < 8; index++)
      head_entry |= {$bits(tile_prefetch_pkg::ar_req_t){read_binary[2:0] == 3'(index)}} & entries[index];
  end

  always_ff @(posedge fabric_clk) begin
    if (load)
      pop_req <= head_entry;
  end

endmodule
