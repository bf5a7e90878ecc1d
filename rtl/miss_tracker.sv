module miss_tracker
  import tile_prefetch_pkg::*;
(
  input  logic                        gpu_clk,
  input  logic                        gpu_rst_n,
  input  logic                        scan_en,
  input  logic                        gpu_xing_run,
  input  logic                        gpu_fabric_flush,

  input  logic [33:0]                 lookup_line,
  input  logic [36:0]                 lookup_clear,
  input  logic [2:0]                  lookup_class,
  input  logic                        bases_changed,
  output logic                        match,
  output logic [1:0]                  match_way,
  output logic                        entry_free,
  input  logic                        allocate,
  input  logic [7:0]                  allocate_location,

  input  logic                        plist_valid,
  input  logic [39:0]                 plist_address,
  output logic                        plist_taken,

  output logic                        ar_valid,
  input  logic                        ar_ready,
  output ar_req_t                     ar_req,

  input  logic [ENTRY_BITS-1:0]       beat_entry,
  output logic [7:0]                  beat_location,
  output logic [1:0]                  beat_index,
  output logic                        beat_clear_high,
  input  logic                        beat_done,
  input  logic                        beat_is_clear,
  input  logic                        beat_error,

  input  logic [3:0]                  bank_written,
  input  logic [3:0][ENTRY_BITS-1:0]  bank_entry,
  input  logic                        clear_written,
  input  logic [ENTRY_BITS-1:0]       clear_entry,
  output logic [3:0]                  bank_reissue,

  output logic                        release_valid,
  output logic [7:0]                  release_location,
  output logic                        release_error,
  output logic                        empty
);

  localparam int ENTRIES = TRACKER_ENTRIES;

  logic [ENTRIES-1:0] valid;
  logic [33:0]        line [ENTRIES];
  logic [36:0]        clear [ENTRIES];
  logic [7:0]         location [ENTRIES];
  logic [2:0]         line_class [ENTRIES];
  logic [1:0]         line_read [ENTRIES];
  logic [1:0]         clear_read [ENTRIES];
  logic [1:0]         beats [ENTRIES];
  logic [4:0]         written [ENTRIES];
  logic [ENTRIES-1:0] line_error;
  logic [ENTRIES-1:0] clear_error;

  // match of the new line and its class against every entry
  logic [ENTRIES-1:0] hit;

  always_comb begin
    match_way = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit[entry] = valid[entry] && line[entry] == lookup_line && line_class[entry] == lookup_class;
      match_way = match_way | ({2{hit[entry]}} & location[entry][1:0]);
    end
    match = |hit;
  end

  // entry selects are one-hot, lowest entry first
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] mask);
    lowest = mask & (~mask + ENTRIES'(1));
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] hot);
    encode = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      encode |= {ENTRY_BITS{hot[entry]}} & ENTRY_BITS'(entry);
  endfunction

  // free entry
  logic [ENTRIES-1:0] free_hot;

  assign free_hot = lowest(~valid);
  assign entry_free = !(&valid);

  // entry payload, written only at allocation
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_payload
    logic        payload_clk;
    logic        payload_write;
    logic [33:0] line_address;
    logic [36:0] clear_address;
    logic [7:0]  line_location;

    assign payload_write = allocate && free_hot[entry];

    clock_gate u_gate (
      .clk         (gpu_clk),
      .enable      (payload_write),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      line_address <= lookup_line;
      clear_address <= lookup_clear;
      line_location <= allocate_location;
    end

    assign line[entry] = line_address;
    assign clear[entry] = clear_address;
    assign location[entry] = line_location;
  end

  // entry class, retired with the cached lines
  always_ff @(posedge gpu_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++)
      if (bases_changed)
        line_class[entry] <= CLASS_RETIRED;
      else if (allocate && free_hot[entry])
        line_class[entry] <= lookup_class;
  end

  // read request selection, header line before fast-clear word
  logic [ENTRIES-1:0]    wants_line;
  logic [ENTRIES-1:0]    wants_clear;
  logic                  request_any;
  logic [ENTRIES-1:0]    request_hot;
  logic [ENTRY_BITS-1:0] request_entry;
  logic                  request_is_line;
  logic [33:0]           request_line;
  logic [36:0]           request_clear;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      wants_line[entry] = valid[entry] && line_read[entry] == READ_PENDING;
      wants_clear[entry] = valid[entry] && clear_read[entry] == READ_PENDING && line_read[entry] != READ_PENDING;
    end
    request_hot = lowest(wants_line | wants_clear);
    request_entry = encode(request_hot);
    request_any = |(wants_line | wants_clear);
    request_is_line = |(request_hot & wants_line);
    request_line = '0;
    request_clear = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      request_line |= {34{request_hot[entry]}} & line[entry];
      request_clear |= {37{request_hot[entry]}} & clear[entry];
    end
  end

  // read request register at the crossing
  logic ar_loaded;
  logic ar_free;
  logic take_entry;

  assign ar_valid = ar_loaded && gpu_xing_run;
  assign ar_free = !ar_loaded || ar_ready && gpu_xing_run;
  assign plist_taken = ar_free && plist_valid && !gpu_fabric_flush;
  assign take_entry = ar_free && !plist_valid && request_any && !gpu_fabric_flush;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n || gpu_fabric_flush)
      ar_loaded <= 1'b0;
    else if (ar_free)
      ar_loaded <= plist_taken || take_entry;
  end

  always_ff @(posedge gpu_clk) begin
    if (plist_taken) begin
      ar_req.addr <= plist_address;
      ar_req.id <= {KIND_PLIST, 6'd0};
      ar_req.len <= 8'd1;
      ar_req.size <= 3'd4;
    end else if (take_entry && request_is_line) begin
      ar_req.addr <= {request_line, 6'd0};
      ar_req.id <= {KIND_LINE, 6'(request_entry)};
      ar_req.len <= 8'd3;
      ar_req.size <= 3'd4;
    end else if (take_entry) begin
      ar_req.addr <= {request_clear, 3'd0};
      ar_req.id <= {KIND_CLEAR, 6'(request_entry)};
      ar_req.len <= 8'd0;
      ar_req.size <= 3'd3;
    end
  end

  // returned beats
  logic [ENTRIES-1:0] beat_hot;

  assign beat_hot = ENTRIES'(1) << beat_entry;

  always_comb begin
    beat_location = '0;
    beat_index = '0;
    beat_clear_high = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      beat_location |= {8{beat_hot[entry]}} & location[entry];
      beat_index |= {2{beat_hot[entry]}} & beats[entry];
      beat_clear_high |= beat_hot[entry] & clear[entry][0];
    end
  end

  // held bank beats of reads that a fabric reset ends are dropped by the fill unit
  for (genvar bank = 0; bank < 4; bank++) begin : g_reissue
    assign bank_reissue[bank] = line_read[bank_entry[bank]] == READ_OUTSTANDING;
  end

  // release, one entry per cycle
  logic [ENTRIES-1:0] complete;
  logic               release_any;
  logic [ENTRIES-1:0] release_hot;
  logic [7:0]         release_line;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      complete[entry] = valid[entry] && line_read[entry] == READ_DONE && clear_read[entry] == READ_DONE && &written[entry];
    release_hot = lowest(complete);
    release_any = |complete;
    release_line = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      release_line |= {8{release_hot[entry]}} & location[entry];
  end

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= release_any;
    release_location <= release_line;
    release_error <= |(release_hot & (line_error | clear_error));
  end

  assign empty = !(|valid) && !release_valid;

  // entry state
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic taken;
        logic beat_here;
        taken = take_entry && request_hot[entry];
        beat_here = beat_done && beat_hot[entry];

        if (allocate && free_hot[entry]) begin
          valid[entry] <= 1'b1;
          line_read[entry] <= READ_PENDING;
          clear_read[entry] <= READ_PENDING;
          beats[entry] <= '0;
          written[entry] <= '0;
          line_error[entry] <= 1'b0;
          clear_error[entry] <= 1'b0;
        end else if (release_hot[entry]) begin
          valid[entry] <= 1'b0;
        end

        // a fabric reset ended every outstanding read, so it is issued again
        if (gpu_fabric_flush && valid[entry]) begin
          if (line_read[entry] == READ_OUTSTANDING) begin
            line_read[entry] <= READ_PENDING;
            beats[entry] <= '0;
            written[entry][3:0] <= '0;
            line_error[entry] <= 1'b0;
          end
          if (clear_read[entry] == READ_OUTSTANDING) begin
            clear_read[entry] <= READ_PENDING;
            written[entry][4] <= 1'b0;
            clear_error[entry] <= 1'b0;
          end
        end

        if (taken && request_is_line)
          line_read[entry] <= READ_OUTSTANDING;
        if (taken && !request_is_line)
          clear_read[entry] <= READ_OUTSTANDING;

        if (beat_here && beat_is_clear) begin
          clear_read[entry] <= READ_DONE;
          clear_error[entry] <= clear_error[entry] || beat_error;
        end
        if (beat_here && !beat_is_clear) begin
          beats[entry] <= beats[entry] + 2'd1;
          line_error[entry] <= line_error[entry] || beat_error;
          if (beats[entry] == 2'd3)
            line_read[entry] <= READ_DONE;
        end

        for (int bank = 0; bank < 4; bank++)
          if (bank_written[bank] && bank_entry[bank] == ENTRY_BITS'(entry))
            written[entry][bank] <= 1'b1;
        if (clear_written && clear_entry == ENTRY_BITS'(entry))
          written[entry][4] <= 1'b1;
      end
    end
  end

  // one entry per line and class, and beats only for reads in flight
  logic [ENTRIES-1:0] line_outstanding;
  logic [ENTRIES-1:0] clear_outstanding;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      line_outstanding[entry] = line_read[entry] == READ_OUTSTANDING;
      clear_outstanding[entry] = clear_read[entry] == READ_OUTSTANDING;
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

  single_entry_per_line: assert property (@(posedge gpu_clk)
    !gpu_rst_n || scan_en || shifted || $onehot0(hit));

  beat_for_outstanding_read: assert property (@(posedge gpu_clk)
    !gpu_rst_n || scan_en || shifted || !beat_done || |(beat_hot & valid & (beat_is_clear ? clear_outstanding : line_outstanding)));

endmodule
