`timescale 1ns / 1ps

// Self-checking testbench of rre_slice, with the bench in the top's place
module rre_slice_tb;

  import rre_tb_pkg::*;

  localparam int ROWS = rre_pkg::ROWS;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         in_valid;
  logic         in_ready;
  logic [82:0]  in_data;
  logic         place_valid;
  logic         place_ready;
  logic [127:0] place_data;
  logic         place_taken;
  logic         cpl_taken;
  logic [6:0]   cpl_taken_row;
  logic         alloc_valid;
  logic [6:0]   alloc_row;
  logic [41:0]  alloc_base;
  logic [6:0]   alloc_last;
  logic [13:0]  alloc_timeout;
  logic         alloc_ack;
  logic [2:0]   alloc_gen;
  logic         free_valid;
  logic [6:0]   free_row;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [12:0]  cpl_data;
  logic         range_valid;
  logic         range_ready;
  logic [23:0]  range_data;
  logic         tick;
  logic [13:0]  cfg_quarantine;
  logic [13:0]  cfg_rearm;
  logic [1:0]   cfg_max_reissue;
  logic [7:0]   cfg_sweep_wait;
  logic [7:0]   events;

  rre_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .place_valid     (place_valid),
    .place_ready     (place_ready),
    .place_data      (place_data),
    .place_taken     (place_taken),
    .cpl_taken       (cpl_taken),
    .cpl_taken_row   (cpl_taken_row),
    .alloc_valid     (alloc_valid),
    .alloc_row       (alloc_row),
    .alloc_base      (alloc_base),
    .alloc_last      (alloc_last),
    .alloc_timeout   (alloc_timeout),
    .alloc_ack       (alloc_ack),
    .alloc_gen       (alloc_gen),
    .free_valid      (free_valid),
    .free_row        (free_row),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .range_valid     (range_valid),
    .range_ready     (range_ready),
    .range_data      (range_data),
    .tick            (tick),
    .cfg_quarantine  (cfg_quarantine),
    .cfg_rearm       (cfg_rearm),
    .cfg_max_reissue (cfg_max_reissue),
    .cfg_sweep_wait  (cfg_sweep_wait),
    .events          (events)
  );

  class plan_c;
    logic [11:0] id;
    logic [41:0] base;
    logic [6:0]  last;
    logic [13:0] timeout;
    int          mode;
    bit          watched;
    bit          known;
    bit          ended;
    int          end_kind;
    longint      end_cycle;
    int          to_send[$];
    bit          sent[128];
    int          ranges_seen;
  endclass

  localparam int MODE_PROMPT = 0;
  localparam int MODE_RECOVER = 1;
  localparam int MODE_LOST = 2;
  localparam int MODE_DIRECTED = 3;

  model_c      model;
  setting_c    sweep_wait;
  random_c     rng;
  string       test;
  int          seed;
  real         period_ns;

  plan_c       live[$];
  plan_c       finished[$];
  plan_c       alloc_queue[$];
  int          send_queue[$];
  logic [11:0] send_ids[$];
  bit          free_rows[ROWS];
  int          row_pointer;
  longint      rbuf_count;

  bit          random_traffic;
  bit          draining;
  int          in_rate;
  bit          random_alloc;
  int          allocs_left;
  int          alloc_cap;
  int          timeout_low;
  int          timeout_high;
  int          pin_percent;
  bit          pin_hold;
  int          cpl_percent;
  bit          cpl_hold;
  int          range_percent;
  bit          range_hold;
  int          tick_period;
  int          tick_count;
  longint      ticks;
  bit          tick_enable;

  // output register of the top, two records, with the pin behind it
  logic [127:0] out_data[$];
  longint      out_first[$];
  longint      place_first;
  bit          place_pending;
  bit          taken_next;
  bit          taken_line[$];
  int          taken_lag;

  // a DMA engine behind the output register, whose ready is its room two cycles before
  bit          dma_pattern;
  int          dma_level;
  bit          dma_room[$];
  bit          in_fire;
  bit          alloc_busy;
  plan_c       alloc_current;
  longint      accepted;
  longint      place_transfers;
  longint      first_accept;
  longint      last_accept;
  longint      event_count[8];
  bit          cpl_pending;
  longint      cpl_first;
  int          reset_edges;
  int          rise_edges;
  bit          in_reset;
  longint      alloc_issue_cycle;
  bit          judging;

  // descriptors in two of every three cycles, and the cycles in which one waits at in_ready
  bit          in_paced;
  longint      in_stalls;

  // rows freed and aborted records taken, one for each row that the sweep reads
  longint      freed_rows;
  longint      aborted_records;

  // sweep bubbles in a stream, cycles in which in_valid is high and in_ready low
  bit          bubble_watch;
  longint      bubble_last;
  bit          bubble_event;
  int          bubble_gaps[$];
  int          bubble_waits[$];
  bit          bubble_plain[$];

  // end records on their way to the cpl pins of the top
  logic [11:0] taken_queue[$];
  longint      taken_due[$];
  logic [11:0] taken_id;
  int          taken_percent;
  bit          taken_hold;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------- monitor

  function automatic void end_plan(logic [11:0] id, int kind);
    foreach (live[i]) begin
      if (live[i].known && live[i].id == id) begin
        live[i].ended = 1;
        live[i].end_kind = kind;
        live[i].end_cycle = cycle;
        finished.push_back(live[i]);
        live.delete(i);
        break;
      end
    end
  endfunction

  function automatic void on_range(logic [23:0] data);
    logic [11:0] id;
    int first;
    int last;
    id = {2'b00, data[9:0]};
    first = int'(data[16:10]);
    last = int'(data[23:17]);
    model.range(id, first, last, cycle);
    foreach (live[i]) begin
      if (live[i].known && live[i].id == id) begin
        live[i].ranges_seen++;
        if (live[i].mode == MODE_PROMPT || live[i].mode == MODE_RECOVER) begin
          for (int s = first; s <= last && s <= int'(live[i].last); s++) begin
            send_ids.push_back(id);
            send_queue.push_back(s);
          end
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      rise_edges = 0;
    end else begin
      reset_edges = 0;
      rise_edges++;
    end

    // the slice registers rst_n once, so the first edge after the rise still resets it
    in_reset = (!rst_n && reset_edges >= 3) || (rst_n && judging && rise_edges == 1);
    if (!rst_n && reset_edges == 3) begin
      judging = 1;
      model.clear();
      live.delete();
      finished.delete();
      alloc_queue.delete();
      send_queue.delete();
      send_ids.delete();
      out_data.delete();
      out_first.delete();
      taken_line.delete();
      foreach (free_rows[r]) begin
        free_rows[r] = 1;
      end
      alloc_busy = 0;
      place_pending = 0;
      cpl_pending = 0;
      taken_queue.delete();
      taken_due.delete();
    end
    if (!judging) begin
      in_fire = 0;
    end else begin
    if (in_reset) begin
      if (in_ready !== 1'b0 || place_valid !== 1'b0 || cpl_valid !== 1'b0 || range_valid !== 1'b0 ||
          alloc_ack !== 1'b0 || free_valid !== 1'b0) begin
        fail("the slice offers or accepts a transfer while in reset");
      end
    end
    for (int e = 0; e < 8; e++) begin
      if (events[e] === 1'b1 && rst_n) begin
        event_count[e]++;
      end
    end

    // the pin side of the output register
    if (dma_pattern) begin
      if (dma_level > 0 && rng.chance(dma_level > 4 ? 60 : 25)) begin
        dma_level--;
      end
      dma_room.push_back(dma_level < 6);
      if (dma_room.size() > 2) begin
        void'(dma_room.pop_front());
      end
      if (out_data.size() > 0 && dma_room[0]) begin
        model.placement(0, out_data.pop_front(), cycle + 1, out_first.pop_front());
        taken_next = 1;
        dma_level++;
      end
    end else if (out_data.size() > 0 && (!pin_hold && rng.chance(pin_percent))) begin
      model.placement(0, out_data.pop_front(), cycle + 1, out_first.pop_front());
      taken_next = 1;
    end
    if (place_valid === 1'b1) begin
      if (!place_pending) begin
        place_first = cycle;
      end
      if (place_ready) begin
        place_transfers++;
        out_data.push_back(place_data);
        out_first.push_back(place_first);
        place_pending = 0;
      end else begin
        place_pending = 1;
      end
    end else begin
      place_pending = 0;
    end

    if (cpl_valid === 1'b1) begin
      if (!cpl_pending) begin
        cpl_first = cycle;
      end
      if (cpl_ready) begin
        model.completion(cpl_data[10] ? 2 : 1, {2'b00, cpl_data[9:0]}, 16'h0, int'(cpl_data[12:11]), 32'h0, cpl_first);
        if (cpl_data[10]) begin
          aborted_records++;
        end
        end_plan({2'b00, cpl_data[9:0]}, cpl_data[10] ? 2 : 1);
        taken_queue.push_back({2'b00, cpl_data[9:0]});
        taken_due.push_back(cycle + 2);
        cpl_pending = 0;
      end else begin
        cpl_pending = 1;
      end
    end else begin
      cpl_pending = 0;
    end

    if (range_valid === 1'b1 && range_ready) begin
      on_range(range_data);
    end

    if (bubble_watch) begin
      if (range_valid === 1'b1 || cpl_valid === 1'b1 || free_valid === 1'b1 || alloc_ack === 1'b1) begin
        bubble_event = 1;
      end
      if (in_valid && in_ready === 1'b0) begin
        if (bubble_last >= 0) begin
          check_bubble_gap(bubble_last, cycle, bubble_event);
        end
        bubble_last = cycle;
        bubble_event = 0;
      end
    end
    if (model.free_slack > 0 || model.expire_slack > 0) begin
      model.check_late(cycle, 1);
    end

    // The top raises cpl_taken a cycle after the take at its cpl pins, and the quarantine counts
    // from the take.
    if (cpl_taken === 1'b1) begin
      model.taken(taken_id, cycle - 1);
    end

    if (free_valid === 1'b1) begin
      model.freed(0, int'(free_row), cycle);
      if (free_rows[free_row]) begin
        fail($sformatf("row %0d reported free while it was free", free_row));
      end
      free_rows[free_row] = 1;
      freed_rows++;
    end

    if (alloc_ack === 1'b1) begin
      if (!alloc_busy) begin
        fail("alloc_ack without an allocation");
      end else begin
        logic [11:0] id;
        int index;
        id = {2'b00, alloc_current.id[9:3], alloc_gen};
        index = int'(alloc_current.id[9:3]);
        if (model.known_gen[index] >= 0 && int'(alloc_gen) != (model.known_gen[index] + 1) % 8) begin
          fail($sformatf("row %0d allocated with generation %0d after %0d", index, alloc_gen, model.known_gen[index]));
        end
        model.known_gen[index] = int'(alloc_gen);
        alloc_current.id = id;
        alloc_current.known = 1;
        model.activate(id, alloc_current.base, alloc_current.last, alloc_current.timeout, 16'h0,
                       alloc_issue_cycle, cycle);
        model.find(id).watched = alloc_current.watched;
        alloc_busy = 0;
      end
    end

    if (in_valid && in_ready === 1'b0) begin
      in_stalls++;
    end
    in_fire = in_valid && in_ready === 1'b1;
    if (in_fire) begin
      descriptor_t d;
      d.lane = 0;
      d.id = in_data[11:0];
      d.segment = in_data[18:12];
      d.rbuf = in_data[82:19];
      d.cycle = cycle;
      model.descriptor(d);
      accepted++;
      if (first_accept < 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
    end
    end
  end

  // A row that needs a read gets a slot after SWEEP_WAIT cycles without one, so in a stream that
  // leaves no slot two bubbles are at least that far apart.
  function automatic void check_bubble_gap(longint previous, longint now, bit other_work);
    int gap;
    int low;
    int high;
    gap = int'(now - previous - 1);
    low = sweep_wait.lowest(previous, now);
    high = sweep_wait.highest(previous, now);
    bubble_gaps.push_back(gap);
    bubble_waits.push_back(low == high ? low : -1);
    bubble_plain.push_back(!other_work);
    if (gap < low) begin
      fail($sformatf("sweep bubble %0d cycles after the last, SWEEP_WAIT was at least %0d", gap + 1, low));
    end
  endfunction

  // segments named in a list such as "2 3 7" or "3 100-127", or all of them
  function automatic bit [127:0] missing_set(string text);
    bit [127:0] result;
    int value;
    int first;
    result = '0;
    if (text == "all") begin
      return '1;
    end
    value = 0;
    first = -1;
    for (int i = 0; i <= text.len(); i++) begin
      byte c;
      c = (i < text.len()) ? text[i] : " ";
      if (c >= "0" && c <= "9") begin
        value = value * 10 + int'(c - "0");
      end else if (c == "-") begin
        first = value;
        value = 0;
      end else begin
        for (int s = (first >= 0 ? first : value); s <= value; s++) begin
          result[s] = 1'b1;
        end
        first = -1;
        value = 0;
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- drivers

  function automatic bit random_descriptor(output logic [11:0] id, output logic [6:0] segment);
    plan_c p;
    int choice;
    int candidates[$];
    foreach (live[i]) begin
      if (live[i].known && live[i].to_send.size() > 0) begin
        candidates.push_back(i);
      end
    end
    choice = draining ? 100 : rng.range(0, 99);
    if (choice < 4 && finished.size() > 0) begin
      p = finished[rng.range(0, finished.size() - 1)];
      id = p.id;
      segment = 7'(rng.range(0, int'(p.last)));
      return 1;
    end
    if (choice < 7 && live.size() > 0 && live[0].known && !live[0].watched) begin
      id = {live[0].id[11:3], live[0].id[2:0] + 3'd4};
      segment = 7'(rng.range(0, 127));
      return 1;
    end
    if (choice < 11 && live.size() > 0) begin
      p = live[rng.range(0, live.size() - 1)];
      if (p.known && !p.watched && p.last < 127) begin
        id = p.id;
        segment = 7'(rng.range(int'(p.last) + 1, 127));
        return 1;
      end
    end
    if (choice < 20 && live.size() > 0) begin
      p = live[rng.range(0, live.size() - 1)];
      if (p.known && !p.watched) begin
        int s;
        s = rng.range(0, int'(p.last));
        if (p.sent[s]) begin
          id = p.id;
          segment = 7'(s);
          return 1;
        end
      end
    end
    if (candidates.size() == 0) begin
      return 0;
    end
    if (rng.chance(50)) begin
      p = live[candidates[candidates.size() - 1]];
    end else begin
      p = live[candidates[rng.range(0, candidates.size() - 1)]];
    end
    begin
      int pick;
      pick = rng.chance(70) ? 0 : rng.range(0, p.to_send.size() - 1);
      segment = 7'(p.to_send[pick]);
      p.to_send.delete(pick);
    end
    id = p.id;
    p.sent[segment] = 1;
    return 1;
  endfunction

  function automatic plan_c new_plan(logic [41:0] base, int last, int timeout, int mode);
    plan_c p;
    p = new();
    p.base = base;
    p.last = 7'(last);
    p.timeout = 14'(timeout);
    p.mode = mode;
    live.push_back(p);
    alloc_queue.push_back(p);
    return p;
  endfunction

  function automatic void new_random_plan();
    plan_c p;
    int last;
    int mode;
    int order[$];
    case (rng.range(0, 9))
      0, 1, 2, 3: last = rng.range(0, 7);
      4, 5, 6, 7: last = rng.range(8, 63);
      8: last = rng.range(64, 126);
      default: last = 127;
    endcase
    mode = rng.chance(70) ? MODE_PROMPT : (rng.chance(65) ? MODE_RECOVER : MODE_LOST);
    p = new_plan({rng.next()[9:0], rng.next()}, last, rng.range(timeout_low, timeout_high), mode);
    for (int s = 0; s <= last; s++) begin
      order.push_back(s);
    end
    order.shuffle();
    foreach (order[i]) begin
      if (mode != MODE_PROMPT && (i == 0 || rng.chance(8))) begin
        continue;
      end
      p.to_send.push_back(order[i]);
    end
  endfunction

  // the next free row at or after the pointer, as the top gives them out
  function automatic int next_free_row();
    for (int k = 0; k < ROWS; k++) begin
      int row;
      row = (row_pointer + k) % ROWS;
      if (free_rows[row]) begin
        row_pointer = (row + 1) % ROWS;
        return row;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (in_valid && in_fire) begin
      in_valid = 1'b0;
    end
    in_fire = 0;
    if (!rst_n) begin
      in_valid = 1'b0;
    end else if (!in_valid && !(in_paced && cycle % 3 == 2)) begin
      logic [11:0] id;
      logic [6:0] segment;
      bit have;
      have = 0;
      if (send_queue.size() > 0) begin
        id = send_ids.pop_front();
        segment = 7'(send_queue.pop_front());
        have = 1;
      end else if (random_traffic && rng.chance(in_rate)) begin
        have = random_descriptor(id, segment);
      end
      if (have) begin
        rbuf_count++;
        in_data = {rng.next(), 32'(rbuf_count), segment, id};
        in_valid = 1'b1;
      end
    end

    alloc_valid = 1'b0;
    if (rst_n && !alloc_busy) begin
      if (alloc_queue.size() == 0 && random_alloc && allocs_left > 0 && live.size() < alloc_cap && rng.chance(30)) begin
        new_random_plan();
        allocs_left--;
      end
      if (alloc_queue.size() > 0) begin
        int row;
        row = next_free_row();
        if (row >= 0) begin
          plan_c p;
          p = alloc_queue.pop_front();
          free_rows[row] = 0;
          p.id = {2'b00, 7'(row), 3'b000};
          alloc_current = p;
          alloc_busy = 1;
          alloc_issue_cycle = cycle + 1;
          alloc_valid = 1'b1;
          alloc_row = 7'(row);
          alloc_base = p.base;
          alloc_last = p.last;
          alloc_timeout = p.timeout;
        end
      end
    end

    place_ready = out_data.size() < 2 && rst_n;

    // A DMA side with more ready latency confirms each take later.
    taken_line.push_back(taken_next);
    taken_next = 0;
    while (taken_line.size() > taken_lag) begin
      void'(taken_line.pop_front());
    end
    place_taken = taken_line.size() == taken_lag ? taken_line[0] : 1'b0;
    cpl_taken = 1'b0;
    if (rst_n && taken_queue.size() > 0 && taken_due[0] <= cycle && !taken_hold && rng.chance(taken_percent)) begin
      taken_id = taken_queue.pop_front();
      void'(taken_due.pop_front());
      cpl_taken = 1'b1;
      cpl_taken_row = taken_id[9:3];
    end
    cpl_ready = !cpl_hold && rng.chance(cpl_percent);
    range_ready = !range_hold && rng.chance(range_percent);

    tick = 1'b0;
    if (rst_n && tick_enable) begin
      tick_count++;
      if (tick_count >= tick_period) begin
        tick_count = 0;
        tick = 1'b1;
        ticks++;
      end
    end
  end

  // ---------------------------------------------------------------- sequences

  class bench_c;

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_known(plan_c p);
      int guard;
      guard = 0;
      while (!p.known) begin
        @(posedge clk);
        guard++;
        if (guard > 100000) begin
          fail("allocation never acknowledged");
        end
      end
    endtask

    task wait_ended(plan_c p, int limit);
      int guard;
      guard = 0;
      while (!p.ended) begin
        @(posedge clk);
        guard++;
        if (guard > limit) begin
          fail($sformatf("request %s never ended", id_text(p.id)));
        end
      end
    endtask

    function void send(plan_c p, int segment);
      send_ids.push_back(p.id);
      send_queue.push_back(segment);
      p.sent[segment] = 1;
    endfunction

    function void send_id(logic [11:0] id, int segment);
      send_ids.push_back(id);
      send_queue.push_back(segment);
    endfunction

    task wait_sent();
      while (send_queue.size() > 0 || in_valid) begin
        @(posedge clk);
      end
    endtask

    task configure(int period, int quarantine, int rearm, int max_reissue, int sweep_wait);
      @(negedge clk);
      tick_period = period;
      tick_count = 0;
      set_quarantine(quarantine);
      set_rearm(rearm);
      set_max_reissue(max_reissue);
      set_sweep_wait(sweep_wait);
      model.tick_cycles = period;
      model.tick_cycles_max = period;
      model.timing_valid = 1;
      model.ranges_at_slice = 1;
      tick_enable = 1;
    endtask

    // Settings are driven at the falling edge, the slice registers them at the next rising one,
    // and logic behind that register uses them from the edge after.
    function void set_quarantine(int value);
      cfg_quarantine = 14'(value);
      model.quarantine.write(value, cycle + 1, cycle + 2);
    endfunction

    function void set_rearm(int value);
      cfg_rearm = 14'(value);
      model.rearm.write(value, cycle + 1, cycle + 2);
    endfunction

    function void set_max_reissue(int value);
      cfg_max_reissue = 2'(value);
      model.max_reissue.write(value, cycle + 1, cycle + 2);
    endfunction

    function void set_sweep_wait(int value);
      cfg_sweep_wait = 8'(value);
      sweep_wait.write(value, cycle + 1, cycle + 2);
    endfunction

    task defaults();
      random_traffic = 0;
      draining = 0;
      in_rate = 60;
      random_alloc = 0;
      allocs_left = 0;
      alloc_cap = 20;
      timeout_low = 30;
      timeout_high = 120;
      pin_percent = 100;
      pin_hold = 0;
      cpl_percent = 100;
      cpl_hold = 0;
      taken_percent = 100;
      taken_hold = 0;
      range_percent = 100;
      range_hold = 0;
    endtask

    task reset_slice(int length);
      @(negedge clk);
      rst_n = 1'b0;
      random_traffic = 0;
      random_alloc = 0;
      tick_enable = 0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
      row_pointer = 0;
      repeat (4) @(negedge clk);
    endtask

    task drain(string when, int limit);
      int guard;
      int quiet;
      string names [8];
      longint expected [8];
      random_alloc = 0;
      draining = 1;
      pin_hold = 0;
      pin_percent = 100;
      cpl_hold = 0;
      cpl_percent = 100;
      taken_hold = 0;
      taken_percent = 100;
      range_hold = 0;
      range_percent = 100;
      guard = 0;
      quiet = 0;
      while (quiet < ROWS * (int'(cfg_sweep_wait) + 2) + 300) begin
        bit busy;
        @(posedge clk);
        busy = in_valid || send_queue.size() > 0 || place_valid || out_data.size() > 0 || cpl_valid ||
               range_valid || alloc_busy || alloc_queue.size() > 0 || live.size() > 0 || taken_queue.size() > 0;
        quiet = busy ? 0 : quiet + 1;
        guard++;
        if (guard > limit) begin
          fail($sformatf("%s: never drained, %0d requests open", when, live.size()));
        end
      end
      random_traffic = 0;
      draining = 0;
      names = '{"descriptor", "duplicate", "stale", "out of range", "done", "aborted", "expiry", "range"};
      expected = '{model.count_descriptors, model.count_duplicates, model.count_stale, model.count_out_of_range,
                   model.count_done, model.count_aborted, model.count_expiries, model.count_ranges};
      for (int e = 0; e < 8; e++) begin
        if (event_count[e] != expected[e]) begin
          fail($sformatf("%s: %0d %s events, the scoreboard counted %0d", when, event_count[e], names[e], expected[e]));
        end
      end
      model.finish(1);
    endtask

    // one descriptor per cycle on a single request
    task test_workload();
      plan_c p[$];
      real rate;
      configure(800, 0, 1000, 3, 16);
      for (int i = 0; i < 6; i++) begin
        plan_c q;
        q = new_plan({rng.next()[9:0], rng.next()}, 127, 16000, MODE_DIRECTED);
        p.push_back(q);
      end
      foreach (p[i]) begin
        wait_known(p[i]);
      end
      first_accept = -1;
      accepted = 0;
      model.measure_latency = 1;
      foreach (p[i]) begin
        int order[$];
        for (int s = 0; s < 128; s++) begin
          order.push_back(s);
        end
        if (i % 2 == 1) begin
          order.shuffle();
        end
        foreach (order[s]) begin
          send(p[i], order[s]);
        end
      end
      wait_sent();
      rate = real'(accepted) / (real'(last_accept - first_accept + 1) * period_ns);
      drain("workload", 20000);
      $display("workload: %0d descriptors in %0d cycles, latency %0d to %0d cycles", accepted,
               last_accept - first_accept + 1, model.min_latency, model.max_latency);
      $display("FIGURE descriptor_rate_gps %0.3f", rate);
      $display("FIGURE max_latency_cycles %0d", model.max_latency);
      // the top adds its lane, crossbar and output registers to these
      if (model.max_latency != 4 || model.min_latency != 4) begin
        fail($sformatf("slice latency ranged %0d to %0d cycles, the pipeline table gives 4", model.min_latency,
                       model.max_latency));
      end
      if (rate < 0.8 * 1.25 / period_ns - 0.0005) begin
        fail($sformatf("sustained rate %0.3f G descriptors/s, expected one per cycle", rate));
      end
    endtask

    task test_random(int count, bit stress);
      configure(8, 3, 20, rng.range(1, 3), rng.range(0, 20));
      allocs_left = count;
      random_alloc = 1;
      random_traffic = 1;
      in_rate = stress ? 85 : 60;
      if (stress) begin
        pin_percent = 50;
        cpl_percent = 50;
        taken_percent = 10;
        range_percent = 40;
      end
      while (allocs_left > 0) begin
        @(posedge clk);
      end
      drain(stress ? "stress" : "random", 300000);
      $display("random: %0d descriptors, %0d done, %0d aborted, %0d ranges", model.count_descriptors,
               model.count_done, model.count_aborted, model.count_ranges);
    endtask

    // duplicate and out-of-range right behind the completing segment, row reused at once
    task test_duplicates();
      plan_c a;
      plan_c b;
      logic [11:0] old_id;
      configure(8, 0, 6, 1, 2);
      for (int round = 0; round < 6; round++) begin
        a = new_plan(42'h3FF_FFFF_FFF0 + 42'(round), 5, 16000, MODE_DIRECTED);
        wait_known(a);
        for (int s = 0; s < 5; s++) begin
          send(a, s);
        end
        wait_sent();
        wait_cycles(round);
        case (round % 3)
          0: begin
            send(a, 5);
            send(a, 5);
            send(a, 6);
          end
          1: begin
            send(a, 5);
            send(a, 6);
            send(a, 5);
          end
          default: begin
            send(a, 5);
            send(a, 5);
            send(a, 5);
          end
        endcase
        wait_ended(a, 2000);
        old_id = a.id;

        // the freed row goes straight to the next request
        while (free_rows[old_id[9:3]] == 0) begin
          @(posedge clk);
        end
        row_pointer = int'(old_id[9:3]);
        b = new_plan(42'hB000, 3, 10, MODE_RECOVER);
        wait_known(b);
        if (b.id[9:3] != old_id[9:3]) begin
          fail("bench did not reuse the row");
        end
        send_id(old_id, 5);
        send(b, 0);
        send(b, 1);
        send(b, 3);
        wait_ended(b, 20000);
        send_id(old_id, 2);
        send_id(b.id, 2);
      end
      drain("duplicates", 50000);
    endtask

    // final segment in each cycle around the sweep's last-expiry visit; fresh row expiry
    task test_sweep();
      int outcomes [2];
      plan_c p;
      plan_c c;
      configure(200, 0, 4, 0, 2);
      outcomes = '{0, 0};
      for (int k = 0; k < 40; k++) begin
        int row;
        while (tick !== 1'b1) begin
          @(posedge clk);
        end
        wait_cycles(2);
        p = new_plan(42'(k * 4096), 3, 1, MODE_DIRECTED);
        wait_known(p);
        row = int'(p.id[9:3]);
        for (int s = 0; s < 3; s++) begin
          send(p, s);
        end
        while (tick !== 1'b1) begin
          @(posedge clk);
        end
        // the pass starts at this tick and reaches the row some cycles later
        wait_cycles(row + k - 12);
        send(p, 3);
        wait_ended(p, 2000);
        outcomes[p.end_kind - 1]++;
      end
      $display("sweep: %0d done, %0d aborted", outcomes[0], outcomes[1]);
      if (outcomes[0] == 0 || outcomes[1] == 0) begin
        fail("the final segments missed the sweep's visit on one side");
      end

      // a request lacking only segment 7 completes while its ranges are held
      configure(8, 40, 1, 1, 2);
      c = new_plan(42'h7_0000, 20, 10, MODE_DIRECTED);
      wait_known(c);
      for (int s = 0; s <= 20; s++) begin
        if (s != 7) begin
          send(c, s);
        end
      end
      range_hold = 1;
      while (!range_valid) begin
        @(posedge clk);
      end
      wait_cycles(40);
      send(c, 7);
      wait_ended(c, 2000);
      if (c.end_kind != 1) begin
        fail("request lacking segment 7 did not complete");
      end
      wait_cycles(40);
      range_hold = 0;
      wait_cycles(60 * 8);

      // a reused row that sees no descriptor expires with every segment missing
      configure(8, 0, 4, 1, 2);
      row_pointer = int'(c.id[9:3]);
      while (!free_rows[c.id[9:3]]) begin
        @(posedge clk);
      end
      p = new_plan(42'h8_0000, 30, 5, MODE_LOST);
      wait_known(p);
      if (p.id[9:3] != c.id[9:3]) begin
        fail("bench did not reuse the row");
      end
      wait_ended(p, 20000);
      drain("sweep", 50000);
    endtask

    // many rows expiring while ranges are held, one row streamed back to back
    task test_expiry();
      plan_c heavy[$];
      plan_c stream;
      longint start;
      longint count;
      configure(8, 2, 40, 1, 2);
      for (int i = 0; i < 5; i++) begin
        plan_c p;
        p = new_plan(42'h40_0000 * i, 127, 15, i % 2 == 0 ? MODE_RECOVER : MODE_LOST);
        heavy.push_back(p);
      end
      stream = new_plan(42'h11_0000, 127, 16000, MODE_DIRECTED);
      range_hold = 1;
      foreach (heavy[i]) begin
        wait_known(heavy[i]);
        for (int s = 0; s < 128; s += 2) begin
          send(heavy[i], s);
        end
      end
      wait_known(stream);
      wait_sent();
      start = cycle;
      count = accepted;
      for (int round = 0; round < 6; round++) begin
        for (int s = 0; s < 127; s++) begin
          send(stream, (round % 2 == 0) ? s : 126 - s);
        end
      end
      wait_sent();
      count = accepted - count;
      $display("expiry: %0d stream descriptors in %0d cycles with ranges held", count, cycle - start);
      if (real'(count) < 0.9 * real'(cycle - start)) begin
        fail($sformatf("descriptors stalled while ranges were held: %0d in %0d cycles", count, cycle - start));
      end

      // the same with placement back-pressure
      pin_percent = 50;
      for (int s = 0; s < 127; s++) begin
        send(stream, s);
      end
      wait_sent();
      pin_percent = 100;
      range_hold = 0;
      foreach (heavy[i]) begin
        wait_ended(heavy[i], 100000);
      end
      send(stream, 127);
      drain("expiry", 100000);
      sweep_zero_latency();
      sweep_zero_reads();
    endtask

    // Rows 0 to 119 active and SWEEP_WAIT 0, with descriptors to rows 100 to 119 in two of every
    // three cycles. Each row that the sweep reads may hold S3 to S5 for one cycle, and the top
    // adds 3 cycles to the slice's 4, so the interface's bound of 9 leaves the slice 6 cycles. The
    // sweep takes at most one slot in 4 cycles.
    task sweep_zero_latency();
      plan_c active[$];
      longint start;
      longint stalls;
      longint cycles;
      configure(2, 0, 1000, 0, 0);
      foreach (free_rows[row]) begin
        while (!free_rows[row]) begin
          @(posedge clk);
        end
      end
      row_pointer = 0;
      for (int i = 0; i < 120; i++) begin
        active.push_back(new_plan(42'(i) << 24, 127, 11000, MODE_DIRECTED));
      end
      foreach (active[i]) begin
        wait_known(active[i]);
      end

      model.measure_latency = 1;
      model.max_latency = 0;
      model.min_latency = 1000000;
      model.latency_counts.delete();
      in_paced = 1;
      for (int k = 0; k < 3000; k++) begin
        send(active[100 + k % 20], rng.range(0, 127));
      end
      start = cycle;
      stalls = in_stalls;
      wait_sent();
      cycles = cycle - start;
      stalls = in_stalls - stalls;
      in_paced = 0;
      wait_cycles(20);
      model.measure_latency = 0;
      $display("SWEEP_WAIT 0 latency: %0d descriptors in %0d cycles, %0d stalls, latency %0d to %0d cycles (%s)",
               3000, cycles, stalls, model.min_latency, model.max_latency, model.latency_text());
      if (model.max_latency > 6) begin
        fail($sformatf("SWEEP_WAIT 0: a descriptor took %0d cycles to its placement record, the slice's share of the bound is 6 (%s)",
                       model.max_latency, model.latency_text()));
      end
      if (real'(stalls) > real'(cycles) / 4.0 + 2.0) begin
        fail($sformatf("SWEEP_WAIT 0: descriptors waited at in_ready in %0d of %0d cycles, the sweep may take one slot in 4",
                       stalls, cycles));
      end

      // MAX_REISSUE 0 aborts every row at its deadline
      foreach (active[i]) begin
        wait_ended(active[i], 40000);
      end
      drain("sweep wait 0 latency", 100000);
    endtask

    // At SWEEP_WAIT 0, one stale descriptor a cycle to rows 60, 61 and 62 in turn, while every other
    // row is aborted at its first visit, freed at the next and given out again at once. Every read
    // of the sweep then shows as an aborted record or a freed row, and in C every cycle in which
    // in_ready holds a descriptor back must come with one.
    task sweep_zero_reads();
      plan_c stream[3];
      longint start;
      longint stalls;
      longint reads;
      longint cycles;
      configure(2, 0, 1000, 0, 0);
      foreach (free_rows[row]) begin
        while (!free_rows[row]) begin
          @(posedge clk);
        end
      end
      row_pointer = 60;
      foreach (stream[i]) begin
        stream[i] = new_plan(42'h7_0000_0000 + (42'(i) << 20), 0, 16000, MODE_DIRECTED);
      end
      for (int i = 0; i < ROWS - 3; i++) begin
        void'(new_plan(42'h8_0000_0000 + (42'(i) << 20), 0, 0, MODE_DIRECTED));
      end
      foreach (stream[i]) begin
        wait_known(stream[i]);
      end

      // stale descriptors, since each carries the row's generation plus 4
      for (int k = 0; k < 12000; k++) begin
        logic [11:0] id;
        id = stream[k % 3].id;
        send_id({id[11:3], id[2:0] + 3'd4}, k % 128);
      end
      for (int k = 0; k < 1500; k++) begin
        give_out_freed();
      end

      start = cycle;
      stalls = in_stalls;
      reads = freed_rows + aborted_records;
      while (send_queue.size() > 200) begin
        give_out_freed();
      end
      cycles = cycle - start;
      stalls = in_stalls - stalls;
      reads = freed_rows + aborted_records - reads;
      $display("SWEEP_WAIT 0 reads: %0d cycles, %0d with a descriptor held at in_ready, %0d rows read (freed or aborted)",
               cycles, stalls, reads);
      if (stepping == "C" && stalls > reads + 2) begin
        fail($sformatf("SWEEP_WAIT 0: in_ready held a descriptor back in %0d cycles while the sweep read %0d rows, the pipeline held still without a read",
                       stalls, reads));
      end
      if (real'(stalls) > real'(cycles) / 4.0 + 2.0) begin
        fail($sformatf("SWEEP_WAIT 0: descriptors waited at in_ready in %0d of %0d cycles, the sweep may take one slot in 4",
                       stalls, cycles));
      end

      wait_sent();
      foreach (stream[i]) begin
        send(stream[i], 0);
      end
      drain("sweep wait 0 reads", 100000);
    endtask

    // a new request for a row that the slice reported free, timeout 0
    task give_out_freed();
      @(posedge clk);
      if (alloc_queue.size() == 0 && !alloc_busy) begin
        foreach (free_rows[row]) begin
          if (free_rows[row]) begin
            void'(new_plan(42'h9_0000_0000 + (42'(rbuf_count) << 12), 0, 0, MODE_DIRECTED));
            break;
          end
        end
      end
    endtask

    // time base wrap with the longest and shortest timeouts
    task test_wrap();
      plan_c group[$];
      int timeouts[$];
      configure(1, 0, 8000, 1, 2);
      while (ticks < 30000) begin
        @(posedge clk);
      end
      timeouts = '{5000, 16383};
      wrap_group(group, timeouts);
      while (ticks < 32700) begin
        @(posedge clk);
      end
      timeouts = '{1, 2, 8191};
      wrap_group(group, timeouts);
      while (ticks < 32768 + 5) begin
        @(posedge clk);
      end
      timeouts = '{1, 5000};
      wrap_group(group, timeouts);
      foreach (group[i]) begin
        wait_ended(group[i], 100000);
        if (group[i].ranges_seen == 0) begin
          fail($sformatf("request %s ended without an expiry", id_text(group[i].id)));
        end
      end
      drain("wrap", 100000);
    endtask

    task wrap_group(inout plan_c group[$], input int timeouts[$]);
      foreach (timeouts[i]) begin
        plan_c p;
        p = new_plan(42'(rng.next()), 3, timeouts[i], timeouts[i] == 1 && group.size() < 4 ? MODE_LOST : MODE_RECOVER);
        wait_known(p);
        for (int s = 0; s < 3; s++) begin
          send(p, s);
        end
        group.push_back(p);
      end
    endtask

    // done and aborted records wait for place_taken of the request's placements
    task test_order();
      plan_c p;
      configure(8, 0, 20, 0, 4);
      p = new_plan(42'h1234_5678, 9, 16000, MODE_DIRECTED);
      wait_known(p);
      for (int s = 0; s < 9; s++) begin
        send(p, s);
      end
      wait_sent();
      wait_cycles(10);
      pin_hold = 1;
      send(p, 0);
      send(p, 1);
      send(p, 9);
      wait_sent();
      wait_cycles(200);
      if (p.ended) begin
        fail("done record left while its last placement was held");
      end
      pin_hold = 0;
      wait_ended(p, 2000);

      // the row stays ended until the top has taken the done record
      taken_hold = 1;
      wait_cycles(2 * ROWS * 6 + 200);
      if (free_rows[p.id[9:3]]) begin
        fail("row freed while its done record had not been taken at the cpl pins");
      end
      taken_hold = 0;
      while (!free_rows[p.id[9:3]]) begin
        @(posedge clk);
      end

      p = new_plan(42'h2_0000_0000, 9, 12, MODE_DIRECTED);
      wait_known(p);
      pin_hold = 1;
      for (int s = 0; s < 4; s++) begin
        send(p, s);
      end
      wait_sent();
      wait_cycles(12 * 8 + 2 * ROWS * 6 + 200);
      if (p.ended) begin
        fail("aborted record left while placements of its request were held");
      end
      pin_hold = 0;
      wait_ended(p, 3000);
      if (p.end_kind != 2) begin
        fail("request that expired with MAX_REISSUE 0 was not aborted");
      end

      // completion back-pressure stalls the slice, nothing is lost
      cpl_hold = 1;
      random_alloc = 1;
      random_traffic = 1;
      allocs_left = 60;
      alloc_cap = 40;
      wait_cycles(1500);
      cpl_hold = 0;
      while (allocs_left > 0) begin
        @(posedge clk);
      end
      drain("order", 100000);
    endtask

    // every row lives twice: aborted after one expiry, then reused and done after one expiry
    task test_rows();
      plan_c lives[$];
      plan_c stream;
      plan_c waiting;
      longint start;
      configure(8, 0, 1, 1, 2);
      taken_hold = 1;
      for (int row = 0; row < ROWS; row++) begin
        lives.push_back(new_plan(42'(row) << 20, 1, 1, MODE_DIRECTED));
      end
      foreach (lives[i]) begin
        wait_known(lives[i]);
        send(lives[i], 1);
      end
      // one expiry gives 0..0, and in A also 2..127
      foreach (lives[i]) begin
        wait_ended(lives[i], 20000);
        if (lives[i].end_kind != 2 || lives[i].ranges_seen != (clipped_ranges ? 1 : 2)) begin
          fail($sformatf("%s ended with kind %0d after %0d ranges, not aborted after one expiry",
                         id_text(lives[i].id), lives[i].end_kind, lives[i].ranges_seen));
        end
        send(lives[i], 0);
      end
      wait_sent();

      // no row may leave the ended state before its record is taken at the cpl pins
      wait_cycles(2 * ROWS * 6);
      taken_hold = 0;
      lives.delete();
      set_rearm(1000);
      for (int row = 0; row < ROWS; row++) begin
        lives.push_back(new_plan((42'(row) << 20) + 42'h8_0000, 1, 1, MODE_DIRECTED));
      end
      foreach (lives[i]) begin
        wait_known(lives[i]);
      end
      foreach (lives[i]) begin
        while (lives[i].ranges_seen == 0 && !lives[i].ended) begin
          @(posedge clk);
        end
        send(lives[i], 1);
        send(lives[i], 0);
      end
      foreach (lives[i]) begin
        wait_ended(lives[i], 20000);
      end

      // Each row in turn is done, freed and reused with no other row written or freed in between,
      // so nothing pending from its first life can hide behind another row's update.
      configure(8, 0, 1000, 1, 2);
      for (int row = 0; row < ROWS; row++) begin
        plan_c first;
        plan_c second;
        row_pointer = row;
        first = new_plan(42'(row) << 12, 0, 16000, MODE_DIRECTED);
        wait_known(first);
        send(first, 0);
        wait_ended(first, 2000);
        while (!free_rows[row]) begin
          @(posedge clk);
        end
        row_pointer = row;
        second = new_plan(42'(row) << 14, 1, 16000, MODE_DIRECTED);
        wait_known(second);
        if (int'(second.id[9:3]) != row) begin
          fail($sformatf("bench did not reuse row %0d", row));
        end
        send(second, 1);
        wait_sent();
        wait_cycles(8);
        send(second, 0);
        wait_ended(second, 2000);
        while (!free_rows[row]) begin
          @(posedge clk);
        end
      end

      // A stream of duplicates on one row must not keep the sweep from other rows, since only a
      // descriptor to the swept row puts it off.
      configure(8, 0, 1000, 3, 2);
      stream = new_plan(42'h5_0000, 127, 16000, MODE_DIRECTED);
      wait_known(stream);
      waiting = new_plan(42'h6_0000, 3, 1, MODE_DIRECTED);
      wait_known(waiting);
      start = cycle;
      for (int k = 0; k < 3000; k++) begin
        send(stream, k % 4);
      end
      while (send_queue.size() > 1000) begin
        @(posedge clk);
      end
      if (waiting.ranges_seen == 0) begin
        fail($sformatf("no range of an expired row in %0d cycles of descriptors to another row", cycle - start));
      end
      wait_sent();
      for (int s = 0; s < 4; s++) begin
        send(waiting, s);
      end
      wait_ended(waiting, 2000);

      // The same for an abort: the sweep waits only for a descriptor in S5 that writes the
      // bitmap, and none of the duplicates does.
      @(negedge clk);
      set_max_reissue(0);
      waiting = new_plan(42'h7_0000, 3, 1, MODE_DIRECTED);
      wait_known(waiting);
      start = cycle;
      for (int k = 0; k < 3000; k++) begin
        send(stream, k % 4);
      end
      while (send_queue.size() > 1000) begin
        @(posedge clk);
      end
      if (!waiting.ended) begin
        fail($sformatf("no abort of an expired row in %0d cycles of duplicates to another row", cycle - start));
      end
      for (int s = 4; s < 128; s++) begin
        send(stream, s);
      end
      drain("rows", 100000);
    endtask

    // slice reset in mid-traffic, with a descriptor waiting from the rise and an allocation in the
    // first cycle after the reset
    task test_reset();
      plan_c p;
      longint rise_cycle;
      configure(8, 2, 20, 1, 4);
      random_alloc = 1;
      random_traffic = 1;
      allocs_left = 1000;
      wait_cycles(1200);
      @(negedge clk);
      rst_n = 1'b0;
      random_traffic = 0;
      random_alloc = 0;
      tick_enable = 0;
      repeat (6 + rng.range(0, 4)) @(negedge clk);
      rst_n = 1'b1;
      row_pointer = 0;
      for (int e = 0; e < 8; e++) begin
        event_count[e] = 0;
      end
      rise_cycle = cycle;
      rbuf_count++;
      in_data = {rng.next(), 32'(rbuf_count), 7'd0, 12'h008};
      in_valid = 1'b1;
      @(posedge clk);
      p = new_plan(42'h2_0000, 2, 300, MODE_DIRECTED);
      wait_known(p);
      if (alloc_issue_cycle != rise_cycle + 2) begin
        fail($sformatf("bench sent the first allocation %0d cycles after the reset", alloc_issue_cycle - rise_cycle));
      end
      send(p, 2);
      send(p, 0);
      send(p, 1);
      wait_ended(p, 5000);

      // generations restart at 0 and every other row is free, so these are all stale
      for (int row = 1; row < ROWS; row++) begin
        send_id({2'b00, 7'(row), 3'd0}, row % 128);
      end
      configure(8, 2, 20, 1, 4);
      ticks = 0;
      random_alloc = 1;
      random_traffic = 1;
      allocs_left = 60;
      while (allocs_left > 0) begin
        @(posedge clk);
      end
      drain("reset", 100000);
    endtask

    // The expiries of the interface's examples: A runs the last range to segment 127, and B and
    // C clip every range at the request's last segment.
    task test_clip();
      int lasts[$];
      string missing[$];
      string in_a[$];
      string in_b[$];
      plan_c p[$];
      configure(8, 0, 6, 2, 2);
      lasts = '{9, 9, 9, 40, 127, 127, 0, 127, 0};
      missing = '{"5", "2 3 7", "8 9", "all", "3 100-127", "all", "all", "127", "all"};
      in_a = '{"5..5 10..127", "2..3 7..7 10..127", "8..127", "0..127", "3..3 100..127", "0..127", "0..127", "127..127", "0..127"};
      in_b = '{"5..5", "2..3 7..7", "8..9", "0..40", "3..3 100..127", "0..127", "0..0", "127..127", "0..0"};
      foreach (lasts[i]) begin
        plan_c q;
        bit [127:0] absent;
        q = new_plan(42'(i) << 32, lasts[i], 3 + i, MODE_DIRECTED);
        wait_known(q);
        absent = missing_set(missing[i]);
        for (int s = 0; s <= lasts[i]; s++) begin
          if (!absent[s]) begin
            send(q, s);
          end
        end
        p.push_back(q);
      end
      foreach (p[i]) begin
        request_c r;
        wait_ended(p[i], 20000);
        r = model.find(p[i].id);
        for (int g = 0; g < 2; g++) begin
          string seen;
          string expected;
          seen = model.group_text(r, g);
          expected = clipped_ranges ? in_b[i] : in_a[i];
          $display("clip: last %0d, missing %s, expiry %0d: %s", lasts[i], missing[i], g + 1, seen);
          if (seen != expected) begin
            fail($sformatf("last segment %0d, missing %s: expiry %0d gave %s, the %s stepping gives %s", lasts[i],
                           missing[i], g + 1, seen, stepping, expected));
          end
        end
        if (p[i].end_kind != 2) begin
          fail($sformatf("request %s did not abort after two expiries", id_text(p[i].id)));
        end
      end
      drain("clip", 50000);
    endtask

    // Placement back-pressure from a DMA side with two cycles of ready latency. Its ready shows
    // the room in its buffer two cycles earlier, and each take reaches place_taken a cycle later
    // than the top's output register gives it. While the DMA side holds its ready low, the slice
    // keeps at most 4 records in its placement FIFO in A and 3 in B and C. The descriptors that the
    // stalled pipeline holds besides are counted under completion back-pressure, which stops the
    // same pipeline with the placement FIFO empty. SWEEP_WAIT is at its longest, so that no
    // sweep bubble leaves a hole in the pipeline when it stops.
    task test_ready_latency();
      plan_c single[$];
      plan_c stream;
      longint pipeline;
      longint held;
      int expected;
      configure(8, 2, 20, 2, 255);
      for (int i = 0; i < 40; i++) begin
        single.push_back(new_plan(42'(i) << 30, 0, 16000, MODE_DIRECTED));
      end
      stream = new_plan(42'h3F_0000_0000, 127, 16000, MODE_DIRECTED);
      foreach (single[i]) begin
        wait_known(single[i]);
      end
      wait_known(stream);

      // completion back-pressure: each descriptor ends a request
      cpl_hold = 1;
      foreach (single[i]) begin
        send(single[i], 0);
      end
      held_after_stall(pipeline);
      cpl_hold = 0;
      foreach (single[i]) begin
        wait_ended(single[i], 5000);
      end

      // placement back-pressure: the DMA side takes nothing
      pin_hold = 1;
      for (int s = 0; s < 40; s++) begin
        send(stream, s);
      end
      held_after_stall(held);
      expected = placement_fifo_records();
      $display("ready latency: %0d descriptors held under completion back-pressure, %0d under placement back-pressure",
               pipeline, held);
      if (held - pipeline != expected) begin
        fail($sformatf("the slice kept %0d records in its placement FIFO while place_ready was low, the %s stepping keeps %0d",
                       held - pipeline, stepping, expected));
      end

      // the DMA side with its latency takes the rest, then random traffic against it
      @(negedge clk);
      set_sweep_wait(4);
      taken_lag = 2;
      dma_pattern = 1;
      pin_hold = 0;
      for (int s = 40; s < 128; s++) begin
        send(stream, s);
      end
      wait_ended(stream, 20000);
      timeout_low = 40;
      timeout_high = 200;
      alloc_cap = 12;
      allocs_left = 150;
      random_alloc = 1;
      random_traffic = 1;
      in_rate = 90;
      while (allocs_left > 0) begin
        @(posedge clk);
      end
      drain("ready latency", 200000);
      dma_pattern = 0;
      taken_lag = 1;
    endtask

    // descriptors taken and not yet out on the place port, once in_ready has stayed low
    task held_after_stall(output longint held);
      int low_cycles;
      int guard;
      low_cycles = 0;
      guard = 0;
      while (low_cycles < 40) begin
        @(posedge clk);
        low_cycles = (in_valid && in_ready === 1'b0) ? low_cycles + 1 : 0;
        guard++;
        if (guard > 5000) begin
          fail("in_ready never stayed low under back-pressure");
        end
      end
      held = accepted - place_transfers;
    endtask

    // Settings written while requests arrive, expire, reissue, abort and sit in quarantine. The
    // scoreboard takes each value that was possibly in force while the slice could have read it,
    // and only the new one once the slice must have it.
    task test_settings();
      int reissue_values[$];
      int rearm_values[$];
      int quarantine_values[$];
      configure(32, 40, 30, 2, 1);

      // A pass takes at most ROWS x (SWEEP_WAIT + 4) cycles plus its ranges. A row freed or
      // expired late waits for two visits, and a stale descriptor to it can cost one pass more.
      model.free_slack = 3 * (ROWS * 5 + 32) + 600;
      model.expire_slack = 3 * (ROWS * 5 + 32) + 600;
      timeout_low = 4;
      timeout_high = 40;
      alloc_cap = 16;
      allocs_left = 600;
      random_alloc = 1;
      random_traffic = 1;
      in_rate = 50;
      reissue_values = '{3, 1, 0, 2, 3, 1, 2, 0};
      rearm_values = '{120, 4, 30, 120, 4, 60, 4, 30};
      quarantine_values = '{150, 2, 0, 150, 40, 2, 150, 0};
      for (int change = 0; change < 24; change++) begin
        for (int k = 0; k < 3; k++) begin
          watched_request(rng.range(0, 20), rng.range(2, 24));
        end
        wait_cycles(rng.range(900, 1800));
        @(negedge clk);
        case (change % 3)
          0: set_max_reissue(reissue_values[change / 3]);
          1: set_rearm(rearm_values[change / 3]);
          default: set_quarantine(quarantine_values[change / 3]);
        endcase
      end
      @(negedge clk);
      set_rearm(10);
      @(negedge clk);
      set_max_reissue(1);
      drain("settings", 200000);
      $display("settings: %0d descriptors, %0d done, %0d aborted, %0d expiries, %0d ranges", model.count_descriptors,
               model.count_done, model.count_aborted, model.count_expiries, model.count_ranges);
      if (model.count_aborted == 0 || model.count_expiries == 0 || model.count_done == 0) begin
        fail("settings: traffic missed an outcome (done, aborted, expiry)");
      end
      model.free_slack = 0;
      model.expire_slack = 0;
      sweep_wait_stream('{3, 40, 12, 255, 1, 2});
      quarantine_from_acceptance();
    endtask

    // Every row but one active, and a request on that row completed. A few cycles after its
    // record is taken, while the sweep has yet to come back to the row, QUARANTINE is written
    // from 200 to 1, and in the later rounds from 20 to 3000. The row must be free again after
    // the quarantine in force when the record was taken, no sooner and no later.
    task quarantine_from_acceptance();
      plan_c fill[$];
      int at_taken[$];
      int later[$];
      int delay[$];
      configure(4, 2, 1000, 3, 1);
      for (int i = 0; i < ROWS - 1; i++) begin
        fill.push_back(new_plan(42'(i) << 26, 0, 15000, MODE_DIRECTED));
      end
      foreach (fill[i]) begin
        wait_known(fill[i]);
      end

      model.free_slack = 3 * (ROWS * (1 + 4) + 4) + 600;
      at_taken = '{200, 200, 200, 20, 20, 20};
      later = '{1, 1, 1, 3000, 3000, 3000};
      delay = '{5, 7, 9, 10, 25, 40};
      foreach (at_taken[round]) begin
        plan_c p;
        request_c r;
        int row;
        int guard;
        longint written;
        @(negedge clk);
        set_quarantine(at_taken[round]);
        p = new_plan(42'h5_0000_0000 + (42'(round) << 8), 2, 15000, MODE_DIRECTED);
        wait_known(p);
        row = int'(p.id[9:3]);
        for (int s = 0; s <= 2; s++) begin
          send(p, s);
        end
        wait_ended(p, 2000);
        r = model.find(p.id);
        while (r.taken_cycle < 0) begin
          @(posedge clk);
        end
        wait_cycles(delay[round]);
        @(negedge clk);
        set_quarantine(later[round]);
        written = cycle + 1;
        guard = 0;
        while (!free_rows[row]) begin
          @(posedge clk);
          guard++;
          if (guard > 40000) begin
            fail($sformatf("row of %s never free again", id_text(p.id)));
          end
        end
        $display("quarantine: record of %s taken in cycle %0d with QUARANTINE %0d, %0d written in cycle %0d, row free in cycle %0d",
                 id_text(p.id), r.taken_cycle, at_taken[round], later[round], written, r.freed_at);
      end
      model.free_slack = 0;
      @(negedge clk);
      set_quarantine(2);
      foreach (fill[i]) begin
        send(fill[i], 0);
      end
      drain("quarantine from acceptance", 100000);
    endtask

    // a request that gets some of its segments at once and no descriptor after, held to the
    // deadlines of its expiries
    task watched_request(int last, int timeout);
      plan_c p;
      p = new_plan({rng.next()[9:0], rng.next()}, last, timeout, MODE_LOST);
      p.watched = 1;
      wait_known(p);
      for (int s = 1; s <= last; s++) begin
        if (rng.chance(70)) begin
          send(p, s);
        end
      end
    endtask

    // SWEEP_WAIT written while a stream on two rows leaves the sweep no read slot, so each row it
    // reads costs one bubble on in_ready
    task sweep_wait_stream(int waits[$]);
      plan_c fill[$];
      plan_c pair[2];
      plan_c lost[2];
      configure(8, 0, 1000, 1, waits[0]);
      for (int i = 0; i < ROWS - 4; i++) begin
        fill.push_back(new_plan(42'(i) << 24, 0, 16000, MODE_DIRECTED));
      end
      pair[0] = new_plan(42'h100_0000_0000, 127, 16000, MODE_DIRECTED);
      pair[1] = new_plan(42'h200_0000_0000, 127, 16000, MODE_DIRECTED);
      lost[0] = new_plan(42'h300_0000_0000, 9, 60, MODE_LOST);
      lost[1] = new_plan(42'h301_0000_0000, 40, 150, MODE_LOST);
      foreach (fill[i]) begin
        wait_known(fill[i]);
      end
      for (int i = 0; i < 2; i++) begin
        wait_known(pair[i]);
        wait_known(lost[i]);
      end
      send(lost[0], 3);
      send(lost[1], 20);
      wait_sent();

      bubble_last = -1;
      bubble_event = 1;
      bubble_gaps.delete();
      bubble_waits.delete();
      bubble_plain.delete();
      bubble_watch = 1;
      for (int k = 0; k < 5000 * waits.size(); k++) begin
        send(pair[k % 2], (k / 2) % 127);
      end
      for (int i = 1; i < waits.size(); i++) begin
        wait_cycles(3000 + rng.range(0, 200));
        @(negedge clk);
        set_sweep_wait(waits[i]);
      end
      wait_sent();
      bubble_watch = 0;
      judge_bubbles(waits);

      foreach (fill[i]) begin
        send(fill[i], 0);
      end
      send(pair[0], 127);
      send(pair[1], 127);
      drain("sweep wait", 100000);
    endtask

    // A pass takes at most ROWS x (SWEEP_WAIT + 4) cycles, and here it reads all rows but the
    // two that the stream holds, so bubbles come on average no further apart than that over
    // ROWS - 2. Gaps in which the sweep also sent a range, a record or a freed row are left out.
    task judge_bubbles(int waits[$]);
      foreach (waits[v]) begin
        int low;
        int high;
        int count;
        longint total;
        real mean;
        real bound;
        low = 1000000;
        high = -1;
        count = 0;
        total = 0;
        foreach (bubble_gaps[i]) begin
          if (bubble_waits[i] == waits[v] && bubble_plain[i]) begin
            count++;
            total += bubble_gaps[i] + 1;
            low = bubble_gaps[i] < low ? bubble_gaps[i] : low;
            high = bubble_gaps[i] > high ? bubble_gaps[i] : high;
          end
        end
        if (count < 10) begin
          fail($sformatf("SWEEP_WAIT %0d: only %0d bubbles measured", waits[v], count));
          return;
        end
        mean = real'(total) / real'(count);
        bound = real'((waits[v] + 4) * ROWS) / real'(ROWS - 2);
        $display("SWEEP_WAIT %0d: %0d bubbles, %0.3f cycles apart on average (bound %0.3f), gaps %0d to %0d",
                 waits[v], count, mean, bound, low, high);
        if (mean > bound) begin
          fail($sformatf("SWEEP_WAIT %0d: bubbles %0.3f cycles apart on average, a read row may take at most %0d%s",
                         waits[v], mean, waits[v] + 4, waits[v] == 0 && stepping != "C" ? " (the A and B erratum)" : ""));
        end
      end
    endtask
  endclass

  // ---------------------------------------------------------------- main

  initial begin
    bench_c bench;
    longint watchdog_cycles;
    cycle = 0;
    failed = 0;
    test = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    read_stepping();
    rng = new(longint'(seed) + 1000);
    model = new(ROWS, 0);
    sweep_wait = new(16);
    bubble_watch = 0;
    bench = new();
    bench.defaults();
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_fire = 0;
    in_paced = 0;
    in_stalls = 0;
    freed_rows = 0;
    aborted_records = 0;
    place_ready = 1'b0;
    place_taken = 1'b0;
    cpl_taken = 1'b0;
    cpl_taken_row = '0;
    taken_next = 0;
    taken_lag = 1;
    dma_pattern = 0;
    dma_level = 0;
    alloc_valid = 1'b0;
    alloc_row = '0;
    alloc_base = '0;
    alloc_last = '0;
    alloc_timeout = '0;
    alloc_busy = 0;
    cpl_ready = 1'b1;
    range_ready = 1'b1;
    tick = 1'b0;
    tick_enable = 0;
    tick_count = 0;
    tick_period = 800;
    ticks = 0;
    cfg_quarantine = 14'd128;
    cfg_rearm = 14'd1000;
    cfg_max_reissue = 2'd3;
    cfg_sweep_wait = 8'd16;
    place_pending = 0;
    cpl_pending = 0;
    reset_edges = 0;
    rise_edges = 0;
    judging = 0;
    in_reset = 0;
    row_pointer = 0;
    rbuf_count = 0;
    accepted = 0;
    place_transfers = 0;
    first_accept = -1;
    last_accept = 0;
    alloc_issue_cycle = 0;
    for (int e = 0; e < 8; e++) begin
      event_count[e] = 0;
    end
    foreach (free_rows[r]) begin
      free_rows[r] = 1;
    end
    watchdog_cycles = 300000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        bench.wait_cycles(int'(watchdog_cycles));
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      end
    join_none
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    case (test)
      "workload": bench.test_workload();
      "random": bench.test_random(150, 0);
      "stress": bench.test_random(150, 1);
      "duplicates": bench.test_duplicates();
      "sweep": bench.test_sweep();
      "expiry": bench.test_expiry();
      "wrap": bench.test_wrap();
      "order": bench.test_order();
      "reset": bench.test_reset();
      "rows": bench.test_rows();
      "settings": bench.test_settings();
      "ready_latency": bench.test_ready_latency();
      "clip": bench.test_clip();
      "sweep_wait_zero": bench.sweep_wait_stream('{2, 0});
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (!failed) begin
      $display("test %s finished at cycle %0d", test, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
