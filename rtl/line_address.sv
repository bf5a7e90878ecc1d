module line_address
  import tile_prefetch_pkg::*;
(
  input  logic             gpu_clk,
  input  logic             gpu_rst_n,

  input  logic             walk_valid,
  input  logic [5:0]       walk_slot,
  input  logic [2:0]       walk_surface,
  input  logic [9:0]       walk_column,
  input  logic [11:0]      walk_y,
  output logic             walk_ready,

  input  logic [4:0][33:0] header_base,
  input  logic [4:0][36:0] clear_base,
  input  logic [4:0][9:0]  pitch,
  input  logic [4:0][2:0]  surface_class,

  output logic             push_valid,
  output logic [5:0]       push_slot,
  output logic [2:0]       push_surface,
  output logic [33:0]      push_line,
  output logic [36:0]      push_clear,
  output logic [2:0]       push_class,
  input  logic             push_ready,

  output logic             empty
);

  // the configuration cannot change while an address is in flight
  logic        stall;
  logic [3:0]  valid;
  logic [5:0]  slot [4];
  logic [2:0]  surface [4];
  logic [11:0] y;
  logic [16:0] product_low;
  logic [16:0] product_high;
  logic [9:0]  column [2];
  logic [22:0] line_offset;

  logic [9:0] surface_pitch;

  assign surface_pitch = pitch[surface[0]];
  assign stall = valid[3] && !push_ready;
  assign walk_ready = !stall;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      valid <= '0;
    else if (!stall)
      valid <= {valid[2:0], walk_valid};
  end

  always_ff @(posedge gpu_clk) begin
    if (!stall) begin
      slot[0] <= walk_slot;
      surface[0] <= walk_surface;
      column[0] <= walk_column;
      y <= walk_y;
      for (int stage = 1; stage < 4; stage++) begin
        slot[stage] <= slot[stage - 1];
        surface[stage] <= surface[stage - 1];
      end

      product_low <= y * surface_pitch[4:0];
      product_high <= y * surface_pitch[9:5];
      column[1] <= column[0];

      line_offset <= 23'(product_low) + {1'b0, product_high, 5'd0} + 23'(column[1]);

      push_line <= header_base[surface[2]] + 34'(line_offset);
      push_clear <= clear_base[surface[2]] + 37'(line_offset);
      push_class <= surface_class[surface[2]];
    end
  end

  assign push_valid = valid[3];
  assign push_slot = slot[3];
  assign push_surface = surface[3];
  assign empty = valid == 4'd0;

endmodule
