// Ingress crossbar from the four descriptor lanes to the four slices. Each lane
// has a two-entry skid register with a registered ready, and its head names its
// slice by ID bits 11:10. Per slice, a round-robin arbiter picks one of the lanes
// whose head targets it and moves that head into the slice's two-entry output
// skid register, which drives the slice's ingress port.
module rre_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_open,

  input  logic [3:0]       desc_valid,
  output logic [3:0]       desc_ready,
  input  logic [3:0][82:0] desc_data,

  output logic [3:0]       slice_valid,
  input  logic [3:0]       slice_ready,
  output logic [3:0][82:0] slice_data
);

  logic [3:0]       lane_valid;
  logic [3:0][82:0] lane_data;
  logic [3:0]       lane_pop;
  logic [3:0][3:0]  slice_grant;
  logic [3:0]       slice_space;

  // lane skid registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        valid_q;
    logic [82:0] data_q;
    logic        spare_valid_q;
    logic [82:0] spare_data_q;
    logic        ready_q;
    logic        accept;
    logic        advance;
    logic        spare_next;

    assign accept = desc_valid[lane] && ready_q;
    assign advance = !valid_q || lane_pop[lane];
    assign spare_next = !advance && (spare_valid_q || accept);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        spare_valid_q <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        if (advance) begin
          valid_q <= spare_valid_q || accept;
        end
        spare_valid_q <= spare_next;
        ready_q <= port_open && !spare_next;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        data_q <= spare_valid_q ? spare_data_q : desc_data[lane];
      end
      if (!spare_valid_q) begin
        spare_data_q <= desc_data[lane];
      end
    end

    assign lane_valid[lane] = valid_q;
    assign lane_data[lane] = data_q;
    assign desc_ready[lane] = ready_q;
    assign lane_pop[lane] = slice_grant[0][lane] || slice_grant[1][lane] || slice_grant[2][lane] || slice_grant[3][lane];
  end

  // per-slice arbiter, mux and output skid register
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [3:0]  request;
    logic [3:0]  grant;
    logic [1:0]  last_q;
    logic [1:0]  winner;
    logic        found;
    logic [82:0] chosen;
    logic        accept;
    logic        advance;
    logic        spare_next;
    logic        valid_q;
    logic [82:0] data_q;
    logic        spare_valid_q;
    logic [82:0] spare_data_q;

    for (genvar lane = 0; lane < 4; lane++) begin : g_request
      assign request[lane] = lane_valid[lane] && (lane_data[lane][11:10] == 2'(slice));
    end

    // round robin, starting after the lane served last
    always_comb begin
      grant = '0;
      winner = last_q;
      found = 1'b0;
      for (int step = 1; step <= 4; step++) begin
        if (!found && request[last_q + 2'(step)]) begin
          found = 1'b1;
          winner = last_q + 2'(step);
        end
      end
      if (found && slice_space[slice]) begin
        grant[winner] = 1'b1;
      end
    end

    always_comb begin
      chosen = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (grant[lane]) begin
          chosen = chosen | lane_data[lane];
        end
      end
    end

    assign accept = |grant;
    assign advance = !valid_q || slice_ready[slice];
    assign spare_next = !advance && (spare_valid_q || accept);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q <= 2'd3;
        valid_q <= 1'b0;
        spare_valid_q <= 1'b0;
      end else begin
        if (accept) begin
          last_q <= winner;
        end
        if (advance) begin
          valid_q <= spare_valid_q || accept;
        end
        spare_valid_q <= spare_next;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        data_q <= spare_valid_q ? spare_data_q : chosen;
      end
      if (!spare_valid_q) begin
        spare_data_q <= chosen;
      end
    end

    assign slice_grant[slice] = grant;
    assign slice_space[slice] = !spare_valid_q;
    assign slice_valid[slice] = valid_q;
    assign slice_data[slice] = data_q;
  end

endmodule
