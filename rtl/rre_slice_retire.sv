// S5 completion test and the completion FIFO
// A descriptor that set a new bit completes its request when the cover from
// S4 (merged row with every segment above the last one set) is all ones and
// the row is still active with the descriptor's generation. Done records and
// the sweep's aborted records queue in a 4-entry FIFO. Each entry counts the
// placement records still ahead of it, and the head leaves only at zero.
module rre_slice_retire
  import rre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       stall,

  // from S4
  input  logic                       s4_valid,
  input  logic                       s4_writes,
  input  logic [15:0]                s4_cover,

  // S5
  output logic                       s5_valid,
  output logic                       s5_writing,
  input  logic [SLICE_ID_BITS-1:0]   s5_id,
  input  logic                       s5_active,
  input  logic [GEN_BITS-1:0]        s5_current_gen,
  input  logic [REISSUE_BITS-1:0]    s5_reissues,
  output logic                       complete,

  // aborted record from the sweep
  input  logic                       abort_push,
  input  logic [COMPLETION_BITS-1:0] abort_record,

  input  logic [PENDING_BITS-1:0]    pending_next,
  input  logic                       place_taken,

  output logic                       cpl_valid,
  input  logic                       cpl_ready,
  output logic [COMPLETION_BITS-1:0] cpl_data,

  output logic                       completion_full,
  output logic                       completion_room
);

  localparam int DEPTH = 4;

  logic                       valid_q;
  logic                       writes_q;
  logic [15:0]                cover_q;
  logic                       push;
  logic [COMPLETION_BITS-1:0] push_record;
  logic                       pop;
  logic [2:0]                 level;
  logic [2:0]                 level_after_pop;
  logic                       head_valid_q;
  logic [2:0]                 level_next;
  logic [COMPLETION_BITS-1:0] record [DEPTH];
  logic [COMPLETION_BITS-1:0] record_next [DEPTH];
  logic [PENDING_BITS-1:0]    pending [DEPTH];
  logic [PENDING_BITS-1:0]    pending_after [DEPTH];
  logic [PENDING_BITS-1:0]    pending_shift [DEPTH];

  // stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      writes_q <= 1'b0;
    end else if (!stall) begin
      valid_q <= s4_valid;
      writes_q <= s4_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      cover_q <= s4_cover;
    end
  end

  assign s5_valid = valid_q;
  assign s5_writing = valid_q && writes_q;

  // completion test
  assign complete = valid_q && writes_q && !stall && (&cover_q)
                    && s5_active && (s5_current_gen == s5_id[GEN_BITS-1:0]);

  // completion FIFO, entry 0 is the head
  assign push = complete || abort_push;
  assign push_record = complete ? {s5_reissues, 1'b0, s5_id} : abort_record;
  assign pop = head_valid_q && cpl_ready;
  assign level_after_pop = level - 3'(pop);
  assign level_next = level_after_pop + 3'(push);

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (place_taken && (pending[index] != '0)) begin
        pending_after[index] = pending[index] - 1'b1;
      end else begin
        pending_after[index] = pending[index];
      end
    end

    for (int index = 0; index < DEPTH; index++) begin
      if (pop && (index < DEPTH - 1)) begin
        record_next[index] = record[index+1];
        pending_shift[index] = pending_after[index+1];
      end else begin
        record_next[index] = record[index];
        pending_shift[index] = pending_after[index];
      end

      if (push && (level_after_pop == 3'(index))) begin
        record_next[index] = push_record;
        pending_shift[index] = pending_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      head_valid_q <= 1'b0;
      for (int index = 0; index < DEPTH; index++) begin
        pending[index] <= '0;
      end
    end else begin
      level <= level_next;
      head_valid_q <= (level_next != '0) && (pending_shift[0] == '0);
      for (int index = 0; index < DEPTH; index++) begin
        pending[index] <= pending_shift[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      record[index] <= record_next[index];
    end
  end

  assign cpl_valid = head_valid_q;
  assign cpl_data = record[0];

  // stall at three entries, and room for an abort at two or fewer
  assign completion_full = level >= 3'd3;
  assign completion_room = level <= 3'd2;

endmodule
