`timescale 1ns / 1ps

// Self-checking testbench of rre_top
module rre_top_tb;

  import rre_tb_pkg::*;

  localparam int ROWS = rre_pkg::ROWS;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TICK_DIV = 12'h008;
  localparam logic [11:0] REG_QUARANTINE = 12'h00C;
  localparam logic [11:0] REG_REARM = 12'h010;
  localparam logic [11:0] REG_MAX_REISSUE = 12'h014;
  localparam logic [11:0] REG_SWEEP_WAIT = 12'h018;
  localparam logic [11:0] REG_ISSUED = 12'h020;
  localparam logic [11:0] REG_DESCRIPTORS = 12'h024;
  localparam logic [11:0] REG_DUPLICATES = 12'h028;
  localparam logic [11:0] REG_STALE = 12'h02C;
  localparam logic [11:0] REG_OUT_OF_RANGE = 12'h030;
  localparam logic [11:0] REG_DONE = 12'h034;
  localparam logic [11:0] REG_ABORTED = 12'h038;
  localparam logic [11:0] REG_EXPIRIES = 12'h03C;
  localparam logic [11:0] REG_RANGES = 12'h040;

  // traffic modes of a request
  localparam int MODE_PROMPT = 0;
  localparam int MODE_RECOVER = 1;
  localparam int MODE_LOST = 2;
  localparam int MODE_DIRECTED = 3;

  // ports
  logic         clk;
  logic         fab_clk;
  logic         rst_n;
  logic         fab_rst_n;
  logic         desc_valid [4];
  logic         desc_ready [4];
  logic [95:0]  desc_data [4];
  logic         place_valid [4];
  logic         place_ready [4];
  logic [127:0] place_data [4];
  logic         issue_valid;
  logic         issue_ready;
  logic [79:0]  issue_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         reissue_valid;
  logic         reissue_ready;
  logic [31:0]  reissue_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  // a single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  rre_top dut (
    .clk           (clk),
    .fab_clk       (fab_clk),
    .rst_n         (rst_n),
    .fab_rst_n     (fab_rst_n),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[3]),
    .desc3_data    (desc_data[3]),
    .place0_valid  (place_valid[0]),
    .place0_ready  (place_ready[0]),
    .place0_data   (place_data[0]),
    .place1_valid  (place_valid[1]),
    .place1_ready  (place_ready[1]),
    .place1_data   (place_data[1]),
    .place2_valid  (place_valid[2]),
    .place2_ready  (place_ready[2]),
    .place2_data   (place_data[2]),
    .place3_valid  (place_valid[3]),
    .place3_ready  (place_ready[3]),
    .place3_data   (place_data[3]),
    .issue_valid   (issue_valid),
    .issue_ready   (issue_ready),
    .issue_data    (issue_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .reissue_valid (reissue_valid),
    .reissue_ready (reissue_ready),
    .reissue_data  (reissue_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench-side view of one request
  class plan_c;
    logic [15:0] tag;
    logic [41:0] base;
    logic [6:0]  last;
    logic [13:0] timeout;
    int          mode;
    logic [11:0] id;
    bit          known;
    bit          ended;
    int          end_kind;
    longint      end_cycle;
    longint      issue_cycle;
    int          to_send[$];
    bit          withheld[128];
    bit          sent[128];
    int          ranges_seen;
    longint      first_range_cycle;
    longint      range_cycles[$];
    bit          watched;
  endclass

  typedef struct {
    logic [11:0] id;
    logic [6:0]  segment;
    longint      not_before;
  } send_t;

  // bench state
  model_c      model;
  setting_c    sweep_wait;
  random_c     rng;
  string       test;
  int          seed;
  real         period_ns;
  real         fab_offset_ns;

  plan_c       plans_by_tag[int];
  plan_c       live[$];
  plan_c       finished[$];
  plan_c       issue_plan[$];
  send_t       lane_plan[4][$];
  logic [15:0] next_tag;
  longint      rbuf_count;

  bit          random_traffic;
  int          lane_rate;
  bit          random_issue;
  int          issue_rate;
  int          issue_cap;
  int          issues_left;
  int          place_percent [4];
  bit          place_hold [4];
  int          cpl_percent;
  bit          cpl_hold;
  int          reissue_percent;
  bit          reissue_hold;
  int          burst_percent;
  int          place_burst [4];
  int          cpl_burst;
  int          reissue_burst;
  bit          react_to_ranges;
  bit          draining;
  bit          gate_issue;
  int          timeout_low;
  int          timeout_high;
  int          spray_percent;
  int          short_percent;

  // handshake bookkeeping
  bit          desc_fire [4];
  bit          issue_fire;
  bit          place_waiting [4];
  longint      place_first [4];
  logic [127:0] place_held [4];
  bit          cpl_waiting;
  longint      cpl_first;
  logic [63:0] cpl_held;
  bit          reissue_waiting;
  logic [31:0] reissue_held;
  longint      accepted_descriptors;
  longint      first_accept_cycle;
  longint      last_accept_cycle;
  longint      issue_accept_cycle;
  longint      lane_accepts [4];
  longint      lane_stalls [4];
  longint      lane_places [4];
  bit          dma_pattern;
  int          dma_level [4];
  bit          dma_room [4][$];
  int          done_seen;
  int          aborted_seen;

  // reset tracking on clk
  int          core_low_edges;
  int          core_edges_since_rise;
  bit          core_forgotten;
  bit          ready_risen [4];
  bit          core_quiet;
  int          quiet_from;
  bit          judging;
  longint      core_rise_cycle;
  longint      fab_cycle;
  int          fab_low_edges;
  int          fab_edges_since_rise;
  realtime     core_rise_time;
  realtime     fab_rise_time;
  int          fab_error_stage;
  int          fab_window_transfers;

  // register values the bench expects
  int          cfg_tick_div;
  int          cfg_quarantine;
  int          cfg_rearm;
  int          cfg_max_reissue;
  int          cfg_sweep_wait;

  // AHB results
  logic [31:0] ahb_rdata;
  bit          ahb_error;
  int          ahb_waits;
  bit          ahb_now;
  bit          ahb_request;

  // ---------------------------------------------------------------- clocks

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int fab_seed;
    fab_seed = 1;
    void'($value$plusargs("seed=%d", fab_seed));
    fab_offset_ns = 0.1 + 0.37 * (fab_seed % 6);
    fab_clk = 1'b0;
    #(fab_offset_ns);
    forever begin
      #1.25;
      fab_clk = ~fab_clk;
    end
  end

  // ---------------------------------------------------------------- monitor

  function automatic void plan_forget_all();
    plans_by_tag.delete();
    live.delete();
    finished.delete();
    issue_plan.delete();
    foreach (lane_plan[l]) begin
      lane_plan[l].delete();
    end
  endfunction

  function automatic void on_completion(logic [63:0] data, longint first_valid);
    int kind;
    logic [11:0] id;
    logic [15:0] tag;
    kind = int'(data[1:0]);
    id = data[13:2];
    tag = data[29:14];
    model.completion(kind, id, tag, int'(data[31:30]), data[63:32], first_valid);
    if (kind == 0) begin
      if (plans_by_tag.exists(int'(tag))) begin
        plan_c p;
        p = plans_by_tag[int'(tag)];
        p.id = id;
        p.known = 1;
        if (model.find(id) != null) begin
          model.find(id).watched = p.watched;
        end
      end
    end else begin
      foreach (live[i]) begin
        if (live[i].known && live[i].id == id && !live[i].ended) begin
          live[i].ended = 1;
          live[i].end_kind = kind;
          live[i].end_cycle = cycle;
          finished.push_back(live[i]);
          live.delete(i);
          break;
        end
      end
      if (kind == 1) begin
        done_seen++;
      end else begin
        aborted_seen++;
      end
    end
  endfunction

  function automatic void on_range(logic [31:0] data);
    logic [11:0] id;
    int first;
    int last;
    id = data[11:0];
    first = int'(data[18:12]);
    last = int'(data[25:19]);
    if (data[31:26] != '0) begin
      fail($sformatf("range for %s has reserved bits %b", id_text(id), data[31:26]));
    end
    model.range(id, first, last, cycle);
    foreach (live[i]) begin
      if (live[i].known && live[i].id == id) begin
        plan_c p;
        p = live[i];
        if (p.ranges_seen == 0) begin
          p.first_range_cycle = cycle;
        end
        p.ranges_seen++;
        p.range_cycles.push_back(cycle);
        if (react_to_ranges && (p.mode == MODE_PROMPT || p.mode == MODE_RECOVER)) begin
          for (int s = first; s <= last && s <= int'(p.last); s++) begin
            send_t copy;
            copy.id = id;
            copy.segment = 7'(s);
            copy.not_before = 0;
            p.withheld[s] = 0;
            p.sent[s] = 1;
            lane_plan[(s + first) % 4].push_back(copy);
          end
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // core reset window: ports stay quiet from the third edge after the pin falls
    if (!rst_n) begin
      core_low_edges++;
      core_edges_since_rise = 0;
    end else begin
      if (core_edges_since_rise == 0 && core_low_edges > 0) begin
        core_rise_cycle = cycle;
      end
      core_edges_since_rise++;
    end
    core_quiet = (!rst_n && core_low_edges >= quiet_from) || (rst_n && core_low_edges >= quiet_from && core_edges_since_rise <= 2);
    if (!rst_n && core_low_edges == quiet_from && !core_forgotten) begin
      model.clear();
      plan_forget_all();
      core_forgotten = 1;
      judging = 1;
    end
    if (core_quiet) begin
      for (int l = 0; l < 4; l++) begin
        if (desc_ready[l] !== 1'b0 || place_valid[l] !== 1'b0) begin
          fail($sformatf("lane %0d offers or accepts a transfer while the core is in reset (ready %b, valid %b, %0d edges after the pin fell, %0d after it rose)",
                         l, desc_ready[l], place_valid[l], core_low_edges, core_edges_since_rise));
        end
      end
      if (issue_ready !== 1'b0 || cpl_valid !== 1'b0 || reissue_valid !== 1'b0) begin
        fail("issue, cpl or reissue offers or accepts a transfer while the core is in reset");
      end
    end
    // each lane's ready must have risen by the ninth edge; a descriptor waiting there may lower it again
    if (rst_n && core_low_edges > 0 && core_edges_since_rise <= 9) begin
      for (int l = 0; l < 4; l++) begin
        if (core_edges_since_rise == 1) begin
          ready_risen[l] = 0;
        end
        if (desc_ready[l] === 1'b1) begin
          ready_risen[l] = 1;
        end
        if (core_edges_since_rise == 9 && !ready_risen[l]) begin
          fail($sformatf("desc%0d_ready still low 8 cycles after the core reset", l));
        end
      end
    end

    // nothing is judged before the first reset has acted
    if (!judging) begin
      for (int l = 0; l < 4; l++) begin
        desc_fire[l] = 0;
        place_waiting[l] = 0;
      end
      issue_fire = 0;
      cpl_waiting = 0;
      reissue_waiting = 0;
    end else begin

    // output streams hold their data until taken
    for (int l = 0; l < 4; l++) begin
      if (place_waiting[l] && !core_quiet && rst_n) begin
        if (place_valid[l] !== 1'b1 || place_data[l] !== place_held[l]) begin
          fail($sformatf("place%0d dropped or changed a record before it was taken", l));
        end
      end
    end
    if (cpl_waiting && rst_n && (cpl_valid !== 1'b1 || cpl_data !== cpl_held)) begin
      fail("cpl dropped or changed a record before it was taken");
    end
    if (reissue_waiting && rst_n && (reissue_valid !== 1'b1 || reissue_data !== reissue_held)) begin
      fail("reissue dropped or changed a range before it was taken");
    end

    // placements first, so a record and a completion in one cycle are judged in order
    for (int l = 0; l < 4; l++) begin
      if (place_valid[l] === 1'b1) begin
        if (!place_waiting[l]) begin
          place_first[l] = cycle;
        end
        if (place_ready[l]) begin
          model.placement(l, place_data[l], cycle, place_first[l]);
          lane_places[l]++;
          dma_level[l]++;
          place_waiting[l] = 0;
        end else begin
          place_waiting[l] = 1;
          place_held[l] = place_data[l];
        end
      end else begin
        place_waiting[l] = 0;
      end
    end

    if (cpl_valid === 1'b1) begin
      if (!cpl_waiting) begin
        cpl_first = cycle;
      end
      if (cpl_ready) begin
        on_completion(cpl_data, cpl_first);
        cpl_waiting = 0;
      end else begin
        cpl_waiting = 1;
        cpl_held = cpl_data;
      end
    end else begin
      cpl_waiting = 0;
    end

    if (reissue_valid === 1'b1) begin
      if (reissue_ready) begin
        on_range(reissue_data);
        reissue_waiting = 0;
      end else begin
        reissue_waiting = 1;
        reissue_held = reissue_data;
      end
    end else begin
      reissue_waiting = 0;
    end

    for (int l = 0; l < 4; l++) begin
      if (desc_valid[l] && desc_ready[l] === 1'b0) begin
        lane_stalls[l]++;
      end
      desc_fire[l] = desc_valid[l] && desc_ready[l] === 1'b1;
      if (desc_fire[l]) begin
        descriptor_t d;
        d.lane = l;
        d.id = desc_data[l][11:0];
        d.segment = desc_data[l][18:12];
        d.rbuf = desc_data[l][88:25];
        d.cycle = cycle;
        model.descriptor(d);
        accepted_descriptors++;
        lane_accepts[l]++;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        last_accept_cycle = cycle;
      end
    end

    if (model.expire_slack > 0 && cycle % 8 == 0) begin
      model.check_late(cycle, 0);
    end

    issue_fire = issue_valid && issue_ready === 1'b1;
    if (issue_fire) begin
      issue_t request;
      request.base = issue_data[41:0];
      request.last = issue_data[48:42];
      request.timeout = issue_data[62:49];
      request.tag = issue_data[79:64];
      request.cycle = cycle;
      model.issue(request);
      issue_accept_cycle = cycle;
      if (plans_by_tag.exists(int'(request.tag))) begin
        plans_by_tag[int'(request.tag)].issue_cycle = cycle;
      end
    end
    end
  end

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

  function automatic logic [95:0] descriptor_word(logic [11:0] id, logic [6:0] segment);
    logic [63:0] rbuf;
    rbuf_count++;
    rbuf = {rng.next(), 32'(rbuf_count)};
    return {7'(rng.next()), rbuf, 6'(rng.next()), segment, id};
  endfunction

  // pick the next random descriptor of a lane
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
    if (choice < 7 && live.size() > 0) begin
      p = live[rng.range(0, live.size() - 1)];
      if (p.known && !p.watched) begin
        id = {p.id[11:3], p.id[2:0] + 3'd4};
        segment = 7'(rng.range(0, 127));
        return 1;
      end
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
        for (int tries = 0; tries < 4; tries++) begin
          int s;
          s = rng.range(0, int'(p.last));
          if (p.sent[s]) begin
            id = p.id;
            segment = 7'(s);
            return 1;
          end
        end
      end
    end
    if (candidates.size() == 0) begin
      return 0;
    end
    // favour the newest request, so one row often sees descriptors back to back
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
    if (!draining && rng.chance(spray_percent)) begin
      for (int l = 0; l < 4; l++) begin
        send_t copy;
        copy.id = id;
        copy.segment = segment;
        copy.not_before = cycle + 1;
        if (rng.chance(60)) begin
          lane_plan[l].push_back(copy);
        end
      end
    end
    return 1;
  endfunction

  function automatic int ready_now(int percent, bit hold, inout int burst);
    if (hold) begin
      return 0;
    end
    if (burst > 0) begin
      burst--;
      return 0;
    end
    if (burst_percent > 0 && rng.chance(burst_percent)) begin
      burst = rng.range(4, 60);
      return 0;
    end
    return rng.chance(percent);
  endfunction

  always @(negedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (desc_valid[l] && desc_fire[l]) begin
        desc_valid[l] = 1'b0;
      end
      desc_fire[l] = 0;
      if (!rst_n) begin
        desc_valid[l] = 1'b0;
      end else if (!desc_valid[l]) begin
        logic [11:0] id;
        logic [6:0] segment;
        if (lane_plan[l].size() > 0 && lane_plan[l][0].not_before <= cycle) begin
          send_t s;
          s = lane_plan[l].pop_front();
          desc_data[l] = descriptor_word(s.id, s.segment);
          desc_valid[l] = 1'b1;
        end else if (random_traffic && rng.chance(lane_rate) && random_descriptor(id, segment)) begin
          desc_data[l] = descriptor_word(id, segment);
          desc_valid[l] = 1'b1;
        end
      end
      if (dma_pattern && !place_hold[l]) begin
        // a DMA engine whose ready is the room in its buffer two cycles before
        if (dma_level[l] > 0 && rng.chance(dma_level[l] > 4 ? 60 : 25)) begin
          dma_level[l]--;
        end
        dma_room[l].push_back(dma_level[l] < 6);
        place_ready[l] = dma_room[l][0];
        if (dma_room[l].size() > 2) begin
          void'(dma_room[l].pop_front());
        end
      end else begin
        place_ready[l] = 1'(ready_now(place_percent[l], place_hold[l], place_burst[l]));
      end
    end

    if (issue_valid && issue_fire) begin
      issue_valid = 1'b0;
    end
    issue_fire = 0;
    if (!rst_n) begin
      issue_valid = 1'b0;
    end else if (!issue_valid && !gate_issue) begin
      if (issue_plan.size() == 0 && random_issue && issues_left > 0 && live.size() < issue_cap &&
          rng.chance(issue_rate)) begin
        void'(new_random_plan());
        issues_left--;
      end
      if (issue_plan.size() > 0) begin
        plan_c p;
        p = issue_plan.pop_front();
        issue_data = {p.tag, 1'(rng.next()), p.timeout, p.last, p.base};
        issue_valid = 1'b1;
      end
    end

    cpl_ready = 1'(ready_now(cpl_percent, cpl_hold, cpl_burst));
    reissue_ready = 1'(ready_now(reissue_percent, reissue_hold, reissue_burst));
  end

  // ---------------------------------------------------------------- requests

  function automatic plan_c new_plan(logic [41:0] base, int last, int timeout, int mode);
    plan_c p;
    p = new();
    next_tag++;
    p.tag = next_tag;
    p.base = base;
    p.last = 7'(last);
    p.timeout = 14'(timeout);
    p.mode = mode;
    plans_by_tag[int'(p.tag)] = p;
    live.push_back(p);
    return p;
  endfunction

  function automatic plan_c new_random_plan();
    plan_c p;
    int last;
    int mode;
    int order[$];
    logic [41:0] base;
    case (rng.range(0, 9))
      0, 1, 2, 3: last = rng.range(0, 7);
      4, 5, 6, 7: last = rng.range(8, 63);
      8: last = rng.range(64, 126);
      default: last = 127;
    endcase
    mode = rng.chance(70) ? MODE_PROMPT : (rng.chance(65) ? MODE_RECOVER : MODE_LOST);
    if (rng.chance(short_percent)) begin
      last = rng.range(0, 3);
      mode = MODE_PROMPT;
    end
    base = {rng.next()[9:0], rng.next()};
    if (rng.chance(10)) begin
      base = 42'h3FF_FFFF_FFFF - 42'(rng.range(0, 100));
    end
    p = new_plan(base, last, rng.range(timeout_low, timeout_high), mode);
    for (int s = 0; s <= last; s++) begin
      order.push_back(s);
    end
    order.shuffle();
    foreach (order[i]) begin
      if (mode != MODE_PROMPT && rng.chance(8)) begin
        p.withheld[order[i]] = 1;
      end else begin
        p.to_send.push_back(order[i]);
      end
    end
    if (mode != MODE_PROMPT) begin
      int s;
      s = rng.range(0, last);
      if (!p.withheld[s]) begin
        p.withheld[s] = 1;
        foreach (p.to_send[i]) begin
          if (p.to_send[i] == s) begin
            p.to_send.delete(i);
            break;
          end
        end
      end
    end
    issue_plan.push_back(p);
    return p;
  endfunction

  // ---------------------------------------------------------------- AHB

  // one pipelined sequence of beats; the bench drives on the falling edge
  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] wdata;
  } beat_t;

  beat_t       beats[$];
  logic [31:0] beat_rdata[$];
  bit          beat_error[$];
  int          beat_waits[$];
  realtime     beat_taken[$];

  task automatic ahb_present(int index);
    if (index < beats.size()) begin
      ahb_hsel = beats[index].sel;
      ahb_htrans = beats[index].trans;
      ahb_hwrite = beats[index].write;
      ahb_haddr = beats[index].addr;
      ahb_hsize = beats[index].size;
      ahb_hburst = beats[index].burst;
      ahb_hprot = 4'(rng.next());
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_haddr = 12'(rng.next());
      ahb_hsize = 3'd2;
      ahb_hburst = 3'd0;
    end
  endtask

  // one process runs every AHB sequence, so the callers stay small
  initial begin
    ahb_request = 0;
    forever begin
      wait (ahb_request == 1);
      ahb_sequence();
      ahb_request = 0;
    end
  end

  task automatic ahb_run();
    ahb_request = 1;
    wait (ahb_request == 0);
  endtask

  task automatic ahb_sequence();
    int address_beat;
    int data_beat;
    int waits;
    bit error_seen;
    address_beat = 0;
    data_beat = -1;
    waits = 0;
    error_seen = 0;
    beat_rdata.delete();
    beat_error.delete();
    beat_waits.delete();
    beat_taken.delete();
    if (!ahb_now) begin
      @(negedge fab_clk);
    end
    ahb_now = 0;
    ahb_present(0);
    forever begin
      bit ready;
      bit response;
      @(posedge fab_clk);
      ready = ahb_hreadyout === 1'b1;
      response = ahb_hresp === 1'b1;
      if (ahb_hreadyout === 1'bx || ahb_hresp === 1'bx) begin
        fail("AHB ready or response unknown");
      end
      if (data_beat >= 0) begin
        if (ready) begin
          if (response && !error_seen) begin
            fail($sformatf("ERROR response to 0x%03h lasted one cycle", beats[data_beat].addr));
          end
          beat_rdata.push_back(ahb_hrdata);
          beat_error.push_back(response);
          beat_waits.push_back(waits);
          data_beat = -1;
          waits = 0;
          error_seen = 0;
        end else begin
          if (response) begin
            error_seen = 1;
          end else if (error_seen) begin
            fail("ERROR response withdrawn before its second cycle");
          end
          waits++;
          if (waits > 200) begin
            fail($sformatf("AHB transfer to 0x%03h never completed", beats[data_beat].addr));
          end
        end
      end else if (!ready || response) begin
        fail("AHB slave not ready with OKAY while no transfer is in its data phase");
      end
      if (ready && address_beat < beats.size()) begin
        beat_taken.push_back($realtime);
        data_beat = address_beat;
        address_beat++;
      end
      if (data_beat < 0 && address_beat >= beats.size()) begin
        break;
      end
      @(negedge fab_clk);
      if (data_beat >= 0) begin
        ahb_hwdata = beats[data_beat].wdata;
      end
      if (ready) begin
        ahb_present(address_beat);
      end
    end
    @(negedge fab_clk);
    ahb_present(beats.size());
  endtask

  // test sequences; methods of a class are not inlined, which keeps the build short
  class bench_c;

  task request(output plan_c p, input logic [41:0] base, input int last, input int timeout);
    p = new_plan(base, last, timeout, MODE_DIRECTED);
    issue_plan.push_back(p);
  endtask

  task wait_known(plan_c p);
    int guard;
    guard = 0;
    while (!p.known) begin
      @(posedge clk);
      guard++;
      if (guard > 200000) begin
        fail($sformatf("request with tag %04h never got its issued record", p.tag));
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

  function void send(plan_c p, int segment, int lane, longint not_before = 0);
    send_t s;
    s.id = p.id;
    s.segment = 7'(segment);
    s.not_before = not_before;
    lane_plan[lane].push_back(s);
    p.sent[segment] = 1;
  endfunction

  function void send_id(logic [11:0] id, int segment, int lane, longint not_before = 0);
    send_t s;
    s.id = id;
    s.segment = 7'(segment);
    s.not_before = not_before;
    lane_plan[lane].push_back(s);
  endfunction

  task wait_lanes_empty();
    int guard;
    guard = 0;
    while (lane_plan[0].size() + lane_plan[1].size() + lane_plan[2].size() + lane_plan[3].size() > 0 ||
           desc_valid[0] || desc_valid[1] || desc_valid[2] || desc_valid[3]) begin
      @(posedge clk);
      guard++;
      if (guard > 100000) begin
        fail("descriptors never accepted");
      end
    end
  endtask

  task wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10, input bit sel = 1);
    beat_t b;
    b.sel = sel;
    b.trans = trans;
    b.write = write;
    b.addr = addr;
    b.size = size;
    b.burst = 3'd0;
    b.wdata = wdata;
    beats.delete();
    beats.push_back(b);
    ahb_run();
    ahb_rdata = beat_rdata[0];
    ahb_error = beat_error[0];
    ahb_waits = beat_waits[0];
  endtask

  task ahb_write(logic [11:0] addr, logic [31:0] value);
    ahb_access(1, addr, value);
    if (ahb_error) begin
      fail($sformatf("AHB write of 0x%03h got ERROR", addr));
    end
  endtask

  task ahb_read(input logic [11:0] addr, output logic [31:0] value);
    ahb_access(0, addr, 32'(rng.next()));
    if (ahb_error) begin
      fail($sformatf("AHB read of 0x%03h got ERROR", addr));
    end
    value = ahb_rdata;
  endtask

  task ahb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  function logic [31:0] register_value(logic [11:0] addr);
    case (addr)
      REG_ID: return 32'h5252_0001;
      REG_TICK_DIV: return 32'(cfg_tick_div);
      REG_QUARANTINE: return 32'(cfg_quarantine);
      REG_REARM: return 32'(cfg_rearm);
      REG_MAX_REISSUE: return 32'(cfg_max_reissue);
      REG_SWEEP_WAIT: return 32'(cfg_sweep_wait);
      default: return 32'h0;
    endcase
  endfunction

  function void registers_at_reset();
    cfg_tick_div = 799;
    cfg_quarantine = 128;
    cfg_rearm = 1000;
    cfg_max_reissue = 3;
    cfg_sweep_wait = 16;
  endfunction

  task configure(int tick_div, int quarantine, int rearm, int max_reissue, int sweep_wait);
    write_setting(REG_QUARANTINE, quarantine);
    write_setting(REG_TICK_DIV, tick_div);
    write_setting(REG_REARM, rearm);
    write_setting(REG_MAX_REISSUE, max_reissue);
    write_setting(REG_SWEEP_WAIT, sweep_wait);
  endtask

  // A written setting may reach the slices from the write's address phase on, and must have
  // reached them a cycle after the register took it, which is before the transfer ends.
  // The value is entered before the transfer, because a decision that reads it can be seen
  // at the ports while the transfer still waits for its response.
  task write_setting(logic [11:0] addr, int value);
    longint start;
    start = cycle;
    if (addr == REG_TICK_DIV) begin
      ahb_write(addr, 32'(value));
      take_setting(addr, value, start, cycle + 2);
    end else begin
      take_setting(addr, value, start, 64'h7FFF_FFFF_FFFF_FFFF);
      ahb_write(addr, 32'(value));
      settle_setting(addr, cycle + 2);
    end
  endtask

  function void settle_setting(logic [11:0] addr, longint must);
    case (addr)
      REG_QUARANTINE: model.quarantine.settle(must);
      REG_REARM: model.rearm.settle(must);
      REG_MAX_REISSUE: model.max_reissue.settle(must);
      REG_SWEEP_WAIT: sweep_wait.settle(must);
      default: ;
    endcase
  endfunction

  function void take_setting(logic [11:0] addr, int value, longint may, longint must);
    case (addr)
      REG_TICK_DIV: begin
        cfg_tick_div = value;
        model.tick_cycles = value + 1;
        model.tick_cycles_max = value + 1;
      end
      REG_QUARANTINE: begin
        cfg_quarantine = value;
        model.quarantine.write(value, may, must);
      end
      REG_REARM: begin
        cfg_rearm = value;
        model.rearm.write(value, may, must);
      end
      REG_MAX_REISSUE: begin
        cfg_max_reissue = value;
        model.max_reissue.write(value, may, must);
      end
      REG_SWEEP_WAIT: begin
        cfg_sweep_wait = value;
        sweep_wait.write(value, may, must);
      end
      default: ;
    endcase
  endfunction

  // the divider takes a new TICK_DIV at its next tick, up to 800 cycles after reset
  task settle_ticks();
    while (cycle < core_rise_cycle + 820) begin
      @(posedge clk);
    end
    model.timing_valid = 1;
  endtask

  task check_counters(string when);
    logic [31:0] value;
    longint expected [9];
    logic [11:0] address [9];
    string names [9];
    expected = '{model.count_issued, model.count_descriptors, model.count_duplicates, model.count_stale,
                 model.count_out_of_range, model.count_done, model.count_aborted, model.count_expiries,
                 model.count_ranges};
    address = '{REG_ISSUED, REG_DESCRIPTORS, REG_DUPLICATES, REG_STALE, REG_OUT_OF_RANGE, REG_DONE,
                REG_ABORTED, REG_EXPIRIES, REG_RANGES};
    names = '{"ISSUED", "DESCRIPTORS", "DUPLICATES", "STALE", "OUT_OF_RANGE", "DONE", "ABORTED", "EXPIRIES",
              "RANGES"};
    for (int i = 0; i < 9; i++) begin
      ahb_read(address[i], value);
      if (value != expected[i][31:0]) begin
        fail($sformatf("%s: %s reads %0d, the scoreboard counted %0d", when, names[i], value, expected[i]));
      end
    end
  endtask

  // ---------------------------------------------------------------- resets

  task pulse_core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_low_edges = 0;
    core_forgotten = 0;
    random_traffic = 0;
    random_issue = 0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    registers_at_reset();
    model.timing_valid = 0;
    model.tick_cycles = 800;
    model.tick_cycles_max = 800;
    model.quarantine.reset(128);
    model.rearm.reset(1000);
    model.max_reissue.reset(3);
    sweep_wait.reset(16);
  endtask

  task pulse_fab_reset(int length);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_low_edges = 0;
    repeat (length) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    fab_rise_time = $realtime;
  endtask


  // ---------------------------------------------------------------- common steps

  task start_run();
    int fab_length;
    int core_length;
    fab_length = 8 + rng.range(0, 3);
    core_length = 16 + rng.range(0, 6);
    if (test == "reset_random") begin
      fab_length = 8;
      core_length = 16;
    end
    fork
      begin
        repeat (fab_length) @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
      begin
        repeat (core_length) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_cycles(10);
  endtask

  task defaults();
    random_traffic = 0;
    random_issue = 0;
    lane_rate = 50;
    issue_rate = 50;
    issue_cap = 24;
    issues_left = 0;
    for (int l = 0; l < 4; l++) begin
      place_percent[l] = 100;
      place_hold[l] = 0;
      place_burst[l] = 0;
    end
    cpl_percent = 100;
    cpl_hold = 0;
    cpl_burst = 0;
    reissue_percent = 100;
    reissue_hold = 0;
    reissue_burst = 0;
    burst_percent = 0;
    react_to_ranges = 1;
    draining = 0;
    gate_issue = 0;
    timeout_low = 30;
    timeout_high = 120;
    spray_percent = 3;
    short_percent = 0;
  endtask

  // wait until every request has ended and nothing is in flight, then compare counters
  task drain(string when, int limit, bit require_end = 1);
    int guard;
    int quiet;
    random_issue = 0;
    draining = 1;
    burst_percent = 0;
    for (int l = 0; l < 4; l++) begin
      place_percent[l] = 100;
      place_hold[l] = 0;
    end
    cpl_percent = 100;
    cpl_hold = 0;
    reissue_percent = 100;
    reissue_hold = 0;
    guard = 0;
    quiet = 0;
    while (quiet < 3 * ROWS * (cfg_sweep_wait + 2) + 400) begin
      bit busy;
      @(posedge clk);
      busy = issue_plan.size() > 0 || issue_valid || cpl_valid || reissue_valid;
      for (int l = 0; l < 4; l++) begin
        busy = busy || desc_valid[l] || place_valid[l] || lane_plan[l].size() > 0;
      end
      if (require_end) begin
        foreach (live[i]) begin
          if (!live[i].ended) begin
            busy = 1;
          end
        end
      end
      quiet = busy ? 0 : quiet + 1;
      guard++;
      if (guard > limit) begin
        string text;
        text = "";
        foreach (live[i]) begin
          if (i < 4) begin
            text = {text, $sformatf(" %s(tag %04h, %0d to send, mode %0d)", id_text(live[i].id), live[i].tag,
                                    live[i].to_send.size(), live[i].mode)};
          end
        end
        fail($sformatf("%s: traffic never drained; issue %0d/%0d, cpl %0d, reissue %0d, lanes %0d%0d%0d%0d, places %0d%0d%0d%0d, plans %0d %0d %0d %0d; %0d requests open:%s",
                       when, issue_plan.size(), issue_valid, cpl_valid, reissue_valid, desc_valid[0], desc_valid[1],
                       desc_valid[2], desc_valid[3], place_valid[0], place_valid[1], place_valid[2], place_valid[3],
                       lane_plan[0].size(), lane_plan[1].size(), lane_plan[2].size(), lane_plan[3].size(),
                       live.size(), text));
      end
    end
    random_traffic = 0;
    draining = 0;
    check_counters(when);
    model.finish(require_end);
  endtask

  // ---------------------------------------------------------------- tests

  // every lane back to back on one request of its own slice
  task test_workload();
    plan_c slice_plans [4][$];
    int per_slice;
    real rate;
    per_slice = 6;
    configure(799, 0, 1000, 3, 16);
    for (int i = 0; i < 4 * per_slice; i++) begin
      plan_c p;
      request(p, {rng.next()[9:0], rng.next()}, 127, 16000);
    end
    while (issue_plan.size() > 0 || issue_valid) begin
      @(posedge clk);
    end
    foreach (live[i]) begin
      wait_known(live[i]);
      slice_plans[int'(live[i].id[11:10])].push_back(live[i]);
    end
    for (int s = 0; s < 4; s++) begin
      if (slice_plans[s].size() != per_slice) begin
        fail($sformatf("slice %0d got %0d of the workload's requests, round robin gives %0d", s,
                       slice_plans[s].size(), per_slice));
      end
    end
    wait_cycles(4);
    first_accept_cycle = -1;
    accepted_descriptors = 0;
    model.measure_latency = 1;
    for (int s = 0; s < 4; s++) begin
      foreach (slice_plans[s][k]) begin
        int order[$];
        for (int g = 0; g < 128; g++) begin
          order.push_back(g);
        end
        if (k % 2 == 1) begin
          order.shuffle();
        end
        foreach (order[g]) begin
          send(slice_plans[s][k], order[g], s);
        end
      end
    end
    wait_lanes_empty();
    rate = real'(accepted_descriptors) / (real'(last_accept_cycle - first_accept_cycle + 1) * period_ns);
    for (int l = 0; l < 4; l++) begin
      if (lane_accepts[l] != 128 * per_slice) begin
        fail($sformatf("lane %0d accepted %0d descriptors", l, lane_accepts[l]));
      end
    end
    drain("workload", 20000);
    model.measure_latency = 0;
    $display("workload: %0d descriptors in %0d cycles, latency %0d to %0d cycles", accepted_descriptors,
             last_accept_cycle - first_accept_cycle + 1, model.min_latency, model.max_latency);
    $display("FIGURE descriptor_rate_gps %0.3f", rate);
    $display("FIGURE max_latency_cycles %0d", model.max_latency);
    if (model.max_latency > 9) begin
      fail($sformatf("descriptor to placement took %0d cycles, the bound is 9", model.max_latency));
    end
    if (model.max_latency != 7 || model.min_latency != 7) begin
      fail($sformatf("uncontended latency ranged %0d to %0d cycles, the interface gives 7", model.min_latency,
                     model.max_latency));
    end
    if (rate < 3.2 * 1.25 / period_ns - 0.0005) begin
      fail($sformatf("sustained rate %0.3f G descriptors/s, expected four per cycle", rate));
    end
    if (done_seen != 4 * per_slice) begin
      fail($sformatf("%0d done records, expected %0d", done_seen, 4 * per_slice));
    end
  endtask

  // random traffic against the scoreboard
  task test_random(int issues, bit stress);
    configure(7, 3, 20, rng.range(1, 3), rng.range(0, 20));
    settle_ticks();
    issues_left = issues;
    random_issue = 1;
    random_traffic = 1;
    lane_rate = stress ? 70 : 45;
    if (stress) begin
      for (int l = 0; l < 4; l++) begin
        place_percent[l] = rng.range(40, 90);
      end
      cpl_percent = 60;
      reissue_percent = 50;
      burst_percent = 2;
      spray_percent = 8;
    end
    while (issues_left > 0) begin
      @(posedge clk);
    end
    drain(stress ? "stress" : "random", 400000);
    $display("random: %0d descriptors, %0d done, %0d aborted, %0d ranges", model.count_descriptors,
             model.count_done, model.count_aborted, model.count_ranges);
    if (model.count_done == 0 || model.count_aborted == 0 || model.count_ranges == 0 ||
        model.count_duplicates == 0 || model.count_stale == 0 || model.count_out_of_range == 0) begin
      fail("random traffic missed an outcome (done, aborted, range, duplicate, stale, out of range)");
    end
  endtask

  // done and aborted records wait for the request's last accepted placement
  task test_order();
    plan_c p;
    plan_c other;
    configure(7, 0, 20, 0, 4);
    settle_ticks();

    // a request in slice 0 lacking only segment 9
    p = null;
    while (p == null) begin
      plan_c q;
      request(q, 42'h1234_5678, 9, 16000);
      wait_known(q);
      if (q.id[11:10] == 2'd0) begin
        p = q;
      end else begin
        q.mode = MODE_LOST;
        for (int s = 0; s <= 9; s++) begin
          send(q, s, 1);
        end
      end
    end
    request(other, 42'h0ABC_0000, 30, 16000);
    wait_known(other);
    for (int s = 0; s < 9; s++) begin
      send(p, s, 2);
    end
    wait_lanes_empty();
    wait_cycles(20);
    place_hold[0] = 1;
    send(p, 0, 3);
    send(p, 1, 3);
    send(p, 9, 3);
    wait_lanes_empty();
    wait_cycles(400);
    if (p.ended) begin
      fail("done record left while its last placement was held at place0");
    end
    place_hold[0] = 0;
    wait_ended(p, 2000);
    if (p.end_kind != 1) begin
      fail("request lacking segment 9 did not end with a done record");
    end

    // the same for an aborted record: placements held, the request expires
    p = null;
    while (p == null) begin
      plan_c q;
      request(q, 42'h2_0000_0000, 9, 12);
      wait_known(q);
      if (q.id[11:10] == 2'd0) begin
        p = q;
      end else begin
        for (int s = 0; s <= 9; s++) begin
          send(q, s, 1);
        end
      end
    end
    place_hold[0] = 1;
    for (int s = 0; s < 4; s++) begin
      send(p, s, 0);
    end
    wait_lanes_empty();
    wait_cycles(12 * 8 + 3 * ROWS * 6 + 400);
    if (p.ended) begin
      fail("aborted record left while placements of its request were held at place0");
    end
    place_hold[0] = 0;
    wait_ended(p, 3000);
    if (p.end_kind != 2) begin
      fail("request that expired with MAX_REISSUE 0 did not end with an aborted record");
    end
    for (int s = 0; s <= 30; s++) begin
      send(other, s, s % 4);
    end

    // completion staging full: issue and the slices stall, nothing is lost
    cpl_hold = 1;
    random_traffic = 1;
    random_issue = 1;
    issues_left = 120;
    issue_cap = 120;
    timeout_low = 200;
    timeout_high = 400;
    wait_cycles(3000);
    cpl_hold = 0;
    while (issues_left > 0) begin
      @(posedge clk);
    end
    drain("order", 200000);
  endtask

  // take every free row, and return the request that then has to wait
  task absorb(inout plan_c taken[$], output plan_c waiting, input int last, input int timeout);
    int rounds;
    rounds = 0;
    forever begin
      plan_c p;
      int guard;
      request(p, 42'(rng.next()), last, timeout);
      guard = 0;
      while (!p.known && guard < 2 * ROWS * (cfg_sweep_wait + 2) + 400) begin
        @(posedge clk);
        guard++;
      end
      if (!p.known) begin
        waiting = p;
        return;
      end
      taken.push_back(p);
      rounds++;
      if (rounds > 4 * ROWS) begin
        fail("rows never ran out");
      end
    end
  endtask

  // reuse of rows when every other row is taken
  task test_reuse();
    plan_c fill[$];
    plan_c heavy[$];
    plan_c c;
    plan_c a;
    plan_c a2;
    plan_c b;
    plan_c b2;
    plan_c waiting;
    plan_c extra[$];
    logic [11:0] old_id;
    int c_slice;
    configure(7, 0, 1, 1, 2);
    settle_ticks();
    reissue_hold = 1;

    // fill every row, role by issue order, which is round robin over the slices
    for (int i = 0; i < 4 * ROWS; i++) begin
      plan_c p;
      if (i == 0) begin
        request(p, 42'h7_0000, 20, 400);
        c = p;
      end else if (i inside {1, 2, 3, 5, 6, 7}) begin
        request(p, 42'h100 * i, 127, 300);
        heavy.push_back(p);
      end else begin
        request(p, 42'(i * 4096), 0, 16383);
        fill.push_back(p);
      end
    end
    wait_known(c);
    c_slice = int'(c.id[11:10]);
    // In B and C its ranges stop at segment 20, so it also lacks segment 9 there, to keep two ranges
    // that a full reissue path can hold back.
    for (int s = 0; s <= 20; s++) begin
      if (s != 7 && !(clipped_ranges && s == 9)) begin
        send(c, s, s % 4);
      end
    end
    foreach (heavy[i]) begin
      wait_known(heavy[i]);
      if (heavy[i].id[11:10] == 2'(c_slice)) begin
        fail("heavy request landed in the slice of the request lacking segment 7");
      end
      for (int s = 0; s < 128; s += 2) begin
        send(heavy[i], s, (s / 2) % 4);
      end
    end
    while (issue_plan.size() > 0 || issue_valid) begin
      @(posedge clk);
    end
    foreach (fill[i]) begin
      wait_known(fill[i]);
    end

    // every row is taken now, so the next issue waits
    write_setting(REG_QUARANTINE, 40);
    request(waiting, 42'h5_5555, 3, 16000);
    wait_cycles(200);
    if (waiting.known) begin
      fail("an issue was granted while no slice had a free row");
    end

    // the sweep of the request lacking segment 7 is held by a full reissue path
    while (cycle < c.issue_cycle + 400 * 8 + 3 * ROWS * 4) begin
      @(posedge clk);
    end
    if (c.ended) begin
      fail($sformatf("request %s lacking segment 7 ended on its own (kind %0d in cycle %0d, issued in cycle %0d, %0d ranges seen)",
                     id_text(c.id), c.end_kind, c.end_cycle, c.issue_cycle, c.ranges_seen));
    end
    send(c, 7, 1);
    if (clipped_ranges) begin
      send(c, 9, 2);
    end
    wait_ended(c, 3000);
    if (c.end_kind != 1) begin
      fail("request lacking segment 7 did not complete");
    end
    wait_cycles(20 * 8);
    reissue_hold = 0;
    foreach (heavy[i]) begin
      heavy[i].mode = (i < 3) ? MODE_RECOVER : MODE_LOST;
    end
    wait_known(waiting);
    for (int s = 0; s <= 3; s++) begin
      send(waiting, s, s);
    end
    foreach (heavy[i]) begin
      wait_ended(heavy[i], 200000);
    end

    // a duplicate and an out-of-range descriptor right behind the completing segment
    configure(7, 0, 6, 1, 2);
    wait_cycles(800);
    absorb(extra, a2, 5, 16000);
    a = extra[$];
    for (int s = 0; s < 5; s++) begin
      send(a, s, 0);
    end
    wait_lanes_empty();
    wait_cycles(10);
    send(a, 5, 0);
    send(a, 5, 0);
    send(a, 6, 0);
    send(a, 5, 1);
    wait_known(a2);
    if (a2.id[11:3] != a.id[11:3]) begin
      fail($sformatf("the only free row %s was not given to the waiting request (got %s)", id_text(a.id),
                     id_text(a2.id)));
    end

    // the same the other way round on the reused row, with an old copy behind
    request(b, 42'hB000, 3, 8);
    wait_cycles(100);
    for (int s = 0; s < 5; s++) begin
      send(a2, s, 2);
    end
    wait_lanes_empty();
    wait_cycles(10);
    send(a2, 5, 2);
    send(a2, 6, 2);
    send(a2, 5, 2);
    send(a, 5, 2);
    wait_ended(a2, 5000);

    // a segment delayed past its reissue, delivered after its row is reused
    wait_known(b);
    if (b.id[11:3] != a2.id[11:3]) begin
      fail($sformatf("the only free row %s was not given to the waiting request (got %s)", id_text(a2.id),
                     id_text(b.id)));
    end
    b.mode = MODE_RECOVER;
    request(b2, 42'hB200, 3, 8);
    send(b, 0, 1);
    send(b, 1, 2);
    send(b, 3, 3);
    wait_ended(b, 20000);
    old_id = b.id;
    wait_known(b2);
    b2.mode = MODE_LOST;
    if (b2.id[11:3] != b.id[11:3]) begin
      fail($sformatf("the only free row %s was not given to the waiting request (got %s)", id_text(b.id),
                     id_text(b2.id)));
    end
    send_id(old_id, 2, 0);
    send_id(old_id, 0, 1);
    wait_ended(b2, 20000);
    if (b2.end_kind != 2) begin
      fail("a reused row that saw no descriptors did not abort");
    end
    foreach (extra[i]) begin
      if (extra[i] != a) begin
        for (int s = 0; s <= 5; s++) begin
          send(extra[i], s, (i + s) % 4);
        end
      end
    end

    // release every row
    foreach (fill[i]) begin
      send(fill[i], 0, i % 4);
    end
    drain("reuse", 100000);
    free_row_search();
    quarantine_from_acceptance();
  endtask

  // Every row but one active, and a request on that row completed while the next issue waits. A
  // few cycles after its done record is taken, while the sweep has yet to come back to the row,
  // QUARANTINE is written from 200 to 1, and in the later rounds from 20 to 3000. The waiting
  // request must get the row after the quarantine in force when the record was taken, no sooner
  // and no later.
  task quarantine_from_acceptance();
    plan_c fill[$];
    plan_c p;
    int at_taken[$];
    int later[$];
    int delay[$];
    configure(3, 2, 1000, 3, 2);
    for (int i = 0; i < 4 * ROWS - 1; i++) begin
      plan_c q;
      request(q, 42'(i) << 22, 0, 15000);
      fill.push_back(q);
    end
    request(p, 42'h6_0000_0000, 2, 15000);
    foreach (fill[i]) begin
      wait_known(fill[i]);
    end
    wait_known(p);

    model.free_slack = 3 * (ROWS * (2 + 4) + 4) + 800;
    at_taken = '{200, 200, 200, 20, 20, 20};
    later = '{1, 1, 1, 3000, 3000, 3000};
    delay = '{2, 4, 6, 10, 25, 40};
    foreach (at_taken[round]) begin
      plan_c next;
      request_c r;
      longint written;
      write_setting(REG_QUARANTINE, at_taken[round]);
      request(next, 42'h6_0000_0000 + (42'(round + 1) << 8), 2, 15000);
      for (int s = 0; s <= 2; s++) begin
        send(p, s, s);
      end
      wait_ended(p, 5000);
      r = model.find(p.id);
      wait_cycles(delay[round]);
      written = cycle;
      write_setting(REG_QUARANTINE, later[round]);
      while (!next.known) begin
        @(posedge clk);
        if (cycle > model.free_deadline(r)) begin
          fail($sformatf("row of %s not given out again by cycle %0d, its done record was taken in cycle %0d with QUARANTINE %0d",
                         id_text(p.id), cycle, r.taken_cycle, model.quarantine_high(r)));
        end
      end
      if (next.id[11:3] != p.id[11:3]) begin
        fail($sformatf("the only row that could be free was that of %s, the request got %s", id_text(p.id),
                       id_text(next.id)));
      end
      $display("quarantine: done record of %s taken in cycle %0d with QUARANTINE %0d, %0d written from cycle %0d, row given out in cycle %0d",
               id_text(p.id), r.taken_cycle, at_taken[round], later[round], written, r.freed_at);
      p = next;
    end
    model.free_slack = 0;
    write_setting(REG_QUARANTINE, 2);
    for (int s = 0; s <= 2; s++) begin
      send(p, s, s);
    end
    foreach (fill[i]) begin
      send(fill[i], 0, i % 4);
    end
    drain("quarantine from acceptance", 100000);
  endtask

  // With every row taken, one row at a time is freed and must be the one given out next. Rows 127
  // and then 126 are found at or above the pointer, and 126 again only after the search wraps, so
  // both searches pass every busy row below them. Each request is two segments with a duplicate,
  // which also exercises every row's bitmap and fresh flag.
  task free_row_search();
    plan_c grid[4][ROWS];
    plan_c all[$];
    longint start;
    longint bound;
    configure(3, 1, 1000, 3, 2);
    for (int i = 0; i < 4 * ROWS; i++) begin
      plan_c p;
      request(p, 42'(i) << 16, 1, 16383);
      all.push_back(p);
    end
    foreach (all[i]) begin
      wait_known(all[i]);
      grid[all[i].id[11:10]][all[i].id[9:3]] = all[i];
    end
    for (int slice = 0; slice < 4; slice++) begin
      int rows[3];
      rows = '{ROWS - 1, ROWS - 2, ROWS - 2};
      foreach (rows[k]) begin
        plan_c p;
        send(grid[slice][rows[k]], 0, k);
        send(grid[slice][rows[k]], 0, k);
        send(grid[slice][rows[k]], 1, k);
        wait_ended(grid[slice][rows[k]], 20000);
        request(p, 42'h3_0000 + 42'(k), 1, 16383);
        wait_known(p);
        if (int'(p.id[11:10]) != slice || int'(p.id[9:3]) != rows[k]) begin
          fail($sformatf("the only free row was %0d of slice %0d, the request got %s", rows[k], slice,
                         id_text(p.id)));
        end
        grid[slice][rows[k]] = p;
      end
    end
    search_past_free_rows(grid);

    // Every row again: aborted after one expiry, so the deadline left in its context word has
    // passed, and given out once more only after its own quarantine.
    configure(3, 60, 1, 1, 2);
    bound = 60 * 4 + 2 * ROWS * (2 + 4) + 4 * 4 + 4 * ROWS * 8;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (grid[slice, row]) begin
        send(grid[slice][row], 0, row % 4);
        send(grid[slice][row], 0, row % 4);
        send(grid[slice][row], 1, row % 4);
      end
      all.delete();
      for (int i = 0; i < 4 * ROWS; i++) begin
        plan_c p;
        request(p, 42'(i) << 20, 1, pass == 0 ? 1 : 16383);
        all.push_back(p);
      end
      foreach (all[i]) begin
        // the restart write waits for one pass, and the free for one more after the quarantine
        while (pass == 1 && !all[i].known) begin
          @(posedge clk);
          if (cycle - start > bound) begin
            fail($sformatf("rows not back %0d cycles after their aborted records", bound));
          end
        end
        wait_known(all[i]);
        grid[all[i].id[11:10]][all[i].id[9:3]] = all[i];
      end
      if (pass == 0) begin
        foreach (all[i]) begin
          wait_ended(all[i], 100000);
        end
        start = cycle;
      end
    end
    $display("free row search: rows back %0d cycles after their aborted records", cycle - start);
    foreach (grid[slice, row]) begin
      send(grid[slice][row], 0, row % 4);
      send(grid[slice][row], 0, row % 4);
      send(grid[slice][row], 1, row % 4);
    end
    drain("free row search", 100000);
  endtask

  // The pointer of every slice is at row 126, and rows 0 and 127 stay taken while every row between
  // them is freed. The next request of each slice must wrap to row 1, although every row from 1 to
  // 125 is free and below the pointer. Rows 2 to 15 follow. Then row 0 is freed too, and row 16 must
  // still come first, with row 0 free below it. Last, every free row is taken again in order, with
  // row 0 after the wrap.
  task search_past_free_rows(inout plan_c grid[4][ROWS]);
    plan_c ending[$];
    for (int slice = 0; slice < 4; slice++) begin
      for (int row = 1; row < ROWS - 1; row++) begin
        send(grid[slice][row], 0, row % 4);
        send(grid[slice][row], 1, row % 4);
        ending.push_back(grid[slice][row]);
      end
    end
    foreach (ending[i]) begin
      wait_ended(ending[i], 20000);
    end
    wait_rows_free();
    take_rows(grid, 1, 1, "search past free rows below the pointer");
    take_rows(grid, 2, 15, "rows after the wrap");

    // row 0 free below the pointer, row 16 free at it
    ending.delete();
    for (int slice = 0; slice < 4; slice++) begin
      send(grid[slice][0], 0, slice);
      send(grid[slice][0], 1, slice);
      ending.push_back(grid[slice][0]);
    end
    foreach (ending[i]) begin
      wait_ended(ending[i], 20000);
    end
    wait_rows_free();
    take_rows(grid, 16, 16, "search with row 0 free below the pointer");
    take_rows(grid, 17, ROWS - 2, "refill");
    take_rows(grid, 0, 0, "refill after the wrap");
  endtask

  // A row is free again within its quarantine and three sweep passes of its end record being taken.
  task wait_rows_free();
    wait_cycles(cfg_quarantine * (cfg_tick_div + 1) + 3 * ROWS * (cfg_sweep_wait + 4) + 400);
  endtask

  // One request for each row from first to last in every slice, which round robin hands to slices
  // 0 to 3 in turn, each at that row.
  task take_rows(inout plan_c grid[4][ROWS], input int first, input int last, input string when);
    plan_c taken[$];
    for (int row = first; row <= last; row++) begin
      for (int slice = 0; slice < 4; slice++) begin
        plan_c p;
        request(p, 42'h9_0000 + 42'(slice * ROWS + row), 1, 16383);
        taken.push_back(p);
      end
    end
    foreach (taken[i]) begin
      int row;
      int slice;
      row = first + i / 4;
      slice = i % 4;
      wait_known(taken[i]);
      if (int'(taken[i].id[11:10]) != slice || int'(taken[i].id[9:3]) != row) begin
        fail($sformatf("%s: the request got %s, the search gives row %0d of slice %0d", when,
                       id_text(taken[i].id), row, slice));
      end
      grid[slice][row] = taken[i];
    end
  endtask

  // final segment in each cycle around the sweep's last-expiry visit
  task test_race();
    longint reference;
    int reference_row;
    int outcomes [2];
    plan_c p;
    configure(255, 0, 4, 0, 2);
    settle_ticks();

    // calibrate: the aborted record of an untouched request marks the visit
    request(p, 42'hC000, 3, 1);
    wait_known(p);
    for (int s = 0; s < 3; s++) begin
      send(p, s, 0);
    end
    wait_ended(p, 5000);
    reference = p.end_cycle;
    reference_row = int'(p.id[9:3]);
    outcomes = '{0, 0};
    for (int k = 0; k < 32; k++) begin
      longint target;
      int offset;
      while (((cycle - reference) % 256 + 256) % 256 != 40) begin
        @(posedge clk);
      end
      request(p, 42'(k * 64), 3, 1);
      wait_known(p);
      for (int s = 0; s < 3; s++) begin
        send(p, s, 1);
      end
      offset = k - 24;
      target = reference + ((cycle - reference) / 256 + 1) * 256 + (int'(p.id[9:3]) - reference_row) + offset;
      send(p, 3, 2, target);
      wait_ended(p, 5000);
      outcomes[p.end_kind - 1]++;
      if (p.end_kind == 2) begin
        reference = p.end_cycle;
        reference_row = int'(p.id[9:3]);
      end
    end
    $display("race: %0d done, %0d aborted", outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail("the final segments missed the sweep's visit on one side");
    end
    drain("race", 50000);
  endtask

  // many rows expiring while reissue is held, one row streamed back to back
  task test_expiry();
    plan_c heavy[$];
    plan_c stream[2];
    longint start;
    longint accepted;
    configure(7, 2, 40, 1, 2);
    settle_ticks();
    reissue_hold = 1;
    for (int i = 0; i < 6; i++) begin
      plan_c p;
      request(p, 42'h40_0000 * i, 127, 20);
      heavy.push_back(p);
    end
    request(stream[0], 42'h11_0000, 127, 16000);
    request(stream[1], 42'h22_0000, 127, 16000);
    foreach (heavy[i]) begin
      wait_known(heavy[i]);
      heavy[i].mode = (i % 2 == 0) ? MODE_RECOVER : MODE_LOST;
      for (int s = 0; s < 128; s += 2) begin
        send(heavy[i], s, (i + s) % 4);
      end
    end
    wait_known(stream[0]);
    wait_known(stream[1]);
    if (stream[0].id[11:10] == stream[1].id[11:10]) begin
      fail("two consecutive requests landed in one slice");
    end
    wait_lanes_empty();

    // streams run while the ranges pile up
    start = cycle;
    accepted = lane_accepts[0] + lane_accepts[1] + lane_accepts[2] + lane_accepts[3];
    for (int round = 0; round < 12; round++) begin
      for (int s = 0; s < 127; s++) begin
        send(stream[0], s, s % 2);
        send(stream[1], s, 2 + s % 2);
      end
    end
    wait_lanes_empty();
    accepted = lane_accepts[0] + lane_accepts[1] + lane_accepts[2] + lane_accepts[3] - accepted;
    $display("expiry: %0d stream descriptors in %0d cycles with reissue held", accepted, cycle - start);
    if (real'(accepted) < 1.8 * real'(cycle - start)) begin
      fail($sformatf("descriptors stalled while reissue was held: %0d in %0d cycles", accepted, cycle - start));
    end

    // the same with placement back-pressure
    for (int l = 0; l < 4; l++) begin
      place_percent[l] = 50;
    end
    burst_percent = 1;
    for (int round = 0; round < 4; round++) begin
      for (int s = 126; s >= 0; s--) begin
        send(stream[0], s, round % 2);
        send(stream[1], s, 2 + round % 2);
      end
    end
    wait_lanes_empty();
    wait_cycles(1000);
    reissue_hold = 0;
    burst_percent = 0;
    for (int l = 0; l < 4; l++) begin
      place_percent[l] = 100;
    end
    foreach (heavy[i]) begin
      wait_ended(heavy[i], 100000);
    end
    send(stream[0], 127, 0);
    send(stream[1], 127, 2);
    drain("expiry", 100000);
    sweep_beside_streams();
    test_race();
    rearm_beside_completion();
    sweep_zero_latency();
    sweep_zero_reads();
  endtask

  // 120 rows of every slice active and SWEEP_WAIT 0. Lane N carries descriptors to the last 20
  // of them in slice N, in two of every three cycles. No descriptor may take more than the
  // interface's 9 cycles, and the sweep takes at most one slot in 4.
  task sweep_zero_latency();
    plan_c all[$];
    plan_c streamed[4][$];
    longint stalls[4];
    longint start;
    longint cycles;
    configure(1, 0, 1000, 0, 0);
    for (int i = 0; i < 4 * 120; i++) begin
      plan_c p;
      request(p, 42'(i) << 20, 127, 11000);
      all.push_back(p);
    end
    foreach (all[i]) begin
      wait_known(all[i]);
      if (i >= 4 * 100) begin
        streamed[all[i].id[11:10]].push_back(all[i]);
      end
    end
    foreach (streamed[slice]) begin
      if (streamed[slice].size() != 20) begin
        fail($sformatf("slice %0d got %0d of the last 80 requests, round robin gives 20", slice,
                       streamed[slice].size()));
        return;
      end
    end

    model.measure_latency = 1;
    model.max_latency = 0;
    model.min_latency = 1000000;
    model.latency_counts.delete();
    start = cycle + 2;
    for (int slice = 0; slice < 4; slice++) begin
      stalls[slice] = lane_stalls[slice];
      for (int k = 0; k < 3000; k++) begin
        send(streamed[slice][k % 20], rng.range(0, 127), slice, start + 3 * (k / 2) + k % 2);
      end
    end
    wait_lanes_empty();
    cycles = cycle - start;
    wait_cycles(20);
    model.measure_latency = 0;
    $display("SWEEP_WAIT 0 latency: %0d descriptors in %0d cycles, latency %0d to %0d cycles (%s)", 4 * 3000,
             cycles, model.min_latency, model.max_latency, model.latency_text());
    if (model.max_latency > 9) begin
      fail($sformatf("SWEEP_WAIT 0: a descriptor took %0d cycles from desc to place, the bound is 9 (%s)",
                     model.max_latency, model.latency_text()));
    end
    for (int slice = 0; slice < 4; slice++) begin
      stalls[slice] = lane_stalls[slice] - stalls[slice];
      $display("SWEEP_WAIT 0 latency: lane %0d waited at desc%0d_ready in %0d cycles", slice, slice, stalls[slice]);
      if (real'(stalls[slice]) > real'(cycles) / 4.0 + 2.0) begin
        fail($sformatf("SWEEP_WAIT 0: lane %0d waited in %0d of %0d cycles, the sweep may take one slot in 4", slice,
                       stalls[slice], cycles));
      end
    end

    // MAX_REISSUE 0 aborts every row at its deadline
    foreach (all[i]) begin
      wait_ended(all[i], 60000);
    end
    drain("sweep wait 0 latency", 100000);
  endtask

  // At SWEEP_WAIT 0, lane 3 carries one stale descriptor a cycle to three active rows of slice 3 in
  // turn, so the sweep always finds them in S3 or S4 or about to enter S3 and passes them without a
  // read. A lane that never idles leaves its skid and the crossbar's nothing to absorb, and every
  // slot that slice 3 loses shows at desc3_ready. Meanwhile slice 3 reads only the rows of requests
  // with timeout 0, each of which expires three times, is aborted and is freed at the next visit.
  // That makes five reads per request, and in C every held cycle must come with one of them.
  task sweep_zero_reads();
    plan_c issued[$];
    plan_c stream[$];
    plan_c expiring[$];
    plan_c counted[$];
    longint start;
    longint held;
    longint reads;
    longint cycles;
    longint last_abort;
    int window;
    configure(1, 0, 0, 3, 0);
    for (int i = 0; i < 12; i++) begin
      plan_c p;
      request(p, 42'h70_0000 + (42'(i) << 12), 0, 16383);
      issued.push_back(p);
    end
    foreach (issued[i]) begin
      wait_known(issued[i]);
      if (issued[i].id[11:10] == 2'd3) begin
        stream.push_back(issued[i]);
      end else begin
        send(issued[i], 0, int'(issued[i].id[11:10]));
      end
    end
    if (stream.size() != 3) begin
      fail($sformatf("slice 3 got %0d of 12 requests, round robin gives 3", stream.size()));
      return;
    end

    // stale, since each carries its row's generation plus 4
    window = 8000;
    for (int k = 0; k < window + 800; k++) begin
      logic [11:0] id;
      id = stream[k % 3].id;
      send_id({id[11:3], id[2:0] + 3'd4}, k % 128, 3);
    end
    wait_cycles(200);

    // rows to read, given out after the window opens
    start = cycle;
    held = lane_stalls[3];
    for (int i = 0; i < 4 * 24; i++) begin
      plan_c p;
      request(p, 42'h78_0000 + (42'(i) << 12), 0, 0);
      expiring.push_back(p);
    end
    last_abort = 0;
    foreach (expiring[i]) begin
      wait_known(expiring[i]);
      wait_ended(expiring[i], 20000);
      if (expiring[i].id[11:10] == 2'd3) begin
        counted.push_back(expiring[i]);
        if (expiring[i].end_cycle > last_abort) begin
          last_abort = expiring[i].end_cycle;
        end
      end
    end

    // each aborted row is freed at the sweep's next visit
    while (cycle < last_abort + 3 * ROWS * (cfg_sweep_wait + 4) || cycle < start + window) begin
      @(posedge clk);
    end
    cycles = cycle - start;
    held = lane_stalls[3] - held;
    reads = 0;
    foreach (counted[i]) begin
      reads += counted[i].ranges_seen + 2;
    end
    $display("SWEEP_WAIT 0 reads: %0d cycles, %0d with a descriptor held at desc3_ready, %0d rows read in slice 3 (%0d requests, the last aborted %0d cycles into the window)",
             cycles, held, reads, counted.size(), last_abort - start);
    if (lane_plan[3].size() == 0) begin
      fail("SWEEP_WAIT 0 reads: the stream on lane 3 ran out before the window closed");
    end

    // Up to five descriptors wait between desc3 and S3: two in the lane's skid register, two in the
    // crossbar's output skid register and one in the spare entry of the slice's ingress skid. The
    // held cycles can therefore differ by five from the slots that slice 3 lost in the window.
    if (stepping == "C" && held > reads + 2 + 2 + 1) begin
      fail($sformatf("SWEEP_WAIT 0: desc3_ready held a descriptor back in %0d cycles while slice 3 read %0d rows, the pipeline held still without a read",
                     held, reads));
    end
    if (real'(held) > real'(cycles) / 4.0 + 2.0) begin
      fail($sformatf("SWEEP_WAIT 0: lane 3 waited in %0d of %0d cycles, the sweep may take one slot in 4", held, cycles));
    end

    wait_lanes_empty();
    foreach (stream[i]) begin
      send(stream[i], 0, 3);
    end
    drain("sweep wait 0 reads", 100000);
  endtask

  // A row of each slice expires with 64 ranges, and another request of the same slice completes
  // while they leave. Only a completion of the expiring row itself cancels its re-arm, so the next
  // expiry must still come REARM ticks after the last range, within the sweep's slack either way.
  // REARM is 60, which leaves bit 8 clear, and a tick is 64 cycles, so that a row re-armed 256
  // ticks late or not at all shows.
  task rearm_beside_completion();
    plan_c issued[$];
    plan_c expiring[4];
    plan_c finishing[4];
    bit sent[4];
    int guard;
    configure(63, 2, 60, 2, 2);
    wait_cycles(300);

    // three passes of ROWS x (SWEEP_WAIT + 4) cycles and a tick each, as in the settings run
    model.expire_slack = 3 * (ROWS * (2 + 4) + 64) + 800;
    for (int i = 0; i < 8; i++) begin
      plan_c p;
      request(p, 42'h60_0000 + (42'(i) << 12), i < 4 ? 127 : 0, i < 4 ? 6 : 16383);
      p.watched = i < 4;
      issued.push_back(p);
    end
    foreach (issued[i]) begin
      wait_known(issued[i]);
      if (i < 4) begin
        expiring[issued[i].id[11:10]] = issued[i];
      end else begin
        finishing[issued[i].id[11:10]] = issued[i];
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (expiring[slice] == null || finishing[slice] == null) begin
        fail($sformatf("slice %0d did not get one of the first four requests and one of the next four", slice));
        return;
      end
      for (int s = 0; s < 128; s += 2) begin
        send(expiring[slice], s, slice);
      end
    end

    // the other request completes once the first range of the expiry is out
    sent = '{0, 0, 0, 0};
    guard = 0;
    while (!(sent[0] && sent[1] && sent[2] && sent[3])) begin
      @(posedge clk);
      for (int slice = 0; slice < 4; slice++) begin
        if (!sent[slice] && expiring[slice].ranges_seen > 0) begin
          send(finishing[slice], 0, slice);
          sent[slice] = 1;
        end
      end
      guard++;
      if (guard > 20000) begin
        fail("an expiring request gave no range");
      end
    end

    // The scoreboard bounds the second expiry on both sides.
    for (int slice = 0; slice < 4; slice++) begin
      plan_c p;
      request_c r;
      int second;
      p = expiring[slice];
      r = model.find(p.id);
      guard = 0;
      while (r.groups() < 2) begin
        @(posedge clk);
        guard++;
        if (guard > 100000) begin
          fail($sformatf("request %s never expired again", id_text(p.id)));
        end
      end
      wait_ended(finishing[slice], 5000);
      second = r.group_start[1];
      $display("re-arm: %s gave ranges in cycles %0d to %0d, %s was done in cycle %0d, the next expiry came in cycle %0d",
               id_text(p.id), p.range_cycles[0], p.range_cycles[second - 1], id_text(finishing[slice].id),
               finishing[slice].end_cycle, p.range_cycles[second]);
      if (finishing[slice].end_cycle >= p.range_cycles[second - 1]) begin
        fail($sformatf("done record of %s came after the last range of %s, so the completion missed the expiry",
                       id_text(finishing[slice].id), id_text(p.id)));
      end
      for (int s = 1; s < 128; s += 2) begin
        send(p, s, slice);
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      wait_ended(expiring[slice], 20000);
    end
    model.expire_slack = 0;
    drain("re-arm", 100000);
  endtask

  // A stream of first arrivals to other rows of each slice must not keep the sweep from a row
  // that expires, since only a descriptor or a completion of the swept row puts it off.
  task sweep_beside_streams();
    plan_c streams[4][$];
    plan_c waiting[4];
    plan_c issued[$];
    configure(7, 2, 1000, 3, 2);
    for (int i = 0; i < 60; i++) begin
      plan_c p;
      request(p, 42'h40_0000 + (42'(i) << 12), i < 56 ? 127 : 3, i < 56 ? 16383 : 1);
      issued.push_back(p);
      if (i == 55) begin
        foreach (issued[j]) begin
          wait_known(issued[j]);
          streams[issued[j].id[11:10]].push_back(issued[j]);
        end
      end
    end
    foreach (streams[slice]) begin
      foreach (streams[slice][j]) begin
        for (int s = 0; s < 128; s++) begin
          send(streams[slice][j], s, slice);
        end
      end
    end
    for (int i = 56; i < 60; i++) begin
      wait_known(issued[i]);
      waiting[issued[i].id[11:10]] = issued[i];
    end
    while (lane_plan[0].size() > 300) begin
      @(posedge clk);
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (waiting[slice].ranges_seen == 0) begin
        fail($sformatf("no range of %s while first arrivals streamed to other rows of its slice",
                       id_text(waiting[slice].id)));
      end
      for (int s = 0; s < 4; s++) begin
        send(waiting[slice], s, slice);
      end
    end
    drain("sweep beside streams", 100000);
  endtask

  // time base wrap with the longest and shortest timeouts
  task test_wrap();
    logic [31:0] status;
    plan_c group[$];
    int timeouts_a[$];
    int timeouts_b[$];
    int timeouts_c[$];
    timeouts_a = '{5000, 16383};
    timeouts_b = '{1, 2, 8191};
    timeouts_c = '{1, 5000};
    configure(0, 0, 8000, 1, 2);
    settle_ticks();
    ahb_read(REG_STATUS, status);
    wait_cycles(29800 - int'(status[30:16]));
    do begin
      ahb_read(REG_STATUS, status);
    end while (status[30:16] < 30000);
    wrap_group(group, timeouts_a);
    do begin
      ahb_read(REG_STATUS, status);
    end while (status[30:16] < 32700);
    wrap_group(group, timeouts_b);
    do begin
      ahb_read(REG_STATUS, status);
    end while (status[30:16] > 32000 || status[30:16] < 5);
    wrap_group(group, timeouts_c);
    foreach (group[i]) begin
      wait_ended(group[i], 200000);
      if (group[i].ranges_seen == 0) begin
        fail($sformatf("request %s ended without an expiry", id_text(group[i].id)));
      end
      if (group[i].first_range_cycle > group[i].issue_cycle + longint'(group[i].timeout) + 2 +
          3 * ROWS * (cfg_sweep_wait + 2) + 200) begin
        fail($sformatf("request %s with timeout %0d expired only in cycle %0d, issued in cycle %0d",
                       id_text(group[i].id), group[i].timeout, group[i].first_range_cycle, group[i].issue_cycle));
      end
    end
    drain("wrap", 100000);
  endtask

  task wrap_group(inout plan_c group[$], input int timeouts[$]);
    foreach (timeouts[i]) begin
      plan_c p;
      request(p, 42'(rng.next()), 3, timeouts[i]);
      wait_known(p);
      p.mode = (timeouts[i] == 1 && group.size() < 4) ? MODE_LOST : MODE_RECOVER;
      for (int s = 0; s < 3; s++) begin
        send(p, s, s);
      end
      group.push_back(p);
    end
  endtask

  // every register through AHB
  task test_registers();
    logic [31:0] value;
    logic [11:0] rw_address [5];
    logic [31:0] rw_mask [5];
    logic [11:0] unmapped [7];
    plan_c p;
    plan_c q;
    rw_address = '{REG_TICK_DIV, REG_QUARANTINE, REG_REARM, REG_MAX_REISSUE, REG_SWEEP_WAIT};
    rw_mask = '{32'h0000_FFFF, 32'h0000_3FFF, 32'h0000_3FFF, 32'h0000_0003, 32'h0000_00FF};
    unmapped = '{12'h01C, 12'h044, 12'h048, 12'h080, 12'h400, 12'h7FC, 12'hFFC};

    // reset values
    for (int word = 0; word <= 16; word++) begin
      logic [11:0] a;
      a = 12'(4 * word);
      if (a == REG_STATUS) begin
        ahb_read(a, value);
        if (value[0] !== 1'b1 || value[15:1] !== '0 || value[31] !== 1'b0) begin
          fail($sformatf("STATUS after reset reads %08h, the issue hold should show", value));
        end
      end else begin
        ahb_expect(a, register_value(a), "reset value");
      end
    end
    foreach (unmapped[i]) begin
      ahb_expect(unmapped[i], 32'h0, "unmapped word");
    end

    // read-write registers keep only their own bits
    foreach (rw_address[i]) begin
      ahb_write(rw_address[i], 32'hFFFF_FFFF);
      ahb_expect(rw_address[i], rw_mask[i], "all ones written");
      ahb_write(rw_address[i], 32'h0);
      ahb_expect(rw_address[i], 32'h0, "zero written");
      value = rng.next();
      ahb_write(rw_address[i], value);
      ahb_expect(rw_address[i], value & rw_mask[i], "random value written");
      // the divider takes a new value only at its next tick, so a long one is undone at once
      if (rw_address[i] == REG_TICK_DIV) begin
        ahb_write(REG_TICK_DIV, 32'd7);
      end
    end
    configure(7, 0, 10, 1, 3);
    ahb_read(REG_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("STATUS still shows the issue hold with QUARANTINE 0");
    end

    // writes that must change nothing
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, 32'h5252_0001, "write to ID");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[15:1] !== '0 || value[31] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after a write", value));
    end
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, "unmapped word after a write");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_access(1, REG_REARM, 32'h1111, 3'(size));
        if (!ahb_error) begin
          fail($sformatf("a write of hsize %0d got OKAY", size));
        end
        ahb_access(0, REG_ID, 32'h0, 3'(size));
        if (!ahb_error) begin
          fail($sformatf("a read of hsize %0d got OKAY", size));
        end
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1, REG_REARM + 12'(offset), 32'h2222);
      if (!ahb_error) begin
        fail($sformatf("a write to 0x%03h got OKAY", REG_REARM + 12'(offset)));
      end
      ahb_access(0, REG_ID + 12'(offset), 32'h0);
      if (!ahb_error) begin
        fail($sformatf("a read of 0x%03h got OKAY", REG_ID + 12'(offset)));
      end
    end
    ahb_access(1, REG_REARM, 32'h3333, 3'd2, 2'b00);
    if (ahb_error || ahb_waits != 0) begin
      fail("an IDLE transfer was not a zero-wait OKAY");
    end
    ahb_access(1, REG_REARM, 32'h4444, 3'd2, 2'b01);
    if (ahb_error || ahb_waits != 0) begin
      fail("a BUSY transfer was not a zero-wait OKAY");
    end
    ahb_access(1, REG_REARM, 32'h5555, 3'd2, 2'b10, 0);
    if (ahb_error || ahb_waits != 0) begin
      fail("a transfer without hsel was not a zero-wait OKAY");
    end
    ahb_expect(REG_REARM, 32'(cfg_rearm), "after refused and ignored writes");

    // a burst is handled as its single beats
    beats.delete();
    for (int i = 0; i < 4; i++) begin
      beat_t b;
      b.sel = 1;
      b.trans = (i == 0) ? 2'b10 : 2'b11;
      b.write = i < 3;
      b.addr = (i < 3) ? REG_REARM + 12'(4 * i) : REG_REARM;
      b.size = 3'd2;
      b.burst = 3'd1;
      b.wdata = (i == 0) ? 32'd12 : (i == 1) ? 32'd2 : 32'd5;
      beats.push_back(b);
    end
    ahb_run();
    foreach (beat_error[i]) begin
      if (beat_error[i]) begin
        fail($sformatf("burst beat %0d got ERROR", i));
      end
    end
    if (beat_rdata[3] !== 32'd12) begin
      fail($sformatf("burst read of REARM gave %08h", beat_rdata[3]));
    end
    configure(7, 0, 12, 2, 5);
    ahb_expect(REG_MAX_REISSUE, 32'd2, "after the burst");

    // counters from a little traffic of every kind
    request(p, 42'h3FF_FFFF_FFF0, 20, 16000);
    request(q, 42'h77_0000, 9, 6);
    wait_known(p);
    wait_known(q);
    q.mode = MODE_LOST;
    for (int s = 0; s <= 20; s++) begin
      send(p, s, s % 4);
    end
    send(p, 3, 1);
    send(p, 25, 2);
    send_id({p.id[11:3], p.id[2:0] + 3'd3}, 4, 3);
    send(q, 0, 0);
    send(q, 12, 0);
    wait_ended(q, 40000);
    send(p, 5, 1);
    drain("registers", 50000);
    for (int word = 8; word <= 16; word++) begin
      logic [11:0] a;
      a = 12'(4 * word);
      ahb_read(a, value);
      if (value == 0) begin
        fail($sformatf("counter 0x%03h stayed 0 through traffic of every kind", a));
      end
      ahb_write(a, (a == REG_DONE) ? 32'h0 : 32'(rng.next()));
      ahb_expect(a, 32'h0, "counter after a clearing write");
    end
  endtask

  function int fab_edge_after_rise(realtime at);
    return int'((at - fab_rise_time - 1.25) / 2.5) + 1;
  endfunction

  // Called on the falling fab_clk edge at which fab_rst_n rose. A write to refused_addr is sampled
  // at the first rising edge, while the slave is still in reset, and must end with ERROR and no
  // effect. The write to served_addr rides in its second ERROR cycle, so it is sampled at the third
  // edge, the first one after the reset, and must be done normally.
  task fab_rise_accesses(logic [11:0] refused_addr, logic [11:0] served_addr, logic [31:0] value, string when);
    beat_t b;
    int window_before;
    b.sel = 1;
    b.trans = 2'b10;
    b.write = 1;
    b.size = 3'd2;
    b.burst = 3'd0;
    b.addr = refused_addr;
    b.wdata = ~register_value(refused_addr);
    beats.delete();
    beats.push_back(b);
    b.addr = served_addr;
    b.wdata = value;
    beats.push_back(b);
    window_before = fab_window_transfers;
    ahb_now = 1;
    ahb_run();
    if (fab_edge_after_rise(beat_taken[0]) != 1 || fab_edge_after_rise(beat_taken[1]) != 3) begin
      fail($sformatf("%s: bench placed the address phases at edges %0d and %0d after the fabric reset",
                     when, fab_edge_after_rise(beat_taken[0]), fab_edge_after_rise(beat_taken[1])));
    end
    if (!beat_error[0] || beat_waits[0] != 1 || fab_window_transfers != window_before + 1) begin
      fail($sformatf("%s: write in the fabric reset's last cycles not refused with a two-cycle ERROR", when));
    end
    if (beat_error[1]) begin
      fail($sformatf("%s: write at the third edge after the fabric reset got ERROR", when));
    end
    if (beat_waits[1] == 0) begin
      fail($sformatf("%s: write at the third edge after the fabric reset got OKAY without the core", when));
    end
    note_write(served_addr, value);
    ahb_expect(refused_addr, register_value(refused_addr), {when, ": register after the refused write"});
    ahb_expect(served_addr, register_value(served_addr), {when, ": register after the first write"});
  endtask

  // take a served write into the bench's register view; the core took it during the access
  function void note_write(logic [11:0] addr, logic [31:0] value);
    case (addr)
      REG_TICK_DIV: take_setting(addr, int'(value[15:0]), cycle - 200, cycle + 2);
      REG_QUARANTINE: take_setting(addr, int'(value[13:0]), cycle - 200, cycle + 2);
      REG_REARM: take_setting(addr, int'(value[13:0]), cycle - 200, cycle + 2);
      REG_MAX_REISSUE: take_setting(addr, int'(value[1:0]), cycle - 200, cycle + 2);
      REG_SWEEP_WAIT: take_setting(addr, int'(value[7:0]), cycle - 200, cycle + 2);
      default: ;
    endcase
  endfunction

  // the time of the third clk edge after the core reset pin rose
  function realtime core_up_time();
    return core_rise_time + period_ns / 2.0 + 2.0 * period_ns;
  endfunction

  // A write whose address phase is the first fab_clk edge after the core reset has ended, and
  // after the slave's own reset if that ends later. It must be done normally.
  task first_write_after_resets(logic [11:0] addr, logic [31:0] value, string when);
    realtime core_up;
    realtime fab_up;
    core_up = core_up_time();
    fab_up = fab_rise_time + 1.25 + 2.0 * 2.5;
    if ($realtime + 1.25 > core_up + 2.5 && $realtime + 1.25 > fab_up + 2.5) begin
      fail($sformatf("%s: bench is past the first cycle after the reset", when));
    end
    @(negedge fab_clk);
    while ($realtime + 1.25 <= core_up || $realtime + 1.25 < fab_up - 0.1) begin
      @(negedge fab_clk);
    end
    ahb_now = 1;
    ahb_access(1, addr, value);
    $display("%s: first write sampled %0.3f ns after the core reset ended: %s after %0d wait states",
             when, beat_taken[0] - core_up, ahb_error ? "ERROR" : "OKAY", ahb_waits);
    if (ahb_error) begin
      fail($sformatf("%s: write in the first fab_clk cycle after the reset ended got ERROR", when));
    end
    if (ahb_waits == 0) begin
      fail($sformatf("%s: write in the first fab_clk cycle after the reset got OKAY without the core", when));
    end
    note_write(addr, value);
    ahb_expect(addr, register_value(addr), {when, ": register after the first write"});
    ahb_expect(REG_ID, 32'h5252_0001, {when, ": after the first write"});
  endtask

  // core reset with a write while rst_n is low: it ends with ERROR and no
  // effect, or, when the core leaves reset within the slave's wait, it is
  // served after the reset and takes effect
  task core_reset_accesses(int length, logic [11:0] addr, logic [31:0] value, string when);
    bit served;
    bit open_past_reset;
    realtime write_end;
    served = 0;
    open_past_reset = 0;
    fork
      pulse_core_reset(length);
      begin
        wait (rst_n == 1'b0);
        wait (core_low_edges >= quiet_from);
        ahb_access(1, addr, ~value);
        write_end = $realtime;
        open_past_reset = (rst_n === 1'b1);
        if (!ahb_error) begin
          if (rst_n !== 1'b1) begin
            fail($sformatf("%s: write while the core is in reset got OKAY before the reset ended", when));
          end
          served = 1;
        end else if (rst_n !== 1'b0 && ahb_waits > 12) begin
          fail($sformatf("%s: write in the core reset got ERROR only after %0d wait states", when, ahb_waits));
        end
      end
    join
    if (served) begin
      $display("%s: write during the core reset served after the reset", when);
      note_write(addr, ~value);
      ahb_expect(addr, register_value(addr), {when, ": register after the write served after the reset"});
    end else begin
      $display("%s: write during the core reset refused with ERROR", when);
    end

    // A write that meets a short core reset holds the bus past the reset's
    // end while the slave waits for its copy of the reset. The write in the
    // first cycle after the reset is then checked by the reset_ahb run,
    // which pulses the core reset at its minimum length in each cycle of a
    // transfer and writes in the first cycle after every one.
    if (open_past_reset) begin
      $display("%s: the write during the reset ended %0.3f ns after the reset, no first-cycle write here", when,
               write_end - core_rise_time);
      ahb_write(addr, value);
      note_write(addr, value);
      ahb_expect(addr, register_value(addr), {when, ": register after the write following the reset"});
    end else begin
      first_write_after_resets(addr, value, when);
    end
  endtask

  // fabric reset with a write while fab_rst_n is low, then the two writes at the rise
  task fab_reset_accesses(int length, logic [11:0] refused_addr, logic [11:0] served_addr, logic [31:0] value,
                          string when);
    fork
      pulse_fab_reset(length);
      begin
        int window_before;
        wait (fab_rst_n == 1'b0);
        wait (fab_low_edges >= quiet_from);
        window_before = fab_window_transfers;
        ahb_access(1, refused_addr, ~register_value(refused_addr));
        if (!ahb_error || ahb_waits != 1 || fab_window_transfers != window_before + 1) begin
          fail($sformatf("%s: write while fab_rst_n is low not refused with a two-cycle ERROR", when));
        end
        if (fab_rst_n !== 1'b0) begin
          fail($sformatf("%s: write in the fabric reset still open after the reset", when));
        end
      end
    join
    fab_rise_accesses(refused_addr, served_addr, value, when);
  endtask

  task random_phase(int cycles, bit stress);
    random_issue = 1;
    random_traffic = 1;
    issues_left = 1000;
    issue_cap = 16;
    lane_rate = stress ? 70 : 45;
    wait_cycles(cycles);
  endtask

  // core reset alone in mid-traffic, the issue hold after it
  task test_reset_core();
    logic [11:0] old_ids[$];
    logic [31:0] status;
    plan_c p;
    longint hold;
    configure(7, 2, 20, 1, 4);
    settle_ticks();
    random_phase(1500, 0);
    foreach (live[i]) begin
      if (live[i].known) begin
        old_ids.push_back(live[i].id);
      end
    end

    // Segments delayed across the reset and a request wait at the ports from the first cycle
    // after the core reset ends. The segments must be stale, and issue waits 8 x QUARANTINE ticks.
    fork
      core_reset_accesses(16 + rng.range(0, 4), REG_REARM, 32'h0000_1357, "reset_core");
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        foreach (old_ids[i]) begin
          send_id(old_ids[i], 0, i % 4, cycle + 2);
          send_id({old_ids[i][11:3], 3'd0}, 0, (i + 1) % 4, cycle + 2);
        end
        request(p, 42'h1_0000, 0, 100);
      end
    join
    write_setting(REG_QUARANTINE, 2);
    write_setting(REG_TICK_DIV, 3);
    ahb_read(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail("STATUS does not show the issue hold after the core reset");
    end
    wait_known(p);
    hold = issue_accept_cycle - core_rise_cycle;
    $display("reset_core: issue taken %0d cycles after the reset", hold);
    if (hold < 799 + 15 * 4 - 2 || hold > 800 + 17 * 4 + 40) begin
      fail($sformatf("issue taken %0d cycles after the core reset; the hold of 16 ticks ends after about %0d",
                     hold, 800 + 15 * 4));
    end
    ahb_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[30:16] < 16) begin
      fail($sformatf("STATUS reads %08h after the hold", status));
    end
    send(p, 0, 0);
    configure(7, 2, 20, 1, 4);
    settle_ticks();
    for (int word = 4; word <= 6; word++) begin
      logic [11:0] a;
      a = 12'(4 * word);
      ahb_expect(a, register_value(a), "after the core reset");
    end
    random_phase(1500, 0);
    drain("reset_core", 200000);

    // a hold of 8 x 4200 ticks of one cycle outlasts the 15-bit time base
    pulse_core_reset(16);
    request(p, 42'h2_0000, 0, 100);
    wait_cycles(20);
    write_setting(REG_TICK_DIV, 0);
    write_setting(REG_QUARANTINE, 4200);
    while (cycle < core_rise_cycle + 800 + 32768 + 200) begin
      @(posedge clk);
    end
    ahb_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || p.known || status[30:16] > 1000) begin
      fail($sformatf("STATUS reads %08h after the time base wrapped during the issue hold", status));
    end
    wait_known(p);
    hold = issue_accept_cycle - core_rise_cycle;
    if (hold < 799 + 8 * 4200 - 1 || hold > 800 + 8 * 4200 + 60) begin
      fail($sformatf("issue taken %0d cycles after the core reset; the hold of 33600 ticks ends after about %0d",
                     hold, 800 + 8 * 4200));
    end
    send(p, 0, 0);
    drain("hold across the wrap", 20000);
  endtask

  // fabric reset alone in mid-traffic; the core keeps going
  task test_reset_fab();
    logic [31:0] value;
    configure(7, 2, 20, 1, 4);
    settle_ticks();
    random_phase(800, 1);
    fork
      ahb_access(1, REG_SWEEP_WAIT, 32'd9);
      begin
        repeat (3) @(posedge fab_clk);
        pulse_fab_reset(8 + rng.range(0, 3));
      end
    join
    fab_rise_accesses(REG_REARM, REG_QUARANTINE, 32'd3, "fabric reset during a write");
    ahb_read(REG_SWEEP_WAIT, value);
    if (value != 32'd9 && value != 32'd4) begin
      fail($sformatf("SWEEP_WAIT reads %0d after a write cut by the fabric reset", value));
    end
    cfg_sweep_wait = int'(value);
    wait_cycles(300);
    fab_reset_accesses(8, REG_REARM, REG_SWEEP_WAIT, 32'd6, "fabric reset in traffic");
    random_phase(800, 0);
    drain("reset_fab", 200000);
  endtask

  // each reset in each cycle of an AHB transfer
  task test_reset_ahb();
    logic [31:0] value;
    configure(7, 0, 20, 1, 4);
    for (int k = 0; k < 12; k++) begin
      fork
        ahb_access(1, REG_REARM, 32'h100 + 32'(k));
        begin
          repeat (k) @(posedge fab_clk);
          pulse_core_reset(16);
        end
      join
      first_write_after_resets(REG_MAX_REISSUE, 32'(k % 4), $sformatf("core reset in cycle %0d of a write", k));
      ahb_expect(REG_REARM, 32'd1000, $sformatf("core reset in cycle %0d of a write", k));

      fork
        ahb_access(0, REG_TICK_DIV, 32'h0);
        begin
          repeat (k) @(posedge fab_clk);
          pulse_core_reset(16);
        end
      join
      if (!ahb_error && ahb_rdata !== 32'd799) begin
        fail($sformatf("read cut by a core reset in cycle %0d gave %08h with OKAY", k, ahb_rdata));
      end
      if (ahb_error && ahb_rdata !== 32'd0) begin
        fail($sformatf("read cut by a core reset in cycle %0d gave %08h with ERROR", k, ahb_rdata));
      end
      first_write_after_resets(REG_QUARANTINE, 32'(k), $sformatf("core reset in cycle %0d of a read", k));
      ahb_expect(REG_TICK_DIV, 32'd799, $sformatf("core reset in cycle %0d of a read", k));

      ahb_write(REG_SWEEP_WAIT, 32'd50);
      fork
        ahb_access(1, REG_SWEEP_WAIT, 32'h20 + 32'(k));
        begin
          repeat (k) @(posedge fab_clk);
          pulse_fab_reset(8);
        end
      join
      fab_rise_accesses(REG_REARM, REG_MAX_REISSUE, 32'((k + 1) % 4), $sformatf("fabric reset in cycle %0d of a write", k));
      ahb_read(REG_SWEEP_WAIT, value);
      if (value != 32'd50 && value != 32'h20 + 32'(k)) begin
        fail($sformatf("fabric reset in cycle %0d of a write left SWEEP_WAIT at %0d", k, value));
      end
      ahb_write(REG_SWEEP_WAIT, 32'h40 + 32'(k));
      ahb_expect(REG_SWEEP_WAIT, 32'h40 + 32'(k), $sformatf("fabric reset in cycle %0d of a write", k));

      fork
        ahb_access(0, REG_ID, 32'h0);
        begin
          repeat (k) @(posedge fab_clk);
          pulse_fab_reset(8);
        end
      join
      if (ahb_error || (ahb_rdata !== 32'h5252_0001 && ahb_rdata !== 32'h0)) begin
        fail($sformatf("read cut by a fabric reset in cycle %0d gave %08h", k, ahb_rdata));
      end
      fab_rise_accesses(REG_REARM, REG_SWEEP_WAIT, 32'h60 + 32'(k), $sformatf("fabric reset in cycle %0d of a read", k));
      ahb_expect(REG_REARM, 32'd1000, $sformatf("fabric reset in cycle %0d of a read", k));
    end
    cfg_sweep_wait = 16;
    ahb_write(REG_SWEEP_WAIT, 32'd16);
    configure(7, 0, 20, 1, 4);
    settle_ticks();
    random_phase(600, 0);
    drain("reset_ahb", 100000);
  endtask

  // both resets at their minimum length, from a random start, alone and together
  task test_reset_random();
    configure(7, 1, 20, 1, 4);
    settle_ticks();
    random_phase(600, 0);
    drain("random start", 100000);

    random_phase(300, 0);
    core_reset_accesses(16, REG_QUARANTINE, 32'd1, "core reset alone");
    configure(7, 1, 20, 1, 4);
    settle_ticks();
    random_phase(400, 0);
    drain("core reset alone", 100000);

    random_phase(300, 0);
    fab_reset_accesses(8, REG_QUARANTINE, REG_REARM, 32'd21, "fabric reset alone");
    ahb_write(REG_REARM, 32'd20);
    note_write(REG_REARM, 32'd20);
    random_phase(400, 0);
    drain("fabric reset alone", 100000);

    random_phase(300, 0);
    fork
      begin
        repeat (rng.range(0, 10)) @(negedge clk);
        pulse_core_reset(16);
      end
      begin
        repeat (rng.range(0, 5)) @(negedge fab_clk);
        pulse_fab_reset(8);
      end
    join
    first_write_after_resets(REG_SWEEP_WAIT, 32'd5, "both resets");
    configure(7, 1, 20, 1, 4);
    settle_ticks();
    random_phase(400, 0);
    drain("both resets", 100000);
  endtask


  // ---------------------------------------------------------------- settings

  // Settings written through AHB while requests arrive, expire, reissue, abort and sit in
  // quarantine. The scoreboard takes each value that was possibly in force while a slice could
  // have read it, and only the new one once the write has ended.
  task test_settings();
    int reissue_values[$];
    int rearm_values[$];
    int quarantine_values[$];
    configure(31, 40, 30, 2, 1);
    settle_ticks();

    // A pass takes at most ROWS x (SWEEP_WAIT + 4) cycles plus its ranges. A row freed or
    // expired late waits for two visits, and a stale descriptor to it can cost one pass more.
    model.free_slack = 3 * (ROWS * 5 + 32) + 800;
    model.expire_slack = 3 * (ROWS * 5 + 32) + 800;
    timeout_low = 4;
    timeout_high = 40;
    short_percent = 75;
    issue_cap = 48;
    issue_rate = 100;
    issues_left = 100000;
    random_issue = 1;
    random_traffic = 1;
    lane_rate = 70;
    reissue_values = '{3, 1, 0, 2, 3, 1, 2, 0};
    rearm_values = '{120, 4, 30, 120, 4, 60, 4, 30};
    quarantine_values = '{150, 2, 0, 150, 40, 2, 150, 0};
    for (int change = 0; change < 18; change++) begin
      for (int k = 0; k < 3; k++) begin
        watched_request(rng.range(0, 20), rng.range(2, 24));
      end
      wait_cycles(rng.range(900, 1500));
      case (change % 3)
        0: write_setting(REG_MAX_REISSUE, reissue_values[change / 3]);
        1: write_setting(REG_REARM, rearm_values[change / 3]);
        default: write_setting(REG_QUARANTINE, quarantine_values[change / 3]);
      endcase
    end
    write_setting(REG_REARM, 10);
    write_setting(REG_MAX_REISSUE, 1);
    drain("settings", 200000);
    $display("settings: %0d issued, %0d descriptors, %0d done, %0d aborted, %0d expiries, %0d ranges, %0d rows passed over in quarantine",
             model.count_issued, model.count_descriptors, model.count_done, model.count_aborted,
             model.count_expiries, model.count_ranges, model.count_passed_over);
    if (model.count_aborted == 0 || model.count_expiries == 0 || model.count_done == 0) begin
      fail("settings: traffic missed an outcome (done, aborted, expiry)");
    end
    model.free_slack = 0;
    model.expire_slack = 0;
    short_percent = 0;
    tick_div_changes();
    sweep_wait_streams();
  endtask

  // a request that gets some of its segments at once and no descriptor after, held to the
  // deadlines of its expiries
  task watched_request(int last, int timeout);
    plan_c p;
    request(p, {rng.next()[9:0], rng.next()}, last, timeout);
    p.mode = MODE_LOST;
    p.watched = 1;
    wait_known(p);
    for (int s = 1; s <= last; s++) begin
      if (rng.chance(70)) begin
        send(p, s, s % 4);
      end
    end
  endtask

  // STATUS read with the cycles between which the core sampled it
  task status_sample(output longint start, output longint stop, output int time_base);
    logic [31:0] value;
    start = cycle;
    ahb_read(REG_STATUS, value);
    stop = cycle;
    time_base = int'(value[30:16]);
  endtask

  // Read STATUS until the time base moves. The tick lies after the start of the last read that
  // showed the old value, and no later than the end of the first that showed the new one.
  task wait_tick(output longint low, output longint high);
    longint start;
    longint stop;
    int base;
    int first;
    status_sample(start, stop, first);
    do begin
      low = start;
      status_sample(start, stop, base);
    end while (base == first);
    high = stop;
  endtask

  // the time base advances by one every length cycles over about span cycles
  task check_tick_length(int length, int span, string when);
    longint start_a;
    longint stop_a;
    longint start_b;
    longint stop_b;
    int base_a;
    int base_b;
    int advance;
    longint fewest;
    longint most;
    status_sample(start_a, stop_a, base_a);
    wait_cycles(span);
    status_sample(start_b, stop_b, base_b);
    advance = (base_b - base_a + 32768) % 32768;
    fewest = (start_b - stop_a) / length;
    most = (stop_b - start_a + length - 1) / length;
    $display("%s: time base advanced %0d in %0d to %0d cycles, TICK_DIV %0d", when, advance, start_b - stop_a,
             stop_b - start_a, length - 1);
    if (advance < fewest || advance > most) begin
      fail($sformatf("%s: time base advanced %0d, ticks of %0d cycles give %0d to %0d", when, advance, length,
                     fewest, most));
    end
  endtask

  // TICK_DIV written in traffic. A new value takes effect at the next tick, and the interval that
  // is running keeps its length.
  task tick_div_changes();
    longint first_low;
    longint first_high;
    longint next_low;
    longint next_high;
    model.tick_cycles = 8;
    model.tick_cycles_max = 500;
    timeout_low = 2;
    timeout_high = 12;
    check_tick_length(32, 1500, "TICK_DIV 31");
    write_setting(REG_TICK_DIV, 7);
    model.tick_cycles = 8;
    model.tick_cycles_max = 500;
    wait_cycles(40);
    check_tick_length(8, 1500, "TICK_DIV 7");
    write_setting(REG_TICK_DIV, 63);
    model.tick_cycles = 8;
    model.tick_cycles_max = 500;
    wait_cycles(70);
    check_tick_length(64, 2000, "TICK_DIV 63");
    write_setting(REG_TICK_DIV, 499);
    model.tick_cycles = 8;
    model.tick_cycles_max = 500;
    wait_cycles(600);

    // find a tick of 500 cycles and write TICK_DIV right after it
    wait_tick(first_low, first_high);
    write_setting(REG_TICK_DIV, 7);
    model.tick_cycles = 8;
    model.tick_cycles_max = 500;
    wait_tick(next_low, next_high);
    $display("TICK_DIV 499 to 7: next tick %0d to %0d cycles after the last one", next_low - first_high,
             next_high - first_low);
    if (next_high - first_low <= 500 || next_low - first_high >= 500) begin
      fail($sformatf("TICK_DIV 499 to 7: next tick %0d to %0d cycles after the last one, the running interval is 500",
                     next_low - first_high, next_high - first_low));
    end
    wait_cycles(10);
    check_tick_length(8, 1500, "TICK_DIV 7 after 499");
    write_setting(REG_TICK_DIV, 31);
    drain("tick div", 200000);
    model.tick_cycles = 32;
    model.tick_cycles_max = 32;
  endtask

  // SWEEP_WAIT written while each slice streams on two of its rows and holds every other row
  // active, so that each row the sweep reads costs one bubble on the slice's lane
  task sweep_wait_streams();
    int waits[$];
    longint accepted[4];
    longint start;
    stream_start(3, 3000 * 5);
    waits = '{3, 40, 1, 12, 255};
    foreach (waits[i]) begin
      if (i > 0) begin
        write_setting(REG_SWEEP_WAIT, waits[i]);
      end
      wait_cycles(400);
      start = cycle;
      for (int slice = 0; slice < 4; slice++) begin
        accepted[slice] = lane_accepts[slice];
      end
      wait_cycles(2500);
      for (int slice = 0; slice < 4; slice++) begin
        judge_stream_rate(slice, waits[i], lane_accepts[slice] - accepted[slice], cycle - start);
      end
    end
    stream_end();
  endtask

  // Every row of every slice active, the first two of each slice streamed back to back on the
  // slice's own lane, with the first SWEEP_WAIT written through AHB
  plan_c stream_fill[$];
  plan_c stream_pair[4][$];

  task stream_start(int first_wait, int per_slice);
    plan_c all[$];
    configure(7, 0, 1000, 1, first_wait);
    stream_fill.delete();
    foreach (stream_pair[slice]) begin
      stream_pair[slice].delete();
    end
    for (int i = 0; i < 4 * ROWS; i++) begin
      plan_c p;
      request(p, 42'(i) << 20, i < 8 ? 127 : 0, 16383);
      all.push_back(p);
    end
    foreach (all[i]) begin
      wait_known(all[i]);
      if (i < 8) begin
        stream_pair[all[i].id[11:10]].push_back(all[i]);
      end else begin
        stream_fill.push_back(all[i]);
      end
    end
    foreach (stream_pair[slice]) begin
      if (stream_pair[slice].size() != 2) begin
        fail($sformatf("slice %0d got %0d of the first eight requests", slice, stream_pair[slice].size()));
      end
    end
    for (int k = 0; k < per_slice; k++) begin
      for (int slice = 0; slice < 4; slice++) begin
        send(stream_pair[slice][k % 2], (k / 2) % 127, slice);
      end
    end
  endtask

  // The streams cut short, then every request completed and the rows left to drain
  task stream_end();
    for (int l = 0; l < 4; l++) begin
      lane_plan[l].delete();
    end
    wait_lanes_empty();
    foreach (stream_fill[i]) begin
      send(stream_fill[i], 0, i % 4);
    end
    foreach (stream_pair[slice]) begin
      send(stream_pair[slice][0], 127, slice);
      send(stream_pair[slice][1], 127, slice);
    end
    write_setting(REG_SWEEP_WAIT, 2);
    drain("sweep wait", 100000);
  endtask

  // Bubbles are at least SWEEP_WAIT + 1 cycles apart and on average at most (SWEEP_WAIT + 4) x
  // ROWS / (ROWS - 2), since a pass reads every row but the two that the stream holds.
  function void judge_stream_rate(int slice, int wait_setting, longint count, longint cycles);
    real fewest;
    real most;
    fewest = real'(cycles) * (1.0 - 1.0 / real'(wait_setting + 1)) - 4.0;
    most = real'(cycles) * (1.0 - real'(ROWS - 2) / real'((wait_setting + 4) * ROWS)) + 4.0;
    $display("SWEEP_WAIT %0d: slice %0d took %0d descriptors in %0d cycles (%0.1f to %0.1f)", wait_setting, slice,
             count, cycles, fewest, most);
    if (real'(count) < fewest || real'(count) > most) begin
      fail($sformatf("SWEEP_WAIT %0d: slice %0d took %0d descriptors in %0d cycles, the sweep allows %0.1f to %0.1f",
                     wait_setting, slice, count, cycles, fewest, most));
    end
  endfunction

  // ---------------------------------------------------------------- SWEEP_WAIT 0

  // The streams of the settings run with SWEEP_WAIT 2 and then 0. Each slice's bubbles are the
  // cycles in which its lane holds a descriptor that it does not take. Each window starts 400
  // cycles after the write has ended and covers ten passes or more.
  task test_sweep_wait_zero();
    int waits[$];
    longint stalls[4];
    longint start;
    waits = '{2, 0};
    stream_start(waits[0], 16000);
    settle_ticks();
    foreach (waits[i]) begin
      if (i > 0) begin
        write_setting(REG_SWEEP_WAIT, waits[i]);
      end
      wait_cycles(400);
      start = cycle;
      for (int slice = 0; slice < 4; slice++) begin
        stalls[slice] = lane_stalls[slice];
      end
      wait_cycles(7500);
      for (int slice = 0; slice < 4; slice++) begin
        judge_bubble_spacing(slice, waits[i], lane_stalls[slice] - stalls[slice], cycle - start);
      end
    end
    stream_end();
  endtask

  // A pass reads every row but the two that the stream holds in at most ROWS x (SWEEP_WAIT + 4)
  // cycles, so the bubbles come on average at most (SWEEP_WAIT + 4) x ROWS / (ROWS - 2) cycles
  // apart. A slice that meets the bound exactly can still show a window a little over it, since
  // either end of the window may cut a long gap short, so the window may lack up to two of the
  // bubbles that the bound asks for.
  function void judge_bubble_spacing(int slice, int wait_setting, longint bubbles, longint cycles);
    real mean;
    real bound;
    real fewest;
    if (bubbles < 10) begin
      fail($sformatf("SWEEP_WAIT %0d: slice %0d gave only %0d bubbles in %0d cycles", wait_setting, slice, bubbles,
                     cycles));
      return;
    end
    mean = real'(cycles) / real'(bubbles);
    bound = real'((wait_setting + 4) * ROWS) / real'(ROWS - 2);
    fewest = real'(cycles) / bound - 2.0;
    $display("SWEEP_WAIT %0d: slice %0d gave %0d bubbles in %0d cycles, %0.3f cycles apart on average (bound %0.3f, at least %0.1f bubbles)",
             wait_setting, slice, bubbles, cycles, mean, bound, fewest);
    if (real'(bubbles) < fewest) begin
      fail($sformatf("SWEEP_WAIT %0d: slice %0d bubbles %0.3f cycles apart on average, a read row may take at most %0d%s",
                     wait_setting, slice, mean, wait_setting + 4,
                     wait_setting == 0 && stepping != "C" ? " (the A and B erratum)" : ""));
    end
  endfunction

  // ---------------------------------------------------------------- B stepping

  // The expiries of the interface's examples: A runs the last range to segment 127, and B and C
  // clip every range at the request's last segment.
  task test_clip();
    int lasts[$];
    string missing[$];
    string in_a[$];
    string in_b[$];
    plan_c p[$];
    configure(7, 0, 6, 2, 2);
    settle_ticks();
    lasts = '{9, 9, 9, 40, 127, 127, 0, 127, 0};
    missing = '{"5", "2 3 7", "8 9", "all", "3 100-127", "all", "all", "127", "all"};
    in_a = '{"5..5 10..127", "2..3 7..7 10..127", "8..127", "0..127", "3..3 100..127", "0..127", "0..127", "127..127", "0..127"};
    in_b = '{"5..5", "2..3 7..7", "8..9", "0..40", "3..3 100..127", "0..127", "0..0", "127..127", "0..0"};
    foreach (lasts[i]) begin
      plan_c q;
      bit [127:0] absent;
      request(q, 42'(i) << 32, lasts[i], 3 + i);
      wait_known(q);
      absent = missing_set(missing[i]);
      for (int s = 0; s <= lasts[i]; s++) begin
        if (!absent[s]) begin
          send(q, s, s % 4);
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

  // Placement back-pressure from a DMA side with two cycles of ready latency, whose ready shows
  // the room in its buffer two cycles earlier. While place0_ready is held low, at most 6 records
  // wait for lane 0 in A and 5 in B and C. The descriptors that the stalled pipeline and the lane and
  // crossbar registers hold besides are counted under completion back-pressure, which stops the
  // same pipeline with no record waiting. SWEEP_WAIT is at its longest, so that no sweep bubble
  // leaves a hole in the pipeline when it stops.
  task test_ready_latency();
    plan_c all[$];
    plan_c single[$];
    plan_c stream;
    longint pipeline;
    longint held;
    int expected;
    configure(7, 0, 1000, 2, 255);
    settle_ticks();
    for (int i = 0; i < 4 * 100; i++) begin
      plan_c p;
      request(p, 42'(i) << 28, 0, 16383);
      all.push_back(p);
    end
    request(stream, 42'h3F_0000_0000, 127, 16383);
    foreach (all[i]) begin
      wait_known(all[i]);
      if (all[i].id[11:10] == 2'd0) begin
        single.push_back(all[i]);
      end
    end
    wait_known(stream);
    if (stream.id[11:10] != 2'd0) begin
      fail($sformatf("request %s after 400 in round robin is not in slice 0", id_text(stream.id)));
    end

    // completion back-pressure: each descriptor ends a request of slice 0
    cpl_hold = 1;
    foreach (single[i]) begin
      send(single[i], 0, 0);
    end
    held_after_stall(pipeline);
    cpl_hold = 0;
    foreach (single[i]) begin
      wait_ended(single[i], 20000);
    end

    // placement back-pressure: the DMA side takes nothing on lane 0
    place_hold[0] = 1;
    for (int s = 0; s < 60; s++) begin
      send(stream, s, 0);
    end
    held_after_stall(held);
    // the slice's FIFO and the top's two-record output register
    expected = placement_fifo_records() + 2;
    $display("ready latency: %0d descriptors held under completion back-pressure, %0d under placement back-pressure",
             pipeline, held);
    if (held - pipeline != expected) begin
      fail($sformatf("%0d records waited for lane 0 while place0_ready was low, the %s stepping keeps %0d",
                     held - pipeline, stepping, expected));
    end

    // the DMA side with its latency takes the rest, then random traffic against it
    write_setting(REG_SWEEP_WAIT, 4);
    dma_pattern = 1;
    place_hold[0] = 0;
    for (int s = 60; s < 128; s++) begin
      send(stream, s, 0);
    end
    wait_ended(stream, 20000);
    foreach (all[i]) begin
      if (all[i].id[11:10] != 2'd0) begin
        send(all[i], 0, i % 4);
      end
    end
    issues_left = 150;
    issue_cap = 16;
    random_issue = 1;
    random_traffic = 1;
    lane_rate = 80;
    while (issues_left > 0) begin
      @(posedge clk);
    end
    drain("ready latency", 200000);
    dma_pattern = 0;
  endtask

  // descriptors taken on lane 0 and not yet out on place0, once desc0_ready has stayed low
  task held_after_stall(output longint held);
    int low_cycles;
    int guard;
    low_cycles = 0;
    guard = 0;
    while (low_cycles < 60) begin
      @(posedge clk);
      low_cycles = (desc_valid[0] && desc_ready[0] === 1'b0) ? low_cycles + 1 : 0;
      guard++;
      if (guard > 20000) begin
        fail("desc0_ready never stayed low under back-pressure");
      end
    end
    held = lane_accepts[0] - lane_places[0];
  endtask

  endclass

  // The slave is surely in reset from the fourth fab_clk edge after the pin falls to the second
  // edge after it rises. It is idle with OKAY there, except for the two-cycle ERROR that answers
  // an address phase sampled in that window.
  always @(posedge fab_clk) begin
    bit window;
    fab_cycle++;
    if (!fab_rst_n) begin
      fab_low_edges++;
      fab_edges_since_rise = 0;
    end else begin
      fab_edges_since_rise++;
    end
    window = judging && fab_low_edges >= quiet_from && (!fab_rst_n || fab_edges_since_rise <= 2);
    if (fab_error_stage == 1) begin
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
        fail($sformatf("transfer seen by the AHB slave in reset not answered with ERROR (hreadyout %b, hresp %b, %0d fab edges after the rise)",
                       ahb_hreadyout, ahb_hresp, fab_edges_since_rise));
      end
      fab_error_stage = 2;
    end else if (fab_error_stage == 2) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
        fail($sformatf("ERROR from the AHB slave in reset lasted one cycle (hreadyout %b, hresp %b)",
                       ahb_hreadyout, ahb_hresp));
      end
      fab_error_stage = 0;
    end else if (window) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB slave not ready with OKAY while fab_clk is in reset (hreadyout %b, hresp %b, %0d fab edges low, %0d after the rise)",
                       ahb_hreadyout, ahb_hresp, fab_low_edges, fab_edges_since_rise));
      end
    end
    if (window && ahb_hsel && ahb_hready === 1'b1 && ahb_htrans[1]) begin
      fab_error_stage = 1;
      fab_window_transfers++;
    end
  end

  initial begin
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
  end

  // ---------------------------------------------------------------- main

  initial begin
    longint watchdog_cycles;
    bench_c bench;
    cycle = 0;
    failed = 0;
    fab_cycle = 0;
    test = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    read_stepping();
    rng = new(longint'(seed));
    model = new(ROWS, 1);
    sweep_wait = new(16);
    next_tag = 16'(seed * 7919);
    rbuf_count = 0;
    accepted_descriptors = 0;
    first_accept_cycle = -1;
    last_accept_cycle = 0;
    done_seen = 0;
    aborted_seen = 0;
    core_low_edges = 0;
    core_edges_since_rise = 0;
    core_forgotten = 0;
    judging = 0;
    core_quiet = 0;
    quiet_from = 4;
    void'($value$plusargs("quiet_from=%d", quiet_from));
    core_rise_cycle = 0;
    fab_low_edges = 0;
    fab_edges_since_rise = 0;
    fab_error_stage = 0;
    fab_window_transfers = 0;
    for (int l = 0; l < 4; l++) begin
      desc_valid[l] = 1'b0;
      desc_data[l] = '0;
      desc_fire[l] = 0;
      place_ready[l] = 1'b1;
      place_waiting[l] = 0;
      lane_accepts[l] = 0;
      lane_stalls[l] = 0;
      lane_places[l] = 0;
      dma_level[l] = 0;
    end
    issue_valid = 1'b0;
    issue_data = '0;
    issue_fire = 0;
    cpl_ready = 1'b1;
    cpl_waiting = 0;
    reissue_ready = 1'b1;
    reissue_waiting = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_now = 0;
    dma_pattern = 0;
    bench = new();
    bench.registers_at_reset();
    bench.defaults();
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        bench.wait_cycles(int'(watchdog_cycles));
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      end
    join_none

    bench.start_run();
    case (test)
      "workload": bench.test_workload();
      "random": bench.test_random(120, 0);
      "stress": bench.test_random(120, 1);
      "order": bench.test_order();
      "reuse": bench.test_reuse();
      "expiry": bench.test_expiry();
      "wrap": bench.test_wrap();
      "registers": bench.test_registers();
      "reset_core": bench.test_reset_core();
      "reset_fab": bench.test_reset_fab();
      "reset_ahb": bench.test_reset_ahb();
      "reset_random": bench.test_reset_random();
      "settings": bench.test_settings();
      "clip": bench.test_clip();
      "ready_latency": bench.test_ready_latency();
      "sweep_wait_zero": bench.test_sweep_wait_zero();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (!failed) begin
      $display("test %s finished at cycle %0d", test, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
