`timescale 1ns/1ps

package nand_page;

    localparam int SECTORS = 8;
    localparam int SECTOR_DATA = 512;
    localparam int SECTOR_PARITY = 7;
    localparam int SECTOR_BYTES = 540;
    localparam int PAGE_DATA = 4096;
    localparam int PAGE_BYTES = 4320;

    typedef logic [7:0] page_t [PAGE_BYTES];
    typedef logic [7:0] data_t [PAGE_DATA];
    typedef logic [7:0] sector_t [SECTOR_DATA];

    // pure functions, so that Verilator keeps each as one call. Inlined into every caller,
    // they made the bench take minutes to build.

    function automatic int gf_mul(int a, int b);
        /* verilator no_inline_task */
        int product;

        product = 0;
        for (int i = 0; i < 13; i++)
            if (b[i])
                product = product ^ (a << i);
        for (int i = 24; i >= 13; i--)
            if (product[i])
                product = product ^ (32'h201b << (i - 13));
        return product;
    endfunction

    // product of the minimal polynomials of alpha, alpha^3 and so on, one for each correctable error
    function automatic logic [52:0] generator_of(int errors);
        /* verilator no_inline_task */
        int          minimal [14];
        int          next [14];
        int          root;
        logic [52:0] product;
        logic [52:0] shifted;

        product = 53'd1;
        for (int j = 1; j <= 2 * errors - 1; j += 2) begin
            root = 1;
            for (int i = 0; i < j; i++)
                root = gf_mul(root, 2);
            foreach (minimal[i])
                minimal[i] = i == 0 ? 1 : 0;
            for (int k = 0; k < 13; k++) begin
                next[0] = gf_mul(minimal[0], root);
                for (int i = 1; i < 14; i++)
                    next[i] = minimal[i - 1] ^ gf_mul(minimal[i], root);
                minimal = next;
                root = gf_mul(root, root);
            end
            shifted = product;
            product = '0;
            for (int i = 0; i < 14; i++)
                if (minimal[i] == 1)
                    product = product ^ (shifted << i);
        end
        return product;
    endfunction

    function automatic logic [52:0] generator();
        /* verilator no_inline_task */
        return generator_of(4);
    endfunction

    // parity bytes 0 to 6 of one sector, byte 0 in bits 55:48
    function automatic logic [55:0] parity(input sector_t data);
        /* verilator no_inline_task */
        logic [52:0] polynomial;
        logic [51:0] remainder;
        logic        feedback;

        polynomial = generator();
        remainder = '0;
        for (int k = 0; k < SECTOR_DATA; k++) begin
            for (int b = 7; b >= 0; b--) begin
                feedback = data[k][b] ^ remainder[51];
                remainder = {remainder[50:0], 1'b0};
                if (feedback)
                    remainder = remainder ^ polynomial[51:0];
            end
        end
        return {remainder, 4'hf};
    endfunction

    function automatic int data_position(int k);
        /* verilator no_inline_task */
        return (k / SECTOR_DATA) * SECTOR_BYTES + k % SECTOR_DATA;
    endfunction

    // flash image of a 4 KB data area: data, parity and ffh per sector
    function automatic void encode_page(input data_t data, output page_t page);
        /* verilator no_inline_task */
        sector_t     sector;
        logic [55:0] bits;

        for (int s = 0; s < SECTORS; s++) begin
            for (int k = 0; k < SECTOR_DATA; k++) begin
                sector[k] = data[s * SECTOR_DATA + k];
                page[s * SECTOR_BYTES + k] = sector[k];
            end
            bits = parity(sector);
            for (int k = 0; k < SECTOR_PARITY; k++)
                page[s * SECTOR_BYTES + SECTOR_DATA + k] = bits[55 - 8 * k -: 8];
            for (int k = SECTOR_DATA + SECTOR_PARITY; k < SECTOR_BYTES; k++)
                page[s * SECTOR_BYTES + k] = 8'hff;
        end
    endfunction

    // content of a page that was never programmed or erased
    function automatic logic [7:0] pattern_byte(int channel, int die, int row, int k);
        /* verilator no_inline_task */
        logic [31:0] x;

        x = (32'(row) + 32'd1) * 32'h9e3779b9;
        x = x ^ (32'(channel) * 32'h85ebca6b) ^ (32'(die) * 32'hc2b2ae35) ^ (32'(k / 4) * 32'h27d4eb2f);
        x = x ^ (x >> 15);
        x = x * 32'h2c1b3c6d;
        x = x ^ (x >> 12);
        x = x * 32'h297a2d39;
        x = x ^ (x >> 15);
        return x[8 * (k % 4) +: 8];
    endfunction

    function automatic void pattern_page(int channel, int die, int row, output page_t page);
        /* verilator no_inline_task */
        data_t data;

        for (int k = 0; k < PAGE_DATA; k++)
            data[k] = pattern_byte(channel, die, row, k);
        encode_page(data, page);
    endfunction

endpackage

module nand_die #(
    parameter int CHANNEL = 0,
    parameter int DIE = 0,
    parameter int PAGES_PER_BLOCK = 64
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [3:0] phy_ce_n,
    input  logic       phy_dout_valid,
    input  logic [7:0] phy_dout,
    input  logic       phy_cle,
    input  logic       phy_ale,
    input  logic       phy_wr_n,
    input  logic       phy_rd_req,
    input  logic       phy_ddr,

    output logic       din_valid,
    output logic [7:0] din,
    output logic       rb_n
);

    import nand_page::*;

    typedef enum int {
        IDLE, READ_ADDRESS, READ_CONFIRM, COLUMN_ADDRESS, COLUMN_CONFIRM, PROGRAM_ADDRESS,
        PROGRAM_DATA, ERASE_ADDRESS, ERASE_CONFIRM, FEATURE_ADDRESS, FEATURE_DATA
    } state_t;

    typedef enum int {OUT_NONE, OUT_STATUS, OUT_PAGE} out_t;

    typedef enum int {OP_NONE, OP_READ, OP_PROGRAM, OP_ERASE, OP_RESET, OP_FEATURE} op_t;

    // busy times
    real read_ns = 25000.0;
    real program_ns = 50000.0;
    real erase_ns = 100000.0;
    real reset_ns = 5000.0;
    real feature_ns = 1000.0;

    // nv-ddr timing that the checks expect, in cycles
    int nv_ca = 3;
    int nv_whr = 10;
    int nv_rhw = 12;
    int nv_adl = 9;
    int nv_ccs = 59;
    int nv_wb = 12;
    int nv_cs = 2;
    int nv_step = 851;

    // sdr timing mode 0 during bring-up
    localparam int SDR_CA = 12;
    localparam int SDR_WHR = 15;
    localparam int SDR_RHW = 24;
    localparam int SDR_ADL = 24;
    localparam int SDR_CCS = 59;
    localparam int SDR_WB = 24;
    localparam int SDR_CS = 9;
    localparam int SDR_BYTE = 12;

    // fault and behaviour knobs
    bit busy_held = 0;
    bit read_data_dropped = 0;
    int drop_page_at = -1;
    bit drop_status = 0;
    bit program_fails = 0;
    bit erase_fails = 0;
    int latency_low = 2;
    int latency_high = 8;
    bit trace = 0;

    // what the bench can read back
    longint cycle = 0;
    bit     mode_ddr = 0;
    int     errors = 0;
    int     resets = 0;
    int     resets_while_busy = 0;
    int     features = 0;
    int     array_reads = 0;
    int     data_outs = 0;
    int     programs = 0;
    int     erases = 0;
    int     commands = 0;

    // smallest gaps seen in nv-ddr since clear_observed
    int observed_ca;
    int observed_whr;
    int observed_ccs;
    int observed_rhw;
    int observed_adl;
    int observed_cs;
    int observed_span;

    // array
    page_t pages [int];
    bit    erased [int];

    // die state
    state_t      state = IDLE;
    out_t        out_kind = OUT_NONE;
    logic [7:0]  address [5];
    int          address_count = 0;
    page_t       page_register;
    bit          register_valid = 0;
    bit          register_started = 0;
    int          register_row = 0;
    int          column = 0;
    bit          page_dropped = 0;
    page_t       program_buffer;
    int          program_count = 0;
    int          operation_row = 0;
    logic [7:0]  feature_address;
    logic [7:0]  feature_data [4];
    int          feature_count = 0;
    bit          last_fail = 0;
    bit          needs_reset = 1;
    bit          silent = 0;

    op_t    pending_op = OP_NONE;
    op_t    running_op = OP_NONE;
    bit     busy = 0;
    bit     busy_pending = 0;
    longint busy_from = 0;
    real    busy_length = 0.0;
    real    busy_until = 0.0;
    longint busy_command_cycle = 0;
    logic [7:0] busy_command = 8'h00;
    int     busy_wb = 0;

    // read bytes on their way to the controller
    longint     due_queue [$];
    logic [7:0] byte_queue [$];

    // bus history for the checks
    bit     ce_previous = 0;
    bit     ddr_previous = 0;
    bit     all_high_previous = 1;
    longint ce_fall_cycle = 0;
    bit     cs_pending = 0;
    longint last_command_address_cycle = 0;
    bit     command_address_seen = 0;
    longint last_address_cycle = 0;
    bit     adl_pending = 0;
    longint last_command_cycle = 0;
    logic [7:0] last_command = 8'h00;
    bit     whr_pending = 0;
    longint data_window [$];
    longint last_data_cycle = 0;
    bit     data_seen = 0;
    longint last_arrival = 0;
    bit     rhw_pending = 0;

    initial begin
        din_valid = 1'b0;
        din = 8'h00;
        rb_n = 1'b1;
        clear_observed();
    end

    // knobs
    function automatic void set_busy_times(real read, real write, real erase, real reset, real feature);
        read_ns = read;
        program_ns = write;
        erase_ns = erase;
        reset_ns = reset;
        feature_ns = feature;
    endfunction

    function automatic void set_timing(int ca, int whr, int rhw, int adl, int ccs, int wb, int cs, int step);
        nv_ca = ca;
        nv_whr = whr;
        nv_rhw = rhw;
        nv_adl = adl;
        nv_ccs = ccs;
        nv_wb = wb;
        nv_cs = cs;
        nv_step = step;
    endfunction

    function automatic void set_read_latency(int low, int high);
        latency_low = low;
        latency_high = high;
    endfunction

    function automatic void hold_busy(bit on);
        busy_held = on;
    endfunction

    function automatic void drop_read_data(bit on);
        read_data_dropped = on;
    endfunction

    function automatic void set_program_fail(bit on);
        program_fails = on;
    endfunction

    function automatic void set_erase_fail(bit on);
        erase_fails = on;
    endfunction

    function automatic void clear_observed();
        observed_ca = 1 << 30;
        observed_whr = 1 << 30;
        observed_ccs = 1 << 30;
        observed_rhw = 1 << 30;
        observed_adl = 1 << 30;
        observed_cs = 1 << 30;
        observed_span = 1 << 30;
    endfunction

    // page contents
    function automatic void stored_page(int row, output page_t page);
        if (pages.exists(row))
            page = pages[row];
        else if (erased.exists(row))
            foreach (page[k])
                page[k] = 8'hff;
        else
            pattern_page(CHANNEL, DIE, row, page);
    endfunction

    function automatic void write_page(int row, input page_t page);
        pages[row] = page;
        erased.delete(row);
    endfunction

    function automatic void write_data(int row, input data_t data);
        page_t page;

        encode_page(data, page);
        write_page(row, page);
    endfunction

    function automatic void read_page(int row, output page_t page);
        stored_page(row, page);
    endfunction

    function automatic logic [7:0] read_byte(int row, int index);
        page_t page;

        stored_page(row, page);
        return page[index];
    endfunction

    // whole-page copies, since Verilator cannot assign one byte inside an associative array
    function automatic void write_byte(int row, int index, logic [7:0] value);
        page_t page;

        stored_page(row, page);
        page[index] = value;
        write_page(row, page);
    endfunction

    function automatic void flip_bit(int row, int index, int bit_index);
        page_t page;

        stored_page(row, page);
        page[index] = page[index] ^ (8'h01 << bit_index);
        write_page(row, page);
    endfunction

    function automatic void erase_block_of(int row);
        int first;

        first = row - row % PAGES_PER_BLOCK;
        for (int r = first; r < first + PAGES_PER_BLOCK; r++) begin
            pages.delete(r);
            erased[r] = 1;
        end
    endfunction

    function automatic bit is_reading();
        return busy && running_op == OP_READ;
    endfunction

    // bytes of the page handed out so far, -1 outside a data-out
    function automatic int page_column();
        return out_kind == OUT_PAGE && column < PAGE_BYTES ? column : -1;
    endfunction

    function automatic bit is_erased(int row);
        return erased.exists(row) && !pages.exists(row);
    endfunction

    // reporting
    function automatic void violation(string text);
        errors++;
        $display("nand_die ch%0d die%0d cycle %0d: %s", CHANNEL, DIE, cycle, text);
        $display("BENCH FAIL");
        $error("nand_die ch%0d die%0d: %s", CHANNEL, DIE, text);
    endfunction

    function automatic string mode_name(bit ddr);
        if (ddr)
            return "NV-DDR";
        return "SDR";
    endfunction

    function automatic int now_ca();
        return phy_ddr ? nv_ca : SDR_CA;
    endfunction

    function automatic int now_whr();
        return phy_ddr ? nv_whr : SDR_WHR;
    endfunction

    function automatic int now_rhw();
        return phy_ddr ? nv_rhw : SDR_RHW;
    endfunction

    function automatic int now_adl();
        return phy_ddr ? nv_adl : SDR_ADL;
    endfunction

    function automatic int now_ccs();
        return phy_ddr ? nv_ccs : SDR_CCS;
    endfunction

    function automatic int now_wb();
        return phy_ddr ? nv_wb : SDR_WB;
    endfunction

    function automatic int now_cs();
        return phy_ddr ? nv_cs : SDR_CS;
    endfunction

    function automatic int minimum_span();
        int span;

        span = (19000 + nv_step - 1) / nv_step;
        return span < 21 ? 21 : span;
    endfunction

    function automatic bit die_busy();
        return busy || busy_pending || busy_held;
    endfunction

    function automatic int row_address();
        return {address[4], address[3], address[2]};
    endfunction

    // operations
    function automatic void start_busy(op_t op, real length);
        int wb;

        wb = now_wb();
        busy_command_cycle = cycle;
        busy_command = phy_dout;
        busy_wb = wb;
        pending_op = op;
        busy_pending = 1;
        busy_from = cycle + (wb > 1 ? wb - 1 : 1);
        busy_length = length;
    endfunction

    function automatic void finish_operation();
        case (running_op)
            OP_READ: begin
                stored_page(operation_row, page_register);
                register_valid = 1;
                register_started = 0;
                register_row = operation_row;
                array_reads++;
            end
            OP_PROGRAM: begin
                last_fail = program_fails;
                if (!program_fails)
                    write_page(operation_row, program_buffer);
                programs++;
            end
            OP_ERASE: begin
                last_fail = erase_fails;
                if (!erase_fails)
                    erase_block_of(operation_row);
                erases++;
            end
            OP_RESET: begin
                last_fail = 0;
            end
            OP_FEATURE: begin
                mode_ddr = feature_data[0][5:4] == 2'b01;
                features++;
            end
            default: ;
        endcase
        running_op = OP_NONE;
        busy = 0;
    endfunction

    function automatic logic [7:0] confirmation(state_t from);
        case (from)
            READ_CONFIRM: return 8'h30;
            COLUMN_CONFIRM: return 8'he0;
            PROGRAM_DATA: return 8'h10;
            ERASE_CONFIRM: return 8'hd0;
            default: return 8'hff;
        endcase
    endfunction

    function automatic void check_page_left();
        if (out_kind == OUT_PAGE && column < PAGE_BYTES && !page_dropped)
            violation($sformatf("data-out of row %0h ended after %0d of %0d bytes", register_row, column, PAGE_BYTES));
    endfunction

    function automatic void take_command(logic [7:0] value);
        commands++;
        if (trace)
            $display("nand_die ch%0d die%0d cycle %0d: command %02h, busy %0d, R/B# %0d, phy_ddr %0d", CHANNEL, DIE, cycle,
                     value, die_busy(), rb_n, phy_ddr);
        if (needs_reset && value != 8'hff)
            violation($sformatf("command %02h before the first RESET after power-on", value));
        if (value != 8'hff && busy_held)
            violation($sformatf("command %02h to a die that holds R/B# low", value));
        else if (value != 8'hff && die_busy())
            violation(busy_pending
                      ? $sformatf("command %02h %0d edges after the busy command %02h, inside its t_wb of %0d edges",
                                  value, cycle - busy_command_cycle, busy_command, busy_wb)
                      : $sformatf("command %02h while R/B# is low (%0d edges after the busy command %02h)",
                                  value, cycle - busy_command_cycle, busy_command));
        if (value != 8'h05 && value != 8'he0)
            check_page_left();

        // an sdr reset is taken in either mode, so bring-up can start from an unknown one
        if (phy_ddr != mode_ddr && !(value == 8'hff && !phy_ddr))
            violation($sformatf("command %02h with phy_ddr %0d, the die is in %s", value, phy_ddr, mode_name(mode_ddr)));

        if (state != IDLE && value != 8'hff && value != confirmation(state))
            violation($sformatf("command %02h in the middle of an address or data phase (state %s)", value, state.name()));
        if (value != 8'h05 && value != 8'he0 && value != 8'h70)
            out_kind = OUT_NONE;

        case (value)
            8'h00: begin
                state = READ_ADDRESS;
                address_count = 0;
            end
            8'h30: begin
                if (state != READ_CONFIRM)
                    violation("30h without 00h and five address bytes");
                else begin
                    if (address[0] != 0 || address[1] != 0)
                        violation($sformatf("array read with column %02h%02h, expected 0", address[1], address[0]));
                    if (register_valid && !register_started)
                        violation($sformatf("array read of row %0h overwrites the page of row %0h before its data-out",
                                            row_address(), register_row));
                    operation_row = row_address();
                    register_valid = 0;
                    start_busy(OP_READ, read_ns);
                end
                state = IDLE;
            end
            8'h05: begin
                state = COLUMN_ADDRESS;
                address_count = 0;
            end
            8'he0: begin
                if (state != COLUMN_CONFIRM)
                    violation("E0h without 05h and two address bytes");
                else if (!register_valid)
                    violation("data-out without a completed array read");
                else begin
                    if (address[0] != 0 || address[1] != 0)
                        violation($sformatf("data-out from column %02h%02h, expected 0", address[1], address[0]));
                    out_kind = OUT_PAGE;
                    column = 0;
                    page_dropped = 0;
                    register_started = 1;
                end
                state = IDLE;
            end
            8'h80: begin
                state = PROGRAM_ADDRESS;
                address_count = 0;
                program_count = 0;
            end
            8'h10: begin
                if (state != PROGRAM_DATA)
                    violation("10h without 80h and five address bytes");
                else begin
                    if (program_count != PAGE_BYTES)
                        violation($sformatf("program of row %0h with %0d data bytes, expected %0d",
                                            row_address(), program_count, PAGE_BYTES));
                    if (address[0] != 0 || address[1] != 0)
                        violation($sformatf("program at column %02h%02h, expected 0", address[1], address[0]));
                    operation_row = row_address();
                    register_valid = 0;
                    start_busy(OP_PROGRAM, program_ns);
                end
                state = IDLE;
            end
            8'h60: begin
                state = ERASE_ADDRESS;
                address_count = 0;
            end
            8'hd0: begin
                if (state != ERASE_CONFIRM)
                    violation("D0h without 60h and three address bytes");
                else begin
                    operation_row = {address[2], address[1], address[0]};
                    register_valid = 0;
                    start_busy(OP_ERASE, erase_ns);
                end
                state = IDLE;
            end
            8'h70: begin
                out_kind = OUT_STATUS;
                state = IDLE;
            end
            8'hff: begin
                resets++;
                if (die_busy())
                    resets_while_busy++;
                needs_reset = 0;
                silent = 0;
                busy = 0;
                running_op = OP_NONE;
                mode_ddr = 0;
                state = IDLE;
                out_kind = OUT_NONE;
                register_valid = 0;
                start_busy(OP_RESET, reset_ns);
            end
            8'hef: begin
                state = FEATURE_ADDRESS;
                address_count = 0;
                feature_count = 0;
            end
            default: begin
                violation($sformatf("unknown command %02h", value));
                state = IDLE;
            end
        endcase
    endfunction

    function automatic void take_address(logic [7:0] value);
        if (phy_ddr != mode_ddr)
            violation($sformatf("address byte with phy_ddr %0d, the die is in %s", phy_ddr, mode_name(mode_ddr)));
        case (state)
            READ_ADDRESS, COLUMN_ADDRESS, PROGRAM_ADDRESS, ERASE_ADDRESS, FEATURE_ADDRESS: begin
                address[address_count] = value;
                address_count++;
            end
            default: violation($sformatf("address byte %02h without a command that takes one (state %s)", value, state.name()));
        endcase
        if (state == READ_ADDRESS && address_count == 5)
            state = READ_CONFIRM;
        if (state == COLUMN_ADDRESS && address_count == 2)
            state = COLUMN_CONFIRM;
        if (state == PROGRAM_ADDRESS && address_count == 5)
            state = PROGRAM_DATA;
        if (state == ERASE_ADDRESS && address_count == 3)
            state = ERASE_CONFIRM;
        if (state == FEATURE_ADDRESS && address_count == 1) begin
            feature_address = address[0];
            if (feature_address != 8'h01)
                violation($sformatf("SET FEATURES of address %02h, only 01h is modelled", feature_address));
            state = FEATURE_DATA;
        end
    endfunction

    function automatic void take_data(logic [7:0] value);
        case (state)
            PROGRAM_DATA: begin
                if (program_count < PAGE_BYTES)
                    program_buffer[program_count] = value;
                program_count++;
            end
            FEATURE_DATA: begin
                feature_data[feature_count] = value;
                feature_count++;
                if (feature_count == 4) begin
                    if (feature_data[0] != 8'h12 && feature_data[0] != 8'h00)
                        violation($sformatf("SET FEATURES 01h with %02h, the die takes 00h (SDR mode 0) or 12h (NV-DDR mode 2)",
                                            feature_data[0]));
                    if (feature_data[1] != 0 || feature_data[2] != 0 || feature_data[3] != 0)
                        violation($sformatf("SET FEATURES parameters %02h %02h %02h, expected zero",
                                            feature_data[1], feature_data[2], feature_data[3]));
                    start_busy(OP_FEATURE, feature_ns);
                    state = IDLE;
                end
            end
            default: violation($sformatf("data byte %02h outside a program or SET FEATURES (state %s)", value, state.name()));
        endcase
    endfunction

    function automatic void take_read_request();
        logic [7:0] value;
        int         latency;
        longint     due;

        if (out_kind == OUT_NONE) begin
            violation("read request without a status or data-out command");
            return;
        end
        // one-shot faults: the die stops answering reads until its next RESET
        if (out_kind == OUT_STATUS && drop_status) begin
            drop_status = 0;
            silent = 1;
        end
        if (out_kind == OUT_PAGE && drop_page_at >= 0 && column >= drop_page_at) begin
            drop_page_at = -1;
            silent = 1;
        end

        if (out_kind == OUT_STATUS) begin
            value = {1'b1, !die_busy(), !die_busy(), 4'b0000, last_fail};
        end else begin
            if (column >= PAGE_BYTES) begin
                violation($sformatf("read request past the end of the page of row %0h", register_row));
                return;
            end
            value = page_register[column];
            column++;
            if (column == PAGE_BYTES) begin
                data_outs++;
            end
        end
        if (read_data_dropped || silent) begin
            if (out_kind == OUT_PAGE)
                page_dropped = 1;
            return;
        end
        latency = latency_low + $urandom_range(latency_high - latency_low);
        due = cycle + latency;
        if (due_queue.size() > 0 && due <= due_queue[$])
            due = due_queue[$] + 1;
        due_queue.push_back(due);
        byte_queue.push_back(value);
    endfunction

    // checks of the bus as a whole, made once per channel
    function automatic void check_bus();
        int low;

        low = 0;
        foreach (phy_ce_n[d])
            if (!phy_ce_n[d])
                low++;
        if (low > 1)
            violation($sformatf("phy_ce_n %04b: more than one chip enable low", phy_ce_n));
        if ((phy_dout_valid || phy_rd_req) && low != 1)
            violation($sformatf("byte transfer with phy_ce_n %04b: exactly one must be low", phy_ce_n));
        if (phy_dout_valid && phy_rd_req)
            violation("phy_dout_valid and phy_rd_req in the same cycle");
        if (phy_dout_valid && phy_wr_n)
            violation("phy_dout_valid with phy_wr_n high");
        if (phy_rd_req && !phy_wr_n)
            violation("phy_rd_req with phy_wr_n low");
        if (phy_dout_valid && phy_cle && phy_ale)
            violation("phy_cle and phy_ale both high");
        if (phy_ddr != ddr_previous && !(all_high_previous && phy_ce_n == 4'hf))
            violation($sformatf("phy_ddr changed to %0d while a chip enable was low", phy_ddr));
    endfunction

    function automatic void reset_history();
        cs_pending = 0;
        command_address_seen = 0;
        adl_pending = 0;
        whr_pending = 0;
        data_window.delete();
        data_seen = 0;
        rhw_pending = 0;
        due_queue.delete();
        byte_queue.delete();
        state = IDLE;
        out_kind = OUT_NONE;
    endfunction

    function automatic void check_data_pace();
        int span;

        if (phy_ddr) begin
            data_window.push_back(cycle);
            if (data_window.size() > 21)
                void'(data_window.pop_front());
            if (data_window.size() == 21) begin
                span = int'(cycle - data_window[0]) + 1;
                if (span < observed_span)
                    observed_span = span;
                if (span < minimum_span())
                    violation($sformatf("21 data bytes in %0d cycles, at least %0d needed at data_step %0d",
                                        span, minimum_span(), nv_step));
            end
        end else begin
            if (data_seen && cycle - last_data_cycle < SDR_BYTE)
                violation($sformatf("SDR data bytes %0d cycles apart, at least %0d needed",
                                    cycle - last_data_cycle, SDR_BYTE));
        end
        data_seen = 1;
        last_data_cycle = cycle;
    endfunction

    function automatic void gap_check(string name, longint from, int needed, ref int observed);
        int gap;

        gap = int'(cycle - from);
        if (phy_ddr && gap < observed)
            observed = gap;
        if (gap < needed)
            violation($sformatf("%s: %0d edges, at least %0d needed (%s)", name, gap, needed, mode_name(phy_ddr)));
    endfunction

    function automatic void take_byte();
        bit selected;
        bit command;
        bit address_byte;

        selected = !phy_ce_n[DIE];
        command = phy_dout_valid && phy_cle;
        address_byte = phy_dout_valid && phy_ale && !phy_cle;

        // chip enable
        if (selected && !ce_previous) begin
            ce_fall_cycle = cycle;
            cs_pending = 1;
            data_window.delete();
            data_seen = 0;
        end
        if (selected != ce_previous && due_queue.size() > 0)
            violation($sformatf("phy_ce_n changed with %0d read bytes outstanding", due_queue.size()));

        // bus turnaround after this die's read bytes
        if (phy_dout_valid) begin
            if (due_queue.size() > 0)
                violation($sformatf("phy_dout_valid with %0d read bytes of this die outstanding", due_queue.size()));
            if (rhw_pending)
                gap_check("t_rhw from the last read byte to phy_dout_valid", last_arrival, now_rhw(), observed_rhw);
            rhw_pending = 0;
        end

        if (!selected || !(phy_dout_valid || phy_rd_req))
            return;

        if (cs_pending)
            gap_check("t_cs from phy_ce_n low to the first byte", ce_fall_cycle, now_cs(), observed_cs);
        cs_pending = 0;

        if (command || address_byte) begin
            if (command_address_seen)
                gap_check("t_ca between command and address bytes", last_command_address_cycle, now_ca(), observed_ca);
            command_address_seen = 1;
            last_command_address_cycle = cycle;
            data_window.delete();
            data_seen = 0;
            if (command) begin
                last_command = phy_dout;
                last_command_cycle = cycle;
                whr_pending = 1;
                adl_pending = 0;
                take_command(phy_dout);
            end else begin
                last_address_cycle = cycle;
                adl_pending = 1;
                take_address(phy_dout);
            end
        end else if (phy_dout_valid) begin
            if (adl_pending)
                gap_check("t_adl from the last address byte to data", last_address_cycle, now_adl(), observed_adl);
            adl_pending = 0;
            if (phy_ddr != mode_ddr)
                violation($sformatf("data byte with phy_ddr %0d, the die is in %s", phy_ddr, mode_name(mode_ddr)));
            check_data_pace();
            take_data(phy_dout);
        end else begin
            if (whr_pending) begin
                if (last_command == 8'he0)
                    gap_check("t_ccs from E0h to the first read request", last_command_cycle, now_ccs(), observed_ccs);
                else
                    gap_check("t_whr from a command to the first read request", last_command_cycle, now_whr(), observed_whr);
            end
            whr_pending = 0;
            if (phy_ddr != mode_ddr)
                violation($sformatf("read request with phy_ddr %0d, the die is in %s", phy_ddr, mode_name(mode_ddr)));
            check_data_pace();
            take_read_request();
        end
    endfunction

    always @(posedge clk) begin
        cycle++;

        if (!rst_n) begin
            reset_history();
            din_valid <= 1'b0;
            din <= 8'h00;
        end else begin
            if (DIE == 0)
                check_bus();
            take_byte();

            // deliver the next read byte
            if (due_queue.size() > 0 && due_queue[0] == cycle + 1) begin
                din_valid <= 1'b1;
                din <= byte_queue[0];
                last_arrival = due_queue[0];
                rhw_pending = 1;
                void'(due_queue.pop_front());
                void'(byte_queue.pop_front());
            end else begin
                din_valid <= 1'b0;
                din <= 8'h00;
            end
        end

        ce_previous = rst_n && !phy_ce_n[DIE];
        ddr_previous = phy_ddr;
        all_high_previous = phy_ce_n == 4'hf;

        // busy time
        if (busy_pending && cycle >= busy_from) begin
            busy_pending = 0;
            busy = 1;
            running_op = pending_op;
            pending_op = OP_NONE;
            busy_until = $realtime + busy_length;
        end
        if (busy && !busy_held && $realtime >= busy_until)
            finish_operation();
        rb_n <= !(busy || busy_held);
    end

endmodule
