`timescale 1ns / 1ps

// Four-state check: no control output of rre_top is unknown after reset
module xcheck_tb;

  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [3:0]   desc_valid = '0;
  logic [95:0]  desc_data = '0;
  logic [3:0]   desc_ready;
  logic [3:0]   place_valid;
  logic [127:0] place_data [4];
  logic         issue_valid = 1'b0;
  logic         issue_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         reissue_valid;
  logic [31:0]  reissue_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [20:0]  scan_out;
  integer       errors = 0;

  always #0.625 clk = ~clk;
  always #1.25 fab_clk = ~fab_clk;

  rre_top dut (
    .clk (clk), .fab_clk (fab_clk), .rst_n (rst_n), .fab_rst_n (fab_rst_n),
    .desc0_valid (desc_valid[0]), .desc0_ready (desc_ready[0]), .desc0_data (desc_data),
    .desc1_valid (desc_valid[1]), .desc1_ready (desc_ready[1]), .desc1_data (desc_data),
    .desc2_valid (desc_valid[2]), .desc2_ready (desc_ready[2]), .desc2_data (desc_data),
    .desc3_valid (desc_valid[3]), .desc3_ready (desc_ready[3]), .desc3_data (desc_data),
    .place0_valid (place_valid[0]), .place0_ready (1'b1), .place0_data (place_data[0]),
    .place1_valid (place_valid[1]), .place1_ready (1'b1), .place1_data (place_data[1]),
    .place2_valid (place_valid[2]), .place2_ready (1'b1), .place2_data (place_data[2]),
    .place3_valid (place_valid[3]), .place3_ready (1'b1), .place3_data (place_data[3]),
    .issue_valid (issue_valid), .issue_ready (issue_ready), .issue_data (80'h0),
    .cpl_valid (cpl_valid), .cpl_ready (1'b1), .cpl_data (cpl_data),
    .reissue_valid (reissue_valid), .reissue_ready (1'b1), .reissue_data (reissue_data),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (1'b0),
    .ahb_hsize (3'd2), .ahb_hburst (3'd0), .ahb_hprot (4'd0), .ahb_hwdata (32'h0),
    .ahb_hready (ahb_hreadyout), .ahb_hrdata (ahb_hrdata), .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp),
    .scan_en (1'b0), .scan_in (21'h0), .scan_out (scan_out)
  );

  task check(input [255:0] name, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (errors < 10) $display("XCHECK FAIL at %0t ns: %0s is %b", $realtime, name, value);
      errors = errors + 1;
    end
  endtask

  // every control output, each cycle after the resets have ended
  always @(posedge clk) begin
    if (rst_n && fab_rst_n && $realtime > 60.0) begin
      check("desc0_ready", desc_ready[0]);
      check("desc1_ready", desc_ready[1]);
      check("desc2_ready", desc_ready[2]);
      check("desc3_ready", desc_ready[3]);
      check("place0_valid", place_valid[0]);
      check("place1_valid", place_valid[1]);
      check("place2_valid", place_valid[2]);
      check("place3_valid", place_valid[3]);
      check("issue_ready", issue_ready);
      check("cpl_valid", cpl_valid);
      check("reissue_valid", reissue_valid);
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
    end
  end

  initial begin
    #25.0;
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #40.0;

    // one register read and one stale descriptor, so the handshakes move once
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge clk);
    desc_valid[0] = 1'b1;
    @(negedge clk);
    desc_valid[0] = 1'b0;
    #400.0;
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
