// Slice flush hold and the flushed and idle summaries over the eight slices.
module hsu_flush_control
  import hsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold,           // slices must not take quads
  input  logic              isolated,
  input  logic [SLICES-1:0] slice_flushed,  // clamped ctl_flushed
  input  logic [SLICES-1:0] slice_idle,     // clamped ctl_idle
  input  logic [SLICES-1:0] spine_empty,
  output logic              ctl_flush,
  output logic              slices_flushed,
  output logic              slices_idle
);

  // A slice may still show ctl_flushed from an earlier flush for a few cycles after ctl_flush
  // rises again, so its flag is only trusted once ctl_flush has been high for SETTLE cycles.
  localparam logic [2:0] SETTLE = 3'd7;

  logic [2:0]        age;
  logic [SLICES-1:0] empty_flushed;
  logic [SLICES-1:0] empty_idle;
  logic              all_flushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_flush <= 1'b1;
      age <= '0;
      empty_flushed <= '0;
      empty_idle <= '0;
      all_flushed <= 1'b0;
      slices_idle <= 1'b0;
    end else begin
      ctl_flush <= hold;
      if (!ctl_flush) begin
        age <= '0;
      end else if (age != SETTLE) begin
        age <= age + 3'd1;
      end
      empty_flushed <= slice_flushed & spine_empty;
      empty_idle <= slice_idle & spine_empty;
      all_flushed <= &empty_flushed;
      slices_idle <= &empty_idle;
    end
  end

  assign slices_flushed = ctl_flush & (isolated | (age == SETTLE && all_flushed));

endmodule
