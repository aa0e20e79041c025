module nfc_axi_wr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   burst_ready,
    output reg  [3:0]   rd_token,
    input  wire [3:0]   rd_valid,
    input  wire [3:0]   rd_header,
    input  wire [255:0] rd_data,

    output reg          awvalid,
    input  wire         awready,
    output reg  [1:0]   aw_channel,
    output reg  [31:0]  awaddr,
    input  wire [3:0]   attr_cache,
    input  wire [2:0]   attr_prot,
    output reg  [3:0]   awcache,
    output reg  [2:0]   awprot,
    output reg          wvalid,
    input  wire         wready,
    output reg  [63:0]  wdata,
    output reg          wlast,
    input  wire         bvalid,
    input  wire [1:0]   bid,

    output wire [31:0]  response_count
);

    localparam IDLE = 1'b0;
    localparam DATA = 1'b1;

    // Landing fifo of six items. A token leaves here, passes a pipeline
    // register to an outer slice, returns as a beat through another and
    // lands six cycles after it left, so six places keep one beat a cycle.
    localparam DEPTH = 6;

    integer c;

    // one burst at a time: a header and 64 beats, exactly one token each
    reg  [1:0] current;
    reg  [1:0] last_channel;
    reg        granting;
    reg  [6:0] tokens_left;
    reg  [6:0] landed;
    reg  [2:0] reserved;

    wire [3:0] above_last = burst_ready & ~((4'd2 << last_channel) - 4'd1);
    wire [3:0] candidates = |above_last ? above_last : burst_ready;
    reg  [1:0] start_channel;

    always @(*) begin
        start_channel = 2'd0;
        for (c = 3; c >= 0; c = c - 1) begin
            if (candidates[c])
                start_channel = c[1:0];
        end
    end

    wire arrive      = |rd_valid;
    wire start       = !granting && |burst_ready;
    wire token       = granting && tokens_left != 7'd0 && reserved != DEPTH[2:0];
    wire burst_done  = arrive && landed == 7'd64;
    wire pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current      <= 2'd0;
            last_channel <= 2'd3;
            granting     <= 1'b0;
            tokens_left  <= 7'd0;
            landed       <= 7'd0;
            reserved     <= 3'd0;
            rd_token     <= 4'd0;
        end else begin
            // the next burst is chosen once the last item of this one has
            // landed, so the fifo holds bursts whole and in order
            if (start) begin
                granting     <= 1'b1;
                current      <= start_channel;
                last_channel <= start_channel;
                tokens_left  <= 7'd65;
                landed       <= 7'd0;
            end else begin
                if (token)
                    tokens_left <= tokens_left - 7'd1;
                if (burst_done)
                    granting <= 1'b0;
                if (arrive)
                    landed <= landed + 7'd1;
            end

            reserved <= reserved + {2'd0, token} - {2'd0, pop};
            rd_token <= token ? 4'd1 << current : 4'd0;
        end
    end

    // landing fifo
    reg  [2:0]  write_slot;
    reg  [2:0]  read_slot;
    reg  [2:0]  count;
    wire [66:0] entry [0:DEPTH-1];
    wire [64:0] arriving = {rd_header[current], rd_data[64 * current +: 64]};

    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : landing
            wire       entry_clk;
            reg [66:0] item;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (arrive && write_slot == g),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                item <= {current, arriving};

            assign entry[g] = item;
        end
    endgenerate

    wire [66:0] head = entry[read_slot];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 3'd0;
            read_slot  <= 3'd0;
            count      <= 3'd0;
        end else begin
            if (arrive)
                write_slot <= write_slot == DEPTH - 1 ? 3'd0 : write_slot + 3'd1;
            if (pop)
                read_slot <= read_slot == DEPTH - 1 ? 3'd0 : read_slot + 3'd1;
            count <= count + {2'd0, arrive} - {2'd0, pop};
        end
    end

    // burst sequencing on AW and W
    reg         state;
    reg  [5:0]  beat_count;
    reg         skid_valid;
    reg  [64:0] skid;

    // W beats never wait for AWREADY, which AXI4 lets a slave make depend on
    // WVALID; AWVALID rises with the header, before the first beat
    wire aw_free     = !awvalid || awready;
    wire take_header = state == IDLE && count != 3'd0 && aw_free;
    wire push        = state == DATA && count != 3'd0 && !skid_valid;
    wire push_last   = beat_count == 6'd63;

    assign pop = take_header || push;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            beat_count <= 6'd0;
        end else begin
            if (take_header) begin
                state      <= DATA;
                beat_count <= 6'd0;
            end else if (push) begin
                beat_count <= beat_count + 6'd1;
                if (push_last)
                    state <= IDLE;
            end
        end
    end

    // write address; the committed attributes are taken with the header, so
    // that a commit never changes an AW that waits for AWREADY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awvalid    <= 1'b0;
            aw_channel <= 2'd0;
            awaddr     <= 32'd0;
            awcache    <= 4'd0;
            awprot     <= 3'd0;
        end else begin
            if (take_header) begin
                awvalid    <= 1'b1;
                aw_channel <= head[66:65];
                awaddr     <= head[31:0];
                awcache    <= attr_cache;
                awprot     <= attr_prot;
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
                    {wlast, wdata} <= {push_last, head[63:0]};
            end else if (push) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (push && !out_free)
            skid <= {push_last, head[63:0]};
    end

    // write responses counted for each channel, for the ordering rules
    reg [7:0] responses [0:3];
    reg       response_seen;
    reg [1:0] response_channel;

    wire [3:0] response_select = response_seen ? 4'd1 << response_channel : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_seen    <= 1'b0;
            response_channel <= 2'd0;
            for (c = 0; c < 4; c = c + 1)
                responses[c] <= 8'd0;
        end else begin
            response_seen    <= bvalid;
            response_channel <= bid;
            for (c = 0; c < 4; c = c + 1) begin
                if (response_select[c])
                    responses[c] <= responses[c] + 8'd1;
            end
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : counts
            assign response_count[8 * g +: 8] = responses[g];
        end
    endgenerate

endmodule
