`timescale 1ns/1ps

module tile_prefetch_tb;

  import tile_model_pkg::*;

  logic         gpu_clk;
  logic         gpu_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         ld_req_valid;
  logic         ld_req_ready;
  logic [2:0]   ld_req_surface;
  logic         ld_rsp_valid;
  logic [143:0] ld_rsp_data;
  logic [1:0]   ld_rsp_status;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [7:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tile_prefetch dut (.*);

  axi_fabric_model fabric (
    .fabric_clk, .fabric_rst_n,
    .axi_arvalid, .axi_arready, .axi_araddr, .axi_arid, .axi_arlen, .axi_arsize,
    .axi_arburst, .axi_arcache, .axi_arprot,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rid, .axi_rresp, .axi_rlast
  );

  loader_model loader (
    .gpu_clk, .gpu_rst_n,
    .ld_req_valid, .ld_req_ready, .ld_req_surface,
    .ld_rsp_valid, .ld_rsp_data, .ld_rsp_status
  );

  // clocks
  real gpu_half_ns;
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    gpu_half_ns = period_ns / 2.0;
    gpu_clk = 1'b0;
    forever #(gpu_half_ns) gpu_clk = ~gpu_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.377;
    forever #0.833 fabric_clk = ~fabric_clk;
  end

  // command driver
  logic [63:0] command_queue[$];
  int command_percent = 100;
  longint commands_accepted;
  bit command_started;
  int command_reset_cycles;
  logic [4:0] plan_bind;

  function automatic logic [63:0] config_packet(int register, int surface, logic [39:0] value);
    return {4'h2, 4'(register), 1'b0, 3'(surface), 12'd0, value};
  endfunction

  function automatic logic [63:0] tile_packet(int x, int y);
    return {4'h1, 36'd0, 12'(y), 12'(x)};
  endfunction

  function automatic void send(logic [63:0] packet);
    command_queue.push_back(packet);
    if (packet[63:60] == PACKET_CONFIG && packet[59:56] == 4'd5) plan_bind = packet[4:0];
    if (packet[63:60] == PACKET_TILE)
      for (int s = 0; s < 5; s++)
        if (plan_bind[s]) loader.plan.push_back(3'(s));
  endfunction

  function automatic void command_accepted(logic [63:0] packet);
    commands_accepted++;
    case (packet[63:60])
      PACKET_TILE: accept_tile(packet);
      PACKET_CONFIG: apply_config(packet);
      PACKET_INVALIDATE: begin
        if (expected_items.size() > 0)
          fail($sformatf("INVALIDATE accepted with %0d tile-surfaces unanswered", expected_items.size()));
        generation++;
      end
      default: ;
    endcase
  endfunction

  function automatic void drive_command();
    if (command_queue.size() > 0 && $urandom_range(99) < command_percent) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_queue[0];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= 64'd0;
    end
  endfunction

  always @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      command_reset_cycles++;
      if ((command_started || command_reset_cycles > 2) && cmd_ready !== 1'b0)
        fail("cmd_ready high while gpu_rst_n is low");
      if (command_reset_cycles > 2) command_started = 1;
      if (command_started) drive_command();
      else cmd_valid <= 1'b0;
    end else if (command_started) begin
      command_reset_cycles = 0;
      if (cmd_valid && cmd_ready === 1'b1) begin
        command_accepted(command_queue.pop_front());
        drive_command();
      end else if (!cmd_valid) begin
        drive_command();
      end
    end
  end

  initial begin
    cmd_valid = 1'b0;
    cmd_data = 64'd0;
    scan_en = 1'b0;
    scan_in = 16'd0;
  end

  // fill bandwidth window
  longint window_start_beats = -1;
  longint window_end_beats = -1;
  realtime window_start_ns;
  realtime window_end_ns;
  bit window_open;
  bit window_closed;

  always @(posedge fabric_clk) begin
    if (window_start_beats >= 0 && !window_open && fabric.line_beats >= window_start_beats) begin
      window_open = 1;
      window_start_ns = fabric.last_line_beat_ns;
      window_start_beats = fabric.line_beats;
    end
    if (window_open && !window_closed && fabric.line_beats >= window_end_beats) begin
      window_closed = 1;
      window_end_ns = fabric.last_line_beat_ns;
      window_end_beats = fabric.line_beats;
    end
  end

  // watchdog
  longint cycle_budget = 200000;
  int stall_limit = 20000;
  longint last_progress_cycle;
  longint last_progress_count;
  longint gpu_cycles;

  always @(posedge gpu_clk) begin
    gpu_cycles++;
    if (responses_seen + commands_accepted + fabric.line_beats != last_progress_count) begin
      last_progress_count = responses_seen + commands_accepted + fabric.line_beats;
      last_progress_cycle = gpu_cycles;
    end
    if (gpu_cycles > cycle_budget)
      fail($sformatf("cycle budget %0d spent with %0d tile-surfaces unanswered", cycle_budget, unanswered()));
    if (gpu_cycles - last_progress_cycle > stall_limit)
      fail($sformatf("no progress for %0d cycles: %0d commands queued, %0d requests planned, %0d unanswered",
                     stall_limit, command_queue.size(), loader.plan.size(), unanswered()));
  end

  // resets
  task automatic gpu_reset(int cycles);
    @(posedge gpu_clk);
    gpu_rst_n <= 1'b0;
    #0.05;
    reset_model();
    command_queue.delete();
    loader.clear_plan();
    plan_bind = 5'd0;
    fabric.gpu_reset_seen($realtime + 2000.0);
    repeat (cycles) @(posedge gpu_clk);
    gpu_rst_n <= 1'b1;
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
  endtask

  task automatic start_resets();
    gpu_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    reset_model();
    repeat (16) @(posedge fabric_clk);
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    @(posedge gpu_clk);
    gpu_rst_n <= 1'b1;
  endtask

  // configuration
  function automatic void configure(logic [39:0] header_base [5], int pitch, logic [4:0] bind_mask);
    for (int s = 0; s < 5; s++) begin
      send(config_packet(0, s, header_base[s]));
      send(config_packet(1, s, clear_base_for(header_base[s])));
      send(config_packet(2, s, 40'(pitch)));
    end
    send(config_packet(3, 0, 40'hE0_0000_0000));
    send(config_packet(4, 0, 40'(pitch)));
    send(config_packet(5, 0, 40'(bind_mask)));
  endfunction

  function automatic void spread_bases(output logic [39:0] header_base [5], input int variant);
    for (int s = 0; s < 5; s++)
      header_base[s] = 40'h01_0000_0000 * (s + 1) + 40'h10_0000_0000 * variant + 40'h1_1C40 * s;
  endfunction

  // a base whose line of tile (0, 0) lands in the given set
  function automatic logic [39:0] base_in_set(logic [39:0] start, logic [5:0] set);
    for (int k = 0; k < 4096; k++)
      if (set_index(start + 40'(k) * 40'd64) == set) return start + 40'(k) * 40'd64;
    return start;
  endfunction

  task automatic wait_done(int quiet_cycles = 300);
    while (command_queue.size() > 0 || loader.plan.size() > 0 || unanswered() > 0 || fabric.bursts.size() > 0)
      @(posedge gpu_clk);
    repeat (quiet_cycles) @(posedge gpu_clk);
    if (unanswered() > 0) fail("requests left unanswered");
  endtask

  task automatic wait_fabric_idle(int cycles);
    while (command_queue.size() > 0 || fabric.idle_cycles < cycles) @(posedge gpu_clk);
  endtask

  function automatic void send_unique_tiles(int first, int count, int row_tiles = 256);
    for (int i = first; i < first + count; i++)
      send(tile_packet(4 * (i % row_tiles), i / row_tiles));
  endfunction

  // runs
  string test;
  int seed;
  logic [39:0] bases [5];

  task automatic run_workload();
    int tiles;
    tiles = 600;
    spread_bases(bases, 0);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, tiles);
    window_start_beats = 1600;
    window_end_beats = tiles * 20 - 800;
    wait_done();
    if (!window_closed) fail("fill window never closed");
    $display("FIGURE fill_mbytes_per_s %0.1f",
             real'(window_end_beats - window_start_beats) * 16.0 / (window_end_ns - window_start_ns) * 1000.0);
  endtask

  task automatic run_hit_burst();
    int burst;
    spread_bases(bases, 1);
    configure(bases, 1024, 5'h1F);
    loader.enabled = 0;
    for (int x = 0; x < 64; x++) send(tile_packet(x, 0));
    wait_fabric_idle(400);
    burst = loader.plan.size();
    loader.flag_requests = burst;
    loader.enabled = 1;
    for (int i = 0; i < 200; i++) send(tile_packet(4 * (i % 256), 2 + i / 256));
    wait_done();
    if (loader.burst_responses != burst) fail($sformatf("%0d of %0d burst responses seen", loader.burst_responses, burst));
    $display("FIGURE hit_latency_cycles %0d", loader.max_hit_latency);
    $display("FIGURE hit_burst_rate_pct %0.1f",
             real'(loader.burst_responses) * 100.0 / real'(loader.burst_last - loader.burst_first + 1));
  endtask

  task automatic run_gpu_reset();
    spread_bases(bases, 2);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 120);
    repeat (1500) @(posedge gpu_clk);
    gpu_reset(6);
    send(config_packet(5, 0, 40'h1F));
    send(tile_packet(5, 3));
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(200, 60);
    repeat (900) @(posedge gpu_clk);
    gpu_reset(1);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(300, 40);
    wait_done();
  endtask

  task automatic run_fabric_reset();
    spread_bases(bases, 3);
    configure(bases, 1024, 5'h1F);
    for (int x = 0; x < 32; x++) send(tile_packet(x, 0));
    wait_fabric_idle(300);
    loader.request_percent = 30;
    for (int x = 0; x < 32; x++) send(tile_packet(x, 0));
    send_unique_tiles(300, 100);
    repeat (700) @(posedge gpu_clk);
    fabric_reset(5);
    repeat (900) @(posedge gpu_clk);
    fabric_reset(1);
    loader.request_percent = 100;
    send_unique_tiles(500, 60);
    wait_done();
  endtask

  task automatic run_errors();
    spread_bases(bases, 4);
    for (int i = 0; i < 40; i += 7)
      set_error(plist_address_of(4 * i, 0), 2'b10, 4'b0001);
    set_error(40'hE0_0000_0000 + 40'd32 * 40'd4 * 40'd9, 2'b11, 4'b0010);
    for (int i = 3; i < 40; i += 9) set_error(bases[i % 5] + 40'd64 * 40'(i), 2'b10, 4'b0100);
    for (int i = 5; i < 40; i += 11) set_error(clear_base_for(bases[i % 5]) + 40'd8 * 40'(i), 2'b11, 4'b0001);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 40);
    for (int x = 0; x < 24; x++) send(tile_packet(x, 0));
    wait_done();
  endtask

  function automatic logic [39:0] plist_address_of(int x, int y);
    return 40'hE0_0000_0000 + (40'(y) * 40'd1024 + 40'(x)) * 40'd32;
  endfunction

  task automatic run_set_conflict();
    for (int s = 0; s < 5; s++) bases[s] = 40'h40000 * (s + 1) + 40'h20_0000_0000;
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 100);
    wait_done();
    for (int s = 0; s < 5; s++) bases[s] = base_in_set(40'h21_0000_0000 + 40'h1000_0000 * s, 6'd17);
    configure(bases, 1024, 5'h1F);
    send(tile_packet(0, 0));
    send(tile_packet(1, 0));
    send(tile_packet(0, 0));
    for (int s = 0; s < 5; s++) bases[s] = base_in_set(40'h22_0000_0000 + 40'h1000_0000 * s, 6'd17);
    configure(bases, 1024, 5'h1F);
    send(tile_packet(0, 0));
    send(tile_packet(2, 0));
    for (int s = 0; s < 5; s++) bases[s] = base_in_set(40'h21_0000_0000 + 40'h1000_0000 * s, 6'd17);
    configure(bases, 1024, 5'h1F);
    send(tile_packet(3, 0));
    send(tile_packet(0, 0));
    wait_done();
  endtask

  task automatic run_overwrite();
    spread_bases(bases, 5);
    for (int i = 0; i < 200; i += 3) flag_override[plist_address_of(4 * i, 0)] = 5'(i * 7);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 200);
    wait_done();
    spread_bases(bases, 6);
    configure(bases, 1024, 5'h1F);
    for (int x = 0; x < 16; x++) flag_override[plist_address_of(x, 1)] = (x % 2) ? 5'h15 : 5'h0A;
    for (int x = 0; x < 16; x++) send(tile_packet(x, 1));
    wait_done();
    for (int x = 0; x < 16; x++) flag_override[plist_address_of(x, 2)] = 5'h1F;
    flag_override[plist_address_of(1, 2)] = 5'h00;
    loader.enabled = 0;
    for (int x = 0; x < 16; x++) send(tile_packet(x, 2));
    for (int x = 0; x < 16; x++) send(tile_packet(x, 1));
    wait_fabric_idle(300);
    loader.enabled = 1;
    wait_done();
  endtask

  task automatic run_port_rule();
    spread_bases(bases, 7);
    configure(bases, 1024, 5'h1F);
    loader.wrong_percent = 30;
    send_unique_tiles(0, 60);
    for (int x = 0; x < 16; x++) send(tile_packet(x, 3));
    wait_done();
    configure(bases, 1024, 5'h12);
    send_unique_tiles(100, 30);
    wait_done();
    if (status_count[STATUS_REQUEST_ERROR] == 0) fail("no REQUEST_ERROR seen");
  endtask

  task automatic run_config();
    spread_bases(bases, 8);
    configure(bases, 1024, 5'h1F);
    loader.request_percent = 20;
    send_unique_tiles(0, 80);
    spread_bases(bases, 9);
    configure(bases, 512, 5'h0B);
    send(64'h0000_0000_0000_0000);
    send(64'hF123_4567_89AB_CDEF);
    send(config_packet(9, 0, 40'h12345));
    send(config_packet(0, 6, 40'h77_0000_0000));
    send_unique_tiles(0, 60, 128);
    send(config_packet(5, 0, 40'h00));
    send_unique_tiles(70, 4, 128);
    send(config_packet(5, 0, 40'h10));
    send_unique_tiles(80, 20, 128);
    send({4'h3, 60'd0});
    send(config_packet(5, 0, 40'h1F));
    send_unique_tiles(0, 30, 128);
    wait_done();
  endtask

  task automatic run_stall_replay();
    for (int s = 0; s < 5; s++) bases[s] = base_in_set(40'h30_0000_0000 + 40'h1000_0000 * s, 6'd40);
    configure(bases, 1024, 5'h1F);
    loader.request_percent = 8;
    for (int round = 0; round < 6; round++)
      for (int x = 0; x < 12; x++) send(tile_packet((x * 5 + round) % 12, round % 2));
    wait_done();
  endtask

  task automatic run_random();
    int tiles;
    tiles = 0;
    loader.request_percent = 40 + $urandom_range(60);
    loader.wrong_percent = $urandom_range(10);
    fabric.arready_percent = 50 + $urandom_range(50);
    fabric.interleave_percent = $urandom_range(60);
    command_percent = 50 + $urandom_range(50);
    for (int phase = 0; phase < 6; phase++) begin
      spread_bases(bases, 10 + $urandom_range(3));
      configure(bases, 256 + 4 * $urandom_range(64), 5'($urandom_range(31)));
      for (int k = 0; k < 8; k++) begin
        int x;
        int y;
        x = $urandom_range(63);
        y = $urandom_range(7);
        if ($urandom_range(9) == 0) flag_override[plist_address_of(x, y)] = 5'($urandom);
        if ($urandom_range(19) == 0) set_error(plist_address_of(x, y), 2'b10, 4'b0001);
      end
      repeat (40 + $urandom_range(60)) begin
        send(tile_packet($urandom_range(63), $urandom_range(7)));
        tiles++;
      end
      if ($urandom_range(2) == 0) send({4'h3, 60'd0});
      if ($urandom_range(4) == 0) send({4'h7, 60'($urandom)});
    end
    wait_done();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    start_resets();
    repeat (20) @(posedge gpu_clk);
    case (test)
      "workload": run_workload();
      "hit_burst": run_hit_burst();
      "gpu_reset": run_gpu_reset();
      "fabric_reset": run_fabric_reset();
      "errors": run_errors();
      "set_conflict": run_set_conflict();
      "overwrite": run_overwrite();
      "port_rule": run_port_rule();
      "config": run_config();
      "stall_replay": run_stall_replay();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("responses %0d (data %0d, no load %0d, read error %0d, request error %0d) in %0d cycles",
             responses_seen, status_count[0], status_count[1], status_count[2], status_count[3], gpu_cycles);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
