module fill_unit
  import tile_prefetch_pkg::*;
(
  input  logic                         gpu_clk,
  input  logic                         gpu_rst_n,
  input  logic                         gpu_fabric_flush,
  input  logic                         scan_en,

  input  logic                         pop_valid,
  output logic                         pop_ready,
  input  ret_beat_t                    pop_beat,

  output logic [ENTRY_BITS-1:0]        beat_entry,
  input  logic [7:0]                   beat_location,
  input  logic [1:0]                   beat_index,
  input  logic                         beat_clear_high,
  output logic                         beat_done,
  output logic                         beat_is_clear,
  output logic                         beat_error,
  output logic [3:0]                   bank_written,
  output logic [3:0][ENTRY_BITS-1:0]   bank_entry,
  output logic                         clear_written,
  output logic [ENTRY_BITS-1:0]        clear_entry,
  input  logic [3:0]                   bank_reissue,

  input  logic [5:0]                   header_slot,
  output logic                         header_written,
  output logic                         header_error,
  input  logic                         read_request,
  input  logic [5:0]                   read_slot,
  output logic                         read_grant,

  input  logic [3:0]                   bank_read,
  input  logic                         clear_read,
  input  logic [7:0]                   read_location,

  output logic [3:0]                   bank_ce,
  output logic [3:0]                   bank_we,
  output logic [3:0][7:0]              bank_addr,
  output logic [3:0][127:0]            bank_wdata,
  output logic                         clear_ce,
  output logic                         clear_we,
  output logic [7:0]                   clear_addr,
  output logic [63:0]                  clear_wdata,
  output logic                         lookahead_ce,
  output logic                         lookahead_we,
  output logic [5:0]                   lookahead_addr,
  output logic [255:0]                 lookahead_wdata
);

  // one-beat write holding registers, drained when the loader leaves the memory free
  logic [3:0]                 hold_valid;
  logic [3:0][7:0]            hold_location;
  logic [3:0][127:0]          hold_data;
  logic [3:0][ENTRY_BITS-1:0] hold_entry;
  logic [3:0]                 hold_drain;
  logic [3:0]                 hold_drop;
  logic                       clear_hold_valid;
  logic [7:0]                 clear_hold_location;
  logic [63:0]                clear_hold_data;
  logic [ENTRY_BITS-1:0]      clear_hold_entry;
  logic                       clear_drain;

  // A fabric reset drops held beats of the reads that it ends; their entries
  // count the banks written again from zero.
  assign hold_drop = gpu_fabric_flush ? hold_valid & bank_reissue : 4'b0000;
  assign hold_drain = hold_valid & ~bank_read & ~hold_drop;
  assign clear_drain = clear_hold_valid && !clear_read;

  // beat decode
  logic [1:0] kind;
  logic       line_beat;
  logic       clear_beat;
  logic       plist_beat;
  logic       line_space;
  logic       clear_space;
  logic       take;

  assign kind = pop_beat.id[7:6];
  assign beat_entry = pop_beat.id[ENTRY_BITS-1:0];
  assign line_beat = kind == KIND_LINE;
  assign clear_beat = kind == KIND_CLEAR;
  assign plist_beat = kind == KIND_PLIST;
  // pop_ready is low through a flush, so a line beat's space leaves out the
  // drop term, which would put the tracker's reissue compare on the pop path
  assign line_space = !hold_valid[beat_index] || !bank_read[beat_index];
  assign clear_space = !clear_hold_valid || clear_drain;
  assign pop_ready = !gpu_fabric_flush && (line_beat ? line_space : clear_beat ? clear_space : 1'b1);
  assign take = pop_valid && pop_ready;

  assign beat_done = take && (line_beat || clear_beat);
  assign beat_is_clear = clear_beat;
  assign beat_error = pop_beat.resp != 2'b00;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      hold_valid <= '0;
      clear_hold_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++)
        hold_valid[bank] <= take && line_beat && beat_index == 2'(bank) || hold_valid[bank] && !hold_drain[bank] && !hold_drop[bank];
      clear_hold_valid <= take && clear_beat || clear_hold_valid && !clear_drain;
    end
  end

  // the holding registers are loaded through their own clock gates
  for (genvar bank = 0; bank < 4; bank++) begin : g_hold
    logic                  hold_clk;
    logic [7:0]            location;
    logic [127:0]          data;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_gate (
      .clk         (gpu_clk),
      .enable      (take && line_beat && beat_index == 2'(bank)),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      location <= beat_location;
      data <= pop_beat.data;
      entry <= beat_entry;
    end

    assign hold_location[bank] = location;
    assign hold_data[bank] = data;
    assign hold_entry[bank] = entry;
  end

  logic clear_hold_clk;

  clock_gate u_clear_gate (
    .clk         (gpu_clk),
    .enable      (take && clear_beat),
    .test_enable (scan_en),
    .gated_clk   (clear_hold_clk)
  );

  always_ff @(posedge clear_hold_clk) begin
    clear_hold_location <= beat_location;
    clear_hold_data <= beat_clear_high ? pop_beat.data[127:64] : pop_beat.data[63:0];
    clear_hold_entry <= beat_entry;
  end

  assign bank_written = hold_drain;
  assign bank_entry = hold_entry;
  assign clear_written = clear_drain;
  assign clear_entry = clear_hold_entry;

  // header banks and fast-clear memory
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = bank_read[bank] || hold_drain[bank];
      bank_we[bank] = hold_drain[bank];
      bank_addr[bank] = bank_read[bank] ? read_location : hold_location[bank];
      bank_wdata[bank] = hold_data[bank];
    end
  end

  assign clear_ce = clear_read || clear_drain;
  assign clear_we = clear_drain;
  assign clear_addr = clear_read ? read_location : clear_hold_location;
  assign clear_wdata = clear_hold_data;

  // primitive-list header, first beat held until the second arrives
  logic         first_valid;
  logic [127:0] first_data;
  logic         first_error;

  logic first_clk;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n || gpu_fabric_flush)
      first_valid <= 1'b0;
    else if (take && plist_beat)
      first_valid <= !first_valid;
  end

  clock_gate u_first_gate (
    .clk         (gpu_clk),
    .enable      (take && plist_beat && !first_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= pop_beat.data;
    first_error <= beat_error;
  end

  assign header_written = take && plist_beat && first_valid;
  assign header_error = first_error || beat_error;

  assign read_grant = !header_written;
  assign lookahead_ce = header_written || read_request;
  assign lookahead_we = header_written;
  assign lookahead_addr = header_written ? header_slot : read_slot;
  assign lookahead_wdata = {pop_beat.data, first_data};

  // shift loads every register, so the state means nothing until the next reset
  logic shifted;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      shifted <= 1'b0;
    else if (scan_en)
      shifted <= 1'b1;
  end

  // the last flag agrees with the beat count of the read
  beat_last_agrees: assert property (@(posedge gpu_clk)
    !gpu_rst_n || scan_en || shifted || !take || pop_beat.last == (clear_beat || line_beat && beat_index == 2'd3 || plist_beat && first_valid));

endmodule
