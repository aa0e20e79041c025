module nfc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire        desc_valid,
    output wire        desc_ready,
    input  wire [63:0] desc_data,

    output wire        cpl_valid,
    input  wire        cpl_ready,
    output wire [31:0] cpl_data,

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    output wire        m_axi_awvalid,
    input  wire        m_axi_awready,
    output wire [3:0]  m_axi_awid,
    output wire [31:0] m_axi_awaddr,
    output wire [7:0]  m_axi_awlen,
    output wire [2:0]  m_axi_awsize,
    output wire [1:0]  m_axi_awburst,
    output wire [3:0]  m_axi_awcache,
    output wire [2:0]  m_axi_awprot,
    output wire        m_axi_wvalid,
    input  wire        m_axi_wready,
    output wire [63:0] m_axi_wdata,
    output wire [7:0]  m_axi_wstrb,
    output wire        m_axi_wlast,
    input  wire        m_axi_bvalid,
    output wire        m_axi_bready,
    input  wire [3:0]  m_axi_bid,
    input  wire [1:0]  m_axi_bresp,
    output wire        m_axi_arvalid,
    input  wire        m_axi_arready,
    output wire [3:0]  m_axi_arid,
    output wire [31:0] m_axi_araddr,
    output wire [7:0]  m_axi_arlen,
    output wire [2:0]  m_axi_arsize,
    output wire [1:0]  m_axi_arburst,
    output wire [3:0]  m_axi_arcache,
    output wire [2:0]  m_axi_arprot,
    input  wire        m_axi_rvalid,
    output wire        m_axi_rready,
    input  wire [3:0]  m_axi_rid,
    input  wire [63:0] m_axi_rdata,
    input  wire [1:0]  m_axi_rresp,
    input  wire        m_axi_rlast,

    output wire [3:0]  phy0_ce_n,
    output wire        phy0_dout_valid,
    output wire [7:0]  phy0_dout,
    output wire        phy0_cle,
    output wire        phy0_ale,
    output wire        phy0_wr_n,
    output wire        phy0_rd_req,
    output wire        phy0_ddr,
    input  wire        phy0_din_valid,
    input  wire [7:0]  phy0_din,
    input  wire [3:0]  phy0_rb_n,

    output wire [3:0]  phy1_ce_n,
    output wire        phy1_dout_valid,
    output wire [7:0]  phy1_dout,
    output wire        phy1_cle,
    output wire        phy1_ale,
    output wire        phy1_wr_n,
    output wire        phy1_rd_req,
    output wire        phy1_ddr,
    input  wire        phy1_din_valid,
    input  wire [7:0]  phy1_din,
    input  wire [3:0]  phy1_rb_n,

    output wire [3:0]  phy2_ce_n,
    output wire        phy2_dout_valid,
    output wire [7:0]  phy2_dout,
    output wire        phy2_cle,
    output wire        phy2_ale,
    output wire        phy2_wr_n,
    output wire        phy2_rd_req,
    output wire        phy2_ddr,
    input  wire        phy2_din_valid,
    input  wire [7:0]  phy2_din,
    input  wire [3:0]  phy2_rb_n,

    output wire [3:0]  phy3_ce_n,
    output wire        phy3_dout_valid,
    output wire [7:0]  phy3_dout,
    output wire        phy3_cle,
    output wire        phy3_ale,
    output wire        phy3_wr_n,
    output wire        phy3_rd_req,
    output wire        phy3_ddr,
    input  wire        phy3_din_valid,
    input  wire [7:0]  phy3_din,
    input  wire [3:0]  phy3_rb_n
);

    wire rst_n_sync;
    wire ring_rst_n_sync;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (scan_mode),
        .rst_n_out (rst_n_sync)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (scan_mode),
        .rst_n_out (ring_rst_n_sync)
    );

    // scan chains are stitched at insertion
    assign scan_out = 8'd0;

    // Slice links. Each path gets a pipeline register for every partition
    // width that it crosses beyond the first, so that no register-to-register
    // path is longer than about 1.7 mm. The write merge and the program fetch
    // sit at the centre, the descriptor queue at the west end and the
    // completion queue at the east end.
    wire [3:0]   cmd_valid;
    wire [63:0]  cmd_data;
    wire [3:0]   cmd_credit_valid;
    wire [7:0]   cmd_credit_die;
    wire [3:0]   wr_req_valid;
    wire [79:0]  wr_req_buffer;
    wire [31:0]  wr_req_tag;
    wire [3:0]   wr_valid;
    wire [63:0]  wr_data;
    wire [3:0]   burst_ready;
    wire [3:0]   rd_token;
    wire [3:0]   rd_valid;
    wire [3:0]   rd_header;
    wire [255:0] rd_data;
    wire [31:0]  response_count;
    wire [3:0]   cpl_chan_ready;
    wire [3:0]   cpl_chan_take;
    wire [3:0]   cpl_chan_valid;
    wire [127:0] cpl_chan_data;

    // descriptors
    wire        desc_ram_enable;
    wire        desc_ram_write;
    wire [7:0]  desc_ram_address;
    wire [63:0] desc_ram_write_data;
    wire [63:0] desc_ram_read_data;
    wire [63:0] desc_ram_word;
    wire [15:0] die_waiting;
    wire        pop_request;
    wire [3:0]  pop_die;
    wire        pop_done;

    nfc_desc_q u_desc_q (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_data      (desc_data),
        .ram_enable     (desc_ram_enable),
        .ram_write      (desc_ram_write),
        .ram_address    (desc_ram_address),
        .ram_write_data (desc_ram_write_data),
        .ram_read_data  (desc_ram_read_data),
        .read_word      (desc_ram_word),
        .die_waiting    (die_waiting),
        .pop_request    (pop_request),
        .pop_die        (pop_die),
        .pop_done       (pop_done)
    );

    sram_256x64 u_desc_ram (
        .clk        (clk),
        .enable     (desc_ram_enable),
        .write      (desc_ram_write),
        .address    (desc_ram_address),
        .write_data (desc_ram_write_data),
        .read_data  (desc_ram_read_data)
    );

    nfc_dispatch u_dispatch (
        .clk           (clk),
        .rst_n         (rst_n_sync),
        .scan_en       (scan_en),
        .die_waiting   (die_waiting),
        .pop_request   (pop_request),
        .pop_die       (pop_die),
        .pop_done      (pop_done),
        .ram_read_data (desc_ram_word),
        .credit_valid  (cmd_credit_valid),
        .credit_die    (cmd_credit_die),
        .cmd_valid     (cmd_valid),
        .cmd_data      (cmd_data)
    );

    // committed AXI4 attributes, taken into each request as it is presented
    wire [3:0] attr_awcache;
    wire [3:0] attr_arcache;
    wire [2:0] attr_awprot;
    wire [2:0] attr_arprot;

    // write merge
    wire [1:0] aw_channel;

    nfc_axi_wr u_axi_wr (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .burst_ready    (burst_ready),
        .rd_token       (rd_token),
        .rd_valid       (rd_valid),
        .rd_header      (rd_header),
        .rd_data        (rd_data),
        .awvalid        (m_axi_awvalid),
        .awready        (m_axi_awready),
        .aw_channel     (aw_channel),
        .awaddr         (m_axi_awaddr),
        .attr_cache     (attr_awcache),
        .attr_prot      (attr_awprot),
        .awcache        (m_axi_awcache),
        .awprot         (m_axi_awprot),
        .wvalid         (m_axi_wvalid),
        .wready         (m_axi_wready),
        .wdata          (m_axi_wdata),
        .wlast          (m_axi_wlast),
        .bvalid         (m_axi_bvalid),
        .bid            (m_axi_bid[1:0]),
        .response_count (response_count)
    );

    assign m_axi_awid    = {2'b00, aw_channel};
    assign m_axi_awlen   = 8'd63;
    assign m_axi_awsize  = 3'd3;
    assign m_axi_awburst = 2'b01;
    assign m_axi_wstrb   = 8'hFF;

    // responses and read data are always taken
    assign m_axi_bready = 1'b1;
    assign m_axi_rready = 1'b1;

    // program fetch
    wire [1:0] ar_channel;

    nfc_axi_rd u_axi_rd (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .wr_req_valid   (wr_req_valid),
        .wr_req_buffer  (wr_req_buffer),
        .wr_req_tag     (wr_req_tag),
        .wr_valid       (wr_valid),
        .wr_data        (wr_data),
        .response_count (response_count),
        .arvalid        (m_axi_arvalid),
        .arready        (m_axi_arready),
        .ar_channel     (ar_channel),
        .araddr         (m_axi_araddr),
        .attr_cache     (attr_arcache),
        .attr_prot      (attr_arprot),
        .arcache        (m_axi_arcache),
        .arprot         (m_axi_arprot),
        .rvalid         (m_axi_rvalid),
        .rid            (m_axi_rid[1:0]),
        .rdata          (m_axi_rdata)
    );

    assign m_axi_arid    = {2'b00, ar_channel};
    assign m_axi_arlen   = 8'd63;
    assign m_axi_arsize  = 3'd3;
    assign m_axi_arburst = 2'b01;

    // completions
    wire        cpl_ram_enable;
    wire        cpl_ram_write;
    wire [7:0]  cpl_ram_address;
    wire [31:0] cpl_ram_write_data;
    wire [31:0] cpl_ram_read_data;

    nfc_cpl_q u_cpl_q (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .chan_ready     (cpl_chan_ready),
        .chan_take      (cpl_chan_take),
        .chan_valid     (cpl_chan_valid),
        .chan_data      (cpl_chan_data),
        .ram_enable     (cpl_ram_enable),
        .ram_write      (cpl_ram_write),
        .ram_address    (cpl_ram_address),
        .ram_write_data (cpl_ram_write_data),
        .ram_read_data  (cpl_ram_read_data),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_data       (cpl_data)
    );

    sram_256x32 u_cpl_ram (
        .clk        (clk),
        .enable     (cpl_ram_enable),
        .write      (cpl_ram_write),
        .address    (cpl_ram_address),
        .write_data (cpl_ram_write_data),
        .read_data  (cpl_ram_read_data)
    );

    // descriptor chain eastward from the dispatcher, one relay for each
    // partition width
    wire [3:1]  relay1_valid;
    wire [63:0] relay1_data;
    wire [3:2]  relay2_valid;
    wire [63:0] relay2_data;
    wire [3:3]  relay3_valid;
    wire [63:0] relay3_data;

    nfc_delay #(.WIDTH(3), .STAGES(1)) u_cmd_valid_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (cmd_valid[3:1]),
        .out_value (relay1_valid)
    );

    nfc_pipe #(.WIDTH(64), .STAGES(1)) u_cmd_data_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (|cmd_valid[3:1]),
        .in_data   (cmd_data),
        .out_valid (),
        .out_data  (relay1_data)
    );

    nfc_delay #(.WIDTH(2), .STAGES(1)) u_cmd_valid_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (relay1_valid[3:2]),
        .out_value (relay2_valid)
    );

    nfc_pipe #(.WIDTH(64), .STAGES(1)) u_cmd_data_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (|relay1_valid[3:2]),
        .in_data   (relay1_data),
        .out_valid (),
        .out_data  (relay2_data)
    );

    nfc_delay #(.WIDTH(1), .STAGES(1)) u_cmd_valid_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (relay2_valid[3]),
        .out_value (relay3_valid)
    );

    nfc_pipe #(.WIDTH(64), .STAGES(1)) u_cmd_data_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (relay2_valid[3]),
        .in_data   (relay2_data),
        .out_valid (),
        .out_data  (relay3_data)
    );

    // register ring
    wire       ring_chan_valid [0:4];
    wire [7:0] ring_chan_data [0:4];

    nfc_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n_sync),
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .chan_out_valid (ring_chan_valid[0]),
        .chan_out_data  (ring_chan_data[0]),
        .chan_in_valid  (ring_chan_valid[4]),
        .chan_in_data   (ring_chan_data[4]),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .awcache        (attr_awcache),
        .arcache        (attr_arcache),
        .awprot         (attr_awprot),
        .arprot         (attr_arprot)
    );

    // channel 0: 1 pipeline register to the write merge and the program fetch, 3 to the completion queue, 0 to the dispatcher
    wire        slice0_cmd_credit_valid;
    wire [1:0]  slice0_cmd_credit_die;
    wire        slice0_wr_req_valid;
    wire [19:0] slice0_wr_req_buffer;
    wire [7:0]  slice0_wr_req_tag;
    wire        slice0_wr_valid;
    wire [63:0] slice0_wr_data;
    wire        slice0_burst_ready;
    wire        slice0_rd_token;
    wire        slice0_rd_valid;
    wire        slice0_rd_header;
    wire [63:0] slice0_rd_data;
    wire [7:0]  slice0_responses;
    wire        slice0_cpl_ready;
    wire        slice0_cpl_take;
    wire        slice0_cpl_valid;
    wire [31:0] slice0_cpl_data;

    nfc_delay #(.WIDTH(3), .STAGES(0)) u_cmd_credit_pipe0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  ({slice0_cmd_credit_valid, slice0_cmd_credit_die}),
        .out_value ({cmd_credit_valid[0], cmd_credit_die[1:0]})
    );

    nfc_pipe #(.WIDTH(28), .STAGES(1)) u_wr_req_pipe0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice0_wr_req_valid),
        .in_data   ({slice0_wr_req_tag, slice0_wr_req_buffer}),
        .out_valid (wr_req_valid[0]),
        .out_data  ({wr_req_tag[7:0], wr_req_buffer[19:0]})
    );

    nfc_pipe #(.WIDTH(64), .STAGES(1)) u_wr_pipe0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (wr_valid[0]),
        .in_data   (wr_data),
        .out_valid (slice0_wr_valid),
        .out_data  (slice0_wr_data)
    );

    nfc_delay #(.WIDTH(1), .STAGES(1)) u_burst_ready_pipe0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (slice0_burst_ready),
        .out_value (burst_ready[0])
    );

    nfc_delay #(.WIDTH(1), .STAGES(1)) u_rd_token_pipe0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (rd_token[0]),
        .out_value (slice0_rd_token)
    );

    nfc_pipe #(.WIDTH(65), .STAGES(1)) u_rd_pipe0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice0_rd_valid),
        .in_data   ({slice0_rd_header, slice0_rd_data}),
        .out_valid (rd_valid[0]),
        .out_data  ({rd_header[0], rd_data[63:0]})
    );

    nfc_delay #(.WIDTH(8), .STAGES(1)) u_response_pipe0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (response_count[7:0]),
        .out_value (slice0_responses)
    );

    nfc_delay #(.WIDTH(1), .STAGES(3)) u_cpl_ready_pipe0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (slice0_cpl_ready),
        .out_value (cpl_chan_ready[0])
    );

    nfc_delay #(.WIDTH(1), .STAGES(3)) u_cpl_take_pipe0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (cpl_chan_take[0]),
        .out_value (slice0_cpl_take)
    );

    nfc_pipe #(.WIDTH(32), .STAGES(3)) u_cpl_pipe0 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice0_cpl_valid),
        .in_data   (slice0_cpl_data),
        .out_valid (cpl_chan_valid[0]),
        .out_data  (cpl_chan_data[31:0])
    );

    wire        chan0_cmd_valid;
    wire [63:0] chan0_cmd_data;
    wire        chan0_cmd_credit_valid;
    wire [1:0]  chan0_cmd_credit_die;
    wire        chan0_wr_req_valid;
    wire [19:0] chan0_wr_req_buffer;
    wire        chan0_wr_valid;
    wire [63:0] chan0_wr_data;
    wire        chan0_rd_valid;
    wire        chan0_rd_header;
    wire        chan0_rd_last;
    wire [63:0] chan0_rd_data;
    wire        chan0_rd_credit;
    wire        chan0_cpl_valid;
    wire [31:0] chan0_cpl_data;
    wire        chan0_cpl_credit;

    nfc_slice u_slice0 (
        .clk                  (clk),
        .rst_n                (rst_n_sync),
        .scan_en              (scan_en),
        .top_cmd_valid        (cmd_valid[0]),
        .top_cmd_data         (cmd_data),
        .top_cmd_credit_valid (slice0_cmd_credit_valid),
        .top_cmd_credit_die   (slice0_cmd_credit_die),
        .top_wr_req_valid     (slice0_wr_req_valid),
        .top_wr_req_buffer    (slice0_wr_req_buffer),
        .top_wr_req_tag       (slice0_wr_req_tag),
        .top_wr_valid         (slice0_wr_valid),
        .top_wr_data          (slice0_wr_data),
        .top_burst_ready      (slice0_burst_ready),
        .top_rd_token         (slice0_rd_token),
        .top_rd_valid         (slice0_rd_valid),
        .top_rd_header        (slice0_rd_header),
        .top_rd_data          (slice0_rd_data),
        .top_responses        (slice0_responses),
        .top_cpl_ready        (slice0_cpl_ready),
        .top_cpl_take         (slice0_cpl_take),
        .top_cpl_valid        (slice0_cpl_valid),
        .top_cpl_data         (slice0_cpl_data),
        .cmd_valid            (chan0_cmd_valid),
        .cmd_data             (chan0_cmd_data),
        .cmd_credit_valid     (chan0_cmd_credit_valid),
        .cmd_credit_die       (chan0_cmd_credit_die),
        .wr_req_valid         (chan0_wr_req_valid),
        .wr_req_buffer        (chan0_wr_req_buffer),
        .wr_valid             (chan0_wr_valid),
        .wr_data              (chan0_wr_data),
        .rd_valid             (chan0_rd_valid),
        .rd_header            (chan0_rd_header),
        .rd_data              (chan0_rd_data),
        .rd_credit            (chan0_rd_credit),
        .cpl_valid            (chan0_cpl_valid),
        .cpl_data             (chan0_cpl_data),
        .cpl_credit           (chan0_cpl_credit)
    );

    nfc_channel u_chan0 (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'd0),
        .scan_out         (),
        .cmd_valid        (chan0_cmd_valid),
        .cmd_data         (chan0_cmd_data),
        .cmd_credit_valid (chan0_cmd_credit_valid),
        .cmd_credit_die   (chan0_cmd_credit_die),
        .wr_req_valid     (chan0_wr_req_valid),
        .wr_req_buffer    (chan0_wr_req_buffer),
        .wr_valid         (chan0_wr_valid),
        .wr_data          (chan0_wr_data),
        .rd_valid         (chan0_rd_valid),
        .rd_header        (chan0_rd_header),
        .rd_last          (chan0_rd_last),
        .rd_data          (chan0_rd_data),
        .rd_credit        (chan0_rd_credit),
        .cpl_valid        (chan0_cpl_valid),
        .cpl_data         (chan0_cpl_data),
        .cpl_credit       (chan0_cpl_credit),
        .ring_in_valid    (ring_chan_valid[0]),
        .ring_in_data     (ring_chan_data[0]),
        .ring_out_valid   (ring_chan_valid[1]),
        .ring_out_data    (ring_chan_data[1]),
        .phy_ce_n         (phy0_ce_n),
        .phy_dout_valid   (phy0_dout_valid),
        .phy_dout         (phy0_dout),
        .phy_cle          (phy0_cle),
        .phy_ale          (phy0_ale),
        .phy_wr_n         (phy0_wr_n),
        .phy_rd_req       (phy0_rd_req),
        .phy_ddr          (phy0_ddr),
        .phy_din_valid    (phy0_din_valid),
        .phy_din          (phy0_din),
        .phy_rb_n         (phy0_rb_n)
    );

    // channel 1: 0 pipeline registers to the write merge and the program fetch, 2 to the completion queue, 1 to the dispatcher
    wire        slice1_cmd_credit_valid;
    wire [1:0]  slice1_cmd_credit_die;
    wire        slice1_wr_req_valid;
    wire [19:0] slice1_wr_req_buffer;
    wire [7:0]  slice1_wr_req_tag;
    wire        slice1_wr_valid;
    wire [63:0] slice1_wr_data;
    wire        slice1_burst_ready;
    wire        slice1_rd_token;
    wire        slice1_rd_valid;
    wire        slice1_rd_header;
    wire [63:0] slice1_rd_data;
    wire [7:0]  slice1_responses;
    wire        slice1_cpl_ready;
    wire        slice1_cpl_take;
    wire        slice1_cpl_valid;
    wire [31:0] slice1_cpl_data;

    nfc_delay #(.WIDTH(3), .STAGES(1)) u_cmd_credit_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  ({slice1_cmd_credit_valid, slice1_cmd_credit_die}),
        .out_value ({cmd_credit_valid[1], cmd_credit_die[3:2]})
    );

    nfc_pipe #(.WIDTH(28), .STAGES(0)) u_wr_req_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice1_wr_req_valid),
        .in_data   ({slice1_wr_req_tag, slice1_wr_req_buffer}),
        .out_valid (wr_req_valid[1]),
        .out_data  ({wr_req_tag[15:8], wr_req_buffer[39:20]})
    );

    nfc_pipe #(.WIDTH(64), .STAGES(0)) u_wr_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (wr_valid[1]),
        .in_data   (wr_data),
        .out_valid (slice1_wr_valid),
        .out_data  (slice1_wr_data)
    );

    nfc_delay #(.WIDTH(1), .STAGES(0)) u_burst_ready_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (slice1_burst_ready),
        .out_value (burst_ready[1])
    );

    nfc_delay #(.WIDTH(1), .STAGES(0)) u_rd_token_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (rd_token[1]),
        .out_value (slice1_rd_token)
    );

    nfc_pipe #(.WIDTH(65), .STAGES(0)) u_rd_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice1_rd_valid),
        .in_data   ({slice1_rd_header, slice1_rd_data}),
        .out_valid (rd_valid[1]),
        .out_data  ({rd_header[1], rd_data[127:64]})
    );

    nfc_delay #(.WIDTH(8), .STAGES(0)) u_response_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (response_count[15:8]),
        .out_value (slice1_responses)
    );

    nfc_delay #(.WIDTH(1), .STAGES(2)) u_cpl_ready_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (slice1_cpl_ready),
        .out_value (cpl_chan_ready[1])
    );

    nfc_delay #(.WIDTH(1), .STAGES(2)) u_cpl_take_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (cpl_chan_take[1]),
        .out_value (slice1_cpl_take)
    );

    nfc_pipe #(.WIDTH(32), .STAGES(2)) u_cpl_pipe1 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice1_cpl_valid),
        .in_data   (slice1_cpl_data),
        .out_valid (cpl_chan_valid[1]),
        .out_data  (cpl_chan_data[63:32])
    );

    wire        chan1_cmd_valid;
    wire [63:0] chan1_cmd_data;
    wire        chan1_cmd_credit_valid;
    wire [1:0]  chan1_cmd_credit_die;
    wire        chan1_wr_req_valid;
    wire [19:0] chan1_wr_req_buffer;
    wire        chan1_wr_valid;
    wire [63:0] chan1_wr_data;
    wire        chan1_rd_valid;
    wire        chan1_rd_header;
    wire        chan1_rd_last;
    wire [63:0] chan1_rd_data;
    wire        chan1_rd_credit;
    wire        chan1_cpl_valid;
    wire [31:0] chan1_cpl_data;
    wire        chan1_cpl_credit;

    nfc_slice u_slice1 (
        .clk                  (clk),
        .rst_n                (rst_n_sync),
        .scan_en              (scan_en),
        .top_cmd_valid        (relay1_valid[1]),
        .top_cmd_data         (relay1_data),
        .top_cmd_credit_valid (slice1_cmd_credit_valid),
        .top_cmd_credit_die   (slice1_cmd_credit_die),
        .top_wr_req_valid     (slice1_wr_req_valid),
        .top_wr_req_buffer    (slice1_wr_req_buffer),
        .top_wr_req_tag       (slice1_wr_req_tag),
        .top_wr_valid         (slice1_wr_valid),
        .top_wr_data          (slice1_wr_data),
        .top_burst_ready      (slice1_burst_ready),
        .top_rd_token         (slice1_rd_token),
        .top_rd_valid         (slice1_rd_valid),
        .top_rd_header        (slice1_rd_header),
        .top_rd_data          (slice1_rd_data),
        .top_responses        (slice1_responses),
        .top_cpl_ready        (slice1_cpl_ready),
        .top_cpl_take         (slice1_cpl_take),
        .top_cpl_valid        (slice1_cpl_valid),
        .top_cpl_data         (slice1_cpl_data),
        .cmd_valid            (chan1_cmd_valid),
        .cmd_data             (chan1_cmd_data),
        .cmd_credit_valid     (chan1_cmd_credit_valid),
        .cmd_credit_die       (chan1_cmd_credit_die),
        .wr_req_valid         (chan1_wr_req_valid),
        .wr_req_buffer        (chan1_wr_req_buffer),
        .wr_valid             (chan1_wr_valid),
        .wr_data              (chan1_wr_data),
        .rd_valid             (chan1_rd_valid),
        .rd_header            (chan1_rd_header),
        .rd_data              (chan1_rd_data),
        .rd_credit            (chan1_rd_credit),
        .cpl_valid            (chan1_cpl_valid),
        .cpl_data             (chan1_cpl_data),
        .cpl_credit           (chan1_cpl_credit)
    );

    nfc_channel u_chan1 (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'd0),
        .scan_out         (),
        .cmd_valid        (chan1_cmd_valid),
        .cmd_data         (chan1_cmd_data),
        .cmd_credit_valid (chan1_cmd_credit_valid),
        .cmd_credit_die   (chan1_cmd_credit_die),
        .wr_req_valid     (chan1_wr_req_valid),
        .wr_req_buffer    (chan1_wr_req_buffer),
        .wr_valid         (chan1_wr_valid),
        .wr_data          (chan1_wr_data),
        .rd_valid         (chan1_rd_valid),
        .rd_header        (chan1_rd_header),
        .rd_last          (chan1_rd_last),
        .rd_data          (chan1_rd_data),
        .rd_credit        (chan1_rd_credit),
        .cpl_valid        (chan1_cpl_valid),
        .cpl_data         (chan1_cpl_data),
        .cpl_credit       (chan1_cpl_credit),
        .ring_in_valid    (ring_chan_valid[1]),
        .ring_in_data     (ring_chan_data[1]),
        .ring_out_valid   (ring_chan_valid[2]),
        .ring_out_data    (ring_chan_data[2]),
        .phy_ce_n         (phy1_ce_n),
        .phy_dout_valid   (phy1_dout_valid),
        .phy_dout         (phy1_dout),
        .phy_cle          (phy1_cle),
        .phy_ale          (phy1_ale),
        .phy_wr_n         (phy1_wr_n),
        .phy_rd_req       (phy1_rd_req),
        .phy_ddr          (phy1_ddr),
        .phy_din_valid    (phy1_din_valid),
        .phy_din          (phy1_din),
        .phy_rb_n         (phy1_rb_n)
    );

    // channel 2: 0 pipeline registers to the write merge and the program fetch, 1 to the completion queue, 2 to the dispatcher
    wire        slice2_cmd_credit_valid;
    wire [1:0]  slice2_cmd_credit_die;
    wire        slice2_wr_req_valid;
    wire [19:0] slice2_wr_req_buffer;
    wire [7:0]  slice2_wr_req_tag;
    wire        slice2_wr_valid;
    wire [63:0] slice2_wr_data;
    wire        slice2_burst_ready;
    wire        slice2_rd_token;
    wire        slice2_rd_valid;
    wire        slice2_rd_header;
    wire [63:0] slice2_rd_data;
    wire [7:0]  slice2_responses;
    wire        slice2_cpl_ready;
    wire        slice2_cpl_take;
    wire        slice2_cpl_valid;
    wire [31:0] slice2_cpl_data;

    nfc_delay #(.WIDTH(3), .STAGES(2)) u_cmd_credit_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  ({slice2_cmd_credit_valid, slice2_cmd_credit_die}),
        .out_value ({cmd_credit_valid[2], cmd_credit_die[5:4]})
    );

    nfc_pipe #(.WIDTH(28), .STAGES(0)) u_wr_req_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice2_wr_req_valid),
        .in_data   ({slice2_wr_req_tag, slice2_wr_req_buffer}),
        .out_valid (wr_req_valid[2]),
        .out_data  ({wr_req_tag[23:16], wr_req_buffer[59:40]})
    );

    nfc_pipe #(.WIDTH(64), .STAGES(0)) u_wr_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (wr_valid[2]),
        .in_data   (wr_data),
        .out_valid (slice2_wr_valid),
        .out_data  (slice2_wr_data)
    );

    nfc_delay #(.WIDTH(1), .STAGES(0)) u_burst_ready_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (slice2_burst_ready),
        .out_value (burst_ready[2])
    );

    nfc_delay #(.WIDTH(1), .STAGES(0)) u_rd_token_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (rd_token[2]),
        .out_value (slice2_rd_token)
    );

    nfc_pipe #(.WIDTH(65), .STAGES(0)) u_rd_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice2_rd_valid),
        .in_data   ({slice2_rd_header, slice2_rd_data}),
        .out_valid (rd_valid[2]),
        .out_data  ({rd_header[2], rd_data[191:128]})
    );

    nfc_delay #(.WIDTH(8), .STAGES(0)) u_response_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (response_count[23:16]),
        .out_value (slice2_responses)
    );

    nfc_delay #(.WIDTH(1), .STAGES(1)) u_cpl_ready_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (slice2_cpl_ready),
        .out_value (cpl_chan_ready[2])
    );

    nfc_delay #(.WIDTH(1), .STAGES(1)) u_cpl_take_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (cpl_chan_take[2]),
        .out_value (slice2_cpl_take)
    );

    nfc_pipe #(.WIDTH(32), .STAGES(1)) u_cpl_pipe2 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice2_cpl_valid),
        .in_data   (slice2_cpl_data),
        .out_valid (cpl_chan_valid[2]),
        .out_data  (cpl_chan_data[95:64])
    );

    wire        chan2_cmd_valid;
    wire [63:0] chan2_cmd_data;
    wire        chan2_cmd_credit_valid;
    wire [1:0]  chan2_cmd_credit_die;
    wire        chan2_wr_req_valid;
    wire [19:0] chan2_wr_req_buffer;
    wire        chan2_wr_valid;
    wire [63:0] chan2_wr_data;
    wire        chan2_rd_valid;
    wire        chan2_rd_header;
    wire        chan2_rd_last;
    wire [63:0] chan2_rd_data;
    wire        chan2_rd_credit;
    wire        chan2_cpl_valid;
    wire [31:0] chan2_cpl_data;
    wire        chan2_cpl_credit;

    nfc_slice u_slice2 (
        .clk                  (clk),
        .rst_n                (rst_n_sync),
        .scan_en              (scan_en),
        .top_cmd_valid        (relay2_valid[2]),
        .top_cmd_data         (relay2_data),
        .top_cmd_credit_valid (slice2_cmd_credit_valid),
        .top_cmd_credit_die   (slice2_cmd_credit_die),
        .top_wr_req_valid     (slice2_wr_req_valid),
        .top_wr_req_buffer    (slice2_wr_req_buffer),
        .top_wr_req_tag       (slice2_wr_req_tag),
        .top_wr_valid         (slice2_wr_valid),
        .top_wr_data          (slice2_wr_data),
        .top_burst_ready      (slice2_burst_ready),
        .top_rd_token         (slice2_rd_token),
        .top_rd_valid         (slice2_rd_valid),
        .top_rd_header        (slice2_rd_header),
        .top_rd_data          (slice2_rd_data),
        .top_responses        (slice2_responses),
        .top_cpl_ready        (slice2_cpl_ready),
        .top_cpl_take         (slice2_cpl_take),
        .top_cpl_valid        (slice2_cpl_valid),
        .top_cpl_data         (slice2_cpl_data),
        .cmd_valid            (chan2_cmd_valid),
        .cmd_data             (chan2_cmd_data),
        .cmd_credit_valid     (chan2_cmd_credit_valid),
        .cmd_credit_die       (chan2_cmd_credit_die),
        .wr_req_valid         (chan2_wr_req_valid),
        .wr_req_buffer        (chan2_wr_req_buffer),
        .wr_valid             (chan2_wr_valid),
        .wr_data              (chan2_wr_data),
        .rd_valid             (chan2_rd_valid),
        .rd_header            (chan2_rd_header),
        .rd_data              (chan2_rd_data),
        .rd_credit            (chan2_rd_credit),
        .cpl_valid            (chan2_cpl_valid),
        .cpl_data             (chan2_cpl_data),
        .cpl_credit           (chan2_cpl_credit)
    );

    nfc_channel u_chan2 (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'd0),
        .scan_out         (),
        .cmd_valid        (chan2_cmd_valid),
        .cmd_data         (chan2_cmd_data),
        .cmd_credit_valid (chan2_cmd_credit_valid),
        .cmd_credit_die   (chan2_cmd_credit_die),
        .wr_req_valid     (chan2_wr_req_valid),
        .wr_req_buffer    (chan2_wr_req_buffer),
        .wr_valid         (chan2_wr_valid),
        .wr_data          (chan2_wr_data),
        .rd_valid         (chan2_rd_valid),
        .rd_header        (chan2_rd_header),
        .rd_last          (chan2_rd_last),
        .rd_data          (chan2_rd_data),
        .rd_credit        (chan2_rd_credit),
        .cpl_valid        (chan2_cpl_valid),
        .cpl_data         (chan2_cpl_data),
        .cpl_credit       (chan2_cpl_credit),
        .ring_in_valid    (ring_chan_valid[2]),
        .ring_in_data     (ring_chan_data[2]),
        .ring_out_valid   (ring_chan_valid[3]),
        .ring_out_data    (ring_chan_data[3]),
        .phy_ce_n         (phy2_ce_n),
        .phy_dout_valid   (phy2_dout_valid),
        .phy_dout         (phy2_dout),
        .phy_cle          (phy2_cle),
        .phy_ale          (phy2_ale),
        .phy_wr_n         (phy2_wr_n),
        .phy_rd_req       (phy2_rd_req),
        .phy_ddr          (phy2_ddr),
        .phy_din_valid    (phy2_din_valid),
        .phy_din          (phy2_din),
        .phy_rb_n         (phy2_rb_n)
    );

    // channel 3: 1 pipeline register to the write merge and the program fetch, 0 to the completion queue, 3 to the dispatcher
    wire        slice3_cmd_credit_valid;
    wire [1:0]  slice3_cmd_credit_die;
    wire        slice3_wr_req_valid;
    wire [19:0] slice3_wr_req_buffer;
    wire [7:0]  slice3_wr_req_tag;
    wire        slice3_wr_valid;
    wire [63:0] slice3_wr_data;
    wire        slice3_burst_ready;
    wire        slice3_rd_token;
    wire        slice3_rd_valid;
    wire        slice3_rd_header;
    wire [63:0] slice3_rd_data;
    wire [7:0]  slice3_responses;
    wire        slice3_cpl_ready;
    wire        slice3_cpl_take;
    wire        slice3_cpl_valid;
    wire [31:0] slice3_cpl_data;

    nfc_delay #(.WIDTH(3), .STAGES(3)) u_cmd_credit_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  ({slice3_cmd_credit_valid, slice3_cmd_credit_die}),
        .out_value ({cmd_credit_valid[3], cmd_credit_die[7:6]})
    );

    nfc_pipe #(.WIDTH(28), .STAGES(1)) u_wr_req_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice3_wr_req_valid),
        .in_data   ({slice3_wr_req_tag, slice3_wr_req_buffer}),
        .out_valid (wr_req_valid[3]),
        .out_data  ({wr_req_tag[31:24], wr_req_buffer[79:60]})
    );

    nfc_pipe #(.WIDTH(64), .STAGES(1)) u_wr_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (wr_valid[3]),
        .in_data   (wr_data),
        .out_valid (slice3_wr_valid),
        .out_data  (slice3_wr_data)
    );

    nfc_delay #(.WIDTH(1), .STAGES(1)) u_burst_ready_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (slice3_burst_ready),
        .out_value (burst_ready[3])
    );

    nfc_delay #(.WIDTH(1), .STAGES(1)) u_rd_token_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (rd_token[3]),
        .out_value (slice3_rd_token)
    );

    nfc_pipe #(.WIDTH(65), .STAGES(1)) u_rd_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice3_rd_valid),
        .in_data   ({slice3_rd_header, slice3_rd_data}),
        .out_valid (rd_valid[3]),
        .out_data  ({rd_header[3], rd_data[255:192]})
    );

    nfc_delay #(.WIDTH(8), .STAGES(1)) u_response_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (response_count[31:24]),
        .out_value (slice3_responses)
    );

    nfc_delay #(.WIDTH(1), .STAGES(0)) u_cpl_ready_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (slice3_cpl_ready),
        .out_value (cpl_chan_ready[3])
    );

    nfc_delay #(.WIDTH(1), .STAGES(0)) u_cpl_take_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .in_value  (cpl_chan_take[3]),
        .out_value (slice3_cpl_take)
    );

    nfc_pipe #(.WIDTH(32), .STAGES(0)) u_cpl_pipe3 (
        .clk       (clk),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .in_valid  (slice3_cpl_valid),
        .in_data   (slice3_cpl_data),
        .out_valid (cpl_chan_valid[3]),
        .out_data  (cpl_chan_data[127:96])
    );

    wire        chan3_cmd_valid;
    wire [63:0] chan3_cmd_data;
    wire        chan3_cmd_credit_valid;
    wire [1:0]  chan3_cmd_credit_die;
    wire        chan3_wr_req_valid;
    wire [19:0] chan3_wr_req_buffer;
    wire        chan3_wr_valid;
    wire [63:0] chan3_wr_data;
    wire        chan3_rd_valid;
    wire        chan3_rd_header;
    wire        chan3_rd_last;
    wire [63:0] chan3_rd_data;
    wire        chan3_rd_credit;
    wire        chan3_cpl_valid;
    wire [31:0] chan3_cpl_data;
    wire        chan3_cpl_credit;

    nfc_slice u_slice3 (
        .clk                  (clk),
        .rst_n                (rst_n_sync),
        .scan_en              (scan_en),
        .top_cmd_valid        (relay3_valid[3]),
        .top_cmd_data         (relay3_data),
        .top_cmd_credit_valid (slice3_cmd_credit_valid),
        .top_cmd_credit_die   (slice3_cmd_credit_die),
        .top_wr_req_valid     (slice3_wr_req_valid),
        .top_wr_req_buffer    (slice3_wr_req_buffer),
        .top_wr_req_tag       (slice3_wr_req_tag),
        .top_wr_valid         (slice3_wr_valid),
        .top_wr_data          (slice3_wr_data),
        .top_burst_ready      (slice3_burst_ready),
        .top_rd_token         (slice3_rd_token),
        .top_rd_valid         (slice3_rd_valid),
        .top_rd_header        (slice3_rd_header),
        .top_rd_data          (slice3_rd_data),
        .top_responses        (slice3_responses),
        .top_cpl_ready        (slice3_cpl_ready),
        .top_cpl_take         (slice3_cpl_take),
        .top_cpl_valid        (slice3_cpl_valid),
        .top_cpl_data         (slice3_cpl_data),
        .cmd_valid            (chan3_cmd_valid),
        .cmd_data             (chan3_cmd_data),
        .cmd_credit_valid     (chan3_cmd_credit_valid),
        .cmd_credit_die       (chan3_cmd_credit_die),
        .wr_req_valid         (chan3_wr_req_valid),
        .wr_req_buffer        (chan3_wr_req_buffer),
        .wr_valid             (chan3_wr_valid),
        .wr_data              (chan3_wr_data),
        .rd_valid             (chan3_rd_valid),
        .rd_header            (chan3_rd_header),
        .rd_data              (chan3_rd_data),
        .rd_credit            (chan3_rd_credit),
        .cpl_valid            (chan3_cpl_valid),
        .cpl_data             (chan3_cpl_data),
        .cpl_credit           (chan3_cpl_credit)
    );

    nfc_channel u_chan3 (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (4'd0),
        .scan_out         (),
        .cmd_valid        (chan3_cmd_valid),
        .cmd_data         (chan3_cmd_data),
        .cmd_credit_valid (chan3_cmd_credit_valid),
        .cmd_credit_die   (chan3_cmd_credit_die),
        .wr_req_valid     (chan3_wr_req_valid),
        .wr_req_buffer    (chan3_wr_req_buffer),
        .wr_valid         (chan3_wr_valid),
        .wr_data          (chan3_wr_data),
        .rd_valid         (chan3_rd_valid),
        .rd_header        (chan3_rd_header),
        .rd_last          (chan3_rd_last),
        .rd_data          (chan3_rd_data),
        .rd_credit        (chan3_rd_credit),
        .cpl_valid        (chan3_cpl_valid),
        .cpl_data         (chan3_cpl_data),
        .cpl_credit       (chan3_cpl_credit),
        .ring_in_valid    (ring_chan_valid[3]),
        .ring_in_data     (ring_chan_data[3]),
        .ring_out_valid   (ring_chan_valid[4]),
        .ring_out_data    (ring_chan_data[4]),
        .phy_ce_n         (phy3_ce_n),
        .phy_dout_valid   (phy3_dout_valid),
        .phy_dout         (phy3_dout),
        .phy_cle          (phy3_cle),
        .phy_ale          (phy3_ale),
        .phy_wr_n         (phy3_wr_n),
        .phy_rd_req       (phy3_rd_req),
        .phy_ddr          (phy3_ddr),
        .phy_din_valid    (phy3_din_valid),
        .phy_din          (phy3_din),
        .phy_rb_n         (phy3_rb_n)
    );

endmodule
