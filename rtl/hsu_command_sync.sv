// Command handshake from pclk to clk, and the status copies from clk to pclk.
module hsu_command_sync #(
  parameter int STATUS_BITS = 13
) (
  // PCLK SIDE
  input  logic                   pclk,
  input  logic                   prst_n,
  input  logic                   core_prst_n,     // rst_n, released on pclk
  input  logic                   command_write,   // accepted CMD write
  input  logic [5:0]             command_in,
  input  logic [7:0]             clear_value_in,
  input  logic [15:0]            bin_in,
  input  logic [31:14]           fill_base_in,
  input  logic [31:14]           wb_base_in,
  output logic                   busy,
  output logic [STATUS_BITS-1:0] status_copy,

  // CLK SIDE
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   running,
  output logic [5:0]             command,
  output logic [7:0]             clear_value,
  output logic [15:0]            bin,
  output logic [31:14]           fill_base,
  output logic [31:14]           wb_base,
  input  logic                   done,
  output logic                   aborted,
  input  logic [STATUS_BITS-1:0] status
);

  // PCLK REQUEST AND PAYLOAD
  // The payload is loaded with the request and stays stable until the clk side has copied it.
  logic         request;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic         busy_now;
  logic         busy_last;
  logic         busy_before;
  logic [5:0]   command_hold;
  logic [7:0]   clear_value_hold;
  logic [15:0]  bin_hold;
  logic [31:14] fill_base_hold;
  logic [31:14] wb_base_hold;

  // A request still waiting when rst_n is asserted is dropped here, since the clk side never
  // takes a request that is high across its reset.
  always_ff @(posedge pclk) begin
    if (!prst_n || !core_prst_n) begin
      request <= 1'b0;
    end else if (command_write) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (command_write) begin
      command_hold <= command_in;
      clear_value_hold <= clear_value_in;
      bin_hold <= bin_in;
      fill_base_hold <= fill_base_in;
      wb_base_hold <= wb_base_in;
    end
  end

  hsu_sync2 u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // PCLK STATUS
  // Status bits are copied only after busy has been low for two cycles, so that every bit
  // changed by the command has come through its synchronizer. busy covers that wait.
  localparam logic [STATUS_BITS-1:0] STATUS_RESET = STATUS_BITS'(1);   // aborted alone

  logic [STATUS_BITS-1:0] status_sync;

  for (genvar i = 0; i < STATUS_BITS; i++) begin : g_status
    hsu_sync2 u_status_sync (
      .clk      (pclk),
      .async_in (status[i]),
      .sync_out (status_sync[i])
    );
  end

  assign busy_now = request | acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      busy_last <= 1'b0;
      busy_before <= 1'b0;
    end else begin
      busy_last <= busy_now;
      busy_before <= busy_last;
    end
  end

  assign busy = busy_now | busy_last | busy_before;

  // The copy holds the clk side's reset value while core_prst_n is low, and not under prst_n,
  // so that presetn alone still shows the live status. The status synchronizers lose their
  // power-on contents in the same two pclk edges that release core_prst_n.
  always_ff @(posedge pclk) begin
    if (!core_prst_n) begin
      status_copy <= STATUS_RESET;
    end else if (!busy_now && !busy_last) begin
      status_copy <= status_sync;
    end
  end

  // CLK ACCEPT
  // A request counts as new only after the synchronized request has been low for four cycles
  // since the last accept or rst_n. A request raised before rst_n is therefore never run nor
  // acknowledged, and the pclk side drops it.
  logic       request_sync;
  logic       armed;
  logic [2:0] recent;   // request or accept in each of the last three cycles
  logic       accept;

  hsu_sync2 u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign accept = request_sync & armed & ~acknowledge;

  always_ff @(posedge clk) begin
    recent <= {recent[1:0], accept | request_sync};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      armed <= 1'b0;
    end else if (recent == 3'b000 && !request_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      running <= 1'b0;
      aborted <= 1'b1;
    end else begin
      if (accept) begin
        running <= 1'b1;
        aborted <= 1'b0;
      end else if (done) begin
        running <= 1'b0;
      end
      if (accept) begin
        acknowledge <= 1'b1;
      end else if (!request_sync && !running) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // COMMAND COPY
  logic copy_clk;

  hsu_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (accept) begin
      command <= command_hold;
      clear_value <= clear_value_hold;
      bin <= bin_hold;
      fill_base <= fill_base_hold;
      wb_base <= wb_base_hold;
    end
  end

endmodule
