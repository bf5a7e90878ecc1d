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
    .fabric_clk, .fabric_rst_n, .gpu_rst_n,
    .axi_arvalid, .axi_arready, .axi_araddr, .axi_arid, .axi_arlen, .axi_arsize,
    .axi_arburst, .axi_arcache, .axi_arprot,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rid, .axi_rresp, .axi_rlast
  );

  loader_model loader (
    .gpu_clk, .gpu_rst_n, .fabric_rst_n,
    .ld_req_valid, .ld_req_ready, .ld_req_surface,
    .ld_rsp_valid, .ld_rsp_data, .ld_rsp_status
  );

  // clocks, parked low while their periods change
  real period_ns;
  real fabric_period_ns = 1.666;
  real fabric_phase_ns = 0.377;
  real gpu_half_ns;
  real fabric_half_ns;
  bit clocks_parked;
  bit gpu_clk_parked;
  bit fabric_clk_parked;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    gpu_half_ns = period_ns / 2.0;
    gpu_clk = 1'b0;
    forever begin
      #(gpu_half_ns) gpu_clk = ~gpu_clk;
      if (!gpu_clk && clocks_parked) begin
        gpu_clk_parked = 1;
        wait (!clocks_parked);
        gpu_clk_parked = 0;
      end
    end
  end

  initial begin
    fabric_half_ns = fabric_period_ns / 2.0;
    fabric_clk = 1'b0;
    #(fabric_phase_ns);
    forever begin
      #(fabric_half_ns) fabric_clk = ~fabric_clk;
      if (!fabric_clk && clocks_parked) begin
        fabric_clk_parked = 1;
        wait (!clocks_parked);
        fabric_clk_parked = 0;
      end
    end
  end

  // both clocks restart together, so equal periods give common edges
  task automatic set_clock_periods(real gpu_period_ns, real fabric_clk_period_ns);
    clocks_parked = 1;
    wait (gpu_clk_parked && fabric_clk_parked);
    gpu_half_ns = gpu_period_ns / 2.0;
    fabric_half_ns = fabric_clk_period_ns / 2.0;
    clocks_parked = 0;
  endtask

  always @(negedge gpu_clk) cycle++;

  // command stream
  logic [63:0] command_queue[$];
  int command_percent = 100;
  bit command_hold;
  longint commands_accepted;
  logic [4:0] plan_bind;
  bit invalidate_waiting;
  bit started;
  bit gpu_reset_sampled;
  longint first_access_cycle = -1;

  // command port handshake timing
  bit handshake_before;
  bit ready_before;
  int config_tiles = -1;
  longint config_cycle;
  longint config_wait_cycles;
  int handshake_spacing;
  longint spaced_cycle = -1;
  int spaced_handshakes;

  // set from scan shift until the first gpu_clk edge of the reset after it
  bit ports_unchecked;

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

  // the cache is empty once the packet behind an INVALIDATE is taken, so memory may change then
  function automatic void command_accepted(logic [63:0] packet);
    commands_accepted++;
    if (invalidate_waiting) begin
      if (expected_items.size() > 0)
        fail($sformatf("packet behind an INVALIDATE taken with %0d tile-surfaces unanswered", expected_items.size()));
      foreach (fabric.bursts[b])
        if (fabric.bursts[b].kind != KIND_PLIST && !fabric.bursts[b].old)
          fail($sformatf("packet behind an INVALIDATE taken while the read of %h is outstanding", fabric.bursts[b].address));
      generation++;
      invalidate_waiting = 0;
    end
    case (packet[63:60])
      PACKET_TILE: accept_tile(packet);
      PACKET_CONFIG: apply_config(packet);
      PACKET_INVALIDATE: invalidate_waiting = 1;
      default: ;
    endcase
  endfunction

  // A packet behind a CONFIG is taken only once the CONFIG has taken effect, which needs the primitive-list
  // header of every earlier tile. With handshake_spacing set, the block is idle and every packet takes effect
  // in the cycle after its handshake, so the next one, already valid, is taken exactly that many cycles later.
  function automatic void handshake_timing(logic [3:0] packet_type);
    if (config_tiles >= 0) begin
      for (int t = 0; t < config_tiles && t < tiles.size(); t++)
        if (!tiles[t].header_done)
          fail($sformatf("packet taken %0d cycles after a CONFIG, while the primitive-list header of tile %0d (x %0d, y %0d) accepted before it has not returned",
                         cycle - config_cycle, t, tiles[t].x, tiles[t].y));
      config_wait_cycles = cycle - config_cycle;
    end
    config_tiles = -1;
    if (packet_type == PACKET_CONFIG) begin
      config_tiles = tiles.size();
      config_cycle = cycle;
    end
    if (handshake_spacing > 0) begin
      if (spaced_cycle >= 0 && cycle - spaced_cycle != handshake_spacing)
        fail($sformatf("on an idle block a packet held on the bus was taken %0d cycles after the one before it, not %0d",
                       cycle - spaced_cycle, handshake_spacing));
      spaced_cycle = cycle;
      spaced_handshakes++;
    end
  endfunction

  function automatic void drive_command();
    if (!command_hold && command_queue.size() > 0 && $urandom_range(99) < command_percent) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_queue[0];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= 64'd0;
    end
  endfunction

  always @(posedge gpu_clk) begin
    if (gpu_rst_n === 1'b0) started = 1;

    // scan_out carries each chain's last flop once the chains are stitched
    if (started)
      foreach (scan_out[index])
        if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1) fail($sformatf("scan_out[%0d] unknown", index));

    if (ports_unchecked) begin
      gpu_reset_sampled = gpu_rst_n === 1'b0;
      handshake_before = 0;
      ready_before = 0;
    end else if (started) begin
      if (gpu_reset_sampled && (cmd_ready !== 1'b0 || ld_req_ready !== 1'b0 || ld_rsp_valid !== 1'b0))
        fail($sformatf("cmd_ready %b ld_req_ready %b ld_rsp_valid %b while gpu_clk is in reset",
                       cmd_ready, ld_req_ready, ld_rsp_valid));
      if (!gpu_reset_sampled && handshake_before && cmd_ready === 1'b1)
        fail("cmd_ready high in the cycle after a handshake, before the packet in the register can have taken effect");
      if (!gpu_reset_sampled && ready_before && !handshake_before && cmd_ready === 1'b0)
        fail("cmd_ready fell without a handshake");
      gpu_reset_sampled = gpu_rst_n === 1'b0;
      if (gpu_reset_sampled) begin
        config_tiles = -1;
        spaced_cycle = -1;
      end
      handshake_before = cmd_valid && cmd_ready === 1'b1;
      ready_before = cmd_ready === 1'b1;
      if (handshake_before) handshake_timing(command_queue[0][63:60]);
      if (cmd_ready !== 1'b0 && cmd_ready !== 1'b1) fail("cmd_ready unknown");
      if (cmd_valid && cmd_ready === 1'b1) begin
        command_accepted(command_queue.pop_front());
        if (first_access_cycle >= 0) begin
          $display("first packet after the gpu_clk reset taken %0d cycles after it was presented", cycle - first_access_cycle);
          if (cycle - first_access_cycle > 3) fail("the first packet after a gpu_clk reset was not taken at once");
          first_access_cycle = -1;
        end
        drive_command();
      end else if (!cmd_valid || command_hold) begin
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

  // fill bandwidth window, in header-line beats
  longint window_first_beat = -1;
  longint window_last_beat = -1;
  realtime window_start_ns;
  realtime window_end_ns;
  longint window_start_beats;
  longint window_end_beats;
  bit window_open;
  bit window_closed;
  longint window_fabric_cycles;
  longint window_beats;
  longint window_rready_low;

  always @(posedge fabric_clk) begin
    if (window_first_beat >= 0 && !window_open && fabric.line_beats >= window_first_beat) begin
      window_open = 1;
      window_start_ns = fabric.last_line_beat_ns;
      window_start_beats = fabric.line_beats;
    end
    if (window_open && !window_closed) begin
      window_fabric_cycles++;
      if (axi_rvalid && axi_rready) window_beats++;
      if (!axi_rready) window_rready_low++;
    end
    if (window_open && !window_closed && fabric.line_beats >= window_last_beat) begin
      window_closed = 1;
      window_end_ns = fabric.last_line_beat_ns;
      window_end_beats = fabric.line_beats;
    end
  end

  // watchdog
  longint cycle_budget = 120000;
  int stall_limit = 6000;
  longint last_progress_cycle;
  longint last_progress_count;

  always @(posedge gpu_clk) begin
    longint progress;
    progress = responses_seen + commands_accepted + fabric.beats_returned + fabric.ar_count;
    if (progress != last_progress_count) begin
      last_progress_count = progress;
      last_progress_cycle = cycle;
    end
    if (cycle > cycle_budget)
      fail($sformatf("cycle budget %0d spent with %0d tile-surfaces unanswered", cycle_budget, unanswered()));
    if (cycle - last_progress_cycle > stall_limit)
      fail($sformatf("no progress for %0d cycles: %0d commands queued, %0d requests planned, %0d unanswered, %0d reads outstanding",
                     stall_limit, command_queue.size(), loader.plan.size(), unanswered(), fabric.bursts.size()));
  end

  // resets

  // Stimulus from tasks changes 0.1 ns after a clock edge, so that no edge samples it half applied. The bench
  // drops its requests with the reset, as the front end and loader reset with gpu_clk. Responses sampled in the
  // first reset cycle still count, because the block first sees the reset at that edge.
  task automatic gpu_reset(int cycles, logic [63:0] first_packets[$]);
    @(posedge gpu_clk);
    #0.1;
    gpu_rst_n = 1'b0;
    command_hold = 1;
    loader.hold = 1;
    cmd_valid = 1'b0;
    cmd_data = 64'd0;
    loader.ld_req_valid = 1'b0;
    command_queue.delete();
    loader.clear_plan();
    plan_bind = 5'd0;
    repeat (cycles) @(posedge gpu_clk);
    #0.1;
    gpu_rst_n = 1'b1;
    command_hold = 0;
    loader.hold = 0;
    foreach (first_packets[k]) send(first_packets[k]);
    if (command_queue.size() > 0) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0];
      first_access_cycle = cycle;
    end
    if (loader.plan.size() > 0 && loader.enabled) begin
      loader.ld_req_valid = 1'b1;
      loader.ld_req_surface = loader.plan[0];
      loader.wrong_now = 0;
      loader.hit_now = 0;
    end
    if (cycles == 1) begin
      @(posedge gpu_clk);
      #0.1;
    end
    reset_epoch();
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic start_resets();
    gpu_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    reset_epoch();
    repeat (16) @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    @(posedge gpu_clk);
    #0.1;
    gpu_rst_n = 1'b1;
  endtask

  // configuration
  logic [39:0] bases [5];

  function automatic void configure(logic [39:0] header_base [5], int pitch, logic [4:0] bind_mask,
                                    logic [39:0] plist_base = PLIST_BASE);
    for (int s = 0; s < 5; s++) begin
      send(config_packet(0, s, header_base[s]));
      send(config_packet(1, s, clear_base_for(header_base[s])));
      send(config_packet(2, s, 40'(pitch)));
    end
    send(config_packet(3, 0, plist_base));
    send(config_packet(4, 0, 40'(pitch)));
    send(config_packet(5, 0, 40'(bind_mask)));
  endfunction

  function automatic void spread_bases(output logic [39:0] header_base [5], input int variant);
    for (int s = 0; s < 5; s++)
      header_base[s] = 40'h02_0000_0000 * 40'(variant) + 40'h0_4000_0000 * 40'(s + 1) + 40'h1_1C40 * 40'(s);
  endfunction

  // a header base at or above start that puts the line of tile (x, y) in the given set
  function automatic logic [39:0] base_in_set(logic [39:0] start, logic [5:0] set, int x = 0, int y = 0,
                                              int pitch = 1024);
    logic [39:0] offset;
    offset = (40'(y) * 40'(pitch) + 40'(x & ~3)) * 40'd16;
    for (int k = 0; k < 4096; k++)
      if (set_index(start + 40'(k) * 40'd64 + offset) == set) return start + 40'(k) * 40'd64;
    fail("no base found for the set");
    return start;
  endfunction

  // a header base that puts tile (x_first, y) in one set and tile (x_second, y) in another
  function automatic logic [39:0] base_for_pair(logic [39:0] start, int x_first, int x_second, int y,
                                                logic [5:0] set_first, logic [5:0] set_second, int pitch = 1024);
    logic [39:0] first;
    logic [39:0] second;
    first = (40'(y) * 40'(pitch) + 40'(x_first & ~3)) * 40'd16;
    second = (40'(y) * 40'(pitch) + 40'(x_second & ~3)) * 40'd16;
    for (int k = 0; k < 65536; k++)
      if (set_index(start + 40'(k) * 40'd64 + first) == set_first && set_index(start + 40'(k) * 40'd64 + second) == set_second)
        return start + 40'(k) * 40'd64;
    fail("no base found for the pair of sets");
    return start;
  endfunction

  // a 4 KB aligned header base whose line number folds to the given set, so that tile index i adds i to the set
  function automatic logic [39:0] folded_base(logic [39:0] start, logic [5:0] set);
    for (int m = 0; m < 65536; m++)
      if (set_index(start + 40'(m) * 40'd4096) == set) return start + 40'(m) * 40'd4096;
    fail("no folded base found");
    return start;
  endfunction

  function automatic void send_unique_tiles(int first, int count, int y0 = 0);
    for (int i = first; i < first + count; i++)
      send(tile_packet(4 * (i % 256), y0 + i / 256));
  endfunction

  task automatic wait_commands();
    while (command_queue.size() > 0) @(posedge gpu_clk);
  endtask

  task automatic wait_done(int quiet_cycles = 200);
    while (command_queue.size() > 0 || loader.plan.size() > 0 || unanswered() > 0 || fabric.bursts.size() > 0)
      @(posedge gpu_clk);
    repeat (quiet_cycles) @(posedge gpu_clk);
    if (unanswered() > 0 || loader.plan.size() > 0) fail("requests left unanswered");
  endtask

  // the first reads of newly sent tiles reach the port within about 20 cycles
  task automatic wait_fabric_idle(int cycles, bit queue_empty = 1);
    while (queue_empty && command_queue.size() > 0) @(posedge gpu_clk);
    repeat (60) @(posedge gpu_clk);
    while (fabric.idle_cycles < cycles) @(posedge gpu_clk);
  endtask

  function automatic int tile_index_of(logic [39:0] plist);
    for (int t = tiles.size() - 1; t >= 0; t--) if (tiles[t].plist == plist) return t;
    return 0;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge gpu_clk);
  endtask

  function automatic logic [39:0] plist_of(int x, int y, logic [39:0] plist_base = PLIST_BASE);
    return plist_base + (40'(y) * 40'd1024 + 40'(x)) * 40'd32;
  endfunction

  // Every way of every set must still take a new line. Each half puts four new lines in each of 32 sets, and with
  // the loader stopped all 128 must be read; a reference that is never released holds a way and stops the walk.
  int way_checks;

  task automatic check_every_way(string after);
    int overwrite_saved;
    overwrite_saved = overwrite_percent;
    overwrite_percent = 0;
    for (int half = 0; half < 2; half++) begin
      int reads;
      for (int s = 0; s < 4; s++)
        bases[s] = folded_base(40'h60_0000_0000 + 40'h0400_0000 * 40'(s) + 40'h0040_0000 * 40'(2 * way_checks + half),
                               6'(32 * half));
      configure(bases, 1024, 5'b01111, PLIST_BASE + 40'h200_0000);
      wait_commands();
      loader.enabled = 0;
      reads = line_reads_total;
      send_unique_tiles(0, 32);
      wait_fabric_idle(100);
      reads = line_reads_total - reads;
      if (reads != 128)
        fail($sformatf("after %s: %0d of the 128 lines of sets %0d to %0d read with the loader stopped; a way is held",
                       after, reads, 32 * half, 32 * half + 31));
      loader.enabled = 1;
      wait_done(20);
    end
    way_checks++;
    overwrite_percent = overwrite_saved;
    $display("every way of every set takes a new line after %s: checked", after);
  endtask

  // runs
  string test;
  int seed;

  task automatic run_workload();
    int tiles;
    tiles = 480;

    // bursts come whole and oldest first, as the throughput budget assumes; the IDs of successive bursts differ
    fabric.interleave_percent = 0;
    fabric.in_order = 1;
    spread_bases(bases, 1);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, tiles);
    window_first_beat = 1200;
    window_last_beat = tiles * 20 - 600;
    wait_done();
    if (!window_closed) fail("fill window never closed");
    $display("fill window: %0d header-line beats in %0.1f ns, R beats in %0.1f%% and axi_rready low in %0.1f%% of %0d fabric cycles",
             window_end_beats - window_start_beats, window_end_ns - window_start_ns,
             100.0 * real'(window_beats) / real'(window_fabric_cycles), 100.0 * real'(window_rready_low) / real'(window_fabric_cycles),
             window_fabric_cycles);
    $display("FIGURE fill_mbytes_per_s %0.1f",
             real'(window_end_beats - window_start_beats) * 16.0 / (window_end_ns - window_start_ns) * 1000.0);
  endtask

  task automatic run_hit_burst();
    int burst;
    longint beats;
    longint rready_low;
    spread_bases(bases, 2);
    configure(bases, 1024, 5'h1F);
    loader.enabled = 0;
    for (int x = 0; x < 32; x++) send(tile_packet(x, 0));
    wait_fabric_idle(200);
    burst = loader.plan.size();
    beats = fabric.line_beats;
    send_unique_tiles(0, 32, 2);
    while (fabric.line_beats < beats + 48) @(posedge gpu_clk);
    rready_low = fabric.rready_low_cycles;
    loader.hit_requests = burst;
    loader.enabled = 1;
    while (loader.burst_responses < burst && !failed) @(posedge gpu_clk);
    $display("axi_rready low for %0d fabric cycles during the hit burst", fabric.rready_low_cycles - rready_low);
    wait_done();
    if (loader.burst_responses != burst) fail($sformatf("%0d of %0d burst responses seen", loader.burst_responses, burst));
    if (loader.burst_ready_low > 0) $display("ld_req_ready low for %0d cycles within the burst", loader.burst_ready_low);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE hit_burst_rate_pct %0.1f",
             real'(loader.burst_responses) * 100.0 / real'(loader.burst_last - loader.burst_first + 1));
  endtask

  // S5: a reset of gpu_clk alone with reads queued in the AR crossing
  task automatic gpu_reset_with_queued_reads();
    logic [63:0] after[$];
    longint accepted;
    bit waiting;
    spread_bases(bases, 3);
    configure(bases, 1024, 5'b00011);
    wait_commands();
    wait_cycles(20);
    accepted = fabric.ar_count;
    fabric.accept_limit = 1;
    send(tile_packet(8, 0));
    wait_cycles(250);
    waiting = fabric.ar_waiting;
    accepted = fabric.ar_count - accepted;
    spread_bases(bases, 4);
    after.push_back(tile_packet(5, 3));
    after.push_back(config_packet(5, 0, 40'h1F));
    for (int s = 0; s < 5; s++) begin
      after.push_back(config_packet(0, s, bases[s]));
      after.push_back(config_packet(1, s, clear_base_for(bases[s])));
      after.push_back(config_packet(2, s, 40'd1024));
    end
    after.push_back(config_packet(3, 0, PLIST_BASE));
    after.push_back(config_packet(4, 0, 40'd1024));
    after.push_back(tile_packet(8, 0));
    after.push_back(tile_packet(12, 0));
    fork
      gpu_reset(3, after);
      begin
        wait_cycles(40);
        fabric.accept_limit = -1;
      end
    join
    wait_done();
    if (!waiting || accepted != 1)
      fail($sformatf("S5 set-up: %0d reads accepted and %0d waiting at the reset, not 1 and 1", accepted, waiting));
    $display("case S5 (gpu_clk reset with five reads issued, one accepted, one on the bus, three queued): checked");
  endtask

  task automatic run_gpu_reset();
    logic [63:0] after[$];
    gpu_reset_with_queued_reads();

    // mid-traffic, then the same tiles again with memory changed under them
    spread_bases(bases, 5);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 120);
    wait_cycles(1500);
    after = {config_packet(5, 0, 40'h1F)};
    gpu_reset(6, after);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 60);
    wait_cycles(700);

    // one-cycle reset, with a tile in the first cycle after it
    after = {tile_packet(7, 9)};
    gpu_reset(1, after);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 40);
    send_unique_tiles(300, 20);
    wait_done();
    scan_shift_in_flight();
  endtask

  // I3: scan shift with tiles in flight. Both clocks run at 10 ns with common edges, scan_en is high for 200
  // cycles while scan_in changes every cycle, two capture cycles with scan_en low follow, and then both resets.
  // From shift until the reset the ports carry no transfers, so the bench drops its traffic and leaves them
  // unchecked, but no RTL assertion may fire. After the resets the same tiles and new ones must be answered.
  task automatic scan_shift_in_flight();
    int outstanding;
    int open;
    spread_bases(bases, 22);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 20);
    wait_commands();
    wait_cycles(30);
    outstanding = fabric.bursts.size();
    open = unanswered();
    if (outstanding == 0 || open == 0)
      fail($sformatf("I3 set-up: %0d reads outstanding and %0d tile-surfaces unanswered when shift began", outstanding, open));

    command_hold = 1;
    loader.hold = 1;
    cmd_valid = 1'b0;
    cmd_data = 64'd0;
    command_queue.delete();
    loader.clear_plan();
    plan_bind = 5'd0;
    ports_unchecked = 1;
    loader.suspended = 1;
    fabric.suspended = 1;
    set_clock_periods(10.0, 10.0);

    // shift, then capture
    @(posedge gpu_clk);
    #0.1;
    scan_en = 1'b1;
    repeat (200) begin
      scan_in = 16'($urandom);
      @(posedge gpu_clk);
      #0.1;
    end
    scan_en = 1'b0;
    scan_in = 16'd0;
    repeat (2) @(posedge gpu_clk);
    #0.1;

    // both resets, first at the shift period and then at the functional ones
    gpu_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric.suspended = 0;
    reset_epoch();
    @(posedge gpu_clk);
    #0.1;
    ports_unchecked = 0;
    loader.suspended = 0;
    repeat (2) @(posedge gpu_clk);
    set_clock_periods(period_ns, fabric_period_ns);
    repeat (16) @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    @(posedge gpu_clk);
    #0.1;
    gpu_rst_n = 1'b1;
    command_hold = 0;
    loader.hold = 0;

    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 20);
    send_unique_tiles(40, 20);
    wait_done();
    $display("case I3 (200 shift cycles at 10 ns with %0d reads outstanding and %0d tile-surfaces unanswered, two capture cycles, both resets, the same tiles again): checked",
             outstanding, open);
  endtask

  task automatic run_fabric_reset();
    int hits;
    longint beats;
    spread_bases(bases, 6);
    configure(bases, 1024, 5'h1F);
    loader.enabled = 0;
    for (int x = 0; x < 32; x++) send(tile_packet(x, 0));
    wait_fabric_idle(200);
    hits = loader.plan.size();
    beats = fabric.line_beats;
    send_unique_tiles(0, 24, 4);
    while (fabric.line_beats < beats + 30) @(posedge gpu_clk);
    loader.hit_requests = hits;
    fork
      fabric_reset(300);
      begin
        wait_cycles(20);
        loader.enabled = 1;
      end
    join
    send(tile_packet(40, 7));
    if (loader.responses_in_fabric_reset < hits)
      fail($sformatf("%0d of %0d loader hits answered while fabric_clk was in reset", loader.responses_in_fabric_reset, hits));
    $display("loader hits answered during the fabric_clk reset: %0d", loader.responses_in_fabric_reset);
    wait_done();
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);

    loader.request_percent = 30;
    send_unique_tiles(300, 100);
    wait_cycles(700);
    fabric_reset(1);
    send(tile_packet(44, 7));
    wait_cycles(500);
    fabric_reset(5);
    send(tile_packet(48, 7));
    loader.request_percent = 100;
    send_unique_tiles(500, 40);
    wait_done();

    // a header line half received on the gpu side when fabric_clk resets
    for (int round = 0; round < 3; round++) begin
      fabric.partial_held = 0;
      fabric.hold_partial_line = 1;
      send_unique_tiles(600 + 8 * round, 8);
      while (!fabric.partial_held) @(posedge gpu_clk);
      wait_cycles(30);
      fabric_reset(2);
      fabric.hold_partial_line = 0;
      wait_done();
    end
    $display("fabric_clk reset with a header line half received: checked");
    $display("fabric_clk resets applied: %0d", fabric.fabric_resets);
  endtask

  // Errors on the first read only, two lines in each of the 64 sets per batch: the first batch lands in the two
  // lower ways of an empty cache, the second in the two upper ways. Tile 4i + 2 shares each errored line while
  // tile 4i still refers to it, so both get READ_ERROR; once answered the line is dropped, and tile 4i + 3 reads
  // it again and gets its data.
  task automatic errored_line_batches();
    for (int batch = 0; batch < 2; batch++) begin
      for (int s = 0; s < 4; s++)
        bases[s] = folded_base(40'h40_0000_0000 + 40'h0400_0000 * 40'(s) + 40'h4000_0000 * 40'(batch), 6'(32 * (s % 2)));
      bases[4] = bases[0];
      configure(bases, 1024, 5'b01111);
      wait_commands();
      for (int i = 0; i < 32; i++)
        for (int s = 0; s < 4; s++) begin
          logic [39:0] address;
          address = s < 2 ? line_address(settings, 12'(4 * i), 12'd0, s) : clear_address(settings, 12'(4 * i), 12'd0, s);
          set_error(address, 2'b10 + 2'(s % 2), s < 2 ? 4'(1 << (i % 4)) : 4'b0001);
          error_reads[address] = 1;
        end
      loader.enabled = 0;
      for (int i = 0; i < 32; i++) send(tile_packet(4 * i, 0));
      wait_fabric_idle(100);
      for (int i = 0; i < 32; i++) send(tile_packet(4 * i + 2, 0));
      wait_fabric_idle(100);
      loader.enabled = 1;
      wait_done();
      error_resp.delete();
      error_beats.delete();
      for (int i = 0; i < 32; i++) send(tile_packet(4 * i + 3, 0));
      wait_done();
    end
    $display("errored lines in every way of every set shared while referred to, dropped once answered and read again: checked");
  endtask

  task automatic run_errors();
    errored_line_batches();
    spread_bases(bases, 7);
    for (int i = 0; i < 60; i++) begin
      logic [39:0] plist;
      plist = plist_of(4 * i, 0);
      if (i % 7 == 0) begin
        set_error(plist, 2'b10, 4'b0001);
        flag_override[plist] = 5'h1B;
      end
      if (i % 11 == 5) set_error(plist, 2'b11, 4'b0010);
      if (i % 9 == 3) set_error(bases[i % 5] + 40'(i) * 40'd64, 2'b10, 4'(1 << (i % 4)));
      if (i % 13 == 6) set_error(clear_base_for(bases[(i + 2) % 5]) + 40'(i) * 40'd8, 2'b11, 4'b0001);
      if (i % 10 == 4) flag_override[plist] = 5'(i);
    end
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 60);
    for (int x = 0; x < 24; x++) send(tile_packet(x, 0));
    wait_done();
    send_unique_tiles(0, 20);
    wait_done();
    if (status_count[STATUS_READ_ERROR] == 0) fail("no READ_ERROR seen");

    // An error on the first read only. Tiles 0, 1 and 2 share the errored line while tile 0 still refers to
    // it, so all three get READ_ERROR; once they are answered the line is dropped, and tile 3 reads it again.
    configure(bases, 1024, 5'b00001);
    wait_commands();
    for (int round = 0; round < 2; round++) begin
      logic [39:0] line;
      logic [39:0] clear;
      logic [39:0] address;
      line = line_address(settings, 12'd0, 12'(9 + round), 0);
      clear = clear_address(settings, 12'd0, 12'(9 + round), 0);
      address = round == 0 ? line : clear;
      set_error(address, round == 0 ? 2'b10 : 2'b11, round == 0 ? 4'b0100 : 4'b0001);
      error_reads[address] = 1;
      loader.enabled = 0;
      send(tile_packet(0, 9 + round));
      send(tile_packet(1, 9 + round));
      wait_fabric_idle(100);
      send(tile_packet(2, 9 + round));
      wait_fabric_idle(100);
      loader.enabled = 1;
      wait_done();
      error_resp.delete(address);
      error_beats.delete(address);
      send(tile_packet(3, 9 + round));
      wait_done();
    end
    $display("errored lines dropped once answered and read again: checked");
    errored_line_last_reference();
  endtask

  // F1: tile X holds the only reference to line L, whose reads always return an error. Tile Z shares L and is
  // sent one cycle later in each of 12 rounds, from before the loader takes X until after, so that in one
  // round Z's lookup finds L in A1 in the cycle in which X's consume takes the count to zero. Z must be answered
  // READ_ERROR in every round. Early rounds hit L, and late ones find it dropped and read it again; the sweep
  // must see both. The fabric holds Z's primitive-list header, so Z keeps its reference while tile W, on L as
  // well, is sent 60 cycles later. L is referred to, so it must still be in the cache, and W must not read it.
  task automatic errored_line_last_reference();
    int hits;
    int misses;
    bases[0] = 40'h58_0000_0000;
    configure(bases, 1024, 5'b00001);
    wait_commands();
    for (int round = 0; round < 12; round++) begin
      int offset;
      int y;
      int reads;
      logic [39:0] line;
      offset = round - 11;
      y = 40 + round;
      line = line_address(settings, 12'd0, 12'(y), 0);
      set_error(line, 2'b10, 4'b0001);
      fabric.release_time[plist_of(1, y)] = 1.0e9;
      loader.enabled = 0;
      send(tile_packet(0, y));
      wait_fabric_idle(100);
      if (offset < 0) begin
        send(tile_packet(1, y));
        wait_cycles(-offset);
        loader.enabled = 1;
      end else begin
        loader.enabled = 1;
        wait_cycles(offset);
        send(tile_packet(1, y));
      end
      wait_cycles(60);
      reads = line_reads[line];
      send(tile_packet(2, y));
      wait_cycles(60);
      if (line_reads[line] != reads)
        fail($sformatf("F1: tile (2, %0d) read the errored line %h again while tile (1, %0d), which refers to it, waits for its header",
                       y, line, y));
      fabric.release_time.delete(plist_of(1, y));
      wait_done(20);
      if (line_reads[line] == 1) hits++;
      else misses++;
      error_resp.delete(line);
      error_beats.delete(line);
    end
    if (hits == 0 || misses == 0)
      fail($sformatf("F1 set-up: %0d rounds hit the errored line and %0d read it again; the sweep did not cross its drop", hits, misses));
    $display("case F1 (hit in A1 on an errored line as its last reference is consumed, %0d rounds hit, %0d read it again): checked",
             hits, misses);
  endtask

  // R1, R2, R5 and R9: aligned bases, five surfaces in one set, and victims hit from behind
  task automatic run_set_conflict();
    int distinct;
    int reads;
    int positions[$];
    logic [5:0] set;

    for (int s = 0; s < 5; s++) bases[s] = 40'h20_0000_0000 + 40'h40000 * 40'(s + 1);
    configure(bases, 1024, 5'h1F);
    reads = line_reads_total;
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 128; x++) send(tile_packet(x, y));
    wait_done();
    distinct = 5 * 32 * 2;
    reads = line_reads_total - reads;
    $display("aligned bases: %0d header-line reads for %0d lines", reads, distinct);
    if (reads > distinct) fail($sformatf("aligned bases: %0d header-line reads for %0d lines", reads, distinct));

    for (int group = 0; group < 4; group++) begin
      for (int s = 0; s < 5; s++)
        bases[s] = base_in_set(40'h21_0000_0000 + 40'h1000_0000 * 40'(s) + 40'h10_0000 * 40'(group), 6'd17);
      configure(bases, 1024, 5'h1F);
      send(tile_packet(0, 0));
      send(tile_packet(1, 0));
      send(tile_packet(0, 0));
      send(tile_packet(3, 0));
    end
    wait_done();

    bases[0] = 40'h24_0000_0000;
    set = set_index(bases[0]);
    for (int x = 0; positions.size() < 8; x += 4)
      if (set_index(bases[0] + 40'(x / 4) * 40'd64) == set) positions.push_back(x);
    configure(bases, 1024, 5'b00001);
    for (int round = 0; round < 3; round++)
      foreach (positions[k]) send(tile_packet(positions[k], 0));
    wait_done();
    for (int k = 0; k < 160; k++) begin
      if (k % 20 == 0) loader.request_percent = 30 + $urandom_range(70);
      send(tile_packet(positions[$urandom_range(5)] + $urandom_range(3), 0));
    end
    wait_done();
    loader.request_percent = 100;
    many_references_to_one_line();
    line_classes_every_way();
  endtask

  // I2: more references to one line than the ring has slots. First surfaces 0 and 1 on one buffer in 64 tiles of
  // tile (0, 0) with the loader stopped, 128 references. Then all five surfaces on one buffer in 52 tiles on the
  // line of tiles (0..3, 0), 260 references, and behind a CONFIG twelve tiles whose lines fall in that line's
  // set. With the loader stopped three of them take the set's other ways and the fourth waits. A slow loader then
  // answers, and the shared line's way must not be given to the waiting line before its last reference is gone.
  task automatic many_references_to_one_line();
    logic [39:0] plist_base;
    logic [39:0] header;
    logic [39:0] set_lines[$];
    logic [5:0] set;
    int xs[$];
    int ys[$];
    int held;
    plist_base = PLIST_BASE + 40'h600_0000;

    // 128 references
    header = 40'h3A_0000_0000;
    for (int s = 0; s < 2; s++) begin
      send(config_packet(0, s, header));
      send(config_packet(1, s, clear_base_for(header)));
      send(config_packet(2, s, 40'd256));
    end
    send(config_packet(3, 0, plist_base));
    send(config_packet(4, 0, 40'd256));
    send(config_packet(5, 0, 40'h03));
    wait_commands();
    loader.enabled = 0;
    repeat (64) send(tile_packet(0, 0));
    wait_fabric_idle(300);
    if (line_reads[header] != 1 || !fabric.last_beat_time.exists(header))
      fail("I2 set-up: the line of 64 tiles was not filled exactly once with the loader stopped");
    loader.enabled = 1;
    wait_done(20);

    // 260 references, then a set full of other lines
    header = 40'h3A_1000_0000;
    set = set_index(header);
    for (int s = 0; s < 5; s++) begin
      send(config_packet(0, s, header));
      send(config_packet(1, s, clear_base_for(header)));
      send(config_packet(2, s, 40'd256));
    end
    send(config_packet(5, 0, 40'h1F));
    wait_commands();
    bases[0] = 40'h3B_0000_0000;
    for (int y = 0; xs.size() < 12; y++)
      for (int x = 0; x < 1024; x += 4)
        if (set_index(bases[0] + (40'(y) * 40'd1024 + 40'(x)) * 40'd16) == set && xs.size() < 12) begin
          xs.push_back(x);
          ys.push_back(y);
          set_lines.push_back(bases[0] + (40'(y) * 40'd1024 + 40'(x)) * 40'd16);
        end
    loader.enabled = 0;
    for (int k = 0; k < 52; k++) send(tile_packet(k % 4, 0));
    send(config_packet(0, 0, bases[0]));
    send(config_packet(1, 0, clear_base_for(bases[0])));
    send(config_packet(2, 0, 40'd1024));
    send(config_packet(4, 0, 40'd1024));
    send(config_packet(5, 0, 40'h01));
    foreach (xs[k]) send(tile_packet(xs[k], ys[k]));
    wait_fabric_idle(300, 0);
    held = 0;
    foreach (set_lines[k]) if (line_reads.exists(set_lines[k])) held++;
    if (held > 3)
      fail($sformatf("I2: %0d of the 12 lines of set %0d read with the loader stopped, so the way of a line with 260 references was given away",
                     held, set));
    if (line_reads[header] != 1 || !fabric.last_beat_time.exists(header))
      fail("I2 set-up: the line of 52 tiles was not filled exactly once with the loader stopped");
    loader.request_percent = 10;
    loader.enabled = 1;
    wait_done(20);
    loader.request_percent = 100;
    $display("case I2 (128 references to one line from 64 tiles, then 260 from 52 tiles with %0d of 12 lines of its set read while the loader was stopped): checked",
             held);
  endtask

  // Line classes 4 and 7 against lookups of classes 0 and 3 on the same header lines, in every way of every set.
  // After an INVALIDATE, row y of 64 tiles puts one line in each set, so rows 0 to 3 fill ways 0 to 3 in turn.
  // The same header lines are then looked up in rows 0, 2, 1 and 3, the order in which the pseudo-LRU gives the
  // ways away, so each lookup reaches the set while its old line is still in its way. Every lookup must miss:
  // first surface 0 on the header lines of surface 4, whose fast-clear base differs, and then surface 3 after a
  // CONFIG that writes CLR_BASE[3] has retired its lines.
  task automatic line_classes_every_way();
    logic [39:0] header;
    logic [39:0] clear;
    int rows [4];
    int reads;
    rows = '{0, 2, 1, 3};
    for (int part = 0; part < 2; part++) begin
      bit row_sets [4][64];
      header = part == 0 ? 40'h3C_0000_0000 : 40'h3E_0000_0000;
      clear = clear_base_for(header);
      for (int y = 0; y < 4; y++)
        for (int i = 0; i < 64; i++) row_sets[y][set_index(header + (40'(y) * 40'd1024 + 40'(4 * i)) * 40'd16)] = 1;
      foreach (row_sets[y, set])
        if (!row_sets[y][set]) fail($sformatf("line class set-up: row %0d leaves set %0d without a line", y, set));

      send({4'h3, 60'd0});
      for (int s = 0; s < 5; s++) begin
        send(config_packet(0, s, 40'h3D_0000_0000 + 40'h0100_0000 * 40'(s)));
        send(config_packet(1, s, clear_base_for(40'h3D_0000_0000 + 40'h0100_0000 * 40'(s))));
        send(config_packet(2, s, 40'd1024));
      end
      if (part == 0) begin
        send(config_packet(0, 0, header));
        send(config_packet(1, 0, clear));
        send(config_packet(0, 4, header));
        send(config_packet(1, 4, clear + 40'h0100_0000));
      end else begin
        send(config_packet(0, 3, header));
        send(config_packet(1, 3, clear));
      end
      send(config_packet(3, 0, PLIST_BASE + 40'h700_0000 + 40'h0100_0000 * 40'(part)));
      send(config_packet(4, 0, 40'd1024));
      send(config_packet(5, 0, part == 0 ? 40'h10 : 40'h08));
      wait_commands();
      reads = line_reads_total;
      for (int y = 0; y < 4; y++)
        for (int i = 0; i < 64; i++) send(tile_packet(4 * i, y));
      wait_done(20);
      if (line_reads_total - reads != 256)
        fail($sformatf("line class set-up: %0d lines read for 256 new lines", line_reads_total - reads));

      if (part == 0) send(config_packet(5, 0, 40'h01));
      else send(config_packet(1, 3, clear + 40'h0100_0000));
      wait_commands();
      reads = line_reads_total;
      foreach (rows[k])
        for (int i = 0; i < 64; i++) send(tile_packet(4 * i, rows[k]));
      wait_done(20);
      if (line_reads_total - reads != 256)
        fail($sformatf("line class: %0d of 256 header lines read again for %s", line_reads_total - reads,
                       part == 0 ? "surface 0 on the lines of surface 4" : "surface 3 on its retired lines"));
    end
    $display("case line classes (surface 0 on lines of surface 4, surface 3 on retired lines, every way of every set): checked");
  endtask

  task automatic run_overwrite();
    logic [39:0] plist;
    logic [39:0] line;
    logic [39:0] clear;
    logic [5:0] set_y;
    logic [5:0] set_x;
    logic [39:0] plist_t;
    int reads;
    int no_loads;

    // R4: overwritten surfaces in sustained traffic
    overwrite_percent = 30;
    spread_bases(bases, 8);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 160);
    wait_done();
    overwrite_percent = 0;

    // R7: hits whose header arrives late and marks them overwritten
    spread_bases(bases, 9);
    configure(bases, 1024, 5'h1F);
    for (int x = 0; x < 16; x++) send(tile_packet(x, 1));
    wait_done();
    configure(bases, 1024, 5'h1F, PLIST_BASE + 40'h100_0000);
    for (int x = 0; x < 16; x++) begin
      plist = plist_of(x, 1, PLIST_BASE + 40'h100_0000);
      flag_override[plist] = (x % 2) ? 5'h15 : 5'h0A;
      fabric.release_time[plist] = $realtime + 600.0;
      send(tile_packet(x, 1));
    end
    wait_done();
    fabric.release_time.delete();

    // S1: the header cancels the only reference while the line's fast-clear read waits, and another tile hits the line
    spread_bases(bases, 10);
    configure(bases, 1024, 5'b00001);
    wait_commands();
    flag_override[plist_of(0, 5)] = 5'b00001;
    line = line_address(settings, 12'd0, 12'd5, 0);
    clear = clear_address(settings, 12'd0, 12'd5, 0);
    no_loads = status_count[STATUS_NO_LOAD];
    fabric.hold_clear_reads = 1;
    send(tile_packet(0, 5));
    send(tile_packet(1, 5));
    while (status_count[STATUS_NO_LOAD] == no_loads || !fabric.ar_time.exists(line)) @(posedge gpu_clk);
    wait_cycles(60);
    if (fabric.ar_time.exists(clear) && fabric.ar_time[clear] > fabric.ar_time[line])
      fail("S1 set-up: the fast-clear read was not held");
    fabric.hold_clear_reads = 0;
    wait_done();
    if (!(fabric.ar_time[clear] > tiles[tile_index_of(plist_of(0, 5))].header_time
          && tiles[tile_index_of(plist_of(0, 5))].header_time > fabric.ar_time[line]))
      fail("S1 set-up: the header did not return between the header-line and fast-clear reads");
    $display("case S1 (cancel of the only reference while the fast-clear read is queued, then a hit on the line): checked");

    // A line whose only reference is cancelled while its fast-clear read is held still fills, so it is no victim:
    // three tiles take the other ways of its set and a fourth tile must wait for a way.
    begin
      logic [5:0] set_l;
      int positions[$];
      spread_bases(bases, 12);
      configure(bases, 1024, 5'b00001);
      wait_commands();
      set_l = set_index(line_address(settings, 12'd0, 12'd10, 0));
      for (int j = 1; positions.size() < 4; j++)
        if (set_index(line_address(settings, 12'(4 * j), 12'd10, 0)) == set_l) positions.push_back(4 * j);
      flag_override[plist_of(0, 10)] = 5'b00001;
      line = line_address(settings, 12'd0, 12'd10, 0);
      clear = clear_address(settings, 12'd0, 12'd10, 0);
      loader.enabled = 0;
      fabric.hold_clear_reads = 1;
      send(tile_packet(0, 10));
      foreach (positions[k]) send(tile_packet(positions[k], 10));
      while (!tiles[tile_index_of(plist_of(0, 10))].header_done) @(posedge gpu_clk);
      wait_cycles(100);
      if (fabric.ar_time.exists(clear) && fabric.ar_time[clear] > fabric.ar_time[line])
        fail("victim set-up: the fast-clear read was not held");
      fabric.hold_clear_reads = 0;
      loader.enabled = 1;
      wait_done();
      $display("filling line with no reference kept from victim choice: checked");
    end

    // S2: the header of T arrives at a different time around its allocation in each round
    set_y = 6'd21;
    set_x = set_y ^ 6'd1;
    for (int s = 0; s < 5; s++)
      bases[s] = base_for_pair(40'h2C_0000_0000 + 40'h0400_0000 * 40'(s), 0, 4, 6, set_y, set_x);
    configure(bases, 1024, 5'h1F);
    plist_t = plist_of(4, 6);
    flag_override[plist_t] = 5'h1F;
    for (int offset = -8; offset < 24; offset++) begin
      loader.enabled = 0;
      fabric.release_time[plist_t] = 1.0e9;
      send(tile_packet(0, 6));
      send(tile_packet(4, 6));
      wait_commands();
      wait_cycles(420);
      @(posedge gpu_clk);
      loader.enabled = 1;
      fabric.release_time[plist_t] = $realtime + period_ns * real'(offset + 1);
      wait_done(20);
    end
    fabric.release_time.delete();
    for (int s = 0; s < 4; s++) bases[s] = base_in_set(40'h2E_0000_0000 + 40'h0400_0000 * 40'(s), set_x, 0, 7);
    configure(bases, 1024, 5'b01111);
    wait_commands();
    loader.enabled = 0;
    reads = line_reads_total;
    send(tile_packet(0, 7));
    wait_fabric_idle(300);
    if (line_reads_total - reads != 4)
      fail($sformatf("S2: %0d of 4 lines of set %0d read with the loader stopped; a way is held by a leaked reference",
                     line_reads_total - reads, set_x));
    loader.enabled = 1;
    wait_done();
    $display("case S2 (cancel while the allocation is in A0 to A2, header swept over 32 cycles, set %0d left free): checked", set_x);
    slot_release_window();
    check_every_way("overwrite");
  endtask

  // S2, slot release. Tile T binds surfaces 0 and 4, and its surface-0 line waits in A2 for a way of a set whose
  // four lines are filling with no reference, so its surface-4 allocation waits behind it. T's header marks both
  // surfaces overwritten and is released one cycle later in each round. The loader then passes T within a few
  // cycles, and with the ring full tile V enters T's slot at once. A slot released before T's surface-4 record
  // would let that record mark V's surface 4 as resolved, and V's header, which marks only surface 4, would then
  // cancel a reference that V never made. Afterwards four new lines of the set of T's surface 4 must all be read.
  // The set-up is confirmed at the ports: T's surface-0 line is never read, and V's header read comes after T's
  // header has returned, so V entered the ring only when T left it.
  task automatic slot_release_window();
    logic [5:0] set_full;
    logic [5:0] set_probe;
    int filler_x;
    int filler_y;
    int reads;
    set_full = 6'd37;
    set_probe = 6'd52;
    filler_x = 1000;
    filler_y = 3;
    bases[0] = 40'h5C_0000_0000;
    for (int s = 1; s < 4; s++) bases[s] = 40'h5D_0000_0000 + 40'h0100_0000 * 40'(s);
    for (int round = 0; round < 12; round++) begin
      int xs[$];
      int ys[$];
      int no_loads;
      logic [39:0] plist_t;
      logic [39:0] plist_v;
      logic [39:0] line_t;

      // four tiles that fill the set, then T and V, all with surface 0 in that set
      for (int y = 8 * round + 16; xs.size() < 6; y++)
        for (int x = 0; x < 1024 && xs.size() < 6; x += 4)
          if (set_index(bases[0] + (40'(y) * 40'd1024 + 40'(x)) * 40'd16) == set_full) begin
            xs.push_back(x);
            ys.push_back(y);
          end
      bases[4] = base_in_set(40'h5E_0000_0000 + 40'h0100_0000 * 40'(round), set_probe, xs[4], ys[4]);
      configure(bases, 1024, 5'b10001);
      wait_commands();
      plist_t = plist_of(xs[4], ys[4]);
      plist_v = plist_of(xs[5], ys[5]);
      line_t = line_address(settings, 12'(xs[4]), 12'(ys[4]), 0);
      for (int k = 0; k < 4; k++) begin
        flag_override[plist_of(xs[k], ys[k])] = 5'b10001;
        fabric.release_time[clear_address(settings, 12'(xs[k]), 12'(ys[k]), 0)] = 1.0e9;
      end
      flag_override[plist_t] = 5'b10001;
      flag_override[plist_v] = 5'b10000;
      fabric.release_time[plist_t] = 1.0e9;
      no_loads = status_count[STATUS_NO_LOAD];
      for (int k = 0; k < 5; k++) send(tile_packet(xs[k], ys[k]));
      for (int k = 0; k < 63; k++) send(tile_packet(filler_x, filler_y));
      send(tile_packet(xs[5], ys[5]));
      while (status_count[STATUS_NO_LOAD] < no_loads + 8) @(posedge gpu_clk);
      wait_commands();
      wait_cycles(40);
      fabric.release_time[plist_t] = $realtime + period_ns * real'(round + 1);
      while (!tiles[tile_index_of(plist_v)].header_done) @(posedge gpu_clk);
      wait_cycles(40);
      for (int k = 0; k < 4; k++) fabric.release_time.delete(clear_address(settings, 12'(xs[k]), 12'(ys[k]), 0));
      wait_done(20);
      if (line_reads.exists(line_t))
        fail("slot release set-up: the surface-0 line of T was read, so it did not wait in A2 for a way");
      if (fabric.ar_time[plist_v] < tiles[tile_index_of(plist_t)].header_time)
        fail("slot release set-up: the header of V was read before T's header returned, so the ring was not full");
    end
    fabric.release_time.delete();

    for (int s = 0; s < 4; s++) bases[s] = base_in_set(40'h5F_0000_0000 + 40'h0400_0000 * 40'(s), set_probe, 0, 7);
    configure(bases, 1024, 5'b01111);
    wait_commands();
    loader.enabled = 0;
    reads = line_reads_total;
    send(tile_packet(0, 7));
    wait_fabric_idle(300);
    if (line_reads_total - reads != 4)
      fail($sformatf("S2 slot release: %0d of 4 lines of set %0d read with the loader stopped; a way is held by a cancel of a reference never made",
                     line_reads_total - reads, set_probe));
    loader.enabled = 1;
    wait_done();
    $display("case S2 (slot of a passed tile kept until its last allocation is recorded, 12 rounds, set %0d left free): checked",
             set_probe);
  endtask

  task automatic run_port_rule();
    spread_bases(bases, 11);
    configure(bases, 1024, 5'h1F);
    loader.wrong_percent = 30;
    send_unique_tiles(0, 60);
    for (int x = 0; x < 16; x++) send(tile_packet(x, 3));
    wait_done();
    configure(bases, 1024, 5'h12);
    send_unique_tiles(100, 30);
    wait_done();
    configure(bases, 1024, 5'h00);
    send_unique_tiles(140, 4);
    configure(bases, 1024, 5'h01);
    send_unique_tiles(150, 10);
    wait_done();
    loader.wrong_percent = 0;
    if (status_count[STATUS_REQUEST_ERROR] == 0) fail("no REQUEST_ERROR seen");
  endtask

  // Four surfaces on 4 KB aligned bases give each of the 64 sets exactly four lines over 64 tiles, so only the
  // free-line throttle can stop the walk before the last tile.
  function automatic void aligned_bases(output logic [39:0] header_base [5], input int variant);
    for (int s = 0; s < 5; s++) header_base[s] = 40'h26_0000_0000 + 40'h0400_0000 * 40'(s) + 40'h0010_0000 * 40'(variant);
  endfunction

  // S4: a CONFIG packet behind tiles that wait for free lines outside an empty address pipeline. The last tiles
  // enter one at a time on an idle fabric, so that no allocation is in flight when the throttle stops the walk.
  // Before them, a tile whose header cancels its only reference leaves its line in way 0 of set 0 valid and
  // free. Surface 0 of the last tile falls in set 0, so the other 63 tiles take only ways 1 to 3 there, and way
  // 0 is one of the five free lines that allow the 252nd allocation.
  task automatic run_config();
    int reads;
    bases[0] = base_in_set(40'h27_0000_0000, 6'd0);
    configure(bases, 1024, 5'b00001, PLIST_BASE + 40'h300_0000);
    flag_override[plist_of(0, 0, PLIST_BASE + 40'h300_0000)] = 5'b00001;
    send(tile_packet(0, 0));
    wait_done();
    aligned_bases(bases, 0);
    bases[0] = folded_base(bases[0], 6'd63);
    configure(bases, 1024, 5'b01111);
    wait_commands();
    loader.enabled = 0;
    reads = line_reads_total;
    send_unique_tiles(0, 60);
    for (int i = 60; i < 64; i++) begin
      wait_fabric_idle(100);
      send_unique_tiles(i, 1);
    end
    spread_bases(bases, 13);
    configure(bases, 512, 5'h0B);
    send_unique_tiles(0, 20);
    wait_fabric_idle(300, 0);
    reads = line_reads_total - reads;
    if (reads < 248 || reads > 254 || command_queue.size() == 0)
      fail($sformatf("S4: %0d of 256 lines read and %0d packets queued when the walk stopped", reads, command_queue.size()));
    if (reads != 252)
      fail($sformatf("throttle: the walk stopped after %0d new lines, not 252, with five lines free (way 0 of set 0 among them)",
                     reads));
    loader.enabled = 1;
    wait_done();
    $display("case S4 (CONFIG behind tiles waiting for free lines, walk stopped after %0d of 256 lines): checked", reads);

    loader.request_percent = 20;
    spread_bases(bases, 14);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(0, 40);
    spread_bases(bases, 15);
    configure(bases, 512, 5'h0B);
    send(64'h0000_0000_0000_0000);
    send(64'hF123_4567_89AB_CDEF);
    send(config_packet(9, 0, 40'h12345));
    send(config_packet(0, 6, 40'h77_0000_0000));
    send(config_packet(2, 7, 40'd64));
    send_unique_tiles(0, 30, 0);
    send(config_packet(5, 0, 40'h00));
    send_unique_tiles(70, 4);
    send(config_packet(5, 0, 40'h10));
    send_unique_tiles(80, 10);
    send({4'h3, 60'd0});
    send(config_packet(5, 0, 40'h1F));
    send_unique_tiles(0, 20);
    send({4'h3, 60'hABC});
    send_unique_tiles(0, 10);
    wait_done();
    loader.request_percent = 100;

    // throttle with tiles at full rate; the walk may pass it by the three cycles of the free-line count
    aligned_bases(bases, 1);
    configure(bases, 1024, 5'b01111);
    wait_commands();
    loader.enabled = 0;
    reads = line_reads_total;
    send_unique_tiles(0, 64);
    wait_fabric_idle(300);
    reads = line_reads_total - reads;
    $display("throttle at full rate: walk stopped after %0d of 256 lines", reads);
    if (reads > 254) fail($sformatf("the walk allocated %0d lines, leaving fewer than five free beyond the count's lag", reads));
    loader.enabled = 1;
    wait_done();
    skip_at_throttle();
    command_handshake_timing();
    shared_header_lines();
  endtask

  // the surfaces of tile (x, y) whose lines still find a way of their set, at most limit of them
  function automatic logic [4:0] fitting_surfaces(int x, int y, int space [64], int limit);
    logic [4:0] mask;
    mask = '0;
    for (int s = 0; s < 5; s++) begin
      logic [5:0] set;
      set = set_index(line_address(settings, 12'(x), 12'(y), s));
      if (space[set] > 0 && $countones(mask) < limit) begin
        space[set]--;
        mask[s] = 1'b1;
      end
    end
    return mask;
  endfunction

  // A skip takes no line, so it does not wait for the throttle. In each round the loader is stopped, line tiles
  // take 252 new lines, at most four in a set, and leave four of the 256 free, and skip tiles follow with headers
  // that mark all five surfaces overwritten. The CONFIG behind them must take effect before the loader starts
  // again: once the reads have returned nothing can free a line, so a walk that waited for the throttle at a
  // skip would wait for good. The fast-clear reads of the first ten tiles are held until the last header has
  // returned, so the full tracker stops the walk far from the skip tiles and they are parsed before it reaches
  // them. Tiles with no bound surface behind the CONFIG move the next round along the ring, until a skip tile has
  // stood in every one of the 64 slots.
  task automatic skip_at_throttle();
    logic [39:0] plist_base;
    logic [39:0] overridden[$];
    bit covered [64];
    int rounds;
    int positions;
    plist_base = PLIST_BASE + 40'h400_0000;
    positions = 0;
    for (rounds = 0; positions < 64; rounds++) begin
      int space [64];
      int xs[$];
      int ys[$];
      logic [4:0] masks[$];
      logic [39:0] held_clears[$];
      bit used [int];
      int lines;
      int skips;
      int reads;
      int held_reads;
      if (rounds == 12) fail($sformatf("skip set-up: %0d of the 64 ring slots held a skip tile after 12 rounds", positions));
      for (int s = 0; s < 5; s++) bases[s] = 40'h70_0000_0000 + 40'h4000_0000 * 40'(rounds) + 40'h0400_0000 * 40'(s);
      configure(bases, 1024, 5'h1F, plist_base);
      wait_commands();

      // line tiles, whole ones first
      foreach (space[set]) space[set] = 4;
      lines = 0;
      for (int k = 0; k < 4096 && lines + 5 <= 252; k++) begin
        int candidate;
        candidate = (k * 97) % 4096;
        if (fitting_surfaces(4 * (candidate % 256), candidate / 256, space, 5) == 5'h1F) begin
          used[candidate] = 1;
          xs.push_back(4 * (candidate % 256));
          ys.push_back(candidate / 256);
          masks.push_back(5'h1F);
          for (int s = 0; s < 5; s++) space[set_index(line_address(settings, 12'(xs[$]), 12'(ys[$]), s))]--;
          lines += 5;
        end
      end
      while (lines < 252) begin
        int best;
        logic [4:0] best_mask;
        best = -1;
        best_mask = '0;
        for (int candidate = 0; candidate < 4096; candidate++)
          if (!used.exists(candidate)) begin
            logic [4:0] mask;
            mask = fitting_surfaces(4 * (candidate % 256), candidate / 256, space, 252 - lines);
            if ($countones(mask) > $countones(best_mask)) begin
              best = candidate;
              best_mask = mask;
            end
          end
        if (best < 0) fail("skip set-up: no tile fits the remaining ways");
        used[best] = 1;
        xs.push_back(4 * (best % 256));
        ys.push_back(best / 256);
        masks.push_back(best_mask);
        for (int s = 0; s < 5; s++)
          if (best_mask[s]) space[set_index(line_address(settings, 12'(xs[$]), 12'(ys[$]), s))]--;
        lines += $countones(best_mask);
      end
      skips = 64 - xs.size();
      if (skips < 1 || masks[9] != 5'h1F)
        fail($sformatf("skip set-up: %0d line tiles, and the first ten are not all whole", xs.size()));

      foreach (xs[t]) begin
        overridden.push_back(plist_of(xs[t], ys[t], plist_base));
        flag_override[overridden[$]] = ~masks[t];
      end
      for (int k = 0; k < skips; k++) begin
        overridden.push_back(plist_of(4 * k, 20, plist_base));
        flag_override[overridden[$]] = 5'h1F;
      end
      for (int t = 0; t < 10; t++)
        for (int s = 0; s < 5; s++) begin
          held_clears.push_back(clear_address(settings, 12'(xs[t]), 12'(ys[t]), s));
          fabric.release_time[held_clears[$]] = 1.0e9;
        end
      loader.enabled = 0;
      reads = line_reads_total;
      foreach (xs[t]) send(tile_packet(xs[t], ys[t]));
      for (int k = 0; k < skips; k++) send(tile_packet(4 * k, 20));
      send(config_packet(5, 0, 40'h00));
      for (int k = 0; k < skips; k++) send(tile_packet(4 * k, 21));

      // every skip tile taken and its header back, the walk held by the tracker
      while (command_queue.size() > skips + 1) @(posedge gpu_clk);
      while (!tiles[tiles.size() - 1].header_done) @(posedge gpu_clk);
      wait_cycles(100);
      held_reads = line_reads_total - reads;
      if (held_reads > tile_prefetch_pkg::TRACKER_ENTRIES)
        fail($sformatf("skip set-up: %0d lines read while the fast-clear reads were held, more than the tracker's %0d entries",
                       held_reads, tile_prefetch_pkg::TRACKER_ENTRIES));
      foreach (held_clears[k]) fabric.release_time.delete(held_clears[k]);

      // the CONFIG has taken effect once the first tile behind it is taken
      for (int waited = 0; command_queue.size() >= skips && (waited < 60 || fabric.idle_cycles < 300); waited++)
        @(posedge gpu_clk);
      if (command_queue.size() >= skips)
        fail($sformatf("skip: the CONFIG behind %0d tiles whose headers mark every surface overwritten was not taken with four lines free and the loader stopped (round %0d, ring slots %0d to %0d counted from reset)",
                       skips, rounds, (tiles.size() - skips) % 64, (tiles.size() - 1) % 64));
      for (int t = tiles.size() - skips; t < tiles.size(); t++)
        if (!covered[t % 64]) begin
          covered[t % 64] = 1;
          positions++;
        end
      loader.enabled = 1;
      wait_done(20);
      reads = line_reads_total - reads;
      if (reads != 252) fail($sformatf("skip set-up: %0d lines read in round %0d, not 252", reads, rounds));
      $display("skip round %0d: %0d line tiles, %0d skip tiles, %0d lines read while the tracker held the walk",
               rounds, xs.size(), skips, held_reads);
    end
    foreach (overridden[k]) flag_override.delete(overridden[k]);
    $display("case skip at the throttle (the walk passes tiles of overwritten surfaces with four lines free, %0d rounds, every ring slot): checked",
             rounds);
  endtask

  // I1: lines that share header memory but not fast-clear memory. Each tile-surface must be answered with the
  // fast-clear bits of its own CLR_BASE, whether its lookup hits a filled line, meets a line still filling, or
  // merges with the allocation just ahead of it in the tracker. Four parts: CLR_BASE changed by a CONFIG between
  // two tiles of one header line; two surfaces of one tile on one header line; two surfaces whose header regions
  // overlap one line apart, so that each tile's second surface and the next tile's first meet; and a second
  // configuration on the header lines of the first while the fabric holds their fills.
  task automatic shared_header_lines();
    logic [39:0] plist_base;
    logic [39:0] header;
    logic [39:0] held[$];
    plist_base = PLIST_BASE + 40'h500_0000;

    // CLR_BASE alone changed between two tiles of header line H
    header = 40'h9E_E02B_7C80;
    send(config_packet(0, 0, header));
    send(config_packet(1, 0, 40'hA5_4000_0000));
    send(config_packet(2, 0, 40'd256));
    send(config_packet(3, 0, plist_base));
    send(config_packet(4, 0, 40'd256));
    send(config_packet(5, 0, 40'h01));
    send(tile_packet(0, 0));
    wait_done(20);
    if (line_reads[header] != 1 || !fabric.last_beat_time.exists(header) || !fabric.last_beat_time.exists(40'hA5_4000_0000))
      fail("I1 set-up: header line H and its fast-clear word were not filled for tile (0, 0)");
    send(config_packet(1, 0, 40'hA6_C000_0000));
    send(tile_packet(1, 0));
    wait_done(20);

    // surfaces 0 and 1 on one header buffer with their own fast-clear buffers
    header = 40'h9E_E030_0000;
    send(config_packet(0, 0, header));
    send(config_packet(0, 1, header));
    send(config_packet(1, 0, 40'hA5_4000_1000));
    send(config_packet(1, 1, 40'hA6_C000_1000));
    send(config_packet(2, 1, 40'd256));
    send(config_packet(5, 0, 40'h03));
    for (int x = 0; x < 4; x++) send(tile_packet(x, 1));
    wait_commands();
    if (fabric.last_beat_time.exists(header + 40'h1000))
      fail("I1 set-up: the shared header line was filled before the fourth tile on it was taken");
    wait_done(20);
    for (int x = 0; x < 4; x++) send(tile_packet(x, 1));
    wait_done(20);

    // surface 3's header region one line above surface 2's
    header = 40'h9E_E040_0000;
    send(config_packet(0, 2, header));
    send(config_packet(0, 3, header + 40'd64));
    send(config_packet(1, 2, 40'hA5_4000_2000));
    send(config_packet(1, 3, 40'hA6_C000_2000));
    send(config_packet(2, 2, 40'd256));
    send(config_packet(2, 3, 40'd256));
    send(config_packet(5, 0, 40'h0C));
    for (int k = 0; k < 4; k++) send(tile_packet(4 * k, 2));
    wait_commands();
    if (fabric.last_beat_time.exists(header + 40'h2040))
      fail("I1 set-up: a header line shared by surfaces 2 and 3 was filled before the four tiles were taken");
    wait_done(20);
    for (int k = 3; k >= 0; k--) send(tile_packet(4 * k + 1, 2));
    wait_done(20);

    // a second configuration whose surface 1 lies on surface 4's header lines of rows 3, held by the fabric
    header = 40'h9E_E050_0000;
    send(config_packet(0, 4, header));
    send(config_packet(1, 4, 40'hA5_4000_3000));
    send(config_packet(2, 4, 40'd256));
    send(config_packet(5, 0, 40'h10));
    for (int k = 0; k < 2; k++) begin
      held.push_back(header + 40'h3000 + 40'd64 * 40'(k));
      fabric.release_time[held[$]] = 1.0e9;
    end
    for (int x = 0; x < 8; x++) send(tile_packet(x, 3));
    send(config_packet(0, 1, header + 40'h3000));
    send(config_packet(1, 1, 40'hA6_C000_3000));
    send(config_packet(2, 1, 40'd512));
    send(config_packet(5, 0, 40'h02));
    for (int x = 0; x < 8; x++) send(tile_packet(x, 0));
    wait_commands();
    wait_cycles(60);
    foreach (held[k])
      if (fabric.last_beat_time.exists(held[k]))
        fail("I1 set-up: a held header line was filled before the second configuration's tiles were taken");
    foreach (held[k]) fabric.release_time.delete(held[k]);
    wait_done(20);
    $display("case I1 (tile-surfaces on shared header lines with other fast-clear words: CLR_BASE changed between two tiles, two surfaces of one tile, header regions one line apart, a second configuration on filling lines): checked");
  endtask

  // On an idle block a stream of CONFIG, INVALIDATE, reserved and TILE packets is taken every second cycle.
  // Then a CONFIG follows a tile whose primitive-list header the fabric holds for 400 cycles, and the packet
  // behind the CONFIG, valid on the bus all that time, must wait for the header.
  task automatic command_handshake_timing();
    logic [39:0] plist;
    spread_bases(bases, 20);
    spaced_cycle = -1;
    spaced_handshakes = 0;
    handshake_spacing = 2;
    configure(bases, 1024, 5'h1F);
    send({4'h3, 60'd0});
    send({4'hA, 60'd5});
    send_unique_tiles(0, 4, 9);
    wait_commands();
    handshake_spacing = 0;
    if (spaced_handshakes != 24) fail($sformatf("idle stream set-up: %0d of 24 packets timed", spaced_handshakes));
    wait_done();

    plist = plist_of(40, 9);
    fabric.release_time[plist] = 1.0e9;
    send(tile_packet(40, 9));
    spread_bases(bases, 21);
    configure(bases, 1024, 5'h1F);
    send_unique_tiles(8, 4, 9);
    wait_cycles(400);
    if (command_queue.size() != 21)
      fail($sformatf("held CONFIG set-up: %0d packets queued while the header was held, not 21", command_queue.size()));
    fabric.release_time.delete(plist);
    while (command_queue.size() == 21) @(posedge gpu_clk);
    $display("packet behind a held CONFIG taken %0d cycles after the CONFIG, %0.1f ns after the header's last beat",
             config_wait_cycles, $realtime - tiles[tile_index_of(plist)].header_time);
    wait_done();
    $display("command port handshakes: idle stream every second cycle, packet behind a CONFIG after the held header: checked");
  endtask

  // A line whose only reference is cancelled while its fast-clear data is held still fills, so it is no victim.
  // In each of the 64 sets of an empty cache, tile A takes way 0 and its header cancels it, three tiles take the
  // other ways, and a fifth tile must wait for a way rather than take way 0. Twelve sets at a time.
  task automatic filling_victim_batches();
    int positions [64][$];
    logic [39:0] clears[$];
    bases[0] = folded_base(40'h50_0000_0000, 6'd0);
    configure(bases, 1024, 5'b00001);
    wait_commands();
    for (int y = 0; y < 16; y++)
      for (int i = 0; i < 64; i++) begin
        logic [5:0] set;
        set = set_index(line_address(settings, 12'(4 * i), 12'(y), 0));
        if (positions[set].size() < 5) positions[set].push_back(y * 64 + i);
      end
    for (int first = 0; first < 64; first += 12) begin
      loader.enabled = 0;
      clears.delete();
      for (int set = first; set < first + 12 && set < 64; set++) begin
        int x;
        int y;
        x = 4 * (positions[set][0] % 64);
        y = positions[set][0] / 64;
        flag_override[plist_of(x, y)] = 5'b00001;
        clears.push_back(clear_address(settings, 12'(x), 12'(y), 0));
        fabric.release_time[clears[$]] = 1.0e9;
      end
      for (int k = 0; k < 5; k++)
        for (int set = first; set < first + 12 && set < 64; set++)
          send(tile_packet(4 * (positions[set][k] % 64), positions[set][k] / 64));
      wait_commands();
      wait_cycles(600);
      foreach (clears[k]) fabric.release_time.delete(clears[k]);
      loader.enabled = 1;
      wait_done();
    end
    $display("filling lines with no reference kept from victim choice in way 0 of every set: checked");
  endtask

  // S3: L, M, L with M held in A2 for a way of a fully referenced set
  task automatic run_stall_replay();
    logic [5:0] set_y;
    filling_victim_batches();
    for (int round = 0; round < 4; round++) begin
      int positions[$];
      logic [39:0] line_l;
      logic [39:0] line_m;
      int x_a;
      bases[1] = 40'h31_0000_0000 + 40'h0100_0000 * 40'(round) + 40'h40 * 40'(round);
      for (int s = 2; s < 5; s++) bases[s] = 40'h32_0000_0000 + 40'h0100_0000 * 40'(s);
      set_y = set_index(bases[1]);
      for (int offset = 0; offset < 64 && positions.size() < 5; offset++) begin
        bit used_sets [logic [5:0]];
        bases[0] = 40'h30_0000_0000 + 40'h0100_0000 * 40'(round) + 40'd64 * 40'(offset);
        used_sets[set_y] = 1;
        positions.delete();
        for (int j = 0; j < 1024 && positions.size() < 5; j++) begin
          logic [5:0] set_l;
          set_l = set_index(bases[0] + 40'(j) * 40'd64);
          if (set_index(bases[1] + 40'(j) * 40'd64) == set_y && !used_sets.exists(set_l)) begin
            positions.push_back(4 * j);
            used_sets[set_l] = 1;
          end
        end
      end
      if (positions.size() < 5) fail("S3 set-up: no tiles found");
      configure(bases, 1024, 5'b00011);
      wait_commands();
      loader.enabled = 0;
      for (int k = 0; k < 4; k++) send(tile_packet(positions[k], 0));
      x_a = positions[4];
      send(tile_packet(x_a, 0));
      send(tile_packet(x_a + 1, 0));
      wait_fabric_idle(300);
      line_l = line_address(settings, 12'(x_a), 12'd0, 0);
      line_m = line_address(settings, 12'(x_a), 12'd0, 1);
      if (!fabric.last_beat_time.exists(line_l) || fabric.ar_time.exists(line_m))
        fail("S3 set-up: L was not filled while M waited for a way");
      loader.enabled = 1;
      wait_done();
      if (line_reads[line_l] != 1) fail($sformatf("S3: line L %h read %0d times", line_l, line_reads[line_l]));
    end
    $display("case S3 (L, M, L with M held in A2 past the fill of L, four rounds): checked");

    for (int s = 0; s < 5; s++) bases[s] = base_in_set(40'h34_0000_0000 + 40'h1000_0000 * 40'(s), 6'd40);
    configure(bases, 1024, 5'h1F);
    loader.request_percent = 8;
    for (int round = 0; round < 4; round++)
      for (int x = 0; x < 12; x++) send(tile_packet((x * 5 + round) % 12, round % 2));
    wait_done();
    loader.request_percent = 100;
  endtask

  task automatic run_random();
    loader.request_percent = 40 + $urandom_range(60);
    loader.wrong_percent = $urandom_range(8);
    fabric.arready_percent = 50 + $urandom_range(50);
    fabric.interleave_percent = $urandom_range(100);
    fabric.jitter_ns = $urandom_range(60);
    command_percent = 50 + $urandom_range(50);
    overwrite_percent = $urandom_range(30);
    for (int phase = 0; phase < 6; phase++) begin
      spread_bases(bases, 16 + $urandom_range(3));
      configure(bases, 256 + 4 * $urandom_range(64), 5'($urandom_range(31)));
      for (int k = 0; k < 8; k++) begin
        int x;
        int y;
        x = $urandom_range(63);
        y = $urandom_range(7);
        if ($urandom_range(19) == 0) set_error(plist_of(x, y, PLIST_BASE), 2'b10, 4'b0001);
      end
      repeat (40 + $urandom_range(60)) send(tile_packet($urandom_range(63), $urandom_range(7)));
      if ($urandom_range(2) == 0) send({4'h3, 60'd0});
      if ($urandom_range(4) == 0) send({4'h7, 60'($urandom)});
      if (phase == 2 && $urandom_range(1) == 0) begin
        logic [63:0] none[$];
        wait_cycles(300 + $urandom_range(600));
        gpu_reset(1 + $urandom_range(4), none);
      end
      if (phase == 3) begin
        wait_cycles(300 + $urandom_range(600));
        fabric_reset(1 + $urandom_range(20));
      end
    end
    wait_done();
    check_every_way("random traffic");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    inject_check_fault = $test$plusargs("inject_check_fault");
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
    $display("responses %0d (data %0d, no load %0d, read error %0d, request error %0d), %0d reads, %0d cycles",
             responses_seen, status_count[0], status_count[1], status_count[2], status_count[3], fabric.ar_count, cycle);
    if (inject_check_fault && !fault_injected) fail("the check fault was never injected");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
