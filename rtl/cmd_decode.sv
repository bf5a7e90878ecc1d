module cmd_decode
  import tile_prefetch_pkg::*;
(
  input  logic             gpu_clk,
  input  logic             gpu_rst_n,
  input  logic             scan_en,

  input  logic             cmd_valid,
  input  logic [63:0]      cmd_data,
  output logic             cmd_ready,

  output logic             tile_valid,
  output logic [11:0]      tile_x,
  output logic [11:0]      tile_y,
  output logic [4:0]       tile_bind,
  input  logic             tile_ready,

  input  logic             config_idle,
  input  logic             invalidate_idle,
  output logic             invalidate,

  output logic [4:0][33:0] header_base,
  output logic [4:0][36:0] clear_base,
  output logic [4:0][9:0]  pitch,
  output logic [34:0]      plist_base,
  output logic [11:0]      plist_pitch,
  output logic [4:0][2:0]  surface_class,
  output logic             bases_changed
);

  localparam logic [3:0] PACKET_TILE = 4'h1;
  localparam logic [3:0] PACKET_CONFIG = 4'h2;
  localparam logic [3:0] PACKET_INVALIDATE = 4'h3;

  // packet register, the named fields only
  logic        pending;
  logic [3:0]  packet_type;
  logic [3:0]  register_number;
  logic [2:0]  surface;
  logic [39:0] value;
  logic        accept;
  logic        done;
  logic [4:0]  bind_mask;

  assign accept = cmd_valid && cmd_ready;

  always_comb begin
    case (packet_type)
      PACKET_TILE:       done = tile_ready;
      PACKET_CONFIG:     done = config_idle;
      PACKET_INVALIDATE: done = invalidate_idle;
      default:           done = 1'b1;
    endcase
  end

  // ready is registered, so the register takes one packet every other cycle
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      pending <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      pending <= accept || pending && !done;
      cmd_ready <= !(accept || pending && !done);
    end
    if (accept) begin
      packet_type <= cmd_data[63:60];
      register_number <= cmd_data[59:56];
      surface <= cmd_data[54:52];
      value <= cmd_data[39:0];
    end
  end

  assign tile_valid = pending && packet_type == PACKET_TILE;
  assign tile_x = value[11:0];
  assign tile_y = value[23:12];
  assign tile_bind = bind_mask;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      invalidate <= 1'b0;
    else
      invalidate <= pending && packet_type == PACKET_INVALIDATE && invalidate_idle;
  end

  // configuration registers
  // Every register has its own clock gate, opened by its CONFIG packet or by
  // the reset, so the registers need no hold multiplexer.
  logic        config_write;
  logic [39:0] load_value;

  assign config_write = pending && packet_type == PACKET_CONFIG && config_idle;
  assign load_value = gpu_rst_n ? value : 40'd0;

  for (genvar index = 0; index < SURFACES; index++) begin : g_surface
    logic        header_clk;
    logic        clear_clk;
    logic        pitch_clk;
    logic [33:0] header_register;
    logic [36:0] clear_register;
    logic [9:0]  pitch_register;

    clock_gate u_header_gate (
      .clk         (gpu_clk),
      .enable      (config_write && register_number == 4'd0 && surface == 3'(index) || !gpu_rst_n),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    clock_gate u_clear_gate (
      .clk         (gpu_clk),
      .enable      (config_write && register_number == 4'd1 && surface == 3'(index) || !gpu_rst_n),
      .test_enable (scan_en),
      .gated_clk   (clear_clk)
    );

    clock_gate u_pitch_gate (
      .clk         (gpu_clk),
      .enable      (config_write && register_number == 4'd2 && surface == 3'(index) || !gpu_rst_n),
      .test_enable (scan_en),
      .gated_clk   (pitch_clk)
    );

    always_ff @(posedge header_clk)
      header_register <= load_value[39:6];

    always_ff @(posedge clear_clk)
      clear_register <= load_value[39:3];

    always_ff @(posedge pitch_clk)
      pitch_register <= load_value[11:2];

    assign header_base[index] = header_register;
    assign clear_base[index] = clear_register;
    assign pitch[index] = pitch_register;
  end

  logic plist_base_clk;
  logic plist_pitch_clk;
  logic bind_clk;

  clock_gate u_plist_base_gate (
    .clk         (gpu_clk),
    .enable      (config_write && register_number == 4'd3 || !gpu_rst_n),
    .test_enable (scan_en),
    .gated_clk   (plist_base_clk)
  );

  clock_gate u_plist_pitch_gate (
    .clk         (gpu_clk),
    .enable      (config_write && register_number == 4'd4 || !gpu_rst_n),
    .test_enable (scan_en),
    .gated_clk   (plist_pitch_clk)
  );

  clock_gate u_bind_gate (
    .clk         (gpu_clk),
    .enable      (config_write && register_number == 4'd5 || !gpu_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bind_clk)
  );

  // line classes
  // A header line carries the fast-clear word of the surface that filled it, so
  // it is shared only by surfaces with the same header and fast-clear bases.
  // Each surface takes the lowest surface number with both bases equal.
  always_comb begin
    for (int index = 0; index < SURFACES; index++) begin
      surface_class[index] = 3'(index);
      for (int other = index - 1; other >= 0; other--)
        if (header_base[other] == header_base[index] && clear_base[other] == clear_base[index])
          surface_class[index] = 3'(other);
    end
  end

  // a written header or fast-clear base retires every cached line for new tiles
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      bases_changed <= 1'b0;
    else
      bases_changed <= config_write && surface < 3'(SURFACES) && (register_number == 4'd0 || register_number == 4'd1);
  end

  always_ff @(posedge plist_base_clk)
    plist_base <= load_value[39:5];

  always_ff @(posedge plist_pitch_clk)
    plist_pitch <= load_value[11:0];

  always_ff @(posedge bind_clk)
    bind_mask <= load_value[4:0];

endmodule
