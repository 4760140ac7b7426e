// S5 placement record, host address, placement FIFO and the pipeline stall
module rre_slice_place
  import rre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // from S4
  input  logic [ID_BITS-1:0]         s4_id,
  input  logic [SEGMENT_BITS-1:0]    s4_segment,
  input  logic [BUFFER_BITS-1:0]     s4_buffer,
  input  logic [ADDRESS_BITS-1:0]    s4_base,
  input  logic                       s4_stale,
  input  logic                       s4_out_of_range,
  input  logic                       s4_duplicate,

  // S5
  input  logic                       s5_valid,
  output logic [SLICE_ID_BITS-1:0]   s5_id,
  output logic                       s5_stale,
  output logic                       s5_out_of_range,
  output logic                       s5_duplicate,

  // placement port
  output logic                       place_valid,
  input  logic                       place_ready,
  output logic [PLACEMENT_BITS-1:0]  place_data,
  input  logic                       place_taken,

  // records pushed and not yet taken, after this cycle
  output logic [PENDING_BITS-1:0]    pending_next,

  input  logic                       completion_full,
  input  logic                       freeze,
  output logic                       stall
);

  // Placement ready drops at this many records. The flag is registered, so
  // one more record can land after it rises, and the fourth entry is left
  // for the extra cycle of ready latency of the DMA engine's B stepping.
  localparam int STALL_LEVEL = 2;

  localparam int DEPTH = 4;

  logic [ID_BITS-1:0]        id_q;
  logic [SEGMENT_BITS-1:0]   segment_q;
  logic [BUFFER_BITS-1:0]    buffer_q;
  logic [ADDRESS_BITS-1:0]   base_q;
  logic                      stale_q;
  logic                      out_of_range_q;
  logic                      duplicate_q;
  logic [ADDRESS_BITS-1:0]   host_address;
  logic [PLACEMENT_BITS-1:0] record;
  logic                      push;
  logic                      pop;
  logic [1:0]                write_index;
  logic [1:0]                read_index;
  logic [2:0]                level;
  logic [2:0]                level_next;
  logic                      valid_q;
  logic [PENDING_BITS-1:0]   pending_q;
  logic                      stall_q;
  logic [PLACEMENT_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]          entry_clk;
  logic [1:0]                read_after;
  logic [PLACEMENT_BITS-1:0] head_stay;
  logic [PLACEMENT_BITS-1:0] head_move;
  logic [PLACEMENT_BITS-1:0] head_q;

  // S5 payload
  always_ff @(posedge clk) begin
    if (!stall_q) begin
      id_q <= s4_id;
      segment_q <= s4_segment;
      buffer_q <= s4_buffer;
      base_q <= s4_base;
      stale_q <= s4_stale;
      out_of_range_q <= s4_out_of_range;
      duplicate_q <= s4_duplicate;
    end
  end

  assign s5_id = id_q[SLICE_ID_BITS-1:0];
  assign s5_stale = stale_q;
  assign s5_out_of_range = out_of_range_q;
  assign s5_duplicate = duplicate_q;

  // host address and record
  assign host_address = stale_q ? '0 : base_q + ADDRESS_BITS'(segment_q);
  assign record = {buffer_q, out_of_range_q, stale_q, duplicate_q, segment_q, id_q, host_address};

  // FIFO
  assign push = s5_valid && !stall_q;
  assign pop = valid_q && place_ready;
  assign level_next = level + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      level <= '0;
      valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      level <= level_next;
      valid_q <= level_next != '0;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    rre_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && (write_index == 2'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk[index])
    );

    logic [PLACEMENT_BITS-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= record;
    end

    assign entry[index] = stored;
  end

  // FIFO head
  // The record leaves from a register of its own beside the pins. It is
  // loaded with the entry that heads the FIFO in the next cycle, or with
  // the record written there in this cycle, so it always equals that entry
  // and the record leaves in the same cycle as from the entries themselves.
  assign read_after = read_index + 2'd1;
  assign head_stay = (push && (write_index == read_index)) ? record : entry[read_index];
  assign head_move = (push && (write_index == read_after)) ? record : entry[read_after];

  always_ff @(posedge clk) begin
    head_q <= pop ? head_move : head_stay;
  end

  assign place_valid = valid_q;
  assign place_data = head_q;

  // records not yet taken, for the completion order
  assign pending_next = pending_q + PENDING_BITS'(push) - PENDING_BITS'(place_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_next;
    end
  end

  // stall of S3, S4 and S5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= (level >= 3'(STALL_LEVEL)) || completion_full || freeze;
    end
  end

  assign stall = stall_q;

endmodule
