// Ingress skid and S3: same-row compare and the shared SRAM read port
module rre_slice_ingress
  import rre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [DESCRIPTOR_BITS-1:0] in_data,

  input  logic                       stall,
  input  logic                       bubble,

  // S4 occupant
  input  logic                       s4_valid,
  input  logic [ROW_BITS-1:0]        s4_row,

  // S3 towards the merge stage
  output logic                       s3_valid,
  output logic [DESCRIPTOR_BITS-1:0] s3_descriptor,
  output logic                       s3_same_row,
  output logic [ROW_BITS-1:0]        s3_row,

  // descriptor that S3 takes when it opens, for the sweep
  output logic                       entering_valid,
  output logic [ROW_BITS-1:0]        entering_row,

  // read port
  output logic                       read_slot,
  input  logic                       sweep_read,
  input  logic [ROW_BITS-1:0]        sweep_row,
  output logic                       read_enable,
  output logic [ROW_BITS-1:0]        read_row
);

  logic                       head_valid;
  logic [DESCRIPTOR_BITS-1:0] head_data;
  logic                       spare_valid;
  logic [DESCRIPTOR_BITS-1:0] spare_data;
  logic                       ready_q;
  logic                       accept;
  logic                       head_leaves;
  logic                       head_open;
  logic                       spare_valid_next;
  logic                       s3_read;

  // skid, head entry is S3
  assign in_ready = ready_q;
  assign accept = in_valid && ready_q;
  assign head_leaves = head_valid && !stall;
  assign head_open = (!head_valid || head_leaves) && !bubble;
  assign spare_valid_next = spare_valid ? !head_open : (accept && !head_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid <= spare_valid || accept;
      end else if (head_leaves) begin
        head_valid <= 1'b0;
      end
      spare_valid <= spare_valid_next;
      ready_q <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
    if (accept && !head_open) begin
      spare_data <= in_data;
    end
  end

  // same-row compare against S4
  assign s3_valid = head_valid;
  assign s3_descriptor = head_data;
  assign s3_row = head_data[SLICE_ID_BITS-1:GEN_BITS];
  assign s3_same_row = s4_valid && (s3_row == s4_row);

  assign entering_valid = spare_valid || accept;
  assign entering_row = spare_valid ? spare_data[SLICE_ID_BITS-1:GEN_BITS] : in_data[SLICE_ID_BITS-1:GEN_BITS];

  // A descriptor reads only in the cycle in which it advances, so every
  // other cycle is a slot for the sweep.
  assign s3_read = head_valid && !stall && !s3_same_row;
  assign read_slot = !s3_read;
  assign read_enable = s3_read || sweep_read;
  assign read_row = s3_read ? s3_row : sweep_row;

endmodule
