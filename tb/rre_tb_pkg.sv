// Scoreboard, reference model and random source shared by the benches
package rre_tb_pkg;

  localparam int MAX_ROWS = 128;

  localparam int PHASE_ACTIVE = 0;
  localparam int PHASE_DONE = 1;
  localparam int PHASE_ABORTED = 2;

  // placement flags as {out of range, stale, duplicate}
  localparam int FLAG_DUPLICATE = 1;
  localparam int FLAG_STALE = 2;
  localparam int FLAG_OUT_OF_RANGE = 4;

  typedef struct {
    int          lane;
    logic [11:0] id;
    logic [6:0]  segment;
    logic [63:0] rbuf;
    longint      cycle;
  } descriptor_t;

  typedef struct {
    logic [41:0] base;
    logic [6:0]  last;
    logic [13:0] timeout;
    logic [15:0] tag;
    longint      cycle;
  } issue_t;

  longint cycle;
  bit failed;

  // Stepping under test: A, or B or C when the bench is built with RRE_STEPPING_B or
  // RRE_STEPPING_C, and any of them by +stepping=a, b or c. C keeps every change of B.
  string stepping;
  bit clipped_ranges;

  function automatic void read_stepping();
    string text;
`ifdef RRE_STEPPING_C
    stepping = "C";
`elsif RRE_STEPPING_B
    stepping = "B";
