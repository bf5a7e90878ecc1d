module tile_sequencer
  import tile_prefetch_pkg::*;
(
  input  logic            gpu_clk,
  input  logic            gpu_rst_n,
  input  logic            scan_en,
  input  logic            gpu_fabric_flush,

  input  logic            tile_valid,
  input  logic [11:0]     tile_x,
  input  logic [11:0]     tile_y,
  input  logic [4:0]      tile_bind,
  output logic            tile_ready,

  input  logic [34:0]     plist_base,
  input  logic [11:0]     plist_pitch,
  output logic            plist_valid,
  output logic [39:0]     plist_address,
  input  logic            plist_taken,

  output logic [5:0]      header_slot,
  input  logic            header_written,
  input  logic            header_error,

  output logic            parse_pending,
  output logic [5:0]      parse_slot,
  output logic            parse_error,
  output logic [4:0]      parse_resolved,
  output logic [4:0][7:0] parse_location,
  input  logic            parse_write,
  input  logic [4:0]      parse_flags,

  input  logic [8:0]      free_lines,
  output logic            walk_valid,
  output logic [5:0]      walk_slot,
  output logic [2:0]      walk_surface,
  output logic [9:0]      walk_column,
  output logic [11:0]     walk_y,
  input  logic            walk_ready,

  input  logic [5:0]      flag_slot,
  input  logic [2:0]      flag_surface,
  output logic            flag_overwritten,
  input  logic            record_valid,
  input  logic [5:0]      record_slot,
  input  logic [2:0]      record_surface,
  input  logic [7:0]      record_location,
  input  logic            record_skip,

  input  logic [6:0]      loader_pointer,
  input  logic [SLOTS-1:0] loader_hot,
  output slot_view_t      view_now,
  output logic            view_now_present,

  output logic            walk_done,
  output logic            headers_done,
  output logic            ring_empty
);

  // ring pointers, one wrap bit above the slot number
  logic [6:0] tail;
  logic [6:0] issue;
  logic [6:0] returned;
  logic [6:0] parsed_up_to;
  logic [6:0] walk;
  logic [6:0] head;

  // slot records
  logic [11:0]     slot_x [SLOTS];
  logic [11:0]     slot_y [SLOTS];
  logic [4:0]      slot_bind [SLOTS];
  logic            slot_parsed [SLOTS];
  logic            slot_error [SLOTS];
  logic [4:0]      slot_overwritten [SLOTS];
  logic [4:0]      slot_resolved [SLOTS];
  logic [4:0][7:0] slot_location [SLOTS];
  logic [SLOTS-1:0] slot_settled;

  logic       tile_enter;
  logic       walk_skip;
  logic [SLOTS-1:0] walk_hot;
  logic [4:0] walk_pick;

  assign tile_ready = !(tail[6] != head[6] && tail[5:0] == head[5:0]);
  assign tile_enter = tile_valid && tile_ready;

  // Each slot has one clock gate for the fields written at entry, one per
  // surface location and one for its state, so no field needs a hold mux.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic            enter;
    logic            header;
    logic            parse;
    logic            skip;
    logic            record;
    logic            entry_clk;
    logic            state_clk;
    logic [11:0]     x;
    logic [11:0]     y;
    logic [4:0]      bind_mask;
    logic            parsed;
    logic            error;
    logic [4:0]      overwritten;
    logic [4:0]      resolved;
    logic [4:0][7:0] location;

    assign enter = tile_enter && tail[5:0] == 6'(slot);
    assign header = header_written && returned[5:0] == 6'(slot);
    assign parse = parse_write && parsed_up_to[5:0] == 6'(slot);
    assign skip = walk_skip && walk_hot[slot];
    assign record = record_valid && record_slot == 6'(slot);

    clock_gate u_entry_gate (
      .clk         (gpu_clk),
      .enable      (enter),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      x <= tile_x;
      y <= tile_y;
      bind_mask <= tile_bind;
    end

    // The walk's term of the enable is the registered walk position alone,
    // not the skip decision: on run route_8 the decode of walk and the slot
    // select behind the skip decision were the worst setup paths (to these
    // gates' enables, whose clock pins sit early in the tree). The gate then
    // also opens while the walk rests on the slot without skipping, and every
    // state flop takes its own value in such a cycle: error, parsed and
    // overwritten are written only under header, parse and enter, and
    // resolved gains no bit without skip or record.
    clock_gate u_state_gate (
      .clk         (gpu_clk),
      .enable      (enter || header || parse || walk_hot[slot] || record),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (enter) begin
        error <= 1'b0;
        parsed <= 1'b0;
        overwritten <= '0;
        resolved <= '0;
      end else begin
        if (header)
          error <= header_error;
        if (parse) begin
          parsed <= 1'b1;
          overwritten <= parse_flags;
        end
        resolved <= resolved
                  | (skip ? walk_pick : 5'd0)
                  | (record ? 5'b00001 << record_surface : 5'd0);
      end
    end

    for (genvar surface = 0; surface < SURFACES; surface++) begin : g_surface
      logic       location_clk;
      logic [7:0] line_location;

      clock_gate u_location_gate (
        .clk         (gpu_clk),
        .enable      (record && record_surface == 3'(surface)),
        .test_enable (scan_en),
        .gated_clk   (location_clk)
      );

      always_ff @(posedge location_clk)
        line_location <= record_location;

      assign location[surface] = line_location;
    end

    assign slot_x[slot] = x;
    assign slot_y[slot] = y;
    assign slot_bind[slot] = bind_mask;
    assign slot_parsed[slot] = parsed;
    assign slot_error[slot] = error;
    assign slot_overwritten[slot] = overwritten;
    assign slot_resolved[slot] = resolved;
    assign slot_location[slot] = location;
    assign slot_settled[slot] = resolved == bind_mask;
  end

  // Slot reads are one-hot AND-OR selects from decoded pointers, which map
  // to far fewer cells than binary 64:1 multiplexers.
  function automatic logic [SLOTS-1:0] one_hot(input logic [5:0] index);
    one_hot = '0;
    one_hot[index] = 1'b1;
  endfunction

  // tile entry and ring release
  // A slot is released only when every bound surface is resolved, so no
  // allocation of it is still between the walk and A3. The loader can pass a
  // NO_LOAD surface before its allocation leaves the pipeline.
  logic release_slot;

  assign release_slot = head != loader_pointer && head != walk && head != parsed_up_to && |(slot_settled & one_hot(head[5:0]));

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (tile_enter)
        tail <= tail + 7'd1;
      if (release_slot)
        head <= head + 7'd1;
    end
  end

  assign ring_empty = head == tail;

  // primitive-list header address, one request at a time
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic [11:0] issue_x;
  logic [11:0] issue_y;
  logic [17:0] product_low;
  logic [17:0] product_high;
  logic [11:0] stage2_x;
  logic [24:0] tile_index;
  logic        issue_busy;

  assign issue_busy = stage1_valid || stage2_valid || stage3_valid || plist_valid;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n || gpu_fabric_flush) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      plist_valid <= 1'b0;
    end else begin
      stage1_valid <= !issue_busy && issue != tail;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      if (stage3_valid)
        plist_valid <= 1'b1;
      else if (plist_taken)
        plist_valid <= 1'b0;
    end
  end

  logic [SLOTS-1:0] issue_hot;
  logic [11:0]      issue_slot_x;
  logic [11:0]      issue_slot_y;

  assign issue_hot = one_hot(issue[5:0]);

  always_comb begin
    issue_slot_x = '0;
    issue_slot_y = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      issue_slot_x |= {12{issue_hot[slot]}} & slot_x[slot];
      issue_slot_y |= {12{issue_hot[slot]}} & slot_y[slot];
    end
  end

  always_ff @(posedge gpu_clk) begin
    issue_x <= issue_slot_x;
    issue_y <= issue_slot_y;
    product_low <= issue_y * plist_pitch[5:0];
    product_high <= issue_y * plist_pitch[11:6];
    stage2_x <= issue_x;
    tile_index <= 25'(product_low) + {1'b0, product_high, 6'd0} + 25'(stage2_x);
    if (stage3_valid)
      plist_address <= {plist_base + 35'(tile_index), 5'd0};
  end

  // a fabric reset ends the header reads in flight, so they are issued again from the oldest
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      issue <= '0;
      returned <= '0;
    end else begin
      if (gpu_fabric_flush)
        issue <= returned;
      else if (plist_taken)
        issue <= issue + 7'd1;
      if (header_written)
        returned <= returned + 7'd1;
    end
  end

  assign header_slot = returned[5:0];
  assign headers_done = returned == tail && !issue_busy;

  // header parser side
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      parsed_up_to <= '0;
    else if (parse_write)
      parsed_up_to <= parsed_up_to + 7'd1;
  end

  assign parse_pending = parsed_up_to != returned;
  assign parse_slot = parsed_up_to[5:0];

  // the lookup record written in this cycle counts as made
  logic [SLOTS-1:0] parse_hot;

  assign parse_hot = one_hot(parse_slot);

  always_comb begin
    parse_error = 1'b0;
    parse_resolved = '0;
    parse_location = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      parse_error |= parse_hot[slot] & slot_error[slot];
      parse_resolved |= {5{parse_hot[slot]}} & slot_resolved[slot];
      parse_location |= {40{parse_hot[slot]}} & slot_location[slot];
    end
    if (record_valid && record_slot == parse_slot && !record_skip) begin
      parse_resolved[record_surface] = 1'b1;
      parse_location[record_surface] = record_location;
    end
  end

  // free-line throttle
  // The free-line count shows an allocation four cycles after its A3 record,
  // so the walk subtracts every allocation that it has issued and that the
  // count does not show yet. A hit is subtracted too until it shows.
  logic [2:0] record_delay;
  logic [4:0] unseen;
  logic       throttle_open;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      record_delay <= '0;
      unseen <= '0;
    end else begin
      record_delay <= {record_delay[1:0], record_valid};
      unseen <= unseen + 5'(walk_valid && walk_ready) - 5'(record_delay[2]);
    end
  end

  assign throttle_open = free_lines >= 9'd5 + 9'(unseen);

  // allocation walk, in tile order and surface order
  logic       walk_present;
  logic [4:0] walk_remaining;
  logic       walk_last;
  logic       walk_step;
  logic [4:0] walk_mask;

  logic             walk_advance;
  logic [4:0]       walk_bind;
  logic             walk_parsed;
  logic [4:0]       walk_overwritten;

  assign walk_present = walk != tail;
  assign walk_slot = walk[5:0];

  always_comb begin
    walk_column = '0;
    walk_y = '0;
    walk_bind = '0;
    walk_parsed = 1'b0;
    walk_overwritten = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      walk_column |= {10{walk_hot[slot]}} & slot_x[slot][11:2];
      walk_y |= {12{walk_hot[slot]}} & slot_y[slot];
      walk_bind |= {5{walk_hot[slot]}} & slot_bind[slot];
      walk_parsed |= walk_hot[slot] & slot_parsed[slot];
      walk_overwritten |= {5{walk_hot[slot]}} & slot_overwritten[slot];
    end
  end

  assign walk_remaining = walk_present ? walk_bind & ~walk_mask : 5'd0;
  assign walk_pick = lowest_bit(walk_remaining);
  assign walk_last = (walk_remaining & ~walk_pick) == 5'd0;
  assign walk_skip = walk_parsed && |(walk_overwritten & walk_pick);
  assign walk_valid = |walk_remaining && !walk_skip && throttle_open;
  assign walk_step = walk_skip || walk_valid && walk_ready;

  always_comb begin
    walk_surface = 3'd0;
    for (int surface = SURFACES - 1; surface >= 0; surface--)
      if (walk_pick[surface])
        walk_surface = 3'(surface);
  end

  assign walk_advance = walk_present && (walk_remaining == 5'd0 || walk_step && walk_last);

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      walk <= '0;
      walk_mask <= '0;
    end else if (walk_advance) begin
      walk <= walk + 7'd1;
      walk_mask <= '0;
    end else if (walk_step) begin
      walk_mask <= walk_mask | walk_pick;
    end
  end

  // The walk position is also kept one-hot in a register of its own, which
  // steps with walk, so the slot selects above and the slots' skip and gate
  // enables start at a flop instead of behind a 6-to-64 decode.
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      walk_hot <= SLOTS'(1);
    else if (walk_advance)
      walk_hot <= {walk_hot[SLOTS-2:0], walk_hot[SLOTS-1]};
  end

  // shift loads every register, so the state means nothing until the next reset
  logic shifted;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      shifted <= 1'b0;
    else if (scan_en)
      shifted <= 1'b1;
  end

  walk_hot_matches_walk: assert property (@(posedge gpu_clk)
    !gpu_rst_n || scan_en || shifted || walk_hot == one_hot(walk[5:0]));

  assign walk_done = walk == tail;

  // overwritten flag for A1
  logic [SLOTS-1:0] flag_hot;
  logic [4:0]       flag_flags;

  assign flag_hot = one_hot(flag_slot);

  always_comb begin
    flag_flags = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      flag_flags |= {5{flag_hot[slot]}} & slot_overwritten[slot];
  end

  assign flag_overwritten = flag_flags[flag_surface];

  // loader port view of its tile
  assign view_now_present = loader_pointer != tail;

  always_comb begin
    view_now = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      view_now |= {$bits(slot_view_t){loader_hot[slot]}}
                & {slot_bind[slot], slot_x[slot][1:0], slot_parsed[slot], slot_error[slot],
                   slot_overwritten[slot], slot_resolved[slot], slot_location[slot]};
  end

  // every record lands on a walked, bound and unresolved surface of a slot in the ring
  logic [5:0] record_offset;
  logic [6:0] walked;

  logic [6:0] record_offset_wide;
  logic       record_unresolved;

  assign record_offset = record_slot - head[5:0];
  assign record_offset_wide = {1'b0, record_offset};
  assign walked = walk - head;
  assign record_unresolved = slot_bind[record_slot][record_surface] && !slot_resolved[record_slot][record_surface];

  record_in_ring: assert property (@(posedge gpu_clk)
    !gpu_rst_n || scan_en || shifted || !record_valid || record_offset_wide <= walked && record_unresolved);

endmodule
