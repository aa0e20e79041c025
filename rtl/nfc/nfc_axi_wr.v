module nfc_axi_wr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   rd_valid,
    input  wire [3:0]   rd_header,
    input  wire [255:0] rd_data,
    output reg  [3:0]   rd_credit,

    output reg          awvalid,
    input  wire         awready,
    output reg  [1:0]   aw_channel,
    output reg  [31:0]  awaddr,
    output reg          wvalid,
    input  wire         wready,
    output reg  [63:0]  wdata,
    output reg          wlast,
    input  wire         bvalid,
    input  wire [1:0]   bid,

    output wire [31:0]  header_count,
    output wire [31:0]  response_count
);

    localparam IDLE    = 2'd0;
    localparam HEADER  = 2'd1;
    localparam ADDRESS = 2'd2;
    localparam DATA    = 2'd3;

    integer c;

    // skid fifo, sixteen beats for each channel
    reg  [3:0]    write_pointer [0:3];
    reg  [3:0]    read_pointer [0:3];
    reg  [4:0]    count [0:3];
    wire [63:0]   entry_write;
    wire [4095:0] storage;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : region
            assign entry_write[16 * g +: 16] = rd_valid[g] ? 16'd1 << write_pointer[g] : 16'd0;
        end

        for (g = 0; g < 64; g = g + 1) begin : entry
            wire       entry_clk;
            reg [63:0] beat;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[g]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                beat <= rd_data[64 * (g / 16) +: 64];

            assign storage[64 * g +: 64] = beat;
        end
    endgenerate

    // burst sequencing
    reg  [1:0]  state;
    reg  [1:0]  current;
    reg  [5:0]  beat_count;
    reg  [1:0]  last_channel;
    reg  [3:0]  blocked;
    reg         skid_valid;
    reg  [64:0] skid;

    // every burst is a header and 64 beats taken whole, so a region's head is
    // a header whenever none of its bursts is under way and no flag is stored
    wire [63:0] region_head [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : region_read
            wire [1023:0] beats = storage[1024 * g +: 1024];

            assign region_head[g] = beats[64 * read_pointer[g] +: 64];
        end
    endgenerate

    wire [63:0] head = region_head[current];

    reg  [3:0] available;
    reg  [1:0] start_channel;

    wire [3:0] above_last = available & ~((4'd2 << last_channel) - 4'd1);
    wire [3:0] candidates = |above_last ? above_last : available;
    wire       start      = state == IDLE && |available;

    always @(*) begin
        for (c = 0; c < 4; c = c + 1)
            available[c] = count[c] != 5'd0 && !blocked[c];

        start_channel = 2'd0;
        for (c = 3; c >= 0; c = c - 1) begin
            if (candidates[c])
                start_channel = c[1:0];
        end
    end

    wire current_has_beat = count[current] != 5'd0;
    wire take_header      = state == HEADER;
    wire push             = state == DATA && current_has_beat && !skid_valid;
    wire pop              = take_header || push;
    wire push_last        = beat_count == 6'd63;
    wire [3:0] pop_select = pop ? 4'd1 << current : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            current      <= 2'd0;
            beat_count   <= 6'd0;
            last_channel <= 2'd3;
            for (c = 0; c < 4; c = c + 1) begin
                write_pointer[c] <= 4'd0;
                read_pointer[c]  <= 4'd0;
                count[c]         <= 5'd0;
            end
        end else begin
            for (c = 0; c < 4; c = c + 1) begin
                if (rd_valid[c])
                    write_pointer[c] <= write_pointer[c] + 4'd1;
                if (pop_select[c])
                    read_pointer[c] <= read_pointer[c] + 4'd1;
                if (rd_valid[c] && !pop_select[c])
                    count[c] <= count[c] + 5'd1;
                else if (!rd_valid[c] && pop_select[c])
                    count[c] <= count[c] - 5'd1;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        state        <= HEADER;
                        current      <= start_channel;
                        last_channel <= start_channel;
                    end
                end
                HEADER: begin
                    state <= ADDRESS;
                end
                // w beats of a burst follow its aw handshake
                ADDRESS: begin
                    if (awready) begin
                        state      <= DATA;
                        beat_count <= 6'd0;
                    end
                end
                default: begin
                    if (push) begin
                        beat_count <= beat_count + 6'd1;
                        if (push_last)
                            state <= IDLE;
                    end
                end
            endcase
        end
    end

    // write address
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awvalid    <= 1'b0;
            aw_channel <= 2'd0;
            awaddr     <= 32'd0;
        end else begin
            if (take_header) begin
                awvalid    <= 1'b1;
                aw_channel <= current;
                awaddr     <= head[31:0];
            end else if (awready) begin
                awvalid <= 1'b0;
            end
        end
    end

    // write data, with one skid beat behind the pins
    wire out_free = !wvalid || wready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wvalid     <= 1'b0;
            wdata      <= 64'd0;
            wlast      <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_free) begin
                wvalid     <= skid_valid || push;
                skid_valid <= 1'b0;
                if (skid_valid)
                    {wlast, wdata} <= skid;
                else if (push)
                    {wlast, wdata} <= {push_last, head};
            end else if (push) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (push && !out_free)
            skid <= {push_last, head};
    end

    // credits, the initial sixteen leave nine cycles after reset
    reg [3:0] startup;
    reg [4:0] owed [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup   <= 4'd0;
            rd_credit <= 4'd0;
            for (c = 0; c < 4; c = c + 1)
                owed[c] <= 5'd0;
        end else begin
            if (startup != 4'd15)
                startup <= startup + 4'd1;
            for (c = 0; c < 4; c = c + 1) begin
                rd_credit[c] <= owed[c] != 5'd0;
                if (startup == 4'd6)
                    owed[c] <= 5'd16;
                else if (pop_select[c] && owed[c] == 5'd0)
                    owed[c] <= 5'd1;
                else if (!pop_select[c] && owed[c] != 5'd0)
                    owed[c] <= owed[c] - 5'd1;
            end
        end
    end

    // burst counts for the ordering rules. A channel with 64 bursts awaiting
    // their responses starts no more, which keeps the 8-bit counts comparable.
    reg [7:0] headers [0:3];
    reg [7:0] responses [0:3];
    reg       response_seen;
    reg [1:0] response_channel;

    wire [3:0] response_select = response_seen ? 4'd1 << response_channel : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_seen    <= 1'b0;
            response_channel <= 2'd0;
            blocked          <= 4'd0;
            for (c = 0; c < 4; c = c + 1) begin
                headers[c]   <= 8'd0;
                responses[c] <= 8'd0;
            end
        end else begin
            response_seen    <= bvalid;
            response_channel <= bid;
            for (c = 0; c < 4; c = c + 1) begin
                if (rd_valid[c] && rd_header[c])
                    headers[c] <= headers[c] + 8'd1;
                if (response_select[c])
                    responses[c] <= responses[c] + 8'd1;
                blocked[c] <= headers[c] - responses[c] >= 8'd64;
            end
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : counts
            assign header_count[8 * g +: 8]   = headers[g];
            assign response_count[8 * g +: 8] = responses[g];
        end
    endgenerate

endmodule
