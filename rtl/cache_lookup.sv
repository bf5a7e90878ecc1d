module cache_lookup
  import tile_prefetch_pkg::*;
(
  input  logic             gpu_clk,
  input  logic             gpu_rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [5:0]       push_slot,
  input  logic [2:0]       push_surface,
  input  logic [33:0]      push_line,
  input  logic [36:0]      push_clear,
  input  logic [2:0]       push_class,
  output logic             push_ready,

  output logic [3:0]       tag_ce,
  output logic [3:0]       tag_we,
  output logic [5:0]       tag_addr,
  output logic [27:0]      tag_wdata,
  input  logic [3:0][27:0] tag_rdata,

  output logic [5:0]       state_set,
  input  logic [3:0]       state_present,
  input  logic [3:0]       state_valid,
  input  logic [3:0]       state_free,
  input  logic [2:0]       state_lru,
  input  logic [3:0][2:0]  state_class,
  output logic             reference_valid,
  output logic [7:0]       reference_location,
  output logic             reference_new,
  output logic [2:0]       reference_class,
  output logic [1:0]       lookup_busy,
  output logic [1:0][5:0]  lookup_set,

  output logic [5:0]       flag_slot,
  output logic [2:0]       flag_surface,
  input  logic             flag_overwritten,
  input  logic             parse_write,
  input  logic [5:0]       parse_slot,
  input  logic [4:0]       parse_flags,
  output logic             record_valid,
  output logic [5:0]       record_slot,
  output logic [2:0]       record_surface,
  output logic [7:0]       record_location,
  output logic             record_skip,

  output logic [33:0]      match_line,
  output logic [36:0]      match_clear,
  output logic [2:0]       match_class,
  input  logic             match,
  input  logic [1:0]       match_way,
  input  logic             entry_free,
  output logic             allocate,
  output logic [7:0]       allocate_location,

  output logic             empty
);

  // replay queue; an access leaves it only when A2 commits it
  logic [5:0]  queue_slot [4];
  logic [2:0]  queue_surface [4];
  logic [33:0] queue_line [4];
  logic [36:0] queue_clear [4];
  logic [2:0]  queue_class [4];
  logic [2:0]  write_pointer;
  logic [2:0]  issue_pointer;
  logic [2:0]  commit_pointer;
  logic [2:0]  queue_count;

  assign queue_count = write_pointer - commit_pointer;
  assign push_ready = queue_count != 3'd4;

  always_ff @(posedge gpu_clk) begin
    if (push_valid && push_ready) begin
      queue_slot[write_pointer[1:0]] <= push_slot;
      queue_surface[write_pointer[1:0]] <= push_surface;
      queue_line[write_pointer[1:0]] <= push_line;
      queue_clear[write_pointer[1:0]] <= push_clear;
      queue_class[write_pointer[1:0]] <= push_class;
    end
  end

  logic       a0_valid;
  logic [1:0] a0_index;
  logic [5:0] a0_set;
  logic       a1_valid;
  logic [1:0] a1_index;
  logic [5:0] a1_set;
  logic       a2_valid;
  logic [1:0] a2_index;
  logic [5:0] a2_set;
  logic [33:0] a2_line;
  logic [5:0] a2_slot;
  logic [2:0] a2_surface;
  logic       a2_hit;
  logic [1:0] a2_hit_way;
  logic [3:0] a2_state_valid;
  logic [3:0] a2_state_free;
  logic [2:0] a2_lru;
  logic       a2_overwritten;
  logic       a3_valid;
  logic       a3_reference;
  logic       a3_new;
  logic [5:0] a3_set;
  logic [1:0] a3_way;
  logic [27:0] a3_tag;
  logic [2:0]  a3_class;
  logic [5:0] a3_slot;
  logic [2:0] a3_surface;
  logic       a3_skip;
  logic       a4_reference;
  logic       a4_new;
  logic [5:0] a4_set;
  logic [1:0] a4_way;

  logic       hold;
  logic       commit;

  // A0, tag port shared with the A3 tag write
  logic tag_write;
  logic a0_read;
  logic a0_load;

  assign tag_write = a3_new;
  assign a0_read = a0_valid && !tag_write;
  assign a0_load = (!a0_valid || a0_read) && issue_pointer != write_pointer;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      commit_pointer <= '0;
      a0_valid <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
    end else begin
      if (push_valid && push_ready)
        write_pointer <= write_pointer + 3'd1;
      if (commit)
        commit_pointer <= commit_pointer + 3'd1;

      if (hold) begin
        issue_pointer <= commit_pointer;
        a0_valid <= 1'b0;
      end else if (a0_load) begin
        issue_pointer <= issue_pointer + 3'd1;
        a0_valid <= 1'b1;
      end else if (a0_read) begin
        a0_valid <= 1'b0;
      end

      a1_valid <= a0_read && !hold;
      a2_valid <= a1_valid && !hold;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (a0_load) begin
      a0_index <= issue_pointer[1:0];
      a0_set <= set_fold(queue_line[issue_pointer[1:0]]);
    end
    a1_index <= a0_index;
    a1_set <= a0_set;
  end

  assign tag_addr = tag_write ? a3_set : a0_set;
  assign tag_wdata = a3_tag;
  assign tag_ce = tag_write ? 4'b0001 << a3_way : {4{a0_read}};
  assign tag_we = tag_write ? 4'b0001 << a3_way : 4'b0000;

  // A1 compare of four ways
  logic [27:0] a1_tag;
  logic [2:0]  a1_class;
  logic [3:0]  a1_way_hit;
  logic [1:0]  a1_hit_way;

  assign a1_tag = queue_line[a1_index][33:6];
  assign a1_class = queue_class[a1_index];
  assign state_set = a1_set;
  assign flag_slot = queue_slot[a1_index];
  assign flag_surface = queue_surface[a1_index];

  always_comb begin
    for (int way = 0; way < WAYS; way++)
      a1_way_hit[way] = state_present[way] && tag_rdata[way] == a1_tag && state_class[way] == a1_class;
    a1_hit_way = a1_way_hit[1] ? 2'd1 : a1_way_hit[2] ? 2'd2 : a1_way_hit[3] ? 2'd3 : 2'd0;
  end

  always_ff @(posedge gpu_clk) begin
    a2_index <= a1_index;
    a2_set <= a1_set;
    a2_line <= queue_line[a1_index];
    a2_slot <= queue_slot[a1_index];
    a2_surface <= queue_surface[a1_index];
    a2_hit <= |a1_way_hit;
    a2_hit_way <= a1_hit_way;
    a2_state_valid <= state_valid;
    a2_state_free <= state_free;
    a2_lru <= state_lru;
    a2_overwritten <= flag_overwritten;
  end

  // A2 decision
  logic       last_parse_write;
  logic [5:0] last_parse_slot;
  logic [4:0] last_parse_flags;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      last_parse_write <= 1'b0;
    else
      last_parse_write <= parse_write;
    last_parse_slot <= parse_slot;
    last_parse_flags <= parse_flags;
  end

  logic       skip;
  logic       victim_hit;
  logic       hit;
  logic       need_new;
  logic [3:0] free_way;
  logic [3:0] empty_way;
  logic [1:0] victim_way;
  logic [1:0] way;

  always_comb begin
    skip = a2_overwritten
        || last_parse_write && last_parse_slot == a2_slot && last_parse_flags[a2_surface]
        || parse_write && parse_slot == a2_slot && parse_flags[a2_surface];

    // a hit on a way that the two accesses ahead have just refilled is taken as a miss
    victim_hit = a3_new && a3_set == a2_set && a3_way == a2_hit_way
              || a4_new && a4_set == a2_set && a4_way == a2_hit_way;
    hit = a2_hit && !victim_hit;
    need_new = !skip && !hit && !match;

    // line state of the set was read in A1, before the two accesses ahead updated it
    for (int index = 0; index < WAYS; index++) begin
      free_way[index] = a2_state_free[index]
                     && !(a3_reference && a3_set == a2_set && a3_way == 2'(index))
                     && !(a4_reference && a4_set == a2_set && a4_way == 2'(index));
      empty_way[index] = free_way[index] && !a2_state_valid[index];
    end

    if (empty_way[0])
      victim_way = 2'd0;
    else if (empty_way[1])
      victim_way = 2'd1;
    else if (empty_way[2])
      victim_way = 2'd2;
    else if (empty_way[3])
      victim_way = 2'd3;
    else if (a2_lru[0] ? (free_way[2] || free_way[3]) : !(free_way[0] || free_way[1]))
      victim_way = (a2_lru[2] ? free_way[3] : !free_way[2]) ? 2'd3 : 2'd2;
    else
      victim_way = (a2_lru[1] ? free_way[1] : !free_way[0]) ? 2'd1 : 2'd0;

    hold = a2_valid && need_new && !(|free_way && entry_free);
    commit = a2_valid && !hold;

    if (hit)
      way = a2_hit_way;
    else if (match)
      way = match_way;
    else
      way = victim_way;
  end

  assign match_line = a2_line;
  assign match_clear = queue_clear[a2_index];
  assign match_class = queue_class[a2_index];
  assign allocate = commit && need_new;
  assign allocate_location = {a2_set, victim_way};

  // A3 tag write and the registered results of A2
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      a3_valid <= 1'b0;
      a3_reference <= 1'b0;
      a3_new <= 1'b0;
      a4_reference <= 1'b0;
      a4_new <= 1'b0;
    end else begin
      a3_valid <= commit;
      a3_reference <= commit && !skip;
      a3_new <= commit && need_new;
      a4_reference <= a3_reference;
      a4_new <= a3_new;
    end
    a3_set <= a2_set;
    a3_way <= way;
    a3_tag <= a2_line[33:6];
    a3_class <= queue_class[a2_index];
    a3_slot <= a2_slot;
    a3_surface <= a2_surface;
    a3_skip <= skip;
    a4_set <= a3_set;
    a4_way <= a3_way;
  end

  assign lookup_busy = {a2_valid, a1_valid};
  assign lookup_set = {a2_set, a1_set};

  assign reference_valid = a3_reference;
  assign reference_location = {a3_set, a3_way};
  assign reference_new = a3_new;
  assign reference_class = a3_class;

  assign record_valid = a3_valid;
  assign record_slot = a3_slot;
  assign record_surface = a3_surface;
  assign record_location = {a3_set, a3_way};
  assign record_skip = a3_skip;

  assign empty = write_pointer == commit_pointer && !a3_valid;

  // shift loads every register, so the state means nothing until the next reset
  logic shifted;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      shifted <= 1'b0;
    else if (scan_en)
      shifted <= 1'b1;
  end

  // no two present ways of a set hold the same line of one class
  one_way_per_line: assert property (@(posedge gpu_clk)
    !gpu_rst_n || scan_en || shifted || !a1_valid || $onehot0(a1_way_hit));

endmodule
