// Wanaka-RRE top level: four slices, crossbar, allocator, merges and registers.
// The core reset is synchronised on clk, resets the top's own logic, and reaches
// the slices one register later. A copy three cycles later again opens the
// descriptor and issue ports, so nothing is accepted while a slice is in reset.
module rre_top (
  input  logic         clk,
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic         fab_rst_n,

  // the path and reserved fields are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [95:0]  desc0_data,
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [95:0]  desc1_data,
  input  logic         desc2_valid,
  output logic         desc2_ready,
  input  logic [95:0]  desc2_data,
  input  logic         desc3_valid,
  output logic         desc3_ready,
  input  logic [95:0]  desc3_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic         place0_valid,
  input  logic         place0_ready,
  output logic [127:0] place0_data,
  output logic         place1_valid,
  input  logic         place1_ready,
  output logic [127:0] place1_data,
  output logic         place2_valid,
  input  logic         place2_ready,
  output logic [127:0] place2_data,
  output logic         place3_valid,
  input  logic         place3_ready,
  output logic [127:0] place3_data,

  input  logic         issue_valid,
  output logic         issue_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [79:0]  issue_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  output logic         reissue_valid,
  input  logic         reissue_ready,
  output logic [31:0]  reissue_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  // the top's own chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  // core reset
  logic       core_rst_n;
  logic       slice_rst_n;
  logic [2:0] open_delay_q;
  logic       port_open;

  rre_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (core_rst_n)
  );

  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open_delay_q <= '0;
    end else begin
      open_delay_q <= {open_delay_q[1:0], 1'b1};
    end
  end

  assign port_open = open_delay_q[2];

  // fabric reset and the copies of each reset in the other domain
  logic fab_core_rst_n;
  logic core_up_fab;
  logic fabric_up_core;

  rre_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .rst_n_async (fab_rst_n),
    .rst_n       (fab_core_rst_n)
  );

  rre_sync u_core_reset_copy (
    .clk   (fab_clk),
    .rst_n (fab_core_rst_n),
    .d     (core_rst_n),
    .q     (core_up_fab)
  );

  rre_sync u_fab_reset_copy (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fab_core_rst_n),
    .q     (fabric_up_core)
  );

  // slice connections
  logic [3:0]              slice_in_valid;
  logic [3:0]              slice_in_ready;
  logic [3:0][82:0]        slice_in_data;
  logic [3:0]              slice_place_valid;
  logic [3:0]              slice_place_ready;
  logic [3:0][127:0]       slice_place_data;
  logic [3:0]              slice_place_taken;
  logic [3:0]              alloc_valid;
  logic [6:0]              alloc_row;
  logic [41:0]             alloc_base;
  logic [6:0]              alloc_last;
  logic [13:0]             alloc_timeout;
  logic [3:0]              alloc_ack;
  logic [3:0][2:0]         alloc_gen;
  logic [3:0]              free_valid;
  logic [3:0][6:0]         free_row;
  logic [3:0]              cpl_taken;
  logic [6:0]              cpl_taken_row;
  logic [3:0]              slice_cpl_valid;
  logic [3:0]              slice_cpl_ready;
  logic [3:0][12:0]        slice_cpl_data;
  logic [3:0]              range_valid;
  logic [3:0]              range_ready;
  logic [3:0][23:0]        range_data;
  logic [3:0][7:0]         slice_events;
  logic                    tick;
  logic [13:0]             cfg_quarantine;
  logic [13:0]             cfg_rearm;
  logic [1:0]              cfg_max_reissue;
  logic [7:0]              cfg_sweep_wait;

  rre_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .in_valid        (slice_in_valid[0]),
    .in_ready        (slice_in_ready[0]),
    .in_data         (slice_in_data[0]),
    .place_valid     (slice_place_valid[0]),
    .place_ready     (slice_place_ready[0]),
    .place_data      (slice_place_data[0]),
    .place_taken     (slice_place_taken[0]),
    .alloc_valid     (alloc_valid[0]),
    .alloc_row       (alloc_row),
    .alloc_base      (alloc_base),
    .alloc_last      (alloc_last),
    .alloc_timeout   (alloc_timeout),
    .alloc_ack       (alloc_ack[0]),
    .alloc_gen       (alloc_gen[0]),
    .free_valid      (free_valid[0]),
    .free_row        (free_row[0]),
    .cpl_taken       (cpl_taken[0]),
    .cpl_taken_row   (cpl_taken_row),
    .cpl_valid       (slice_cpl_valid[0]),
    .cpl_ready       (slice_cpl_ready[0]),
    .cpl_data        (slice_cpl_data[0]),
    .range_valid     (range_valid[0]),
    .range_ready     (range_ready[0]),
    .range_data      (range_data[0]),
    .tick            (tick),
    .cfg_quarantine  (cfg_quarantine),
    .cfg_rearm       (cfg_rearm),
    .cfg_max_reissue (cfg_max_reissue),
    .cfg_sweep_wait  (cfg_sweep_wait),
    .events          (slice_events[0])
  );

  rre_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .in_valid        (slice_in_valid[1]),
    .in_ready        (slice_in_ready[1]),
    .in_data         (slice_in_data[1]),
    .place_valid     (slice_place_valid[1]),
    .place_ready     (slice_place_ready[1]),
    .place_data      (slice_place_data[1]),
    .place_taken     (slice_place_taken[1]),
    .alloc_valid     (alloc_valid[1]),
    .alloc_row       (alloc_row),
    .alloc_base      (alloc_base),
    .alloc_last      (alloc_last),
    .alloc_timeout   (alloc_timeout),
    .alloc_ack       (alloc_ack[1]),
    .alloc_gen       (alloc_gen[1]),
    .free_valid      (free_valid[1]),
    .free_row        (free_row[1]),
    .cpl_taken       (cpl_taken[1]),
    .cpl_taken_row   (cpl_taken_row),
    .cpl_valid       (slice_cpl_valid[1]),
    .cpl_ready       (slice_cpl_ready[1]),
    .cpl_data        (slice_cpl_data[1]),
    .range_valid     (range_valid[1]),
    .range_ready     (range_ready[1]),
    .range_data      (range_data[1]),
    .tick            (tick),
    .cfg_quarantine  (cfg_quarantine),
    .cfg_rearm       (cfg_rearm),
    .cfg_max_reissue (cfg_max_reissue),
    .cfg_sweep_wait  (cfg_sweep_wait),
    .events          (slice_events[1])
  );

  rre_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .in_valid        (slice_in_valid[2]),
    .in_ready        (slice_in_ready[2]),
    .in_data         (slice_in_data[2]),
    .place_valid     (slice_place_valid[2]),
    .place_ready     (slice_place_ready[2]),
    .place_data      (slice_place_data[2]),
    .place_taken     (slice_place_taken[2]),
    .alloc_valid     (alloc_valid[2]),
    .alloc_row       (alloc_row),
    .alloc_base      (alloc_base),
    .alloc_last      (alloc_last),
    .alloc_timeout   (alloc_timeout),
    .alloc_ack       (alloc_ack[2]),
    .alloc_gen       (alloc_gen[2]),
    .free_valid      (free_valid[2]),
    .free_row        (free_row[2]),
    .cpl_taken       (cpl_taken[2]),
    .cpl_taken_row   (cpl_taken_row),
    .cpl_valid       (slice_cpl_valid[2]),
    .cpl_ready       (slice_cpl_ready[2]),
    .cpl_data        (slice_cpl_data[2]),
    .range_valid     (range_valid[2]),
    .range_ready     (range_ready[2]),
    .range_data      (range_data[2]),
    .tick            (tick),
    .cfg_quarantine  (cfg_quarantine),
    .cfg_rearm       (cfg_rearm),
    .cfg_max_reissue (cfg_max_reissue),
    .cfg_sweep_wait  (cfg_sweep_wait),
    .events          (slice_events[2])
  );

  rre_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .in_valid        (slice_in_valid[3]),
    .in_ready        (slice_in_ready[3]),
    .in_data         (slice_in_data[3]),
    .place_valid     (slice_place_valid[3]),
    .place_ready     (slice_place_ready[3]),
    .place_data      (slice_place_data[3]),
    .place_taken     (slice_place_taken[3]),
    .alloc_valid     (alloc_valid[3]),
    .alloc_row       (alloc_row),
    .alloc_base      (alloc_base),
    .alloc_last      (alloc_last),
    .alloc_timeout   (alloc_timeout),
    .alloc_ack       (alloc_ack[3]),
    .alloc_gen       (alloc_gen[3]),
    .free_valid      (free_valid[3]),
    .free_row        (free_row[3]),
    .cpl_taken       (cpl_taken[3]),
    .cpl_taken_row   (cpl_taken_row),
    .cpl_valid       (slice_cpl_valid[3]),
    .cpl_ready       (slice_cpl_ready[3]),
    .cpl_data        (slice_cpl_data[3]),
    .range_valid     (range_valid[3]),
    .range_ready     (range_ready[3]),
    .range_data      (range_data[3]),
    .tick            (tick),
    .cfg_quarantine  (cfg_quarantine),
    .cfg_rearm       (cfg_rearm),
    .cfg_max_reissue (cfg_max_reissue),
    .cfg_sweep_wait  (cfg_sweep_wait),
    .events          (slice_events[3])
  );

  assign scan_out[20:16] = '0;

  // descriptor crossbar, {receive buffer, segment, ID} per lane
  rre_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_open   (port_open),
    .desc_valid  ({desc3_valid, desc2_valid, desc1_valid, desc0_valid}),
    .desc_ready  ({desc3_ready, desc2_ready, desc1_ready, desc0_ready}),
    .desc_data   ({desc3_data[88:25], desc3_data[18:0],
                   desc2_data[88:25], desc2_data[18:0],
                   desc1_data[88:25], desc1_data[18:0],
                   desc0_data[88:25], desc0_data[18:0]}),
    .slice_valid (slice_in_valid),
    .slice_ready (slice_in_ready),
    .slice_data  (slice_in_data)
  );

  // placement output registers
  rre_place_out u_place_out0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_valid (slice_place_valid[0]),
    .slice_ready (slice_place_ready[0]),
    .slice_data  (slice_place_data[0]),
    .place_valid (place0_valid),
    .place_ready (place0_ready),
    .place_data  (place0_data),
    .place_taken (slice_place_taken[0])
  );

  rre_place_out u_place_out1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_valid (slice_place_valid[1]),
    .slice_ready (slice_place_ready[1]),
    .slice_data  (slice_place_data[1]),
    .place_valid (place1_valid),
    .place_ready (place1_ready),
    .place_data  (place1_data),
    .place_taken (slice_place_taken[1])
  );

  rre_place_out u_place_out2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_valid (slice_place_valid[2]),
    .slice_ready (slice_place_ready[2]),
    .slice_data  (slice_place_data[2]),
    .place_valid (place2_valid),
    .place_ready (place2_ready),
    .place_data  (place2_data),
    .place_taken (slice_place_taken[2])
  );

  rre_place_out u_place_out3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_valid (slice_place_valid[3]),
    .slice_ready (slice_place_ready[3]),
    .slice_data  (slice_place_data[3]),
    .place_valid (place3_valid),
    .place_ready (place3_ready),
    .place_data  (place3_data),
    .place_taken (slice_place_taken[3])
  );

  // allocation
  logic        issue_hold;
  logic        issued_valid;
  logic        issued_ready;
  logic [31:0] issued_data;
  logic        issued;

  rre_alloc u_alloc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port_open     (port_open),
    .issue_hold    (issue_hold),
    .issue_valid   (issue_valid),
    .issue_ready   (issue_ready),
    .issue_data    ({issue_data[79:64], issue_data[62:0]}),
    .free_valid    (free_valid),
    .free_row      (free_row),
    .alloc_valid   (alloc_valid),
    .alloc_row     (alloc_row),
    .alloc_base    (alloc_base),
    .alloc_last    (alloc_last),
    .alloc_timeout (alloc_timeout),
    .alloc_ack     (alloc_ack),
    .alloc_gen     (alloc_gen),
    .issued_valid  (issued_valid),
    .issued_ready  (issued_ready),
    .issued_data   (issued_data),
    .issued        (issued)
  );

  // completion merge and its staging SRAM
  logic        cpl_stage_ren;
  logic [5:0]  cpl_stage_raddr;
  logic [63:0] cpl_stage_rdata;
  logic        cpl_stage_wen;
  logic [5:0]  cpl_stage_waddr;
  logic [63:0] cpl_stage_wdata;
  logic [63:0] cpl_stage_wmask;

  rre_cpl_merge u_cpl_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .issued_valid    (issued_valid),
    .issued_ready    (issued_ready),
    .issued_data     (issued_data),
    .slice_valid     (slice_cpl_valid),
    .slice_ready     (slice_cpl_ready),
    .slice_data      (slice_cpl_data),
    .slice_taken     (cpl_taken),
    .slice_taken_row (cpl_taken_row),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .stage_ren       (cpl_stage_ren),
    .stage_raddr     (cpl_stage_raddr),
    .stage_rdata     (cpl_stage_rdata),
    .stage_wen       (cpl_stage_wen),
    .stage_waddr     (cpl_stage_waddr),
    .stage_wdata     (cpl_stage_wdata),
    .stage_wmask     (cpl_stage_wmask)
  );

  rre_sram_2p #(
    .WORDS (64)
  ) u_cpl_stage (
    .clk   (clk),
    .ren   (cpl_stage_ren),
    .raddr (cpl_stage_raddr),
    .rdata (cpl_stage_rdata),
    .wen   (cpl_stage_wen),
    .waddr (cpl_stage_waddr),
    .wdata (cpl_stage_wdata),
    .wmask (cpl_stage_wmask)
  );

  // reissue merge and its two staging SRAMs
  logic [1:0]       reissue_stage_ren;
  logic [5:0]       reissue_stage_raddr;
  logic [1:0][63:0] reissue_stage_rdata;
  logic [1:0]       reissue_stage_wen;
  logic [5:0]       reissue_stage_waddr;
  logic [63:0]      reissue_stage_wdata;
  logic [63:0]      reissue_stage_wmask;

  rre_reissue_merge u_reissue_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .slice_valid   (range_valid),
    .slice_ready   (range_ready),
    .slice_data    (range_data),
    .reissue_valid (reissue_valid),
    .reissue_ready (reissue_ready),
    .reissue_data  (reissue_data),
    .stage_ren     (reissue_stage_ren),
    .stage_raddr   (reissue_stage_raddr),
    .stage_rdata   (reissue_stage_rdata),
    .stage_wen     (reissue_stage_wen),
    .stage_waddr   (reissue_stage_waddr),
    .stage_wdata   (reissue_stage_wdata),
    .stage_wmask   (reissue_stage_wmask)
  );

  rre_sram_2p #(
    .WORDS (64)
  ) u_reissue_stage0 (
    .clk   (clk),
    .ren   (reissue_stage_ren[0]),
    .raddr (reissue_stage_raddr),
    .rdata (reissue_stage_rdata[0]),
    .wen   (reissue_stage_wen[0]),
    .waddr (reissue_stage_waddr),
    .wdata (reissue_stage_wdata),
    .wmask (reissue_stage_wmask)
  );

  rre_sram_2p #(
    .WORDS (64)
  ) u_reissue_stage1 (
    .clk   (clk),
    .ren   (reissue_stage_ren[1]),
    .raddr (reissue_stage_raddr),
    .rdata (reissue_stage_rdata[1]),
    .wen   (reissue_stage_wen[1]),
    .waddr (reissue_stage_waddr),
    .wdata (reissue_stage_wdata),
    .wmask (reissue_stage_wmask)
  );

  // register access from the fabric
  logic        req;
  logic        ack;
  logic [9:0]  access_word;
  logic        access_write;
  logic [15:0] access_wdata;
  logic [31:0] access_rdata;

  rre_ahb u_ahb (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_core_rst_n),
    .core_up       (core_up_fab),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .ack           (ack),
    .access_word   (access_word),
    .access_write  (access_write),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  rre_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req             (req),
    .ack             (ack),
    .fabric_up       (fabric_up_core),
    .access_word     (access_word),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .tick            (tick),
    .cfg_quarantine  (cfg_quarantine),
    .cfg_rearm       (cfg_rearm),
    .cfg_max_reissue (cfg_max_reissue),
    .cfg_sweep_wait  (cfg_sweep_wait),
    .issue_hold      (issue_hold),
    .slice_events    (slice_events),
    .issued          (issued)
  );

endmodule
