// Request allocator. A request from the issue port is given a row: the slice is
// chosen round robin among the slices with a free row, and the row is the first
// free one at or after the row after the slice's last, found over two cycles in
// groups of 16. The slice gets a one-cycle allocation request, and once it
// acknowledges with the generation, the issued record is offered to the
// completion merge and the next request follows only after it has been taken.
module rre_alloc
  import rre_pkg::ROWS;
  import rre_pkg::segments_from;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            port_open,
  input  logic            issue_hold,

  input  logic            issue_valid,
  output logic            issue_ready,
  input  logic [78:0]     issue_data,

  input  logic [3:0]      free_valid,
  input  logic [3:0][6:0] free_row,

  output logic [3:0]      alloc_valid,
  output logic [6:0]      alloc_row,
  output logic [41:0]     alloc_base,
  output logic [6:0]      alloc_last,
  output logic [13:0]     alloc_timeout,
  input  logic [3:0]      alloc_ack,
  input  logic [3:0][2:0] alloc_gen,

  output logic            issued_valid,
  input  logic            issued_ready,
  output logic [31:0]     issued_data,
  output logic            issued
);

  typedef enum logic [2:0] {
    IDLE,
    FIND,
    PICK,
    WAIT,
    OFFER
  } state_t;

  state_t state_q;

  // Request register, on a gated clock since it loads once per allocation.
  // The port takes one request at a time, and only while some slice has a
  // free row, so a request never waits inside for a row.
  logic        head_valid_q;
  logic [78:0] head_data_q;
  logic        ready_q;
  logic        accept;
  logic        pop;
  logic        head_next;
  logic        head_clk;
  logic [3:0]  has_free_q;

  assign accept = issue_valid && ready_q;
  assign pop = issued_valid && issued_ready;
  assign head_next = accept || (head_valid_q && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_next;
      ready_q <= port_open && !issue_hold && !head_next && (|has_free_q);
    end
  end

  rre_clock_gate u_head_gate (
    .clk     (clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= issue_data;
  end

  assign issue_ready = ready_q;
  assign alloc_base = head_data_q[41:0];
  assign alloc_last = head_data_q[48:42];
  assign alloc_timeout = head_data_q[62:49];

  // free rows per slice
  logic [3:0][ROWS-1:0] free_q;

  for (genvar slice = 0; slice < 4; slice++) begin : g_free
    logic [ROWS-1:0] rows_q;
    logic [ROWS-1:0] freed;
    logic [ROWS-1:0] taken;

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign freed[row] = free_valid[slice] && (free_row[slice] == 7'(row));
      assign taken[row] = alloc_valid[slice] && (alloc_row == 7'(row));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows_q <= '1;
        has_free_q[slice] <= 1'b0;
      end else begin
        rows_q <= (rows_q & ~taken) | freed;
        has_free_q[slice] <= |rows_q;
      end
    end

    assign free_q[slice] = rows_q;
  end

  // slice choice, round robin after the slice chosen last
  logic [1:0]      last_slice_q;
  logic [3:0][6:0] last_row_q;
  logic [1:0]      slice_q;
  logic [6:0]      start_q;
  logic [1:0]      next_slice;
  logic            any_free;
  logic [6:0]      next_start;

  always_comb begin
    next_slice = last_slice_q;
    any_free = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!any_free && has_free_q[last_slice_q + 2'(step)]) begin
        any_free = 1'b1;
        next_slice = last_slice_q + 2'(step);
      end
    end
  end

  assign next_start = (32'(last_row_q[next_slice]) == ROWS - 1) ? 7'd0 : last_row_q[next_slice] + 7'd1;

  // row search, first cycle: per group of 16 rows, the first free row at or
  // after the start and the first free row at all
  logic [127:0]     candidates;
  logic [127:0]     at_or_above;
  logic [7:0]       above_any;
  logic [7:0][3:0]  above_first;
  logic [7:0]       free_any;
  logic [7:0][3:0]  free_first;
  logic [7:0]       above_any_q;
  logic [7:0][3:0]  above_first_q;
  logic [7:0]       free_any_q;
  logic [7:0][3:0]  free_first_q;

  always_comb begin
    candidates = '0;
    candidates[ROWS-1:0] = free_q[slice_q];
    at_or_above = segments_from(start_q);
    for (int group = 0; group < 8; group++) begin
      above_any[group] = 1'b0;
      above_first[group] = '0;
      free_any[group] = 1'b0;
      free_first[group] = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (candidates[group * 16 + bit_index]) begin
          free_any[group] = 1'b1;
          free_first[group] = 4'(bit_index);
          if (at_or_above[group * 16 + bit_index]) begin
            above_any[group] = 1'b1;
            above_first[group] = 4'(bit_index);
          end
        end
      end
    end
  end

  // row search, second cycle: the first group with a hit
  logic [6:0] found_row;

  always_comb begin
    found_row = '0;
    for (int group = 7; group >= 0; group--) begin
      if (free_any_q[group]) begin
        found_row = {3'(group), free_first_q[group]};
      end
    end
    if (|above_any_q) begin
      for (int group = 7; group >= 0; group--) begin
        if (above_any_q[group]) begin
          found_row = {3'(group), above_first_q[group]};
        end
      end
    end
  end

  // allocation sequence
  logic [2:0] gen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      last_slice_q <= 2'd3;
      slice_q <= '0;
      start_q <= '0;
      alloc_valid <= '0;
      alloc_row <= '0;
      issued_valid <= 1'b0;
      gen_q <= '0;
      for (int slice = 0; slice < 4; slice++) begin
        last_row_q[slice] <= 7'(ROWS - 1);
      end
    end else begin
      alloc_valid <= '0;
      case (state_q)
        IDLE: begin
          if (head_valid_q && any_free) begin
            slice_q <= next_slice;
            start_q <= next_start;
            state_q <= FIND;
          end
        end
        FIND: begin
          state_q <= PICK;
        end
        PICK: begin
          alloc_valid[slice_q] <= 1'b1;
          alloc_row <= found_row;
          last_row_q[slice_q] <= found_row;
          last_slice_q <= slice_q;
          state_q <= WAIT;
        end
        WAIT: begin
          if (alloc_ack[slice_q]) begin
            gen_q <= alloc_gen[slice_q];
            issued_valid <= 1'b1;
            state_q <= OFFER;
          end
        end
        OFFER: begin
          if (issued_ready) begin
            issued_valid <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == FIND) begin
      above_any_q <= above_any;
      above_first_q <= above_first;
      free_any_q <= free_any;
      free_first_q <= free_first;
    end
  end

  // issued record: count 0, tag, ID, kind 0
  assign issued_data = {2'b00, head_data_q[78:63], slice_q, alloc_row, gen_q, 2'b00};
  assign issued = pop;

endmodule
