// Placement output register of one lane, a two-entry skid between the slice and the placeN pins
module rre_place_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slice_valid,
  output logic         slice_ready,
  input  logic [127:0] slice_data,

  output logic         place_valid,
  input  logic         place_ready,
  output logic [127:0] place_data,

  output logic         place_taken
);

  logic         spare_valid;
  logic [127:0] spare_data;
  logic         accept;
  logic         advance;
  logic         spare_next;

  assign accept = slice_valid && slice_ready;
  assign advance = !place_valid || place_ready;
  assign spare_next = !advance && (spare_valid || accept);

  // valid, ready and taken flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      spare_valid <= 1'b0;
      slice_ready <= 1'b0;
      place_taken <= 1'b0;
    end else begin
      if (advance) begin
        place_valid <= spare_valid || accept;
      end
      spare_valid <= spare_next;
      slice_ready <= !spare_next;
      place_taken <= place_valid && place_ready;
    end
  end

  // record registers
  always_ff @(posedge clk) begin
    if (advance) begin
      place_data <= spare_valid ? spare_data : slice_data;
    end
    if (!spare_valid) begin
      spare_data <= slice_data;
    end
  end

endmodule
