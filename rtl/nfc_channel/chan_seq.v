module chan_seq (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire [2:0]  start_op,
    input  wire [1:0]  start_die,
    input  wire        start_sdr,
    input  wire [95:0] head_rows,

    input  wire [7:0]  t_ca,
    input  wire [7:0]  t_whr,
    input  wire [7:0]  t_rhw,
    input  wire [7:0]  t_adl,
    input  wire [7:0]  t_ccs,
    input  wire [7:0]  t_wb,
    input  wire [7:0]  t_cs,
    input  wire [9:0]  data_step,

    output reg         done,
    output reg         done_fail,
    output reg         done_timeout,
    output reg  [3:0]  die_ready,

    output reg         phy_dout_valid,
    output reg  [7:0]  phy_dout,
    output reg         phy_cle,
    output reg         phy_ale,
    output reg         phy_wr_n,
    output reg         phy_rd_req,
    input  wire        phy_din_valid,
    input  wire [7:0]  phy_din,
    input  wire [3:0]  phy_rb_n,

    output wire        pb_rx_valid,
    output wire [7:0]  pb_rx_byte,
    output reg         pb_rx_abort,
    input  wire        pb_tx_ready,
    input  wire [7:0]  pb_tx_byte,
    output wire        pb_tx_take
);

    localparam [2:0] OP_ARRAY_READ = 3'd0;
    localparam [2:0] OP_DATA_OUT   = 3'd1;
    localparam [2:0] OP_PROGRAM    = 3'd2;
    localparam [2:0] OP_ERASE      = 3'd3;
    localparam [2:0] OP_STATUS     = 3'd4;
    localparam [2:0] OP_RESET      = 3'd5;
    localparam [2:0] OP_FEATURE    = 3'd6;

    localparam [1:0] KIND_COMMAND = 2'd0;
    localparam [1:0] KIND_ADDRESS = 2'd1;
    localparam [1:0] KIND_WRITE   = 2'd2;
    localparam [1:0] KIND_READ    = 2'd3;

    localparam [1:0] AFTER_CA  = 2'd0;
    localparam [1:0] AFTER_ADL = 2'd1;
    localparam [1:0] AFTER_CCS = 2'd2;
    localparam [1:0] AFTER_WHR = 2'd3;

    // sdr timing mode 0 in cycles
    localparam [7:0] SDR_CA   = 8'd12;
    localparam [7:0] SDR_WHR  = 8'd15;
    localparam [7:0] SDR_RHW  = 8'd24;
    localparam [7:0] SDR_ADL  = 8'd24;
    localparam [7:0] SDR_CCS  = 8'd59;
    localparam [7:0] SDR_WB   = 8'd24;
    localparam [7:0] SDR_CS   = 8'd9;
    localparam [9:0] SDR_STEP = 10'd83;

    localparam [12:0] PAGE_LAST = 13'd4319;

    // input registers
    reg       din_valid;
    reg [7:0] din;
    reg [3:0] rb;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            din_valid <= 1'b0;
            rb        <= 4'h0;
        end else begin
            din_valid <= phy_din_valid;
            rb        <= phy_rb_n;
        end
    end

    always @(posedge clk) begin
        din <= phy_din;
    end

    // operation registers
    reg        active;
    reg [2:0]  op;
    reg [1:0]  die;
    reg        sdr;
    reg [23:0] row;
    reg [2:0]  step;
    reg [12:0] remaining;
    reg        requests_done;
    reg [3:0]  outstanding;
    reg [5:0]  byte_timer;

    // timing set of the running operation
    wire [7:0] cur_ca  = sdr ? SDR_CA  : t_ca;
    wire [7:0] cur_whr = sdr ? SDR_WHR : t_whr;
    wire [7:0] cur_rhw = sdr ? SDR_RHW : t_rhw;
    wire [7:0] cur_adl = sdr ? SDR_ADL : t_adl;
    wire [7:0] cur_ccs = sdr ? SDR_CCS : t_ccs;
    wire [7:0] cur_wb  = sdr ? SDR_WB  : t_wb;
    wire [7:0] start_cs = start_sdr ? SDR_CS : t_cs;
    wire [9:0] start_step = (start ? start_sdr : sdr) ? SDR_STEP : data_step;

    // byte program of each operation
    reg [1:0] kind;
    reg [7:0] value;
    reg [1:0] after;
    reg       final_step;

    always @(*) begin
        kind       = KIND_COMMAND;
        value      = 8'h00;
        after      = AFTER_CA;
        final_step = 1'b0;
        case (op)
            OP_ARRAY_READ: begin
                case (step)
                    3'd0: value = 8'h00;
                    3'd1: kind = KIND_ADDRESS;
                    3'd2: kind = KIND_ADDRESS;
                    3'd3: begin
                        kind  = KIND_ADDRESS;
                        value = row[7:0];
                    end
                    3'd4: begin
                        kind  = KIND_ADDRESS;
                        value = row[15:8];
                    end
                    3'd5: begin
                        kind  = KIND_ADDRESS;
                        value = row[23:16];
                    end
                    default: begin
                        value      = 8'h30;
                        final_step = 1'b1;
                    end
                endcase
            end
            OP_DATA_OUT: begin
                case (step)
                    3'd0: value = 8'h05;
                    3'd1: kind = KIND_ADDRESS;
                    3'd2: kind = KIND_ADDRESS;
                    3'd3: begin
                        value = 8'hE0;
                        after = AFTER_CCS;
                    end
                    default: begin
                        kind       = KIND_READ;
                        final_step = 1'b1;
                    end
                endcase
            end
            OP_PROGRAM: begin
                case (step)
                    3'd0: value = 8'h80;
                    3'd1: kind = KIND_ADDRESS;
                    3'd2: kind = KIND_ADDRESS;
                    3'd3: begin
                        kind  = KIND_ADDRESS;
                        value = row[7:0];
                    end
                    3'd4: begin
                        kind  = KIND_ADDRESS;
                        value = row[15:8];
                    end
                    3'd5: begin
                        kind  = KIND_ADDRESS;
                        value = row[23:16];
                        after = AFTER_ADL;
                    end
                    3'd6: kind = KIND_WRITE;
                    default: begin
                        value      = 8'h10;
                        final_step = 1'b1;
                    end
                endcase
            end
            OP_ERASE: begin
                case (step)
                    3'd0: value = 8'h60;
                    3'd1: begin
                        kind  = KIND_ADDRESS;
                        value = row[7:0];
                    end
                    3'd2: begin
                        kind  = KIND_ADDRESS;
                        value = row[15:8];
                    end
                    3'd3: begin
                        kind  = KIND_ADDRESS;
                        value = row[23:16];
                    end
                    default: begin
                        value      = 8'hD0;
                        final_step = 1'b1;
                    end
                endcase
            end
            OP_STATUS: begin
                case (step)
                    3'd0: begin
                        value = 8'h70;
                        after = AFTER_WHR;
                    end
                    default: begin
                        kind       = KIND_READ;
                        final_step = 1'b1;
                    end
                endcase
            end
            OP_RESET: begin
                value      = 8'hFF;
                final_step = 1'b1;
            end
            default: begin
                case (step)
                    3'd0: value = 8'hEF;
                    3'd1: begin
                        kind  = KIND_ADDRESS;
                        value = 8'h01;
                        after = AFTER_ADL;
                    end
                    default: begin
                        kind       = KIND_WRITE;
                        final_step = 1'b1;
                    end
                endcase
            end
        endcase
    end

    reg [7:0] after_wait;

    always @(*) begin
        case (after)
            AFTER_ADL: after_wait = cur_adl;
            AFTER_CCS: after_wait = (cur_ccs > cur_whr) ? cur_ccs : cur_whr;
            AFTER_WHR: after_wait = cur_whr;
            default:   after_wait = cur_ca;
        endcase
    end

    // spacing counters, each loaded with the edges still to wait
    reg [7:0]  command_wait;
    reg [7:0]  select_wait;
    reg [7:0]  since_read;
    reg [10:0] pace;
    reg        pace_ok;
    reg [9:0]  pace_gain;
    reg [10:0] pace_spend;

    wire command_ok    = command_wait[7:1] == 7'd0;
    wire select_ok     = select_wait[7:1] == 7'd0;
    // counted up from the last read byte, so an sdr operation after an nv-ddr
    // one is held to the sdr t_rhw
    wire turnaround_ok = {1'b0, since_read} + 9'd1 >= {1'b0, cur_rhw};
    wire last_data     = remaining == 13'd0;
    wire program_data  = op == OP_PROGRAM;

    wire fire_command = active && !kind[1] && command_ok && select_ok && turnaround_ok;
    wire fire_write   = active && kind == KIND_WRITE && command_ok && turnaround_ok && pace_ok
                        && (pb_tx_ready || !program_data);
    wire fire_read    = active && kind == KIND_READ && !requests_done && command_ok && pace_ok
                        && outstanding != 4'hF;
    wire fire_data    = fire_write || fire_read;
    wire arrival      = din_valid && active && kind == KIND_READ && outstanding != 4'd0;
    wire drained      = active && kind == KIND_READ && requests_done && outstanding == 4'd0;
    wire stalled      = active && kind == KIND_READ && outstanding != 4'd0 && !arrival
                        && byte_timer == 6'd63;
    wire busy_mark    = final_step && (fire_command || (fire_write && last_data));
    wire finish       = busy_mark || drained;

    wire [7:0] write_byte = program_data ? pb_tx_byte : (remaining == 13'd3 ? 8'h12 : 8'h00);

    assign pb_tx_take  = fire_write && program_data;
    assign pb_rx_valid = arrival && op == OP_DATA_OUT;
    assign pb_rx_byte  = din;

    reg [12:0] start_remaining;

    always @(*) begin
        case (start_op)
            OP_DATA_OUT: start_remaining = PAGE_LAST;
            OP_PROGRAM:  start_remaining = PAGE_LAST;
            OP_FEATURE:  start_remaining = 13'd3;
            default:     start_remaining = 13'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active        <= 1'b0;
            op            <= OP_RESET;
            die           <= 2'd0;
            sdr           <= 1'b1;
            step          <= 3'd0;
            remaining     <= 13'd0;
            requests_done <= 1'b0;
            outstanding   <= 4'd0;
            byte_timer    <= 6'd0;
            done          <= 1'b0;
            done_fail     <= 1'b0;
            done_timeout  <= 1'b0;
            pb_rx_abort   <= 1'b0;
        end else begin
            done        <= finish || stalled;
            pb_rx_abort <= stalled && op == OP_DATA_OUT;

            if (start) begin
                active        <= 1'b1;
                op            <= start_op;
                die           <= start_die;
                sdr           <= start_sdr;
                step          <= 3'd0;
                remaining     <= start_remaining;
                requests_done <= 1'b0;
                done_fail     <= 1'b0;
                done_timeout  <= 1'b0;
            end else begin
                if (finish || stalled)
                    active <= 1'b0;

                if (fire_command && !final_step)
                    step <= step + 3'd1;
                if (fire_write && last_data && !final_step)
                    step <= step + 3'd1;

                if (fire_data && !last_data)
                    remaining <= remaining - 13'd1;
                if (fire_read && last_data)
                    requests_done <= 1'b1;

                if (arrival && op == OP_STATUS)
                    done_fail <= din[0];
                if (stalled)
                    done_timeout <= 1'b1;
            end

            if (stalled)
                outstanding <= 4'd0;
            else if (fire_read && !arrival)
                outstanding <= outstanding + 4'd1;
            else if (arrival && !fire_read)
                outstanding <= outstanding - 4'd1;

            if (arrival || outstanding == 4'd0)
                byte_timer <= 6'd0;
            else if (byte_timer != 6'd63)
                byte_timer <= byte_timer + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (start)
            row <= head_rows[24*start_die +: 24];
    end

    // spacing and pacing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // a reset can cut a transfer short, and the first byte after it
            // keeps the sdr spacing from whatever was on the bus
            command_wait    <= SDR_CA;
            select_wait     <= 8'd0;
            since_read      <= 8'd0;
            pace            <= 11'd0;
            pace_ok         <= 1'b0;
            pace_gain       <= SDR_STEP;
            pace_spend      <= {1'b0, SDR_STEP} + 11'd1048;
        end else begin
            if (fire_command)
                command_wait <= final_step ? cur_ca : after_wait;
            else if (command_wait != 8'd0)
                command_wait <= command_wait - 8'd1;

            // chip enable fell at the grant, one edge before start
            if (start)
                select_wait <= (start_cs == 8'd0) ? 8'd0 : start_cs - 8'd1;
            else if (select_wait != 8'd0)
                select_wait <= select_wait - 8'd1;

            if (arrival)
                since_read <= 8'd0;
            else if (since_read != 8'hFF)
                since_read <= since_read + 8'd1;

            // the credit stops growing at 1000 to avoid a burst after a pause.
            // It restarts with each operation, because credit earned at the
            // nv-ddr rate must not be spent at the sdr rate.
            pace_gain  <= start_step;
            pace_spend <= {1'b0, start_step} + 11'd1048;
            if (start) begin
                pace    <= 11'd0;
                pace_ok <= 1'b0;
            end else if (fire_data) begin
                pace    <= pace + pace_spend;
                pace_ok <= (pace + pace_spend) >= 11'd1000;
            end else if (!pace_ok) begin
                pace    <= pace + {1'b0, pace_gain};
                pace_ok <= (pace + {1'b0, pace_gain}) >= 11'd1000;
            end
        end
    end

    // port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phy_dout_valid <= 1'b0;
            phy_dout       <= 8'h00;
            phy_cle        <= 1'b0;
            phy_ale        <= 1'b0;
            phy_wr_n       <= 1'b0;
            phy_rd_req     <= 1'b0;
        end else begin
            phy_dout_valid <= fire_command || fire_write;
            phy_cle        <= fire_command && kind == KIND_COMMAND;
            phy_ale        <= fire_command && kind == KIND_ADDRESS;
            phy_rd_req     <= fire_read;
            phy_wr_n       <= active && kind == KIND_READ;
            if (fire_command)
                phy_dout <= value;
            else if (fire_write)
                phy_dout <= write_byte;
        end
    end

    // ready/busy of each die, masked for t_wb after its busy command; two
    // more cycles cover the output register and the R/B# input register, so
    // the first sample comes after edge t_wb of the die's own count
    reg [8:0] busy_wait [0:3];
    integer   d;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (d = 0; d < 4; d = d + 1)
                busy_wait[d] <= 9'd0;
            die_ready <= 4'h0;
        end else begin
            for (d = 0; d < 4; d = d + 1) begin
                if (busy_mark && die == d[1:0])
                    busy_wait[d] <= {1'b0, cur_wb} + 9'd2;
                else if (busy_wait[d] != 9'd0)
                    busy_wait[d] <= busy_wait[d] - 9'd1;
                die_ready[d] <= rb[d] && busy_wait[d] == 9'd0;
            end
        end
    end

endmodule
