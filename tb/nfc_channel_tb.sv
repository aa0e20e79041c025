`timescale 1ns/1ps
`include "nfc_params.vh"

module nfc_channel_tb;

    import nand_page::*;

    localparam int DEPTH = `NFC_DIE_QUEUE_DEPTH;
    localparam int CHANNEL = 2;
    localparam int RD_CREDITS = 16;
    localparam int CPL_CREDITS = 4;

    // rst_n passes two edges of reset synchronization, as ring_rst_n does, so an input
    // sampled at edge 1 or 2 after rst_n rises meets logic still in reset
    localparam int FIRST_EDGE = 3;

    localparam int OP_READ = 0;
    localparam int OP_PROGRAM = 1;
    localparam int OP_ERASE = 2;
    localparam int OP_BAD = 3;

    localparam int ST_OK = 0;
    localparam int ST_CORRECTED = 1;
    localparam int ST_UNCORRECTABLE = 2;
    localparam int ST_PROGRAM_FAIL = 3;
    localparam int ST_ERASE_FAIL = 4;
    localparam int ST_TIMEOUT = 5;
    localparam int ST_DIE_FAILED = 6;
    localparam int ST_BAD_OPCODE = 7;

    // ca, whr, rhw, adl, ccs, wb, cs, data_step
    typedef int timing_t [8];
    localparam timing_t TIMING_DEFAULT = '{3, 10, 12, 9, 59, 12, 2, 851};
    localparam timing_t TIMING_SLOW = '{4, 15, 15, 15, 63, 15, 3, 800};
    localparam timing_t TIMING_TURN = '{5, 16, 16, 16, 64, 16, 3, 780};
    // t_ca from 16 and t_wb from 126 use the upper bits of their counters
    localparam timing_t TIMING_WIDE = '{19, 42, 37, 51, 160, 140, 11, 682};

    // clocks and resets
    real  clk_half = 4.255;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    initial begin
        real period;

        if ($value$plusargs("period_ns=%f", period))
            clk_half = period / 2.0;
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        #3.1;
        forever #20 ring_clk = ~ring_clk;
    end

    // dut ports
    logic        cmd_valid = 1'b0;
    logic [63:0] cmd_data = '0;
    logic        cmd_credit_valid;
    logic [1:0]  cmd_credit_die;
    logic        wr_req_valid;
    logic [19:0] wr_req_buffer;
    logic        wr_valid = 1'b0;
    logic [63:0] wr_data = '0;
    logic        rd_valid;
    logic        rd_header;
    logic        rd_last;
    logic [63:0] rd_data;
    logic        rd_credit = 1'b0;
    logic        cpl_valid;
    logic [31:0] cpl_data;
    logic        cpl_credit = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic [3:0]  phy_ce_n;
    logic        phy_dout_valid;
    logic [7:0]  phy_dout;
    logic        phy_cle;
    logic        phy_ale;
    logic        phy_wr_n;
    logic        phy_rd_req;
    logic        phy_ddr;
    logic        phy_din_valid;
    logic [7:0]  phy_din;
    logic [3:0]  phy_rb_n;
    logic [3:0]  scan_out;

    nfc_channel dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (4'b0000),
        .scan_out         (scan_out),
        .cmd_valid        (cmd_valid),
        .cmd_data         (cmd_data),
        .cmd_credit_valid (cmd_credit_valid),
        .cmd_credit_die   (cmd_credit_die),
        .wr_req_valid     (wr_req_valid),
        .wr_req_buffer    (wr_req_buffer),
        .wr_valid         (wr_valid),
        .wr_data          (wr_data),
        .rd_valid         (rd_valid),
        .rd_header        (rd_header),
        .rd_last          (rd_last),
        .rd_data          (rd_data),
        .rd_credit        (rd_credit),
        .cpl_valid        (cpl_valid),
        .cpl_data         (cpl_data),
        .cpl_credit       (cpl_credit),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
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
        .phy_din_valid    (phy_din_valid),
        .phy_din          (phy_din),
        .phy_rb_n         (phy_rb_n)
    );

    // four dies on the bus
    logic [3:0] die_din_valid;
    logic [7:0] die_din [4];

    nand_die #(.CHANNEL(CHANNEL), .DIE(0)) u_die0 (
        .clk (clk), .rst_n (rst_n), .phy_ce_n (phy_ce_n), .phy_dout_valid (phy_dout_valid), .phy_dout (phy_dout),
        .phy_cle (phy_cle), .phy_ale (phy_ale), .phy_wr_n (phy_wr_n), .phy_rd_req (phy_rd_req), .phy_ddr (phy_ddr),
        .din_valid (die_din_valid[0]), .din (die_din[0]), .rb_n (phy_rb_n[0])
    );

    nand_die #(.CHANNEL(CHANNEL), .DIE(1)) u_die1 (
        .clk (clk), .rst_n (rst_n), .phy_ce_n (phy_ce_n), .phy_dout_valid (phy_dout_valid), .phy_dout (phy_dout),
        .phy_cle (phy_cle), .phy_ale (phy_ale), .phy_wr_n (phy_wr_n), .phy_rd_req (phy_rd_req), .phy_ddr (phy_ddr),
        .din_valid (die_din_valid[1]), .din (die_din[1]), .rb_n (phy_rb_n[1])
    );

    nand_die #(.CHANNEL(CHANNEL), .DIE(2)) u_die2 (
        .clk (clk), .rst_n (rst_n), .phy_ce_n (phy_ce_n), .phy_dout_valid (phy_dout_valid), .phy_dout (phy_dout),
        .phy_cle (phy_cle), .phy_ale (phy_ale), .phy_wr_n (phy_wr_n), .phy_rd_req (phy_rd_req), .phy_ddr (phy_ddr),
        .din_valid (die_din_valid[2]), .din (die_din[2]), .rb_n (phy_rb_n[2])
    );

    nand_die #(.CHANNEL(CHANNEL), .DIE(3)) u_die3 (
        .clk (clk), .rst_n (rst_n), .phy_ce_n (phy_ce_n), .phy_dout_valid (phy_dout_valid), .phy_dout (phy_dout),
        .phy_cle (phy_cle), .phy_ale (phy_ale), .phy_wr_n (phy_wr_n), .phy_rd_req (phy_rd_req), .phy_ddr (phy_ddr),
        .din_valid (die_din_valid[3]), .din (die_din[3]), .rb_n (phy_rb_n[3])
    );

    assign phy_din_valid = |die_din_valid;
    assign phy_din = die_din[0] | die_din[1] | die_din[2] | die_din[3];

    // die access by index
    function automatic void die_read_page(int d, int row, output page_t page);
        case (d)
            0: u_die0.read_page(row, page);
            1: u_die1.read_page(row, page);
            2: u_die2.read_page(row, page);
            default: u_die3.read_page(row, page);
        endcase
    endfunction

    function automatic void die_write_page(int d, int row, input page_t page);
        case (d)
            0: u_die0.write_page(row, page);
            1: u_die1.write_page(row, page);
            2: u_die2.write_page(row, page);
            default: u_die3.write_page(row, page);
        endcase
    endfunction

    function automatic void die_flip_bit(int d, int row, int index, int bit_index);
        case (d)
            0: u_die0.flip_bit(row, index, bit_index);
            1: u_die1.flip_bit(row, index, bit_index);
            2: u_die2.flip_bit(row, index, bit_index);
            default: u_die3.flip_bit(row, index, bit_index);
        endcase
    endfunction

    function automatic bit die_is_erased(int d, int row);
        case (d)
            0: return u_die0.is_erased(row);
            1: return u_die1.is_erased(row);
            2: return u_die2.is_erased(row);
            default: return u_die3.is_erased(row);
        endcase
    endfunction

    function automatic bit die_mode_ddr(int d);
        case (d)
            0: return u_die0.mode_ddr;
            1: return u_die1.mode_ddr;
            2: return u_die2.mode_ddr;
            default: return u_die3.mode_ddr;
        endcase
    endfunction

    function automatic int die_resets(int d);
        case (d)
            0: return u_die0.resets;
            1: return u_die1.resets;
            2: return u_die2.resets;
            default: return u_die3.resets;
        endcase
    endfunction

    function automatic int die_features(int d);
        case (d)
            0: return u_die0.features;
            1: return u_die1.features;
            2: return u_die2.features;
            default: return u_die3.features;
        endcase
    endfunction

    function automatic void die_hold_busy(int d, bit on);
        case (d)
            0: u_die0.hold_busy(on);
            1: u_die1.hold_busy(on);
            2: u_die2.hold_busy(on);
            default: u_die3.hold_busy(on);
        endcase
    endfunction

    function automatic bit die_is_reading(int d);
        case (d)
            0: return u_die0.is_reading();
            1: return u_die1.is_reading();
            2: return u_die2.is_reading();
            default: return u_die3.is_reading();
        endcase
    endfunction

    function automatic int die_resets_while_busy(int d);
        case (d)
            0: return u_die0.resets_while_busy;
            1: return u_die1.resets_while_busy;
            2: return u_die2.resets_while_busy;
            default: return u_die3.resets_while_busy;
        endcase
    endfunction

    function automatic int die_commands(int d);
        case (d)
            0: return u_die0.commands;
            1: return u_die1.commands;
            2: return u_die2.commands;
            default: return u_die3.commands;
        endcase
    endfunction

    function automatic void dies_set_busy_times(real read, real write, real erase, real reset, real feature);
        u_die0.set_busy_times(read, write, erase, reset, feature);
        u_die1.set_busy_times(read, write, erase, reset, feature);
        u_die2.set_busy_times(read, write, erase, reset, feature);
        u_die3.set_busy_times(read, write, erase, reset, feature);
    endfunction

    function automatic void die_set_timing(timing_t t);
        u_die0.set_timing(t[0], t[1], t[2], t[3], t[4], t[5], t[6], t[7]);
        u_die1.set_timing(t[0], t[1], t[2], t[3], t[4], t[5], t[6], t[7]);
        u_die2.set_timing(t[0], t[1], t[2], t[3], t[4], t[5], t[6], t[7]);
        u_die3.set_timing(t[0], t[1], t[2], t[3], t[4], t[5], t[6], t[7]);
    endfunction

    function automatic void die_clear_observed();
        u_die0.clear_observed();
        u_die1.clear_observed();
        u_die2.clear_observed();
        u_die3.clear_observed();
    endfunction

    // smallest gap of one kind over the four dies: 0 ca, 1 whr, 2 rhw, 3 adl, 4 ccs, 6 cs, 7 span
    function automatic int observed(int field);
        int values [4];
        int lowest;

        case (field)
            0: values = '{u_die0.observed_ca, u_die1.observed_ca, u_die2.observed_ca, u_die3.observed_ca};
            1: values = '{u_die0.observed_whr, u_die1.observed_whr, u_die2.observed_whr, u_die3.observed_whr};
            2: values = '{u_die0.observed_rhw, u_die1.observed_rhw, u_die2.observed_rhw, u_die3.observed_rhw};
            3: values = '{u_die0.observed_adl, u_die1.observed_adl, u_die2.observed_adl, u_die3.observed_adl};
            4: values = '{u_die0.observed_ccs, u_die1.observed_ccs, u_die2.observed_ccs, u_die3.observed_ccs};
            6: values = '{u_die0.observed_cs, u_die1.observed_cs, u_die2.observed_cs, u_die3.observed_cs};
            default: values = '{u_die0.observed_span, u_die1.observed_span, u_die2.observed_span, u_die3.observed_span};
        endcase
        lowest = values[0];
        foreach (values[d])
            if (values[d] < lowest)
                lowest = values[d];
        return lowest;
    endfunction

    function automatic string seen(int field);
        if (observed(field) == 1 << 30)
            return "none";
        return $sformatf("%0d", observed(field));
    endfunction

    // run control
    string  test_name = "workload";
    bit     trace = 0;
    longint cycle = 0;
    longint cycle_limit = 400000;
    longint stall_limit = 200000;
    longint bring_up_limit = 20000;
    longint last_progress = 0;
    int     failures = 0;

    function automatic void fail(string text);
        failures++;
        $display("ERROR cycle %0d: %s", cycle, text);
        $display("BENCH FAIL");
        $error("%s", text);
    endfunction

    // operations and their expected outcome
    typedef struct {
        int     kind;
        int     tag;
        int     row;
        int     buffer;
        int     statuses;
        int     corrected;
        int     failed;
        bit     fetched;
    } op_t;

    op_t    waiting [4][$];
    op_t    active [4][$];
    int     next_tag = 0;
    int     completed = 0;
    int     completed_by_die [4];
    int     status_count [8];
    int     status_by_die [4][8];

    data_t  read_expect [int];
    int     read_beats [int];
    int     read_sector [int];
    page_t  program_expect [int];
    logic [63:0] dram [int];

    function automatic string region(int k);
        if (k < SECTOR_DATA)
            return "data";
        if (k < SECTOR_DATA + SECTOR_PARITY)
            return "parity";
        return "reserved";
    endfunction

    function automatic string kind_name(int kind);
        case (kind)
            OP_READ: return "read";
            OP_PROGRAM: return "program";
            OP_ERASE: return "erase";
            default: return "bad opcode";
        endcase
    endfunction

    function automatic int expected_read_status(int corrected, int failed);
        if (failed != 0)
            return ST_UNCORRECTABLE;
        if (corrected != 0)
            return ST_CORRECTED;
        return ST_OK;
    endfunction

    function automatic op_t new_op(int kind, int row, int buffer);
        op_t op;

        op.kind = kind;
        op.tag = next_tag;
        next_tag = (next_tag + 1) % 256;
        op.row = row;
        op.buffer = buffer;
        op.corrected = 0;
        op.failed = 0;
        op.fetched = 0;
        case (kind)
            OP_READ: op.statuses = 1 << ST_OK;
            OP_PROGRAM: op.statuses = 1 << ST_OK;
            OP_ERASE: op.statuses = 1 << ST_OK;
            default: op.statuses = 1 << ST_BAD_OPCODE;
        endcase
        return op;
    endfunction

    // a read of what the die holds, expected to come out unchanged
    task automatic queue_read(int d, int row, int buffer);
        op_t   op;
        page_t page;
        data_t data;

        op = new_op(OP_READ, row, buffer);
        die_read_page(d, row, page);
        for (int k = 0; k < PAGE_DATA; k++)
            data[k] = page[data_position(k)];
        read_expect[buffer] = data;
        read_beats[buffer] = 0;
        read_sector[buffer] = 0;
        waiting[d].push_back(op);
    endtask

    task automatic queue_read_expecting(int d, int row, int buffer, input data_t data, int corrected, int failed);
        op_t op;

        op = new_op(OP_READ, row, buffer);
        op.corrected = corrected;
        op.failed = failed;
        op.statuses = 1 << expected_read_status(corrected, failed);
        read_expect[buffer] = data;
        read_beats[buffer] = 0;
        read_sector[buffer] = 0;
        waiting[d].push_back(op);
    endtask

    task automatic queue_op(int kind, int d, int row, int buffer, int statuses);
        op_t op;

        op = new_op(kind, row, buffer);
        op.statuses = statuses;
        if (kind == OP_READ) begin
            read_beats[buffer] = 0;
            read_sector[buffer] = 0;
        end
        waiting[d].push_back(op);
    endtask

    function automatic void dram_fill(int buffer, input data_t data);
        for (int w = 0; w < 512; w++) begin
            logic [63:0] word;

            for (int j = 0; j < 8; j++)
                word[8 * j +: 8] = data[8 * w + j];
            dram[buffer * 512 + w] = word;
        end
    endfunction

    function automatic void dram_data(int buffer, output data_t data);
        logic [63:0] word;

        for (int w = 0; w < 512; w++) begin
            word = dram.exists(buffer * 512 + w) ? dram[buffer * 512 + w] : 64'h0;
            for (int j = 0; j < 8; j++)
                data[8 * w + j] = word[8 * j +: 8];
        end
    endfunction

    function automatic void random_data(output data_t data);
        for (int k = 0; k < PAGE_DATA; k++)
            data[k] = 8'($urandom);
    endfunction

    function automatic int outstanding();
        int total;

        total = 0;
        for (int d = 0; d < 4; d++)
            total += waiting[d].size() + active[d].size();
        return total;
    endfunction

    // top-side model state
    int     cmd_credits [4];
    int     credits_granted [4];
    int     rd_credits = 0;
    int     cpl_credits = 0;
    int     rd_returns [longint];
    int     cpl_returns [longint];
    int     rd_return_pending = 0;
    int     cpl_return_pending = 0;
    int     rd_delay_max = 4;
    int     cpl_delay_max = 4;
    bit     cpl_hold = 0;
    int     cpl_held = 0;
    bit     rd_hold = 0;
    int     rd_held = 0;
    int     initial_rd = RD_CREDITS;
    int     initial_cpl = CPL_CREDITS;
    int     early_credits = 0;
    longint release_cycle_held = -1;
    longint send_not_before = 0;
    longint release_cycle = 0;
    bit     in_reset = 0;
    bit     in_burst = 0;
    int     burst_buffer = 0;
    int     burst_sector = 0;
    int     burst_beat = 0;
    int     fetch_queue [$];
    data_t  fetch_data;
    page_t  fetch_image;
    bit     fetching = 0;
    int     fetch_word = 0;
    longint fetch_start = 0;
    int     round_robin = 0;
    int     first_credit_die = -1;
    longint first_credit_cycle = 0;
    longint first_send_cycle = 0;

    // command latency
    bit     latency_armed = 0;
    int     latency_die = 0;
    longint latency_start = -1;
    int     latency_last = -1;

    // pages out of the dies, for the throughput figure
    int     pages_seen = 0;
    longint page_end [$];

    // data-outs leave in the order of their array reads
    int array_order [$];

    // edges of array-read starts, program descriptors and page requests
    longint read_starts [$];
    longint program_sent = -1;
    longint wr_req_cycle = -1;

    function automatic void watch_command();
        int selected;

        selected = -1;
        for (int d = 0; d < 4; d++)
            if (!phy_ce_n[d])
                selected = d;
        if (selected < 0)
            return;
        case (phy_dout)
            8'h00: read_starts.push_back(cycle);
            8'h30: array_order.push_back(selected);
            8'he0: begin
                if (array_order.size() > 0 && array_order[0] != selected)
                    fail($sformatf("data-out of die %0d while the oldest array read waiting for its data-out is die %0d",
                                   selected, array_order[0]));
                foreach (array_order[i])
                    if (array_order[i] == selected) begin
                        array_order.delete(i);
                        break;
                    end
            end
            8'hff: begin
                for (int i = array_order.size() - 1; i >= 0; i--)
                    if (array_order[i] == selected)
                        array_order.delete(i);
            end
            default: ;
        endcase
    endfunction

    function automatic void model_reset();
        for (int d = 0; d < 4; d++) begin
            waiting[d].delete();
            active[d].delete();
            cmd_credits[d] = 0;
            credits_granted[d] = 0;
        end
        rd_credits = 0;
        cpl_credits = 0;
        rd_returns.delete();
        cpl_returns.delete();
        rd_return_pending = 0;
        cpl_return_pending = 0;
        cpl_held = 0;
        rd_held = 0;
        release_cycle_held = -1;
        in_burst = 0;
        fetch_queue.delete();
        fetching = 0;
        latency_armed = 0;
        first_credit_die = -1;
        array_order.delete();
    endfunction

    function automatic void check_idle_in_reset();
        if (cmd_credit_valid || rd_valid || cpl_valid || wr_req_valid)
            fail($sformatf("a valid is high during rst_n (credit %0d rd %0d cpl %0d wr_req %0d)",
                           cmd_credit_valid, rd_valid, cpl_valid, wr_req_valid));
        if (phy_ce_n != 4'hf || phy_dout_valid || phy_rd_req || !phy_ddr)
            fail($sformatf("PHY port not idle during rst_n (ce_n %04b dout_valid %0d rd_req %0d ddr %0d)",
                           phy_ce_n, phy_dout_valid, phy_rd_req, phy_ddr));
    endfunction

    // rd_* beats
    function automatic void take_rd_beat();
        int word;

        if (rd_credits == 0)
            fail("rd_valid without an rd_* credit");
        rd_credits--;
        if (rd_hold)
            rd_held++;
        else
            rd_returns[cycle + 1 + $urandom_range(rd_delay_max)]++;

        if (rd_header) begin
            if (in_burst)
                fail($sformatf("header beat in the middle of a burst (beat %0d)", burst_beat));
            if (rd_last)
                fail("rd_last on a header beat");
            if (rd_data[63:32] != 0 || rd_data[8:0] != 0)
                fail($sformatf("header %016h: upper half not zero or address not 512-byte aligned", rd_data));
            burst_buffer = int'(rd_data[31:12]);
            burst_sector = int'(rd_data[11:9]);
            burst_beat = 0;
            in_burst = 1;
            if (read_beats.exists(burst_buffer))
                read_beats[burst_buffer]++;
            if (!read_expect.exists(burst_buffer))
                fail($sformatf("burst to %08h: no read to buffer %05h is outstanding", rd_data[31:0], burst_buffer));
            else if (read_sector[burst_buffer] != burst_sector)
                fail($sformatf("burst to %08h: sector %0d, expected sector %0d of buffer %05h",
                               rd_data[31:0], burst_sector, read_sector[burst_buffer], burst_buffer));
            return;
        end

        if (!in_burst) begin
            fail("data beat outside a burst");
            return;
        end
        if (rd_last != (burst_beat == 63))
            fail($sformatf("rd_last %0d on beat %0d of a burst", rd_last, burst_beat));
        word = burst_buffer * 512 + burst_sector * 64 + burst_beat;
        dram[word] = rd_data;
        if (read_expect.exists(burst_buffer)) begin
            for (int j = 0; j < 8; j++) begin
                int k;

                k = burst_sector * SECTOR_DATA + burst_beat * 8 + j;
                if (rd_data[8 * j +: 8] !== read_expect[burst_buffer][k]) begin
                    fail($sformatf("buffer %05h sector %0d byte %0d: %02h, expected %02h", burst_buffer, burst_sector,
                                   k % SECTOR_DATA, rd_data[8 * j +: 8], read_expect[burst_buffer][k]));
                    break;
                end
            end
            read_beats[burst_buffer]++;
        end
        burst_beat++;
        if (burst_beat == 64) begin
            in_burst = 0;
            if (read_sector.exists(burst_buffer))
                read_sector[burst_buffer]++;
        end
    endfunction

    // wr_* page requests
    function automatic void take_wr_request();
        int   buffer;
        bit   found;

        buffer = int'(wr_req_buffer);
        found = 0;
        for (int d = 0; d < 4 && !found; d++) begin
            for (int i = 0; i < active[d].size() && !found; i++) begin
                if (active[d][i].kind == OP_PROGRAM && active[d][i].buffer == buffer && !active[d][i].fetched) begin
                    found = 1;
                    active[d][i].fetched = 1;
                    for (int j = 0; j < i; j++)
                        if (active[d][j].kind == OP_READ && read_beats.exists(active[d][j].buffer)
                                && read_beats[active[d][j].buffer] != 520 && !active[d][j].statuses[ST_TIMEOUT])
                            fail($sformatf("wr_req for buffer %05h (die %0d) while the earlier read of row %0h has sent %0d of 520 beats",
                                           buffer, d, active[d][j].row, read_beats[active[d][j].buffer]));
                end
            end
        end
        if (!found)
            fail($sformatf("wr_req for buffer %05h with no program waiting for it", buffer));
        fetch_queue.push_back(buffer);
    endfunction

    // completions
    function automatic void take_completion();
        int    tag;
        int    d;
        int    status;
        int    corrected;
        int    failed;
        op_t   op;
        page_t page;

        if (cpl_credits == 0)
            fail("cpl_valid without a completion credit");
        cpl_credits--;
        if (cpl_hold)
            cpl_held++;
        else
            cpl_returns[cycle + 1 + $urandom_range(cpl_delay_max)]++;

        tag = int'(cpl_data[31:24]);
        d = int'(cpl_data[21:20]);
        status = int'(cpl_data[19:16]);
        corrected = int'(cpl_data[15:8]);
        failed = int'(cpl_data[7:0]);
        if (cpl_data[23:22] != 2'(CHANNEL))
            fail($sformatf("completion %08h: channel %0d, expected %0d", cpl_data, cpl_data[23:22], CHANNEL));
        if (active[d].size() == 0) begin
            fail($sformatf("completion %08h for die %0d, which has nothing outstanding", cpl_data, d));
            return;
        end
        op = active[d].pop_front();
        last_progress = cycle;
        if (tag != op.tag)
            fail($sformatf("completion %08h: tag %02h, expected %02h (die %0d order)", cpl_data, tag, op.tag, d));
        if (!op.statuses[status])
            fail($sformatf("completion %08h for %s of die %0d row %0h: status %0d, allowed %08b", cpl_data,
                           kind_name(op.kind),
                           d, op.row, status, op.statuses));
        completed++;
        completed_by_die[d]++;
        status_count[status]++;
        status_by_die[d][status]++;

        if (op.kind == OP_READ && status <= ST_UNCORRECTABLE) begin
            if (corrected != op.corrected || failed != op.failed)
                fail($sformatf("read of die %0d row %0h: corrected %0d failed %02h, expected %0d and %02h",
                               d, op.row, corrected, failed, op.corrected, op.failed));
            if (read_beats[op.buffer] != 520)
                fail($sformatf("read of die %0d row %0h completed after %0d of 520 beats", d, op.row, read_beats[op.buffer]));
        end else if (corrected != 0 || failed != 0)
            fail($sformatf("completion %08h: corrected and failed must be zero for status %0d", cpl_data, status));
        if (op.kind == OP_READ && status >= ST_TIMEOUT && read_beats[op.buffer] != 0)
            fail($sformatf("read of die %0d row %0h ended with status %0d after sending %0d beats",
                           d, op.row, status, read_beats[op.buffer]));
        if (op.kind == OP_READ) begin
            read_expect.delete(op.buffer);
            read_sector.delete(op.buffer);
        end

        if (op.kind == OP_PROGRAM && status == ST_OK) begin
            if (!program_expect.exists(op.buffer))
                fail($sformatf("program of die %0d row %0h completed without fetching buffer %05h", d, op.row, op.buffer));
            else begin
                die_read_page(d, op.row, page);
                for (int k = 0; k < PAGE_BYTES; k++)
                    if (page[k] !== program_expect[op.buffer][k]) begin
                        fail($sformatf("die %0d row %0h byte %0d (sector %0d, %s byte %0d): %02h, expected %02h", d, op.row, k,
                                       k / SECTOR_BYTES, region(k % SECTOR_BYTES),
                                       k % SECTOR_BYTES, page[k], program_expect[op.buffer][k]));
                        break;
                    end
            end
        end
        if (op.kind == OP_PROGRAM && status == ST_DIE_FAILED && op.fetched)
            fail($sformatf("program of die %0d row %0h fetched its page and ended with status %0d", d, op.row, status));
        if (op.kind == OP_PROGRAM)
            program_expect.delete(op.buffer);
        if (op.kind == OP_ERASE && status == ST_OK && !die_is_erased(d, op.row))
            fail($sformatf("erase of die %0d row %0h completed, the block is not erased", d, op.row));
    endfunction

    // one clock of the top side
    always @(posedge clk) begin
        cycle++;

        if (!rst_n) begin
            if (!in_reset)
                model_reset();
            in_reset = 1;
            if (cycle > 2)
                check_idle_in_reset();
            cmd_valid <= 1'b0;
            wr_valid <= 1'b0;
            rd_credit <= early_credits > 0;
            cpl_credit <= early_credits > 0;
            release_cycle = cycle;
        end else begin
            bit early;

            in_reset = 0;

            // inputs from the channel
            if (cmd_credit_valid) begin
                cmd_credits[cmd_credit_die]++;
                credits_granted[cmd_credit_die]++;
                if (first_credit_die < 0) begin
                    first_credit_die = int'(cmd_credit_die);
                    first_credit_cycle = cycle;
                end
                if (cmd_credits[cmd_credit_die] > DEPTH)
                    fail($sformatf("die %0d holds %0d command credits, more than the queue depth %0d",
                                   cmd_credit_die, cmd_credits[cmd_credit_die], DEPTH));
            end
            if (rd_valid)
                take_rd_beat();
            if (cpl_valid)
                take_completion();
            if (wr_req_valid) begin
                take_wr_request();
                wr_req_cycle = cycle;
            end
            if (phy_dout_valid && phy_cle)
                watch_command();
            if (latency_armed && latency_start >= 0 && phy_dout_valid && phy_cle && phy_dout == 8'h00
                    && !phy_ce_n[latency_die]) begin
                latency_last = int'(cycle - latency_start);
                latency_armed = 0;
            end

            // initial credits of the top, in the 20 cycles from 8 after release
            if (cycle - release_cycle == 8)
                rd_return_pending += initial_rd;
            if (cycle - release_cycle == 12)
                cpl_return_pending += initial_cpl;
            if (rd_returns.exists(cycle)) begin
                rd_return_pending += rd_returns[cycle];
                rd_returns.delete(cycle);
            end
            if (cpl_returns.exists(cycle)) begin
                cpl_return_pending += cpl_returns[cycle];
                cpl_returns.delete(cycle);
            end
            if (cycle == release_cycle_held && cpl_held > 0) begin
                cpl_return_pending++;
                cpl_held--;
            end

            // credits offered from rst_n up to edge early_credits after release count from FIRST_EDGE
            early = cycle - release_cycle + 1 <= early_credits;
            rd_credit <= rd_return_pending > 0 || early;
            if (rd_return_pending > 0) begin
                rd_return_pending--;
                rd_credits++;
            end else if (early && cycle - release_cycle + 1 >= FIRST_EDGE)
                rd_credits++;
            cpl_credit <= cpl_return_pending > 0 || early;
            if (cpl_return_pending > 0) begin
                cpl_return_pending--;
                cpl_credits++;
            end else if (early && cycle - release_cycle + 1 >= FIRST_EDGE)
                cpl_credits++;

            // descriptors against credits
            cmd_valid <= 1'b0;
            for (int i = 0; i < 4; i++) begin
                int d;

                d = (round_robin + i) % 4;
                if (waiting[d].size() > 0 && cmd_credits[d] > 0 && cycle >= send_not_before) begin
                    op_t op;

                    op = waiting[d].pop_front();
                    if (latency_armed && latency_start < 0 && d == latency_die)
                        latency_start = cycle + 1;
                    if (op.kind == OP_PROGRAM)
                        program_sent = cycle + 1;
                    cmd_credits[d]--;
                    cmd_valid <= 1'b1;
                    cmd_data <= {2'(op.kind), 2'(CHANNEL), 2'(d), 8'(op.tag), 6'($urandom), 24'(op.row), 20'(op.buffer)};
                    active[d].push_back(op);
                    if (trace)
                        $display("cycle %0d: descriptor %0d for die %0d row %0h buffer %05h tag %02h", cycle, op.kind, d,
                                 op.row, op.buffer, op.tag);
                    if (first_send_cycle == 0)
                        first_send_cycle = cycle;
                    round_robin = d + 1;
                    break;
                end
            end

            // program page fetch, after a short memory latency
            wr_valid <= 1'b0;
            if (!fetching && fetch_queue.size() > 0) begin
                fetching = 1;
                fetch_word = 0;
                fetch_start = cycle + 8 + $urandom_range(24);
                dram_data(fetch_queue[0], fetch_data);
                encode_page(fetch_data, fetch_image);
                program_expect[fetch_queue[0]] = fetch_image;
            end
            if (fetching && cycle >= fetch_start && $urandom_range(7) != 0) begin
                logic [63:0] word;

                for (int j = 0; j < 8; j++)
                    word[8 * j +: 8] = fetch_data[8 * fetch_word + j];
                wr_valid <= 1'b1;
                wr_data <= word;
                fetch_word++;
                if (fetch_word == 512) begin
                    fetching = 0;
                    void'(fetch_queue.pop_front());
                end
            end

            // pages leaving the dies
            if (u_die0.data_outs + u_die1.data_outs + u_die2.data_outs + u_die3.data_outs != pages_seen) begin
                pages_seen++;
                page_end.push_back(cycle);
                last_progress = cycle;
            end
        end

        // watchdog
        if (cycle > cycle_limit)
            fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
        if (outstanding() > 0 && cycle - last_progress > stall_limit)
            fail($sformatf("watchdog: no completion or page for %0d cycles with %0d operations outstanding",
                           stall_limit, outstanding()));
    end

    // register ring master
    logic [7:0] ring_packet [$];
    logic [7:0] ring_received [$][$];
    longint     ring_cycle = 0;

    always @(posedge ring_clk) begin
        ring_cycle++;
        if (!ring_rst_n) begin
            if (ring_out_valid && ring_cycle > 2)
                fail("ring_out_valid high during ring_rst_n");
            ring_packet.delete();
        end else if (ring_out_valid)
            ring_packet.push_back(ring_out_data);
        else if (ring_packet.size() > 0) begin
            ring_received.push_back(ring_packet);
            ring_packet.delete();
        end
    end

    // bytes change on the falling edge, so a call that resumes in the time
    // step of a rising edge cannot overwrite a byte before it is sampled
    task automatic ring_send(logic [7:0] bytes [6], int gap);
        for (int i = 0; i < gap; i++)
            @(posedge ring_clk);
        foreach (bytes[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = bytes[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        @(posedge ring_clk);
    endtask

    task automatic ring_transfer(bit write, int address, logic [31:0] value, output logic [31:0] returned);
        logic [7:0] bytes [6];
        logic [7:0] back [$];
        int         waited;

        bytes = '{8'h00, {write, 7'(address)}, value[7:0], value[15:8], value[23:16], value[31:24]};
        ring_received.delete();
        ring_send(bytes, $urandom_range(3));
        waited = 0;
        while (ring_received.size() == 0 && waited < 40) begin
            @(posedge ring_clk);
            waited++;
        end
        if (ring_received.size() == 0) begin
            fail($sformatf("ring packet to %02h did not come back", address));
            returned = 0;
            return;
        end
        back = ring_received.pop_front();
        if (trace)
            $display("cycle %0d: ring %0s %02h: %p", cycle, write ? "write" : "read", address, back);
        if (back.size() != 6 || back[0] != 8'h80 || back[1] != bytes[1])
            fail($sformatf("ring packet to %02h came back as %p", address, back));
        if (write && {back[5], back[4], back[3], back[2]} != value)
            fail($sformatf("ring write to %02h came back with data %02h%02h%02h%02h", address,
                           back[5], back[4], back[3], back[2]));
        returned = {back[5], back[4], back[3], back[2]};
    endtask

    task automatic ring_write(int address, logic [31:0] value);
        logic [31:0] ignored;

        ring_transfer(1, address, value, ignored);
    endtask

    task automatic ring_read(int address, output logic [31:0] value);
        ring_transfer(0, address, 32'h0, value);
    endtask

    task automatic ring_expect(int address, logic [31:0] value);
        logic [31:0] got;

        ring_read(address, got);
        if (got !== value)
            fail($sformatf("ring register %02h reads %08h, expected %08h", address, got, value));
    endtask

    task automatic write_timing(timing_t t);
        ring_write(8'h01, {8'(t[3]), 8'(t[2]), 8'(t[1]), 8'(t[0])});
        ring_write(8'h02, {8'h00, 8'(t[6]), 8'(t[5]), 8'(t[4])});
        ring_write(8'h03, 32'(t[7]));
    endtask

    task automatic commit();
        logic [31:0] state;
        int          polls;

        ring_write(8'h07, 32'h1);
        polls = 0;
        do begin
            ring_read(8'h07, state);
            polls++;
        end while (state[0] && polls < 20);
        if (state[0])
            fail("COMMIT still busy after 20 reads");
        $display("commit done at cycle %0d", cycle);
    endtask

    function automatic timing_t lower(timing_t a, timing_t b);
        timing_t t;

        foreach (t[i])
            t[i] = a[i] < b[i] ? a[i] : b[i];
        t[7] = a[7] > b[7] ? a[7] : b[7];
        return t;
    endfunction

    task automatic release_completions();
        cpl_hold = 0;
        cpl_return_pending += cpl_held;
        cpl_held = 0;
    endtask

    // waits
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_done();
        while (outstanding() > 0)
            @(posedge clk);
        wait_cycles(4);
    endtask

    task automatic wait_credits(longint limit);
        int     full;
        longint start;

        start = cycle;
        do begin
            @(posedge clk);
            full = 0;
            // counted as granted since release, since early descriptors spend them at once
            for (int d = 0; d < 4; d++)
                if (credits_granted[d] >= DEPTH)
                    full++;
        end while (full < 4 && cycle - start < limit);
        if (full < 4)
            fail($sformatf("command credits %0d cycles after rst_n: %0d %0d %0d %0d granted, expected %0d each", limit,
                           credits_granted[0], credits_granted[1], credits_granted[2], credits_granted[3], DEPTH));
    endtask

    task automatic wait_dies_ddr();
        for (int d = 0; d < 4; d++)
            if (!die_mode_ddr(d))
                fail($sformatf("die %0d is not in NV-DDR mode after bring-up", d));
        if (!phy_ddr)
            fail("phy_ddr low after bring-up");
    endtask

    task automatic release_reset();
        #(clk_half * 0.6);
        rst_n = 1'b1;
        wait_credits(bring_up_limit);
        wait_cycles(2);
    endtask

    task automatic power_on(int early_reads);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #100;
        queue_reads(early_reads, 16'h0020);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        wait_cycles(10);
        @(negedge clk);
        release_reset();
        wait_dies_ddr();
        for (int d = 0; d < 4; d++)
            if (die_resets(d) != 1 || die_features(d) != 1)
                fail($sformatf("bring-up of die %0d: %0d RESET and %0d SET FEATURES, expected one each",
                               d, die_resets(d), die_features(d)));
    endtask

    // runs
    int buffer_next = 16'h0100;

    function automatic int new_buffer();
        buffer_next++;
        return buffer_next;
    endfunction

    task automatic queue_reads(int count, int first_row);
        for (int i = 0; i < count; i++)
            queue_read(i % 4, first_row + i * 3 + $urandom_range(2), new_buffer());
    endtask

    task automatic run_latency();
        int order [8] = '{0, 0, 1, 3, 2, 0, 3, 1};
        int worst;

        worst = 0;
        foreach (order[i]) begin
            wait_cycles(50 + $urandom_range(20));
            @(posedge clk);
            queue_read(order[i], 16'h40 + i, new_buffer());
            latency_die = order[i];
            latency_start = -1;
            latency_armed = 1;
            wait (!latency_armed);
            if (latency_last > worst)
                worst = latency_last;
            $display("read of die %0d: first command byte at edge %0d", order[i], latency_last);
            if (latency_last > 6)
                fail($sformatf("command latency %0d edges for die %0d, at most 6", latency_last, order[i]));
            wait_done();
        end
        $display("FIGURE cmd_latency_cycles %0d", worst);
        $display("smallest t_cs seen: %0d edges", observed(6));
    endtask

    task automatic run_workload();
        int    reads;
        int    first;
        int    last;
        real   mean;

        rd_delay_max = 24;
        cpl_delay_max = 16;
        reads = 28;
        for (int i = 0; i < reads; i++)
            queue_read(i % 4, 16'h1000 + 7 * i + $urandom_range(3), new_buffer());
        wait_done();
        first = 6;
        last = reads - 2;
        if (page_end.size() < reads)
            fail($sformatf("only %0d pages left the dies, %0d expected", page_end.size(), reads));
        else begin
            mean = real'(page_end[last] - page_end[first]) / real'(last - first);
            $display("pages %0d to %0d: %0d cycles", first, last, page_end[last] - page_end[first]);
            $display("FIGURE page_cycles %0d", int'(mean + 0.5));
        end
    endtask

    task automatic run_bch();
        logic [7:0] vectors [0 : 3 * (PAGE_BYTES + PAGE_DATA + SECTORS) - 1];
        page_t      image;
        data_t      data;
        int         base;
        int         corrected;
        int         failed;
        int         differences;
        logic [55:0] parity_bits;
        sector_t    sector;

        $readmemh("tests/cases/bch_pages.hex", vectors);

        // pages of the reference model, parity checked against this encoder
        for (int p = 0; p < 3; p++) begin
            base = p * (PAGE_BYTES + PAGE_DATA + SECTORS);
            for (int k = 0; k < PAGE_BYTES; k++)
                image[k] = vectors[base + k];
            for (int k = 0; k < PAGE_DATA; k++)
                data[k] = vectors[base + PAGE_BYTES + k];
            corrected = 0;
            failed = 0;
            for (int s = 0; s < SECTORS; s++) begin
                int count;

                count = vectors[base + PAGE_BYTES + PAGE_DATA + s];
                if (count == 8'hff) begin
                    failed |= 1 << s;
                    continue;
                end
                corrected += count;
                for (int k = 0; k < SECTOR_DATA; k++)
                    sector[k] = data[s * SECTOR_DATA + k];
                parity_bits = parity(sector);
                differences = 0;
                for (int k = 0; k < SECTOR_DATA; k++)
                    differences += $countones(sector[k] ^ image[s * SECTOR_BYTES + k]);
                for (int k = 0; k < SECTOR_PARITY; k++)
                    differences += $countones((parity_bits[55 - 8 * k -: 8] ^ image[s * SECTOR_BYTES + SECTOR_DATA + k])
                                              & (k == 6 ? 8'hf0 : 8'hff));
                if (differences != count)
                    fail($sformatf("vector page %0d sector %0d: %0d bits differ from this encoder, the model says %0d",
                                   p, s, differences, count));
            end
            die_write_page(p, 16'h300 + p, image);
            queue_read_expecting(p, 16'h300 + p, new_buffer(), data, corrected, failed);
        end

        // random errors in data and parity, one to four a sector. In the last round each sector also has
        // one or two errors in the code bits of parity byte 6, the last location searched.
        for (int round = 0; round < 3; round++) begin
            int row;

            row = 16'h380 + round;
            die_read_page(3, row, image);
            for (int k = 0; k < PAGE_DATA; k++)
                data[k] = image[data_position(k)];
            corrected = 0;
            for (int s = 0; s < SECTORS; s++) begin
                int count;
                int chosen [$];

                count = round == 0 ? 1 + s % 4 : 4;
                if (round == 2) begin
                    chosen.push_back($urandom_range(1, 3));
                    if (s % 2 == 1)
                        chosen.push_back(0);
                end
                while (chosen.size() < count) begin
                    int position;

                    bit repeated;

                    position = round == 2 ? $urandom_range(52, 4147) : $urandom_range(4147);
                    repeated = 0;
                    foreach (chosen[i])
                        if (chosen[i] == position)
                            repeated = 1;
                    if (!repeated)
                        chosen.push_back(position);
                end
                foreach (chosen[i]) begin
                    int offset;

                    offset = 4147 - chosen[i];
                    die_flip_bit(3, row, s * SECTOR_BYTES + offset / 8, 7 - offset % 8);
                end
                corrected += count;
            end
            queue_read_expecting(3, row, new_buffer(), data, corrected, 0);
        end
        wait_done();
        $display("bch: %0d reads, statuses ok %0d corrected %0d uncorrectable %0d", completed,
                 status_count[ST_OK], status_count[ST_CORRECTED], status_count[ST_UNCORRECTABLE]);
    endtask

    task automatic queue_program(int d, int row, int buffer);
        data_t data;

        random_data(data);
        dram_fill(buffer, data);
        queue_op(OP_PROGRAM, d, row, buffer, 1 << ST_OK);
    endtask

    task automatic run_program_erase();
        int commands;
        int programs;
        int erases;

        u_die0.set_busy_times(25000.0, 20000.0, 30000.0, 5000.0, 1000.0);
        u_die1.set_busy_times(25000.0, 20000.0, 30000.0, 5000.0, 1000.0);
        u_die2.set_busy_times(25000.0, 20000.0, 30000.0, 5000.0, 1000.0);
        u_die3.set_busy_times(25000.0, 20000.0, 30000.0, 5000.0, 1000.0);

        // erase then program, and reads between them
        queue_op(OP_ERASE, 0, 16'h0400, 0, 1 << ST_OK);
        queue_program(0, 16'h0401, new_buffer());
        queue_program(1, 16'h0500, new_buffer());
        queue_read(2, 16'h0600, new_buffer());
        queue_program(3, 16'h0700, new_buffer());
        queue_program(2, 16'h0601, new_buffer());
        queue_read(1, 16'h0502, new_buffer());
        wait_done();

        // a reserved opcode touches nothing
        commands = u_die1.commands;
        queue_op(OP_BAD, 1, 16'h0501, 0, 1 << ST_BAD_OPCODE);
        wait_done();
        if (u_die1.commands != commands)
            fail($sformatf("the reserved opcode sent %0d commands to die 1", u_die1.commands - commands));

        // completions kept waiting for credits leave unchanged
        cpl_hold = 1;
        queue_op(OP_ERASE, 2, 16'h0540, 0, 1 << ST_OK);
        for (int i = 0; i < 7; i++)
            queue_op(OP_BAD, i % 4, 16'h0520 + i, 0, 1 << ST_BAD_OPCODE);
        queue_program(3, 16'h0701, new_buffer());
        wait_cycles(5000);
        if (cpl_credits != 0)
            fail($sformatf("completions held back, but the channel still holds %0d credits", cpl_credits));
        release_completions();
        wait_done();

        // read back through the decoder
        queue_read(0, 16'h0401, new_buffer());
        queue_read(3, 16'h0700, new_buffer());
        wait_done();

        // failures reported by the dies' status
        programs = u_die1.programs;
        erases = u_die2.erases;
        u_die1.set_program_fail(1);
        u_die2.set_erase_fail(1);
        queue_op(OP_PROGRAM, 1, 16'h0510, new_buffer(), 1 << ST_PROGRAM_FAIL);
        queue_op(OP_ERASE, 2, 16'h0640, 0, 1 << ST_ERASE_FAIL);
        queue_program(0, 16'h0402, new_buffer());
        wait_done();
        if (u_die1.programs != programs + 1 || u_die2.erases != erases + 1)
            fail("the failing program and erase did not each reach their die once");
        u_die1.set_program_fail(0);
        u_die2.set_erase_fail(0);
        queue_program(1, 16'h0511, new_buffer());
        queue_op(OP_ERASE, 2, 16'h0680, 0, 1 << ST_OK);
        wait_done();
        $display("program_erase: %0d operations, program fail %0d, erase fail %0d, bad opcode %0d", completed,
                 status_count[ST_PROGRAM_FAIL], status_count[ST_ERASE_FAIL], status_count[ST_BAD_OPCODE]);
        if (status_count[ST_PROGRAM_FAIL] != 1 || status_count[ST_ERASE_FAIL] != 1 || status_count[ST_BAD_OPCODE] != 8)
            fail("program_erase: expected one PROGRAM_FAIL, one ERASE_FAIL and eight BAD_OPCODE completions");
    endtask

    task automatic run_program_order();
        int    shared [2];
        data_t stale;
        data_t source;
        page_t page;

        u_die0.set_busy_times(25000.0, 20000.0, 30000.0, 5000.0, 1000.0);
        u_die1.set_busy_times(25000.0, 20000.0, 30000.0, 5000.0, 1000.0);

        // a read into X and a program from X on the same die, twice over
        for (int i = 0; i < 2; i++) begin
            shared[i] = new_buffer();
            random_data(stale);
            dram_fill(shared[i], stale);
        end
        queue_reads(2, 16'h0800);
        for (int i = 0; i < 2; i++) begin
            queue_read(i, 16'h0900 + i, shared[i]);
            queue_op(OP_PROGRAM, i, 16'h0a00 + i, shared[i], 1 << ST_OK);
        end
        queue_read(2, 16'h0b00, new_buffer());
        queue_read(3, 16'h0b01, new_buffer());
        wait_done();

        // the programmed pages hold the data of the pages read
        for (int i = 0; i < 2; i++) begin
            die_read_page(i, 16'h0900 + i, page);
            for (int k = 0; k < PAGE_DATA; k++)
                source[k] = page[data_position(k)];
            queue_read_expecting(i, 16'h0a00 + i, new_buffer(), source, 0, 0);
        end
        wait_done();

        // two programs taking both buffers a cycle apart
        for (int lead = 0; lead < 3; lead++)
            fetch_pair(lead, 16'h0c00 + 8 * lead);
    endtask

    // Both buffers hold read pages whose completions wait for credits. One credit, released just
    // before the programs' descriptors, frees buffer 0 ahead of them and buffer 1 two cycles later,
    // so with a lead of one cycle the buffers are taken in consecutive cycles, buffer 0 first.
    task automatic fetch_pair(int lead, int row);
        int first;
        int second;

        wait_cycles(40);
        cpl_hold = 1;
        for (int i = 0; i < CPL_CREDITS; i++)
            queue_op(OP_BAD, 3, row, 0, 1 << ST_BAD_OPCODE);
        while (cpl_credits != 0)
            @(posedge clk);

        first = new_buffer();
        second = new_buffer();
        queue_read(2, row, first);
        queue_read(3, row + 1, second);
        while (read_beats[first] != 520 || read_beats[second] != 520)
            @(posedge clk);
        wait_cycles(20);

        @(negedge clk);
        release_cycle_held = cycle + 2;
        send_not_before = cycle + 2 + lead;
        queue_program(0, row + 2, new_buffer());
        queue_program(1, row + 3, new_buffer());
        while (active[0].size() == 0 || active[1].size() == 0 || !active[0][0].fetched || !active[1][0].fetched)
            @(posedge clk);
        release_completions();
        wait_done();
        $display("program_order: fetch pair with a credit lead of %0d done at cycle %0d", lead, cycle);
    endtask

    task automatic spend_cpl_credits(int row);
        cpl_hold = 1;
        for (int i = 0; i < CPL_CREDITS; i++)
            queue_op(OP_BAD, 3, row, 0, 1 << ST_BAD_OPCODE);
        while (cpl_credits != 0)
            @(posedge clk);
    endtask

    // The read of die d can start only after the earlier operation's completion has left the
    // die for the channel's completion register, so a whole page sent here means both wait there.
    task automatic read_behind_held(int d, int buffer, string earlier);
        longint start;

        start = cycle;
        while (read_beats[buffer] != 520 && cycle - start < 40000)
            @(posedge clk);
        if (read_beats[buffer] != 520) begin
            fail($sformatf("read of die %0d behind a held %s: %0d of 520 beats after %0d cycles", d, earlier,
                           read_beats[buffer], cycle - start));
            return;
        end
        $display("cpl_order: read of die %0d sent its page at cycle %0d, the %s completion still held", d, cycle,
                 earlier);

        // long enough for the read's completion to be posted as well
        wait_cycles(200);
        if (cpl_credits != 0 || active[d].size() != 2)
            fail($sformatf("die %0d: %0d operations outstanding with %0d completion credits, expected the %s and the read with none",
                           d, active[d].size(), cpl_credits, earlier));
        release_completions();
        wait_done();
    endtask

    // opcode-3 descriptors kept queued for the dies of stream_die
    bit stream_on = 0;
    bit stream_die [4];
    int stream_queued [4];
    int stream_base [4];

    task automatic keep_stream();
        while (stream_on) begin
            for (int d = 0; d < 4; d++)
                if (stream_die[d] && waiting[d].size() < 2) begin
                    queue_op(OP_BAD, d, 16'h1a00 + d, 0, 1 << ST_BAD_OPCODE);
                    stream_queued[d]++;
                end
            @(posedge clk);
        end
    endtask

    task automatic start_stream(bit [3:0] dies);
        for (int d = 0; d < 4; d++) begin
            stream_die[d] = dies[d];
            stream_queued[d] = 0;
            stream_base[d] = status_by_die[d][ST_BAD_OPCODE];
        end
        stream_on = 1;
        fork
            keep_stream();
        join_none
    endtask

    task automatic stop_stream();
        stream_on = 0;
        wait_done();
        for (int d = 0; d < 4; d++)
            if (stream_die[d] && status_by_die[d][ST_BAD_OPCODE] - stream_base[d] != stream_queued[d])
                fail($sformatf("die %0d: %0d BAD_OPCODE completions for %0d opcode-3 descriptors", d,
                               status_by_die[d][ST_BAD_OPCODE] - stream_base[d], stream_queued[d]));
    endtask

    // held completion credits handed back one every credit_pace cycles
    int credit_pace = 0;

    task automatic pace_credits();
        while (credit_pace > 0) begin
            wait_cycles(credit_pace);
            if (cpl_held > 0) begin
                cpl_held--;
                cpl_return_pending++;
            end
        end
    endtask

    // The page buffer posts the read's completion a few cycles after the last rd_* beat, and it then
    // waits behind one completion of the scheduler's register at most. With credits back within two
    // cycles each leaves in under 10, so a read still waiting after 100 is held by the other dies.
    localparam int READ_CPL_BOUND = 100;

    task automatic read_amid_stream();
        int     buffer;
        int     bad_start;
        int     bad_at_beat;
        longint start;
        longint last_beat;

        bad_start = status_count[ST_BAD_OPCODE];
        buffer = new_buffer();
        queue_read(0, 16'h1940, buffer);
        start_stream(4'b1110);
        start = cycle;
        while (read_beats[buffer] != 520 && cycle - start < 40000)
            @(posedge clk);
        last_beat = cycle;
        bad_at_beat = status_count[ST_BAD_OPCODE];
        if (read_beats[buffer] != 520)
            fail($sformatf("read of die 0 amid opcode-3 descriptors: %0d of 520 beats after %0d cycles",
                           read_beats[buffer], cycle - start));

        while (active[0].size() != 0 && cycle - last_beat <= READ_CPL_BOUND)
            @(posedge clk);
        if (active[0].size() != 0)
            fail($sformatf("read of die 0: no completion at cycle %0d, %0d cycles after its last rd_* beat at cycle %0d, while %0d completions of dies 1 to 3 went out",
                           cycle, cycle - last_beat, last_beat, status_count[ST_BAD_OPCODE] - bad_at_beat));
        else
            $display("cpl_order: read of die 0 completed at cycle %0d, %0d after its last beat, amid %0d BAD_OPCODE completions of dies 1 to 3",
                     cycle, cycle - last_beat, status_count[ST_BAD_OPCODE] - bad_start);
        stop_stream();
    endtask

    // One credit every 8 cycles gives dies 1 and 2 time to refill their queues between two
    // completions, so both always have one waiting. Die 3 then goes after at most one completion
    // of each of them and leaves within four credit steps. The bound is twice that.
    localparam int TURN_PACE = 8;
    localparam int TURN_BOUND = 8 * TURN_PACE;

    task automatic turn_amid_stream();
        int     completions_before;
        int     bad_start;
        longint sent;

        cpl_hold = 1;
        start_stream(4'b0110);
        while (cpl_credits != 0)
            @(posedge clk);
        credit_pace = TURN_PACE;
        fork
            pace_credits();
        join_none
        wait_cycles(20 * TURN_PACE);

        completions_before = completed_by_die[3];
        queue_op(OP_BAD, 3, 16'h1a03, 0, 1 << ST_BAD_OPCODE);
        while (waiting[3].size() != 0)
            @(posedge clk);
        sent = cycle;
        bad_start = status_count[ST_BAD_OPCODE];
        while (completed_by_die[3] == completions_before && cycle - sent <= TURN_BOUND)
            @(posedge clk);
        if (completed_by_die[3] == completions_before)
            fail($sformatf("opcode-3 descriptor of die 3 sent at cycle %0d: no completion at cycle %0d, while %0d completions of dies 1 and 2 went out",
                           sent, cycle, status_count[ST_BAD_OPCODE] - bad_start));
        else
            $display("cpl_order: opcode-3 descriptor of die 3 completed at cycle %0d, %0d after it was sent, behind %0d of dies 1 and 2",
                     cycle, cycle - sent, status_count[ST_BAD_OPCODE] - bad_start - 1);

        credit_pace = 0;
        release_completions();
        stop_stream();
    endtask

    task automatic run_cpl_order();
        int erases;
        int programs;
        int buffer;

        dies_set_busy_times(25000.0, 20000.0, 30000.0, 5000.0, 1000.0);

        // erase then read on die 0
        erases = u_die0.erases;
        spend_cpl_credits(16'h1800);
        queue_op(OP_ERASE, 0, 16'h1840, 0, 1 << ST_OK);
        buffer = new_buffer();
        queue_read(0, 16'h1880, buffer);
        read_behind_held(0, buffer, "erase");
        if (u_die0.erases != erases + 1)
            fail($sformatf("die 0 ran %0d erases, expected one", u_die0.erases - erases));

        // program then read on die 1
        programs = u_die1.programs;
        spend_cpl_credits(16'h1801);
        queue_program(1, 16'h18c0, new_buffer());
        buffer = new_buffer();
        queue_read(1, 16'h1900, buffer);
        read_behind_held(1, buffer, "program");
        if (u_die1.programs != programs + 1)
            fail($sformatf("die 1 ran %0d programs, expected one", u_die1.programs - programs));

        // completions of other dies keep coming, credits back within two cycles
        cpl_delay_max = 1;
        read_amid_stream();
        turn_amid_stream();
    endtask

    task automatic run_dr3();
        u_die0.set_busy_times(25000.0, 20000.0, 30000.0, 5000.0, 1000.0);
        u_die1.set_busy_times(25000.0, 20000.0, 30000.0, 5000.0, 1000.0);
        ring_write(8'h04, 32'd1000000);
        commit();

        // r0, r1, then p0, p1 with their data-outs still waiting
        queue_read(0, 16'h0c00, new_buffer());
        queue_read(1, 16'h0c01, new_buffer());
        wait_cycles(40);
        queue_program(0, 16'h0d00, new_buffer());
        queue_program(1, 16'h0d01, new_buffer());
        wait_done();

        // the same with reads on the other dies keeping the scheduler busy
        for (int i = 0; i < 2; i++) begin
            queue_read(0, 16'h0c10 + i, new_buffer());
            queue_read(1, 16'h0c20 + i, new_buffer());
            queue_read(2, 16'h0c30 + i, new_buffer());
            queue_read(3, 16'h0c40 + i, new_buffer());
        end
        queue_program(0, 16'h0d10, new_buffer());
        queue_program(1, 16'h0d11, new_buffer());
        queue_read(2, 16'h0c50, new_buffer());
        queue_program(3, 16'h0d13, new_buffer());
        wait_done();
    endtask

    function automatic void check_recovery(int d, int resets_before, int features_before, string cause);
        if (die_resets(d) != resets_before + 1 || die_features(d) != features_before + 1 || !die_mode_ddr(d))
            fail($sformatf("die %0d after %s: %0d RESET and %0d SET FEATURES, %s mode; expected one each and NV-DDR", d,
                           cause, die_resets(d) - resets_before, die_features(d) - features_before,
                           die_mode_ddr(d) ? "NV-DDR" : "SDR"));
    endfunction

    task automatic wait_reset_sent(int d, int resets_before, string cause);
        longint start;

        start = cycle;
        while (die_resets(d) == resets_before && cycle - start < 3 * 4096)
            @(posedge clk);
        if (die_resets(d) == resets_before)
            fail($sformatf("die %0d was not sent RESET after %s", d, cause));
    endtask

    task automatic run_dr5();
        int earlier [4];
        int failed_die;
        int resets_before;
        int features_before;
        int timeouts_before;
        longint held;
        int commands;

        failed_die = 0;
        stall_limit = 1200000;
        cycle_limit = 2000000;
        bring_up_limit = 1100000;
        // every busy time inside the committed timeout of 16 x 256 cycles
        dies_set_busy_times(25000.0, 20000.0, 15000.0, 5000.0, 1000.0);
        ring_write(8'h05, 32'd16);
        commit();

        // status byte of an erase that never arrives, a program queued right behind it
        resets_before = u_die0.resets;
        features_before = u_die0.features;
        u_die0.drop_read_data(1);
        queue_op(OP_ERASE, 0, 16'h0d40, 0, 1 << ST_TIMEOUT);
        queue_program(0, 16'h0d81, new_buffer());
        queue_read(1, 16'h0d01, new_buffer());
        queue_read(2, 16'h0d02, new_buffer());
        wait_reset_sent(0, resets_before, "a status read that timed out");
        u_die0.drop_read_data(0);
        wait_done();
        check_recovery(0, resets_before, features_before, "a status read that timed out");
        queue_read(0, 16'h0d81, new_buffer());
        queue_read(3, 16'h0d03, new_buffer());
        wait_done();

        // read data that stops arriving on die 1
        resets_before = u_die1.resets;
        features_before = u_die1.features;
        u_die1.drop_read_data(1);
        queue_op(OP_READ, 1, 16'h0f80, new_buffer(), 1 << ST_TIMEOUT);
        queue_read(2, 16'h0f81, new_buffer());
        queue_read(3, 16'h0f82, new_buffer());
        wait_reset_sent(1, resets_before, "a data-out that timed out");
        u_die1.drop_read_data(0);
        wait_done();
        check_recovery(1, resets_before, features_before, "a data-out that timed out");
        queue_read(1, 16'h0f83, new_buffer());
        queue_read(0, 16'h0f84, new_buffer());
        wait_done();

        // die 3 times out once, then comes back through RESET and SET FEATURES
        queue_read(3, 16'h0f40, new_buffer());
        queue_read(3, 16'h0f41, new_buffer());
        queue_read(0, 16'h0f42, new_buffer());
        while (!u_die3.is_reading())
            @(posedge clk);
        u_die3.hold_busy(1);
        foreach (active[3][i])
            active[3][i].statuses = active[3][i].statuses | (1 << ST_TIMEOUT);
        resets_before = u_die3.resets;
        features_before = u_die3.features;
        wait_reset_sent(3, resets_before, "its busy timeout");
        u_die3.hold_busy(0);
        wait_done();
        check_recovery(3, resets_before, features_before, "its busy timeout");
        queue_read(3, 16'h0f43, new_buffer());
        queue_read(1, 16'h0f44, new_buffer());
        wait_done();

        // die 2 stays busy through a program, then reads and programs again
        resets_before = u_die2.resets;
        features_before = u_die2.features;
        queue_program(2, 16'h0d90, new_buffer());
        waiting[2][waiting[2].size() - 1].statuses = 1 << ST_TIMEOUT;
        queue_read(1, 16'h0d91, new_buffer());
        while (!u_die2.busy)
            @(posedge clk);
        u_die2.hold_busy(1);
        wait_reset_sent(2, resets_before, "a program that stayed busy");
        u_die2.hold_busy(0);
        queue_read(2, 16'h0d92, new_buffer());
        queue_program(2, 16'h0d93, new_buffer());
        queue_read(3, 16'h0d94, new_buffer());
        wait_done();
        check_recovery(2, resets_before, features_before, "a program that stayed busy");
        queue_read(2, 16'h0d93, new_buffer());
        wait_done();

        // die 0 stays busy through an erase, then reads and erases again
        resets_before = u_die0.resets;
        features_before = u_die0.features;
        queue_op(OP_ERASE, 0, 16'h0dc0, 0, 1 << ST_TIMEOUT);
        while (!u_die0.busy)
            @(posedge clk);
        u_die0.hold_busy(1);
        wait_reset_sent(0, resets_before, "an erase that stayed busy");
        u_die0.hold_busy(0);
        queue_read(0, 16'h0d95, new_buffer());
        queue_op(OP_ERASE, 0, 16'h0e40, 0, 1 << ST_OK);
        queue_read(1, 16'h0d96, new_buffer());
        wait_done();
        check_recovery(0, resets_before, features_before, "an erase that stayed busy");
        $display("dr5: program and erase busy timeouts, dies 2 and 0 back in NV-DDR");

        // traffic, then the failed die stays busy in the middle of an array read
        for (int i = 0; i < 12; i++)
            queue_read(i % 4, 16'h0e00 + i, new_buffer());
        while (!die_is_reading(failed_die))
            @(posedge clk);
        die_hold_busy(failed_die, 1);
        resets_before = die_resets(failed_die);
        timeouts_before = status_by_die[failed_die][ST_TIMEOUT];
        held = cycle;
        for (int d = 0; d < 4; d++)
            earlier[d] = completed_by_die[d];
        foreach (active[failed_die][i])
            active[failed_die][i].statuses = (1 << ST_TIMEOUT) | (1 << ST_DIE_FAILED) | active[failed_die][i].statuses;
        foreach (waiting[failed_die][i])
            waiting[failed_die][i].statuses = (1 << ST_TIMEOUT) | (1 << ST_DIE_FAILED);

        while (die_resets(failed_die) == resets_before && cycle - held < 3 * 4096)
            @(posedge clk);
        if (die_resets(failed_die) == resets_before)
            fail($sformatf("die %0d held R/B# low for %0d cycles without being sent RESET, BUSY_TIMEOUT is 16 x 256 cycles",
                           failed_die, cycle - held));
        wait_done();

        // still busy after the recovery RESET, the die is failed without a second TIMEOUT
        for (int i = 0; i < 8; i++) begin
            if (i % 4 == failed_die)
                queue_op(OP_READ, failed_die, 16'h0f00 + i, new_buffer(), 1 << ST_DIE_FAILED);
            else
                queue_read(i % 4, 16'h0f00 + i, new_buffer());
        end
        wait_done();
        if (status_by_die[failed_die][ST_TIMEOUT] != timeouts_before + 1)
            fail($sformatf("die %0d stuck busy: %0d TIMEOUT completions, expected one for the operation in progress",
                           failed_die, status_by_die[failed_die][ST_TIMEOUT] - timeouts_before));
        for (int d = 0; d < 4; d++)
            if (d != failed_die && completed_by_die[d] - earlier[d] < 3)
                fail($sformatf("die %0d completed %0d reads while die %0d was stuck", d, completed_by_die[d] - earlier[d],
                               failed_die));
        $display("dr5 stuck die: TIMEOUT %0d, DIE_FAILED %0d, RESET sent %0d", status_count[ST_TIMEOUT],
                 status_count[ST_DIE_FAILED], die_resets(failed_die) - resets_before);

        // rst_n with the failed die still holding R/B# low, in the middle of reads on the others
        resets_before = die_resets_while_busy(failed_die);
        queue_read(1, 16'h0f90, new_buffer());
        queue_read(2, 16'h0f92, new_buffer());
        queue_read(3, 16'h0f93, new_buffer());
        wait_cycles(3000);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(5);
        release_reset();
        if (die_resets_while_busy(failed_die) == resets_before)
            fail($sformatf("die %0d was not sent RESET after rst_n while it held R/B# low", failed_die));
        for (int d = 0; d < 4; d++)
            if (d != failed_die && !die_mode_ddr(d))
                fail($sformatf("die %0d is not in NV-DDR mode after bring-up", d));
        for (int i = 0; i < 8; i++) begin
            if (i % 4 == failed_die)
                queue_op(OP_READ, failed_die, 16'h0fa0 + i, new_buffer(), 1 << ST_DIE_FAILED);
            else
                queue_read(i % 4, 16'h0fa0 + i, new_buffer());
        end
        queue_op(OP_ERASE, failed_die, 16'h0fc0, 0, 1 << ST_DIE_FAILED);
        commands = die_commands(failed_die);
        wait_done();
        if (die_commands(failed_die) != commands)
            fail($sformatf("the failed die was sent %0d commands for its descriptors", die_commands(failed_die) - commands));
        die_hold_busy(failed_die, 0);
    endtask

    task automatic run_dr7();
        timing_t sets [4] = '{TIMING_SLOW, TIMING_TURN, TIMING_DEFAULT, TIMING_TURN};
        timing_t now;
        timing_t previous;
        int      phase;

        ring_expect(8'h00, 32'h4e43_0101);
        ring_expect(8'h04, 32'd4096);
        ring_write(8'h08, 32'hc3a5_0f96);
        ring_expect(8'h08, 32'hc3a5_0f96);
        ring_expect(8'h09, 32'h0);

        now = TIMING_DEFAULT;
        for (int step = 0; step < 4; step++) begin
            // traffic throughout, the writes land at varied ring phases
            queue_reads(6, 16'h1100 + 32 * step);
            if (step == 1)
                queue_program(2, 16'h1200, new_buffer());
            wait_cycles(300 + $urandom_range(2000));
            phase = $urandom_range(39);
            #(real'(phase));
            die_clear_observed();
            write_timing(sets[step]);
            wait_cycles(8000);

            // nothing changes before the commit
            if (observed(4) == (1 << 30))
                fail("no data-out between the register writes and the commit");
            if (sets[step][4] > now[4] && observed(4) >= sets[step][4])
                fail($sformatf("t_ccs of %0d edges seen before the commit, the committed value is %0d", observed(4), now[4]));
            die_set_timing(lower(now, sets[step]));
            #(real'($urandom_range(39)));
            commit();
            wait_cycles(6000);
            previous = now;
            now = sets[step];
            die_set_timing(now);
            die_clear_observed();
            wait_done();
            if (observed(4) == (1 << 30))
                fail("no data-out after the commit");
            if (now[4] < previous[4] && observed(4) >= previous[4])
                fail($sformatf("t_ccs of %0d edges after the commit of %0d: the commit did not take effect",
                               observed(4), now[4]));
            $display("dr7 step %0d: committed t_ccs %0d, smallest seen %0d; t_whr %0d, seen %0d", step, now[4], observed(4),
                     now[1], observed(1));
        end
        ring_expect(8'h01, {8'(now[3]), 8'(now[2]), 8'(now[1]), 8'(now[0])});
        ring_expect(8'h02, {8'h00, 8'(now[6]), 8'(now[5]), 8'(now[4])});
        ring_expect(8'h03, 32'(now[7]));

        // wide timing on an idle bus, then every kind of operation under it
        write_timing(TIMING_WIDE);
        die_set_timing(lower(now, TIMING_WIDE));
        commit();
        now = TIMING_WIDE;
        die_set_timing(now);
        die_clear_observed();
        queue_reads(4, 16'h1180);
        queue_program(1, 16'h1240, new_buffer());
        queue_op(OP_ERASE, 3, 16'h1280, 0, 1 << ST_OK);
        queue_reads(4, 16'h1190);
        wait_done();
        $display("dr7 wide timing: t_ca %0s, t_whr %0s, t_rhw %0s, t_adl %0s, t_ccs %0s, t_cs %0s, 21 bytes in %0s",
                 seen(0), seen(1), seen(2), seen(3), seen(4), seen(6), seen(7));
        for (int field = 0; field < 8; field++)
            if (field != 5 && observed(field) == (1 << 30))
                fail($sformatf("wide timing: no gap of kind %0d was seen at the dies", field));

        // a packet for a node further on passes through untaken
        begin
            logic [7:0] bytes [6];
            logic [7:0] back [$];

            bytes = '{8'h01, 8'h88, 8'h11, 8'h22, 8'h33, 8'h44};
            ring_received.delete();
            ring_send(bytes, 1);
            wait_cycles(30);
            if (ring_received.size() == 0)
                fail("a packet for hop 1 did not come out of the ring");
            else begin
                back = ring_received.pop_front();
                if (back.size() != 6 || back[0] != 8'h00 || back[1] != 8'h88 || back[5] != 8'h44)
                    fail($sformatf("a packet for hop 1 came out as %p", back));
            end
            ring_expect(8'h08, 32'hc3a5_0f96);

            // a packet cut short changes nothing
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = 8'h00;
            @(negedge ring_clk);
            ring_in_data = 8'h88;
            @(negedge ring_clk);
            ring_in_data = 8'h11;
            @(negedge ring_clk);
            ring_in_data = 8'h22;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            repeat (4) @(posedge ring_clk);
            ring_expect(8'h08, 32'hc3a5_0f96);
        end
    endtask

    // reads on dies 0 to 2 kept topped up in the background
    bit keep_reads = 0;
    int refill_row [3];

    task automatic keep_queues_full();
        while (keep_reads) begin
            for (int d = 0; d < 3; d++)
                if (waiting[d].size() == 0) begin
                    queue_read(d, 16'h2000 + 16'h0200 * d + refill_row[d], new_buffer());
                    refill_row[d]++;
                end
            @(posedge clk);
        end
    endtask

    task automatic run_starvation();
        int     program_wait;
        timing_t t;
        int     paced;
        int     data_out;
        int     program_op;
        int     program_busy;
        int     status_read;
        int     buffer;
        longint stall_from;
        longint buffer_bound;
        longint fetched_at;
        longint done_at;
        longint bound;
        longint last_before;
        longint first_after;
        int     pages;
        longint asked;

        program_wait = 2000;
        t = TIMING_DEFAULT;
        dies_set_busy_times(25000.0, 20000.0, 30000.0, 5000.0, 1000.0);
        ring_write(8'h06, 32'(program_wait));
        commit();
        ring_expect(8'h06, 32'(program_wait));

        // bus operations at the committed timing
        paced = (PAGE_BYTES * 1000 + t[7] - 1) / t[7];
        data_out = t[6] + 3 * t[0] + t[4] + paced + 8 + t[2];
        program_op = t[6] + 6 * t[0] + t[3] + paced + t[0] + t[5];
        program_busy = int'(20000.0 / (2.0 * clk_half)) + 1;
        status_read = t[6] + t[1] + 8 + t[2];

        // the program arrives once data-outs run back to back
        foreach (refill_row[d])
            refill_row[d] = 0;
        keep_reads = 1;
        fork
            keep_queues_full();
        join_none
        while (pages_seen < 2)
            @(posedge clk);
        buffer = new_buffer();
        program_sent = -1;
        wr_req_cycle = -1;
        queue_program(3, 16'h2700, buffer);
        while (program_sent < 0)
            @(posedge clk);

        // The descriptor reaches the scheduler, and a granted array read its first byte at the port,
        // within the 6 edges of the command latency. Edges after stall_from must show no 00h.
        stall_from = program_sent + program_wait + 6;

        // at most one data-out per read die is owed or on the bus when array reads stop
        buffer_bound = stall_from + 3 * (data_out + 64);
        while (wr_req_cycle < 0 && cycle < buffer_bound)
            @(posedge clk);
        if (wr_req_cycle < 0) begin
            fail($sformatf("no wr_req for the program %0d cycles after its descriptor, bound %0d", cycle - program_sent,
                           buffer_bound - program_sent));
            keep_reads = 0;
            return;
        end
        if (wr_req_cycle < program_sent + program_wait)
            fail($sformatf("the program got a buffer %0d cycles after its descriptor, before program_wait %0d ran out",
                           wr_req_cycle - program_sent, program_wait));
        while (fetching || fetch_queue.size() > 0)
            @(posedge clk);
        fetched_at = cycle;

        // The fetch is the bench memory's own time. A data-out that takes the bus during tPROG
        // holds off the status read, since no operation is preempted.
        bound = buffer_bound + (fetched_at - wr_req_cycle) + 3 * 30 + program_op + program_busy + data_out + status_read
                + 3 * 64;
        while (completed_by_die[3] == 0 && cycle < bound)
            @(posedge clk);
        done_at = cycle;
        if (completed_by_die[3] == 0)
            fail($sformatf("the program did not complete within %0d cycles of its descriptor", bound - program_sent));
        else if (status_by_die[3][ST_OK] != 1)
            fail("the program did not complete with OK");
        for (int d = 0; d < 3; d++)
            if (active[d].size() == 0)
                fail($sformatf("die %0d had no read queued when the program completed", d));

        // no array read from program_wait until the buffer
        last_before = -1;
        first_after = -1;
        foreach (read_starts[i]) begin
            if (read_starts[i] > stall_from && read_starts[i] <= wr_req_cycle)
                fail($sformatf("array read started at edge %0d, %0d after the program's descriptor, before its buffer at %0d",
                               read_starts[i], read_starts[i] - program_sent, wr_req_cycle - program_sent));
            if (read_starts[i] <= stall_from)
                last_before = read_starts[i];
            if (read_starts[i] > wr_req_cycle && first_after < 0)
                first_after = read_starts[i];
        end
        if (first_after < 0)
            fail("no array read after the program got its buffer");
        $display("starvation: after the descriptor, last array read at %0d, wr_req at %0d (bound %0d), next array read at %0d",
                 last_before - program_sent, wr_req_cycle - program_sent, buffer_bound - program_sent, first_after - program_sent);
        $display("starvation: fetch %0d cycles, completion at %0d (bound %0d)", fetched_at - wr_req_cycle,
                 done_at - program_sent, bound - program_sent);

        keep_reads = 0;
        wait_done();
        for (int d = 0; d < 3; d++)
            if (status_by_die[d][ST_OK] != completed_by_die[d])
                fail($sformatf("die %0d: %0d of %0d reads completed with OK", d, status_by_die[d][ST_OK], completed_by_die[d]));
        $display("starvation: %0d reads on dies 0 to 2, program on die 3 OK", completed_by_die[0] + completed_by_die[1]
                 + completed_by_die[2]);

        // rst_n alone while a second starved program holds array reads off
        keep_reads = 1;
        fork
            keep_queues_full();
        join_none
        pages = pages_seen;
        while (pages_seen < pages + 2)
            @(posedge clk);
        program_sent = -1;
        wr_req_cycle = -1;
        queue_program(3, 16'h2701, new_buffer());
        while (program_sent < 0)
            @(posedge clk);
        stall_from = program_sent + program_wait + 6;
        while (cycle < stall_from + 500)
            @(posedge clk);
        keep_reads = 0;
        if (wr_req_cycle >= 0)
            fail($sformatf("the second program had its buffer %0d cycles after its descriptor, before rst_n",
                           wr_req_cycle - program_sent));
        foreach (read_starts[i])
            if (read_starts[i] > stall_from)
                fail($sformatf("array read at edge %0d, %0d after the second program's descriptor, during its wait",
                               read_starts[i], read_starts[i] - program_sent));
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(4);
        @(negedge clk);
        release_reset();
        wait_dies_ddr();

        // the first read after release starts within the command latency
        latency_die = 1;
        latency_start = -1;
        latency_armed = 1;
        queue_read(1, 16'h2780, new_buffer());
        asked = cycle;
        while (latency_armed && cycle - asked < 1000)
            @(posedge clk);
        if (latency_armed)
            fail("no array read within 1000 cycles of the first read descriptor after rst_n during a program stall");
        else if (latency_last > 6)
            fail($sformatf("first read after rst_n during a program stall: command latency %0d edges, at most 6",
                           latency_last));
        wait_done();
        queue_reads(6, 16'h2790);
        queue_program(3, 16'h2702, new_buffer());
        wait_done();
        $display("starvation: rst_n during the stall, first read after it at edge %0d", latency_last);
    endtask

    // rst_n alone right after a single commit, with credits offered through its release
    bit ring_across_done = 0;

    task automatic ring_across_reset(logic [31:0] value);
        ring_write(8'h08, value);
        ring_across_done = 1;
    endtask

    task automatic run_reset_release();
        int     completed_before;
        int     buffer;
        longint start;

        queue_reads(8, 16'h1500);
        while (u_die1.page_column() < 1000)
            @(posedge clk);
        die_set_timing(lower(TIMING_DEFAULT, TIMING_SLOW));
        write_timing(TIMING_SLOW);
        ring_write(8'h07, 32'h1);

        // credit returns are held, so the channel spends exactly the credits it took
        early_credits = FIRST_EDGE;
        initial_rd = RD_CREDITS - 1;
        initial_cpl = 0;
        rd_hold = 1;
        cpl_hold = 1;
        ring_across_done = 0;
        fork
            ring_across_reset(32'h6c3d_0e17);
        join_none
        while (!ring_in_valid)
            @(posedge clk);
        wait_cycles(10);
        @(negedge clk);
        rst_n = 1'b0;
        die_set_timing(TIMING_SLOW);
        wait_cycles(4);
        @(negedge clk);
        for (int d = 0; d < 3; d++)
            queue_op(OP_BAD, d, 16'h1580 + d, 0, 1 << ST_BAD_OPCODE);
        completed_before = completed;
        release_reset();
        early_credits = 0;
        wait_dies_ddr();
        while (!ring_across_done)
            @(posedge clk);
        ring_expect(8'h08, 32'h6c3d_0e17);

        // one completion credit, from edge FIRST_EDGE
        wait_cycles(300);
        if (completed - completed_before != 1)
            fail($sformatf("%0d completions after rst_n against credits offered up to edge %0d, expected one",
                           completed - completed_before, FIRST_EDGE));

        // rd_* credits: the one of edge FIRST_EDGE and the top's own grant, one short
        buffer = new_buffer();
        queue_read(3, 16'h1590, buffer);
        start = cycle;
        while (rd_held < RD_CREDITS && cycle - start < 20000)
            @(posedge clk);
        wait_cycles(200);
        if (rd_held != RD_CREDITS)
            fail($sformatf("%0d rd_* beats against %0d credits, one of them offered at edge %0d after rst_n",
                           rd_held, RD_CREDITS, FIRST_EDGE));
        $display("reset_release: %0d completion and %0d rd_* beats against the credits counted after rst_n",
                 completed - completed_before, rd_held);

        // the rest of the grant, then traffic at the committed timing
        rd_hold = 0;
        rd_return_pending += rd_held;
        rd_held = 0;
        release_completions();
        cpl_return_pending += CPL_CREDITS - 1;
        initial_rd = RD_CREDITS;
        initial_cpl = CPL_CREDITS;
        die_clear_observed();
        queue_reads(4, 16'h15a0);
        wait_done();
        if (observed(4) == (1 << 30) || observed(4) < TIMING_SLOW[4])
            fail($sformatf("t_ccs of %0s edges after rst_n, the single commit before it gives %0d", seen(4),
                           TIMING_SLOW[4]));
        ring_expect(8'h01, {8'(TIMING_SLOW[3]), 8'(TIMING_SLOW[2]), 8'(TIMING_SLOW[1]), 8'(TIMING_SLOW[0])});
        $display("reset_release: committed timing after rst_n, t_ccs seen %0d", observed(4));
    endtask

    task automatic ring_reset_then_packet(int start, logic [31:0] value);
        logic [7:0] bytes [6];

        @(posedge ring_clk);
        #5;
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #5;
        ring_rst_n = 1'b1;
        ring_received.delete();

        // bytes 2 and 3 also read as a write to SCRATCH, so a late start shows up
        bytes = '{8'h00, 8'h88, value[7:0], value[15:8], value[23:16], value[31:24]};
        // the first byte is sampled at rising edge number start after release
        if (start > 1) begin
            repeat (start - 1) @(posedge ring_clk);
            @(negedge ring_clk);
        end
        foreach (bytes[i]) begin
            if (i > 0)
                @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = bytes[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (12) @(posedge ring_clk);
    endtask

    task automatic run_resets();
        logic [31:0] scratch;
        int          resets_before [4];
        int          features_before [4];

        // the first descriptor right after the first credit
        if (first_send_cycle == 0 || first_send_cycle - first_credit_cycle > 1)
            fail("the first descriptor after power-on did not go out right after the first credit");
        wait_done();

        // slower timing committed, then rst_n alone in the middle of a data-out
        write_timing(TIMING_SLOW);
        commit();
        wait_cycles(40);
        die_set_timing(TIMING_SLOW);
        queue_reads(8, 16'h1300);
        while (u_die1.page_column() < 1500)
            @(posedge clk);
        for (int d = 0; d < 4; d++) begin
            resets_before[d] = die_resets(d);
            features_before[d] = die_features(d);
        end
        #(clk_half * 0.3);
        rst_n = 1'b0;
        wait_cycles(4);
        @(negedge clk);
        first_send_cycle = 0;
        queue_reads(4, 16'h1340);
        release_reset();
        wait_dies_ddr();
        for (int d = 0; d < 4; d++)
            if (die_resets(d) != resets_before[d] + 1 || die_features(d) != features_before[d] + 1)
                fail($sformatf("bring-up after rst_n: die %0d got %0d RESET and %0d SET FEATURES, expected one each", d,
                               die_resets(d) - resets_before[d], die_features(d) - features_before[d]));
        if (first_send_cycle == 0 || first_send_cycle - first_credit_cycle > 1)
            fail("the first descriptor after rst_n did not go out right after the first credit");
        die_clear_observed();
        wait_done();
        if (observed(4) < TIMING_SLOW[4])
            fail("timing after rst_n is not the committed one");
        ring_expect(8'h01, {8'(TIMING_SLOW[3]), 8'(TIMING_SLOW[2]), 8'(TIMING_SLOW[1]), 8'(TIMING_SLOW[0])});
        $display("resets: rst_n in mid-read done, t_ccs seen %0d", observed(4));

        // ring_rst_n alone in mid-traffic: the clk domain keeps its timing
        queue_reads(8, 16'h1400);
        while (u_die2.page_column() < 800)
            @(posedge clk);
        ring_write(8'h08, 32'h5a5a_0001);
        @(posedge ring_clk);
        #7;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #7;
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        wait_done();
        wait_dies_ddr();
        ring_expect(8'h01, 32'h090c_0a03);
        ring_expect(8'h02, 32'h0002_0c3b);
        ring_expect(8'h03, 32'd851);
        ring_expect(8'h08, 32'h0);
        ring_expect(8'h00, 32'h4e43_0101);

        // packets starting 1 to 3 ring cycles after release are dropped whole, from cycle 4 taken
        for (int start = 1; start <= 4; start++) begin
            logic [31:0] value;
            logic [31:0] expected;

            value = 32'h5500_0000 | (start << 16) | 32'h0000_8800;
            expected = start < 4 ? 32'h0 : value;
            ring_reset_then_packet(start, value);
            ring_read(8'h08, scratch);
            $display("resets: packet at ring cycle %0d after release: SCRATCH %08h", start, scratch);
            if (scratch != expected)
                fail($sformatf("packet at ring cycle %0d after release: SCRATCH %08h, expected %08h", start, scratch, expected));
        end
        queue_reads(4, 16'h1440);
        wait_done();

        // rst_n after ring_rst_n alone comes up with the defaults
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(3);
        release_reset();
        wait_dies_ddr();
        die_set_timing(TIMING_DEFAULT);
        die_clear_observed();
        queue_reads(4, 16'h1480);
        wait_done();
        if (observed(4) >= TIMING_SLOW[4])
            fail($sformatf("t_ccs of %0d edges after rst_n, the defaults give %0d", observed(4), TIMING_DEFAULT[4]));
        $display("resets: defaults after ring_rst_n then rst_n, t_ccs seen %0d", observed(4));
    endtask

    initial begin
        int seed;

        void'($value$plusargs("test=%s", test_name));
        if ($test$plusargs("trace")) begin
            trace = 1;
            u_die0.trace = 1;
            u_die1.trace = 1;
            u_die2.trace = 1;
            u_die3.trace = 1;
        end
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        for (int d = 0; d < 4; d++) begin
            cmd_credits[d] = 0;
            credits_granted[d] = 0;
            completed_by_die[d] = 0;
        end
        foreach (status_count[i])
            status_count[i] = 0;
        foreach (status_by_die[d, i])
            status_by_die[d][i] = 0;
        $display("run %s, die queue depth %0d", test_name, DEPTH);

        power_on(test_name == "resets" ? 4 : 0);
        case (test_name)
            "latency": run_latency();
            "workload": run_workload();
            "bch": run_bch();
            "program_erase": run_program_erase();
            "program_order": run_program_order();
            "cpl_order": run_cpl_order();
            "resets": run_resets();
            "dr3": run_dr3();
            "dr5": run_dr5();
            "dr7": run_dr7();
            "starvation": run_starvation();
            "reset_release": run_reset_release();
            default: fail($sformatf("unknown run %s", test_name));
        endcase
        wait_done();
        wait_cycles(64);

        // every credit back where it started
        for (int d = 0; d < 4; d++)
            if (cmd_credits[d] != DEPTH)
                fail($sformatf("die %0d holds %0d command credits at the end, expected %0d", d, cmd_credits[d], DEPTH));
        if (rd_credits != RD_CREDITS || cpl_credits != CPL_CREDITS)
            fail($sformatf("the channel holds %0d rd_* and %0d completion credits at the end, expected %0d and %0d",
                           rd_credits, cpl_credits, RD_CREDITS, CPL_CREDITS));
        if (in_burst || fetching || fetch_queue.size() > 0)
            fail("a burst or a page fetch is unfinished at the end");
        $display("%0d operations completed in %0d cycles", completed, cycle);
        $display("smallest NV-DDR gaps since the last clear: t_ca %0s, t_whr %0s, t_rhw %0s, t_adl %0s, t_ccs %0s, t_cs %0s",
                 seen(0), seen(1), seen(2), seen(3), seen(4), seen(6));
        $display("fastest 21 data bytes since the last clear: %0s cycles", seen(7));
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
