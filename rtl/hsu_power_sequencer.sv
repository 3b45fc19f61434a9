// Slice power sequencer: flush, isolation, clock, reset and the VDD_SW switch handshake.
module hsu_power_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pwr_sw_good,      // asynchronous
  input  logic go_down,
  input  logic go_up,
  output logic done,
  input  logic slices_flushed,
  output logic pwr_sw_en,
  output logic isolated,         // functional isolation, ignoring test_mode
  output logic slice_reset,      // slice reset asserted, ignoring rst_n and test_mode
  output logic slice_clock_on,   // ignoring test_mode
  output logic slices_on
);

  localparam logic [4:0] RESET_CYCLES = 5'd16;
  localparam logic [4:0] RELEASE_CYCLES = 5'd5;

  typedef enum logic [3:0] {
    WAIT_GOOD,
    RESET_SLICES,
    RELEASE_RESET,
    ON,
    FLUSH,
    ISOLATE,
    CLOCK_OFF,
    RESET_ON,
    SWITCH_OFF,
    WAIT_OFF,
    OFF
  } state_t;

  state_t     state;
  logic [4:0] count;
  logic       good;
  logic       isolate_q;
  logic       reset_q;     // slice reset asserted
  logic       clock_q;
  logic       switch_q;

  hsu_sync2 u_good_sync (
    .clk      (clk),
    .async_in (pwr_sw_good),
    .sync_out (good)
  );

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_GOOD;
      count <= '0;
      isolate_q <= 1'b1;
      reset_q <= 1'b1;
      clock_q <= 1'b1;
      switch_q <= 1'b1;
    end else begin
      count <= count + 5'd1;
      case (state)
        WAIT_GOOD: begin
          count <= '0;
          if (good) begin
            state <= RESET_SLICES;
            clock_q <= 1'b1;
          end
        end
        RESET_SLICES: begin
          if (count == RESET_CYCLES - 5'd1) begin
            state <= RELEASE_RESET;
            reset_q <= 1'b0;
            count <= '0;
          end
        end
        RELEASE_RESET: begin
          if (count == RELEASE_CYCLES - 5'd1) begin
            state <= ON;
            isolate_q <= 1'b0;
          end
        end
        ON: begin
          if (go_down) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (slices_flushed) begin
            state <= ISOLATE;
            isolate_q <= 1'b1;
          end
        end
        ISOLATE: begin
          state <= CLOCK_OFF;
          clock_q <= 1'b0;
        end
        CLOCK_OFF: begin
          state <= RESET_ON;
          reset_q <= 1'b1;
        end
        RESET_ON: begin
          state <= SWITCH_OFF;
        end
        SWITCH_OFF: begin
          state <= WAIT_OFF;
          switch_q <= 1'b0;
        end
        WAIT_OFF: begin
          if (!good) begin
            state <= OFF;
          end
        end
        OFF: begin
          if (go_up) begin
            state <= WAIT_GOOD;
            switch_q <= 1'b1;
          end
        end
        default: begin
          state <= WAIT_GOOD;
        end
      endcase
    end
  end

  assign done = (go_up && state == ON) || (go_down && state == OFF);
  assign slices_on = ~isolate_q;

  // OUTPUTS
  // Isolation, the slice reset and the clock enable reach the slices through a register beside
  // each slice, which applies rst_n and test_mode. The rail therefore drops one state after the
  // reset is asserted here, and isolation is released five cycles after the reset, so that
  // the slices see both steps as before.
  assign isolated = isolate_q;
  assign slice_reset = reset_q;
  assign slice_clock_on = clock_q;
  assign pwr_sw_en = switch_q | test_mode;

endmodule
