// AHB-Lite slave on fab_clk, the fabric side of the handshake to the register
// file. A word access is captured in holding registers and passed to clk with a
// four-phase req and ack, with wait states until ack returns. Bad sizes and
// addresses, and accesses while the core is in reset, end with ERROR.
module rre_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_up,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // no register holds more than 16 bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        req,
  input  logic        ack,
  output logic [9:0]  access_word,
  output logic        access_write,
  output logic [15:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    READY,
    START,
    WAIT_ACK,
    ERROR
  } state_t;

  localparam logic [2:0] CORE_WAIT_LIMIT = 3'd4;

  state_t     state_q;
  logic [2:0] core_wait_q;
  logic       ack_sync;
  logic [1:0] settle_q;
  logic       settled;
  logic       select;
  logic       bad_access;

  rre_sync u_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // The synchronisers read 0 for two cycles after reset, so nothing is decided
  // from them until they have settled.
  assign settled = settle_q[1];
  assign select = ahb_hsel && ahb_hready && ahb_htrans && (state_q == READY);
  assign bad_access = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      settle_q <= '0;
      req <= 1'b0;
      ahb_hrdata <= '0;
      // A transfer whose address phase falls in reset, including the cycles
      // after fab_rst_n rises, ends with ERROR rather than a silent OKAY.
      if (ahb_hsel && ahb_hready && ahb_htrans) begin
        state_q <= ERROR;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (state_q == ERROR && !ahb_hreadyout) begin
        state_q <= READY;
        ahb_hreadyout <= 1'b1;
      end else begin
        state_q <= READY;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      case (state_q)
        READY: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (select) begin
            ahb_hreadyout <= 1'b0;
            core_wait_q <= '0;
            if (bad_access) begin
              ahb_hresp <= 1'b1;
              ahb_hrdata <= '0;
              state_q <= ERROR;
            end else begin
              state_q <= START;
            end
          end
        end
        START: begin
          // The reset copy lags the core by its synchroniser, so an access
          // that meets the core in reset waits a few cycles before ERROR.
          if (settled && !core_up && core_wait_q == CORE_WAIT_LIMIT) begin
            ahb_hresp <= 1'b1;
            ahb_hrdata <= '0;
            state_q <= ERROR;
          end else if (settled && !core_up) begin
            core_wait_q <= core_wait_q + 3'd1;
          end else if (settled && !ack_sync) begin
            req <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            req <= 1'b0;
            ahb_hrdata <= access_rdata;
            ahb_hreadyout <= 1'b1;
            state_q <= READY;
          end else if (!core_up) begin
            req <= 1'b0;
            ahb_hresp <= 1'b1;
            ahb_hrdata <= '0;
            state_q <= ERROR;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state_q <= READY;
        end
      endcase
    end
  end

  // holding registers, stable while req is high
  always_ff @(posedge fab_clk) begin
    if (select) begin
      access_word <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
    if (state_q == START) begin
      access_wdata <= ahb_hwdata[15:0];
    end
  end

endmodule
