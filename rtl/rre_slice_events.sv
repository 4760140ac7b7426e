// Event pulses for the top's counters, registered
module rre_slice_events (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       placed,
  input  logic       duplicate,
  input  logic       stale,
  input  logic       out_of_range,
  input  logic       done,
  input  logic       aborted,
  input  logic       expiry,
  input  logic       range_sent,

  output logic [7:0] events
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {range_sent, expiry, aborted, done, out_of_range, stale, duplicate, placed};
    end
  end

endmodule
