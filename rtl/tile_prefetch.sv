module tile_prefetch
  import tile_prefetch_pkg::*;
(
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  input  logic         ld_req_valid,
  output logic         ld_req_ready,
  input  logic [2:0]   ld_req_surface,
  output logic         ld_rsp_valid,
  output logic [143:0] ld_rsp_data,
  output logic [1:0]   ld_rsp_status,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [7:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // the chains are stitched by the flow
  assign scan_out = '0;

  // resets and crossings
  logic gpu_xing_run;
  logic gpu_xing_clear;
  logic gpu_fabric_flush;
  logic fab_xing_run;
  logic fab_xing_clear;
  logic fab_gpu_flush;
  logic fab_drain_done;

  reset_bridge u_reset_bridge (
    .gpu_clk          (gpu_clk),
    .gpu_rst_n        (gpu_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .scan_en          (scan_en),
    .gpu_xing_run     (gpu_xing_run),
    .gpu_xing_clear   (gpu_xing_clear),
    .gpu_fabric_flush (gpu_fabric_flush),
    .fab_xing_run     (fab_xing_run),
    .fab_xing_clear   (fab_xing_clear),
    .fab_gpu_flush    (fab_gpu_flush),
    .fab_drain_done   (fab_drain_done)
  );

  logic      ar_push_valid;
  logic      ar_push_ready;
  ar_req_t   ar_push_req;
  logic      ar_pop_valid;
  logic      ar_pop_ready;
  ar_req_t   ar_pop_req;
  logic      beat_push_valid;
  logic      beat_push_ready;
  ret_beat_t beat_push;
  logic      buffer_almost_full;
  logic      beat_pop_valid;
  logic      beat_pop_ready;
  ret_beat_t beat_pop;

  ar_crossing u_ar_crossing (
    .gpu_clk        (gpu_clk),
    .scan_en        (scan_en),
    .gpu_xing_clear (gpu_xing_clear),
    .gpu_xing_run   (gpu_xing_run),
    .push_valid     (ar_push_valid),
    .push_ready     (ar_push_ready),
    .push_req       (ar_push_req),
    .fabric_clk     (fabric_clk),
    .fab_xing_clear (fab_xing_clear),
    .fab_xing_run   (fab_xing_run),
    .pop_valid      (ar_pop_valid),
    .pop_ready      (ar_pop_ready),
    .pop_req        (ar_pop_req)
  );

  return_crossing u_return_crossing (
    .fabric_clk     (fabric_clk),
    .scan_en        (scan_en),
    .fab_xing_clear (fab_xing_clear),
    .fab_xing_run   (fab_xing_run),
    .push_valid     (beat_push_valid),
    .push_ready     (beat_push_ready),
    .push_beat      (beat_push),
    .almost_full    (buffer_almost_full),
    .gpu_clk        (gpu_clk),
    .gpu_xing_clear (gpu_xing_clear),
    .gpu_xing_run   (gpu_xing_run),
    .pop_valid      (beat_pop_valid),
    .pop_ready      (beat_pop_ready),
    .pop_beat       (beat_pop)
  );

  axi_read_master u_axi_read_master (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .scan_en            (scan_en),
    .fab_xing_run       (fab_xing_run),
    .fab_gpu_flush      (fab_gpu_flush),
    .fab_drain_done     (fab_drain_done),
    .ar_valid           (ar_pop_valid),
    .ar_ready           (ar_pop_ready),
    .ar_req             (ar_pop_req),
    .beat_valid         (beat_push_valid),
    .beat_ready         (beat_push_ready),
    .beat               (beat_push),
    .buffer_almost_full (buffer_almost_full),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arid           (axi_arid),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rid            (axi_rid),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast)
  );

  // command decode and configuration
  logic             tile_valid;
  logic [11:0]      tile_x;
  logic [11:0]      tile_y;
  logic [4:0]       tile_bind;
  logic             tile_ready;
  logic             config_idle;
  logic             invalidate_idle;
  logic             invalidate;
  logic [4:0][33:0] header_base;
  logic [4:0][36:0] clear_base;
  logic [4:0][9:0]  pitch;
  logic [34:0]      plist_base;
  logic [11:0]      plist_pitch;
  logic [4:0][2:0]  surface_class;
  logic             bases_changed;

  cmd_decode u_cmd_decode (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (gpu_rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .tile_valid      (tile_valid),
    .tile_x          (tile_x),
    .tile_y          (tile_y),
    .tile_bind       (tile_bind),
    .tile_ready      (tile_ready),
    .config_idle     (config_idle),
    .invalidate_idle (invalidate_idle),
    .invalidate      (invalidate),
    .header_base     (header_base),
    .clear_base      (clear_base),
    .pitch           (pitch),
    .plist_base      (plist_base),
    .plist_pitch     (plist_pitch),
    .surface_class   (surface_class),
    .bases_changed   (bases_changed)
  );

  // sequencer and parser
  logic            plist_valid;
  logic [39:0]     plist_address;
  logic            plist_taken;
  logic [5:0]      header_slot;
  logic            header_written;
  logic            header_error;
  logic            parse_pending;
  logic [5:0]      parse_slot;
  logic            parse_error;
  logic [4:0]      parse_resolved;
  logic [4:0][7:0] parse_location;
  logic            parse_write;
  logic [4:0]      parse_flags;
  logic [8:0]      free_lines;
  logic            walk_valid;
  logic [5:0]      walk_slot;
  logic [2:0]      walk_surface;
  logic [9:0]      walk_column;
  logic [11:0]     walk_y;
  logic            walk_ready;
  logic [5:0]      flag_slot;
  logic [2:0]      flag_surface;
  logic            flag_overwritten;
  logic            record_valid;
  logic [5:0]      record_slot;
  logic [2:0]      record_surface;
  logic [7:0]      record_location;
  logic            record_skip;
  logic [6:0]      loader_pointer;
  logic [SLOTS-1:0] loader_hot;
  slot_view_t      view_now;
  logic            view_now_present;
  logic            walk_done;
  logic            headers_done;
  logic            ring_empty;

  tile_sequencer u_tile_sequencer (
    .gpu_clk           (gpu_clk),
    .gpu_rst_n         (gpu_rst_n),
    .scan_en           (scan_en),
    .gpu_fabric_flush  (gpu_fabric_flush),
    .tile_valid        (tile_valid),
    .tile_x            (tile_x),
    .tile_y            (tile_y),
    .tile_bind         (tile_bind),
    .tile_ready        (tile_ready),
    .plist_base        (plist_base),
    .plist_pitch       (plist_pitch),
    .plist_valid       (plist_valid),
    .plist_address     (plist_address),
    .plist_taken       (plist_taken),
    .header_slot       (header_slot),
    .header_written    (header_written),
    .header_error      (header_error),
    .parse_pending     (parse_pending),
    .parse_slot        (parse_slot),
    .parse_error       (parse_error),
    .parse_resolved    (parse_resolved),
    .parse_location    (parse_location),
    .parse_write       (parse_write),
    .parse_flags       (parse_flags),
    .free_lines        (free_lines),
    .walk_valid        (walk_valid),
    .walk_slot         (walk_slot),
    .walk_surface      (walk_surface),
    .walk_column       (walk_column),
    .walk_y            (walk_y),
    .walk_ready        (walk_ready),
    .flag_slot         (flag_slot),
    .flag_surface      (flag_surface),
    .flag_overwritten  (flag_overwritten),
    .record_valid      (record_valid),
    .record_slot       (record_slot),
    .record_surface    (record_surface),
    .record_location   (record_location),
    .record_skip       (record_skip),
    .loader_pointer    (loader_pointer),
    .loader_hot        (loader_hot),
    .view_now          (view_now),
    .view_now_present  (view_now_present),
    .walk_done         (walk_done),
    .headers_done      (headers_done),
    .ring_empty        (ring_empty)
  );

  logic         lookahead_read_request;
  logic [5:0]   lookahead_read_slot;
  logic         lookahead_read_grant;
  logic         cancel_valid;
  logic [7:0]   cancel_location;
  logic         lookahead_ce;
  logic         lookahead_we;
  logic [5:0]   lookahead_addr;
  logic [255:0] lookahead_wdata;
  logic [255:0] lookahead_rdata;

  header_parser u_header_parser (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (gpu_rst_n),
    .parse_pending   (parse_pending),
    .parse_slot      (parse_slot),
    .parse_error     (parse_error),
    .parse_resolved  (parse_resolved),
    .parse_location  (parse_location),
    .parse_write     (parse_write),
    .parse_flags     (parse_flags),
    .read_request    (lookahead_read_request),
    .read_slot       (lookahead_read_slot),
    .read_grant      (lookahead_read_grant),
    .read_flags      (lookahead_rdata[4:0]),
    .cancel_valid    (cancel_valid),
    .cancel_location (cancel_location)
  );

  sram_64x256 u_lookahead (
    .clk   (gpu_clk),
    .ce    (lookahead_ce),
    .we    (lookahead_we),
    .addr  (lookahead_addr),
    .wdata (lookahead_wdata),
    .rdata (lookahead_rdata)
  );

  // address unit and lookup
  logic             push_valid;
  logic [5:0]       push_slot;
  logic [2:0]       push_surface;
  logic [33:0]      push_line;
  logic [36:0]      push_clear;
  logic [2:0]       push_class;
  logic             push_ready;
  logic             address_empty;
  logic             lookup_empty;

  line_address u_line_address (
    .gpu_clk      (gpu_clk),
    .gpu_rst_n    (gpu_rst_n),
    .walk_valid   (walk_valid),
    .walk_slot    (walk_slot),
    .walk_surface (walk_surface),
    .walk_column  (walk_column),
    .walk_y       (walk_y),
    .walk_ready   (walk_ready),
    .header_base  (header_base),
    .clear_base   (clear_base),
    .pitch        (pitch),
    .surface_class (surface_class),
    .push_valid   (push_valid),
    .push_slot    (push_slot),
    .push_surface (push_surface),
    .push_line    (push_line),
    .push_clear   (push_clear),
    .push_class   (push_class),
    .push_ready   (push_ready),
    .empty        (address_empty)
  );

  logic [3:0]       tag_ce;
  logic [3:0]       tag_we;
  logic [5:0]       tag_addr;
  logic [27:0]      tag_wdata;
  logic [3:0][27:0] tag_rdata;
  logic [5:0]       state_set;
  logic [3:0]       state_present;
  logic [3:0]       state_valid;
  logic [3:0]       state_free;
  logic [2:0]       state_lru;
  logic [3:0][2:0]  state_class;
  logic             reference_valid;
  logic [7:0]       reference_location;
  logic             reference_new;
  logic [2:0]       reference_class;
  logic [1:0]       lookup_busy;
  logic [1:0][5:0]  lookup_set;
  logic [33:0]      match_line;
  logic [36:0]      match_clear;
  logic [2:0]       match_class;
  logic             match;
  logic [1:0]       match_way;
  logic             entry_free;
  logic             allocate;
  logic [7:0]       allocate_location;

  cache_lookup u_cache_lookup (
    .gpu_clk            (gpu_clk),
    .gpu_rst_n          (gpu_rst_n),
    .scan_en            (scan_en),
    .push_valid         (push_valid),
    .push_slot          (push_slot),
    .push_surface       (push_surface),
    .push_line          (push_line),
    .push_clear         (push_clear),
    .push_class         (push_class),
    .push_ready         (push_ready),
    .tag_ce             (tag_ce),
    .tag_we             (tag_we),
    .tag_addr           (tag_addr),
    .tag_wdata          (tag_wdata),
    .tag_rdata          (tag_rdata),
    .state_set          (state_set),
    .state_present      (state_present),
    .state_valid        (state_valid),
    .state_free         (state_free),
    .state_lru          (state_lru),
    .state_class        (state_class),
    .reference_valid    (reference_valid),
    .reference_location (reference_location),
    .reference_new      (reference_new),
    .reference_class    (reference_class),
    .lookup_busy        (lookup_busy),
    .lookup_set         (lookup_set),
    .flag_slot          (flag_slot),
    .flag_surface       (flag_surface),
    .flag_overwritten   (flag_overwritten),
    .parse_write        (parse_write),
    .parse_slot         (parse_slot),
    .parse_flags        (parse_flags),
    .record_valid       (record_valid),
    .record_slot        (record_slot),
    .record_surface     (record_surface),
    .record_location    (record_location),
    .record_skip        (record_skip),
    .match_line         (match_line),
    .match_clear        (match_clear),
    .match_class        (match_class),
    .match              (match),
    .match_way          (match_way),
    .entry_free         (entry_free),
    .allocate           (allocate),
    .allocate_location  (allocate_location),
    .empty              (lookup_empty)
  );

  sram_64x28 u_tag_way0 (
    .clk   (gpu_clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[0])
  );

  sram_64x28 u_tag_way1 (
    .clk   (gpu_clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[1])
  );

  sram_64x28 u_tag_way2 (
    .clk   (gpu_clk),
    .ce    (tag_ce[2]),
    .we    (tag_we[2]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[2])
  );

  sram_64x28 u_tag_way3 (
    .clk   (gpu_clk),
    .ce    (tag_ce[3]),
    .we    (tag_we[3]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[3])
  );

  // line state and miss tracker
  logic [255:0] filling;
  logic [255:0] line_error;
  logic         consume_valid;
  logic [7:0]   consume_location;
  logic         release_valid;
  logic [7:0]   release_location;
  logic         release_error;
  logic         tracker_empty;

  line_state u_line_state (
    .gpu_clk            (gpu_clk),
    .gpu_rst_n          (gpu_rst_n),
    .scan_en            (scan_en),
    .read_set           (state_set),
    .read_present       (state_present),
    .read_valid         (state_valid),
    .read_free          (state_free),
    .read_lru           (state_lru),
    .read_class         (state_class),
    .reference_valid    (reference_valid),
    .reference_location (reference_location),
    .reference_new      (reference_new),
    .reference_class    (reference_class),
    .lookup_busy        (lookup_busy),
    .lookup_set         (lookup_set),
    .consume_valid      (consume_valid),
    .consume_location   (consume_location),
    .cancel_valid       (cancel_valid),
    .cancel_location    (cancel_location),
    .release_valid      (release_valid),
    .release_location   (release_location),
    .release_error      (release_error),
    .invalidate         (invalidate),
    .bases_changed      (bases_changed),
    .filling            (filling),
    .error              (line_error),
    .free_lines         (free_lines)
  );

  logic [ENTRY_BITS-1:0]      beat_entry;
  logic [7:0]                 beat_location;
  logic [1:0]                 beat_index;
  logic                       beat_clear_high;
  logic                       beat_done;
  logic                       beat_is_clear;
  logic                       beat_error;
  logic [3:0]                 bank_written;
  logic [3:0][ENTRY_BITS-1:0] bank_entry;
  logic                       clear_written;
  logic [ENTRY_BITS-1:0]      clear_entry;
  logic [3:0]                 bank_reissue;

  miss_tracker u_miss_tracker (
    .gpu_clk           (gpu_clk),
    .gpu_rst_n         (gpu_rst_n),
    .scan_en           (scan_en),
    .gpu_xing_run      (gpu_xing_run),
    .gpu_fabric_flush  (gpu_fabric_flush),
    .lookup_line       (match_line),
    .lookup_clear      (match_clear),
    .lookup_class      (match_class),
    .bases_changed     (bases_changed),
    .match             (match),
    .match_way         (match_way),
    .entry_free        (entry_free),
    .allocate          (allocate),
    .allocate_location (allocate_location),
    .plist_valid       (plist_valid),
    .plist_address     (plist_address),
    .plist_taken       (plist_taken),
    .ar_valid          (ar_push_valid),
    .ar_ready          (ar_push_ready),
    .ar_req            (ar_push_req),
    .beat_entry        (beat_entry),
    .beat_location     (beat_location),
    .beat_index        (beat_index),
    .beat_clear_high   (beat_clear_high),
    .beat_done         (beat_done),
    .beat_is_clear     (beat_is_clear),
    .beat_error        (beat_error),
    .bank_written      (bank_written),
    .bank_entry        (bank_entry),
    .clear_written     (clear_written),
    .clear_entry       (clear_entry),
    .bank_reissue      (bank_reissue),
    .release_valid     (release_valid),
    .release_location  (release_location),
    .release_error     (release_error),
    .empty             (tracker_empty)
  );

  // fill unit and cache memories
  logic [3:0]        bank_read;
  logic              clear_read;
  logic [7:0]        read_location;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;
  logic              clear_ce;
  logic              clear_we;
  logic [7:0]        clear_addr;
  logic [63:0]       clear_wdata;
  logic [63:0]       clear_rdata;

  fill_unit u_fill_unit (
    .gpu_clk          (gpu_clk),
    .gpu_rst_n        (gpu_rst_n),
    .gpu_fabric_flush (gpu_fabric_flush),
    .scan_en          (scan_en),
    .pop_valid        (beat_pop_valid),
    .pop_ready        (beat_pop_ready),
    .pop_beat         (beat_pop),
    .beat_entry       (beat_entry),
    .beat_location    (beat_location),
    .beat_index       (beat_index),
    .beat_clear_high  (beat_clear_high),
    .beat_done        (beat_done),
    .beat_is_clear    (beat_is_clear),
    .beat_error       (beat_error),
    .bank_written     (bank_written),
    .bank_entry       (bank_entry),
    .clear_written    (clear_written),
    .clear_entry      (clear_entry),
    .bank_reissue     (bank_reissue),
    .header_slot      (header_slot),
    .header_written   (header_written),
    .header_error     (header_error),
    .read_request     (lookahead_read_request),
    .read_slot        (lookahead_read_slot),
    .read_grant       (lookahead_read_grant),
    .bank_read        (bank_read),
    .clear_read       (clear_read),
    .read_location    (read_location),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .clear_ce         (clear_ce),
    .clear_we         (clear_we),
    .clear_addr       (clear_addr),
    .clear_wdata      (clear_wdata),
    .lookahead_ce     (lookahead_ce),
    .lookahead_we     (lookahead_we),
    .lookahead_addr   (lookahead_addr),
    .lookahead_wdata  (lookahead_wdata)
  );

  sram_256x128 u_header_bank0 (
    .clk   (gpu_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_header_bank1 (
    .clk   (gpu_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_header_bank2 (
    .clk   (gpu_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_header_bank3 (
    .clk   (gpu_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  sram_256x64 u_clear_bits (
    .clk   (gpu_clk),
    .ce    (clear_ce),
    .we    (clear_we),
    .addr  (clear_addr),
    .wdata (clear_wdata),
    .rdata (clear_rdata)
  );

  // loader port
  loader_port u_loader_port (
    .gpu_clk          (gpu_clk),
    .gpu_rst_n        (gpu_rst_n),
    .scan_en          (scan_en),
    .ld_req_valid     (ld_req_valid),
    .ld_req_surface   (ld_req_surface),
    .ld_req_ready     (ld_req_ready),
    .ld_rsp_valid     (ld_rsp_valid),
    .ld_rsp_data      (ld_rsp_data),
    .ld_rsp_status    (ld_rsp_status),
    .loader_pointer   (loader_pointer),
    .loader_hot       (loader_hot),
    .view             (view_now),
    .view_present     (view_now_present),
    .filling          (filling),
    .error            (line_error),
    .consume_valid    (consume_valid),
    .consume_location (consume_location),
    .bank_read        (bank_read),
    .clear_read       (clear_read),
    .read_location    (read_location),
    .bank_rdata       (bank_rdata),
    .clear_rdata      (clear_rdata)
  );

  // idle conditions for the held packets
  assign config_idle = walk_done && address_empty && lookup_empty && headers_done;
  assign invalidate_idle = ring_empty && tracker_empty && address_empty && lookup_empty;

endmodule
