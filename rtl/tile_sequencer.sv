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

  input  logic            free_lines_ok,
  output logic            walk_valid,
  output logic [5:0]      walk_slot,
  output logic [2:0]      walk_surface,
  output logic [11:0]     walk_x,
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
  output slot_view_t      view_now,
  output slot_view_t      view_next,
  output logic            view_now_present,
  output logic            view_next_present,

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

  logic       tile_enter;
  logic       walk_skip;
  logic [4:0] walk_pick;

  assign tile_ready = !(tail[6] != head[6] && tail[5:0] == head[5:0]);
  assign tile_enter = tile_valid && tile_ready;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic enter;
    logic header;
    logic parse;
    logic skip;
    logic record;
    logic slot_clk;

    assign enter = tile_enter && tail[5:0] == 6'(slot);
    assign header = header_written && returned[5:0] == 6'(slot);
    assign parse = parse_write && parsed_up_to[5:0] == 6'(slot);
    assign skip = walk_skip && walk[5:0] == 6'(slot);
    assign record = record_valid && record_slot == 6'(slot);

    clock_gate u_gate (
      .clk         (gpu_clk),
      .enable      (enter || header || parse || skip || record),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (enter) begin
        slot_x[slot] <= tile_x;
        slot_y[slot] <= tile_y;
        slot_bind[slot] <= tile_bind;
        slot_error[slot] <= 1'b0;
        slot_parsed[slot] <= 1'b0;
        slot_overwritten[slot] <= '0;
        slot_resolved[slot] <= '0;
      end else begin
        if (header)
          slot_error[slot] <= header_error;
        if (parse) begin
          slot_parsed[slot] <= 1'b1;
          slot_overwritten[slot] <= parse_flags;
        end
        slot_resolved[slot] <= slot_resolved[slot]
                             | (skip ? walk_pick : 5'd0)
                             | (record ? 5'b00001 << record_surface : 5'd0);
      end
      if (record)
        slot_location[slot][record_surface] <= record_location;
    end
  end

  // tile entry and ring release
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (tile_enter)
        tail <= tail + 7'd1;
      if (head != loader_pointer && head != walk && head != parsed_up_to)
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

  always_ff @(posedge gpu_clk) begin
    issue_x <= slot_x[issue[5:0]];
    issue_y <= slot_y[issue[5:0]];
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
  assign parse_error = slot_error[parse_slot];

  // the lookup record written in this cycle counts as made
  always_comb begin
    parse_resolved = slot_resolved[parse_slot];
    parse_location = slot_location[parse_slot];
    if (record_valid && record_slot == parse_slot && !record_skip) begin
      parse_resolved[record_surface] = 1'b1;
      parse_location[record_surface] = record_location;
    end
  end

  // allocation walk, in tile order and surface order
  logic       walk_present;
  logic [4:0] walk_remaining;
  logic       walk_last;
  logic       walk_step;
  logic [4:0] walk_mask;

  assign walk_present = walk != tail;
  assign walk_slot = walk[5:0];
  assign walk_x = slot_x[walk_slot];
  assign walk_y = slot_y[walk_slot];
  assign walk_remaining = walk_present ? slot_bind[walk_slot] & ~walk_mask : 5'd0;
  assign walk_pick = lowest_bit(walk_remaining);
  assign walk_last = (walk_remaining & ~walk_pick) == 5'd0;
  assign walk_skip = slot_parsed[walk_slot] && |(slot_overwritten[walk_slot] & walk_pick);
  assign walk_valid = |walk_remaining && !walk_skip && free_lines_ok;
  assign walk_step = walk_skip || walk_valid && walk_ready;

  always_comb begin
    walk_surface = 3'd0;
    for (int surface = SURFACES - 1; surface >= 0; surface--)
      if (walk_pick[surface])
        walk_surface = 3'(surface);
  end

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      walk <= '0;
      walk_mask <= '0;
    end else if (walk_present && (walk_remaining == 5'd0 || walk_step && walk_last)) begin
      walk <= walk + 7'd1;
      walk_mask <= '0;
    end else if (walk_step) begin
      walk_mask <= walk_mask | walk_pick;
    end
  end

  assign walk_done = walk == tail;

  assign flag_overwritten = slot_overwritten[flag_slot][flag_surface];

  // loader port views of its tile and the next
  logic [6:0] loader_next;

  assign loader_next = loader_pointer + 7'd1;
  assign view_now_present = loader_pointer != tail;
  assign view_next_present = loader_pointer != tail && loader_next != tail;

  always_comb begin
    view_now.bind_mask = slot_bind[loader_pointer[5:0]];
    view_now.column = slot_x[loader_pointer[5:0]][1:0];
    view_now.parsed = slot_parsed[loader_pointer[5:0]];
    view_now.error = slot_error[loader_pointer[5:0]];
    view_now.overwritten = slot_overwritten[loader_pointer[5:0]];
    view_now.resolved = slot_resolved[loader_pointer[5:0]];
    view_now.line = slot_location[loader_pointer[5:0]];
    view_next.bind_mask = slot_bind[loader_next[5:0]];
    view_next.column = slot_x[loader_next[5:0]][1:0];
    view_next.parsed = slot_parsed[loader_next[5:0]];
    view_next.error = slot_error[loader_next[5:0]];
    view_next.overwritten = slot_overwritten[loader_next[5:0]];
    view_next.resolved = slot_resolved[loader_next[5:0]];
    view_next.line = slot_location[loader_next[5:0]];
  end

endmodule
