`timescale 1ns/1ps

module nfc_reset_tb;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;
    reg checking = 1'b0;
    reg done = 1'b0;

    always #4.255 clk = ~clk;
    always #20 ring_clk = ~ring_clk;

    wire [7:0]  scan_out;
    wire        desc_ready;
    wire        cpl_valid;
    wire [31:0] cpl_data;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire        m_axi_awvalid;
    wire [3:0]  m_axi_awid;
    wire [31:0] m_axi_awaddr;
    wire [7:0]  m_axi_awlen;
    wire [2:0]  m_axi_awsize;
    wire [1:0]  m_axi_awburst;
    wire [3:0]  m_axi_awcache;
    wire [2:0]  m_axi_awprot;
    wire        m_axi_wvalid;
    wire [63:0] m_axi_wdata;
    wire [7:0]  m_axi_wstrb;
    wire        m_axi_wlast;
    wire        m_axi_bready;
    wire        m_axi_arvalid;
    wire [3:0]  m_axi_arid;
    wire [31:0] m_axi_araddr;
    wire [7:0]  m_axi_arlen;
    wire [2:0]  m_axi_arsize;
    wire [1:0]  m_axi_arburst;
    wire [3:0]  m_axi_arcache;
    wire [2:0]  m_axi_arprot;
    wire        m_axi_rready;
    wire [3:0]  phy0_ce_n;
    wire        phy0_dout_valid;
    wire [7:0]  phy0_dout;
    wire        phy0_cle;
    wire        phy0_ale;
    wire        phy0_wr_n;
    wire        phy0_rd_req;
    wire        phy0_ddr;
    wire [3:0]  phy1_ce_n;
    wire        phy1_dout_valid;
    wire [7:0]  phy1_dout;
    wire        phy1_cle;
    wire        phy1_ale;
    wire        phy1_wr_n;
    wire        phy1_rd_req;
    wire        phy1_ddr;
    wire [3:0]  phy2_ce_n;
    wire        phy2_dout_valid;
    wire [7:0]  phy2_dout;
    wire        phy2_cle;
    wire        phy2_ale;
    wire        phy2_wr_n;
    wire        phy2_rd_req;
    wire        phy2_ddr;
    wire [3:0]  phy3_ce_n;
    wire        phy3_dout_valid;
    wire [7:0]  phy3_dout;
    wire        phy3_cle;
    wire        phy3_ale;
    wire        phy3_wr_n;
    wire        phy3_rd_req;
    wire        phy3_ddr;

    // idle inputs, every die ready, no AXI4 handshake
    nfc dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'h0),
        .scan_out        (scan_out),
        .desc_valid      (1'b0),
        .desc_ready      (desc_ready),
        .desc_data       (64'h0),
        .cpl_valid       (cpl_valid),
        .cpl_ready       (1'b0),
        .cpl_data        (cpl_data),
        .ring_in_valid   (1'b0),
        .ring_in_data    (8'h0),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .m_axi_awvalid   (m_axi_awvalid),
        .m_axi_awready   (1'b0),
        .m_axi_awid      (m_axi_awid),
        .m_axi_awaddr    (m_axi_awaddr),
        .m_axi_awlen     (m_axi_awlen),
        .m_axi_awsize    (m_axi_awsize),
        .m_axi_awburst   (m_axi_awburst),
        .m_axi_awcache   (m_axi_awcache),
        .m_axi_awprot    (m_axi_awprot),
        .m_axi_wvalid    (m_axi_wvalid),
        .m_axi_wready    (1'b0),
        .m_axi_wdata     (m_axi_wdata),
        .m_axi_wstrb     (m_axi_wstrb),
        .m_axi_wlast     (m_axi_wlast),
        .m_axi_bvalid    (1'b0),
        .m_axi_bready    (m_axi_bready),
        .m_axi_bid       (4'h0),
        .m_axi_bresp     (2'h0),
        .m_axi_arvalid   (m_axi_arvalid),
        .m_axi_arready   (1'b0),
        .m_axi_arid      (m_axi_arid),
        .m_axi_araddr    (m_axi_araddr),
        .m_axi_arlen     (m_axi_arlen),
        .m_axi_arsize    (m_axi_arsize),
        .m_axi_arburst   (m_axi_arburst),
        .m_axi_arcache   (m_axi_arcache),
        .m_axi_arprot    (m_axi_arprot),
        .m_axi_rvalid    (1'b0),
        .m_axi_rready    (m_axi_rready),
        .m_axi_rid       (4'h0),
        .m_axi_rdata     (64'h0),
        .m_axi_rresp     (2'h0),
        .m_axi_rlast     (1'b0),
        .phy0_ce_n       (phy0_ce_n),
        .phy0_dout_valid (phy0_dout_valid),
        .phy0_dout       (phy0_dout),
        .phy0_cle        (phy0_cle),
        .phy0_ale        (phy0_ale),
        .phy0_wr_n       (phy0_wr_n),
        .phy0_rd_req     (phy0_rd_req),
        .phy0_ddr        (phy0_ddr),
        .phy0_din_valid  (1'b0),
        .phy0_din        (8'h0),
        .phy0_rb_n       (4'hf),
        .phy1_ce_n       (phy1_ce_n),
        .phy1_dout_valid (phy1_dout_valid),
        .phy1_dout       (phy1_dout),
        .phy1_cle        (phy1_cle),
        .phy1_ale        (phy1_ale),
        .phy1_wr_n       (phy1_wr_n),
        .phy1_rd_req     (phy1_rd_req),
        .phy1_ddr        (phy1_ddr),
        .phy1_din_valid  (1'b0),
        .phy1_din        (8'h0),
        .phy1_rb_n       (4'hf),
        .phy2_ce_n       (phy2_ce_n),
        .phy2_dout_valid (phy2_dout_valid),
        .phy2_dout       (phy2_dout),
        .phy2_cle        (phy2_cle),
        .phy2_ale        (phy2_ale),
        .phy2_wr_n       (phy2_wr_n),
        .phy2_rd_req     (phy2_rd_req),
        .phy2_ddr        (phy2_ddr),
        .phy2_din_valid  (1'b0),
        .phy2_din        (8'h0),
        .phy2_rb_n       (4'hf),
        .phy3_ce_n       (phy3_ce_n),
        .phy3_dout_valid (phy3_dout_valid),
        .phy3_dout       (phy3_dout),
        .phy3_cle        (phy3_cle),
        .phy3_ale        (phy3_ale),
        .phy3_wr_n       (phy3_wr_n),
        .phy3_rd_req     (phy3_rd_req),
        .phy3_ddr        (phy3_ddr),
        .phy3_din_valid  (1'b0),
        .phy3_din        (8'h0),
        .phy3_rb_n       (4'hf)
    );

    integer phy_bytes = 0;

    always @(posedge clk) begin
        if (rst_n)
            phy_bytes = phy_bytes + (phy0_dout_valid === 1'b1) + (phy1_dout_valid === 1'b1)
                                  + (phy2_dout_valid === 1'b1) + (phy3_dout_valid === 1'b1);
    end

    // power-up with every register unknown, both resets, release apart and
    // off the clock edges, then a few hundred idle cycles
    initial begin
        #85.3;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #17.0;
        checking = 1'b1;
        #303.1;
        ring_rst_n = 1'b1;
        #41.7;
        rst_n = 1'b1;
        repeat (600) @(posedge clk);
        done = 1'b1;
        $display("note %0d bytes written on the four PHY ports after release", phy_bytes);
        #1;
        $finish;
    end

    // control outputs
    x_monitor #(.WIDTH(8), .NAME("scan_out")) u_scan_out (clk, checking, done, scan_out);
    x_monitor #(.NAME("desc_ready")) u_desc_ready (clk, checking, done, desc_ready);
    x_monitor #(.NAME("cpl_valid")) u_cpl_valid (clk, checking, done, cpl_valid);
    x_monitor #(.NAME("ring_out_valid")) u_ring_out_valid (clk, checking, done, ring_out_valid);
    x_monitor #(.NAME("m_axi_awvalid")) u_m_axi_awvalid (clk, checking, done, m_axi_awvalid);
    x_monitor #(.WIDTH(4), .NAME("m_axi_awid")) u_m_axi_awid (clk, checking, done, m_axi_awid);
    x_monitor #(.WIDTH(8), .NAME("m_axi_awlen")) u_m_axi_awlen (clk, checking, done, m_axi_awlen);
    x_monitor #(.WIDTH(3), .NAME("m_axi_awsize")) u_m_axi_awsize (clk, checking, done, m_axi_awsize);
    x_monitor #(.WIDTH(2), .NAME("m_axi_awburst")) u_m_axi_awburst (clk, checking, done, m_axi_awburst);
    x_monitor #(.WIDTH(4), .NAME("m_axi_awcache")) u_m_axi_awcache (clk, checking, done, m_axi_awcache);
    x_monitor #(.WIDTH(3), .NAME("m_axi_awprot")) u_m_axi_awprot (clk, checking, done, m_axi_awprot);
    x_monitor #(.NAME("m_axi_wvalid")) u_m_axi_wvalid (clk, checking, done, m_axi_wvalid);
    x_monitor #(.WIDTH(8), .NAME("m_axi_wstrb")) u_m_axi_wstrb (clk, checking, done, m_axi_wstrb);
    x_monitor #(.NAME("m_axi_wlast")) u_m_axi_wlast (clk, checking, done, m_axi_wlast);
    x_monitor #(.NAME("m_axi_bready")) u_m_axi_bready (clk, checking, done, m_axi_bready);
    x_monitor #(.NAME("m_axi_arvalid")) u_m_axi_arvalid (clk, checking, done, m_axi_arvalid);
    x_monitor #(.WIDTH(4), .NAME("m_axi_arid")) u_m_axi_arid (clk, checking, done, m_axi_arid);
    x_monitor #(.WIDTH(8), .NAME("m_axi_arlen")) u_m_axi_arlen (clk, checking, done, m_axi_arlen);
    x_monitor #(.WIDTH(3), .NAME("m_axi_arsize")) u_m_axi_arsize (clk, checking, done, m_axi_arsize);
    x_monitor #(.WIDTH(2), .NAME("m_axi_arburst")) u_m_axi_arburst (clk, checking, done, m_axi_arburst);
    x_monitor #(.WIDTH(4), .NAME("m_axi_arcache")) u_m_axi_arcache (clk, checking, done, m_axi_arcache);
    x_monitor #(.WIDTH(3), .NAME("m_axi_arprot")) u_m_axi_arprot (clk, checking, done, m_axi_arprot);
    x_monitor #(.NAME("m_axi_rready")) u_m_axi_rready (clk, checking, done, m_axi_rready);
    x_monitor #(.WIDTH(4), .NAME("phy0_ce_n")) u_phy0_ce_n (clk, checking, done, phy0_ce_n);
    x_monitor #(.NAME("phy0_dout_valid")) u_phy0_dout_valid (clk, checking, done, phy0_dout_valid);
    x_monitor #(.NAME("phy0_cle")) u_phy0_cle (clk, checking, done, phy0_cle);
    x_monitor #(.NAME("phy0_ale")) u_phy0_ale (clk, checking, done, phy0_ale);
    x_monitor #(.NAME("phy0_wr_n")) u_phy0_wr_n (clk, checking, done, phy0_wr_n);
    x_monitor #(.NAME("phy0_rd_req")) u_phy0_rd_req (clk, checking, done, phy0_rd_req);
    x_monitor #(.NAME("phy0_ddr")) u_phy0_ddr (clk, checking, done, phy0_ddr);
    x_monitor #(.WIDTH(4), .NAME("phy1_ce_n")) u_phy1_ce_n (clk, checking, done, phy1_ce_n);
    x_monitor #(.NAME("phy1_dout_valid")) u_phy1_dout_valid (clk, checking, done, phy1_dout_valid);
    x_monitor #(.NAME("phy1_cle")) u_phy1_cle (clk, checking, done, phy1_cle);
    x_monitor #(.NAME("phy1_ale")) u_phy1_ale (clk, checking, done, phy1_ale);
    x_monitor #(.NAME("phy1_wr_n")) u_phy1_wr_n (clk, checking, done, phy1_wr_n);
    x_monitor #(.NAME("phy1_rd_req")) u_phy1_rd_req (clk, checking, done, phy1_rd_req);
    x_monitor #(.NAME("phy1_ddr")) u_phy1_ddr (clk, checking, done, phy1_ddr);
    x_monitor #(.WIDTH(4), .NAME("phy2_ce_n")) u_phy2_ce_n (clk, checking, done, phy2_ce_n);
    x_monitor #(.NAME("phy2_dout_valid")) u_phy2_dout_valid (clk, checking, done, phy2_dout_valid);
    x_monitor #(.NAME("phy2_cle")) u_phy2_cle (clk, checking, done, phy2_cle);
    x_monitor #(.NAME("phy2_ale")) u_phy2_ale (clk, checking, done, phy2_ale);
    x_monitor #(.NAME("phy2_wr_n")) u_phy2_wr_n (clk, checking, done, phy2_wr_n);
    x_monitor #(.NAME("phy2_rd_req")) u_phy2_rd_req (clk, checking, done, phy2_rd_req);
    x_monitor #(.NAME("phy2_ddr")) u_phy2_ddr (clk, checking, done, phy2_ddr);
    x_monitor #(.WIDTH(4), .NAME("phy3_ce_n")) u_phy3_ce_n (clk, checking, done, phy3_ce_n);
    x_monitor #(.NAME("phy3_dout_valid")) u_phy3_dout_valid (clk, checking, done, phy3_dout_valid);
    x_monitor #(.NAME("phy3_cle")) u_phy3_cle (clk, checking, done, phy3_cle);
    x_monitor #(.NAME("phy3_ale")) u_phy3_ale (clk, checking, done, phy3_ale);
    x_monitor #(.NAME("phy3_wr_n")) u_phy3_wr_n (clk, checking, done, phy3_wr_n);
    x_monitor #(.NAME("phy3_rd_req")) u_phy3_rd_req (clk, checking, done, phy3_rd_req);
    x_monitor #(.NAME("phy3_ddr")) u_phy3_ddr (clk, checking, done, phy3_ddr);

    // payload buses, reported only: each is read with its valid (cpl_valid,
    // ring_out_valid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid,
    // phyN_dout_valid) and comes from datapath registers that need no reset
    x_monitor #(.WIDTH(32), .NAME("cpl_data"), .CHECKED(0)) u_cpl_data (clk, checking, done, cpl_data);
    x_monitor #(.WIDTH(8), .NAME("ring_out_data"), .CHECKED(0)) u_ring_out_data (clk, checking, done, ring_out_data);
    x_monitor #(.WIDTH(32), .NAME("m_axi_awaddr"), .CHECKED(0)) u_m_axi_awaddr (clk, checking, done, m_axi_awaddr);
    x_monitor #(.WIDTH(64), .NAME("m_axi_wdata"), .CHECKED(0)) u_m_axi_wdata (clk, checking, done, m_axi_wdata);
    x_monitor #(.WIDTH(32), .NAME("m_axi_araddr"), .CHECKED(0)) u_m_axi_araddr (clk, checking, done, m_axi_araddr);
    x_monitor #(.WIDTH(8), .NAME("phy0_dout"), .CHECKED(0)) u_phy0_dout (clk, checking, done, phy0_dout);
    x_monitor #(.WIDTH(8), .NAME("phy1_dout"), .CHECKED(0)) u_phy1_dout (clk, checking, done, phy1_dout);
    x_monitor #(.WIDTH(8), .NAME("phy2_dout"), .CHECKED(0)) u_phy2_dout (clk, checking, done, phy2_dout);
    x_monitor #(.WIDTH(8), .NAME("phy3_dout"), .CHECKED(0)) u_phy3_dout (clk, checking, done, phy3_dout);

endmodule
