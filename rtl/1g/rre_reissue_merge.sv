// Reissue merge. Each slice's ranges land in a one-entry holding register with a
// registered ready, and a round-robin arbiter writes one range a cycle into the
// 256-entry staging FIFO, two ranges to a 64-bit word over two SRAMs with the
// write mask choosing the half. Reads run ahead into a three-entry output
// register, so the port can send one range every cycle.
module rre_reissue_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       slice_valid,
  output logic [3:0]       slice_ready,
  input  logic [3:0][23:0] slice_data,

  output logic             reissue_valid,
  input  logic             reissue_ready,
  output logic [31:0]      reissue_data,

  output logic [1:0]       stage_ren,
  output logic [5:0]       stage_raddr,
  input  logic [1:0][63:0] stage_rdata,
  output logic [1:0]       stage_wen,
  output logic [5:0]       stage_waddr,
  output logic [63:0]      stage_wdata,
  output logic [63:0]      stage_wmask
);

  // slice holding registers
  logic [3:0]       source_valid;
  logic [3:0][25:0] source_range;
  logic [3:0]       grant;
  logic             write;

  for (genvar slice = 0; slice < 4; slice++) begin : g_hold
    logic        valid_q;
    logic [23:0] data_q;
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

    // last, first, ID with the slice number
    assign source_valid[slice] = valid_q;
    assign source_range[slice] = {data_q[23:10], 2'(slice), data_q[9:0]};
    assign slice_ready[slice] = ready_q;
  end

  // round robin, starting after the slice served last
  logic [1:0]  last_q;
  logic [1:0]  winner;
  logic        found;
  logic [25:0] chosen;
  logic [7:0]  write_pointer_q;
  logic [7:0]  read_pointer_q;
  logic [8:0]  stored_q;
  logic        read;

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
    grant[winner] = found;
  end

  always_comb begin
    chosen = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (grant[slice]) begin
        chosen = chosen | source_range[slice];
      end
    end
  end

  // entry bit 0 picks the half, bits 6:1 the word and bit 7 the SRAM
  assign write = found && !stored_q[8];
  assign stage_wen[0] = write && !write_pointer_q[7];
  assign stage_wen[1] = write && write_pointer_q[7];
  assign stage_waddr = write_pointer_q[6:1];
  assign stage_wdata = {6'd0, chosen, 6'd0, chosen};
  assign stage_wmask = write_pointer_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // output register, a three-entry shift queue fed by reads issued ahead
  logic [2:0]       out_valid_q;
  logic [2:0][25:0] out_range_q;
  logic             in_flight_q;
  logic [1:0]       in_flight_slot_q;
  logic [25:0]      read_range;
  logic             pop;
  logic             same_word;
  logic [2:0]       moved_valid;
  logic [2:0]       land_kept;
  logic [2:0]       land_moved;
  logic [2:0][25:0] kept_range;
  logic [2:0][25:0] moved_range;

  // the SRAM's read of a word that is written on the same edge is undefined, so
  // a read waits while the other half of its word is being written
  assign same_word = write && (write_pointer_q[7:1] == read_pointer_q[7:1]);
  assign pop = out_valid_q[0] && reissue_ready;
  assign read = (stored_q != '0) && !same_word && !out_valid_q[2] && !(out_valid_q[1] && in_flight_q);

  always_comb begin
    case (in_flight_slot_q)
      2'd0: read_range = stage_rdata[0][25:0];
      2'd1: read_range = stage_rdata[0][57:32];
      2'd2: read_range = stage_rdata[1][25:0];
      default: read_range = stage_rdata[1][57:32];
    endcase
  end

  // The queue's next state is formed with and without a pop, and reissue_ready,
  // which arrives late in the cycle, only picks between the two.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      moved_valid[slot] = (slot < 2) ? out_valid_q[(slot + 1) % 3] : 1'b0;
      land_kept[slot] = in_flight_q && !out_valid_q[slot] && (slot == 0 || out_valid_q[(slot + 2) % 3]);
      land_moved[slot] = in_flight_q && !moved_valid[slot] && (slot == 0 || moved_valid[(slot + 2) % 3]);
      kept_range[slot] = land_kept[slot] ? read_range : out_range_q[slot];
      moved_range[slot] = land_moved[slot] ? read_range : out_range_q[(slot + 1) % 3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 2'd3;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      in_flight_q <= 1'b0;
      in_flight_slot_q <= '0;
      out_valid_q <= '0;
    end else begin
      if (write) begin
        last_q <= winner;
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 8'd1;
        in_flight_slot_q <= {read_pointer_q[7], read_pointer_q[0]};
      end
      stored_q <= stored_q + 9'(write) - 9'(read);
      in_flight_q <= read;
      out_valid_q <= pop ? (moved_valid | land_moved) : (out_valid_q | land_kept);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      out_range_q[slot] <= pop ? moved_range[slot] : kept_range[slot];
    end
  end

  assign stage_ren[0] = read && !read_pointer_q[7];
  assign stage_ren[1] = read && read_pointer_q[7];
  assign stage_raddr = read_pointer_q[6:1];
  assign reissue_valid = out_valid_q[0];
  assign reissue_data = {6'd0, out_range_q[0]};

endmodule
