package tile_model_pkg;

  localparam logic [1:0] STATUS_DATA = 2'd0;
  localparam logic [1:0] STATUS_NO_LOAD = 2'd1;
  localparam logic [1:0] STATUS_READ_ERROR = 2'd2;
  localparam logic [1:0] STATUS_REQUEST_ERROR = 2'd3;

  localparam logic [3:0] PACKET_TILE = 4'h1;
  localparam logic [3:0] PACKET_CONFIG = 4'h2;
  localparam logic [3:0] PACKET_INVALIDATE = 4'h3;

  localparam logic [1:0] KIND_LINE = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_PLIST = 2'd2;

  // memory regions of the bench; the primitive-list region carries the overwritten flags
  localparam logic [3:0] PLIST_REGION = 4'hE;
  localparam logic [39:0] CLEAR_OFFSET = 40'h80_0000_0000;

  typedef struct {
    logic [4:0][39:0] hdr_base;
    logic [4:0][39:0] clr_base;
    logic [4:0][11:0] pitch;
    logic [39:0] plist_base;
    logic [11:0] plist_pitch;
    logic [4:0] bind_mask;
  } config_t;

  typedef struct {
    int serial;
    int tile;
    logic [11:0] x;
    logic [11:0] y;
    logic [2:0] surface;
    logic [1:0] status;
    logic [143:0] data;
    logic [39:0] line;
  } item_t;

  typedef struct {
    logic [2:0] surface;
    longint cycle;
    int burst;
    logic [1:0] status;
    logic [143:0] data;
    int serial;
    int tile;
    logic [39:0] line;
  } request_t;

  typedef struct {
    logic [39:0] plist;
    bit plist_done;
    realtime plist_time;
    int open_items;
  } tile_t;

  bit failed;
  longint cycle;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
    failed = 1;
    $finish;
  endfunction

  // memory content

  int unsigned generation;
  int unsigned overwrite_percent;
  bit [4:0] flag_override [logic [39:0]];
  logic [1:0] error_resp [logic [39:0]];
  logic [3:0] error_beats [logic [39:0]];

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] h;
    h = value ^ (value >> 33);
    h = h * 64'hFF51AFD7ED558CCD;
    h = h ^ (h >> 33);
    h = h * 64'hC4CEB9FE1A85EC53;
    h = h ^ (h >> 33);
    return h;
  endfunction

  function automatic logic [63:0] memory_word(logic [39:0] address, int unsigned gen);
    return mix({address[39:3], 27'd0} ^ {32'd0, gen} ^ 64'h5DEECE66D);
  endfunction

  function automatic logic [4:0] plist_flags(logic [39:0] address, int unsigned gen);
    logic [63:0] h;
    logic [4:0] flags;
    if (flag_override.exists(address)) return flag_override[address];
    if (overwrite_percent == 0) return 5'd0;
    h = mix({address, 24'hA5A5A5} ^ {32'd0, gen});
    for (int s = 0; s < 5; s++) flags[s] = (h[12*s +: 12] % 100) < overwrite_percent;
    return flags;
  endfunction

  function automatic logic [127:0] memory_beat(logic [39:0] address, int unsigned gen);
    logic [39:0] base;
    logic [127:0] beat;
    base = {address[39:4], 4'd0};
    beat = {memory_word(base + 40'd8, gen), memory_word(base, gen)};
    if (base[39:36] == PLIST_REGION && base[4] == 1'b0) beat[4:0] = plist_flags(base, gen);
    return beat;
  endfunction

  function automatic logic [1:0] read_resp(logic [39:0] address, int beat);
    if (!error_resp.exists(address)) return 2'b00;
    if (!error_beats[address][beat]) return 2'b00;
    return error_resp[address];
  endfunction

  function automatic bit read_errs(logic [39:0] address);
    return error_resp.exists(address) && error_beats[address] != 4'd0;
  endfunction

  function automatic void set_error(logic [39:0] address, logic [1:0] resp, logic [3:0] beats);
    error_resp[address] = resp;
    error_beats[address] = beats;
  endfunction

  function automatic void clear_error(logic [39:0] address);
    error_resp.delete(address);
    error_beats.delete(address);
  endfunction

  // configuration and addresses

  config_t settings;

  function automatic logic [39:0] clear_base_for(logic [39:0] hdr_base);
    return {3'd0, hdr_base[39:3]} + CLEAR_OFFSET;
  endfunction

  function automatic logic [39:0] line_address(config_t c, logic [11:0] x, logic [11:0] y, int s);
    logic [39:0] offset;
    offset = (40'(y) * 40'(c.pitch[s]) + 40'({x[11:2], 2'b00})) * 40'd16;
    return c.hdr_base[s] + offset;
  endfunction

  function automatic logic [39:0] clear_address(config_t c, logic [11:0] x, logic [11:0] y, int s);
    logic [39:0] offset;
    offset = (40'(y) * 40'(c.pitch[s]) + 40'({x[11:2], 2'b00})) * 40'd2;
    return c.clr_base[s] + offset;
  endfunction

  function automatic logic [39:0] plist_address(config_t c, logic [11:0] x, logic [11:0] y);
    return c.plist_base + (40'(y) * 40'(c.plist_pitch) + 40'(x)) * 40'd32;
  endfunction

  function automatic logic [5:0] set_index(logic [39:0] line);
    logic [33:0] number;
    logic [35:0] padded;
    logic [5:0] index;
    number = line[39:6];
    padded = {2'b00, number};
    index = 6'd0;
    for (int g = 0; g < 6; g++) index ^= padded[6*g +: 6];
    return index;
  endfunction

  function automatic void apply_config(logic [63:0] packet);
    logic [3:0] register;
    int s;
    logic [39:0] value;
    register = packet[59:56];
    s = int'(packet[54:52]);
    value = packet[39:0];
    case (register)
      4'd0: if (s < 5) settings.hdr_base[s] = {value[39:6], 6'd0};
      4'd1: if (s < 5) settings.clr_base[s] = {value[39:3], 3'd0};
      4'd2: if (s < 5) settings.pitch[s] = {value[11:2], 2'd0};
      4'd3: settings.plist_base = {value[39:5], 5'd0};
      4'd4: settings.plist_pitch = value[11:0];
      4'd5: settings.bind_mask = value[4:0];
      default: ;
    endcase
  endfunction

  // scoreboard

  item_t expected_items[$];
  request_t waiting_requests[$];
  request_t pending_responses[$];
  tile_t tiles[$];
  int item_serial;
  int requests_seen;
  int responses_seen;
  int status_count [4];

  // lines and words that accepted tiles may read, by epoch of gpu_clk reset
  bit line_needed [logic [39:0]];
  bit clear_needed [logic [39:0]];
  bit old_line_needed [logic [39:0]];
  bit old_clear_needed [logic [39:0]];
  logic [39:0] old_plists [$];
  int plist_next;
  bit plist_restart;

  // a line stays cached while a reference that was surely allocated before its read waits
  int line_open [logic [39:0]][$];
  logic [1:0] open_status [int];
  int open_tile [int];
  int pin_serial [logic [39:0]];
  realtime suspect_time [logic [39:0]];
  realtime last_fill_done [logic [39:0]];
  realtime last_no_load [logic [39:0]];

  function automatic void reset_model();
    settings = '{default: '0};
    expected_items.delete();
    waiting_requests.delete();
    pending_responses.delete();
    old_line_needed = line_needed;
    old_clear_needed = clear_needed;
    old_plists.delete();
    foreach (tiles[t]) old_plists.push_back(tiles[t].plist);
    line_needed.delete();
    clear_needed.delete();
    tiles.delete();
    plist_next = 0;
    plist_restart = 0;
    line_open.delete();
    open_status.delete();
    open_tile.delete();
    pin_serial.delete();
    suspect_time.delete();
    last_fill_done.delete();
    last_no_load.delete();
  endfunction

  function automatic item_t make_item(int tile, logic [11:0] x, logic [11:0] y, int s, logic [4:0] flags,
                                      bit plist_error);
    item_t item;
    logic [39:0] clear;
    logic [127:0] header;
    logic [127:0] clear_beat;
    logic [63:0] clear_lane;
    item.serial = item_serial;
    item.tile = tile;
    item.x = x;
    item.y = y;
    item.surface = 3'(s);
    item.line = line_address(settings, x, y, s);
    clear = clear_address(settings, x, y, s);
    item.data = '0;
    if (plist_error) item.status = STATUS_READ_ERROR;
    else if (flags[s]) item.status = STATUS_NO_LOAD;
    else if (read_errs(item.line) || read_errs(clear)) item.status = STATUS_READ_ERROR;
    else item.status = STATUS_DATA;
    if (item.status == STATUS_DATA) begin
      header = memory_beat(item.line + 40'(x[1:0]) * 40'd16, generation);
      clear_beat = memory_beat(clear, generation);
      clear_lane = clear[3] ? clear_beat[127:64] : clear_beat[63:0];
      item.data = {clear_lane[16*x[1:0] +: 16], header};
    end
    line_needed[item.line] = 1;
    clear_needed[clear] = 1;
    return item;
  endfunction

  function automatic void resolve();
    while (waiting_requests.size() > 0 && expected_items.size() > 0) begin
      request_t request;
      request = waiting_requests.pop_front();
      if (request.surface == expected_items[0].surface) begin
        item_t item;
        item = expected_items.pop_front();
        request.status = item.status;
        request.data = item.data;
        request.serial = item.serial;
        request.tile = item.tile;
        request.line = item.line;
      end else begin
        request.status = STATUS_REQUEST_ERROR;
        request.data = '0;
        request.serial = -1;
        request.tile = -1;
      end
      pending_responses.push_back(request);
    end
  endfunction

  function automatic void accept_tile(logic [63:0] packet);
    logic [11:0] x;
    logic [11:0] y;
    tile_t tile;
    logic [4:0] flags;
    bit plist_error;
    x = packet[11:0];
    y = packet[23:12];
    tile.plist = plist_address(settings, x, y);
    tile.plist_done = 0;
    tile.plist_time = 0.0;
    tile.open_items = 0;
    flags = memory_beat(tile.plist, generation)[4:0];
    plist_error = read_errs(tile.plist);
    for (int s = 0; s < 5; s++) begin
      if (settings.bind_mask[s]) begin
        item_t item;
        item = make_item(tiles.size(), x, y, s, flags, plist_error);
        expected_items.push_back(item);
        line_open[item.line].push_back(item.serial);
        open_status[item.serial] = item.status;
        open_tile[item.serial] = item.tile;
        item_serial++;
        tile.open_items++;
      end
    end
    tiles.push_back(tile);
    resolve();
  endfunction

  function automatic void accept_request(logic [2:0] surface, int burst);
    request_t request;
    request.surface = surface;
    request.cycle = cycle;
    request.burst = burst;
    request.serial = -1;
    request.tile = -1;
    request.status = STATUS_REQUEST_ERROR;
    request.data = '0;
    waiting_requests.push_back(request);
    requests_seen++;
    resolve();
  endfunction

  function automatic request_t take_response(logic [1:0] status, logic [143:0] data);
    request_t request;
    if (pending_responses.size() == 0) begin
      if (waiting_requests.size() > 0) fail("response to a request that no tile matches yet");
      else fail("response without a request");
      return request;
    end
    request = pending_responses.pop_front();
    if (status !== request.status || data !== request.data)
      fail($sformatf("tile %0d surface %0d: expected status %0d data %h, got status %0d data %h",
                     request.tile, request.surface, request.status, request.data, status, data));
    responses_seen++;
    status_count[status]++;
    if (request.serial >= 0) close_item(request);
    return request;
  endfunction

  function automatic void close_item(request_t request);
    logic [39:0] line;
    line = request.line;
    if (line_open.exists(line) && line_open[line].size() > 0 && line_open[line][0] == request.serial)
      void'(line_open[line].pop_front());
    open_status.delete(request.serial);
    open_tile.delete(request.serial);
    if (request.status == STATUS_NO_LOAD) last_no_load[line] = $realtime;
    if (pin_serial.exists(line) && pin_serial[line] == request.serial) begin
      if (suspect_time.exists(line) && $realtime - suspect_time[line] > 10.0)
        fail($sformatf("line %h read again while tile %0d still referred to it", line, request.tile));
      pin_serial.delete(line);
      suspect_time.delete(line);
    end
    tiles[request.tile].open_items--;
  endfunction

  // read checks, called by the fabric model

  function automatic void line_read(logic [39:0] line, bit old_epoch);
    int serial;
    bit skip;
    if (old_epoch) return;
    if (pin_serial.exists(line)) begin
      if (!suspect_time.exists(line)) suspect_time[line] = $realtime;
      return;
    end
    if (!line_open.exists(line)) return;
    if (line_open[line].size() == 0) return;
    serial = line_open[line][0];
    skip = open_status[serial] == STATUS_NO_LOAD;
    if (last_no_load.exists(line) && (!last_fill_done.exists(line) || last_no_load[line] > last_fill_done[line]))
      skip = 1;
    if (!skip && serial >= 0) pin_serial[line] = serial;
  endfunction

  function automatic void line_filled(logic [39:0] line, bit old_epoch);
    if (!old_epoch) last_fill_done[line] = $realtime;
  endfunction

  // beats of a completed read can still sit in the return buffer when fabric_clk resets
  function automatic void fabric_reset_seen();
    pin_serial.delete();
    suspect_time.delete();
    plist_restart = 1;
    foreach (tiles[t])
      if (tiles[t].plist_done && $realtime - tiles[t].plist_time < 1000.0) tiles[t].plist_done = 0;
  endfunction

  function automatic int oldest_open_tile();
    for (int t = 0; t < tiles.size(); t++)
      if (!tiles[t].plist_done || tiles[t].open_items > 0) return t;
    return tiles.size();
  endfunction

  function automatic int plist_read(logic [39:0] address, bit old_epoch);
    int tile;
    tile = -1;
    if (plist_restart) begin
      for (int t = oldest_open_tile(); t <= plist_next && t < tiles.size(); t++)
        if (tiles[t].plist == address) begin
          tile = t;
          break;
        end
      plist_restart = 0;
    end else if (plist_next < tiles.size() && tiles[plist_next].plist == address) begin
      tile = plist_next;
    end
    if (tile < 0 && old_epoch) return -1;
    if (tile < 0) begin
      fail($sformatf("primitive-list read %h out of tile order (next tile %0d of %0d)",
                     address, plist_next, tiles.size()));
      return -1;
    end
    plist_next = tile + 1;
    return tile;
  endfunction

  function automatic void plist_filled(int tile);
    if (tile >= 0 && tile < tiles.size()) begin
      tiles[tile].plist_done = 1;
      tiles[tile].plist_time = $realtime;
    end
  endfunction

  function automatic int unanswered();
    return expected_items.size() + waiting_requests.size() + pending_responses.size();
  endfunction

endpackage
