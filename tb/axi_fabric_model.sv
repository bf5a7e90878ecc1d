module axi_fabric_model (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         gpu_rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [7:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  import tile_model_pkg::*;

  typedef struct {
    logic [39:0] address;
    logic [7:0] id;
    logic [1:0] kind;
    int beats;
    int done;
    int unsigned gen;
    realtime due;
    bit old;
    int key;
    longint serial;
    bit errs;
    logic [39:0] line;
  } burst_t;

  // settings, written by the runs
  real period_ns = 1.666;
  real latency_ns = 260.0;
  int jitter_ns = 0;
  int arready_percent = 100;
  int interleave_percent = 50;
  bit in_order;
  int accept_limit = -1;
  bit hold_clear_reads;
  bit hold_partial_line;
  bit partial_held;
  bit suspended;
  realtime release_time [logic [39:0]];
  int entries = tile_prefetch_pkg::TRACKER_ENTRIES;

  // a gpu_clk reset is seen by the fabric side through a synchronizer and a state register
  real gpu_reset_window_ns = 16.66;

  // state
  burst_t bursts[$];
  int current = -1;
  bit ar_waiting;
  logic [39:0] held_address;
  logic [7:0] held_id;
  logic [7:0] held_len;
  logic [2:0] held_size;
  realtime presented_time;
  bit presented_old;
  int unsigned presented_gen;
  longint burst_serial;
  logic [7:0] last_id = 8'hFF;
  int outstanding_line [logic [39:0]];
  bit outstanding_clear [line_key_t];
  bit outstanding_id [logic [7:0]];
  logic [39:0] entry_line [logic [5:0]];
  realtime gpu_reset_time = -1000.0;
  bit in_fabric_reset;

  // statistics and times, read by the runs
  longint ar_count;
  longint beats_returned;
  longint line_beats;
  realtime last_line_beat_ns;
  realtime last_activity_ns;
  longint rready_low_cycles;
  longint idle_cycles;
  longint fabric_resets;
  realtime ar_time [logic [39:0]];
  realtime last_beat_time [logic [39:0]];
  int old_reads_after_reset;

  bit trace;

  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("interleave_percent=%d", interleave_percent));
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  function automatic int old_outstanding();
    int count;
    count = 0;
    foreach (bursts[b]) if (bursts[b].old) count++;
    return count;
  endfunction

  // reads outstanding when gpu_clk resets belong to the old epoch
  always @(negedge gpu_rst_n) begin
    gpu_reset_time = $realtime;
    foreach (bursts[b]) bursts[b].old = 1;
    outstanding_line.delete();
    outstanding_clear.delete();
    outstanding_id.delete();
    if (ar_waiting) presented_old = 1;
  end

  function automatic void check_ar(bit old);
    logic [1:0] kind;
    kind = axi_arid[7:6];
    if (axi_arburst !== 2'b01) fail($sformatf("arburst %b is not INCR", axi_arburst));
    if (axi_arcache !== 4'b0011) fail($sformatf("arcache %b is not 0011", axi_arcache));
    if (axi_arprot !== 3'b000) fail($sformatf("arprot %b is not 000", axi_arprot));
    case (kind)
      KIND_LINE: begin
        if (axi_arlen !== 8'd3 || axi_arsize !== 3'd4)
          fail($sformatf("header-line read with arlen %0d arsize %0d", axi_arlen, axi_arsize));
        if (axi_araddr[5:0] !== 6'd0) fail($sformatf("header-line address %h is not 64-byte aligned", axi_araddr));
      end
      KIND_CLEAR: begin
        if (axi_arlen !== 8'd0 || axi_arsize !== 3'd3)
          fail($sformatf("fast-clear read with arlen %0d arsize %0d", axi_arlen, axi_arsize));
        if (axi_araddr[2:0] !== 3'd0) fail($sformatf("fast-clear address %h is not 8-byte aligned", axi_araddr));
      end
      KIND_PLIST: begin
        if (axi_arlen !== 8'd1 || axi_arsize !== 3'd4)
          fail($sformatf("primitive-list read with arlen %0d arsize %0d", axi_arlen, axi_arsize));
        if (axi_araddr[4:0] !== 5'd0) fail($sformatf("primitive-list address %h is not 32-byte aligned", axi_araddr));
        if (axi_arid[5:0] !== 6'd0) fail($sformatf("primitive-list read with arid %h", axi_arid));
      end
      default: fail($sformatf("arid %h names no read kind", axi_arid));
    endcase
    if (kind != KIND_PLIST && int'(axi_arid[5:0]) >= entries)
      fail($sformatf("arid %h names no tracker entry", axi_arid));
    if (old) begin
      if (!needed_before_reset(kind, axi_araddr))
        fail($sformatf("read %h of kind %0d issued after a gpu_clk reset is needed by no tile of before", axi_araddr, kind));
      return;
    end
    if (old_outstanding() > 0)
      fail($sformatf("read %h issued while %0d reads from before the gpu_clk reset are outstanding",
                     axi_araddr, old_outstanding()));
    if (kind != KIND_PLIST && outstanding_id.exists(axi_arid))
      fail($sformatf("arid %h issued again while its read is outstanding", axi_arid));
    if (kind == KIND_LINE && outstanding_line.exists(axi_araddr) && outstanding_line[axi_araddr] >= clear_words_of(axi_araddr))
      fail($sformatf("header line %h read twice at once", axi_araddr));
    if (kind == KIND_CLEAR && outstanding_clear.exists(line_key(entry_line_of(axi_arid), axi_araddr)))
      fail($sformatf("fast-clear word %h read twice at once", axi_araddr));
  endfunction

  // the header line of a tracker entry, from its last header-line read
  function automatic logic [39:0] entry_line_of(logic [7:0] id);
    return entry_line.exists(id[5:0]) ? entry_line[id[5:0]] : 40'd0;
  endfunction

  function automatic void accept_ar();
    burst_t burst;
    bit old;
    old = ar_waiting ? presented_old : $realtime < gpu_reset_time + gpu_reset_window_ns;
    check_ar(old);
    burst.address = axi_araddr;
    burst.id = axi_arid;
    burst.kind = axi_arid[7:6];
    burst.beats = int'(axi_arlen) + 1;
    burst.done = 0;
    burst.gen = ar_waiting ? presented_gen : generation;
    burst.old = old;
    burst.due = $realtime + latency_ns;
    if (jitter_ns > 0) burst.due += real'($urandom_range(jitter_ns, 0));
    burst.key = -1;
    burst.serial = burst_serial++;
    if (burst.kind == KIND_LINE) entry_line[axi_arid[5:0]] = axi_araddr;
    burst.line = entry_line_of(axi_arid);

    // an address in error_reads returns its error responses on that many reads only
    burst.errs = 1;
    if (error_reads.exists(axi_araddr)) begin
      burst.errs = error_reads[axi_araddr] > 0;
      if (burst.errs) error_reads[axi_araddr]--;
    end
    if (old) old_reads_after_reset++;
    if (!old) begin
      case (burst.kind)
        KIND_LINE: begin
          line_read(axi_araddr);
          outstanding_line[axi_araddr] = outstanding_line.exists(axi_araddr) ? outstanding_line[axi_araddr] + 1 : 1;
        end
        KIND_CLEAR: begin
          clear_read(axi_araddr);
          line_fill_read(burst.line, axi_araddr);
          outstanding_clear[line_key(burst.line, axi_araddr)] = 1;
        end
        default: burst.key = plist_read(axi_araddr);
      endcase
      if (burst.kind != KIND_PLIST) outstanding_id[axi_arid] = 1;
    end
    ar_time[axi_araddr] = $realtime;
    if (trace) $display("AR %0t %h id %h old %0d", $realtime, axi_araddr, axi_arid, old);
    bursts.push_back(burst);
    ar_count++;
  endfunction

  function automatic void finish_burst(int index);
    burst_t burst;
    burst = bursts[index];
    last_beat_time[burst.address] = $realtime;
    if (trace) $display("LAST %0t %h id %h", $realtime, burst.address, burst.id);
    if (!burst.old) begin
      if (burst.kind == KIND_LINE && outstanding_line.exists(burst.address)) begin
        outstanding_line[burst.address]--;
        if (outstanding_line[burst.address] == 0) outstanding_line.delete(burst.address);
      end
      if (burst.kind == KIND_CLEAR) outstanding_clear.delete(line_key(burst.line, burst.address));
      if (burst.kind != KIND_PLIST) outstanding_id.delete(burst.id);
      if (burst.kind == KIND_PLIST) plist_returned(burst.key);
    end
    bursts.delete(index);
  endfunction

  // sampled at the rising edge

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (axi_arvalid !== 1'b0) fail("axi_arvalid high while fabric_rst_n is low");
      if (axi_rready !== 1'b0) fail("axi_rready high while fabric_rst_n is low");
      if (!in_fabric_reset) begin
        fabric_resets++;
        fabric_reset_seen();
      end
      in_fabric_reset = 1;
      bursts.delete();
      outstanding_line.delete();
      outstanding_clear.delete();
      outstanding_id.delete();
      current = -1;
      ar_waiting = 0;
    end else if (suspended) begin
      // scan shift: the ports mean nothing until the next reset
      in_fabric_reset = 0;
      current = -1;
      ar_waiting = 0;
      idle_cycles = 0;
    end else begin
      in_fabric_reset = 0;
      if (ar_waiting) begin
        if (axi_arvalid !== 1'b1) fail("axi_arvalid fell before axi_arready");
        else if (axi_araddr !== held_address || axi_arid !== held_id || axi_arlen !== held_len || axi_arsize !== held_size)
          fail("AR payload changed before axi_arready");
      end
      if (axi_arvalid === 1'b1 && !ar_waiting) begin
        presented_time = $realtime;
        presented_old = $realtime < gpu_reset_time + gpu_reset_window_ns;
        presented_gen = generation;
      end
      if (axi_arvalid === 1'b1 && axi_arready) begin
        accept_ar();
        ar_waiting = 0;
        last_activity_ns = $realtime;
        if (accept_limit > 0) accept_limit--;
      end else if (axi_arvalid === 1'b1) begin
        if (!ar_waiting) begin
          held_address = axi_araddr;
          held_id = axi_arid;
          held_len = axi_arlen;
          held_size = axi_arsize;
        end
        ar_waiting = 1;
      end else if (axi_arvalid !== 1'b0) begin
        fail("axi_arvalid unknown");
      end
      if (axi_rready !== 1'b1) rready_low_cycles++;
      if (old_outstanding() > 0 && $realtime > gpu_reset_time + gpu_reset_window_ns && axi_rready !== 1'b1)
        fail("axi_rready low while the reads of a gpu_clk reset drain");
      if (axi_rvalid && axi_rready === 1'b1) begin
        beats_returned++;
        last_activity_ns = $realtime;
        if (bursts[current].kind == KIND_LINE && !bursts[current].old) begin
          line_beats++;
          last_line_beat_ns = $realtime;
        end
        bursts[current].done++;
        if (bursts[current].done == bursts[current].beats) finish_burst(current);
        current = -1;
      end
      if (bursts.size() == 0 && axi_arvalid !== 1'b1) idle_cycles++;
      else idle_cycles = 0;
    end
  end

  // driven at the falling edge

  function automatic int pick_burst();
    int eligible[$];
    realtime edge_time;
    edge_time = $realtime + period_ns / 2.0;
    foreach (bursts[b]) begin
      bit blocked;
      if (hold_partial_line && bursts[b].kind == KIND_LINE && bursts[b].done == 2) partial_held = 1;
      if ((bursts[b].done > 0 || bursts[b].due <= edge_time)
          && !(release_time.exists(bursts[b].address) && release_time[bursts[b].address] > edge_time)
          && !(hold_partial_line && bursts[b].kind == KIND_LINE && bursts[b].done == 2)) begin
        blocked = 0;
        for (int e = 0; e < b; e++) if (bursts[e].id == bursts[b].id) blocked = 1;
        if (!blocked) eligible.push_back(b);
      end
    end
    if (eligible.size() == 0) return -1;
    if ($urandom_range(99) >= interleave_percent)
      foreach (eligible[k]) if (bursts[eligible[k]].done > 0 && bursts[eligible[k]].id == last_id) return eligible[k];
    if (in_order) return eligible[0];
    return eligible[$urandom_range(eligible.size() - 1)];
  endfunction

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      axi_arready = 1'b0;
      axi_rvalid = 1'b0;
      axi_rdata = '0;
      axi_rid = '0;
      axi_rresp = '0;
      axi_rlast = 1'b0;
      if (axi_arvalid !== 1'b0 || axi_rready !== 1'b0) fail("axi_arvalid or axi_rready high while fabric_rst_n is low");
    end else if (suspended) begin
      axi_arready = 1'b0;
      axi_rvalid = 1'b0;
      axi_rdata = '0;
      axi_rid = '0;
      axi_rresp = '0;
      axi_rlast = 1'b0;
    end else begin
      axi_arready = $urandom_range(99) < arready_percent && accept_limit != 0
                 && !(hold_clear_reads && axi_arvalid === 1'b1 && axi_arid[7:6] == KIND_CLEAR);
      if (current < 0) begin
        current = pick_burst();
        if (current < 0) begin
          axi_rvalid = 1'b0;
          axi_rdata = '0;
          axi_rid = '0;
          axi_rresp = '0;
          axi_rlast = 1'b0;
        end else begin
          burst_t burst;
          burst = bursts[current];
          axi_rvalid = 1'b1;
          axi_rdata = memory_beat(burst.address + 40'(burst.done) * 40'd16, burst.gen);
          axi_rid = burst.id;
          axi_rresp = burst.errs ? read_resp(burst.address, burst.done) : 2'b00;
          axi_rlast = burst.done == burst.beats - 1;
          last_id = burst.id;
        end
      end
    end
  end

endmodule
