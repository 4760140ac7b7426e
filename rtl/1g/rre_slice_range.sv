// Range extractor: missing ranges of the kept row, lowest first
// Each range takes two passes through one shared lowest-set-bit encoder: the
// first finds the next zero at or after the search position, the second the
// end of its run (the next one, looked up in the row shifted down by one so
// that the run's last zero is found directly). A third cycle puts the range
// out, and it waits in the output register until the top takes it. Segments
// beyond the request's last one never arrive, so only the run that reaches
// segment 127 can pass the last segment. The third cycle sets that run's end
// to the last segment, or drops the run if it starts beyond it.
module rre_slice_range
  import rre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      start,
  input  logic [SEGMENTS-1:0]       row,
  input  logic [SEGMENT_BITS-1:0]   last,
  input  logic [SLICE_ID_BITS-1:0]  id,
  output logic                      busy,

  output logic                      range_valid,
  input  logic                      range_ready,
  output logic [RANGE_BITS-1:0]     range_data,
  output logic                      range_sent
);

  localparam logic [1:0] STEP_IDLE = 2'd0;
  localparam logic [1:0] STEP_FIRST = 2'd1;
  localparam logic [1:0] STEP_END = 2'd2;
  localparam logic [1:0] STEP_OUT = 2'd3;

  logic [1:0]              step;
  logic [SEGMENT_BITS-1:0] position;
  logic [SEGMENT_BITS-1:0] first;
  logic                    out_valid;
  logic [RANGE_BITS-1:0]   out_data;
  logic [SEGMENTS-1:0]     search;
  logic [SEGMENT_BITS-1:0] search_from;
  logic                    found;
  logic [SEGMENT_BITS-1:0] found_index;
  logic                    out_free;
  logic                    load;
  logic                    final_run;
  logic                    beyond_last;

  logic                    clip_end;

  // Lowest set bit as a binary tree, seven mux levels deep
  function automatic logic [SEGMENT_BITS:0] lowest_set(input logic [SEGMENTS-1:0] bits);
    logic [SEGMENTS-1:0]     node_found;
    logic [SEGMENT_BITS-1:0] node_index [SEGMENTS];
    node_found = bits;
    for (int node = 0; node < SEGMENTS; node++) begin
      node_index[node] = '0;
    end
    for (int level = 1; level <= SEGMENT_BITS; level++) begin
      for (int node = 0; node < (SEGMENTS >> level); node++) begin
        if (node_found[2*node]) begin
          node_index[node] = node_index[2*node];
        end else begin
          node_index[node] = node_index[2*node+1] | SEGMENT_BITS'(1 << (level - 1));
        end
        node_found[node] = node_found[2*node] | node_found[2*node+1];
      end
    end
    lowest_set = {node_found[0], node_index[0]};
  endfunction

  // shared search: zeros from the position, or ones of the shifted row from the first zero
  assign search = (step == STEP_END) ? {1'b1, row[SEGMENTS-1:1]} : ~row;
  assign search_from = (step == STEP_END) ? first : position;

  assign {found, found_index} = lowest_set(search & segments_from(search_from));

  assign out_free = !out_valid || range_ready;
  assign load = (step == STEP_END) && out_free;

  // The clip reads the range register and the last segment only. The
  // search ends late in the cycle, the step, position and first registers
  // start its paths, and the range register drives the ports.
  assign final_run = &out_data[RANGE_BITS-1 -: SEGMENT_BITS];
  assign beyond_last = out_data[RANGE_BITS-SEGMENT_BITS-1 -: SEGMENT_BITS] > last;
  assign clip_end = (step == STEP_OUT) && final_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      out_valid <= 1'b0;
    end else begin
      case (step)
        STEP_FIRST: step <= found ? STEP_END : STEP_IDLE;
        STEP_END: begin
          if (load) begin
            step <= STEP_OUT;
          end
        end
        STEP_OUT: step <= final_run ? STEP_IDLE : STEP_FIRST;
        default: begin
          if (start) begin
            step <= STEP_FIRST;
          end
        end
      endcase

      if (step == STEP_OUT && !(final_run && beyond_last)) begin
        out_valid <= 1'b1;
      end else if (range_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= '0;
    end else if (load) begin
      position <= found_index + 1'b1;
    end
    if (step == STEP_FIRST) begin
      first <= found_index;
    end
    if (load) begin
      out_data <= {found_index, first, id};
    end else if (clip_end) begin
      out_data[RANGE_BITS-1 -: SEGMENT_BITS] <= last;
    end
  end

  assign busy = (step != STEP_IDLE) || out_valid;
  assign range_valid = out_valid;
  assign range_data = out_data;
  assign range_sent = out_valid && range_ready;

endmodule
