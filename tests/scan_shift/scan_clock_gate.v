// Two-state model of the kit's ICG cells for Verilator, after their statetable.
module scan_clock_gate (
  output gated,
  input  clock,
  input  enable,
  input  test
);

  reg open;

  always_latch begin
    if (!clock) begin
      open = enable | test;
    end
  end

  assign gated = clock & open;

endmodule
