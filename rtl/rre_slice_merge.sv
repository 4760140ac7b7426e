// S4 merge: row and context from the SRAMs, the bypass or the hold registers
// The row is taken from the bypass register when S3 found the same row, else
// from the read data (or its hold copy while stalled) with the fresh flag
// applied. The flags are judged in the order stale, out of range, duplicate,
// and only an unflagged descriptor writes the whole row back with its bit set.
module rre_slice_merge
  import rre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       stall,

  // from S3
  input  logic                       s3_valid,
  input  logic [DESCRIPTOR_BITS-1:0] s3_descriptor,
  input  logic                       s3_same_row,
  input  logic                       s3_active,
  input  logic [GEN_BITS-1:0]        s3_current_gen,
  input  logic                       s3_fresh,

  // SRAM read data
  input  logic [63:0]                bitmap_lo_data,
  input  logic [63:0]                bitmap_hi_data,
  input  logic [CONTEXT_END_LSB-1:0] context_data,

  output logic                       s4_valid,
  output logic [ROW_BITS-1:0]        s4_row,

  // bitmap write, also clears the fresh flag
  output logic                       bitmap_write,
  output logic [SEGMENTS-1:0]        bitmap_data,

  // towards S5
  output logic [ID_BITS-1:0]         s4_id,
  output logic [SEGMENT_BITS-1:0]    s4_segment,
  output logic [BUFFER_BITS-1:0]     s4_buffer,
  output logic [ADDRESS_BITS-1:0]    s4_base,
  output logic                       s4_stale,
  output logic                       s4_out_of_range,
  output logic                       s4_duplicate,
  output logic                       s4_writes,
  output logic [15:0]                s4_cover
);

  logic                       valid_q;
  logic [DESCRIPTOR_BITS-1:0] descriptor_q;
  logic                       same_row_q;
  logic                       stale_q;
  logic                       fresh_q;
  logic                       bypass_wrote;
  logic [SEGMENT_BITS-1:0]    bypass_segment;
  logic [SEGMENTS-1:0]        bypass_merged;
  logic                       hold_valid;
  logic                       hold_load;
  logic                       hold_clk;
  logic [SEGMENTS-1:0]        hold_row;
  logic [CONTEXT_END_LSB-1:0] hold_context;
  logic [SEGMENTS-1:0]        bypass_row;
  logic [CONTEXT_END_LSB-1:0] bypass_context;
  logic [SEGMENTS-1:0]        read_row;
  logic [CONTEXT_END_LSB-1:0] read_context;
  logic [SEGMENTS-1:0]        row;
  logic [CONTEXT_END_LSB-1:0] context_word;
  logic [SEGMENT_BITS-1:0]    last;
  logic [SEGMENTS-1:0]        segment_bit;
  logic [SEGMENTS-1:0]        from_last;
  logic [SEGMENTS-1:0]        above_last;
  logic [SEGMENTS-1:0]        merged;
  logic [SEGMENTS-1:0]        covered;
  logic                       stale;
  logic                       out_of_range;
  logic                       duplicate;
  logic                       writes;

  // stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (!stall) begin
      valid_q <= s3_valid;
    end
  end

  // the row's state is looked up in S3, off the path from the SRAMs
  always_ff @(posedge clk) begin
    if (!stall) begin
      descriptor_q <= s3_descriptor;
      same_row_q <= s3_same_row;
      stale_q <= !s3_active || (s3_current_gen != s3_descriptor[GEN_BITS-1:0]);
      fresh_q <= s3_fresh;
    end
  end

  assign s4_valid = valid_q;
  assign s4_id = descriptor_q[ID_BITS-1:0];
  assign s4_row = descriptor_q[SLICE_ID_BITS-1:GEN_BITS];
  assign s4_segment = descriptor_q[ID_BITS+SEGMENT_BITS-1:ID_BITS];
  assign s4_buffer = descriptor_q[DESCRIPTOR_BITS-1:ID_BITS+SEGMENT_BITS];

  // hold copy in the first stalled cycle
  assign hold_load = stall && valid_q && !hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= stall && valid_q;
    end
  end

  rre_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_row <= {bitmap_hi_data, bitmap_lo_data};
    hold_context <= context_data;
  end

  // row and context select
  assign read_row = hold_valid ? hold_row : {bitmap_hi_data, bitmap_lo_data};
  assign read_context = hold_valid ? hold_context : context_data;
  assign bypass_merged = bypass_row | (SEGMENTS'(bypass_wrote) << bypass_segment);
  assign row = same_row_q ? bypass_merged : (read_row & {SEGMENTS{!fresh_q}});
  assign context_word = same_row_q ? bypass_context : read_context;
  assign last = context_word[CONTEXT_END_LSB-1:CONTEXT_LAST_LSB];

  // flags
  assign segment_bit = SEGMENTS'(1) << s4_segment;
  assign stale = stale_q;
  assign out_of_range = !stale && (s4_segment > last);
  assign duplicate = !stale && !out_of_range && |(row & segment_bit);
  assign writes = valid_q && !stale && !out_of_range && !duplicate;

  // full-row write
  assign merged = row | segment_bit;
  assign bitmap_write = writes && !stall;
  assign bitmap_data = merged;

  // Bypass for a descriptor to the same row in the next cycle. The row is kept
  // as read and the written bit is set again on the way out, so that the late
  // write decision drives three flops and not 128.
  always_ff @(posedge clk) begin
    if (valid_q && !stall) begin
      bypass_row <= row;
      bypass_wrote <= writes;
      bypass_segment <= s4_segment;
      bypass_context <= context_word;
    end
  end

  // completion covered, reduced by eight here and finished in S5
  assign from_last = segments_from(last);
  assign above_last = from_last << 1;
  assign covered = merged | above_last;

  for (genvar group = 0; group < 16; group++) begin : g_cover
    assign s4_cover[group] = &covered[group*8+:8];
  end

  assign s4_base = context_word[ADDRESS_BITS-1:0];
  assign s4_stale = stale;
  assign s4_out_of_range = out_of_range;
  assign s4_duplicate = duplicate;
  assign s4_writes = writes;

endmodule