`else
    stepping = "A";
`endif
    if ($value$plusargs("stepping=%s", text)) begin
      stepping = text.toupper();
    end
    if (!(stepping inside {"A", "B", "C"})) begin
      $display("BENCH FAIL: unknown stepping %s", text);
      failed = 1;
      $finish;
    end
    clipped_ranges = stepping != "A";
    $display("stepping %s", stepping);
  endfunction

  // records that the slice's placement FIFO keeps while placement ready is held low
  function automatic int placement_fifo_records();
    return stepping == "A" ? 4 : 3;
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic string id_text(logic [11:0] id);
    return $sformatf("%0d.%0d.%0d", id[11:10], id[9:3], id[2:0]);
  endfunction

  function automatic int flag_value(logic [127:0] data);
    return int'(data[63:61]);
  endfunction

  function automatic string flag_text(int flags);
    case (flags)
      0: return "unflagged";
      FLAG_DUPLICATE: return "duplicate";
      FLAG_STALE: return "stale";
      FLAG_OUT_OF_RANGE: return "out of range";
      default: return $sformatf("flags %03b", flags[2:0]);
    endcase
  endfunction

  // xorshift64*, so every run repeats from its seed whatever the simulator
  class random_c;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = unsigned'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < unsigned'(percent);
    endfunction

    function logic [63:0] word();
      return {next(), next()};
    endfunction
  endclass

  // A setting as the slices see it. The bench writes each value with the first cycle in which a
  // slice may use it and the first in which it must, and a check asks which values were possibly
  // in force over the cycles in which the design could have read it.
  class setting_c;
    int     values[$];
    longint may_from[$];
    longint must_from[$];

    function new(int value);
      reset(value);
    endfunction

    function void reset(int value);
      values.delete();
      may_from.delete();
      must_from.delete();
      values.push_back(value);
      may_from.push_back(0);
      must_from.push_back(0);
    endfunction

    function void write(int value, longint may, longint must);
      values.push_back(value);
      may_from.push_back(may);
      must_from.push_back(must);
    endfunction

    // a write whose transfer has ended: the latest value must be in force from then on
    function void settle(longint must);
      must_from[$] = must;
    endfunction

    function int latest();
      return values[$];
    endfunction

    function bit possible(int index, longint low, longint high);
      if (may_from[index] > high) begin
        return 0;
      end
      return index + 1 == values.size() || must_from[index + 1] > low;
    endfunction

    function int lowest(longint low, longint high);
      int result;
      result = 32'h7FFF_FFFF;
      foreach (values[i]) begin
        if (possible(i, low, high) && values[i] < result) begin
          result = values[i];
        end
      end
      return result;
    endfunction

    function int highest(longint low, longint high);
      int result;
      result = -1;
      foreach (values[i]) begin
        if (possible(i, low, high) && values[i] > result) begin
          result = values[i];
        end
      end
      return result;
    endfunction
  endclass

  class request_c;
    logic [11:0] id;
    logic [41:0] base;
    logic [6:0]  last;
    logic [13:0] timeout;
    logic [15:0] tag;
    longint      issue_cycle;
    longint      issued_cycle;
    bit [127:0]  arrived;
    int          arrivals[$];
    int          phase;
    bit          implicit_abort;
    bit          ended;
    int          end_kind;
    int          end_count;
    longint      end_first_valid;
    int          complete_position;
    longint      complete_desc_cycle;
    longint      complete_accept_cycle;
    longint      live_accept_cycle;
    longint      taken_cycle;
    bit          freed;
    longint      freed_at;
    bit          watched;
    bit          open_allowed;
    int          range_first[$];
    int          range_last[$];
    int          group_start[$];
    longint      last_range_cycle;
    longint      rearm_low;
    longint      ranges_before_taken;
    longint      ranges_before_visit;

    function new();
      phase = PHASE_ACTIVE;
      arrived = '0;
      live_accept_cycle = -1;
      complete_accept_cycle = -1;
      complete_position = -10;
      freed_at = -1;
      taken_cycle = -1;
    endfunction

    function bit complete();
      bit [127:0] needed;
      needed = {128{1'b1}} >> (127 - int'(last));
      return (arrived & needed) == needed;
    endfunction

    function int groups();
      return group_start.size();
    endfunction
  endclass

  class model_c;
    int          rows;
    bit          top_level;
    request_c    row_request[4 * MAX_ROWS];
    int          known_gen[4 * MAX_ROWS];
    request_c    by_id[int];
    request_c    requests[$];
    descriptor_t pending[16][$];
    int          position[4];
    issue_t      issues[$];
    int          last_slice;
    int          last_row[4];

    // Settings as the bench has written them. Lower bounds take the shortest tick that may have
    // run, upper bounds the longest, and the slacks (0 for none) bound a sweep's delays.
    longint      tick_cycles;
    longint      tick_cycles_max;
    setting_c    quarantine;
    setting_c    rearm;
    setting_c    max_reissue;
    bit          timing_valid;
    bit          ranges_at_slice;
    longint      free_slack;
    longint      expire_slack;

    // event counts, as the design's counters should show them
    longint      count_issued;
    longint      count_descriptors;
    longint      count_duplicates;
    longint      count_stale;
    longint      count_out_of_range;
    longint      count_done;
    longint      count_aborted;
    longint      count_expiries;
    longint      count_ranges;
    longint      slice_ranges[4];
    longint      count_passed_over;

    bit          measure_latency;
    int          max_latency;
    int          min_latency;
    int          latency_counts[int];

    function new(int rows_per_slice, bit top);
      rows = rows_per_slice;
      top_level = top;
      tick_cycles = 800;
      tick_cycles_max = 800;
      quarantine = new(128);
      rearm = new(1000);
      max_reissue = new(3);
      clear();
    endfunction

    // everything the design forgets at a core reset
    function void clear();
      foreach (row_request[i]) begin
        row_request[i] = null;
        known_gen[i] = -1;
      end
      by_id.delete();
      requests.delete();
      foreach (pending[i]) begin
        pending[i].delete();
      end
      foreach (position[i]) begin
        position[i] = 0;
        last_row[i] = -1;
      end
      issues.delete();
      last_slice = -1;
      count_issued = 0;
      count_descriptors = 0;
      count_duplicates = 0;
      count_stale = 0;
      count_out_of_range = 0;
      count_done = 0;
      count_aborted = 0;
      count_expiries = 0;
      count_ranges = 0;
      foreach (slice_ranges[i]) begin
        slice_ranges[i] = 0;
      end
      max_latency = 0;
      min_latency = 1000000;
      latency_counts.delete();
    endfunction

    function int row_index(logic [11:0] id);
      return int'(id[11:10]) * MAX_ROWS + int'(id[9:3]);
    endfunction

    function request_c find(logic [11:0] id);
      if (by_id.exists(int'(id))) begin
        return by_id[int'(id)];
      end
      return null;
    endfunction

    // earliest cycle at which the first expiry can be seen
    function longint expiry_bound(request_c r);
      return r.issue_cycle + (longint'(r.timeout) - 1) * tick_cycles + 1;
    endfunction

    // Earliest sweep decision that can expire or abort the request next. After an expiry the
    // re-arm comes once its last range has gone, so no sooner than rearm_low.
    function longint visit_low(request_c r, longint now);
      if (r.groups() == 0) begin
        return expiry_bound(r);
      end
      return r.rearm_low + (longint'(rearm.lowest(r.rearm_low, now)) - 1) * tick_cycles + 1;
    endfunction

    // A pass takes longer by the time its ranges take to leave, taken here as four cycles for
    // each range that the request's slice has sent since.
    function longint range_time(request_c r, longint since);
      return 4 * (slice_ranges[r.id[11:10]] - since);
    endfunction

    // Latest cycle by which a watched request's next expiry or abort must have been seen
    function longint visit_deadline(request_c r);
      if (r.groups() == 0) begin
        return r.issued_cycle + longint'(r.timeout) * tick_cycles_max + expire_slack + range_time(r, r.ranges_before_visit);
      end
      return r.last_range_cycle + longint'(rearm.highest(r.last_range_cycle, r.last_range_cycle + expire_slack)) *
             tick_cycles_max + expire_slack + range_time(r, r.ranges_before_visit);
    endfunction

    // The quarantine counts from the cycle in which the done or aborted record was taken at the
    // cpl pins, with the QUARANTINE in force in that cycle, and the first of its ticks may come
    // right after it. A value written later never moves its end.
    function int quarantine_low(request_c r);
      return quarantine.lowest(r.taken_cycle, r.taken_cycle);
    endfunction

    function int quarantine_high(request_c r);
      return quarantine.highest(r.taken_cycle, r.taken_cycle);
    endfunction

    function longint free_bound(request_c r, longint now);
      if (r.taken_cycle < 0) begin
        return 64'h7FFF_FFFF_FFFF_FFFF;
      end
      if (!timing_valid) begin
        return r.taken_cycle + 1;
      end
      return r.taken_cycle + (longint'(quarantine_low(r)) - 1) * tick_cycles + 1;
    endfunction

    // The row is free at a sweep visit after the quarantine's end, so free_slack covers two
    // visits and the top's delays.
    function longint free_deadline(request_c r);
      return r.taken_cycle + longint'(quarantine_high(r)) * tick_cycles_max + free_slack +
             range_time(r, r.ranges_before_taken);
    endfunction

    function bit possibly_free(int index, longint now);
      request_c r;
      r = row_request[index];
      if (r == null) begin
        return 1;
      end
      if (r.freed) begin
        return 1;
      end
      return now >= free_bound(r, now);
    endfunction

    // a row that is free whatever setting was used, as far as the bench can tell
    function bit surely_free(int index, longint now);
      request_c r;
      r = row_request[index];
      if (r == null) begin
        return 1;
      end
      if (free_slack == 0 || r.taken_cycle < 0 || !timing_valid) begin
        return 0;
      end
      return now > free_deadline(r);
    endfunction

    // a row can't be free before its end record was taken, nor before its quarantine ran out
    function void check_free_time(request_c r);
      if (r.freed_at >= 0 && r.freed_at < free_bound(r, r.freed_at)) begin
        if (r.taken_cycle < 0) begin
          fail($sformatf("row of %s was free again in cycle %0d, before its end record was taken", id_text(r.id),
                         r.freed_at));
        end else begin
          fail($sformatf("row of %s was free again in cycle %0d, before its quarantine could end (cycle %0d, QUARANTINE %0d when its record was taken in cycle %0d)",
                         id_text(r.id), r.freed_at, free_bound(r, r.freed_at), quarantine_low(r), r.taken_cycle));
        end
      end
    endfunction

    // the end record of a request taken at the cpl pins, which starts its quarantine
    function void taken(logic [11:0] id, longint now);
      request_c r;
      r = find(id);
      if (r == null || !r.ended) begin
        fail($sformatf("end record of %s taken at the pins before the slice sent it", id_text(id)));
        return;
      end
      if (r.taken_cycle >= 0) begin
        fail($sformatf("end record of %s taken twice", id_text(id)));
        return;
      end
      r.taken_cycle = now;
      r.ranges_before_taken = slice_ranges[id[11:10]];
    endfunction

    function void descriptor(descriptor_t d);
      pending[int'(d.id[11:10]) * 4 + d.lane].push_back(d);
    endfunction

    function void activate(logic [11:0] id, logic [41:0] base, logic [6:0] last, logic [13:0] timeout,
                           logic [15:0] tag, longint issue_cycle, longint issued_cycle);
      request_c r;
      r = new();
      r.id = id;
      r.base = base;
      r.last = last;
      r.timeout = timeout;
      r.tag = tag;
      r.issue_cycle = issue_cycle;
      r.issued_cycle = issued_cycle;
      r.ranges_before_visit = slice_ranges[id[11:10]];
      row_request[row_index(id)] = r;
      by_id[int'(id)] = r;
      requests.push_back(r);
    endfunction

    // an active request seen to have ended inside the slice before its record
    function void infer_abort(request_c r, longint now, string how);
      if (timing_valid && now < visit_low(r, now)) begin
        fail($sformatf("request %s %s in cycle %0d, before its deadline could pass (cycle %0d)",
                       id_text(r.id), how, now, visit_low(r, now)));
      end
      r.phase = PHASE_ABORTED;
      r.implicit_abort = 1;
      check_free_time(r);
    endfunction

    // issue handshake at the top
    function void issue(issue_t request);
      issues.push_back(request);
    endfunction

    // issued record at the top: order, slice and row choice, generation
    function void issued(logic [11:0] id, logic [15:0] tag, longint first_valid);
      issue_t request;
      int slice;
      int row;
      int index;
      request_c old;
      if (issues.size() == 0) begin
        fail($sformatf("issued record %s with no request waiting", id_text(id)));
        return;
      end
      request = issues.pop_front();
      if (tag != request.tag) begin
        fail($sformatf("issued record carries tag %04h, the oldest request has tag %04h", tag, request.tag));
      end
      slice = int'(id[11:10]);
      row = int'(id[9:3]);
      index = slice * MAX_ROWS + row;
      if (row >= rows) begin
        fail($sformatf("issued record %s names row %0d, beyond ROWS", id_text(id), row));
      end
      if (last_slice >= 0) begin
        for (int k = 1; k < 4; k++) begin
          int other;
          other = (last_slice + k) % 4;
          if (other == slice) begin
            break;
          end
          for (int j = 0; j < rows; j++) begin
            if (surely_free(other * MAX_ROWS + j, request.cycle)) begin
              fail($sformatf("issued record %s: slice %0d had a free row %0d and comes first after slice %0d",
                             id_text(id), other, j, last_slice));
              break;
            end
          end
        end
      end
      if (!possibly_free(index, first_valid)) begin
        old = row_request[index];
        if (old.taken_cycle < 0) begin
          fail($sformatf("issued record %s reuses the row of %s, whose end record was not taken", id_text(id),
                         id_text(old.id)));
        end else begin
          fail($sformatf("issued record %s reuses the row of %s, which can't be free before cycle %0d (QUARANTINE %0d when its record was taken in cycle %0d)",
                         id_text(id), id_text(old.id), free_bound(old, first_valid), quarantine_low(old), old.taken_cycle));
        end
      end
      if (last_row[slice] >= 0) begin
        for (int k = 1; k < rows; k++) begin
          int other;
          other = (last_row[slice] + k) % rows;
          if (other == row) begin
            break;
          end
          if (row_request[slice * MAX_ROWS + other] != null && row_request[slice * MAX_ROWS + other].taken_cycle >= 0) begin
            count_passed_over++;
          end
          if (surely_free(slice * MAX_ROWS + other, request.cycle)) begin
            fail($sformatf("issued record %s: row %0d of slice %0d was free and comes first after row %0d",
                           id_text(id), other, slice, last_row[slice]));
            break;
          end
        end
      end
      if (known_gen[index] >= 0 && int'(id[2:0]) != (known_gen[index] + 1) % 8) begin
        fail($sformatf("issued record %s: generation should follow %0d", id_text(id), known_gen[index]));
      end
      old = row_request[index];
      if (old != null) begin
        if (!old.freed) begin
          old.freed = 1;
          old.freed_at = first_valid;
        end
      end
      known_gen[index] = int'(id[2:0]);
      last_slice = slice;
      last_row[slice] = row;
      count_issued++;
      activate(id, request.base, request.last, request.timeout, request.tag, request.cycle, first_valid);
    endfunction

    // placement record accepted on the placement port of a slice
    function void placement(int slice, logic [127:0] data, longint accept_cycle, longint first_valid);
      descriptor_t d;
      int lane;
      int flags;
      int expected;
      int at;
      int latency;
      bit live;
      request_c r;
      logic [41:0] host;
      lane = -1;
      for (int l = 0; l < 4; l++) begin
        if (pending[slice * 4 + l].size() > 0 && pending[slice * 4 + l][0].rbuf == data[127:64]) begin
          lane = l;
        end
      end
      if (lane < 0) begin
        for (int l = 0; l < 4; l++) begin
          foreach (pending[slice * 4 + l][i]) begin
            if (pending[slice * 4 + l][i].rbuf == data[127:64]) begin
              fail($sformatf("slice %0d placed the descriptor %0d places behind the head of lane %0d (id %s segment %0d)",
                             slice, i, l, id_text(data[53:42]), data[60:54]));
              return;
            end
          end
        end
        fail($sformatf("slice %0d placed a record that matches no accepted descriptor: %032h", slice, data));
        return;
      end
      d = pending[slice * 4 + lane].pop_front();
      if (data[53:42] != d.id || data[60:54] != d.segment) begin
        fail($sformatf("slice %0d record carries id %s segment %0d, the descriptor had %s segment %0d",
                       slice, id_text(data[53:42]), data[60:54], id_text(d.id), d.segment));
      end
      flags = flag_value(data);
      at = position[slice];
      position[slice]++;
      latency = int'(first_valid - d.cycle);
      if (measure_latency) begin
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency < min_latency) begin
          min_latency = latency;
        end
        if (latency_counts.exists(latency)) begin
          latency_counts[latency]++;
        end else begin
          latency_counts[latency] = 1;
        end
      end
      count_descriptors++;
      if (flags == FLAG_DUPLICATE) begin
        count_duplicates++;
      end
      if (flags == FLAG_STALE) begin
        count_stale++;
      end
      if (flags == FLAG_OUT_OF_RANGE) begin
        count_out_of_range++;
      end
      if (!(flags inside {0, FLAG_DUPLICATE, FLAG_STALE, FLAG_OUT_OF_RANGE})) begin
        fail($sformatf("slice %0d record for %s segment %0d sets more than one flag (%03b)",
                       slice, id_text(d.id), d.segment, flags[2:0]));
      end

      r = find(d.id);
      live = 0;
      if (r != null) begin
        live = r.phase != PHASE_ABORTED;
      end
      if (live) begin
        if (d.segment > r.last) begin
          expected = FLAG_OUT_OF_RANGE;
        end else if (r.arrived[d.segment]) begin
          expected = FLAG_DUPLICATE;
        end else begin
          expected = 0;
        end
        if (r.phase == PHASE_ACTIVE) begin
          if (flags == FLAG_STALE && !r.ended) begin
            infer_abort(r, accept_cycle, "was placed stale");
          end else if (flags != expected) begin
            fail($sformatf("slice %0d record for %s segment %0d is %s, expected %s (last segment %0d)",
                           slice, id_text(d.id), d.segment, flag_text(flags), flag_text(expected), r.last));
          end else begin
            r.live_accept_cycle = accept_cycle;
            if (expected == 0) begin
              r.arrived[d.segment] = 1'b1;
              r.arrivals.push_back(int'(d.segment));
              if (r.complete()) begin
                r.phase = PHASE_DONE;
                r.complete_position = at;
                r.complete_desc_cycle = d.cycle;
                r.complete_accept_cycle = accept_cycle;
                check_free_time(r);
              end
            end
          end
        end else begin
          // a duplicate merged right behind the completing segment may still see the row active
          if (!(flags == FLAG_STALE || (at == r.complete_position + 1 && flags == expected && expected != 0))) begin
            fail($sformatf("slice %0d record for %s segment %0d is %s, expected stale after the request completed",
                           slice, id_text(d.id), d.segment, flag_text(flags)));
          end
        end
      end else if (flags != FLAG_STALE) begin
        fail($sformatf("slice %0d record for %s segment %0d is %s, expected stale (request not outstanding)",
                       slice, id_text(d.id), d.segment, flag_text(flags)));
      end

      host = data[41:0];
      if (flags == FLAG_STALE) begin
        if (host != '0) begin
          fail($sformatf("stale record for %s carries host address %h, expected 0", id_text(d.id), host));
        end
      end else if (!live) begin
      end else if (host != r.base + 42'(d.segment)) begin
        fail($sformatf("record for %s segment %0d carries host address %h, expected %h",
                       id_text(d.id), d.segment, host, r.base + 42'(d.segment)));
      end
    endfunction

    // done and aborted records (and issued records at the top)
    function void completion(int kind, logic [11:0] id, logic [15:0] tag, int count, logic [31:0] reserved,
                             longint first_valid);
      request_c r;
      longint low;
      if (reserved != '0) begin
        fail($sformatf("completion record for %s has reserved bits %h", id_text(id), reserved));
      end
      if (kind == 0) begin
        if (count != 0) begin
          fail($sformatf("issued record %s carries reissue count %0d", id_text(id), count));
        end
        issued(id, tag, first_valid);
        return;
      end
      if (kind == 3) begin
        fail($sformatf("completion record for %s has kind 3", id_text(id)));
        return;
      end
      if (tag != '0) begin
        fail($sformatf("%s record for %s carries tag %04h", kind == 1 ? "done" : "aborted", id_text(id), tag));
      end
      r = find(id);
      if (r == null) begin
        fail($sformatf("%s record for %s, which was never issued", kind == 1 ? "done" : "aborted", id_text(id)));
        return;
      end
      if (r.ended) begin
        fail($sformatf("second end record for %s (kind %0d after kind %0d)", id_text(id), kind, r.end_kind));
        return;
      end
      if (kind == 1) begin
        if (r.phase != PHASE_DONE) begin
          fail($sformatf("done record for %s seen in cycle %0d, but not every segment 0 to %0d has been placed and accepted%s",
                         id_text(id), first_valid, r.last, r.phase == PHASE_ABORTED ? " (its records went stale)" : ""));
        end else if (r.complete_accept_cycle >= first_valid) begin
          fail($sformatf("done record for %s valid in cycle %0d, its last placement accepted only in cycle %0d",
                         id_text(id), first_valid, r.complete_accept_cycle));
        end
        count_done++;
      end else begin
        if (r.phase == PHASE_DONE) begin
          fail($sformatf("aborted record for %s, whose final segment was placed unflagged", id_text(id)));
        end
        if (r.live_accept_cycle >= first_valid) begin
          fail($sformatf("aborted record for %s valid in cycle %0d, one of its placements accepted only in cycle %0d",
                         id_text(id), first_valid, r.live_accept_cycle));
        end
        low = visit_low(r, first_valid);
        if (count < max_reissue.lowest(low, first_valid)) begin
          fail($sformatf("aborted record for %s carries reissue count %0d, MAX_REISSUE was at least %0d from cycle %0d",
                         id_text(id), count, max_reissue.lowest(low, first_valid), low));
        end
        if (timing_valid && first_valid < low) begin
          fail($sformatf("aborted record for %s in cycle %0d, before cycle %0d", id_text(id), first_valid, low));
        end
        r.phase = PHASE_ABORTED;
        check_free_time(r);
        count_aborted++;
      end
      r.ended = 1;
      r.end_kind = kind;
      r.end_count = count;
      r.end_first_valid = first_valid;
      if (top_level) begin
        taken(id, cycle);
      end
    endfunction

    // one missing range
    function void range(logic [11:0] id, int first, int last, longint now);
      request_c r;
      bit starts;
      r = find(id);
      if (r == null) begin
        fail($sformatf("range %0d..%0d for %s, which was never issued", first, last, id_text(id)));
        return;
      end
      if (first > last) begin
        fail($sformatf("range %0d..%0d for %s runs backwards", first, last, id_text(id)));
      end
      if (clipped_ranges && last > int'(r.last)) begin
        fail($sformatf("range %0d..%0d for %s runs past its last segment %0d", first, last, id_text(id), r.last));
      end
      starts = r.range_first.size() == 0 || first <= r.range_last[$] + 1;
      if (starts) begin
        longint low;
        low = visit_low(r, now);
        if (timing_valid && now < low) begin
          if (r.groups() == 0) begin
            fail($sformatf("first range of %s in cycle %0d, before its deadline (timeout %0d ticks from cycle %0d)",
                           id_text(id), now, r.timeout, r.issue_cycle));
          end else begin
            fail($sformatf("expiry %0d of %s in cycle %0d, sooner than REARM allows (cycle %0d)",
                           r.groups() + 1, id_text(id), now, low));
          end
        end
        if (r.groups() >= max_reissue.highest(low, now)) begin
          fail($sformatf("expiry %0d of %s in cycle %0d, with its count at %0d and MAX_REISSUE at most %0d from cycle %0d",
                         r.groups() + 1, id_text(id), now, r.groups(), max_reissue.highest(low, now), low));
        end
        r.group_start.push_back(r.range_first.size());
        r.rearm_low = ranges_at_slice ? now : low + 1;
        count_expiries++;
      end else begin
        r.rearm_low = ranges_at_slice ? now : r.rearm_low + 1;
      end
      r.range_first.push_back(first);
      r.range_last.push_back(last);
      r.last_range_cycle = now;
      count_ranges++;
      slice_ranges[id[11:10]]++;
      r.ranges_before_visit = slice_ranges[id[11:10]];
    endfunction

    // row reported free by a slice
    function void freed(int slice, int row, longint now);
      request_c r;
      r = row_request[slice * MAX_ROWS + row];
      if (r == null) begin
        fail($sformatf("slice %0d reported row %0d free, but it was never given out", slice, row));
        return;
      end
      if (r.freed) begin
        fail($sformatf("slice %0d reported row %0d free twice (request %s)", slice, row, id_text(r.id)));
        return;
      end
      r.freed = 1;
      r.freed_at = now;
      check_free_time(r);
    endfunction

    // Ranges of one expiry: the runs of missing segments of one snapshot of the row. From B on
    // they stop at the last segment.
    function bit group_matches(request_c r, int group, int arrivals_seen, bit truncated_ok);
      bit [127:0] have;
      int start;
      int stop;
      int runs_first[$];
      int runs_last[$];
      int limit;
      int s;
      have = '0;
      for (int i = 0; i < arrivals_seen; i++) begin
        have[r.arrivals[i]] = 1'b1;
      end
      limit = clipped_ranges ? int'(r.last) : 127;
      s = 0;
      while (s <= limit) begin
        if (!have[s]) begin
          int e;
          e = s;
          while (e < limit && !have[e + 1]) begin
            e++;
          end
          runs_first.push_back(s);
          runs_last.push_back(e);
          s = e + 1;
        end else begin
          s++;
        end
      end
      start = r.group_start[group];
      stop = (group + 1 < r.group_start.size()) ? r.group_start[group + 1] : r.range_first.size();
      if (stop - start > runs_first.size()) begin
        return 0;
      end
      if (stop - start < runs_first.size() && !truncated_ok) begin
        return 0;
      end
      for (int i = 0; i < stop - start; i++) begin
        if (r.range_first[start + i] != runs_first[i] || r.range_last[start + i] != runs_last[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void check_ranges(request_c r);
      int seen;
      seen = 0;
      for (int g = 0; g < r.groups(); g++) begin
        bit found;
        bit truncated_ok;
        found = 0;
        truncated_ok = (g == r.groups() - 1) && r.phase == PHASE_DONE;
        for (int k = seen; k <= r.arrivals.size(); k++) begin
          if (group_matches(r, g, k, truncated_ok)) begin
            found = 1;
            seen = k;
            break;
          end
        end
        if (!found) begin
          string text;
          int stop;
          text = "";
          stop = (g + 1 < r.groups()) ? r.group_start[g + 1] : r.range_first.size();
          for (int i = r.group_start[g]; i < stop; i++) begin
            text = {text, $sformatf(" %0d..%0d", r.range_first[i], r.range_last[i])};
          end
          fail($sformatf("expiry %0d of %s gave ranges%s, which match no state of its row (last segment %0d, %0d arrivals)",
                         g + 1, id_text(r.id), text, r.last, r.arrivals.size()));
        end
      end
    endfunction

    // Rows that should be free by now, and watched requests that should have expired or been
    // aborted by now. Each bound is off while its slack is 0.
    function void check_late(longint now, bit free_seen);
      foreach (requests[i]) begin
        request_c r;
        r = requests[i];
        if (free_seen && free_slack > 0 && timing_valid && r.taken_cycle >= 0 && !r.freed && now > free_deadline(r)) begin
          fail($sformatf("row of %s still not free in cycle %0d, its record was taken in cycle %0d with QUARANTINE at most %0d",
                         id_text(r.id), now, r.taken_cycle, quarantine_high(r)));
        end
        if (expire_slack > 0 && timing_valid && r.watched && r.phase == PHASE_ACTIVE && !r.ended &&
            now > visit_deadline(r)) begin
          if (r.groups() == 0) begin
            fail($sformatf("watched request %s neither expired nor aborted by cycle %0d, timeout %0d ticks",
                           id_text(r.id), now, r.timeout));
          end else begin
            fail($sformatf("watched request %s neither expired nor aborted by cycle %0d, %0d cycles after its last range with REARM at most %0d",
                           id_text(r.id), now, now - r.last_range_cycle,
                           rearm.highest(r.last_range_cycle, r.last_range_cycle + expire_slack)));
          end
        end
      end
    endfunction

    // measured latencies as text, such as "7: 776, 8: 5973"
    function string latency_text();
      string text;
      text = "";
      foreach (latency_counts[latency]) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%0d: %0d", latency, latency_counts[latency])};
      end
      return text;
    endfunction

    // the ranges of one expiry as text, such as "5..5 10..127"
    function string group_text(request_c r, int group);
      string text;
      int stop;
      text = "";
      if (group >= r.groups()) begin
        return "none";
      end
      stop = (group + 1 < r.groups()) ? r.group_start[group + 1] : r.range_first.size();
      for (int i = r.group_start[group]; i < stop; i++) begin
        text = {text, i == r.group_start[group] ? "" : " ", $sformatf("%0d..%0d", r.range_first[i], r.range_last[i])};
      end
      return text;
    endfunction

    // every record delivered once, every request ended as predicted
    function void finish(bit require_end);
      foreach (pending[i]) begin
        if (pending[i].size() > 0) begin
          fail($sformatf("%0d descriptors of lane %0d to slice %0d never placed, first %s segment %0d from cycle %0d",
                         pending[i].size(), i % 4, i / 4, id_text(pending[i][0].id), pending[i][0].segment,
                         pending[i][0].cycle));
        end
      end
      if (issues.size() > 0) begin
        fail($sformatf("%0d issued requests have no issued record", issues.size()));
      end
      foreach (requests[i]) begin
        request_c r;
        r = requests[i];
        check_ranges(r);
        if (r.phase == PHASE_DONE && !r.ended) begin
          fail($sformatf("request %s completed in slice order but no done record came", id_text(r.id)));
        end
        if (r.phase == PHASE_ABORTED && !r.ended) begin
          fail($sformatf("request %s was placed stale or lost its row, but no aborted record came", id_text(r.id)));
        end
        if (r.phase == PHASE_ACTIVE && r.freed) begin
          fail($sformatf("row of %s was given out again, but the request never ended", id_text(r.id)));
        end
        if (r.phase == PHASE_ACTIVE && require_end && !r.open_allowed) begin
          fail($sformatf("request %s never ended (%0d of %0d segments, %0d expiries)",
                         id_text(r.id), r.arrivals.size(), r.last + 1, r.groups()));
        end
        if (r.ended && r.end_count != r.groups()) begin
          fail($sformatf("request %s ended with reissue count %0d, but %0d expiries gave ranges",
                         id_text(r.id), r.end_count, r.groups()));
        end
      end
    endfunction
  endclass

endpackage
