// Row table, allocation and the context write port
// Every row keeps its state, generation, fresh flag and reissue count in
// flops, read at S3, S5 and by the sweep. A row that ends waits as ended until
// the top reports its record taken at the cpl pins, and in that cycle its
// quarantine end is written and it becomes quarantined. An allocation waits in
// a pending register until no descriptor to its row is in S3 to S5. The
// quarantine write has the context write port first, then the allocation,
// then the sweep. The sweep reads the state of its row from a
// register, loaded a cycle ahead with that cycle's updates forwarded.
module rre_slice_rows
  import rre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // S3 port, and the fresh flag cleared by a bitmap write
  input  logic [ROW_BITS-1:0]         s3_lookup_row,
  output logic                        s3_active,
  output logic [GEN_BITS-1:0]         s3_current_gen,
  output logic                        s3_fresh,
  input  logic                        s4_valid,
  input  logic [ROW_BITS-1:0]         s4_row,
  input  logic                        bitmap_write,

  // S5 port and completion
  input  logic                        s5_valid,
  input  logic [ROW_BITS-1:0]         s5_row,
  output logic                        s5_active,
  output logic [GEN_BITS-1:0]         s5_current_gen,
  output logic [REISSUE_BITS-1:0]     s5_reissues,
  input  logic                        complete,

  // record taken at the cpl pins
  input  logic                        cpl_taken,
  input  logic [ROW_BITS-1:0]         cpl_taken_row,

  // sweep port and its decisions
  input  logic [ROW_BITS-1:0]         sweep_row,
  input  logic [ROW_BITS-1:0]         sweep_next_row,
  input  logic                        sweep_move,
  output logic [STATE_BITS-1:0]       sweep_state,
  output logic [GEN_BITS-1:0]         sweep_current_gen,
  output logic                        sweep_fresh,
  output logic [REISSUE_BITS-1:0]     sweep_reissues,
  input  logic [ROW_BITS-1:0]         update_row,
  input  logic                        update_free,
  input  logic                        update_abort,
  input  logic                        update_expire,
  input  logic [REISSUE_BITS-1:0]     update_reissues,

  // S3 occupant
  input  logic                        s3_valid,
  input  logic [ROW_BITS-1:0]         s3_row,

  // allocation
  input  logic                        alloc_valid,
  input  logic [ROW_BITS-1:0]         alloc_row,
  input  logic [ADDRESS_BITS-1:0]     alloc_base,
  input  logic [SEGMENT_BITS-1:0]     alloc_last,
  input  logic [INTERVAL_BITS-1:0]    alloc_timeout,
  output logic                        alloc_ack,
  output logic [GEN_BITS-1:0]         alloc_gen,

  // context writes
  input  logic [TIME_BITS-1:0]        time_base,
  input  logic [TIME_BITS-1:0]        quarantine_end,
  input  logic                        sweep_write,
  input  logic [CONTEXT_BITS-1:0]     sweep_write_word,
  output logic                        sweep_port_free,
  output logic                        context_write,
  output logic [ROW_BITS-1:0]         context_row,
  output logic [CONTEXT_BITS-1:0]     context_data,
  output logic [CONTEXT_BITS-1:0]     context_mask
);

  localparam int TABLE_ROWS = 2 ** ROW_BITS;
  localparam logic [CONTEXT_BITS-1:0] END_MASK = {{TIME_BITS{1'b1}}, {CONTEXT_END_LSB{1'b0}}};

  logic [STATE_BITS-1:0]      state [TABLE_ROWS];
  logic [STATE_BITS-1:0]      state_next [TABLE_ROWS];
  logic [GEN_BITS-1:0]        gen [TABLE_ROWS];
  logic                       fresh [TABLE_ROWS];
  logic [REISSUE_BITS-1:0]    reissues [TABLE_ROWS];

  logic                       pending_q;
  logic [ROW_BITS-1:0]        pending_row;
  logic [ADDRESS_BITS-1:0]    pending_base;
  logic [SEGMENT_BITS-1:0]    pending_last;
  logic [INTERVAL_BITS-1:0]   pending_timeout;
  logic                       pending_busy;
  logic                       allocate;
  logic [GEN_BITS-1:0]        next_gen;
  logic                       clear_q;
  logic [ROW_BITS-1:0]        clear_row;
  logic                       ack_q;
  logic [GEN_BITS-1:0]        ack_gen_q;
  logic [STATE_BITS-1:0]      sweep_state_q;
  logic [STATE_BITS-1:0]      stay_state;
  logic [STATE_BITS-1:0]      move_state;

  // S3 looks up its row a cycle early, so a completion or abort that lands at
  // the end of that cycle is forwarded. An allocation never meets a row in S3.
  assign s3_active = state[s3_lookup_row][0]
                     && !(complete && (s5_row == s3_lookup_row))
                     && !(update_abort && (update_row == s3_lookup_row));

  assign s3_current_gen = gen[s3_lookup_row];
  assign s3_fresh = fresh[s3_lookup_row] && !(clear_q && (clear_row == s3_lookup_row));

  // read ports
  assign s5_active = state[s5_row][0];
  assign s5_current_gen = gen[s5_row];
  assign s5_reissues = reissues[s5_row];
  assign sweep_state = sweep_state_q;
  assign sweep_current_gen = gen[sweep_row];
  assign sweep_fresh = fresh[sweep_row] && !(clear_q && (clear_row == sweep_row));
  assign sweep_reissues = reissues[sweep_row];
  assign next_gen = gen[pending_row] + 1'b1;

  // The fresh flag is cleared a cycle after the bitmap write, to keep the late
  // write enable off 128 flops. S3 and the sweep see the clear forwarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= bitmap_write;
    end
  end

  always_ff @(posedge clk) begin
    clear_row <= s4_row;
  end

  // pending allocation
  assign pending_busy = (s3_valid && (s3_row == pending_row))
                        || (s4_valid && (s4_row == pending_row))
                        || (s5_valid && (s5_row == pending_row));
  assign allocate = pending_q && !pending_busy && !cpl_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (alloc_valid) begin
        pending_q <= 1'b1;
      end else if (allocate) begin
        pending_q <= 1'b0;
      end
      ack_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      pending_row <= alloc_row;
      pending_base <= alloc_base;
      pending_last <= alloc_last;
      pending_timeout <= alloc_timeout;
    end
    if (allocate) begin
      ack_gen_q <= next_gen;
    end
  end

  assign alloc_ack = ack_q;
  assign alloc_gen = ack_gen_q;

  // Sweep's state lookup
  // The 128-way lookup at the sweep's pointer was the slice's longest path,
  // so it is made a cycle early for both rows that the pointer can hold next,
  // with every update that lands at the end of that cycle applied, exactly as
  // the row's own flops take it. The register then always equals the table's
  // entry at the pointer.
  function automatic logic [STATE_BITS-1:0] forward_state(
    input logic [ROW_BITS-1:0]   row,
    input logic [STATE_BITS-1:0] current
  );
    logic row_allocated;
    logic row_ended;
    logic row_taken;
    logic row_freed;
    row_allocated = allocate && (pending_row == row);
    row_ended = (complete && (s5_row == row)) || (update_abort && (update_row == row));
    row_taken = cpl_taken && (cpl_taken_row == row) && (current == ROW_ENDED);
    row_freed = update_free && (update_row == row);
    forward_state[0] = row_allocated || (current[0] && !row_ended);
    forward_state[1] = row_taken || (current[1] && !row_freed);
    forward_state[2] = row_ended || (current[2] && !row_taken);
  endfunction

  assign stay_state = forward_state(sweep_row, state[sweep_row]);
  assign move_state = forward_state(sweep_next_row, state[sweep_next_row]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state_q <= ROW_FREE;
    end else begin
      sweep_state_q <= sweep_move ? move_state : stay_state;
    end
  end

  // The register takes the next state of the row that the pointer holds
  // next, as that row's own flops do. Checked on next states, so that it
  // holds from any start, reset included.
  sweep_lookup_forwarded: assert property (@(posedge clk) disable iff (!rst_n)
    (sweep_move ? move_state : stay_state) == state_next[sweep_move ? sweep_next_row : sweep_row]);

  // table, flops only for rows below ROWS
  for (genvar row = 0; row < TABLE_ROWS; row++) begin : g_row
    if (row < ROWS) begin : g_used
      logic allocate_here;
      logic end_here;
      logic taken_here;
      logic free_here;
      logic clear_here;
      logic expire_here;

      assign allocate_here = allocate && (pending_row == ROW_BITS'(row));
      assign end_here = (complete && (s5_row == ROW_BITS'(row)))
                        || (update_abort && (update_row == ROW_BITS'(row)));
      assign taken_here = cpl_taken && (cpl_taken_row == ROW_BITS'(row)) && (state[row] == ROW_ENDED);
      assign free_here = update_free && (update_row == ROW_BITS'(row));
      assign clear_here = clear_q && (clear_row == ROW_BITS'(row));
      assign expire_here = update_expire && (update_row == ROW_BITS'(row));

      // No two updates meet on one row, so each state bit is set and
      // cleared on its own. That keeps the late completion one gate from
      // the flops.
      assign state_next[row][0] = allocate_here || (state[row][0] && !end_here);
      assign state_next[row][1] = taken_here || (state[row][1] && !free_here);
      assign state_next[row][2] = end_here || (state[row][2] && !taken_here);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          state[row] <= ROW_FREE;
          gen[row] <= '0;
          fresh[row] <= 1'b0;
          reissues[row] <= '0;
        end else begin
          state[row] <= state_next[row];

          if (allocate_here) begin
            gen[row] <= next_gen;
          end

          if (allocate_here) begin
            fresh[row] <= 1'b1;
          end else if (clear_here) begin
            fresh[row] <= 1'b0;
          end

          if (allocate_here) begin
            reissues[row] <= '0;
          end else if (expire_here) begin
            reissues[row] <= update_reissues;
          end
        end
      end
    end else begin : g_unused
      assign state[row] = ROW_FREE;
      assign state_next[row] = ROW_FREE;
      assign gen[row] = '0;
      assign fresh[row] = 1'b0;
      assign reissues[row] = '0;
    end
  end

  // context write port
  // Only an ended row's record is reported taken, so the quarantine write
  // needs no look at the row's state. A stale descriptor to the row may read
  // the word meanwhile, but it uses only the base and last segment.
  assign sweep_port_free = !allocate && !cpl_taken;
  assign context_write = cpl_taken || allocate || sweep_write;

  always_comb begin
    if (cpl_taken) begin
      context_row = cpl_taken_row;
      context_data = {quarantine_end, {CONTEXT_END_LSB{1'b0}}};
      context_mask = END_MASK;
    end else if (allocate) begin
      context_row = pending_row;
      context_data = {time_base + TIME_BITS'(pending_timeout), pending_last, pending_base};
      context_mask = '1;
    end else begin
      context_row = sweep_row;
      context_data = sweep_write_word;
      context_mask = '1;
    end
  end

endmodule
