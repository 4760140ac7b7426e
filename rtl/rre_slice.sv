// Slice of the reorder engine: 128 request rows, three SRAMs and the pipeline
// Descriptors pass a skid register and stages S3 (same-row compare and read),
// S4 (merge and bitmap write) and S5 (completion test and placement record)
// into the placement FIFO. The sweep shares the SRAM read port and turns
// expired rows into missing ranges, aborts and freed rows.
module rre_slice
  import rre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [82:0]  in_data,

  output logic         place_valid,
  input  logic         place_ready,
  output logic [127:0] place_data,
  input  logic         place_taken,

  input  logic         alloc_valid,
  input  logic [6:0]   alloc_row,
  input  logic [41:0]  alloc_base,
  input  logic [6:0]   alloc_last,
  input  logic [13:0]  alloc_timeout,
  output logic         alloc_ack,
  output logic [2:0]   alloc_gen,

  output logic         free_valid,
  output logic [6:0]   free_row,
  input  logic         cpl_taken,
  input  logic [6:0]   cpl_taken_row,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [12:0]  cpl_data,

  output logic         range_valid,
  input  logic         range_ready,
  output logic [23:0]  range_data,

  input  logic         tick,
  input  logic [13:0]  cfg_quarantine,
  input  logic [13:0]  cfg_rearm,
  input  logic [1:0]   cfg_max_reissue,
  input  logic [7:0]   cfg_sweep_wait,

  output logic [7:0]   events
);

  logic                       reset_n;

  // read port
  logic                       read_slot;
  logic                       read_enable;
  logic [ROW_BITS-1:0]        read_row;
  logic [63:0]                bitmap_lo_data;
  logic [63:0]                bitmap_hi_data;
  logic [CONTEXT_BITS-1:0]    context_data;

  // stages
  logic                       stall;
  logic                       bubble;
  logic                       s3_valid;
  logic [DESCRIPTOR_BITS-1:0] s3_descriptor;
  logic                       s3_same_row;
  logic [ROW_BITS-1:0]        s3_row;
  logic                       s4_valid;
  logic [ROW_BITS-1:0]        s4_row;
  logic                       s3_active;
  logic [GEN_BITS-1:0]        s3_current_gen;
  logic                       s3_fresh;
  logic [ID_BITS-1:0]         s4_id;
  logic [SEGMENT_BITS-1:0]    s4_segment;
  logic [BUFFER_BITS-1:0]     s4_buffer;
  logic [ADDRESS_BITS-1:0]    s4_base;
  logic                       s4_stale;
  logic                       s4_out_of_range;
  logic                       s4_duplicate;
  logic                       s4_writes;
  logic [15:0]                s4_cover;
  logic                       bitmap_write;
  logic [SEGMENTS-1:0]        bitmap_data;
  logic                       s5_valid;
  logic                       s5_writing;
  logic [SLICE_ID_BITS-1:0]   s5_id;
  logic                       s5_stale;
  logic                       s5_out_of_range;
  logic                       s5_duplicate;
  logic                       s5_active;
  logic [GEN_BITS-1:0]        s5_current_gen;
  logic [REISSUE_BITS-1:0]    s5_reissues;
  logic                       complete;
  logic [PENDING_BITS-1:0]    pending_next;
  logic                       completion_full;
  logic                       completion_room;

  // sweep
  logic                       sweep_read;
  logic [ROW_BITS-1:0]        sweep_row;
  logic [STATE_BITS-1:0]      sweep_state;
  logic [GEN_BITS-1:0]        sweep_current_gen;
  logic                       sweep_fresh;
  logic [REISSUE_BITS-1:0]    sweep_reissues;
  logic                       sweep_abort;
  logic                       sweep_expire;
  logic [ROW_BITS-1:0]        update_row;
  logic                       update_free;
  logic                       update_abort;
  logic                       update_expire;
  logic [REISSUE_BITS-1:0]    update_reissues;
  logic                       sweep_write;
  logic [CONTEXT_BITS-1:0]    sweep_write_word;
  logic                       sweep_port_free;
  logic [TIME_BITS-1:0]       quarantine_end;
  logic [TIME_BITS-1:0]       time_base;
  logic [SEGMENTS-1:0]        kept_row;
  logic [SLICE_ID_BITS-1:0]   kept_id;
  logic [COMPLETION_BITS-1:0] abort_record;
  logic                       range_busy;
  logic                       range_sent;

  // context write port
  logic                       context_write;
  logic [ROW_BITS-1:0]        context_row;
  logic [CONTEXT_BITS-1:0]    context_write_data;
  logic [CONTEXT_BITS-1:0]    context_mask;

  // reset, registered once more inside the slice
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // settings, registered at the boundary
  // The settings come from the top's registers up to about 200 um away, so
  // they take a register here and reach the sweep one cycle later.
  logic [13:0] quarantine_q;
  logic [13:0] rearm_q;
  logic [1:0]  max_reissue_q;
  logic [7:0]  sweep_wait_q;

  always_ff @(posedge clk) begin
    quarantine_q <= cfg_quarantine;
    rearm_q <= cfg_rearm;
    max_reissue_q <= cfg_max_reissue;
    sweep_wait_q <= cfg_sweep_wait;
  end

  // scan chains are stitched after placement
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // SRAMs
  rre_sram_2p #(.WORDS(128)) u_bitmap_lo (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (bitmap_lo_data),
    .wen   (bitmap_write),
    .waddr (s4_row),
    .wdata (bitmap_data[63:0]),
    .wmask ({64{1'b1}})
  );

  rre_sram_2p #(.WORDS(128)) u_bitmap_hi (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (bitmap_hi_data),
    .wen   (bitmap_write),
    .waddr (s4_row),
    .wdata (bitmap_data[127:64]),
    .wmask ({64{1'b1}})
  );

  rre_sram_2p #(.WORDS(128)) u_context (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (context_data),
    .wen   (context_write),
    .waddr (context_row),
    .wdata (context_write_data),
    .wmask (context_mask)
  );

  rre_slice_ingress u_ingress (
    .clk           (clk),
    .rst_n         (reset_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .stall         (stall),
    .bubble        (bubble),
    .s4_valid      (s4_valid),
    .s4_row        (s4_row),
    .s3_valid      (s3_valid),
    .s3_descriptor (s3_descriptor),
    .s3_same_row   (s3_same_row),
    .s3_row        (s3_row),
    .read_slot     (read_slot),
    .sweep_read    (sweep_read),
    .sweep_row     (sweep_row),
    .read_enable   (read_enable),
    .read_row      (read_row)
  );

  rre_slice_merge u_merge (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .s3_valid        (s3_valid),
    .s3_descriptor   (s3_descriptor),
    .s3_same_row     (s3_same_row),
    .s3_active       (s3_active),
    .s3_current_gen  (s3_current_gen),
    .s3_fresh        (s3_fresh),
    .bitmap_lo_data  (bitmap_lo_data),
    .bitmap_hi_data  (bitmap_hi_data),
    .context_data    (context_data[CONTEXT_END_LSB-1:0]),
    .s4_valid        (s4_valid),
    .s4_row          (s4_row),
    .bitmap_write    (bitmap_write),
    .bitmap_data     (bitmap_data),
    .s4_id           (s4_id),
    .s4_segment      (s4_segment),
    .s4_buffer       (s4_buffer),
    .s4_base         (s4_base),
    .s4_stale        (s4_stale),
    .s4_out_of_range (s4_out_of_range),
    .s4_duplicate    (s4_duplicate),
    .s4_writes       (s4_writes),
    .s4_cover        (s4_cover)
  );

  rre_slice_retire u_retire (
    .clk             (clk),
    .rst_n           (reset_n),
    .stall           (stall),
    .s4_valid        (s4_valid),
    .s4_writes       (s4_writes),
    .s4_cover        (s4_cover),
    .s5_valid        (s5_valid),
    .s5_writing      (s5_writing),
    .s5_id           (s5_id),
    .s5_active       (s5_active),
    .s5_current_gen  (s5_current_gen),
    .s5_reissues     (s5_reissues),
    .complete        (complete),
    .abort_push      (sweep_abort),
    .abort_record    (abort_record),
    .pending_next    (pending_next),
    .place_taken     (place_taken),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .completion_full (completion_full),
    .completion_room (completion_room)
  );

  rre_slice_rows u_rows (
    .clk               (clk),
    .rst_n             (reset_n),
    .s3_lookup_row     (s3_row),
    .s3_active         (s3_active),
    .s3_current_gen    (s3_current_gen),
    .s3_fresh          (s3_fresh),
    .s4_valid          (s4_valid),
    .s4_row            (s4_row),
    .bitmap_write      (bitmap_write),
    .s5_valid          (s5_valid),
    .s5_row            (s5_id[SLICE_ID_BITS-1:GEN_BITS]),
    .s5_active         (s5_active),
    .s5_current_gen    (s5_current_gen),
    .s5_reissues       (s5_reissues),
    .complete          (complete),
    .cpl_taken         (cpl_taken),
    .cpl_taken_row     (cpl_taken_row),
    .sweep_row         (sweep_row),
    .sweep_state       (sweep_state),
    .sweep_current_gen (sweep_current_gen),
    .sweep_fresh       (sweep_fresh),
    .sweep_reissues    (sweep_reissues),
    .update_row        (update_row),
    .update_free       (update_free),
    .update_abort      (update_abort),
    .update_expire     (update_expire),
    .update_reissues   (update_reissues),
    .s3_valid          (s3_valid),
    .s3_row            (s3_row),
    .alloc_valid       (alloc_valid),
    .alloc_row         (alloc_row),
    .alloc_base        (alloc_base),
    .alloc_last        (alloc_last),
    .alloc_timeout     (alloc_timeout),
    .alloc_ack         (alloc_ack),
    .alloc_gen         (alloc_gen),
    .time_base         (time_base),
    .quarantine_end    (quarantine_end),
    .sweep_write       (sweep_write),
    .sweep_write_word  (sweep_write_word),
    .sweep_port_free   (sweep_port_free),
    .context_write     (context_write),
    .context_row       (context_row),
    .context_data      (context_write_data),
    .context_mask      (context_mask)
  );

  rre_slice_place u_place (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .s4_id           (s4_id),
    .s4_segment      (s4_segment),
    .s4_buffer       (s4_buffer),
    .s4_base         (s4_base),
    .s4_stale        (s4_stale),
    .s4_out_of_range (s4_out_of_range),
    .s4_duplicate    (s4_duplicate),
    .s5_valid        (s5_valid),
    .s5_id           (s5_id),
    .s5_stale        (s5_stale),
    .s5_out_of_range (s5_out_of_range),
    .s5_duplicate    (s5_duplicate),
    .place_valid     (place_valid),
    .place_ready     (place_ready),
    .place_data      (place_data),
    .place_taken     (place_taken),
    .pending_next    (pending_next),
    .completion_full (completion_full),
    .stall           (stall)
  );

  rre_slice_sweep u_sweep (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .tick              (tick),
    .cfg_quarantine    (quarantine_q),
    .cfg_rearm         (rearm_q),
    .cfg_max_reissue   (max_reissue_q),
    .cfg_sweep_wait    (sweep_wait_q),
    .time_base         (time_base),
    .quarantine_end    (quarantine_end),
    .read_slot         (read_slot),
    .sweep_read        (sweep_read),
    .bubble            (bubble),
    .bitmap_lo_data    (bitmap_lo_data),
    .bitmap_hi_data    (bitmap_hi_data),
    .context_data      (context_data),
    .s3_valid          (s3_valid),
    .s3_row            (s3_row),
    .s4_valid          (s4_valid),
    .s4_row            (s4_row),
    .s5_valid          (s5_valid),
    .s5_row            (s5_id[SLICE_ID_BITS-1:GEN_BITS]),
    .s5_writing        (s5_writing),
    .complete          (complete),
    .completion_room   (completion_room),
    .sweep_row         (sweep_row),
    .sweep_state       (sweep_state),
    .sweep_current_gen (sweep_current_gen),
    .sweep_fresh       (sweep_fresh),
    .sweep_reissues    (sweep_reissues),
    .sweep_abort       (sweep_abort),
    .sweep_expire      (sweep_expire),
    .update_row        (update_row),
    .update_free       (update_free),
    .update_abort      (update_abort),
    .update_expire     (update_expire),
    .update_reissues   (update_reissues),
    .sweep_write       (sweep_write),
    .sweep_write_word  (sweep_write_word),
    .sweep_port_free   (sweep_port_free),
    .kept_row          (kept_row),
    .kept_id           (kept_id),
    .range_busy        (range_busy),
    .abort_record      (abort_record),
    .free_valid        (free_valid),
    .free_row          (free_row)
  );

  rre_slice_range u_range (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (sweep_expire),
    .row         (kept_row),
    .id          (kept_id),
    .busy        (range_busy),
    .range_valid (range_valid),
    .range_ready (range_ready),
    .range_data  (range_data),
    .range_sent  (range_sent)
  );

  rre_slice_events u_events (
    .clk          (clk),
    .rst_n        (reset_n),
    .placed       (s5_valid && !stall),
    .duplicate    (s5_valid && !stall && s5_duplicate),
    .stale        (s5_valid && !stall && s5_stale),
    .out_of_range (s5_valid && !stall && s5_out_of_range),
    .done         (complete),
    .aborted      (sweep_abort),
    .expiry       (sweep_expire),
    .range_sent   (range_sent),
    .events       (events)
  );

endmodule
