// APB register file on pclk.
module hsu_apb_regs (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         core_prst_n,   // rst_n, released on pclk

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // COMMAND
  output logic         command_write,
  output logic [5:0]   command,
  output logic [7:0]   clear_value,
  output logic [15:0]  bin,
  output logic [31:14] fill_base,
  output logic [31:14] wb_base,

  // STATUS
  input  logic         busy,
  input  logic         aborted,
  input  logic         store_valid,
  input  logic         slices_on,
  input  logic         bist_done,
  input  logic         idle,
  input  logic [7:0]   bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4853_5501;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_CMD         = 12'h008;
  localparam logic [11:0] ADDR_CLEAR_VALUE = 12'h00C;
  localparam logic [11:0] ADDR_BIN         = 12'h010;
  localparam logic [11:0] ADDR_FILL_BASE   = 12'h014;
  localparam logic [11:0] ADDR_WB_BASE     = 12'h018;

  logic        access;
  logic        command_held;
  logic        known;
  logic        read_only;
  logic        legal;
  logic        error;
  logic        write;
  logic [31:0] read_data;
  logic [31:0] status_word;

  // DECODE
  assign access = apb_psel & apb_penable & apb_pready;
  assign known = apb_paddr[1:0] == 2'b00 && apb_paddr <= ADDR_WB_BASE;
  assign read_only = apb_paddr == ADDR_ID || apb_paddr == ADDR_STATUS;
  // WRITEBACK, FILL or CLEAR alone, WRITEBACK with FILL or CLEAR, or one of the other three alone
  always_comb begin
    case (apb_pwdata[5:0])
      6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h08, 6'h10, 6'h20: legal = 1'b1;
      default: legal = 1'b0;
    endcase
  end

  always_comb begin
    error = ~known;
    if (apb_pwrite && read_only) begin
      error = 1'b1;
    end
    if (apb_pwrite && apb_paddr == ADDR_CMD && (busy || !legal)) begin
      error = 1'b1;
    end
  end

  assign write = access & apb_pwrite & ~error;
  assign command_write = write && apb_paddr == ADDR_CMD;
  assign command = apb_pwdata[5:0];

  // REGISTERS
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      clear_value <= '0;
      bin <= '0;
      fill_base <= '0;
      wb_base <= '0;
    end else if (write) begin
      case (apb_paddr)
        ADDR_CLEAR_VALUE: clear_value <= apb_pwdata[7:0];
        ADDR_BIN:         bin <= apb_pwdata[15:0];
        ADDR_FILL_BASE:   fill_base <= apb_pwdata[31:14];
        ADDR_WB_BASE:     wb_base <= apb_pwdata[31:14];
        default: begin
        end
      endcase
    end
  end

  // READ
  assign status_word = {16'h0000, bist_fail, 2'b00, idle, bist_done, slices_on, store_valid,
                        aborted, busy};

  always_comb begin
    case (apb_paddr)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_STATUS:      read_data = status_word;
      ADDR_CLEAR_VALUE: read_data = {24'h000000, clear_value};
      ADDR_BIN:         read_data = {16'h0000, bin};
      ADDR_FILL_BASE:   read_data = {fill_base, 14'h0000};
      ADDR_WB_BASE:     read_data = {wb_base, 14'h0000};
      default:          read_data = '0;
    endcase
  end

  // Wait states until the reset synchronizer releases, so that no access completes in reset and
  // the presetn pin reaches only the synchronizer. A CMD write also waits while the clk side
  // is in reset, and is then taken like any other.
  assign command_held = apb_psel & apb_pwrite & apb_paddr == ADDR_CMD & ~core_prst_n;
  assign apb_pready = prst_n & ~command_held;
  assign apb_prdata = (access && !apb_pwrite) ? read_data : '0;
  assign apb_pslverr = access & error;

endmodule
