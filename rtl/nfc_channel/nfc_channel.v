`include "nfc_params.vh"

module nfc_channel #(
    parameter DIE_QUEUE_DEPTH = `NFC_DIE_QUEUE_DEPTH
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    input  wire        cmd_valid,
    input  wire [63:0] cmd_data,
    output wire        cmd_credit_valid,
    output wire [1:0]  cmd_credit_die,

    output wire        wr_req_valid,
    output wire [19:0] wr_req_buffer,
    input  wire        wr_valid,
    input  wire [63:0] wr_data,

    output wire        rd_valid,
    output wire        rd_header,
    output wire        rd_last,
    output wire [63:0] rd_data,
    input  wire        rd_credit,

    output wire        cpl_valid,
    output wire [31:0] cpl_data,
    input  wire        cpl_credit,

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    output wire [3:0]  phy_ce_n,
    output wire        phy_dout_valid,
    output wire [7:0]  phy_dout,
    output wire        phy_cle,
    output wire        phy_ale,
    output wire        phy_wr_n,
    output wire        phy_rd_req,
    output wire        phy_ddr,
    input  wire        phy_din_valid,
    input  wire [7:0]  phy_din,
    input  wire [3:0]  phy_rb_n
);

    // chains are stitched at scan insertion
    assign scan_out = 4'h0;

    // resets
    wire core_rst_n;
    wire ring_core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (scan_mode),
        .rst_n_out (ring_core_rst_n)
    );

    // ring node and committed timing
    wire [7:0]  t_ca;
    wire [7:0]  t_whr;
    wire [7:0]  t_rhw;
    wire [7:0]  t_adl;
    wire [7:0]  t_ccs;
    wire [7:0]  t_wb;
    wire [7:0]  t_cs;
    wire [9:0]  data_step;
    wire [19:0] window;
    wire [15:0] busy_timeout;
    wire [19:0] program_wait;

    chan_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_core_rst_n),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .t_ca           (t_ca),
        .t_whr          (t_whr),
        .t_rhw          (t_rhw),
        .t_adl          (t_adl),
        .t_ccs          (t_ccs),
        .t_wb           (t_wb),
        .t_cs           (t_cs),
        .data_step      (data_step),
        .window         (window),
        .busy_timeout   (busy_timeout),
        .program_wait   (program_wait),
        .timing_update  ()
    );

    // command intake and die queues
    wire [3:0]   push;
    wire [55:0]  push_entry;
    wire [3:0]   pop;
    wire         grant_initial;
    wire [3:0]   head_valid;
    wire [127:0] head_fields;
    wire [95:0]  head_rows;

    chan_cmd #(
        .DIE_QUEUE_DEPTH (DIE_QUEUE_DEPTH)
    ) u_cmd (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .cmd_valid        (cmd_valid),
        .cmd_data         (cmd_data),
        .cmd_credit_valid (cmd_credit_valid),
        .cmd_credit_die   (cmd_credit_die),
        .push             (push),
        .push_entry       (push_entry),
        .pop              (pop),
        .grant_initial    (grant_initial)
    );

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : die
            wire [55:0] head_entry;

            assign head_fields[32*q +: 32] = {head_entry[55:44], head_entry[19:0]};
            assign head_rows[24*q +: 24]   = head_entry[43:20];

            chan_die_queue #(
                .DEPTH (DIE_QUEUE_DEPTH),
                .WIDTH (56)
            ) u_queue (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .scan_en    (scan_en),
                .push       (push[q]),
                .push_entry (push_entry),
                .pop        (pop[q]),
                .head_valid (head_valid[q]),
                .head_entry (head_entry)
            );
        end
    endgenerate

    // scheduler and sequencer
    wire        seq_start;
    wire [2:0]  seq_op;
    wire [1:0]  seq_die;
    wire        seq_sdr;
    wire        seq_done;
    wire        seq_fail;
    wire        seq_timeout;
    wire [3:0]  die_ready;

    wire [1:0]  pb_free;
    wire [1:0]  pb_filled;
    wire        pb_rx_start;
    wire        pb_rx_index;
    wire [31:0] pb_rx_ctx;
    wire        pb_rx_valid;
    wire [7:0]  pb_rx_byte;
    wire        pb_rx_abort;
    wire        pb_prog_alloc;
    wire        pb_prog_index;
    wire [31:0] pb_prog_ctx;
    wire        pb_tx_start;
    wire        pb_tx_index;
    wire        pb_tx_ready;
    wire [7:0]  pb_tx_byte;
    wire        pb_tx_take;
    wire        pb_cpl_valid;
    wire [31:0] pb_cpl_data;
    wire        pb_cpl_ready;

    wire        ctl_cpl_valid;
    wire [31:0] ctl_cpl_data;
    wire        ctl_cpl_ready;
    wire        read_cpl_taken;
    wire [1:0]  read_cpl_die;

    chan_sched u_sched (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .head_valid     (head_valid),
        .head_fields    (head_fields),
        .pop            (pop),
        .grant_initial  (grant_initial),
        .seq_start      (seq_start),
        .seq_op         (seq_op),
        .seq_die        (seq_die),
        .seq_sdr        (seq_sdr),
        .seq_done       (seq_done),
        .seq_fail       (seq_fail),
        .seq_timeout    (seq_timeout),
        .die_ready      (die_ready),
        .phy_ce_n       (phy_ce_n),
        .phy_ddr        (phy_ddr),
        .pb_free        (pb_free),
        .pb_filled      (pb_filled),
        .pb_rx_start    (pb_rx_start),
        .pb_rx_index    (pb_rx_index),
        .pb_rx_ctx      (pb_rx_ctx),
        .pb_prog_alloc  (pb_prog_alloc),
        .pb_prog_index  (pb_prog_index),
        .pb_prog_ctx    (pb_prog_ctx),
        .pb_tx_start    (pb_tx_start),
        .pb_tx_index    (pb_tx_index),
        .ctl_cpl_valid  (ctl_cpl_valid),
        .ctl_cpl_data   (ctl_cpl_data),
        .ctl_cpl_ready  (ctl_cpl_ready),
        .read_cpl_taken (read_cpl_taken),
        .read_cpl_die   (read_cpl_die),
        .window         (window),
        .busy_timeout   (busy_timeout),
        .program_wait   (program_wait)
    );

    chan_seq u_seq (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .start          (seq_start),
        .start_op       (seq_op),
        .start_die      (seq_die),
        .start_sdr      (seq_sdr),
        .head_rows      (head_rows),
        .t_ca           (t_ca),
        .t_whr          (t_whr),
        .t_rhw          (t_rhw),
        .t_adl          (t_adl),
        .t_ccs          (t_ccs),
        .t_wb           (t_wb),
        .t_cs           (t_cs),
        .data_step      (data_step),
        .done           (seq_done),
        .done_fail      (seq_fail),
        .done_timeout   (seq_timeout),
        .die_ready      (die_ready),
        .phy_dout_valid (phy_dout_valid),
        .phy_dout       (phy_dout),
        .phy_cle        (phy_cle),
        .phy_ale        (phy_ale),
        .phy_wr_n       (phy_wr_n),
        .phy_rd_req     (phy_rd_req),
        .phy_din_valid  (phy_din_valid),
        .phy_din        (phy_din),
        .phy_rb_n       (phy_rb_n),
        .pb_rx_valid    (pb_rx_valid),
        .pb_rx_byte     (pb_rx_byte),
        .pb_rx_abort    (pb_rx_abort),
        .pb_tx_ready    (pb_tx_ready),
        .pb_tx_byte     (pb_tx_byte),
        .pb_tx_take     (pb_tx_take)
    );

    // page data path and buffers
    wire        page0_enable;
    wire        page0_write;
    wire [8:0]  page0_address;
    wire [63:0] page0_write_data;
    wire [63:0] page0_read_data;
    wire        page1_enable;
    wire        page1_write;
    wire [8:0]  page1_address;
    wire [63:0] page1_write_data;
    wire [63:0] page1_read_data;

    chan_page_buf u_page_buf (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .pb_free          (pb_free),
        .pb_rx_start      (pb_rx_start),
        .pb_rx_index      (pb_rx_index),
        .pb_rx_ctx        (pb_rx_ctx),
        .pb_rx_valid      (pb_rx_valid),
        .pb_rx_byte       (pb_rx_byte),
        .pb_rx_abort      (pb_rx_abort),
        .pb_prog_alloc    (pb_prog_alloc),
        .pb_prog_index    (pb_prog_index),
        .pb_prog_ctx      (pb_prog_ctx),
        .pb_filled        (pb_filled),
        .pb_tx_start      (pb_tx_start),
        .pb_tx_index      (pb_tx_index),
        .pb_tx_ready      (pb_tx_ready),
        .pb_tx_byte       (pb_tx_byte),
        .pb_tx_take       (pb_tx_take),
        .pb_cpl_valid     (pb_cpl_valid),
        .pb_cpl_data      (pb_cpl_data),
        .pb_cpl_ready     (pb_cpl_ready),
        .pb_die_draining  (),
        .page0_enable     (page0_enable),
        .page0_write      (page0_write),
        .page0_address    (page0_address),
        .page0_write_data (page0_write_data),
        .page0_read_data  (page0_read_data),
        .page1_enable     (page1_enable),
        .page1_write      (page1_write),
        .page1_address    (page1_address),
        .page1_write_data (page1_write_data),
        .page1_read_data  (page1_read_data),
        .rd_valid         (rd_valid),
        .rd_header        (rd_header),
        .rd_last          (rd_last),
        .rd_data          (rd_data),
        .rd_credit        (rd_credit),
        .wr_req_valid     (wr_req_valid),
        .wr_req_buffer    (wr_req_buffer),
        .wr_valid         (wr_valid),
        .wr_data          (wr_data)
    );

    sram_512x64 u_page0 (
        .clk        (clk),
        .enable     (page0_enable),
        .write      (page0_write),
        .address    (page0_address),
        .write_data (page0_write_data),
        .read_data  (page0_read_data)
    );

    sram_512x64 u_page1 (
        .clk        (clk),
        .enable     (page1_enable),
        .write      (page1_write),
        .address    (page1_address),
        .write_data (page1_write_data),
        .read_data  (page1_read_data)
    );

    // completions
    chan_cpl u_cpl (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cpl_valid      (cpl_valid),
        .cpl_data       (cpl_data),
        .cpl_credit     (cpl_credit),
        .pb_cpl_valid   (pb_cpl_valid),
        .pb_cpl_data    (pb_cpl_data),
        .pb_cpl_ready   (pb_cpl_ready),
        .ctl_cpl_valid  (ctl_cpl_valid),
        .ctl_cpl_data   (ctl_cpl_data),
        .ctl_cpl_ready  (ctl_cpl_ready),
        .read_cpl_taken (read_cpl_taken),
        .read_cpl_die   (read_cpl_die)
    );

endmodule
