// Deadline sweep: time base, row pointer, expiry, quarantine end and re-arm
// A pass walks the rows from 0 at a tick. Free and ended rows take one cycle.
// Active and quarantined rows wait for a read slot, are kept (fresh flag
// applied) in the cycle after the read and decided in the cycle after that,
// provided their state and generation are unchanged and no descriptor to them
// is in S3 to S5. An expiry hands the kept row to the range extractor and
// re-arms the deadline once the last range has left.
module rre_slice_sweep
  import rre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        tick,
  input  logic [INTERVAL_BITS-1:0]    cfg_quarantine,
  input  logic [INTERVAL_BITS-1:0]    cfg_rearm,
  input  logic [REISSUE_BITS-1:0]     cfg_max_reissue,
  input  logic [7:0]                  cfg_sweep_wait,

  output logic [TIME_BITS-1:0]        time_base,
  output logic [TIME_BITS-1:0]        quarantine_end,

  // read port
  input  logic                        read_slot,
  output logic                        sweep_read,
  output logic                        bubble,
  output logic                        freeze,
  input  logic                        entering_valid,
  input  logic [ROW_BITS-1:0]         entering_row,
  input  logic [63:0]                 bitmap_lo_data,
  input  logic [63:0]                 bitmap_hi_data,
  input  logic [CONTEXT_BITS-1:0]     context_data,

  // pipeline occupants
  input  logic                        s3_valid,
  input  logic [ROW_BITS-1:0]         s3_row,
  input  logic                        s4_valid,
  input  logic [ROW_BITS-1:0]         s4_row,
  input  logic                        s5_valid,
  input  logic [ROW_BITS-1:0]         s5_row,
  input  logic                        s5_writing,
  input  logic                        complete,
  input  logic                        completion_room,

  // row table
  output logic [ROW_BITS-1:0]         sweep_row,
  output logic [ROW_BITS-1:0]         sweep_next_row,
  output logic                        sweep_move,
  input  logic [STATE_BITS-1:0]       sweep_state,
  input  logic [GEN_BITS-1:0]         sweep_current_gen,
  input  logic                        sweep_fresh,
  input  logic [REISSUE_BITS-1:0]     sweep_reissues,
  output logic                        sweep_abort,
  output logic                        sweep_expire,
  output logic [ROW_BITS-1:0]         update_row,
  output logic                        update_free,
  output logic                        update_abort,
  output logic                        update_expire,
  output logic [REISSUE_BITS-1:0]     update_reissues,

  // context write
  output logic                        sweep_write,
  output logic [CONTEXT_BITS-1:0]     sweep_write_word,
  input  logic                        sweep_port_free,

  // range extractor
  output logic [SEGMENTS-1:0]         kept_row,
  output logic [SLICE_ID_BITS-1:0]    kept_id,
  output logic [SEGMENT_BITS-1:0]     kept_last,
  input  logic                        range_busy,

  // aborted record and freed row
  output logic [COMPLETION_BITS-1:0]  abort_record,
  output logic                        free_valid,
  output logic [ROW_BITS-1:0]         free_row
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_SCAN = 3'd1;
  localparam logic [2:0] PHASE_KEEP = 3'd2;
  localparam logic [2:0] PHASE_DECIDE = 3'd3;
  localparam logic [2:0] PHASE_RANGES = 3'd4;
  localparam logic [2:0] PHASE_WRITE = 3'd5;

  logic [2:0]                phase;
  logic [ROW_BITS-1:0]       pointer;
  logic [TIME_BITS-1:0]      time_q;
  logic                      read_active;
  logic [GEN_BITS-1:0]       read_gen;
  logic                      read_fresh;
  logic [REISSUE_BITS-1:0]   read_reissues;
  logic [7:0]                wait_count;
  logic                      bubble_q;
  logic                      sweep_free;
  logic                      free_q;
  logic                      abort_q;
  logic                      expire_q;
  logic [ROW_BITS-1:0]       update_row_q;
  logic [REISSUE_BITS-1:0]   update_reissues_q;
  logic                      kept_clk;
  logic [CONTEXT_BITS-1:0]   kept_context;

  logic                      in_front;
  logic                      in_pipe;
  logic                      row_passed;
  logic                      row_read;
  logic                      rearm_write;
  logic [TIME_BITS-1:0]      quarantine_end_q;
  logic [TIME_BITS-1:0]      quarantine_end_taken;
  logic                      wants_slot;
  logic                      waiting;
  logic [8:0]                wait_next;
  logic                      bubble_set;
  logic                      zero_wait;
  logic                      front_next;
  logic                      last_row;
  logic                      move_on;
  logic                      unchanged;
  logic                      touched;
  logic                      still_live;
  logic [TIME_BITS-1:0]      elapsed;
  logic                      expired;
  logic                      decide;
  logic                      at_limit;

  // time base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_q <= '0;
    end else if (tick) begin
      time_q <= time_q + 1'b1;
    end
  end

  assign time_base = time_q;

  // A record taken at the cpl pins reaches the row table two cycles after the
  // take (the top's register and the slice's own), so the end is formed from
  // the time base and QUARANTINE of the cycle of the take and held as long.
  always_ff @(posedge clk) begin
    quarantine_end_q <= time_q + TIME_BITS'(cfg_quarantine);
    quarantine_end_taken <= quarantine_end_q;
  end

  assign quarantine_end = quarantine_end_taken;

  // row at the pointer
  assign sweep_row = pointer;
  assign sweep_next_row = last_row ? '0 : pointer + 1'b1;
  assign sweep_move = move_on;
  assign in_front = (s3_valid && (s3_row == pointer)) || (s4_valid && (s4_row == pointer));
  assign in_pipe = in_front || (s5_valid && (s5_row == pointer));
  // Decoded from the state bits (active, taken, ended) rather than whole
  // codes, to keep the pointer's own loop short.
  assign row_passed = !sweep_state[0] && !sweep_state[1];
  assign row_read = !sweep_state[2] && (sweep_state[0] || sweep_state[1]);
  assign last_row = pointer == ROW_BITS'(ROWS - 1);

  // read slot, skipping a row that S3 or S4 holds
  assign wants_slot = (phase == PHASE_SCAN) && row_read;
  assign sweep_read = wants_slot && read_slot && !in_front;

  // Wait for a slot, then ask S3 to leave one free. The bubble cycle itself
  // is not counted, so a wait of 0 gives a slot every other cycle.
  assign waiting = wants_slot && !read_slot && !bubble_q;
  assign wait_next = {1'b0, wait_count} + 9'd1;
  assign bubble_set = waiting && (wait_next >= {1'b0, cfg_sweep_wait})
                      && !(zero_wait && (in_front || front_next));
  assign bubble = bubble_q;

  // With no wait the pipeline also stops for the bubble cycle, so that S3
  // leaves the slot in that cycle and the row takes SWEEP_WAIT + 4 cycles at
  // 0 too. The stall register takes this a cycle ahead, with the bubble.
  // The request reads the row's state as it stands and leaves out a row in
  // S3 now or taken by S3 at this edge, which waits for the next pass. A row
  // that S5 ends in the request cycle is passed without a read while S3 to S5 hold.
  assign zero_wait = cfg_sweep_wait == 8'd0;
  assign front_next = (s3_valid && (s3_row == pointer)) || (entering_valid && (entering_row == pointer));
  assign freeze = bubble_set && zero_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      bubble_q <= 1'b0;
    end else begin
      wait_count <= (waiting && !bubble_set) ? wait_next[7:0] : 8'd0;
      bubble_q <= bubble_set;
    end
  end

  // kept row and context word
  rre_clock_gate u_kept_gate (
    .clk     (clk),
    .en      (phase == PHASE_KEEP),
    .scan_en (scan_en),
    .gclk    (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_row <= {bitmap_hi_data, bitmap_lo_data} & {SEGMENTS{!read_fresh}};
    kept_context <= context_data;
  end

  assign kept_id = {pointer, read_gen};
  assign kept_last = kept_context[CONTEXT_LAST_LSB +: SEGMENT_BITS];

  // An active row that the sweep holds can leave its life only by completing
  // in S5, so a flag set by that stands for a second look at state and
  // generation and keeps the row table's mux off the decision.
  // A completion in the read cycle itself counts, since the read saw the row
  // still active.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= 1'b0;
    end else begin
      touched <= (touched && !sweep_read) || (complete && (s5_row == pointer));
    end
  end

  // decision
  assign decide = phase == PHASE_DECIDE;
  assign unchanged = !touched && !in_pipe;
  assign elapsed = time_q - kept_context[CONTEXT_BITS-1:CONTEXT_END_LSB];
  assign expired = !elapsed[TIME_BITS-1];
  assign at_limit = read_reissues >= cfg_max_reissue;

  assign sweep_free = decide && unchanged && !read_active && expired;
  assign sweep_abort = decide && unchanged && read_active && expired && at_limit
                       && completion_room && !s5_writing;
  assign sweep_expire = decide && unchanged && read_active && expired && !at_limit;
  assign abort_record = {read_reissues, 1'b1, pointer, read_gen};

  // The re-arm is dropped once the row has left its life, and waits while a
  // descriptor to the row could read the word.
  assign still_live = !touched;
  assign rearm_write = (phase == PHASE_WRITE) && still_live && !in_pipe;
  assign sweep_write = rearm_write;
  assign sweep_write_word = {time_q + TIME_BITS'(cfg_rearm), kept_context[CONTEXT_END_LSB-1:0]};

  // next row
  always_comb begin
    move_on = 1'b0;
    case (phase)
      PHASE_SCAN: move_on = row_passed || (row_read && in_front && (read_slot || zero_wait));
      PHASE_DECIDE: move_on = !sweep_expire;
      PHASE_WRITE: move_on = (rearm_write && sweep_port_free) || !still_live;
      default: move_on = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      pointer <= '0;
      read_active <= 1'b0;
      read_gen <= '0;
      read_fresh <= 1'b0;
      read_reissues <= '0;
    end else begin
      if (move_on) begin
        pointer <= sweep_next_row;
        phase <= last_row ? PHASE_IDLE : PHASE_SCAN;
      end else begin
        case (phase)
          PHASE_IDLE: begin
            if (tick) begin
              phase <= PHASE_SCAN;
            end
          end
          PHASE_SCAN: begin
            if (sweep_read) begin
              phase <= PHASE_KEEP;
            end
          end
          PHASE_KEEP: begin
            phase <= PHASE_DECIDE;
          end
          PHASE_DECIDE: begin
            phase <= PHASE_RANGES;
          end
          PHASE_RANGES: begin
            if (!range_busy) begin
              phase <= PHASE_WRITE;
            end
          end
          default: begin
          end
        endcase
      end

      if (sweep_read) begin
        read_active <= sweep_state[0];
        read_gen <= sweep_current_gen;
        read_fresh <= sweep_fresh;
        read_reissues <= sweep_reissues;
      end
    end
  end

  // Row table updates land a cycle after the decision. No descriptor to the
  // row can reach S4 before then, and the freed row is reported in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 1'b0;
      abort_q <= 1'b0;
      expire_q <= 1'b0;
    end else begin
      free_q <= sweep_free;
      abort_q <= sweep_abort;
      expire_q <= sweep_expire;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      update_row_q <= pointer;
      update_reissues_q <= read_reissues + 1'b1;
    end
  end

  assign update_row = update_row_q;
  assign update_free = free_q;
  assign update_abort = abort_q;
  assign update_expire = expire_q;
  assign update_reissues = update_reissues_q;
  assign free_valid = free_q;
  assign free_row = update_row_q;

endmodule
