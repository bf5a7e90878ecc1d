module header_parser
  import tile_prefetch_pkg::*;
(
  input  logic            gpu_clk,
  input  logic            gpu_rst_n,

  input  logic            parse_pending,
  input  logic [5:0]      parse_slot,
  input  logic            parse_error,
  input  logic [4:0]      parse_resolved,
  input  logic [4:0][7:0] parse_location,
  output logic            parse_write,
  output logic [4:0]      parse_flags,

  output logic            read_request,
  output logic [5:0]      read_slot,
  input  logic            read_grant,
  input  logic [4:0]      read_flags,

  output logic            cancel_valid,
  output logic [7:0]      cancel_location
);

  logic            reading;
  logic            captured;
  logic [4:0]      header_flags;
  logic [4:0]      cancel_pending;
  logic [4:0][7:0] cancel_lines;
  logic [4:0]      cancel_pick;

  assign read_request = parse_pending && !reading && !captured && cancel_pending == 5'd0;
  assign read_slot = parse_slot;

  // an errored header marks nothing overwritten
  assign parse_write = captured;
  assign parse_flags = parse_error ? 5'd0 : header_flags;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      reading <= 1'b0;
      captured <= 1'b0;
    end else begin
      reading <= read_request && read_grant;
      captured <= reading;
    end
    if (reading)
      header_flags <= read_flags;
  end

  // cancel the references already made, one per cycle
  assign cancel_pick = lowest_bit(cancel_pending);

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      cancel_pending <= '0;
      cancel_valid <= 1'b0;
    end else if (parse_write) begin
      cancel_pending <= parse_flags & parse_resolved;
      cancel_valid <= 1'b0;
    end else begin
      cancel_pending <= cancel_pending & ~cancel_pick;
      cancel_valid <= |cancel_pending;
    end
    if (parse_write)
      cancel_lines <= parse_location;
    for (int surface = 0; surface < SURFACES; surface++)
      if (cancel_pick[surface])
        cancel_location <= cancel_lines[surface];
  end

endmodule
