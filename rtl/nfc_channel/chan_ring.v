module chan_ring (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,

    output wire [7:0]  t_ca,
    output wire [7:0]  t_whr,
    output wire [7:0]  t_rhw,
    output wire [7:0]  t_adl,
    output wire [7:0]  t_ccs,
    output wire [7:0]  t_wb,
    output wire [7:0]  t_cs,
    output wire [9:0]  data_step,
    output wire [19:0] window,
    output wire [15:0] busy_timeout,
    output wire [19:0] program_wait,
    output wire        timing_update
);

    localparam [31:0] ID_VALUE = 32'h4E43_0101;

    // packet parser
    reg        armed;
    reg [2:0]  position;
    reg        selected;
    reg        write;
    reg [6:0]  address;
    reg [23:0] write_low;

    wire accept    = armed && ring_in_valid;
    wire last_byte = accept && position == 3'd5;
    wire store     = last_byte && selected && write;
    wire take      = ring_in_data[7:0] == 8'h00;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            armed    <= 1'b0;
            position <= 3'd0;
            selected <= 1'b0;
        end else begin
            if (!ring_in_valid)
                armed <= 1'b1;

            if (!accept)
                position <= 3'd0;
            else if (position != 3'd6)
                position <= position + 3'd1;

            if (accept && position == 3'd0)
                selected <= take;
        end
    end

    always @(posedge ring_clk) begin
        if (accept && position == 3'd1) begin
            write   <= ring_in_data[7];
            address <= ring_in_data[6:0];
        end

        if (accept && position == 3'd2)
            write_low[7:0] <= ring_in_data;
        if (accept && position == 3'd3)
            write_low[15:8] <= ring_in_data;
        if (accept && position == 3'd4)
            write_low[23:16] <= ring_in_data;
    end

    wire [31:0] write_word = {ring_in_data, write_low};

    // registers
    reg [31:0] timing_ca;
    reg [23:0] timing_xfer;
    reg [9:0]  pace;
    reg [19:0] window_cycles;
    reg [15:0] busy_limit;
    reg [19:0] program_limit;
    reg [31:0] scratch;
    reg        commit_load;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            timing_ca     <= 32'h090C_0A03;
            timing_xfer   <= 24'h02_0C3B;
            pace          <= 10'd851;
            window_cycles <= 20'd4096;
            busy_limit    <= 16'd4096;
            program_limit <= 20'd65536;
            scratch       <= 32'd0;
            commit_load   <= 1'b0;
        end else begin
            commit_load <= store && address == 7'h07 && write_low[0];

            if (store) begin
                case (address)
                    7'h01: timing_ca     <= write_word;
                    7'h02: timing_xfer   <= write_word[23:0];
                    7'h03: pace          <= write_word[9:0];
                    7'h04: window_cycles <= write_word[19:0];
                    7'h05: busy_limit    <= write_word[15:0];
                    7'h06: program_limit <= write_word[19:0];
                    7'h08: scratch       <= write_word;
                    default: ;
                endcase
            end
        end
    end

    // read data
    wire       commit_busy;
    reg [31:0] read_word;
    reg [7:0]  read_byte;

    always @(*) begin
        case (address)
            7'h00:   read_word = ID_VALUE;
            7'h01:   read_word = timing_ca;
            7'h02:   read_word = {8'd0, timing_xfer};
            7'h03:   read_word = {22'd0, pace};
            7'h04:   read_word = {12'd0, window_cycles};
            7'h05:   read_word = {16'd0, busy_limit};
            7'h06:   read_word = {12'd0, program_limit};
            7'h07:   read_word = {31'd0, commit_busy || commit_load};
            7'h08:   read_word = scratch;
            default: read_word = 32'd0;
        endcase
    end

    always @(*) begin
        case (position)
            3'd2:    read_byte = read_word[7:0];
            3'd3:    read_byte = read_word[15:8];
            3'd4:    read_byte = read_word[23:16];
            default: read_byte = read_word[31:24];
        endcase
    end

    // ring output
    reg [7:0] next_data;

    always @(*) begin
        next_data = ring_in_data;
        if (position == 3'd0) begin
            if (take)
                next_data = 8'h80;
            else if (!ring_in_data[7])
                next_data = ring_in_data - 8'd1;
        end else if (selected && !write && position >= 3'd2 && position <= 3'd5) begin
            next_data = read_byte;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= accept;
            ring_out_data  <= next_data;
        end
    end

    // crossing to clk
    wire [121:0] committed;

    sync_bus #(
        .WIDTH       (122),
        .RESET_VALUE ({20'd65536, 16'd4096, 20'd4096, 10'd851, 24'h02_0C3B, 32'h090C_0A03})
    ) u_timing_sync (
        .src_clk    (ring_clk),
        .src_rst_n  (ring_rst_n),
        .src_load   (commit_load),
        .src_data   ({program_limit, busy_limit, window_cycles, pace, timing_xfer, timing_ca}),
        .src_busy   (commit_busy),
        .dst_clk    (clk),
        .dst_rst_n  (rst_n),
        .dst_data   (committed),
        .dst_update (timing_update)
    );

    assign t_ca         = committed[7:0];
    assign t_whr        = committed[15:8];
    assign t_rhw        = committed[23:16];
    assign t_adl        = committed[31:24];
    assign t_ccs        = committed[39:32];
    assign t_wb         = committed[47:40];
    assign t_cs         = committed[55:48];
    assign data_step    = committed[65:56];
    assign window       = committed[85:66];
    assign busy_timeout = committed[101:86];
    assign program_wait = committed[121:102];

endmodule
