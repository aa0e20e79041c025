module nfc (clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out,
    desc_valid,
    desc_ready,
    desc_data,
    cpl_valid,
    cpl_ready,
    cpl_data,
    ring_in_valid,
    ring_in_data,
    ring_out_valid,
    ring_out_data,
    m_axi_awvalid,
    m_axi_awready,
    m_axi_awid,
    m_axi_awaddr,
    m_axi_awlen,
    m_axi_awsize,
    m_axi_awburst,
    m_axi_awcache,
    m_axi_awprot,
    m_axi_wvalid,
    m_axi_wready,
    m_axi_wdata,
    m_axi_wstrb,
    m_axi_wlast,
    m_axi_bvalid,
    m_axi_bready,
    m_axi_bid,
    m_axi_bresp,
    m_axi_arvalid,
    m_axi_arready,
    m_axi_arid,
    m_axi_araddr,
    m_axi_arlen,
    m_axi_arsize,
    m_axi_arburst,
    m_axi_arcache,
    m_axi_arprot,
    m_axi_rvalid,
    m_axi_rready,
    m_axi_rid,
    m_axi_rdata,
    m_axi_rresp,
    m_axi_rlast,
    phy0_ce_n,
    phy0_dout_valid,
    phy0_dout,
    phy0_cle,
    phy0_ale,
    phy0_wr_n,
    phy0_rd_req,
    phy0_ddr,
    phy0_din_valid,
    phy0_din,
    phy0_rb_n,
    phy1_ce_n,
    phy1_dout_valid,
    phy1_dout,
    phy1_cle,
    phy1_ale,
    phy1_wr_n,
    phy1_rd_req,
    phy1_ddr,
    phy1_din_valid,
    phy1_din,
    phy1_rb_n,
    phy2_ce_n,
    phy2_dout_valid,
    phy2_dout,
    phy2_cle,
    phy2_ale,
    phy2_wr_n,
    phy2_rd_req,
    phy2_ddr,
    phy2_din_valid,
    phy2_din,
    phy2_rb_n,
    phy3_ce_n,
    phy3_dout_valid,
    phy3_dout,
    phy3_cle,
    phy3_ale,
    phy3_wr_n,
    phy3_rd_req,
    phy3_ddr,
    phy3_din_valid,
    phy3_din,
    phy3_rb_n);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input desc_valid;
 output desc_ready;
 input [63:0] desc_data;
 output cpl_valid;
 input cpl_ready;
 output [31:0] cpl_data;
 input ring_in_valid;
 input [7:0] ring_in_data;
 output ring_out_valid;
 output [7:0] ring_out_data;
 output m_axi_awvalid;
 input m_axi_awready;
 output [3:0] m_axi_awid;
 output [31:0] m_axi_awaddr;
 output [7:0] m_axi_awlen;
 output [2:0] m_axi_awsize;
 output [1:0] m_axi_awburst;
 output [3:0] m_axi_awcache;
 output [2:0] m_axi_awprot;
 output m_axi_wvalid;
 input m_axi_wready;
 output [63:0] m_axi_wdata;
 output [7:0] m_axi_wstrb;
 output m_axi_wlast;
 input m_axi_bvalid;
 output m_axi_bready;
 input [3:0] m_axi_bid;
 input [1:0] m_axi_bresp;
 output m_axi_arvalid;
 input m_axi_arready;
 output [3:0] m_axi_arid;
 output [31:0] m_axi_araddr;
 output [7:0] m_axi_arlen;
 output [2:0] m_axi_arsize;
 output [1:0] m_axi_arburst;
 output [3:0] m_axi_arcache;
 output [2:0] m_axi_arprot;
 input m_axi_rvalid;
 output m_axi_rready;
 input [3:0] m_axi_rid;
 input [63:0] m_axi_rdata;
 input [1:0] m_axi_rresp;
 input m_axi_rlast;
 output [3:0] phy0_ce_n;
 output phy0_dout_valid;
 output [7:0] phy0_dout;
 output phy0_cle;
 output phy0_ale;
 output phy0_wr_n;
 output phy0_rd_req;
 output phy0_ddr;
 input phy0_din_valid;
 input [7:0] phy0_din;
 input [3:0] phy0_rb_n;
 output [3:0] phy1_ce_n;
 output phy1_dout_valid;
 output [7:0] phy1_dout;
 output phy1_cle;
 output phy1_ale;
 output phy1_wr_n;
 output phy1_rd_req;
 output phy1_ddr;
 input phy1_din_valid;
 input [7:0] phy1_din;
 input [3:0] phy1_rb_n;
 output [3:0] phy2_ce_n;
 output phy2_dout_valid;
 output [7:0] phy2_dout;
 output phy2_cle;
 output phy2_ale;
 output phy2_wr_n;
 output phy2_rd_req;
 output phy2_ddr;
 input phy2_din_valid;
 input [7:0] phy2_din;
 input [3:0] phy2_rb_n;
 output [3:0] phy3_ce_n;
 output phy3_dout_valid;
 output [7:0] phy3_dout;
 output phy3_cle;
 output phy3_ale;
 output phy3_wr_n;
 output phy3_rd_req;
 output phy3_ddr;
 input phy3_din_valid;
 input [7:0] phy3_din;
 input [3:0] phy3_rb_n;

 sg13g2_dfrbpq_1 ready_reg (.CLK(clk),
    .D(desc_valid),
    .Q(desc_ready),
    .RESET_B(rst_n));
endmodule
