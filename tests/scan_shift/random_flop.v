`timescale 1ns/1ps

// The kit's flop primitive holds x until its first clock edge. This wrapper
// shows a random value from the seed until then. Its output also takes 20 ps,
// so that a flop behind the zero-delay clock gates never sees its neighbour's
// new value on the same edge.
module altos_dff_random (
  output q,
  input  v,
  input  clk,
  input  d,
  input  xcr
);

  wire held;
  reg start;
  reg clocked = 1'b0;

  altos_dff u_kit (held, v, clk, d, xcr);

  initial start = $random(scan_seed_pkg::seed);

  always @(posedge clk) begin
    clocked <= 1'b1;
  end

  assign #0.02 q = clocked ? held : start;

endmodule
