// Completion merge. Each slice's done and aborted records land in a one-entry
// holding register with a registered ready. The allocator's issued record, or
// else one of these picked round robin, is written each cycle into the 64-entry
// staging FIFO in the SRAM. Reads run ahead into a three-entry output register,
// so the port can send one record every cycle.
module rre_cpl_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             issued_valid,
  output logic             issued_ready,
  input  logic [31:0]      issued_data,

  input  logic [3:0]       slice_valid,
  output logic [3:0]       slice_ready,
  input  logic [3:0][12:0] slice_data,
  output logic [3:0]       slice_taken,
  output logic [6:0]       slice_taken_row,

  output logic             cpl_valid,
  input  logic             cpl_ready,
  output logic [63:0]      cpl_data,

  output logic             stage_ren,
  output logic [5:0]       stage_raddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]      stage_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic             stage_wen,
  output logic [5:0]       stage_waddr,
  output logic [63:0]      stage_wdata,
  output logic [63:0]      stage_wmask
);

  // slice holding registers
  logic [3:0]       source_valid;
  logic [4:0][31:0] source_record;
  logic [4:0]       grant;
  logic             write;

  for (genvar slice = 0; slice < 4; slice++) begin : g_hold
    logic        valid_q;
    logic [12:0] data_q;
    logic        ready_q;
    logic        valid_next;

    assign valid_next = (valid_q && !(grant[slice] && write)) || (slice_valid[slice] && ready_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        valid_q <= valid_next;
        ready_q <= !valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!valid_q) begin
        data_q <= slice_data[slice];
      end
    end

    // count, tag 0, ID with the slice number, kind 1 done or 2 aborted
    assign source_valid[slice] = valid_q;
    assign source_record[slice] = {data_q[12:11], 16'd0, 2'(slice), data_q[9:0], data_q[10], !data_q[10]};
    assign slice_ready[slice] = ready_q;
  end

  assign source_record[4] = issued_data;
  assign issued_ready = grant[4] && write;

  // The issued record goes first, so it always leaves ahead of its request's
  // done or aborted record. The slices share the rest round robin.
  logic [1:0] last_q;
  logic [1:0] winner;
  logic       found;
  logic [5:0] write_pointer_q;
  logic [5:0] read_pointer_q;
  logic [6:0] stored_q;
  logic       read;

  always_comb begin
    winner = last_q;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && source_valid[last_q + 2'(step)]) begin
        found = 1'b1;
        winner = last_q + 2'(step);
      end
    end
    grant = '0;
    if (issued_valid) begin
      grant[4] = 1'b1;
    end else begin
      grant[3'(winner)] = found;
    end
  end

  assign write = (issued_valid || found) && !stored_q[6];

  always_comb begin
    stage_wdata = '0;
    for (int source = 0; source < 5; source++) begin
      if (grant[source]) begin
        stage_wdata[31:0] = stage_wdata[31:0] | source_record[source];
      end
    end
  end

  assign stage_wen = write;
  assign stage_waddr = write_pointer_q;
  assign stage_wmask = '1;

  // output register, a three-entry shift queue fed by reads issued ahead
  logic [2:0]       out_valid_q;
  logic [2:0][31:0] out_record_q;
  logic             in_flight_q;
  logic             pop;
  logic [2:0]       moved_valid;
  logic [2:0]       land_kept;
  logic [2:0]       land_moved;
  logic [2:0][31:0] kept_record;
  logic [2:0][31:0] moved_record;

  assign pop = out_valid_q[0] && cpl_ready;
  assign read = (stored_q != '0) && !out_valid_q[2] && !(out_valid_q[1] && in_flight_q);

  // The queue's next state is formed with and without a pop, and cpl_ready,
  // which arrives late in the cycle, only picks between the two.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      moved_valid[slot] = (slot < 2) ? out_valid_q[(slot + 1) % 3] : 1'b0;
      land_kept[slot] = in_flight_q && !out_valid_q[slot] && (slot == 0 || out_valid_q[(slot + 2) % 3]);
      land_moved[slot] = in_flight_q && !moved_valid[slot] && (slot == 0 || moved_valid[(slot + 2) % 3]);
      kept_record[slot] = land_kept[slot] ? stage_rdata[31:0] : out_record_q[slot];
      moved_record[slot] = land_moved[slot] ? stage_rdata[31:0] : out_record_q[(slot + 1) % 3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 2'd3;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      in_flight_q <= 1'b0;
      out_valid_q <= '0;
    end else begin
      if (write && !issued_valid) begin
        last_q <= winner;
      end
      if (write) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      stored_q <= stored_q + 7'(write) - 7'(read);
      in_flight_q <= read;
      out_valid_q <= pop ? (moved_valid | land_moved) : (out_valid_q | land_kept);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      out_record_q[slot] <= pop ? moved_record[slot] : kept_record[slot];
    end
  end

  assign stage_ren = read;
  assign stage_raddr = read_pointer_q;
  assign cpl_valid = out_valid_q[0];
  assign cpl_data = {32'd0, out_record_q[0]};

  // done or aborted record taken at the pins, back to its slice and row
  logic [3:0] taken_q;
  logic [6:0] taken_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        taken_q[slice] <= pop && (out_record_q[0][1:0] != 2'd0) && (out_record_q[0][13:12] == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    taken_row_q <= out_record_q[0][11:5];
  end

  assign slice_taken = taken_q;
  assign slice_taken_row = taken_row_q;

endmodule
