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
    bit old_epoch;
    int tile;
  } burst_t;

  // settings, written by the test
  real period_ns = 1.666;
  real latency_ns = 260.0;
  real plist_extra_ns = 0.0;
  int jitter_ns = 0;
  int arready_percent = 100;
  int order_policy = 1;
  bit checks_armed = 0;

  // state
  burst_t outstanding[$];
  int current = -1;
  bit beat_taken = 0;
  logic [7:0] last_id = 8'hFF;
  bit ar_waiting = 0;
  logic [39:0] held_address = '0;
  logic [7:0] held_id = '0;
  logic [7:0] held_len = '0;
  logic [2:0] held_size = '0;
  realtime gpu_reset_start = 0.0;
  realtime old_window_end = 0.0;
  bit in_gpu_reset = 0;
  int reads_issued = 0;
  int beats_returned = 0;
  int line_beats = 0;
  int old_reads = 0;
  longint rready_low_cycles = 0;
  int window_first_beat = 0;
  int window_last_beat = 0;
  realtime window_first_time = 0.0;
  realtime window_last_time = 0.0;
  realtime last_activity = 0.0;
  bit outstanding_line [logic [39:0]];
  bit outstanding_clear [logic [39:0]];
  bit outstanding_entry [logic [7:0]];

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  function automatic int outstanding_reads();
    return outstanding.size();
  endfunction

  function automatic int count_old();
    int count;
    count = 0;
    foreach (outstanding[b]) if (outstanding[b].old_epoch) count++;
    return count;
  endfunction

  // gpu_clk reset seen by its edges, so that a one-cycle pulse is not missed
  always @(negedge gpu_rst_n) begin
    in_gpu_reset = 1;
    gpu_reset_start = $realtime;
    foreach (outstanding[b]) outstanding[b].old_epoch = 1;
  end

  always @(posedge gpu_rst_n) begin
    in_gpu_reset = 0;
    old_window_end = $realtime + 8.0 * period_ns;
  end

  function automatic void check_ar();
    logic [1:0] kind;
    bit old;
    kind = axi_arid[7:6];
    if (axi_arburst !== 2'b01) fail($sformatf("arburst %b is not INCR", axi_arburst));
    if (axi_arcache !== 4'b0011) fail($sformatf("arcache %b", axi_arcache));
    if (axi_arprot !== 3'b000) fail($sformatf("arprot %b", axi_arprot));
    case (kind)
      KIND_LINE: begin
        if (axi_arlen !== 8'd3 || axi_arsize !== 3'd4) fail($sformatf("header line read with arlen %0d arsize %0d", axi_arlen, axi_arsize));
        if (axi_araddr[5:0] !== 6'd0) fail($sformatf("header line address %h not 64-byte aligned", axi_araddr));
      end
      KIND_CLEAR: begin
        if (axi_arlen !== 8'd0 || axi_arsize !== 3'd3) fail($sformatf("fast-clear read with arlen %0d arsize %0d", axi_arlen, axi_arsize));
        if (axi_araddr[2:0] !== 3'd0) fail($sformatf("fast-clear address %h not 8-byte aligned", axi_araddr));
      end
      KIND_PLIST: begin
        if (axi_arlen !== 8'd1 || axi_arsize !== 3'd4) fail($sformatf("primitive-list read with arlen %0d arsize %0d", axi_arlen, axi_arsize));
        if (axi_araddr[4:0] !== 5'd0) fail($sformatf("primitive-list address %h not 32-byte aligned", axi_araddr));
        if (axi_arid[5:0] !== 6'd0) fail($sformatf("primitive-list read with arid %h", axi_arid));
      end
      default: fail($sformatf("arid %h has no read kind", axi_arid));
    endcase
    if (kind != KIND_PLIST && axi_arid[5:0] >= 6'd48) fail($sformatf("arid %h names no tracker entry", axi_arid));
    old = in_gpu_reset || $realtime < old_window_end;
    if (!old && count_old() > 0) fail("read issued before the reads outstanding at the gpu_clk reset had ended");
    if (kind == KIND_LINE) begin
      if (old ? !old_line_needed.exists(axi_araddr) : !line_needed.exists(axi_araddr))
        fail($sformatf("header line %h is needed by no accepted tile", axi_araddr));
      if (outstanding_line.exists(axi_araddr)) fail($sformatf("header line %h read twice while outstanding", axi_araddr));
    end
    if (kind == KIND_CLEAR) begin
      if (old ? !old_clear_needed.exists(axi_araddr) : !clear_needed.exists(axi_araddr))
        fail($sformatf("fast-clear word %h is needed by no accepted tile", axi_araddr));
      if (outstanding_clear.exists(axi_araddr)) fail($sformatf("fast-clear word %h read twice while outstanding", axi_araddr));
    end
    if (kind != KIND_PLIST && outstanding_entry.exists(axi_arid)) fail($sformatf("arid %h reused while outstanding", axi_arid));
  endfunction

  function automatic void accept_ar();
    burst_t burst;
    check_ar();
    burst.address = axi_araddr;
    burst.id = axi_arid;
    burst.kind = axi_arid[7:6];
    burst.beats = int'(axi_arlen) + 1;
    burst.done = 0;
    burst.gen = generation;
    burst.old_epoch = in_gpu_reset || $realtime < old_window_end;
    burst.due = $realtime + latency_ns;
    if (burst.kind == KIND_PLIST) burst.due += plist_extra_ns;
    if (jitter_ns > 0) burst.due += real'($urandom_range(jitter_ns, 0));
    burst.tile = -1;
    if (burst.kind == KIND_PLIST && !burst.old_epoch) burst.tile = plist_read(axi_araddr);
    if (burst.kind == KIND_LINE) begin
      outstanding_line[axi_araddr] = 1;
      line_read(axi_araddr, burst.old_epoch);
    end
    if (burst.kind == KIND_CLEAR) outstanding_clear[axi_araddr] = 1;
    if (burst.kind != KIND_PLIST) outstanding_entry[axi_arid] = 1;
    outstanding.push_back(burst);
    reads_issued++;
  endfunction

  function automatic void finish_burst(int index);
    burst_t burst;
    burst = outstanding[index];
    if (burst.kind == KIND_LINE) begin
      outstanding_line.delete(burst.address);
      line_filled(burst.address, burst.old_epoch);
    end
    if (burst.kind == KIND_CLEAR) outstanding_clear.delete(burst.address);
    if (burst.kind != KIND_PLIST) outstanding_entry.delete(burst.id);
    if (burst.kind == KIND_PLIST && !burst.old_epoch) plist_filled(burst.tile);
    outstanding.delete(index);
  endfunction

  // sample at the rising edge

  always @(posedge fabric_clk) begin
    beat_taken <= 0;
    if (!fabric_rst_n) begin
      if (checks_armed && axi_arvalid !== 1'b0) fail("axi_arvalid high while fabric_rst_n is low");
      if (checks_armed && axi_rready !== 1'b0) fail("axi_rready high while fabric_rst_n is low");
      if (outstanding.size() > 0 || ar_waiting) fabric_reset_seen();
      outstanding.delete();
      outstanding_line.delete();
      outstanding_clear.delete();
      outstanding_entry.delete();
      current = -1;
      ar_waiting = 0;
    end else if (checks_armed) begin
      if (ar_waiting) begin
        if (axi_arvalid !== 1'b1) fail("axi_arvalid fell before axi_arready");
        else if (axi_araddr !== held_address || axi_arid !== held_id || axi_arlen !== held_len || axi_arsize !== held_size)
          fail("AR payload changed before axi_arready");
      end
      if (axi_arvalid === 1'b1 && axi_arready) begin
        accept_ar();
        ar_waiting = 0;
        last_activity = $realtime;
      end else if (axi_arvalid === 1'b1) begin
        ar_waiting = 1;
        held_address = axi_araddr;
        held_id = axi_arid;
        held_len = axi_arlen;
        held_size = axi_arsize;
      end else begin
        ar_waiting = 0;
      end
      if (axi_rready !== 1'b1) rready_low_cycles++;
      if (!in_gpu_reset && $realtime > gpu_reset_start + 8.0 * period_ns && count_old() > 0 && axi_rready !== 1'b1)
        fail("axi_rready low while the reads of a gpu_clk reset drain");
      if (axi_rvalid && axi_rready === 1'b1) begin
        beat_taken <= 1;
        beats_returned++;
        last_activity = $realtime;
        if (outstanding[current].kind == KIND_LINE && axi_rresp == 2'b00 && !outstanding[current].old_epoch) begin
          line_beats++;
          if (line_beats == window_first_beat) window_first_time = $realtime;
          if (line_beats == window_last_beat) window_last_time = $realtime;
        end
        outstanding[current].done++;
        if (outstanding[current].done == outstanding[current].beats) finish_burst(current);
        current = -1;
      end
    end
  end

  // drive at the falling edge

  function automatic int pick_burst();
    int eligible[$];
    realtime edge_time;
    edge_time = $realtime + period_ns / 2.0;
    foreach (outstanding[b]) begin
      bit blocked;
      if (outstanding[b].done > 0 || outstanding[b].due <= edge_time + 0.001) begin
        blocked = 0;
        for (int e = 0; e < b; e++) if (outstanding[e].id == outstanding[b].id) blocked = 1;
        if (!blocked) eligible.push_back(b);
      end
    end
    if (eligible.size() == 0) return -1;
    case (order_policy)
      0: return eligible[0];
      1: begin
        if (eligible.size() > 1 && outstanding[eligible[0]].id == last_id) return eligible[1];
        return eligible[0];
      end
      default: return eligible[$urandom_range(eligible.size() - 1, 0)];
    endcase
  endfunction

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      axi_arready = 1'b0;
      axi_rvalid = 1'b0;
      axi_rdata = '0;
      axi_rid = '0;
      axi_rresp = '0;
      axi_rlast = 1'b0;
    end else begin
      axi_arready = ($urandom_range(99, 0) < arready_percent);
      if (!axi_rvalid || beat_taken) begin
        current = pick_burst();
        if (current < 0) begin
          axi_rvalid = 1'b0;
          axi_rdata = '0;
          axi_rid = '0;
          axi_rresp = '0;
          axi_rlast = 1'b0;
        end else begin
          burst_t burst;
          logic [39:0] beat_address;
          burst = outstanding[current];
          beat_address = burst.address + 40'(burst.done) * 40'd16;
          axi_rvalid = 1'b1;
          axi_rdata = memory_beat(beat_address, burst.gen);
          axi_rid = burst.id;
          axi_rresp = read_resp(burst.address, burst.done);
          axi_rlast = burst.done == burst.beats - 1;
          last_id = burst.id;
        end
      end
    end
  end

endmodule
