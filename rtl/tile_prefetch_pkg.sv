package tile_prefetch_pkg;

  localparam int TRACKER_ENTRIES = 36;
  localparam int ENTRY_BITS = $clog2(TRACKER_ENTRIES);

  localparam int SLOTS = 64;
  localparam int SURFACES = 5;
  localparam int WAYS = 4;
  localparam int LINES = 256;

  // line class of a line that no new tile may hit
  localparam logic [2:0] CLASS_RETIRED = 3'd7;

  // arid[7:6]
  localparam logic [1:0] KIND_LINE = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_PLIST = 2'd2;

  // ld_rsp_status
  localparam logic [1:0] STATUS_DATA = 2'd0;
  localparam logic [1:0] STATUS_NO_LOAD = 2'd1;
  localparam logic [1:0] STATUS_READ_ERROR = 2'd2;
  localparam logic [1:0] STATUS_REQUEST_ERROR = 2'd3;

  // read state of a tracker entry
  localparam logic [1:0] READ_PENDING = 2'd0;
  localparam logic [1:0] READ_OUTSTANDING = 2'd1;
  localparam logic [1:0] READ_DONE = 2'd2;

  typedef struct packed {
    logic [39:0] addr;
    logic [7:0]  id;
    logic [7:0]  len;
    logic [2:0]  size;
  } ar_req_t;

  typedef struct packed {
    logic [127:0] data;
    logic [7:0]   id;
    logic [1:0]   resp;
    logic         last;
  } ret_beat_t;

  // what the loader port sees of one slot; line holds {set, way} per surface
  typedef struct packed {
    logic [4:0]      bind_mask;
    logic [1:0]      column;
    logic            parsed;
    logic            error;
    logic [4:0]      overwritten;
    logic [4:0]      resolved;
    logic [4:0][7:0] line;
  } slot_view_t;

  function automatic logic [5:0] set_fold(input logic [33:0] line);
    set_fold = line[5:0] ^ line[11:6] ^ line[17:12] ^ line[23:18] ^ line[29:24] ^ {2'b00, line[33:30]};
  endfunction

  function automatic logic [4:0] lowest_bit(input logic [4:0] mask);
    lowest_bit = mask & (~mask + 5'd1);
  endfunction

endpackage
