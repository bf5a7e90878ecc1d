module line_state
  import tile_prefetch_pkg::*;
(
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         scan_en,

  input  logic [5:0]   read_set,
  output logic [3:0]   read_present,
  output logic [3:0]   read_valid,
  output logic [3:0]   read_free,
  output logic [2:0]   read_lru,
  output logic [3:0][2:0] read_class,

  input  logic         reference_valid,
  input  logic [7:0]   reference_location,
  input  logic         reference_new,
  input  logic [2:0]   reference_class,
  input  logic [1:0]   lookup_busy,
  input  logic [1:0][5:0] lookup_set,

  input  logic         consume_valid,
  input  logic [7:0]   consume_location,
  input  logic         cancel_valid,
  input  logic [7:0]   cancel_location,

  input  logic         release_valid,
  input  logic [7:0]   release_location,
  input  logic         release_error,

  input  logic         invalidate,
  input  logic         bases_changed,

  output logic [255:0] filling,
  output logic [255:0] error,
  output logic [8:0]   free_lines
);

  // The reset of the 3,000 state flip-flops is taken from a register, so its
  // tree has a whole cycle instead of the port's input budget. The state
  // clears one cycle after the rest of the block, before any tile can enter.
  logic local_reset;

  always_ff @(posedge gpu_clk)
    local_reset <= !gpu_rst_n;

  logic [8:0]   count [LINES];
  logic [8:0]   count_next [LINES];
  logic [2:0]   line_class [LINES];
  logic [255:0] valid;
  logic [255:0] valid_next;
  logic [255:0] filling_next;
  logic [255:0] error_next;
  logic [255:0] free;
  logic [255:0] free_next;
  logic [2:0]   lru [64];

  // set view for the lookup, a one-hot AND-OR select
  logic [63:0] read_hot;

  assign read_hot = 64'd1 << read_set;

  always_comb begin
    read_valid = '0;
    read_present = '0;
    read_free = '0;
    read_lru = '0;
    read_class = '0;
    for (int set = 0; set < 64; set++) begin
      read_valid |= {WAYS{read_hot[set]}} & valid[set * WAYS +: WAYS];
      read_present |= {WAYS{read_hot[set]}} & (valid[set * WAYS +: WAYS] | filling[set * WAYS +: WAYS]);
      read_free |= {WAYS{read_hot[set]}} & free[set * WAYS +: WAYS];
      read_lru |= {3{read_hot[set]}} & lru[set];
      for (int way = 0; way < WAYS; way++)
        read_class[way] |= {3{read_hot[set]}} & line_class[set * WAYS + way];
    end
  end

  // sets with an access in A1 or A2, whose hit is counted only in A3
  logic [63:0] set_busy;

  always_comb begin
    set_busy = '0;
    for (int stage = 0; stage < 2; stage++)
      if (lookup_busy[stage])
        set_busy[lookup_set[stage]] = 1'b1;
  end

  // reference count and state update
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      logic increment;
      logic consume;
      logic cancel;
      logic fresh;
      logic filled;
      increment = reference_valid && reference_location == 8'(line);
      consume = consume_valid && consume_location == 8'(line);
      cancel = cancel_valid && cancel_location == 8'(line);
      fresh = increment && reference_new;
      filled = release_valid && release_location == 8'(line);
      count_next[line] = count[line] + 9'(increment) - 9'(consume) - 9'(cancel);
      filling_next[line] = fresh | (filling[line] & !filled);
      error_next[line] = fresh ? 1'b0 : filled ? release_error : error[line];
      valid_next[line] = !invalidate && !fresh && (valid[line] || filled);
      // An errored line is dropped once nothing refers to it, but not while an
      // access of its set is in A1 or A2, since that access may have hit it.
      if (error_next[line] && count_next[line] == 9'd0 && !filling_next[line] && !set_busy[line / WAYS])
        valid_next[line] = 1'b0;
      free_next[line] = count_next[line] == 9'd0 && !filling_next[line];
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (local_reset) begin
      for (int line = 0; line < LINES; line++)
        count[line] <= '0;
      valid <= '0;
      filling <= '0;
      free <= '1;
    end else begin
      for (int line = 0; line < LINES; line++)
        count[line] <= count_next[line];
      valid <= valid_next;
      filling <= filling_next;
      free <= free_next;
    end
    error <= error_next;
  end

  // line class, written with the tag; a retired line keeps its data for the
  // tiles that refer to it but no longer hits
  always_ff @(posedge gpu_clk) begin
    for (int line = 0; line < LINES; line++)
      if (bases_changed)
        line_class[line] <= CLASS_RETIRED;
      else if (reference_valid && reference_new && reference_location == 8'(line))
        line_class[line] <= reference_class;
  end

  // pseudo-lru, pointing at the next victim
  always_ff @(posedge gpu_clk) begin
    if (local_reset) begin
      for (int set = 0; set < 64; set++)
        lru[set] <= '0;
    end else if (reference_valid) begin
      if (reference_location[1]) begin
        lru[reference_location[7:2]][0] <= 1'b0;
        lru[reference_location[7:2]][2] <= !reference_location[0];
      end else begin
        lru[reference_location[7:2]][0] <= 1'b1;
        lru[reference_location[7:2]][1] <= !reference_location[0];
      end
    end
  end

  // counts never wrap, and a hit refers to a line still in the cache
  logic [LINES-1:0] count_wraps;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      logic [9:0] wide_next;
      wide_next = 10'(count[line])
                + 10'(reference_valid && reference_location == 8'(line))
                - 10'(consume_valid && consume_location == 8'(line))
                - 10'(cancel_valid && cancel_location == 8'(line));
      count_wraps[line] = wide_next > 10'd511;
    end
  end

  // shift loads every register, so the state means nothing until the next reset
  logic shifted;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      shifted <= 1'b0;
    else if (scan_en)
      shifted <= 1'b1;
  end

  reference_count_in_range: assert property (@(posedge gpu_clk)
    !gpu_rst_n || local_reset || scan_en || shifted || count_wraps == '0);

  hit_on_present_line: assert property (@(posedge gpu_clk)
    !gpu_rst_n || local_reset || scan_en || shifted || !reference_valid || reference_new || valid[reference_location] || filling[reference_location]);

  // free-line count, three stages behind
  logic [4:0] group_count [16];
  logic [6:0] quarter_count [4];

  always_ff @(posedge gpu_clk) begin
    if (local_reset) begin
      for (int group = 0; group < 16; group++)
        group_count[group] <= '0;
      for (int quarter = 0; quarter < 4; quarter++)
        quarter_count[quarter] <= '0;
      free_lines <= '0;
    end else begin
      for (int group = 0; group < 16; group++) begin
        logic [4:0] sum;
        sum = '0;
        for (int bit_index = 0; bit_index < 16; bit_index++)
          sum = sum + 5'(free[group * 16 + bit_index]);
        group_count[group] <= sum;
      end
      for (int quarter = 0; quarter < 4; quarter++)
        quarter_count[quarter] <= 7'(group_count[quarter * 4]) + 7'(group_count[quarter * 4 + 1])
                                + 7'(group_count[quarter * 4 + 2]) + 7'(group_count[quarter * 4 + 3]);
      free_lines <= 9'(quarter_count[0]) + 9'(quarter_count[1]) + 9'(quarter_count[2]) + 9'(quarter_count[3]);
    end
  end

endmodule
