`timescale 1ns/1ps

module nfc_channel_reset_tb;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;
    reg checking = 1'b0;
    reg done = 1'b0;

    always #4.255 clk = ~clk;
    always #20 ring_clk = ~ring_clk;

    wire [3:0]  scan_out;
    wire        cmd_credit_valid;
    wire [1:0]  cmd_credit_die;
    wire        wr_req_valid;
    wire [19:0] wr_req_buffer;
    wire        rd_valid;
    wire        rd_header;
    wire        rd_last;
    wire [63:0] rd_data;
    wire        cpl_valid;
    wire [31:0] cpl_data;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire [3:0]  phy_ce_n;
    wire        phy_dout_valid;
    wire [7:0]  phy_dout;
    wire        phy_cle;
    wire        phy_ale;
    wire        phy_wr_n;
    wire        phy_rd_req;
    wire        phy_ddr;

    // idle inputs, every die ready
    nfc_channel dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (4'h0),
        .scan_out         (scan_out),
        .cmd_valid        (1'b0),
        .cmd_data         (64'h0),
        .cmd_credit_valid (cmd_credit_valid),
        .cmd_credit_die   (cmd_credit_die),
        .wr_req_valid     (wr_req_valid),
        .wr_req_buffer    (wr_req_buffer),
        .wr_valid         (1'b0),
        .wr_data          (64'h0),
        .rd_valid         (rd_valid),
        .rd_header        (rd_header),
        .rd_last          (rd_last),
        .rd_data          (rd_data),
        .rd_credit        (1'b0),
        .cpl_valid        (cpl_valid),
        .cpl_data         (cpl_data),
        .cpl_credit       (1'b0),
        .ring_in_valid    (1'b0),
        .ring_in_data     (8'h0),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .phy_ce_n         (phy_ce_n),
        .phy_dout_valid   (phy_dout_valid),
        .phy_dout         (phy_dout),
        .phy_cle          (phy_cle),
        .phy_ale          (phy_ale),
        .phy_wr_n         (phy_wr_n),
        .phy_rd_req       (phy_rd_req),
        .phy_ddr          (phy_ddr),
        .phy_din_valid    (1'b0),
        .phy_din          (8'h0),
        .phy_rb_n         (4'hf)
    );

    integer phy_bytes = 0;

    always @(posedge clk) begin
        if (rst_n && phy_dout_valid === 1'b1)
            phy_bytes = phy_bytes + 1;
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
        $display("note %0d bytes written on the PHY port after release", phy_bytes);
        #1;
        $finish;
    end

    // control outputs
    x_monitor #(.WIDTH(4), .NAME("scan_out")) u_scan_out (clk, checking, done, scan_out);
    x_monitor #(.NAME("cmd_credit_valid")) u_cmd_credit_valid (clk, checking, done, cmd_credit_valid);
    x_monitor #(.WIDTH(2), .NAME("cmd_credit_die")) u_cmd_credit_die (clk, checking, done, cmd_credit_die);
    x_monitor #(.NAME("wr_req_valid")) u_wr_req_valid (clk, checking, done, wr_req_valid);
    x_monitor #(.NAME("rd_valid")) u_rd_valid (clk, checking, done, rd_valid);
    x_monitor #(.NAME("rd_header")) u_rd_header (clk, checking, done, rd_header);
    x_monitor #(.NAME("rd_last")) u_rd_last (clk, checking, done, rd_last);
    x_monitor #(.NAME("cpl_valid")) u_cpl_valid (clk, checking, done, cpl_valid);
    x_monitor #(.NAME("ring_out_valid")) u_ring_out_valid (clk, checking, done, ring_out_valid);
    x_monitor #(.WIDTH(4), .NAME("phy_ce_n")) u_phy_ce_n (clk, checking, done, phy_ce_n);
    x_monitor #(.NAME("phy_dout_valid")) u_phy_dout_valid (clk, checking, done, phy_dout_valid);
    x_monitor #(.NAME("phy_cle")) u_phy_cle (clk, checking, done, phy_cle);
    x_monitor #(.NAME("phy_ale")) u_phy_ale (clk, checking, done, phy_ale);
    x_monitor #(.NAME("phy_wr_n")) u_phy_wr_n (clk, checking, done, phy_wr_n);
    x_monitor #(.NAME("phy_rd_req")) u_phy_rd_req (clk, checking, done, phy_rd_req);
    x_monitor #(.NAME("phy_ddr")) u_phy_ddr (clk, checking, done, phy_ddr);

    // payload buses, reported only: each is read with its valid (wr_req_valid,
    // rd_valid, cpl_valid, ring_out_valid, phy_dout_valid) and comes from
    // datapath registers that need no reset
    x_monitor #(.WIDTH(20), .NAME("wr_req_buffer"), .CHECKED(0)) u_wr_req_buffer (clk, checking, done, wr_req_buffer);
    x_monitor #(.WIDTH(64), .NAME("rd_data"), .CHECKED(0)) u_rd_data (clk, checking, done, rd_data);
    x_monitor #(.WIDTH(32), .NAME("cpl_data"), .CHECKED(0)) u_cpl_data (clk, checking, done, cpl_data);
    x_monitor #(.WIDTH(8), .NAME("ring_out_data"), .CHECKED(0)) u_ring_out_data (clk, checking, done, ring_out_data);
    x_monitor #(.WIDTH(8), .NAME("phy_dout"), .CHECKED(0)) u_phy_dout (clk, checking, done, phy_dout);

endmodule
