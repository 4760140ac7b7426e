// Register file on clk, the core side of the AHB handshake. It serves one
// access per request from the fabric's holding registers, and also keeps the
// tick divider, the time base, the issue hold after reset and the event
// counters. A request is taken only after req has been seen low since the core
// reset ended, so a request left over from before the reset is never served.
module rre_regs (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            req,
  output logic            ack,
  input  logic            fabric_up,
  input  logic [9:0]      access_word,
  input  logic            access_write,
  input  logic [15:0]     access_wdata,
  output logic [31:0]     access_rdata,

  output logic            tick,
  output logic [13:0]     cfg_quarantine,
  output logic [13:0]     cfg_rearm,
  output logic [1:0]      cfg_max_reissue,
  output logic [7:0]      cfg_sweep_wait,
  output logic            issue_hold,

  input  logic [3:0][7:0] slice_events,
  input  logic            issued
);

  localparam int COUNTERS = 9;

  // request from the fabric
  logic       req_sync;
  logic [1:0] settle_q;
  logic       armed_q;
  logic       take;

  rre_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // The synchroniser reads 0 for two cycles after reset, so req counts as seen
  // low only once it has settled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
      armed_q <= 1'b0;
      ack <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (settle_q[1] && !req_sync) begin
        armed_q <= 1'b1;
      end
      if (take) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  assign take = armed_q && req_sync && fabric_up && !ack;

  // settings
  logic [15:0] tick_div_q;
  logic        write_enable;

  assign write_enable = take && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_div_q <= 16'd799;
      cfg_quarantine <= 14'd128;
      cfg_rearm <= 14'd1000;
      cfg_max_reissue <= 2'd3;
      cfg_sweep_wait <= 8'd16;
    end else if (write_enable) begin
      case (access_word)
        10'd2: tick_div_q <= access_wdata[15:0];
        10'd3: cfg_quarantine <= access_wdata[13:0];
        10'd4: cfg_rearm <= access_wdata[13:0];
        10'd5: cfg_max_reissue <= access_wdata[1:0];
        10'd6: cfg_sweep_wait <= access_wdata[7:0];
        default: ;
      endcase
    end
  end

  // tick divider and time base
  logic [15:0] divider_q;
  logic [14:0] time_base_q;
  logic [1:0]  time_wraps_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_q <= 16'd799;
      tick <= 1'b0;
      time_base_q <= '0;
      time_wraps_q <= '0;
    end else begin
      if (divider_q == '0) begin
        divider_q <= tick_div_q;
      end else begin
        divider_q <= divider_q - 16'd1;
      end
      tick <= (divider_q == '0);
      if (tick) begin
        time_base_q <= time_base_q + 15'd1;
        if (issue_hold && time_base_q == '1) begin
          time_wraps_q <= time_wraps_q + 2'd1;
        end
      end
    end
  end

  // issue hold, until 8 x QUARANTINE ticks have passed since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_hold <= 1'b1;
    end else if ({time_wraps_q, time_base_q} >= {cfg_quarantine, 3'd0}) begin
      issue_hold <= 1'b0;
    end
  end

  // event counters: pulses registered, summed over the slices, then added
  logic [3:0][7:0]               events_q;
  logic                          issued_q;
  logic [COUNTERS-1:0][2:0]      increment_q;
  logic [COUNTERS-1:0][31:0]     counter_q;
  logic [COUNTERS-1:0]           clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      issued_q <= 1'b0;
      increment_q <= '0;
      counter_q <= '0;
    end else begin
      events_q <= slice_events;
      issued_q <= issued;
      increment_q[0] <= {2'd0, issued_q};
      for (int kind = 0; kind < 8; kind++) begin
        increment_q[kind + 1] <= 3'(events_q[0][kind]) + 3'(events_q[1][kind]) + 3'(events_q[2][kind]) + 3'(events_q[3][kind]);
      end
      for (int index = 0; index < COUNTERS; index++) begin
        if (clear[index]) begin
          counter_q[index] <= '0;
        end else begin
          counter_q[index] <= counter_q[index] + 32'(increment_q[index]);
        end
      end
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_clear
    assign clear[index] = write_enable && (access_word == 10'(8 + index));
  end

  // read data, held until the next access
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_word)
      10'd0: read_value = 32'h5252_0001;
      10'd1: read_value = {1'b0, time_base_q, 15'd0, issue_hold};
      10'd2: read_value = {16'd0, tick_div_q};
      10'd3: read_value = {18'd0, cfg_quarantine};
      10'd4: read_value = {18'd0, cfg_rearm};
      10'd5: read_value = {30'd0, cfg_max_reissue};
      10'd6: read_value = {24'd0, cfg_sweep_wait};
      default: begin
        if (access_word >= 10'd8 && access_word < 10'(8 + COUNTERS)) begin
          read_value = counter_q[4'(access_word - 10'd8)];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_rdata <= read_value;
    end
  end

endmodule
