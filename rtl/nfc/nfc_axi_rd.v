module nfc_axi_rd (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [3:0]  wr_req_valid,
    input  wire [79:0] wr_req_buffer,
    input  wire [31:0] wr_req_tag,
    output wire [3:0]  wr_valid,
    output wire [63:0] wr_data,

    input  wire [31:0] response_count,

    output reg         arvalid,
    input  wire        arready,
    output reg  [1:0]  ar_channel,
    output reg  [31:0] araddr,
    input  wire [3:0]  attr_cache,
    input  wire [2:0]  attr_prot,
    output reg  [3:0]  arcache,
    output reg  [2:0]  arprot,
    input  wire        rvalid,
    input  wire [1:0]  rid,
    input  wire [63:0] rdata
);

    integer c;

    // two fetch requests for each channel, one per page buffer
    reg  [3:0] write_slot;
    reg  [3:0] read_slot;
    reg  [1:0] queued [0:3];
    reg  [3:0] eligible;
    reg  [2:0] sector [0:3];
    wire [27:0] request_entry [0:7];
    wire [7:0]  entry_write;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : slots
            assign entry_write[2 * g]     = wr_req_valid[g] && !write_slot[g];
            assign entry_write[2 * g + 1] = wr_req_valid[g] && write_slot[g];
        end

        for (g = 0; g < 8; g = g + 1) begin : request
            wire       entry_clk;
            reg [27:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[g]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            // the fetch waits for every burst that its slice captured before it
            always @(posedge entry_clk)
                value <= {wr_req_tag[8 * (g / 2) +: 8], wr_req_buffer[20 * (g / 2) +: 20]};

            assign request_entry[g] = value;
        end
    endgenerate

    // ordering and issue
    reg  [1:0]  last_channel;
    reg  [1:0]  issue_channel;
    reg  [27:0] head [0:3];
    reg  [7:0]  distance [0:3];

    wire [3:0] above_last   = eligible & ~((4'd2 << last_channel) - 4'd1);
    wire [3:0] candidates   = |above_last ? above_last : eligible;
    wire       ar_free      = !arvalid || arready;
    wire       issue        = ar_free && |eligible;
    wire       issue_last   = sector[issue_channel] == 3'd7;
    wire [3:0] issue_select = issue ? 4'd1 << issue_channel : 4'd0;
    wire [3:0] retire       = issue_last ? issue_select : 4'd0;

    always @(*) begin
        for (c = 0; c < 4; c = c + 1) begin
            head[c]     = request_entry[2 * c + {31'd0, read_slot[c]}];
            distance[c] = response_count[8 * c +: 8] - head[c][27:20];
        end

        issue_channel = 2'd0;
        for (c = 3; c >= 0; c = c - 1) begin
            if (candidates[c])
                issue_channel = c[1:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot   <= 4'd0;
            read_slot    <= 4'd0;
            eligible     <= 4'd0;
            last_channel <= 2'd3;
            for (c = 0; c < 4; c = c + 1) begin
                queued[c] <= 2'd0;
                sector[c] <= 3'd0;
            end
        end else begin
            for (c = 0; c < 4; c = c + 1) begin
                if (wr_req_valid[c])
                    write_slot[c] <= !write_slot[c];

                if (issue_select[c])
                    sector[c] <= sector[c] + 3'd1;
                if (retire[c])
                    read_slot[c] <= !read_slot[c];

                if (wr_req_valid[c] && !retire[c])
                    queued[c] <= queued[c] + 2'd1;
                else if (!wr_req_valid[c] && retire[c])
                    queued[c] <= queued[c] - 2'd1;

                // a retired head is not judged until its successor is in place
                if (retire[c])
                    eligible[c] <= 1'b0;
                else if (queued[c] != 2'd0 && !distance[c][7])
                    eligible[c] <= 1'b1;
            end

            if (issue)
                last_channel <= issue_channel;
        end
    end

    // the committed attributes are taken with the address, so that a commit
    // never changes an AR that waits for ARREADY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arvalid    <= 1'b0;
            ar_channel <= 2'd0;
            araddr     <= 32'd0;
            arcache    <= 4'd0;
            arprot     <= 3'd0;
        end else if (ar_free) begin
            arvalid <= |eligible;
            if (|eligible) begin
                ar_channel <= issue_channel;
                araddr     <= {head[issue_channel][19:0], sector[issue_channel], 9'd0};
                arcache    <= attr_cache;
                arprot     <= attr_prot;
            end
        end
    end

    // read data, routed by id
    reg        data_valid;
    reg [1:0]  data_channel;
    reg [63:0] data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid   <= 1'b0;
            data_channel <= 2'd0;
        end else begin
            data_valid   <= rvalid;
            data_channel <= rid;
        end
    end

    always @(posedge clk)
        data <= rdata;

    assign wr_valid = data_valid ? 4'd1 << data_channel : 4'd0;
    assign wr_data  = data;

endmodule
