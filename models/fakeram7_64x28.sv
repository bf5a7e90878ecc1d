module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] array [0:63];

  // read data is left unknown after any cycle that was not a read
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      array[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= array[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
