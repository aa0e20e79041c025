module nfc_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // top side
    input  wire        top_cmd_valid,
    input  wire [63:0] top_cmd_data,
    output reg         top_cmd_credit_valid,
    output reg  [1:0]  top_cmd_credit_die,
    output reg         top_wr_req_valid,
    output wire [19:0] top_wr_req_buffer,
    output wire [7:0]  top_wr_req_tag,
    input  wire        top_wr_valid,
    input  wire [63:0] top_wr_data,
    output reg         top_burst_ready,
    input  wire        top_rd_token,
    output reg         top_rd_valid,
    output wire        top_rd_header,
    output wire [63:0] top_rd_data,
    input  wire [7:0]  top_responses,
    output reg         top_cpl_ready,
    input  wire        top_cpl_take,
    output reg         top_cpl_valid,
    output wire [31:0] top_cpl_data,

    // partition side
    output reg         cmd_valid,
    output wire [63:0] cmd_data,
    input  wire        cmd_credit_valid,
    input  wire [1:0]  cmd_credit_die,
    input  wire        wr_req_valid,
    input  wire [19:0] wr_req_buffer,
    output reg         wr_valid,
    output wire [63:0] wr_data,
    input  wire        rd_valid,
    input  wire        rd_header,
    input  wire [63:0] rd_data,
    output reg         rd_credit,
    input  wire        cpl_valid,
    input  wire [31:0] cpl_data,
    output reg         cpl_credit
);

    integer e;

    // port registers
    reg rd_seen;
    reg cpl_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid            <= 1'b0;
            wr_valid             <= 1'b0;
            rd_seen              <= 1'b0;
            cpl_seen             <= 1'b0;
            top_cmd_credit_valid <= 1'b0;
            top_cmd_credit_die   <= 2'd0;
            top_wr_req_valid     <= 1'b0;
        end else begin
            cmd_valid            <= top_cmd_valid;
            wr_valid             <= top_wr_valid;
            rd_seen              <= rd_valid;
            cpl_seen             <= cpl_valid;
            top_cmd_credit_valid <= cmd_credit_valid;
            top_cmd_credit_die   <= cmd_credit_die;
            top_wr_req_valid     <= wr_req_valid;
        end
    end

    wire cmd_clk;
    wire wr_clk;
    wire wr_req_clk;
    wire rd_clk;
    wire cpl_clk;

    clock_gate u_cmd_gate (
        .clk         (clk),
        .enable      (top_cmd_valid),
        .test_enable (scan_en),
        .gated_clk   (cmd_clk)
    );

    clock_gate u_wr_gate (
        .clk         (clk),
        .enable      (top_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (wr_clk)
    );

    clock_gate u_wr_req_gate (
        .clk         (clk),
        .enable      (wr_req_valid),
        .test_enable (scan_en),
        .gated_clk   (wr_req_clk)
    );

    clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (rd_valid),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
    );

    clock_gate u_cpl_gate (
        .clk         (clk),
        .enable      (cpl_valid),
        .test_enable (scan_en),
        .gated_clk   (cpl_clk)
    );

    reg [57:0] cmd_bank;
    reg [63:0] wr_bank;
    reg [19:0] wr_req_bank;
    reg [7:0]  wr_req_tag;
    reg [64:0] rd_bank;
    reg [28:0] cpl_bank;
    reg [7:0]  headers;

    // reserved descriptor bits 49:44 never reach the channel
    always @(posedge cmd_clk)
        cmd_bank <= {top_cmd_data[63:50], top_cmd_data[43:0]};

    always @(posedge wr_clk)
        wr_bank <= top_wr_data;

    // a page request waits for every burst captured before it
    always @(posedge wr_req_clk) begin
        wr_req_bank <= wr_req_buffer;
        wr_req_tag  <= headers;
    end

    always @(posedge rd_clk)
        rd_bank <= {rd_header, rd_data};

    // completion bits 19, 15 and 14 are zero by format (status below 8, at most 32 bits corrected)
    always @(posedge cpl_clk)
        cpl_bank <= {cpl_data[31:20], cpl_data[18:16], cpl_data[13:0]};

    assign cmd_data          = {cmd_bank[57:44], 6'b000000, cmd_bank[43:0]};
    assign wr_data           = wr_bank;
    assign top_wr_req_buffer = wr_req_bank;
    assign top_wr_req_tag    = wr_req_tag;

    // Skid fifo of eight beats. A beat issued by the channel's drain reaches
    // the fifo five cycles later, and a credit returned as it leaves allows
    // the next issue three cycles after that, so eight credits keep one beat
    // a cycle.
    reg  [2:0] skid_write;
    reg  [2:0] skid_read;
    reg  [3:0] skid_count;
    wire [64:0] skid_entry [0:7];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : skid
            wire       entry_clk;
            reg [64:0] beat;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (rd_seen && skid_write == g),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                beat <= rd_bank;

            assign skid_entry[g] = beat;
        end
    endgenerate

    // beats leave against tokens from the write merge, which hands out
    // exactly one burst of a header and 64 beats at a time
    reg  [2:0] tokens;
    reg  [6:0] burst_position;
    reg        blocked;
    wire [64:0] skid_head = skid_entry[skid_read];
    wire        send      = tokens != 3'd0 && skid_count != 4'd0;
    wire        burst_end = send && burst_position == 7'd64;

    wire [3:0] skid_count_next = skid_count + {3'd0, rd_seen} - {3'd0, send};
    wire [6:0] burst_next      = burst_end ? 7'd0 : burst_position + {6'd0, send};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_write      <= 3'd0;
            skid_read       <= 3'd0;
            skid_count      <= 4'd0;
            tokens          <= 3'd0;
            burst_position  <= 7'd0;
            headers         <= 8'd0;
            blocked         <= 1'b0;
            top_burst_ready <= 1'b0;
        end else begin
            if (rd_seen)
                skid_write <= skid_write + 3'd1;
            if (send)
                skid_read <= skid_read + 3'd1;
            skid_count     <= skid_count_next;
            tokens         <= tokens + {2'd0, top_rd_token} - {2'd0, send};
            burst_position <= burst_next;

            // 64 bursts without their responses stop new ones, which keeps
            // the 8-bit counts comparable
            if (rd_seen && rd_bank[64])
                headers <= headers + 8'd1;
            blocked <= headers - top_responses >= 8'd64;

            // the flag leaves with the burst's last beat, so that the merge
            // never reads it stale
            top_burst_ready <= skid_count_next != 4'd0 && burst_next == 7'd0 && !blocked;
        end
    end

    wire link_clk;

    clock_gate u_link_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
    );

    reg [64:0] link;

    always @(posedge link_clk)
        link <= skid_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            top_rd_valid <= 1'b0;
        else
            top_rd_valid <= send;
    end

    assign top_rd_header = link[64];
    assign top_rd_data   = link[63:0];

    // Completions held until the write responses of every burst captured
    // before them have returned. Each is tagged with the burst count.
    reg  [1:0]  hold_write;
    reg  [1:0]  hold_read;
    reg  [2:0]  held;
    wire [36:0] hold_entry [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : hold
            wire       entry_clk;
            reg [36:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (cpl_seen && hold_write == g),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                value <= {headers, cpl_bank};

            assign hold_entry[g] = value;
        end
    endgenerate

    wire [36:0] hold_head = hold_entry[hold_read];
    wire [7:0]  distance  = top_responses - hold_head[36:29];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_write    <= 2'd0;
            hold_read     <= 2'd0;
            held          <= 3'd0;
            top_cpl_ready <= 1'b0;
        end else begin
            if (cpl_seen)
                hold_write <= hold_write + 2'd1;
            if (top_cpl_take)
                hold_read <= hold_read + 2'd1;
            held <= held + {2'd0, cpl_seen} - {2'd0, top_cpl_take};

            // the flag drops with the take and is judged again on the next head
            top_cpl_ready <= !top_cpl_take && held != 3'd0 && !distance[7];
        end
    end

    wire cpl_link_clk;

    clock_gate u_cpl_link_gate (
        .clk         (clk),
        .enable      (top_cpl_take),
        .test_enable (scan_en),
        .gated_clk   (cpl_link_clk)
    );

    reg [28:0] cpl_link;

    always @(posedge cpl_link_clk)
        cpl_link <= hold_head[28:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            top_cpl_valid <= 1'b0;
        else
            top_cpl_valid <= top_cpl_take;
    end

    assign top_cpl_data = {cpl_link[28:17], 1'b0, cpl_link[16:14], 2'b00, cpl_link[13:0]};

    // credits, the initial ones leave eight cycles after reset
    reg [3:0] startup;
    reg [3:0] rd_owed;
    reg [2:0] cpl_owed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup    <= 4'd0;
            rd_owed    <= 4'd0;
            cpl_owed   <= 3'd0;
            rd_credit  <= 1'b0;
            cpl_credit <= 1'b0;
        end else begin
            if (startup != 4'd15)
                startup <= startup + 4'd1;

            rd_credit <= rd_owed != 4'd0;
            if (startup == 4'd7)
                rd_owed <= 4'd8;
            else if (send && rd_owed == 4'd0)
                rd_owed <= 4'd1;
            else if (!send && rd_owed != 4'd0)
                rd_owed <= rd_owed - 4'd1;

            cpl_credit <= cpl_owed != 3'd0;
            if (startup == 4'd7)
                cpl_owed <= 3'd4;
            else if (top_cpl_take && cpl_owed == 3'd0)
                cpl_owed <= 3'd1;
            else if (!top_cpl_take && cpl_owed != 3'd0)
                cpl_owed <= cpl_owed - 3'd1;
        end
    end

endmodule
