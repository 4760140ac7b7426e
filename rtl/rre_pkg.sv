// Sizes and field positions shared by the top and the slices
package rre_pkg;

  // requests per slice
  localparam int ROWS = 128;

  // request ID {slice, row, generation}
  localparam int ROW_BITS = 7;
  localparam int GEN_BITS = 3;
  localparam int ID_BITS = 12;
  localparam int SLICE_ID_BITS = ROW_BITS + GEN_BITS;

  // segments, addresses and time
  localparam int SEGMENTS = 128;
  localparam int SEGMENT_BITS = 7;
  localparam int ADDRESS_BITS = 42;
  localparam int BUFFER_BITS = 64;
  localparam int TIME_BITS = 15;
  localparam int INTERVAL_BITS = 14;
  localparam int REISSUE_BITS = 2;

  // slice records
  localparam int DESCRIPTOR_BITS = BUFFER_BITS + SEGMENT_BITS + ID_BITS;
  localparam int PLACEMENT_BITS = 128;
  localparam int COMPLETION_BITS = REISSUE_BITS + 1 + SLICE_ID_BITS;
  localparam int RANGE_BITS = 2 * SEGMENT_BITS + SLICE_ID_BITS;

  // placement records not yet taken at the placeN pins, at most seven
  localparam int PENDING_BITS = 3;

  // context word {deadline or quarantine end, last segment, base}
  localparam int CONTEXT_BITS = 64;
  localparam int CONTEXT_LAST_LSB = ADDRESS_BITS;
  localparam int CONTEXT_END_LSB = ADDRESS_BITS + SEGMENT_BITS;

  // Row states. Bit 0 marks an active row, bit 1 a running quarantine, bit 2
  // an ended row whose record is not yet taken at the cpl pins. The stale and
  // completion tests look at bit 0 alone.
  localparam int STATE_BITS = 3;
  localparam logic [STATE_BITS-1:0] ROW_FREE = 3'b000;
  localparam logic [STATE_BITS-1:0] ROW_ACTIVE = 3'b001;
  localparam logic [STATE_BITS-1:0] ROW_QUARANTINED = 3'b010;
  localparam logic [STATE_BITS-1:0] ROW_ENDED = 3'b100;

  // Segments at or above a position, built from a decode of the upper three
  // bits and a thermometer of the lower four to keep it at three gate levels.
  function automatic logic [SEGMENTS-1:0] segments_from(input logic [SEGMENT_BITS-1:0] position);
    logic [7:0] group_above;
    logic [7:0] group_equal;
    logic [15:0] low_from;
    for (int group = 0; group < 8; group++) begin
      group_above[group] = 3'(group) > position[6:4];
      group_equal[group] = 3'(group) == position[6:4];
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      low_from[bit_index] = 4'(bit_index) >= position[3:0];
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      segments_from[segment] = group_above[segment / 16] | (group_equal[segment / 16] & low_from[segment % 16]);
    end
  endfunction

endpackage
