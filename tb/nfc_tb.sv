`timescale 1ns/1ps

`include "nfc_params.vh"

class page_content;
    bit          erased = 1'b0;
    bit          from_die = 1'b0;
    int          channel = 0;
    int          die = 0;
    int          row = 0;
    int unsigned seed = 0;

    static function logic [63:0] pattern_word(int unsigned seed, int index);
        logic [63:0] mixed;
        mixed = {seed, 32'(index)} + 64'h9E37_79B9_7F4A_7C15;
        mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
        return mixed ^ (mixed >> 31);
    endfunction

    // word of the 4 KB data area, little-endian bytes
    function logic [63:0] word(int index);
        logic [63:0] value;
        if (erased)
            return {64{1'b1}};
        if (!from_die)
            return pattern_word(seed, index);
        for (int lane = 0; lane < 8; lane++)
            value[8 * lane +: 8] = nand_page::pattern_byte(channel, die, row, 8 * index + lane);
        return value;
    endfunction

    function string name();
        if (erased)
            return "erased page";
        if (from_die)
            return $sformatf("die pattern ch%0d die%0d row %06h", channel, die, row);
        return $sformatf("buffer pattern %08h", seed);
    endfunction
endclass

class op_record;
    logic [63:0] word = 64'd0;
    int          opcode = 0;
    int          channel = 0;
    int          die = 0;
    logic [7:0]  tag = 8'd0;
    int          row = 0;
    int          buffer = 0;
    page_content content = null;
    bit          may_fail = 1'b0;
    bit [7:0]    allowed = 8'd0;
    int          corrected = 0;
    int          failed_sectors = 0;
    int          sectors_written = 0;
    int          sectors_acked = 0;
    int          sectors_fetched = 0;
    int          raw_flips [$];
    longint      accepted_cycle = 0;
    longint      fetch_cycle = 0;
    longint      last_w_cycle = 0;
    longint      last_ack_cycle = 0;
endclass

class flip_list;
    int positions [$];
endclass

class ring_packet;
    int         length = 0;
    logic [7:0] bytes [8];
endclass

module nfc_tb;

    localparam int OK            = 0;
    localparam int CORRECTED     = 1;
    localparam int UNCORRECTABLE = 2;
    localparam int PROGRAM_FAIL  = 3;
    localparam int ERASE_FAIL    = 4;
    localparam int TIMEOUT       = 5;
    localparam int DIE_FAILED    = 6;
    localparam int BAD_OPCODE    = 7;

    localparam int OP_READ    = 0;
    localparam int OP_PROGRAM = 1;
    localparam int OP_ERASE   = 2;
    localparam int OP_BAD     = 3;

    // run selection
    string  test_name = "workload";
    string  stream = "random";
    int     seed_value = 1;
    int     reads_per_die = 0;
    int     page_cycles_max = 0;
    int     watchdog_us = 0;
    real    period_ns = 8.51;

    // clocks and resets
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic scan_mode = 1'b0;
    logic scan_pulse = 1'b0;
    wire  dut_rst_n = rst_n || scan_pulse;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.51;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial
        forever #20.0 ring_clk = ~ring_clk;

    longint cycle = 0;
    longint ring_cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge ring_clk)
        ring_cycle <= ring_cycle + 1;

    // design ports
    logic        desc_valid = 1'b0;
    wire         desc_ready;
    logic [63:0] desc_data = 64'd0;
    wire         cpl_valid;
    logic        cpl_ready = 1'b0;
    wire  [31:0] cpl_data;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = 8'd0;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    wire  [7:0]  scan_out;

    wire         m_axi_awvalid;
    wire         m_axi_awready;
    wire  [3:0]  m_axi_awid;
    wire  [31:0] m_axi_awaddr;
    wire  [7:0]  m_axi_awlen;
    wire  [2:0]  m_axi_awsize;
    wire  [1:0]  m_axi_awburst;
    wire  [3:0]  m_axi_awcache;
    wire  [2:0]  m_axi_awprot;
    wire         m_axi_wvalid;
    wire         m_axi_wready;
    wire  [63:0] m_axi_wdata;
    wire  [7:0]  m_axi_wstrb;
    wire         m_axi_wlast;
    wire         m_axi_bvalid;
    wire         m_axi_bready;
    wire  [3:0]  m_axi_bid;
    wire  [1:0]  m_axi_bresp;
    wire         m_axi_arvalid;
    wire         m_axi_arready;
    wire  [3:0]  m_axi_arid;
    wire  [31:0] m_axi_araddr;
    wire  [7:0]  m_axi_arlen;
    wire  [2:0]  m_axi_arsize;
    wire  [1:0]  m_axi_arburst;
    wire  [3:0]  m_axi_arcache;
    wire  [2:0]  m_axi_arprot;
    wire         m_axi_rvalid;
    wire         m_axi_rready;
    wire  [3:0]  m_axi_rid;
    wire  [63:0] m_axi_rdata;
    wire  [1:0]  m_axi_rresp;
    wire         m_axi_rlast;

    wire  [3:0]  phy_ce_n       [4];
    wire         phy_dout_valid [4];
    wire  [7:0]  phy_dout       [4];
    wire         phy_cle        [4];
    wire         phy_ale        [4];
    wire         phy_wr_n       [4];
    wire         phy_rd_req     [4];
    wire         phy_ddr        [4];
    wire         phy_din_valid  [4];
    wire  [7:0]  phy_din        [4];
    wire  [3:0]  phy_rb_n       [4];

    nfc dut (
        .clk             (clk),
        .rst_n           (dut_rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (1'b0),
        .scan_mode       (scan_mode),
        .scan_in         (8'd0),
        .scan_out        (scan_out),
        .desc_valid      (desc_valid),
        .desc_ready      (desc_ready),
        .desc_data       (desc_data),
        .cpl_valid       (cpl_valid),
        .cpl_ready       (cpl_ready),
        .cpl_data        (cpl_data),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .m_axi_awvalid   (m_axi_awvalid),
        .m_axi_awready   (m_axi_awready),
        .m_axi_awid      (m_axi_awid),
        .m_axi_awaddr    (m_axi_awaddr),
        .m_axi_awlen     (m_axi_awlen),
        .m_axi_awsize    (m_axi_awsize),
        .m_axi_awburst   (m_axi_awburst),
        .m_axi_awcache   (m_axi_awcache),
        .m_axi_awprot    (m_axi_awprot),
        .m_axi_wvalid    (m_axi_wvalid),
        .m_axi_wready    (m_axi_wready),
        .m_axi_wdata     (m_axi_wdata),
        .m_axi_wstrb     (m_axi_wstrb),
        .m_axi_wlast     (m_axi_wlast),
        .m_axi_bvalid    (m_axi_bvalid),
        .m_axi_bready    (m_axi_bready),
        .m_axi_bid       (m_axi_bid),
        .m_axi_bresp     (m_axi_bresp),
        .m_axi_arvalid   (m_axi_arvalid),
        .m_axi_arready   (m_axi_arready),
        .m_axi_arid      (m_axi_arid),
        .m_axi_araddr    (m_axi_araddr),
        .m_axi_arlen     (m_axi_arlen),
        .m_axi_arsize    (m_axi_arsize),
        .m_axi_arburst   (m_axi_arburst),
        .m_axi_arcache   (m_axi_arcache),
        .m_axi_arprot    (m_axi_arprot),
        .m_axi_rvalid    (m_axi_rvalid),
        .m_axi_rready    (m_axi_rready),
        .m_axi_rid       (m_axi_rid),
        .m_axi_rdata     (m_axi_rdata),
        .m_axi_rresp     (m_axi_rresp),
        .m_axi_rlast     (m_axi_rlast),
        .phy0_ce_n       (phy_ce_n[0]),
        .phy0_dout_valid (phy_dout_valid[0]),
        .phy0_dout       (phy_dout[0]),
        .phy0_cle        (phy_cle[0]),
        .phy0_ale        (phy_ale[0]),
        .phy0_wr_n       (phy_wr_n[0]),
        .phy0_rd_req     (phy_rd_req[0]),
        .phy0_ddr        (phy_ddr[0]),
        .phy0_din_valid  (phy_din_valid[0]),
        .phy0_din        (phy_din[0]),
        .phy0_rb_n       (phy_rb_n[0]),
        .phy1_ce_n       (phy_ce_n[1]),
        .phy1_dout_valid (phy_dout_valid[1]),
        .phy1_dout       (phy_dout[1]),
        .phy1_cle        (phy_cle[1]),
        .phy1_ale        (phy_ale[1]),
        .phy1_wr_n       (phy_wr_n[1]),
        .phy1_rd_req     (phy_rd_req[1]),
        .phy1_ddr        (phy_ddr[1]),
        .phy1_din_valid  (phy_din_valid[1]),
        .phy1_din        (phy_din[1]),
        .phy1_rb_n       (phy_rb_n[1]),
        .phy2_ce_n       (phy_ce_n[2]),
        .phy2_dout_valid (phy_dout_valid[2]),
        .phy2_dout       (phy_dout[2]),
        .phy2_cle        (phy_cle[2]),
        .phy2_ale        (phy_ale[2]),
        .phy2_wr_n       (phy_wr_n[2]),
        .phy2_rd_req     (phy_rd_req[2]),
        .phy2_ddr        (phy_ddr[2]),
        .phy2_din_valid  (phy_din_valid[2]),
        .phy2_din        (phy_din[2]),
        .phy2_rb_n       (phy_rb_n[2]),
        .phy3_ce_n       (phy_ce_n[3]),
        .phy3_dout_valid (phy_dout_valid[3]),
        .phy3_dout       (phy_dout[3]),
        .phy3_cle        (phy_cle[3]),
        .phy3_ale        (phy_ale[3]),
        .phy3_wr_n       (phy_wr_n[3]),
        .phy3_rd_req     (phy_rd_req[3]),
        .phy3_ddr        (phy_ddr[3]),
        .phy3_din_valid  (phy_din_valid[3]),
        .phy3_din        (phy_din[3]),
        .phy3_rb_n       (phy_rb_n[3])
    );

    axi_mem memory (
        .clk     (clk),
        .rst_n   (rst_n),
        .awvalid (m_axi_awvalid),
        .awready (m_axi_awready),
        .awid    (m_axi_awid),
        .awaddr  (m_axi_awaddr),
        .awlen   (m_axi_awlen),
        .awsize  (m_axi_awsize),
        .awburst (m_axi_awburst),
        .awcache (m_axi_awcache),
        .awprot  (m_axi_awprot),
        .wvalid  (m_axi_wvalid),
        .wready  (m_axi_wready),
        .wdata   (m_axi_wdata),
        .wstrb   (m_axi_wstrb),
        .wlast   (m_axi_wlast),
        .bvalid  (m_axi_bvalid),
        .bready  (m_axi_bready),
        .bid     (m_axi_bid),
        .bresp   (m_axi_bresp),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .arid    (m_axi_arid),
        .araddr  (m_axi_araddr),
        .arlen   (m_axi_arlen),
        .arsize  (m_axi_arsize),
        .arburst (m_axi_arburst),
        .arcache (m_axi_arcache),
        .arprot  (m_axi_arprot),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready),
        .rid     (m_axi_rid),
        .rdata   (m_axi_rdata),
        .rresp   (m_axi_rresp),
        .rlast   (m_axi_rlast)
    );

    // nand dies, four on each channel
    bit         busy_hold [16];
    int         expected_t_ca = 3;
    int         expected_t_ccs [4] = '{59, 59, 59, 59};
    int         expected_t_wb [4] = '{12, 12, 12, 12};
    int         expected_t_cs [4] = '{2, 2, 2, 2};
    int         expected_step [4] = '{851, 851, 851, 851};
    bit         program_fail [16];
    bit         erase_fail [16];
    int         drop_page_request [16];
    bit         drop_status_request [16];
    int         die_resets [16];
    int         die_errors [16];
    bit         die_ddr [16];
    int         die_observed_ca [16];
    bit         observed_clear = 1'b0;
    logic [7:0] die_flip_bits [16][$];
    int         die_flip_rows [16][$];
    int         die_flip_index [16][$];

    for (genvar channel = 0; channel < 4; channel++) begin : channel_slot
        wire       die_valid [4];
        wire [7:0] die_byte [4];
        wire [3:0] die_ready;

        for (genvar die = 0; die < 4; die++) begin : die_slot
            localparam int INDEX = 4 * channel + die;

            nand_die #(
                .CHANNEL (channel),
                .DIE     (die)
            ) model (
                .clk            (clk),
                .rst_n          (rst_n),
                .phy_ce_n       (phy_ce_n[channel]),
                .phy_dout_valid (phy_dout_valid[channel]),
                .phy_dout       (phy_dout[channel]),
                .phy_cle        (phy_cle[channel]),
                .phy_ale        (phy_ale[channel]),
                .phy_wr_n       (phy_wr_n[channel]),
                .phy_rd_req     (phy_rd_req[channel]),
                .phy_ddr        (phy_ddr[channel]),
                .din_valid      (die_valid[die]),
                .din            (die_byte[die]),
                .rb_n           (die_ready[die])
            );

            initial
                model.set_busy_times(25000.0, 50000.0, 100000.0, 5000.0, 1000.0);

            // knobs are mirrored each cycle, and queued bit flips are applied before any read can reach them
            always @(posedge clk) begin
                model.busy_held = busy_hold[INDEX];
                model.nv_ca = expected_t_ca;
                model.nv_ccs = expected_t_ccs[channel];
                model.nv_wb = expected_t_wb[channel];
                model.nv_cs = expected_t_cs[channel];
                model.nv_step = expected_step[channel];
                model.program_fails = program_fail[INDEX];
                model.erase_fails = erase_fail[INDEX];
                if (drop_page_request[INDEX] >= 0) begin
                    model.drop_page_at = drop_page_request[INDEX];
                    drop_page_request[INDEX] = -1;
                end
                if (drop_status_request[INDEX]) begin
                    model.drop_status = 1'b1;
                    drop_status_request[INDEX] = 1'b0;
                end
                if (observed_clear)
                    model.clear_observed();
                while (die_flip_rows[INDEX].size() > 0)
                    model.flip_bit(die_flip_rows[INDEX].pop_front(), die_flip_index[INDEX].pop_front(),
                                   int'(die_flip_bits[INDEX].pop_front()));
                die_errors[INDEX] = model.errors;
                die_ddr[INDEX] = model.mode_ddr;
                die_resets[INDEX] = model.resets;
                die_observed_ca[INDEX] = model.observed_ca;
            end
        end

        assign phy_din_valid[channel] = die_valid[0] | die_valid[1] | die_valid[2] | die_valid[3];
        assign phy_din[channel] = die_byte[0] | die_byte[1] | die_byte[2] | die_byte[3];
        assign phy_rb_n[channel] = die_ready;

        always @(posedge clk)
            if (rst_n && (int'(die_valid[0]) + int'(die_valid[1]) + int'(die_valid[2]) + int'(die_valid[3])) > 1)
                fail($sformatf("channel %0d: more than one die drives phy_din", channel));
    end

    // error reporting
    int errors = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors <= 40)
            $display("ERROR at %0.3f us (cycle %0d): %s", $realtime / 1000.0, cycle, text);
    endfunction

    // bench random numbers, apart from the memory's own
    longint unsigned random_state = 64'h1;

    function automatic int unsigned random_below(input int unsigned limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return (limit == 0) ? 0 : int'((random_state >> 11) % limit);
    endfunction

    // reference state
    op_record    send_queue [$];
    op_record    pending [16][$];
    op_record    read_into [int];
    op_record    program_from [int];
    op_record    write_order [4][$];
    op_record    w_owner [$];
    page_content flash [int];
    int          flash_flips [int];
    int          flash_failed [int];
    flip_list    flash_raw [int];
    page_content buffer_view [int];
    logic [7:0]  next_tag [16];
    int          next_buffer = 32'h100;
    int          accepted_total = 0;
    int          completed_total = 0;
    int          completed_status [16];
    int          corrected_total = 0;
    longint      last_progress_cycle = 0;
    longint      data_out_cycles [4][$];

    function automatic int flash_key(input int channel, input int die, input int row);
        return ((4 * channel + die) << 24) | (row & 32'hFF_FFFF);
    endfunction

    function automatic page_content flash_page(input int channel, input int die, input int row);
        page_content content;
        int key;
        key = flash_key(channel, die, row);
        if (flash.exists(key))
            return flash[key];
        content = new;
        content.from_die = 1'b1;
        content.channel = channel;
        content.die = die;
        content.row = row;
        return content;
    endfunction

    function automatic op_record new_op(input int opcode, input int channel, input int die, input int row,
                                        input int buffer);
        op_record op;
        int index;
        index = 4 * channel + die;
        op = new;
        op.opcode = opcode;
        op.channel = channel;
        op.die = die;
        op.tag = next_tag[index];
        next_tag[index] = next_tag[index] + 8'd1;
        op.row = row & 32'hFF_FFFF;
        op.buffer = buffer & 32'hF_FFFF;
        op.word = {2'(opcode), 2'(channel), 2'(die), op.tag, 6'd0, 24'(op.row), 20'(op.buffer)};
        op.corrected = 0;
        op.allowed = 8'd0;
        return op;
    endfunction

    function automatic int fresh_buffer();
        return next_buffer++;
    endfunction

    function automatic void forget_flips(input int key);
        flash_flips.delete(key);
        flash_failed.delete(key);
        flash_raw.delete(key);
    endfunction

    // a read of a page into a buffer of its own
    function automatic op_record queue_read(input int channel, input int die, input int row);
        op_record op;
        int flips;
        op = new_op(OP_READ, channel, die, row, fresh_buffer());
        op.content = flash_page(channel, die, row);
        flips = flash_flips.exists(flash_key(channel, die, row)) ? flash_flips[flash_key(channel, die, row)] : 0;
        op.corrected = flips;
        if (op.content.erased) begin
            op.failed_sectors = 8'hFF;
            op.allowed[UNCORRECTABLE] = 1'b1;
        end else if (flash_failed.exists(flash_key(channel, die, row))) begin
            op.failed_sectors = flash_failed[flash_key(channel, die, row)];
            op.raw_flips = flash_raw[flash_key(channel, die, row)].positions;
            op.allowed[UNCORRECTABLE] = 1'b1;
        end else begin
            op.allowed[flips == 0 ? OK : CORRECTED] = 1'b1;
        end
        buffer_view[op.buffer] = op.content;
        send_queue.push_back(op);
        return op;
    endfunction

    function automatic op_record queue_read_into(input int channel, input int die, input int row, input int buffer);
        op_record op;
        op = new_op(OP_READ, channel, die, row, buffer);
        op.content = flash_page(channel, die, row);
        op.allowed[OK] = 1'b1;
        buffer_view[buffer] = op.content;
        send_queue.push_back(op);
        return op;
    endfunction

    function automatic op_record queue_program(input int channel, input int die, input int row, input int buffer);
        op_record op;
        op = new_op(OP_PROGRAM, channel, die, row, buffer);
        if (!buffer_view.exists(buffer))
            fail($sformatf("bench: program from buffer %05h with no known content", buffer));
        op.content = buffer_view[buffer];
        op.allowed[OK] = 1'b1;
        flash[flash_key(channel, die, row)] = op.content;
        forget_flips(flash_key(channel, die, row));
        send_queue.push_back(op);
        return op;
    endfunction

    // the die model erases blocks of 64 pages
    function automatic op_record queue_erase(input int channel, input int die, input int row);
        op_record op;
        page_content content;
        op = new_op(OP_ERASE, channel, die, row, 0);
        op.allowed[OK] = 1'b1;
        content = new;
        content.erased = 1'b1;
        for (int page = row & ~63; page < (row & ~63) + 64; page++) begin
            flash[flash_key(channel, die, page)] = content;
            forget_flips(flash_key(channel, die, page));
        end
        send_queue.push_back(op);
        return op;
    endfunction

    // a program or erase that must end with the given status and leaves the flash as it was
    function automatic op_record queue_unchanged(input int opcode, input int channel, input int die, input int row,
                                                 input int buffer, input int status);
        op_record op;
        op = new_op(opcode, channel, die, row, buffer);
        op.allowed[status] = 1'b1;
        op.may_fail = 1'b1;
        send_queue.push_back(op);
        return op;
    endfunction

    function automatic op_record queue_bad(input int channel, input int die);
        op_record op;
        op = new_op(OP_BAD, channel, die, random_below(32'h100_0000), random_below(32'h10_0000));
        op.allowed[BAD_OPCODE] = 1'b1;
        send_queue.push_back(op);
        return op;
    endfunction

    function automatic void fill_buffer(input int buffer, input int unsigned seed);
        page_content content;
        content = new;
        content.from_die = 1'b0;
        content.seed = seed;
        for (int index = 0; index < 512; index++)
            memory.write_word(32'(buffer) * 32'd4096 + 32'(8 * index), content.word(index));
        buffer_view[buffer] = content;
    endfunction

    // bit errors stay in the stored page, in one sector's data and parity
    function automatic void inject_flips(input int channel, input int die, input int row, input int sector,
                                         input int count);
        int index;
        int key;
        bit used [int];
        index = 4 * channel + die;
        key = flash_key(channel, die, row);
        for (int flip = 0; flip < count; flip++) begin
            int position;
            int bit_index;
            do begin
                position = random_below(519);
                bit_index = (position == 518) ? 4 + random_below(4) : random_below(8);
            end while (used.exists(8 * position + bit_index));
            used[8 * position + bit_index] = 1'b1;
            die_flip_rows[index].push_back(row);
            die_flip_index[index].push_back(540 * sector + position);
            die_flip_bits[index].push_back(8'(bit_index));
        end
        flash_flips[key] = (flash_flips.exists(key) ? flash_flips[key] : 0) + count;
    endfunction

    // four errors on one bit of the corrected word, in four different words of a sector's data
    function automatic void inject_word_bit_flips(input int channel, input int die, input int row, input int sector,
                                                  input int word_bit);
        int index;
        int key;
        bit used [int];
        index = 4 * channel + die;
        key = flash_key(channel, die, row);
        for (int flip = 0; flip < 4; flip++) begin
            int word;
            do
                word = random_below(64);
            while (used.exists(word));
            used[word] = 1'b1;
            die_flip_rows[index].push_back(row);
            die_flip_index[index].push_back(540 * sector + 8 * word + word_bit / 8);
            die_flip_bits[index].push_back(8'(word_bit % 8));
        end
        flash_flips[key] = (flash_flips.exists(key) ? flash_flips[key] : 0) + 4;
    endfunction

    // more than four errors in the data bytes of one sector, which then reaches DRAM as read. Positions are data
    // bits of the sector, 8 * byte + bit.
    function automatic void inject_failing(input int channel, input int die, input int row, input int sector,
                                           input int positions [$]);
        int index;
        int key;
        index = 4 * channel + die;
        key = flash_key(channel, die, row);
        if (!flash_raw.exists(key))
            flash_raw[key] = new;
        foreach (positions[flip]) begin
            die_flip_rows[index].push_back(row);
            die_flip_index[index].push_back(540 * sector + positions[flip] / 8);
            die_flip_bits[index].push_back(8'(positions[flip] % 8));
            flash_raw[key].positions.push_back(8 * 512 * sector + positions[flip]);
        end
        flash_failed[key] = (flash_failed.exists(key) ? flash_failed[key] : 0) | (1 << sector);
    endfunction

    function automatic void inject_uncorrectable(input int channel, input int die, input int row, input int sector,
                                                 input int count);
        int positions [$];
        bit used [int];
        for (int flip = 0; flip < count; flip++) begin
            int position;
            do
                position = random_below(8 * 512);
            while (used.exists(position));
            used[position] = 1'b1;
            positions.push_back(position);
        end
        inject_failing(channel, die, row, sector, positions);
    endfunction

    // an error polynomial that is a multiple of the minimal polynomials of alpha and alpha^3 leaves S1 and S3 zero,
    // so the key equation finds a locator of more than four errors. Data bit 8k + b is the coefficient of
    // x^(4147 - 8k - (7 - b)).
    function automatic void inject_zero_syndromes(input int channel, input int die, input int row, input int sector,
                                                  input int shift);
        logic [52:0] pattern;
        int positions [$];
        pattern = nand_page::generator_of(2);
        for (int power = 0; power <= 26; power++)
            if (pattern[power]) begin
                int from_top;
                from_top = 4147 - (shift + power);
                positions.push_back(8 * (from_top / 8) + 7 - from_top % 8);
            end
        inject_failing(channel, die, row, sector, positions);
    endfunction

    // descriptor driver
    int     desc_gap_percent = 0;
    longint desc_stall_run = 0;
    longint desc_stall_longest = 0;

    always @(posedge clk) begin
        if (rst_n && desc_valid && desc_ready) begin
            op_record op;
            op = send_queue.pop_front();
            if (op.word !== desc_data)
                fail("bench: descriptor on the port is not the head of the send queue");
            pending[4 * op.channel + op.die].push_back(op);
            op.accepted_cycle = cycle;
            if (op.opcode == OP_READ)
                read_into[op.buffer] = op;
            if (op.opcode == OP_PROGRAM)
                program_from[op.buffer] = op;
            accepted_total++;
            last_progress_cycle = cycle;
        end

        if (rst_n && desc_valid && !desc_ready)
            desc_stall_run++;
        else
            desc_stall_run = 0;
        if (desc_stall_run > desc_stall_longest)
            desc_stall_longest = desc_stall_run;

        if (!rst_n) begin
            desc_valid <= 1'b0;
        end else if (!(desc_valid && !desc_ready)) begin
            if (send_queue.size() > 0 && random_below(100) >= desc_gap_percent) begin
                desc_valid <= 1'b1;
                desc_data <= send_queue[0].word;
            end else begin
                desc_valid <= 1'b0;
            end
        end
    end

    // completion checker
    int          cpl_stall_percent = 0;
    bit          cpl_hold_low = 1'b0;
    bit          cpl_take_one = 1'b0;
    logic        cpl_waiting = 1'b0;
    logic [31:0] cpl_held;

    function automatic void check_page(input op_record op);
        logic [31:0] base;
        int wrong;
        base = 32'(op.buffer) * 32'd4096;
        wrong = 0;
        for (int index = 0; index < 512; index++) begin
            logic [63:0] seen;
            logic [63:0] expected;
            seen = memory.read_word(base + 32'(8 * index));
            expected = op.content.word(index);
            foreach (op.raw_flips[flip])
                if (op.raw_flips[flip] / 64 == index)
                    expected[op.raw_flips[flip] % 64] = ~expected[op.raw_flips[flip] % 64];
            if (seen !== expected) begin
                if (wrong == 0)
                    fail($sformatf("read tag %02h ch%0d die%0d row %06h: DRAM word %0d at %08h is %016h, expected %016h (%s)",
                                   op.tag, op.channel, op.die, op.row, index, base + 32'(8 * index), seen, expected,
                                   op.content.name()));
                wrong++;
            end
        end
        if (wrong > 1)
            fail($sformatf("read tag %02h: %0d of 512 DRAM words wrong", op.tag, wrong));
    endfunction

    function automatic void take_completion(input logic [31:0] word);
        op_record op;
        int channel;
        int die;
        int status;
        int corrected;
        int failed_sectors;
        channel = word[23:22];
        die = word[21:20];
        status = word[19:16];
        corrected = word[15:8];
        failed_sectors = word[7:0];
        completed_total++;
        completed_status[status]++;
        corrected_total += corrected;
        last_progress_cycle = cycle;
        if (pending[4 * channel + die].size() == 0) begin
            fail($sformatf("completion %08h for ch%0d die%0d, which has nothing outstanding", word, channel, die));
            return;
        end
        op = pending[4 * channel + die].pop_front();
        if (op.tag !== word[31:24]) begin
            fail($sformatf("completion %08h for ch%0d die%0d carries tag %02h, the oldest outstanding is tag %02h",
                           word, channel, die, word[31:24], op.tag));
            return;
        end
        if (!op.allowed[status])
            fail($sformatf("completion %08h (opcode %0d ch%0d die%0d row %06h): status %0d, allowed %08b",
                           word, op.opcode, channel, die, op.row, status, op.allowed));
        if (op.opcode == OP_READ && (status == OK || status == CORRECTED || status == UNCORRECTABLE)) begin
            if (corrected != op.corrected || failed_sectors != op.failed_sectors)
                fail($sformatf("read tag %02h ch%0d die%0d: corrected %0d failed %02h, expected %0d and %02h",
                               op.tag, channel, die, corrected, failed_sectors, op.corrected, op.failed_sectors));
            if (op.sectors_acked != 8)
                fail($sformatf("read tag %02h completed with %0d of 8 write responses", op.tag, op.sectors_acked));
            else if (op.last_ack_cycle - op.last_w_cycle > 100 && cycle - op.last_ack_cycle < 200)
                held_completions++;
            check_page(op);
        end else begin
            if (corrected != 0 || failed_sectors != 0)
                fail($sformatf("completion %08h: corrected and failed_sectors must be zero here", word));
            if (op.opcode == OP_READ && op.sectors_written != 0)
                fail($sformatf("read tag %02h with status %0d wrote %0d sectors to DRAM", op.tag, status,
                               op.sectors_written));
        end
        if (op.opcode == OP_PROGRAM && (status == OK || status == PROGRAM_FAIL) && op.sectors_fetched != 8)
            fail($sformatf("program tag %02h completed after fetching %0d of 8 bursts", op.tag, op.sectors_fetched));
        if (op.opcode == OP_READ && read_into.exists(op.buffer) && read_into[op.buffer] == op)
            read_into.delete(op.buffer);
        if (op.opcode == OP_PROGRAM && program_from.exists(op.buffer) && program_from[op.buffer] == op)
            program_from.delete(op.buffer);
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            if (cpl_waiting && (cpl_valid !== 1'b1 || cpl_data !== cpl_held))
                fail("cpl_valid dropped or cpl_data changed before the completion was taken");
            if (cpl_valid && cpl_ready)
                take_completion(cpl_data);
            cpl_waiting <= cpl_valid && !cpl_ready;
        end else begin
            cpl_waiting <= 1'b0;
        end
        cpl_held <= cpl_data;
        cpl_ready <= (!cpl_hold_low || cpl_take_one) && random_below(100) >= cpl_stall_percent;
        cpl_take_one = 1'b0;
    end

    // no transfer while the core is in reset
    longint core_reset_cycles = 0;
    longint core_release_cycle = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_reset_cycles++;
            if (core_reset_cycles > 2 && !dut_rst_n && (desc_ready !== 1'b0 || cpl_valid !== 1'b0))
                fail($sformatf("desc_ready %b cpl_valid %b during rst_n", desc_ready, cpl_valid));
        end else begin
            if (core_reset_cycles > 0)
                core_release_cycle = cycle;
            core_reset_cycles = 0;
            if (cycle - core_release_cycle < 2 && desc_ready !== 1'b0)
                fail("desc_ready high in the first two cycles after rst_n release");
        end
    end

    // AXI traffic against the outstanding operations
    always @(posedge clk) begin
        if (rst_n) begin
            if (m_axi_awvalid && m_axi_awready) begin
                int buffer;
                int sector;
                buffer = int'(m_axi_awaddr[31:12]);
                sector = int'(m_axi_awaddr[11:9]);
                if (!read_into.exists(buffer)) begin
                    fail($sformatf("AW to %08h, which no outstanding read owns", m_axi_awaddr));
                end else begin
                    op_record op;
                    op = read_into[buffer];
                    if (int'(m_axi_awid[1:0]) != op.channel)
                        fail($sformatf("AW to %08h with id %0h, the read is on channel %0d", m_axi_awaddr, m_axi_awid,
                                       op.channel));
                    if (sector != op.sectors_written)
                        fail($sformatf("AW to %08h: sector %0d, expected sector %0d", m_axi_awaddr, sector,
                                       op.sectors_written));
                    op.sectors_written++;
                    write_order[m_axi_awid[1:0]].push_back(op);
                    w_owner.push_back(op);
                end
            end

            if (m_axi_bvalid && m_axi_bready) begin
                if (write_order[m_axi_bid[1:0]].size() == 0) begin
                    fail($sformatf("write response for id %0h with no burst outstanding", m_axi_bid));
                end else begin
                    op_record acked;
                    acked = write_order[m_axi_bid[1:0]].pop_front();
                    acked.sectors_acked++;
                    acked.last_ack_cycle = cycle;
                end
            end

            if (m_axi_wvalid && m_axi_wready && m_axi_wlast && w_owner.size() > 0) begin
                op_record written;
                written = w_owner.pop_front();
                written.last_w_cycle = cycle;
            end

            if (m_axi_arvalid && m_axi_arready) begin
                int buffer;
                int sector;
                buffer = int'(m_axi_araddr[31:12]);
                sector = int'(m_axi_araddr[11:9]);
                if (!program_from.exists(buffer)) begin
                    fail($sformatf("AR from %08h, which no outstanding program owns", m_axi_araddr));
                end else begin
                    op_record op;
                    op = program_from[buffer];
                    if (int'(m_axi_arid[1:0]) != op.channel)
                        fail($sformatf("AR from %08h with id %0h, the program is on channel %0d", m_axi_araddr,
                                       m_axi_arid, op.channel));
                    if (sector != op.sectors_fetched)
                        fail($sformatf("AR from %08h: sector %0d, expected sector %0d", m_axi_araddr, sector,
                                       op.sectors_fetched));
                    if (op.sectors_fetched == 0)
                        op.fetch_cycle = cycle;
                    op.sectors_fetched++;

                    // earlier reads of the same die must have every write response back
                    for (int position = 0; position < pending[4 * op.channel + op.die].size(); position++) begin
                        op_record earlier;
                        earlier = pending[4 * op.channel + op.die][position];
                        if (earlier == op)
                            break;
                        if (earlier.opcode == OP_READ && (earlier.sectors_acked != earlier.sectors_written ||
                                                          (!earlier.may_fail && earlier.sectors_acked != 8)))
                            fail($sformatf("AR for program tag %02h while the earlier read tag %02h of its die has %0d of 8 write responses",
                                           op.tag, earlier.tag, earlier.sectors_acked));
                        if (op.sectors_fetched == 1 && earlier.opcode == OP_READ && earlier.sectors_acked == 8 &&
                            earlier.last_ack_cycle - earlier.last_w_cycle > 100 && cycle - earlier.last_ack_cycle < 200)
                            held_fetches++;
                    end
                end
            end
        end
    end

    // fetches and completions that followed a write response which came over 100 cycles after the last W beat
    int held_fetches = 0;
    int held_completions = 0;

    // phy bus checks the die models do not make, and a trace of command and address bytes
    int         trace_channels = 0;
    logic [3:0] rb_previous [4];
    longint     last_read_request [4];

    // array reads, data-outs, programs and set features in bus order, as {command, die}, with their cycles
    logic [9:0] command_log [4][$];
    longint     command_cycle [4][$];

    function automatic logic [1:0] selected_die(input logic [3:0] ce_n);
        for (int die = 0; die < 4; die++)
            if (!ce_n[die])
                return 2'(die);
        return 2'd0;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            for (int channel = 0; channel < 4; channel++) begin
                if (phy_dout_valid[channel] && phy_cle[channel] && phy_ale[channel])
                    fail($sformatf("channel %0d: phy_cle and phy_ale both high", channel));
                if (trace_channels[channel] && ((phy_dout_valid[channel] && (phy_cle[channel] || phy_ale[channel])) ||
                                                phy_rb_n[channel] != rb_previous[channel]))
                    $display("phy%0d cycle %0d: ce_n %04b rb_n %04b ddr %b %s %02h", channel, cycle, phy_ce_n[channel],
                             phy_rb_n[channel], phy_ddr[channel],
                             !phy_dout_valid[channel] ? "--" : phy_cle[channel] ? "cmd" : "addr", phy_dout[channel]);
                rb_previous[channel] = phy_rb_n[channel];
                if (phy_rd_req[channel])
                    last_read_request[channel] = cycle;
                if (phy_dout_valid[channel] && phy_cle[channel] && phy_dout[channel] == 8'h05)
                    data_out_cycles[channel].push_back(cycle);
                if (phy_dout_valid[channel] && phy_cle[channel] &&
                    (phy_dout[channel] == 8'h00 || phy_dout[channel] == 8'h05 || phy_dout[channel] == 8'h80 ||
                     phy_dout[channel] == 8'hEF)) begin
                    command_log[channel].push_back({phy_dout[channel], selected_die(phy_ce_n[channel])});
                    command_cycle[channel].push_back(cycle);
                end
            end
        end
    end

    // register ring master
    ring_packet ring_received [$];
    ring_packet ring_current;
    longint     ring_reset_cycles = 0;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_reset_cycles++;
            if (ring_reset_cycles > 1 && ring_out_valid !== 1'b0)
                fail("ring_out_valid high during ring_rst_n");
            ring_current = null;
        end else begin
            ring_reset_cycles = 0;
            if (ring_out_valid) begin
                if (ring_current == null) begin
                    ring_current = new;
                    ring_current.length = 0;
                end
                if (ring_current.length < 8)
                    ring_current.bytes[ring_current.length] = ring_out_data;
                ring_current.length++;
            end else if (ring_current != null) begin
                ring_received.push_back(ring_current);
                ring_current = null;
            end
        end
    end

    // the ring inputs change on the falling edge
    task automatic ring_send(input logic [7:0] bytes [6]);
        for (int index = 0; index < 6; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = bytes[index];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
    endtask

    function automatic void ring_bytes(input int hop, input bit write, input int address, input logic [31:0] data,
                                       output logic [7:0] bytes [6]);
        bytes[0] = {1'b0, 7'(hop)};
        bytes[1] = {write, 7'(address)};
        bytes[2] = data[7:0];
        bytes[3] = data[15:8];
        bytes[4] = data[23:16];
        bytes[5] = data[31:24];
    endfunction

    task automatic ring_wait(output ring_packet packet, input int ring_cycles);
        packet = null;
        for (int wait_cycles = 0; wait_cycles < ring_cycles && ring_received.size() == 0; wait_cycles++)
            @(posedge ring_clk);
        if (ring_received.size() > 0)
            packet = ring_received.pop_front();
    endtask

    task automatic ring_access(input int hop, input bit write, input int address, input logic [31:0] data,
                               output bit taken, output logic [31:0] value);
        logic [7:0] bytes [6];
        ring_packet packet;
        if (ring_received.size() != 0)
            fail($sformatf("%0d ring packets came back unasked", ring_received.size()));
        ring_received.delete();
        ring_bytes(hop, write, address, data, bytes);
        ring_send(bytes);
        ring_wait(packet, 64);
        taken = 1'b0;
        value = 32'd0;
        if (packet == null) begin
            fail($sformatf("ring packet to hop %0d address %02h did not come back", hop, address));
            return;
        end
        if (packet.length != 6)
            fail($sformatf("ring packet to hop %0d came back with %0d bytes", hop, packet.length));
        if (packet.bytes[1] !== bytes[1])
            fail($sformatf("ring packet to hop %0d: byte 1 came back as %02h, sent %02h", hop, packet.bytes[1], bytes[1]));
        taken = packet.bytes[0][7];
        value = {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]};
        if (write && value !== data)
            fail($sformatf("ring write to hop %0d address %02h: data came back as %08h, sent %08h", hop, address, value,
                           data));
    endtask

    task automatic ring_write(input int hop, input int address, input logic [31:0] data);
        bit taken;
        logic [31:0] value;
        ring_access(hop, 1'b1, address, data, taken, value);
        if (!taken)
            fail($sformatf("ring write to hop %0d address %02h was not taken", hop, address));
    endtask

    task automatic ring_read(input int hop, input int address, output logic [31:0] value);
        bit taken;
        ring_access(hop, 1'b0, address, 32'd0, taken, value);
        if (!taken)
            fail($sformatf("ring read of hop %0d address %02h was not taken", hop, address));
    endtask

    task automatic ring_commit(input int hop);
        logic [31:0] value;
        ring_write(hop, 7, 32'd1);
        for (int poll = 0; poll < 20; poll++) begin
            ring_read(hop, 7, value);
            if (!value[0])
                return;
        end
        fail($sformatf("COMMIT of hop %0d stays busy", hop));
    endtask

    task automatic ring_expect(input int hop, input int address, input logic [31:0] expected);
        logic [31:0] value;
        ring_read(hop, address, value);
        if (value !== expected)
            fail($sformatf("ring hop %0d address %02h reads %08h, expected %08h", hop, address, value, expected));
    endtask

    // every node answers with its ID, and a packet past the last node comes back untaken
    task automatic ring_identify();
        bit taken;
        logic [31:0] value;
        ring_expect(0, 0, 32'h4E43_0001);
        for (int hop = 1; hop <= 4; hop++)
            ring_expect(hop, 0, 32'h4E43_0101);
        ring_access(5, 1'b0, 0, 32'h5A5A_5A5A, taken, value);
        if (taken || value !== 32'h5A5A_5A5A)
            fail($sformatf("ring packet to hop 5 came back taken %b data %08h", taken, value));
    endtask

    // waits
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic int outstanding();
        int count;
        count = send_queue.size();
        foreach (pending[index])
            count += pending[index].size();
        return count;
    endfunction

    task automatic wait_all_done();
        while (outstanding() > 0)
            @(posedge clk);
        wait_cycles(4);
    endtask

    // Scan mode takes every reset straight from its pin, so a pulse at the pin before the first clock edge
    // must clear every valid of the core, and with nothing queued the AXI4 and completion ports stay idle.
    // Only the pin of the dut is pulsed, because the models need a clock edge in reset to start.
    task automatic scan_reset_without_clock();
        scan_mode = 1'b1;
        #(period_ns * 0.1);
        scan_pulse = 1'b1;
        #(period_ns * 0.1);
        scan_pulse = 1'b0;
        #(period_ns * 0.1);
        scan_pulse = 1'b1;
        for (int cycle_count = 1; cycle_count <= 3; cycle_count++) begin
            @(posedge clk);
            if (m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1 || m_axi_arvalid === 1'b1 || cpl_valid === 1'b1)
                fail($sformatf("cycle %0d after a reset in scan mode with no clock: aw %b w %b ar %b cpl %b",
                               cycle_count, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, cpl_valid));
        end
        @(negedge clk);
        scan_pulse = 1'b0;
        scan_mode = 1'b0;
    endtask

    // power-on start of both domains
    task automatic start_up();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        ring_identify();
    endtask

    // core reset alone: what was outstanding is lost, and a read is offered in the first cycle after release
    task automatic core_reset(input int cycles);
        op_record first;
        int index;
        int reading;
        #(period_ns * real'(random_below(90) + 5) / 100.0);
        reading = 0;
        for (int channel = 0; channel < 4; channel++)
            if (cycle - last_read_request[channel] < 8)
                reading++;
        $display("rst_n at cycle %0d: %0d descriptors outstanding, %0d channels reading a page, %0d write bursts open",
                 cycle, outstanding(), reading, memory.open_writes.size());
        rst_n = 1'b0;
        desc_valid = 1'b0;
        foreach (pending[index])
            pending[index].delete();
        read_into.delete();
        program_from.delete();
        foreach (write_order[channel])
            write_order[channel].delete();
        w_owner.delete();

        // scan mode takes the synchronizers out of the reset path, so the core stays in reset
        wait_cycles(2);
        scan_mode = 1'b1;
        wait_cycles(cycles);
        scan_mode = 1'b0;
        wait_cycles(2);
        index = random_below(16);
        first = queue_read(index / 4, index % 4, stream_row(index, 0));
        void'(send_queue.pop_back());
        send_queue.push_front(first);
        @(negedge clk);
        rst_n = 1'b1;
        desc_valid = 1'b1;
        desc_data = send_queue[0].word;
    endtask

    // steady-state cycles per page of one channel, from the starts of its data-outs (05h) with the first two left out
    function automatic int page_cycles_of(input int channel);
        int count;
        count = data_out_cycles[channel].size();
        if (count < 6)
            return -1;
        return int'((data_out_cycles[channel][count - 1] - data_out_cycles[channel][2]) / (count - 3));
    endfunction

    function automatic void report_page_cycles(input string figure);
        int worst;
        worst = 0;
        for (int channel = 0; channel < 4; channel++) begin
            int value;
            value = page_cycles_of(channel);
            $display("channel %0d: %0d pages, %0d cycles per page in steady state", channel,
                     data_out_cycles[channel].size(), value);
            if (value < 0)
                fail($sformatf("channel %0d moved too few pages to measure", channel));
            else if (value > worst)
                worst = value;
        end
        $display("FIGURE %s %0d", figure, worst);
        if (page_cycles_max > 0 && worst > page_cycles_max)
            fail($sformatf("%s %0d is over %0d", figure, worst, page_cycles_max));
    endfunction

    function automatic void configure_memory(input int ready_stall, input int read_gap, input int b_delay,
                                             input int r_delay, input int holds);
        memory.aw_stall_percent = ready_stall;
        memory.w_stall_percent = ready_stall;
        memory.ar_stall_percent = ready_stall;
        memory.r_gap_percent = read_gap;
        memory.b_delay_max = b_delay;
        memory.r_delay_max = r_delay;
        memory.hold_per_10000 = holds;
        memory.hold_cycles = 64;
    endfunction

    function automatic void shuffle(ref int items [$]);
        for (int index = items.size() - 1; index > 0; index--) begin
            int other;
            int held;
            other = random_below(index + 1);
            held = items[index];
            items[index] = items[other];
            items[other] = held;
        end
    endfunction

    // descriptor streams of reads spread over the 16 dies, four rows a die
    function automatic int stream_row(input int index, input int choice);
        return ((index << 16) | (choice << 7) | (37 * choice + index)) & 32'hFF_FFFF;
    endfunction

    // every die reads its four rows in turn, so a stream of four reads a die reaches each of them
    function automatic void queue_read_stream(input int per_die, input bit runs_of_four, input bit [15:0] dies);
        int order [$];
        int turn [16];
        if (runs_of_four) begin
            int groups [$];
            for (int index = 0; index < 16; index++)
                if (dies[index])
                    for (int group = 0; group < (per_die + 3) / 4; group++)
                        groups.push_back(index);
            shuffle(groups);
            foreach (groups[g])
                for (int repeat_index = 0; repeat_index < 4; repeat_index++)
                    order.push_back(groups[g]);
        end else begin
            for (int index = 0; index < 16; index++)
                if (dies[index])
                    for (int count = 0; count < per_die; count++)
                        order.push_back(index);
            shuffle(order);
        end
        foreach (turn[index])
            turn[index] = index;
        foreach (order[position]) begin
            int index;
            index = order[position];
            void'(queue_read(index / 4, index % 4, stream_row(index, turn[index] % 4)));
            turn[index]++;
        end
    endfunction

    // three of the four rows of each die get up to four errors in each sector; on every channel the first 64 of
    // these sectors carry four errors on one bit of the word, stepping through all 64 bits of the correction
    function automatic void inject_stream_flips(input bit [15:0] dies);
        for (int index = 0; index < 16; index++)
            if (dies[index])
                for (int choice = 1; choice < 4; choice++)
                    for (int sector = 0; sector < 8; sector++) begin
                        int slot;
                        slot = 24 * (index % 4) + 8 * (choice - 1) + sector;
                        if (slot < 64)
                            inject_word_bit_flips(index / 4, index % 4, stream_row(index, choice), sector,
                                                  (slot + 8 * (index / 4)) % 64);
                        else
                            inject_flips(index / 4, index % 4, stream_row(index, choice), sector,
                                         random_below(8) < 3 ? 0 : 1 + random_below(4));
                    end
    endfunction

    // runs
    task automatic run_workload(input bit runs_of_four);
        configure_memory(10, 10, 16, 16, 5);
        cpl_stall_percent = 10;
        start_up();
        inject_stream_flips(16'hFFFF);
        queue_read_stream(reads_per_die > 0 ? reads_per_die : 4, runs_of_four, 16'hFFFF);
        wait_all_done();
        report_page_cycles("page_cycles");
    endtask

    task automatic run_stalls();
        configure_memory(30, 30, 64, 64, 40);
        cpl_stall_percent = 30;
        desc_gap_percent = 20;
        start_up();
        queue_read_stream(reads_per_die > 0 ? reads_per_die : 2, 1'b0, 16'hFFFF);
        wait_all_done();
        $display("AW stalled %0d cycles, W stalled %0d cycles, %0d writes open at most",
                 memory.aw_stall_cycles, memory.w_stall_cycles, memory.most_writes_open);
        report_page_cycles("stalled_page_cycles");
    endtask

    // copies on one die (read A into X, program B from X, read B back) while the last bursts of pages are held in
    // WREADY for up to 400 cycles and write responses come up to 400 cycles late, so that a program fetch or a
    // completion that does not wait for the write responses finds the old buffer contents. The memory raises
    // awready only after the burst's first wvalid, which deadlocks a merge that waits for awready.
    task automatic run_ordering();
        int copy_buffer;
        int rounds;
        configure_memory(15, 10, 400, 32, 10);
        memory.aw_hold_per_10000 = 60;
        memory.aw_waits_for_w = 1'b1;
        memory.w_hold_percent = 70;
        memory.w_hold_max = 400;
        memory.w_hold_sectors = 8'hC0;
        cpl_stall_percent = 10;
        start_up();
        rounds = reads_per_die > 0 ? reads_per_die : 2;
        for (int round = 0; round < rounds; round++) begin
            for (int channel = 0; channel < 4; channel++) begin
                int die;
                die = (channel + round) % 4;
                copy_buffer = fresh_buffer();
                void'(queue_read_into(channel, die, 32'h00_1000 + 64 * round + channel, copy_buffer));
                void'(queue_program(channel, die, 32'h00_1020 + 64 * round + channel, copy_buffer));
                void'(queue_read_into(channel, die, 32'h00_1020 + 64 * round + channel, fresh_buffer()));
            end
        end
        wait_all_done();
        $display("%0d W bursts held for %0d cycles in all, AW stalled %0d cycles, %0d writes open at most",
                 memory.w_bursts_held, memory.w_hold_cycles, memory.aw_stall_cycles, memory.most_writes_open);
        $display("%0d program fetches and %0d completions followed a late write response closely", held_fetches,
                 held_completions);
        if (held_fetches == 0 || held_completions == 0)
            fail("no program fetch or no completion was seen waiting for a late write response");
    endtask

    // rst_n alone in the middle of a W burst, during a long WREADY hold, while an AW waits for AWREADY and in the
    // middle of an R burst of a program fetch; each time a read is offered in the first cycle after release
    task automatic run_reset_bursts();
        int buffer;
        configure_memory(10, 10, 64, 16, 5);
        memory.w_hold_percent = 30;
        memory.w_hold_max = 300;
        cpl_stall_percent = 10;
        start_up();

        for (int point = 0; point < 4; point++) begin
            longint start;
            bit reached;
            if (point == 2)
                memory.aw_hold_per_10000 = 200;
            queue_read_stream(1, 1'b0, 16'h8421);
            if (point == 3)
                for (int channel = 0; channel < 4; channel++) begin
                    buffer = fresh_buffer();
                    fill_buffer(buffer, 32'h7E5E_0000 + channel);
                    void'(queue_program(channel, 3 - channel, 32'h00_1400 + channel, buffer));
                end
            start = cycle;
            reached = 1'b0;
            while (!reached && cycle - start < 200000) begin
                @(posedge clk);
                case (point)
                    0: reached = m_axi_wvalid && memory.w_beat >= 8 && memory.w_beat <= 56;
                    1: reached = m_axi_wvalid && memory.w_hold_left > 40;
                    2: reached = m_axi_awvalid && !m_axi_awready && memory.aw_hold_left > 8;
                    default: begin
                        foreach (memory.open_reads[index])
                            if (memory.open_reads[index].beat >= 8 && memory.open_reads[index].beat <= 56)
                                reached = 1'b1;
                    end
                endcase
            end
            if (!reached)
                fail($sformatf("reset point %0d was never reached", point));
            memory.aw_hold_per_10000 = 0;

            // the pages of abandoned programs are unknown, so they are never read again
            core_reset(20 + random_below(20));
            wait_all_done();
        end
        check_dies_ddr("after rst_n alone in mid-burst");
    endtask

    // AXI_ATTR layout: awcache 3:0, arcache 7:4, awprot 10:8, arprot 14:12
    function automatic void expect_attributes(input logic [31:0] value);
        memory.awcache_expected = value[3:0];
        memory.arcache_expected = value[7:4];
        memory.awprot_expected = value[10:8];
        memory.arprot_expected = value[14:12];
    endfunction

    task automatic run_program();
        int buffers [8];
        int rows [8];
        int copy_buffer;
        int copy_back;
        configure_memory(15, 15, 48, 32, 10);
        cpl_stall_percent = 10;
        desc_gap_percent = 10;
        start_up();

        // attributes written but not committed leave the bursts as they were
        ring_write(0, 1, 32'h0000_127F);
        ring_expect(0, 1, 32'h0000_127F);

        // programs on two dies of each channel, and on each channel an erase and a program in the erased block
        for (int index = 0; index < 8; index++) begin
            buffers[index] = fresh_buffer();
            rows[index] = 32'h00_0200 + 32'h41 * index;
            fill_buffer(buffers[index], 32'hC0DE_0000 + index);
            void'(queue_program(index / 2, 2 * (index % 2), rows[index], buffers[index]));
        end
        for (int channel = 0; channel < 4; channel++) begin
            int buffer;
            buffer = fresh_buffer();
            fill_buffer(buffer, 32'hE4A5_0000 + channel);
            void'(queue_erase(channel, 3 - channel, 32'h00_0400 + 64 * channel));
            void'(queue_program(channel, 3 - channel, 32'h00_0401 + 64 * channel, buffer));
        end

        // an erase on every other die, next to the programs
        for (int index = 0; index < 16; index++)
            if (index % 4 != 3 - index / 4)
                void'(queue_erase(index / 4, index % 4, 32'h00_0800 + 64 * index));
        wait_all_done();

        // committed attributes on every burst from here on
        ring_commit(0);
        expect_attributes(32'h0000_127F);

        // programmed pages read back, and erased pages read as uncorrectable
        for (int index = 0; index < 8; index++)
            void'(queue_read(index / 2, 2 * (index % 2), rows[index]));
        for (int channel = 0; channel < 4; channel++) begin
            void'(queue_read(channel, 3 - channel, 32'h00_0401 + 64 * channel));
            void'(queue_read(channel, 3 - channel, 32'h00_0402 + 64 * channel));
        end
        wait_all_done();

        // copy on one die: read P into X, program Q from X, read Q back
        memory.b_delay_max = 300;
        memory.hold_per_10000 = 60;
        copy_buffer = fresh_buffer();
        copy_back = fresh_buffer();
        void'(queue_read_into(3, 1, 32'h00_0123, copy_buffer));
        void'(queue_program(3, 1, 32'h00_0345, copy_buffer));
        void'(queue_read_into(3, 1, 32'h00_0345, copy_back));
        wait_all_done();
    endtask

    // address payloads while AWREADY and ARREADY are held low
    bit          watch_address = 1'b0;
    logic [55:0] aw_presented;
    logic [55:0] ar_presented;
    int          aw_changed_cycles = 0;
    int          ar_changed_cycles = 0;

    wire  [55:0] aw_payload = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache,
                               m_axi_awprot};
    wire  [55:0] ar_payload = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache,
                               m_axi_arprot};

    function automatic string payload_text(input logic [55:0] payload);
        return $sformatf("id %0h addr %08h len %0d size %0d burst %0d cache %0h prot %0h", payload[55:52],
                         payload[51:20], payload[19:12], payload[11:9], payload[8:7], payload[6:3], payload[2:0]);
    endfunction

    always @(posedge clk)
        if (rst_n && watch_address) begin
            if (m_axi_awvalid !== 1'b1 || aw_payload !== aw_presented) begin
                if (aw_changed_cycles == 0)
                    fail($sformatf("AW changed while awready was low: awvalid %b, %s; presented as %s", m_axi_awvalid,
                                   payload_text(aw_payload), payload_text(aw_presented)));
                aw_changed_cycles++;
            end
            if (m_axi_arvalid !== 1'b1 || ar_payload !== ar_presented) begin
                if (ar_changed_cycles == 0)
                    fail($sformatf("AR changed while arready was low: arvalid %b, %s; presented as %s", m_axi_arvalid,
                                   payload_text(ar_payload), payload_text(ar_presented)));
                ar_changed_cycles++;
            end
        end

    // Each round holds a program's first fetch and a read's first write burst at the port, and commits AXI_ATTR
    // values whose four fields all differ from the last ones while both wait. The held requests must keep every
    // field, and the next round's requests must carry the values committed.
    task automatic run_attr_hold();
        logic [31:0] values [3] = '{32'h0000_526C, 32'h0000_77FF, 32'h0000_0000};
        logic [31:0] committed;
        int          buffer;
        longint      held_from;
        configure_memory(0, 0, 16, 16, 0);
        start_up();
        committed = 32'h0000_0033;

        for (int round = 0; round <= 3; round++) begin
            memory.hold_address = 1'b1;
            wait_cycles(2);

            // a program on one channel and a read on the next
            buffer = fresh_buffer();
            fill_buffer(buffer, 32'hA77B_0000 + round);
            void'(queue_program(round, 0, 32'h00_1A00 + round, buffer));
            void'(queue_read((round + 1) % 4, 1, 32'h00_1A10 + round));
            while (!(m_axi_awvalid === 1'b1 && m_axi_arvalid === 1'b1))
                @(negedge clk);
            held_from = cycle;
            aw_presented = aw_payload;
            ar_presented = ar_payload;
            $display("round %0d, cycle %0d: AW %s and AR %s wait", round, cycle, payload_text(aw_presented),
                     payload_text(ar_presented));
            if (aw_presented[6:0] !== {committed[3:0], committed[10:8]} ||
                ar_presented[6:0] !== {committed[7:4], committed[14:12]})
                fail($sformatf("round %0d: AW cache %0h prot %0h and AR cache %0h prot %0h, AXI_ATTR %08h committed",
                               round, aw_presented[6:3], aw_presented[2:0], ar_presented[6:3], ar_presented[2:0],
                               committed));

            // the next value written and committed while both wait
            if (round < 3) begin
                aw_changed_cycles = 0;
                ar_changed_cycles = 0;
                watch_address = 1'b1;
                ring_write(0, 1, values[round]);
                ring_expect(0, 1, values[round]);
                ring_commit(0);
                wait_cycles(64);
                watch_address = 1'b0;
                committed = values[round];
                expect_attributes(committed);
                $display("round %0d: AXI_ATTR %08h committed, AW and AR held %0d cycles, changed in %0d and %0d of them",
                         round, committed, cycle - held_from, aw_changed_cycles, ar_changed_cycles);
            end

            memory.hold_address = 1'b0;
            wait_all_done();
        end
    endtask

    // ring reset alone: a packet that starts in ring cycle 1 to 3 after release is dropped whole, from cycle 4 taken
    task automatic ring_reset_with_packet(input int start, input logic [31:0] value);
        logic [7:0] bytes [6];
        logic [31:0] seen;
        ring_packet packet;
        #(40.0 * real'(random_below(90) + 5) / 100.0);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_received.delete();
        ring_bytes(2, 1'b1, 8, value, bytes);
        repeat (start - 1) @(negedge ring_clk);
        for (int index = 0; index < 6; index++) begin
            ring_in_valid = 1'b1;
            ring_in_data = bytes[index];
            @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        ring_wait(packet, 64);
        repeat (16) @(posedge ring_clk);
        ring_received.delete();
        ring_read(2, 8, seen);
        if (seen === value)
            $display("ring packet in cycle %0d after release: taken", start);
        else
            $display("ring packet in cycle %0d after release: dropped", start);
        if (start <= 3 && (seen !== 32'd0 || packet != null))
            fail($sformatf("packet in ring cycle %0d after ring_rst_n release was not dropped whole: SCRATCH %08h, %0s",
                           start, seen, packet == null ? "nothing came back" : "a packet came back"));
        if (start > 3 && (seen !== value || packet == null || packet.length != 6 || !packet.bytes[0][7]))
            fail($sformatf("packet in ring cycle %0d after ring_rst_n release was not taken whole: SCRATCH %08h", start,
                           seen));
        if (seen !== 32'd0)
            ring_write(2, 8, 32'd0);
    endtask

    function automatic int smallest_ca();
        int value;
        value = 1 << 30;
        for (int index = 0; index < 16; index++)
            if (die_observed_ca[index] < value)
                value = die_observed_ca[index];
        return value;
    endfunction

    task automatic clear_die_observed();
        observed_clear = 1'b1;
        @(posedge clk);
        @(negedge clk);
        observed_clear = 1'b0;
    endtask

    task automatic check_dies_ddr(input string when);
        for (int index = 0; index < 16; index++)
            if (!die_ddr[index])
                fail($sformatf("ch%0d die%0d is not in NV-DDR %s", index / 4, index % 4, when));
    endtask

    task automatic run_resets();
        int power_on_ca;
        int program_buffer;
        configure_memory(10, 10, 16, 16, 5);
        cpl_stall_percent = 10;
        desc_gap_percent = 10;
        start_up();
        for (int hop = 0; hop <= 4; hop++)
            ring_write(hop, 8, 32'h5C00_0000 + hop);
        ring_write(0, 1, 32'h0000_2156);
        ring_commit(0);
        expect_attributes(32'h0000_2156);

        // default timing first, as a baseline for the return to defaults
        queue_read_stream(1, 1'b0, 16'h1111);
        wait_all_done();
        check_dies_ddr("after power-on");
        power_on_ca = smallest_ca();
        $display("power-on: smallest t_ca seen %0d", power_on_ca);

        // slower command timing, written but not yet committed, changes nothing
        for (int hop = 1; hop <= 4; hop++)
            ring_write(hop, 1, 32'h090C_0A05);
        clear_die_observed();
        queue_read_stream(1, 1'b0, 16'h2222);
        wait_all_done();
        if (smallest_ca() != power_on_ca)
            fail($sformatf("smallest t_ca %0d after an uncommitted TIMING_CA write, %0d before it", smallest_ca(),
                           power_on_ca));

        // committed while the bus is idle
        for (int hop = 1; hop <= 4; hop++)
            ring_commit(hop);
        expected_t_ca = 5;
        clear_die_observed();

        // rst_n alone in the middle of page transfers, with an attribute write not yet committed
        ring_write(0, 1, 32'h0000_329C);
        queue_read_stream(1, 1'b0, 16'hFFFF);
        while (completed_total < 8 + 2)
            @(posedge clk);
        while (cycle - last_read_request[random_below(4)] > 1)
            @(posedge clk);
        wait_cycles(50 + random_below(1000));
        core_reset(20 + random_below(20));
        wait_all_done();
        check_dies_ddr("after rst_n alone");
        for (int hop = 0; hop <= 4; hop++)
            ring_expect(hop, 8, 32'h5C00_0000 + hop);
        ring_expect(0, 1, 32'h0000_329C);
        $display("after rst_n alone: smallest t_ca seen %0d", smallest_ca());

        // ring_rst_n alone in the middle of reads and a program, four times with a packet right after release
        program_buffer = fresh_buffer();
        fill_buffer(program_buffer, 32'h5E75_0000);
        void'(queue_program(1, 2, 32'h00_0C00, program_buffer));
        queue_read_stream(1, 1'b0, 16'hFFFF);
        wait_cycles(3000 + random_below(3000));
        for (int start = 1; start <= 4; start++)
            ring_reset_with_packet(start, 32'hA500_0000 + start);
        for (int hop = 0; hop <= 4; hop++)
            ring_expect(hop, 8, 32'd0);
        ring_expect(1, 1, 32'h090C_0A03);
        ring_expect(0, 1, 32'h0000_0033);
        ring_identify();
        wait_all_done();
        check_dies_ddr("after ring_rst_n alone");
        $display("after ring_rst_n alone: smallest t_ca seen %0d", smallest_ca());

        // rst_n alone after ring_rst_n alone brings the defaults back
        expected_t_ca = 3;
        core_reset(20);
        expect_attributes(32'h0000_0033);
        clear_die_observed();
        void'(queue_read(1, 2, 32'h00_0C00));
        void'(queue_program(2, 1, 32'h00_0C40, program_buffer));
        queue_read_stream(1, 1'b0, 16'h8421);
        wait_all_done();
        check_dies_ddr("after rst_n following ring_rst_n");
        $display("after rst_n following ring_rst_n: smallest t_ca seen %0d", smallest_ca());
        if (smallest_ca() != power_on_ca)
            fail($sformatf("smallest t_ca after rst_n following ring_rst_n is %0d, at power-on it was %0d",
                           smallest_ca(), power_on_ca));
    endtask

    task automatic run_dr5();
        int stuck;
        int failures_before;
        configure_memory(10, 10, 16, 16, 5);
        cpl_stall_percent = 10;
        start_up();

        // a short busy timeout, 16 x 256 cycles, well above tR
        for (int hop = 1; hop <= 4; hop++) begin
            ring_write(hop, 5, 32'd16);
            ring_commit(hop);
        end

        stuck = 4 * 1 + 2;
        queue_read_stream(reads_per_die > 0 ? reads_per_die : 2, 1'b0, 16'hFFFF);
        queue_read_stream(2, 1'b0, 16'd1 << stuck);
        foreach (send_queue[position])
            if (4 * send_queue[position].channel + send_queue[position].die == stuck) begin
                send_queue[position].allowed[TIMEOUT] = 1'b1;
                send_queue[position].allowed[DIE_FAILED] = 1'b1;
                send_queue[position].may_fail = 1'b1;
            end

        // hold R/B# low once the die has gone busy for an array read in the middle of the traffic
        while ((completed_total < 8 || phy_rb_n[stuck / 4][stuck % 4]) && pending[stuck].size() + send_queue.size() > 0)
            @(posedge clk);
        if (phy_rb_n[stuck / 4][stuck % 4])
            fail("the die to be held busy finished its reads first");
        busy_hold[stuck] = 1'b1;
        $display("ch%0d die%0d holds R/B# low from cycle %0d", stuck / 4, stuck % 4, cycle);

        // more work for the failed die and the others: the port must not stall for good
        failures_before = completed_status[TIMEOUT] + completed_status[DIE_FAILED];
        for (int count = 0; count < 30; count++) begin
            op_record op;
            op = queue_read(stuck / 4, stuck % 4, stream_row(stuck, count % 4));
            op.allowed = 8'd0;
            op.allowed[TIMEOUT] = 1'b1;
            op.allowed[DIE_FAILED] = 1'b1;
            op.may_fail = 1'b1;
            if (count == 15)
                queue_read_stream(1, 1'b0, 16'hFFFF & ~(16'd1 << stuck));
        end
        wait_all_done();
        $display("TIMEOUT %0d, DIE_FAILED %0d, longest desc_ready stall %0d cycles",
                 completed_status[TIMEOUT], completed_status[DIE_FAILED], desc_stall_longest);
        if (completed_status[TIMEOUT] + completed_status[DIE_FAILED] - failures_before < 30)
            fail("reads of the stuck die did not all end with TIMEOUT or DIE_FAILED");
        if (desc_stall_longest > 40000)
            fail($sformatf("desc_ready stayed low for %0d cycles", desc_stall_longest));
        report_page_cycles("dr5_page_cycles");
    endtask

    task automatic run_full_queues();
        int target;
        int capacity;
        int most;
        int taken_before;
        op_record first;
        configure_memory(10, 10, 16, 16, 5);
        start_up();

        // once every channel grants credits, one die's queue: a read, then more descriptors than the queues hold
        queue_read_stream(1, 1'b0, 16'hFFFF);
        wait_all_done();
        target = 4 * 2 + 1;
        first = queue_read(2, 1, stream_row(target, 0));
        for (int count = 0; count < 36; count++)
            void'(queue_bad(2, 1));
        void'(queue_read(0, 0, stream_row(0, 1)));
        while (desc_stall_run < 200 && send_queue.size() > 0)
            @(posedge clk);
        capacity = pending[target].size();
        if (send_queue.size() == 0)
            fail("the die queue of ch2 die1 never filled");
        most = capacity;
        while (pending[target].size() > 0 && pending[target][0] == first) begin
            if (pending[target].size() > most)
                most = pending[target].size();
            @(posedge clk);
        end
        $display("ch2 die1 stalled the port at %0d descriptors, at most %0d before its first completion", capacity, most);
        if (capacity < 16 + `NFC_DIE_QUEUE_DEPTH)
            fail($sformatf("the port stalled with %0d descriptors of one die, the queues hold %0d", capacity,
                           16 + `NFC_DIE_QUEUE_DEPTH));
        wait_all_done();

        // deep queues on every die: short operations in a shuffled order, so that pops meet credit-paced pushes at
        // every occupancy of the die queues
        begin
            int order [$];
            for (int index = 0; index < 16; index++)
                for (int count = 0; count < 12; count++)
                    order.push_back(index);
            shuffle(order);
            taken_before = completed_total;
            foreach (order[position])
                void'(queue_bad(order[position] / 4, order[position] % 4));
            wait_all_done();
            if (completed_total - taken_before != 192)
                fail($sformatf("%0d completions for 192 descriptors on deep queues", completed_total - taken_before));
        end

        // the completion queue: hold cpl_ready low while short operations complete
        cpl_hold_low = 1'b1;
        taken_before = completed_total;
        for (int count = 0; count < 320; count++)
            void'(queue_bad(count % 4, (count / 4) % 4));
        while (send_queue.size() > 0 && desc_stall_run < 2000)
            @(posedge clk);
        wait_cycles(5000);
        for (int count = 0; count < 30; count++)
            void'(queue_bad(3, 2));
        while (desc_stall_run < 2000 && send_queue.size() > 0)
            @(posedge clk);
        $display("with cpl_ready low the port stalled with %0d descriptors outstanding", accepted_total - completed_total);
        if (send_queue.size() == 0)
            fail("the port never stalled while cpl_ready was low");
        else if (accepted_total - completed_total < 256 + 16)
            fail($sformatf("the port stalled with %0d descriptors outstanding, the completion queue alone holds 256",
                           accepted_total - completed_total));
        cpl_hold_low = 1'b0;
        cpl_stall_percent = 50;
        wait_all_done();
        if (completed_total - taken_before != 350)
            fail($sformatf("%0d completions for 350 descriptors", completed_total - taken_before));

        // completions held at the port and then taken one at a time at a fixed period: each returns one credit to
        // the channel, so the die's head leaves at that period, while its next descriptor arrives a fixed time after
        // the one before left. Stepping the period makes the two meet.
        cpl_stall_percent = 0;
        desc_gap_percent = 0;
        for (int index = 0; index < 16; index++) begin
            taken_before = completed_total;
            cpl_hold_low = 1'b1;
            for (int count = 0; count < 380; count++)
                void'(queue_bad(index / 4, index % 4));
            while (desc_stall_run < 200 && send_queue.size() > 0)
                @(posedge clk);
            if (send_queue.size() == 0)
                fail($sformatf("the port never stalled on ch%0d die%0d with cpl_ready low", index / 4, index % 4));
            for (int period = 2; period <= 24; period++)
                repeat (4) begin
                    wait_cycles(period - 1);
                    cpl_take_one = 1'b1;
                    @(posedge clk);
                end
            cpl_hold_low = 1'b0;
            wait_all_done();
            if (completed_total - taken_before != 380)
                fail($sformatf("%0d completions for 380 descriptors on ch%0d die%0d", completed_total - taken_before,
                               index / 4, index % 4));
        end
    endtask

    // first command of a kind in a channel's log from a position on, or -1
    function automatic int find_command(input int channel, input int from, input logic [7:0] command);
        for (int position = from; position < command_log[channel].size(); position++)
            if (command_log[channel][position][9:2] == command)
                return position;
        return -1;
    endfunction

    task automatic wait_command(input int channel, input int from, input logic [7:0] command, output int position);
        longint start;
        start = cycle;
        position = find_command(channel, from, command);
        while (position < 0 && cycle - start < 20000) begin
            @(posedge clk);
            position = find_command(channel, from, command);
        end
        if (position < 0)
            fail($sformatf("channel %0d: no %02hh command within 20000 cycles", channel, command));
    endtask

    function automatic string bus_order(input int channel, input int from, input int count);
        string text;
        text = "";
        for (int position = from; position < from + count && position < command_log[channel].size(); position++) begin
            if (position > from)
                text = {text, " "};
            text = {text, $sformatf("%02hh/d%0d", command_log[channel][position][9:2], command_log[channel][position][1:0])};
        end
        return text;
    endfunction

    task automatic run_scheduling();
        int          start [4];
        int          position;
        int          buffer;
        int          stalled_reads;
        int          later_reads;
        longint      stall_from;
        op_record    waiting_program;
        string       seen;
        string       expected;
        configure_memory(5, 5, 16, 16, 0);
        start_up();

        // channel 0: t_ccs under t_whr, t_wb 20, t_cs 0 and 60 MT/s; channel 1: t_cs 5 and a window of 0;
        // channel 2: a program wait of 200 cycles; channel 3 keeps the defaults
        ring_write(1, 2, 32'h0000_1408);
        ring_write(1, 3, 32'd600);
        ring_write(2, 2, 32'h0005_0C3B);
        ring_write(2, 4, 32'd0);
        ring_write(3, 6, 32'd200);
        ring_expect(1, 2, 32'h0000_1408);
        ring_expect(1, 3, 32'd600);
        ring_expect(2, 2, 32'h0005_0C3B);
        ring_expect(2, 4, 32'd0);
        ring_expect(3, 6, 32'd200);
        ring_expect(4, 2, 32'h0002_0C3B);
        ring_expect(4, 3, 32'd851);
        ring_expect(4, 4, 32'd4096);
        ring_expect(4, 6, 32'd65536);
        for (int hop = 1; hop <= 3; hop++)
            ring_commit(hop);
        expected_t_ccs[0] = 8;
        expected_t_wb[0] = 20;
        expected_t_cs[0] = 0;
        expected_step[0] = 600;
        expected_t_cs[1] = 5;

        // channels 0, 1 and 3: reads on dies 0 and 1, then on dies 2 and 3 once the first data-out is under way
        foreach (start[channel])
            start[channel] = command_log[channel].size();
        for (int channel = 0; channel < 4; channel++)
            if (channel != 2) begin
                void'(queue_read(channel, 0, 32'h00_0A00 + channel));
                void'(queue_read(channel, 1, 32'h00_0A10 + channel));
            end

        // channel 2: two reads on each of dies 0 to 2, and a program on die 3 once both buffers are taken
        for (int round = 0; round < 2; round++)
            for (int die = 0; die < 3; die++)
                void'(queue_read(2, die, 32'h00_0B00 + 16 * round + die));
        buffer = fresh_buffer();
        fill_buffer(buffer, 32'h5CED_0002);

        for (int channel = 0; channel < 4; channel++)
            if (channel != 2) begin
                wait_command(channel, start[channel], 8'h05, position);
                void'(queue_read(channel, 2, 32'h00_0A20 + channel));
                void'(queue_read(channel, 3, 32'h00_0A30 + channel));
            end
        wait_command(2, start[2], 8'h05, position);
        wait_command(2, position + 1, 8'h05, position);
        waiting_program = queue_program(2, 3, 32'h00_0B40, buffer);
        wait_all_done();

        // a data-out passed over for the window goes ahead of array reads, and otherwise after them
        for (int channel = 0; channel < 4; channel++) begin
            if (channel == 2)
                continue;
            seen = bus_order(channel, start[channel], 8);
            if (channel == 1)
                expected = "00h/d0 00h/d1 05h/d0 05h/d1 00h/d2 00h/d3 05h/d2 05h/d3";
            else
                expected = "00h/d0 00h/d1 05h/d0 00h/d2 00h/d3 05h/d1 05h/d2 05h/d3";
            $display("channel %0d bus order: %s", channel, seen);
            if (seen != expected)
                fail($sformatf("channel %0d bus order %s, expected %s", channel, seen, expected));
        end

        // once the program has waited program_wait cycles no array read starts, apart from one in the few cycles
        // between its buffer grant and its first fetch, and the reads left over start after it
        stall_from = waiting_program.accepted_cycle + 200 + 100;
        stalled_reads = 0;
        later_reads = 0;
        for (int index = start[2]; index < command_log[2].size(); index++)
            if (command_log[2][index][9:2] == 8'h00) begin
                if (command_cycle[2][index] >= stall_from && command_cycle[2][index] < waiting_program.fetch_cycle)
                    stalled_reads++;
                if (command_cycle[2][index] > waiting_program.fetch_cycle)
                    later_reads++;
            end
        $display("channel 2: program taken at cycle %0d, first fetch at %0d, %0d array reads in between, %0d after",
                 waiting_program.accepted_cycle, waiting_program.fetch_cycle, stalled_reads, later_reads);
        if (waiting_program.fetch_cycle == 0)
            fail("channel 2: the program was never fetched");
        if (stalled_reads > 1)
            fail($sformatf("channel 2: %0d array reads started after program_wait ran out and before the program's fetch",
                           stalled_reads));
        if (later_reads == 0)
            fail("channel 2: no read was left to start after the program's fetch, so the program wait went untested");

        // the programmed page reads back
        void'(queue_read(2, 3, 32'h00_0B40));
        wait_all_done();
    endtask

    // a train of seven bytes to no node comes back untaken and changes nothing
    task automatic ring_overlong();
        logic [7:0] bytes [6];
        ring_packet packet;
        ring_received.delete();
        ring_bytes(5, 1'b1, 8, 32'hDEAD_BEEF, bytes);
        for (int index = 0; index < 7; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = (index < 6) ? bytes[index] : 8'h77;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        ring_wait(packet, 64);
        if (packet == null)
            fail("a seven-byte train to hop 5 did not come back");
        else if (packet.length < 6 || packet.bytes[0] !== 8'h00 || packet.bytes[1] !== bytes[1] ||
                 {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]} !== 32'hDEAD_BEEF)
            fail($sformatf("a seven-byte train to hop 5 came back as %0d bytes %02h %02h %02h %02h %02h %02h",
                           packet.length, packet.bytes[0], packet.bytes[1], packet.bytes[2], packet.bytes[3],
                           packet.bytes[4], packet.bytes[5]));
        repeat (4) @(posedge ring_clk);
        for (int hop = 0; hop <= 4; hop++)
            ring_expect(hop, 8, 32'd0);
    endtask

    task automatic run_faults();
        op_record first;
        op_record second;
        op_record dropped;
        op_record stuck [2];
        int       buffer;
        int       position;
        int       dropped_die;
        int       buffers [2];
        int       resets_before [16];
        configure_memory(10, 10, 16, 16, 5);
        cpl_stall_percent = 10;
        start_up();
        ring_overlong();
        resets_before = die_resets;

        // a busy timeout on channel 0 of 32 x 256 cycles, above the program time
        ring_write(1, 5, 32'd32);
        ring_commit(1);

        // status bit 0 after a program on ch0 die1 and after an erase on ch1 die2: page and block keep their data
        program_fail[4 * 0 + 1] = 1'b1;
        erase_fail[4 * 1 + 2] = 1'b1;
        buffer = fresh_buffer();
        fill_buffer(buffer, 32'hFA11_0001);
        void'(queue_unchanged(OP_PROGRAM, 0, 1, 32'h00_0E01, buffer, PROGRAM_FAIL));
        void'(queue_unchanged(OP_ERASE, 1, 2, 32'h00_0E40, 0, ERASE_FAIL));

        // the status byte of an erase on ch3 die3 never arrives
        drop_status_request[4 * 3 + 3] = 1'b1;
        void'(queue_unchanged(OP_ERASE, 3, 3, 32'h00_0E80, 0, TIMEOUT));

        // six sectors of a page on ch1 die0 with more than four errors, two with up to four
        inject_uncorrectable(1, 0, 32'h00_0E10, 0, 5);
        inject_flips(1, 0, 32'h00_0E10, 1, 2);
        inject_uncorrectable(1, 0, 32'h00_0E10, 2, 6);
        inject_flips(1, 0, 32'h00_0E10, 3, 4);
        inject_uncorrectable(1, 0, 32'h00_0E10, 4, 7);
        inject_uncorrectable(1, 0, 32'h00_0E10, 5, 9);
        inject_uncorrectable(1, 0, 32'h00_0E10, 7, 16);
        inject_zero_syndromes(1, 0, 32'h00_0E10, 6, 1000);
        void'(queue_read(1, 0, 32'h00_0E10));

        // read data stops in the second of two data-outs on ch2, while the first page is still being decoded
        position = command_log[2].size();
        first = queue_read(2, 0, 32'h00_0E20);
        second = queue_read(2, 1, 32'h00_0E21);
        wait_command(2, position, 8'h05, position);
        dropped_die = (command_log[2][position][1:0] == 2'd0) ? 1 : 0;
        dropped = (dropped_die == 1) ? second : first;
        dropped.allowed = 8'd0;
        dropped.allowed[TIMEOUT] = 1'b1;
        dropped.may_fail = 1'b1;
        drop_page_request[4 * 2 + dropped_die] = 300;
        wait_all_done();

        if (completed_status[PROGRAM_FAIL] != 1 || completed_status[ERASE_FAIL] != 1 || completed_status[TIMEOUT] != 2 ||
            completed_status[UNCORRECTABLE] != 1)
            fail($sformatf("PROGRAM_FAIL %0d, ERASE_FAIL %0d, TIMEOUT %0d, UNCORRECTABLE %0d, expected 1, 1, 2 and 1",
                           completed_status[PROGRAM_FAIL], completed_status[ERASE_FAIL], completed_status[TIMEOUT],
                           completed_status[UNCORRECTABLE]));

        // the failed program and erase left their pages as they were, and the timed-out dies read again
        program_fail[4 * 0 + 1] = 1'b0;
        erase_fail[4 * 1 + 2] = 1'b0;
        void'(queue_read(0, 1, 32'h00_0E01));
        void'(queue_read(1, 2, 32'h00_0E41));
        void'(queue_read(3, 3, 32'h00_0F00));
        void'(queue_read(2, dropped_die, 32'h00_0E22));
        wait_all_done();

        // every timeout reset its die, which then ran in NV-DDR again
        if (die_resets[4 * 3 + 3] == resets_before[4 * 3 + 3])
            fail("ch3 die3 was not reset after its status read timed out");
        if (die_resets[4 * 2 + dropped_die] == resets_before[4 * 2 + dropped_die])
            fail($sformatf("ch2 die%0d was not reset after its data-out timed out", dropped_die));
        check_dies_ddr("after the timeouts");

        // ch0 dies 2 and 3 time out in array reads and come back from SET FEATURES in the same cycle, with a
        // program queued on each: the two programs ask for buffers in consecutive cycles and each gets its own
        position = command_log[0].size();
        foreach (stuck[index]) begin
            stuck[index] = queue_read(0, 2 + index, 32'h00_0E30 + index);
            stuck[index].allowed = 8'd0;
            stuck[index].allowed[TIMEOUT] = 1'b1;
            stuck[index].may_fail = 1'b1;
            resets_before[2 + index] = die_resets[2 + index];
        end
        foreach (buffers[index]) begin
            buffers[index] = fresh_buffer();
            fill_buffer(buffers[index], 32'hB0FF_0000 + index);
            void'(queue_program(0, 2 + index, 32'h00_0E32 + index, buffers[index]));
        end
        for (int die = 2; die < 4; die++) begin
            while (phy_rb_n[0][die])
                @(posedge clk);
            busy_hold[die] = 1'b1;
        end
        for (int die = 2; die < 4; die++) begin
            while (die_resets[die] == resets_before[die])
                @(posedge clk);
            busy_hold[die] = 1'b0;
        end
        while (!(busy_hold[2] && busy_hold[3])) begin
            @(posedge clk);
            for (; position < command_log[0].size(); position++)
                if (command_log[0][position][9:2] == 8'hEF && command_log[0][position][1:0] >= 2'd2)
                    busy_hold[command_log[0][position][1:0]] = 1'b1;
        end
        wait_cycles(400);
        busy_hold[2] = 1'b0;
        busy_hold[3] = 1'b0;
        wait_all_done();
        void'(queue_read(0, 2, 32'h00_0E32));
        void'(queue_read(0, 3, 32'h00_0E33));
        wait_all_done();
        check_dies_ddr("after SET FEATURES held busy");
    endtask

    // watchdogs
    initial begin
        if (!$value$plusargs("watchdog_us=%d", watchdog_us))
            watchdog_us = 1500;
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: %0d us with %0d operations outstanding", watchdog_us, outstanding()));
        finish_run();
    end

    always @(posedge clk)
        if (outstanding() > 0 && rst_n && cycle - last_progress_cycle > 60000) begin
            fail($sformatf("no descriptor taken or completed for 60000 cycles, %0d outstanding", outstanding()));
            finish_run();
        end

    function automatic void finish_run();
        int die_total;
        die_total = 0;
        foreach (die_errors[index])
            die_total += die_errors[index];
        errors += memory.errors + die_total;
        $display("%0d descriptors, %0d completions (OK %0d, CORRECTED %0d, TIMEOUT %0d, DIE_FAILED %0d, BAD_OPCODE %0d), %0d bits corrected",
                 accepted_total, completed_total, completed_status[OK], completed_status[CORRECTED],
                 completed_status[TIMEOUT], completed_status[DIE_FAILED], completed_status[BAD_OPCODE], corrected_total);
        $display("AXI: %0d write bursts, %0d write responses, %0d read bursts, %0d cycles", memory.aw_count,
                 memory.b_count, memory.ar_count, cycle);
        if (memory.errors > 0)
            $display("ERROR: %0d AXI rule violations", memory.errors);
        if (die_total > 0)
            $display("ERROR: %0d PHY rule violations", die_total);
        if (errors > 0)
            $display("%0d errors", errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed_value))
            seed_value = 1;
        if (!$value$plusargs("stream=%s", stream))
            stream = "random";
        if (!$value$plusargs("reads_per_die=%d", reads_per_die))
            reads_per_die = 0;
        if (!$value$plusargs("page_cycles_max=%d", page_cycles_max))
            page_cycles_max = 0;
        if (!$value$plusargs("trace_phy=%d", trace_channels))
            trace_channels = 0;
        random_state = 64'h5851_F42D_4C95_7F2D ^ (64'(seed_value) << 20) ^ 64'(seed_value);
        memory.seed(64'(seed_value));
        foreach (next_tag[index])
            next_tag[index] = 8'd0;
        foreach (busy_hold[index])
            busy_hold[index] = 1'b0;
        foreach (drop_page_request[index])
            drop_page_request[index] = -1;
        foreach (completed_status[index])
            completed_status[index] = 0;
        foreach (last_read_request[channel])
            last_read_request[channel] = 0;
        $display("test %s, seed %0d, clk %.2f ns, die queue depth %0d", test_name, seed_value, period_ns,
                 `NFC_DIE_QUEUE_DEPTH);

        scan_reset_without_clock();

        case (test_name)
            "workload":     run_workload(stream == "runs4");
            "runs_of_four": run_workload(1'b1);
            "stalls":       run_stalls();
            "ordering":     run_ordering();
            "reset_bursts": run_reset_bursts();
            "program":      run_program();
            "attr_hold":    run_attr_hold();
            "resets":       run_resets();
            "dr5":          run_dr5();
            "full_queues":  run_full_queues();
            "scheduling":   run_scheduling();
            "faults":       run_faults();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        wait_cycles(50);
        if (memory.open_writes.size() != 0 || memory.open_reads.size() != 0)
            fail($sformatf("AXI bursts left open at the end: %0d writes, %0d reads", memory.open_writes.size(),
                           memory.open_reads.size()));
        if (ring_received.size() != 0)
            fail($sformatf("%0d ring packets came back unasked", ring_received.size()));
        finish_run();
    end

endmodule
