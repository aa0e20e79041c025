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
endclass

class ring_packet;
    int         length = 0;
    logic [7:0] bytes [8];
endclass

module nfc_tb;

    localparam int OK            = 0;
    localparam int CORRECTED     = 1;
    localparam int UNCORRECTABLE = 2;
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
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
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
                if (observed_clear)
                    model.clear_observed();
                while (die_flip_rows[INDEX].size() > 0)
                    model.flip_bit(die_flip_rows[INDEX].pop_front(), die_flip_index[INDEX].pop_front(),
                                   int'(die_flip_bits[INDEX].pop_front()));
                die_errors[INDEX] = model.errors;
                die_ddr[INDEX] = model.mode_ddr;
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
    page_content flash [int];
    int          flash_flips [int];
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
        flash_flips.delete(flash_key(channel, die, row));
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
            flash_flips.delete(flash_key(channel, die, page));
        end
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
            check_page(op);
        end else begin
            if (corrected != 0 || failed_sectors != 0)
                fail($sformatf("completion %08h: corrected and failed_sectors must be zero here", word));
            if (op.opcode == OP_READ && op.sectors_written != 0)
                fail($sformatf("read tag %02h with status %0d wrote %0d sectors to DRAM", op.tag, status,
                               op.sectors_written));
        end
        if (op.opcode == OP_PROGRAM && status == OK && op.sectors_fetched != 8)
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
        cpl_ready <= !cpl_hold_low && random_below(100) >= cpl_stall_percent;
    end

    // no transfer while the core is in reset
    longint core_reset_cycles = 0;
    longint core_release_cycle = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_reset_cycles++;
            if (core_reset_cycles > 2 && (desc_ready !== 1'b0 || cpl_valid !== 1'b0))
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
                end
            end

            if (m_axi_bvalid && m_axi_bready) begin
                if (write_order[m_axi_bid[1:0]].size() == 0) begin
                    fail($sformatf("write response for id %0h with no burst outstanding", m_axi_bid));
                end else begin
                    op_record acked;
                    acked = write_order[m_axi_bid[1:0]].pop_front();
                    acked.sectors_acked++;
                end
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
                    end
                end
            end
        end
    end

    // phy bus checks the die models do not make, and a trace of command and address bytes
    int         trace_channels = 0;
    logic [3:0] rb_previous [4];
    longint     last_read_request [4];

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
        wait_cycles(cycles);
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
        foreach (completed_status[index])
            completed_status[index] = 0;
        foreach (last_read_request[channel])
            last_read_request[channel] = 0;
        $display("test %s, seed %0d, clk %.2f ns, die queue depth %0d", test_name, seed_value, period_ns,
                 `NFC_DIE_QUEUE_DEPTH);

        case (test_name)
            "workload":     run_workload(stream == "runs4");
            "runs_of_four": run_workload(1'b1);
            "stalls":       run_stalls();
            "program":      run_program();
            "resets":       run_resets();
            "dr5":          run_dr5();
            "full_queues":  run_full_queues();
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
