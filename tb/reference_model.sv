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

  // bench memory map: primitive-list headers live in region E, fast-clear words above 0x80_0000_0000
  localparam logic [3:0] PLIST_REGION = 4'hE;
  localparam logic [39:0] PLIST_BASE = 40'hE0_0000_0000;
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
    logic [39:0] clear;
  } item_t;

  typedef struct {
    logic [2:0] surface;
    longint cycle;
    bit hit;
    int serial;
    int tile;
    logic [1:0] status;
    logic [143:0] data;
    logic [39:0] line;
    logic [39:0] clear;
  } request_t;

  typedef struct {
    logic [39:0] plist;
    logic [11:0] x;
    logic [11:0] y;
    bit header_done;
    realtime header_time;
    int open_items;
  } tile_t;

  bit failed;
  longint cycle;
  bit inject_check_fault;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    failed = 1;
    $finish;
  endfunction

  // memory content

  int unsigned generation;
  int overwrite_percent;
  logic [4:0] flag_override [logic [39:0]];
  logic [1:0] error_resp [logic [39:0]];
  logic [3:0] error_beats [logic [39:0]];
  int error_reads [logic [39:0]];

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] h;
    h = value ^ (value >> 31);
    h = h * 64'hBF58476D1CE4E5B9;
    h = h ^ (h >> 27);
    h = h * 64'h94D049BB133111EB;
    h = h ^ (h >> 31);
    return h;
  endfunction

  function automatic logic [63:0] memory_word(logic [39:0] address, int unsigned gen);
    return mix({24'd0, address[39:3], 3'd0} ^ {gen[19:0], 44'd0} ^ 64'h5DEE_CE66_D000_0000);
  endfunction

  function automatic logic [4:0] plist_flags(logic [39:0] address, int unsigned gen);
    logic [63:0] h;
    logic [4:0] flags;
    if (flag_override.exists(address)) return flag_override[address];
    if (overwrite_percent == 0) return 5'd0;
    h = mix({24'd0, address} ^ 64'hA5A5_0000_0000_0000 ^ {gen[19:0], 44'd0});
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

  // configuration and addresses

  config_t settings;

  function automatic logic [39:0] clear_base_for(logic [39:0] hdr_base);
    return {3'd0, hdr_base[39:3]} + CLEAR_OFFSET;
  endfunction

  function automatic logic [39:0] line_address(config_t c, logic [11:0] x, logic [11:0] y, int s);
    return c.hdr_base[s] + (40'(y) * 40'(c.pitch[s]) + 40'({x[11:2], 2'b00})) * 40'd16;
  endfunction

  function automatic logic [39:0] clear_address(config_t c, logic [11:0] x, logic [11:0] y, int s);
    return c.clr_base[s] + (40'(y) * 40'(c.pitch[s]) + 40'({x[11:2], 2'b00})) * 40'd2;
  endfunction

  function automatic logic [39:0] plist_address(config_t c, logic [11:0] x, logic [11:0] y);
    return c.plist_base + (40'(y) * 40'(c.plist_pitch) + 40'(x)) * 40'd32;
  endfunction

  function automatic logic [5:0] set_index(logic [39:0] line);
    logic [35:0] number;
    logic [5:0] index;
    number = {2'b00, line[39:6]};
    index = 6'd0;
    for (int g = 0; g < 6; g++) index ^= number[6*g +: 6];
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
  int hit_latency_max;
  int hit_responses;
  bit fault_injected;

  // lines, words and headers that the accepted tiles of this reset epoch may read
  bit line_needed [logic [39:0]];
  bit clear_needed [logic [39:0]];
  bit old_line_needed [logic [39:0]];
  bit old_clear_needed [logic [39:0]];
  bit old_plist_needed [logic [39:0]];

  // A cache line is a header line with its fast-clear word, so surfaces that share header memory but not
  // fast-clear memory need lines of their own.
  typedef logic [79:0] line_key_t;

  // unanswered items per line, oldest first, and the item that surely holds the line
  int line_items [line_key_t][$];
  logic [1:0] item_status [int];
  bit line_no_load_answered [line_key_t];
  int line_pin [line_key_t];
  int line_reads [logic [39:0]];
  int line_reads_total;
  bit line_clear_words [logic [39:0]][logic [39:0]];

  function automatic line_key_t line_key(logic [39:0] line, logic [39:0] clear);
    return {clear[39:3], 3'd0, line};
  endfunction

  function automatic int clear_words_of(logic [39:0] line);
    return line_clear_words.exists(line) ? line_clear_words[line].size() : 1;
  endfunction

  // possible next tiles of the primitive-list read order
  int plist_chain[$];
  int plist_burst_tiles [int][$];
  int plist_burst_serial;
  int last_answered_tile;

  function automatic void reset_epoch();
    settings = '{default: '0};
    expected_items.delete();
    waiting_requests.delete();
    pending_responses.delete();
    old_line_needed = line_needed;
    old_clear_needed = clear_needed;
    old_plist_needed.delete();
    foreach (tiles[t]) old_plist_needed[tiles[t].plist] = 1;
    line_needed.delete();
    clear_needed.delete();
    tiles.delete();
    line_items.delete();
    line_clear_words.delete();
    item_status.delete();
    line_no_load_answered.delete();
    line_pin.delete();
    plist_chain.delete();
    plist_chain.push_back(0);
    plist_burst_tiles.delete();
    last_answered_tile = -1;
    generation++;
  endfunction

  function automatic item_t make_item(int tile, logic [11:0] x, logic [11:0] y, int s, logic [4:0] flags,
                                      bit plist_error);
    item_t item;
    logic [127:0] header;
    logic [127:0] clear_beat;
    logic [63:0] clear_word;
    item.serial = item_serial++;
    item.tile = tile;
    item.x = x;
    item.y = y;
    item.surface = 3'(s);
    item.line = line_address(settings, x, y, s);
    item.clear = clear_address(settings, x, y, s);
    item.data = '0;
    if (plist_error) item.status = STATUS_READ_ERROR;
    else if (flags[s]) item.status = STATUS_NO_LOAD;
    else if (read_errs({item.line[39:6], 6'd0}) || read_errs({item.clear[39:3], 3'd0})) item.status = STATUS_READ_ERROR;
    else item.status = STATUS_DATA;
    if (item.status == STATUS_DATA) begin
      header = memory_beat(item.line + 40'(x[1:0]) * 40'd16, generation);
      clear_beat = memory_beat(item.clear, generation);
      clear_word = item.clear[3] ? clear_beat[127:64] : clear_beat[63:0];
      item.data = {clear_word[16*x[1:0] +: 16], header};
    end
    return item;
  endfunction

  function automatic void resolve();
    while (waiting_requests.size() > 0 && expected_items.size() > 0) begin
      request_t request;
      request = waiting_requests.pop_front();
      request.tile = expected_items[0].tile;
      if (request.surface == expected_items[0].surface) begin
        item_t item;
        item = expected_items.pop_front();
        request.status = item.status;
        request.data = item.data;
        request.serial = item.serial;
        request.line = item.line;
        request.clear = item.clear;
      end else begin
        request.status = STATUS_REQUEST_ERROR;
        request.data = '0;
        request.serial = -1;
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
    tile.x = x;
    tile.y = y;
    tile.plist = plist_address(settings, x, y);
    tile.header_done = 0;
    tile.header_time = 0.0;
    tile.open_items = 0;
    flags = memory_beat(tile.plist, generation)[4:0];
    plist_error = read_errs(tile.plist);
    for (int s = 0; s < 5; s++) begin
      if (settings.bind_mask[s]) begin
        item_t item;
        item = make_item(tiles.size(), x, y, s, flags, plist_error);
        expected_items.push_back(item);
        line_items[line_key(item.line, item.clear)].push_back(item.serial);
        item_status[item.serial] = item.status;
        line_needed[item.line] = 1;
        clear_needed[{item.clear[39:3], 3'd0}] = 1;
        line_clear_words[item.line][{item.clear[39:3], 3'd0}] = 1;
        tile.open_items++;
      end
    end
    tiles.push_back(tile);
    resolve();
  endfunction

  function automatic void accept_request(logic [2:0] surface, bit hit);
    request_t request;
    request.surface = surface;
    request.cycle = cycle;
    request.hit = hit;
    request.serial = -1;
    request.tile = -1;
    request.status = STATUS_REQUEST_ERROR;
    request.data = '0;
    request.line = '0;
    request.clear = '0;
    waiting_requests.push_back(request);
    requests_seen++;
    resolve();
  endfunction

  function automatic request_t take_response(logic [1:0] status, logic [143:0] data);
    request_t request;
    logic [143:0] expected_data;
    if (pending_responses.size() == 0) begin
      if (waiting_requests.size() > 0) fail("response to a request that no accepted tile matches yet");
      else fail("response without a request");
      return request;
    end
    request = pending_responses.pop_front();
    expected_data = request.data;
    if (inject_check_fault && !fault_injected && request.status == STATUS_DATA) begin
      expected_data[0] = !expected_data[0];
      fault_injected = 1;
      $display("check fault injected: expected data of tile %0d surface %0d altered", request.tile, request.surface);
    end
    if (!tiles[request.tile].header_done)
      fail($sformatf("tile %0d surface %0d answered before its primitive-list header returned", request.tile, request.surface));
    if (status !== request.status || data !== expected_data)
      fail($sformatf("tile %0d (x %0d, y %0d) surface %0d: expected status %0d data %h, got status %0d data %h",
                     request.tile, tiles[request.tile].x, tiles[request.tile].y, request.surface,
                     request.status, expected_data, status, data));
    responses_seen++;
    status_count[status]++;
    if ($test$plusargs("trace")) $display("RSP %0t tile %0d s %0d status %0d", $realtime, request.tile, request.surface, status);
    if (request.hit) begin
      hit_responses++;
      if (int'(cycle - request.cycle) > hit_latency_max) hit_latency_max = int'(cycle - request.cycle);
    end
    if (request.tile > last_answered_tile) last_answered_tile = request.tile;
    if (request.serial >= 0) close_item(request);
    return request;
  endfunction

  function automatic void close_item(request_t request);
    line_key_t key;
    key = line_key(request.line, request.clear);
    foreach (line_items[key][k]) begin
      if (line_items[key][k] == request.serial) begin
        line_items[key].delete(k);
        break;
      end
    end
    item_status.delete(request.serial);
    if (request.status == STATUS_NO_LOAD) line_no_load_answered[key] = 1;
    if (line_pin.exists(key) && line_pin[key] == request.serial) line_pin.delete(key);
    tiles[request.tile].open_items--;
  endfunction

  // read checks, called by the fabric model at the AR handshake

  function automatic void line_read(logic [39:0] line);
    if (!line_needed.exists(line)) fail($sformatf("header line %h is needed by no accepted tile", line));
    line_reads[line] = line_reads.exists(line) ? line_reads[line] + 1 : 1;
    line_reads_total++;
  endfunction

  // A line is pinned by the oldest item that waits for it when its fast-clear read, the second read of its
  // tracker entry, is issued. That item was allocated no later than the reads' cause and holds a reference
  // until it is answered, so a second fill of the line before then is a duplicate. An overwritten item may
  // have been the cause and been cancelled, so lines that have had one answered are never pinned.
  function automatic void line_fill_read(logic [39:0] line, logic [39:0] clear);
    line_key_t key;
    int serial;
    key = line_key(line, clear);
    if (line_pin.exists(key))
      fail($sformatf("header line %h with fast-clear word %h read again while the item %0d that holds it is unanswered",
                     line, clear, line_pin[key]));
    if (!line_items.exists(key) || line_items[key].size() == 0) return;
    serial = line_items[key][0];
    if (item_status[serial] != STATUS_NO_LOAD && !line_no_load_answered.exists(key)) line_pin[key] = serial;
  endfunction

  // the epoch rolls over a cycle after the reset, so a read in that window may belong to either
  function automatic bit needed_before_reset(logic [1:0] kind, logic [39:0] address);
    case (kind)
      KIND_LINE: return old_line_needed.exists(address) || line_needed.exists(address);
      KIND_CLEAR: return old_clear_needed.exists(address) || clear_needed.exists(address);
      default: begin
        if (old_plist_needed.exists(address)) return 1;
        foreach (tiles[t]) if (tiles[t].plist == address) return 1;
        return 0;
      end
    endcase
  endfunction

  function automatic void clear_read(logic [39:0] address);
    if (!clear_needed.exists(address)) fail($sformatf("fast-clear word %h is needed by no accepted tile", address));
  endfunction

  function automatic int plist_read(logic [39:0] address);
    int next_chain[$];
    int key;
    key = plist_burst_serial++;
    plist_burst_tiles[key] = {};
    foreach (plist_chain[k]) begin
      int t;
      t = plist_chain[k];
      if (t < tiles.size() && tiles[t].plist == address) begin
        plist_burst_tiles[key].push_back(t);
        next_chain.push_back(t + 1);
      end
    end
    if (next_chain.size() == 0) begin
      fail($sformatf("primitive-list read %h is not the next in ring order (expected tile %0d of %0d)",
                     address, plist_chain.size() > 0 ? plist_chain[0] : -1, tiles.size()));
      return key;
    end
    plist_chain = next_chain;
    return key;
  endfunction

  function automatic void plist_returned(int key);
    if (!plist_burst_tiles.exists(key)) return;
    foreach (plist_burst_tiles[key][k]) begin
      int t;
      t = plist_burst_tiles[key][k];
      if (t < tiles.size() && !tiles[t].header_done) begin
        tiles[t].header_done = 1;
        tiles[t].header_time = $realtime;
      end
    end
    plist_burst_tiles.delete(key);
  endfunction

  // a fabric reset ends every read; headers restart at a tile whose header has not been answered from
  function automatic void fabric_reset_seen();
    int highest;
    highest = 0;
    foreach (plist_chain[k]) if (plist_chain[k] > highest) highest = plist_chain[k];
    plist_chain.delete();
    for (int t = last_answered_tile + 1; t <= highest; t++) plist_chain.push_back(t);
    plist_burst_tiles.delete();
    line_pin.delete();
  endfunction

  function automatic int unanswered();
    return expected_items.size() + waiting_requests.size() + pending_responses.size();
  endfunction

endpackage
