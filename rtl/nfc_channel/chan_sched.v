module chan_sched (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   head_valid,
    input  wire [127:0] head_fields,
    output wire [3:0]   pop,
    output reg          grant_initial,

    output reg          seq_start,
    output reg  [2:0]   seq_op,
    output reg  [1:0]   seq_die,
    output reg          seq_sdr,
    input  wire         seq_done,
    input  wire         seq_fail,
    input  wire         seq_timeout,
    input  wire [3:0]   die_ready,

    output reg  [3:0]   phy_ce_n,
    output reg          phy_ddr,

    input  wire [1:0]   pb_free,
    input  wire [1:0]   pb_filled,
    output reg          pb_rx_start,
    output reg          pb_rx_index,
    output reg  [31:0]  pb_rx_ctx,
    output reg          pb_prog_alloc,
    output reg          pb_prog_index,
    output reg  [31:0]  pb_prog_ctx,
    output reg          pb_tx_start,
    output reg          pb_tx_index,

    output reg          ctl_cpl_valid,
    output reg  [31:0]  ctl_cpl_data,
    input  wire         ctl_cpl_ready,
    input  wire         read_cpl_taken,
    input  wire [1:0]   read_cpl_die,

    input  wire [19:0]  window,
    input  wire [15:0]  busy_timeout,
    input  wire [19:0]  program_wait
);

    localparam [2:0] OP_ARRAY_READ = 3'd0;
    localparam [2:0] OP_DATA_OUT   = 3'd1;
    localparam [2:0] OP_PROGRAM    = 3'd2;
    localparam [2:0] OP_ERASE      = 3'd3;
    localparam [2:0] OP_STATUS     = 3'd4;
    localparam [2:0] OP_RESET      = 3'd5;
    localparam [2:0] OP_FEATURE    = 3'd6;

    localparam [1:0] CODE_READ    = 2'd0;
    localparam [1:0] CODE_PROGRAM = 2'd1;
    localparam [1:0] CODE_ERASE   = 2'd2;
    localparam [1:0] CODE_BAD     = 2'd3;

    localparam [2:0] STATUS_OK            = 3'd0;
    localparam [2:0] STATUS_PROGRAM_FAIL  = 3'd3;
    localparam [2:0] STATUS_ERASE_FAIL    = 3'd4;
    localparam [2:0] STATUS_TIMEOUT       = 3'd5;
    localparam [2:0] STATUS_DIE_FAILED    = 3'd6;
    localparam [2:0] STATUS_BAD_OPCODE    = 3'd7;

    // die states, one-hot
    localparam [10:0] DIE_RESET        = 11'h001;
    localparam [10:0] DIE_RESET_WAIT   = 11'h002;
    localparam [10:0] DIE_FEATURE      = 11'h004;
    localparam [10:0] DIE_FEATURE_WAIT = 11'h008;
    localparam [10:0] DIE_IDLE         = 11'h010;
    localparam [10:0] DIE_READ_BUSY    = 11'h020;
    localparam [10:0] DIE_FILL         = 11'h040;
    localparam [10:0] DIE_PROGRAM_BUSY = 11'h080;
    localparam [10:0] DIE_ERASE_BUSY   = 11'h100;
    localparam [10:0] DIE_STATUS       = 11'h200;
    localparam [10:0] DIE_FAILED       = 11'h400;

    localparam AT_RESET        = 0;
    localparam AT_RESET_WAIT   = 1;
    localparam AT_FEATURE      = 2;
    localparam AT_FEATURE_WAIT = 3;
    localparam AT_IDLE         = 4;
    localparam AT_READ_BUSY    = 5;
    localparam AT_FILL         = 6;
    localparam AT_PROGRAM_BUSY = 7;
    localparam AT_ERASE_BUSY   = 8;
    localparam AT_STATUS       = 9;
    localparam AT_FAILED       = 10;

    // per-die state
    reg [10:0] state [0:3];
    reg [3:0]  owes;
    reg [3:0]  older [0:3];
    reg [3:0]  cpl_pending;
    reg [2:0]  cpl_status [0:3];
    reg [3:0]  program_buffer;
    reg [1:0]  reads_out [0:3];
    reg [15:0] busy_left [0:3];

    // channel state
    reg        booting;
    reg        bus_busy;
    reg [1:0]  bus_die;
    reg [2:0]  bus_op;
    reg [1:0]  hold;
    reg [19:0] program_left;
    reg [7:0]  prescale;

    wire tick = prescale == 8'hFF;

    // head fields
    wire [1:0]  head_code [0:3];
    wire [31:0] head_ctx [0:3];
    wire [7:0]  head_tag [0:3];
    wire [1:0]  head_channel [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : head
            assign head_code[g]    = head_fields[32*g+30 +: 2];
            assign head_channel[g] = head_fields[32*g+28 +: 2];
            assign head_tag[g]     = head_fields[32*g+20 +: 8];
            assign head_ctx[g]     = {head_tag[g], head_channel[g], g[1:0], head_fields[32*g +: 20]};
        end
    endgenerate

    // candidates
    reg [3:0] on_bus;
    reg [3:0] usable;
    reg [3:0] read_head;
    reg [3:0] erase_ready;
    reg [3:0] alloc_wanted;
    reg [3:0] program_ready;
    reg [3:0] status_ready;
    reg [3:0] reset_ready;
    reg [3:0] feature_ready;
    reg [3:0] waiting;
    reg [3:0] settled;
    reg [3:0] idle;
    reg [3:0] out_first;
    reg [3:0] cpl_wanted;
    reg [3:0] timeout;
    integer   d;
    integer   j;

    reg  program_stall;

    always @(*) begin
        for (d = 0; d < 4; d = d + 1) begin
            on_bus[d]        = bus_busy && bus_die == d[1:0];
            usable[d]        = state[d][AT_IDLE] && !cpl_pending[d] && !on_bus[d] && head_valid[d];
            read_head[d]     = usable[d] && head_code[d] == CODE_READ && !owes[d];
            erase_ready[d]   = usable[d] && head_code[d] == CODE_ERASE;
            alloc_wanted[d]  = usable[d] && head_code[d] == CODE_PROGRAM;
            program_ready[d] = state[d][AT_FILL] && pb_filled[program_buffer[d]];
            status_ready[d]  = state[d][AT_STATUS];
            reset_ready[d]   = state[d][AT_RESET];
            feature_ready[d] = state[d][AT_FEATURE];
            waiting[d]       = state[d][AT_RESET_WAIT] || state[d][AT_FEATURE_WAIT]
                               || state[d][AT_READ_BUSY] || state[d][AT_PROGRAM_BUSY]
                               || state[d][AT_ERASE_BUSY];
            idle[d]          = state[d][AT_IDLE];
            settled[d]       = idle[d] || state[d][AT_FAILED];
            timeout[d]       = waiting[d] && !die_ready[d] && tick && busy_left[d] == 16'd0;

            // the oldest owed data-out heads the in-order queue
            out_first[d] = owes[d];
            for (j = 0; j < 4; j = j + 1) begin
                if (j != d && owes[j] && older[j][d])
                    out_first[d] = 1'b0;
            end

            // completions of a die follow its reads still in the data path
            cpl_wanted[d] = reads_out[d] == 2'd0 && !on_bus[d] && head_valid[d]
                            && (cpl_pending[d] || state[d][AT_FAILED]
                                || (state[d][AT_IDLE] && head_code[d] == CODE_BAD));
        end
    end

    // page buffers
    wire [1:0] free        = pb_free & ~hold;
    wire       out_index   = !free[0];
    wire       alloc_index = free[1];
    wire       alloc_ok    = (free == 2'b11) || (free != 2'b00 && owes == 4'h0);
    wire       alloc_go    = alloc_wanted != 4'h0 && alloc_ok;

    // a program kept waiting for a buffer stops new array reads
    wire program_waiting = alloc_wanted != 4'h0 && !alloc_ok;

    wire [3:0] read_ready = read_head & {4{!program_stall}};
    wire [3:0] sdr_ready  = reset_ready | feature_ready;

    // data-out of the queue head once its die is ready
    wire out_go = (out_first & idle) != 4'h0 && free != 2'b00;

    // window timer: a head data-out passed over this long goes before array reads
    reg [19:0] out_wait;
    reg        out_due;

    // index of the lowest set bit, bit 3 is implied when the others are clear
    function [1:0] lowest;
        input [2:0] bits;
        begin
            if (bits[0])
                lowest = 2'd0;
            else if (bits[1])
                lowest = 2'd1;
            else if (bits[2])
                lowest = 2'd2;
            else
                lowest = 2'd3;
        end
    endfunction

    // bus grant
    reg       grant;
    reg [2:0] grant_op;
    reg [1:0] grant_die;
    reg       flip;
    reg       boot_end;

    always @(*) begin
        grant     = 1'b0;
        grant_op  = OP_RESET;
        grant_die = 2'd0;
        flip      = 1'b0;
        boot_end  = 1'b0;
        if (!bus_busy) begin
            if (sdr_ready != 4'h0) begin
                grant_die = lowest(sdr_ready[2:0]);
                grant_op  = reset_ready[grant_die] ? OP_RESET : OP_FEATURE;
                grant     = !phy_ddr;
                flip      = phy_ddr;
            end else if (booting) begin
                flip     = settled == 4'hF && !phy_ddr;
                boot_end = settled == 4'hF && phy_ddr;
            end else if (!phy_ddr) begin
                flip = 1'b1;
            end else if (status_ready != 4'h0) begin
                grant     = 1'b1;
                grant_op  = OP_STATUS;
                grant_die = lowest(status_ready[2:0]);
            end else if (out_go && out_due) begin
                grant     = 1'b1;
                grant_op  = OP_DATA_OUT;
                grant_die = lowest(out_first[2:0]);
            end else if (read_ready != 4'h0) begin
                // array reads go first: each die has at most one before its
                // data-out, so a ready data-out waits for three at most, and
                // the next tR runs behind the other dies' transfers
                grant     = 1'b1;
                grant_op  = OP_ARRAY_READ;
                grant_die = lowest(read_ready[2:0]);
            end else if (erase_ready != 4'h0) begin
                grant     = 1'b1;
                grant_op  = OP_ERASE;
                grant_die = lowest(erase_ready[2:0]);
            end else if (program_ready != 4'h0) begin
                // a filled program holds a buffer, so it goes before data-outs
                grant     = 1'b1;
                grant_op  = OP_PROGRAM;
                grant_die = lowest(program_ready[2:0]);
            end else if (out_go) begin
                grant     = 1'b1;
                grant_op  = OP_DATA_OUT;
                grant_die = lowest(out_first[2:0]);
            end
        end
    end

    wire       grant_out   = grant && grant_op == OP_DATA_OUT;
    wire       grant_read  = grant && grant_op == OP_ARRAY_READ;
    wire [1:0] alloc_die   = lowest(alloc_wanted[2:0]);
    wire       cpl_open    = !ctl_cpl_valid || ctl_cpl_ready;
    wire       cpl_go      = cpl_open && cpl_wanted != 4'h0;

    // the register takes the dies' completions in turn from the die after the
    // last one that it took, so that no die's completion waits while others
    // keep coming
    reg  [1:0] cpl_last;
    reg  [1:0] cpl_die;
    reg  [1:0] cpl_next;
    integer    cpl_step;

    always @(*) begin
        cpl_die = cpl_last;
        for (cpl_step = 4; cpl_step > 0; cpl_step = cpl_step - 1) begin
            cpl_next = cpl_last + cpl_step[1:0];
            if (cpl_wanted[cpl_next])
                cpl_die = cpl_next;
        end
    end

    reg [2:0] cpl_code;

    always @(*) begin
        if (cpl_pending[cpl_die])
            cpl_code = cpl_status[cpl_die];
        else if (state[cpl_die][AT_FAILED])
            cpl_code = STATUS_DIE_FAILED;
        else
            cpl_code = STATUS_BAD_OPCODE;
    end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : popping
            assign pop[p] = (grant_out && grant_die == p) || (cpl_go && cpl_die == p);
        end
    endgenerate

    // bus, mode and page-buffer side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            booting       <= 1'b1;
            grant_initial <= 1'b0;
            bus_busy      <= 1'b0;
            bus_die       <= 2'd0;
            bus_op        <= OP_RESET;
            seq_start     <= 1'b0;
            seq_op        <= OP_RESET;
            seq_die       <= 2'd0;
            seq_sdr       <= 1'b1;
            phy_ce_n      <= 4'hF;
            // high as in normal running, to avoid moving it in the same edge as
            // a chip enable when a reset hits a transfer. Bring-up drops it first.
            phy_ddr       <= 1'b1;
            pb_rx_start   <= 1'b0;
            pb_rx_index   <= 1'b0;
            pb_prog_alloc <= 1'b0;
            pb_prog_index <= 1'b0;
            pb_tx_start   <= 1'b0;
            pb_tx_index   <= 1'b0;
            hold          <= 2'b00;
            prescale      <= 8'd0;
            program_left  <= 20'd0;
            program_stall <= 1'b0;
            out_wait      <= 20'd0;
            out_due       <= 1'b0;
        end else begin
            grant_initial <= boot_end;
            if (boot_end)
                booting <= 1'b0;

            if (flip)
                phy_ddr <= !phy_ddr;

            seq_start <= grant;
            if (grant) begin
                seq_op   <= grant_op;
                seq_die  <= grant_die;
                seq_sdr  <= grant_op == OP_RESET || grant_op == OP_FEATURE;
                bus_busy <= 1'b1;
                bus_die  <= grant_die;
                bus_op   <= grant_op;
                phy_ce_n <= ~(4'h1 << grant_die);
            end else if (seq_done) begin
                bus_busy <= 1'b0;
                phy_ce_n <= 4'hF;
            end

            pb_rx_start <= grant_out;
            if (grant_out)
                pb_rx_index <= out_index;

            pb_tx_start <= grant && grant_op == OP_PROGRAM;
            if (grant && grant_op == OP_PROGRAM)
                pb_tx_index <= program_buffer[grant_die];

            pb_prog_alloc <= alloc_go;
            if (alloc_go)
                pb_prog_index <= alloc_index;

            // a buffer just handed out counts as taken until its free flag drops
            if ((grant_out && !out_index) || (alloc_go && !alloc_index))
                hold[0] <= 1'b1;
            else if (!pb_free[0])
                hold[0] <= 1'b0;
            if ((grant_out && out_index) || (alloc_go && alloc_index))
                hold[1] <= 1'b1;
            else if (!pb_free[1])
                hold[1] <= 1'b0;

            prescale <= prescale + 8'd1;

            // the window counts only cycles of free bus that the head lost
            if (!out_go || grant_out)
                out_wait <= 20'd0;
            else if (!bus_busy && out_wait != 20'hFFFFF)
                out_wait <= out_wait + 20'd1;
            out_due <= out_go && !grant_out && out_wait >= window;

            program_stall <= program_waiting && program_left == 20'd0;
            if (!program_waiting)
                program_left <= program_wait;
            else if (program_left != 20'd0)
                program_left <= program_left - 20'd1;
        end
    end

    // the context follows the head of the data-out order until the bus is taken
    always @(posedge clk) begin
        if (!bus_busy)
            pb_rx_ctx <= head_ctx[lowest(out_first[2:0])];
        if (alloc_go)
            pb_prog_ctx <= head_ctx[alloc_die];
    end

    // completion register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_cpl_valid <= 1'b0;
            ctl_cpl_data  <= 32'd0;
            cpl_last      <= 2'd3;
        end else if (cpl_go) begin
            ctl_cpl_valid <= 1'b1;
            cpl_last      <= cpl_die;
            ctl_cpl_data  <= {head_tag[cpl_die], head_channel[cpl_die], cpl_die, 1'b0, cpl_code,
                              16'h0000};
        end else if (ctl_cpl_ready) begin
            ctl_cpl_valid <= 1'b0;
        end
    end

    // die state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (d = 0; d < 4; d = d + 1) begin
                state[d]       <= DIE_RESET;
                older[d]       <= 4'h0;
                cpl_status[d]  <= STATUS_OK;
                reads_out[d]   <= 2'd0;
                busy_left[d]   <= 16'd0;
            end
            owes           <= 4'h0;
            cpl_pending    <= 4'h0;
            program_buffer <= 4'h0;
        end else begin
            for (d = 0; d < 4; d = d + 1) begin
                // ready or timed out while busy
                if (waiting[d] && die_ready[d]) begin
                    if (state[d][AT_RESET_WAIT])
                        state[d] <= DIE_FEATURE;
                    else if (state[d][AT_PROGRAM_BUSY] || state[d][AT_ERASE_BUSY])
                        state[d] <= DIE_STATUS;
                    else
                        state[d] <= DIE_IDLE;
                end else if (timeout[d]) begin
                    if (state[d][AT_RESET_WAIT] || state[d][AT_FEATURE_WAIT]) begin
                        state[d] <= DIE_FAILED;
                    end else begin
                        state[d]       <= DIE_RESET;
                        owes[d]        <= 1'b0;
                        cpl_pending[d] <= 1'b1;
                        cpl_status[d]  <= STATUS_TIMEOUT;
                    end
                end

                // end of the operation on the bus
                if (seq_done && bus_die == d[1:0]) begin
                    case (bus_op)
                        OP_ARRAY_READ: state[d] <= DIE_READ_BUSY;
                        OP_PROGRAM: state[d] <= DIE_PROGRAM_BUSY;
                        OP_ERASE: state[d] <= DIE_ERASE_BUSY;
                        OP_RESET: state[d] <= DIE_RESET_WAIT;
                        OP_FEATURE: state[d] <= DIE_FEATURE_WAIT;
                        OP_STATUS: begin
                            state[d]       <= seq_timeout ? DIE_RESET : DIE_IDLE;
                            cpl_pending[d] <= 1'b1;
                            if (seq_timeout)
                                cpl_status[d] <= STATUS_TIMEOUT;
                            else if (!seq_fail)
                                cpl_status[d] <= STATUS_OK;
                            else if (head_code[d] == CODE_PROGRAM)
                                cpl_status[d] <= STATUS_PROGRAM_FAIL;
                            else
                                cpl_status[d] <= STATUS_ERASE_FAIL;
                        end
                        default: begin
                            if (seq_timeout)
                                state[d] <= DIE_RESET;
                        end
                    endcase
                end

                // bus grant
                if (grant && grant_die == d[1:0]) begin
                    if (grant_op == OP_ARRAY_READ)
                        owes[d] <= 1'b1;
                    if (grant_op == OP_DATA_OUT)
                        owes[d] <= 1'b0;
                end

                // data-out order follows array-read order
                for (j = 0; j < 4; j = j + 1) begin
                    if (j != d && grant_read && grant_die == d[1:0])
                        older[d][j] <= 1'b0;
                    if (j != d && grant_read && grant_die == j[1:0])
                        older[d][j] <= 1'b1;
                end

                if (alloc_go && alloc_die == d[1:0]) begin
                    state[d]          <= DIE_FILL;
                    program_buffer[d] <= alloc_index;
                end

                if (cpl_go && cpl_die == d[1:0])
                    cpl_pending[d] <= 1'b0;

                if (grant_out && grant_die == d[1:0] && !(read_cpl_taken && read_cpl_die == d[1:0]))
                    reads_out[d] <= reads_out[d] + 2'd1;
                else if (!(grant_out && grant_die == d[1:0]) && read_cpl_taken && read_cpl_die == d[1:0])
                    reads_out[d] <= reads_out[d] - 2'd1;

                if (!waiting[d])
                    busy_left[d] <= busy_timeout;
                else if (tick && busy_left[d] != 16'd0)
                    busy_left[d] <= busy_left[d] - 16'd1;
            end
        end
    end

endmodule
