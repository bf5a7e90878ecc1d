module return_crossing (
  input  logic                         fabric_clk,
  input  logic                         scan_en,
  input  logic                         fab_xing_clear,
  input  logic                         fab_xing_run,
  input  logic                         push_valid,
  output logic                         push_ready,
  input  tile_prefetch_pkg::ret_beat_t push_beat,
  output logic                         almost_full,
  input  logic                         gpu_clk,
  input  logic                         gpu_xing_clear,
  input  logic                         gpu_xing_run,
  output logic                         pop_valid,
  input  logic                         pop_ready,
  output tile_prefetch_pkg::ret_beat_t pop_beat
);

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    for (int bit_index = 0; bit_index < 7; bit_index++)
      gray_to_binary[bit_index] = ^(gray >> bit_index);
  endfunction

  // id, response and last of every slot
  logic [10:0] side [0:63];

  logic [6:0]  write_binary;
  logic [6:0]  write_binary_next;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray_synced;
  logic [6:0]  read_binary_synced;
  logic [6:0]  used;
  logic        full;
  logic        push;

  logic [6:0]  read_binary;
  logic [6:0]  read_binary_next;
  logic [6:0]  read_gray;
  logic [6:0]  write_gray_synced;
  logic        empty;
  logic        issue;
  logic        in_flight;
  logic [10:0] flight_side;
  logic [63:0] read_low;
  logic [63:0] read_high;
  logic        pop;

  tile_prefetch_pkg::ret_beat_t queue [0:2];
  tile_prefetch_pkg::ret_beat_t arriving;
  logic [2:0] queue_valid;
  logic [2:0] shifted_valid;
  logic [2:0] place;

  // fabric half
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : read_pointer_sync
    sync_bit stage (
      .clk (fabric_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_synced[bit_index])
    );
  end

  always_ff @(posedge fabric_clk) begin
    read_binary_synced <= gray_to_binary(read_gray_synced);
  end

  // The free count lags the gpu side by the synchronizer and one register, so
  // full and almost_full are conservative.
  assign used = write_binary - read_binary_synced;
  assign full = used >= 7'd64;
  assign almost_full = used >= 7'd62;
  assign push_ready = fab_xing_run && !full;
  assign push = push_valid && push_ready;
  assign write_binary_next = write_binary + 7'd1;

  always_ff @(posedge fabric_clk) begin
    if (fab_xing_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end
    else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // one clock gate per side entry, so the entries need no hold multiplexer
  for (genvar index = 0; index < 64; index++) begin : g_side
    logic        side_clk;
    logic [10:0] entry;

    clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      (push && write_binary[5:0] == 6'(index)),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk)
      entry <= {push_beat.id, push_beat.resp, push_beat.last};

    assign side[index] = entry;
  end

  // beat data, low and high halves
  sram_64x64_2clk data_low (
    .wclk  (fabric_clk),
    .we    (push),
    .waddr (write_binary[5:0]),
    .wdata (push_beat.data[63:0]),
    .rclk  (gpu_clk),
    .re    (issue),
    .raddr (read_binary[5:0]),
    .rdata (read_low)
  );

  sram_64x64_2clk data_high (
    .wclk  (fabric_clk),
    .we    (push),
    .waddr (write_binary[5:0]),
    .wdata (push_beat.data[127:64]),
    .rclk  (gpu_clk),
    .re    (issue),
    .raddr (read_binary[5:0]),
    .rdata (read_high)
  );

  // gpu half
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : write_pointer_sync
    sync_bit stage (
      .clk (gpu_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_synced[bit_index])
    );
  end

  // A read is issued only while the output queue has room for it whatever the
  // consumer does, so pop_ready never reaches the macro pins. Three entries
  // keep one beat a cycle flowing past the read latency.
  assign empty = read_gray == write_gray_synced;
  assign issue = gpu_xing_run && !empty && !queue_valid[2] && !(queue_valid[1] && in_flight);
  assign read_binary_next = read_binary + 7'd1;

  always_ff @(posedge gpu_clk) begin
    if (gpu_xing_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end
    else if (issue) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  logic [63:0] read_hot;
  logic [10:0] read_side;

  assign read_hot = 64'd1 << read_binary[5:0];

  always_comb begin
    read_side = '0;
    for (int index = 0; index < 64; index++)
      read_side |= {11{read_hot[index]}} & side[index];
  end

  always_ff @(posedge gpu_clk) begin
    if (issue)
      flight_side <= read_side;
  end

  // output queue
  assign pop_valid = queue_valid[0] && gpu_xing_run;
  assign pop = pop_valid && pop_ready;
  assign pop_beat = queue[0];
  assign arriving = {read_high, read_low, flight_side};

  always_comb begin
    if (pop)
      shifted_valid = {1'b0, queue_valid[2:1]};
    else
      shifted_valid = queue_valid;
    place[0] = in_flight && !shifted_valid[0];
    place[1] = in_flight && shifted_valid[0] && !shifted_valid[1];
    place[2] = in_flight && shifted_valid[1] && !shifted_valid[2];
  end

  always_ff @(posedge gpu_clk) begin
    if (gpu_xing_clear) begin
      in_flight <= 1'b0;
      queue_valid <= '0;
    end
    else begin
      in_flight <= issue;
      queue_valid <= shifted_valid | place;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (place[0])
      queue[0] <= arriving;
    else if (pop)
      queue[0] <= queue[1];
    if (place[1])
      queue[1] <= arriving;
    else if (pop)
      queue[1] <= queue[2];
    if (place[2])
      queue[2] <= arriving;
  end

endmodule
