`timescale 1ns/1ps

// An input that changed less than +sync_window_ps before the edge is taken at
// random as its old value for one cycle, as a metastable first stage can be,
// so that bits launched together may arrive a cycle apart.
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic    first_stage;
  logic    last_value;
  logic    old_value;
  realtime changed_at = -1.0e9;
  int      window_ps = 0;

  initial
    void'($value$plusargs("sync_window_ps=%d", window_ps));

  always @(d) begin
    old_value = last_value;
    last_value = d;
    changed_at = $realtime;
  end

  always @(posedge clk) begin
    if ($realtime - changed_at < window_ps / 1000.0 && $urandom % 2 == 1)
      first_stage <= old_value;
    else
      first_stage <= d;
    q <= first_stage;
  end

endmodule
