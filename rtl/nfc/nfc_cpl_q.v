module nfc_cpl_q (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   chan_cpl_valid,
    input  wire [127:0] chan_cpl_data,
    output reg  [3:0]   cpl_credit,

    input  wire [31:0]  header_count,
    input  wire [31:0]  response_count,

    output wire         ram_enable,
    output wire         ram_write,
    output wire [7:0]   ram_address,
    output wire [31:0]  ram_write_data,
    input  wire [31:0]  ram_read_data,

    output reg          cpl_valid,
    input  wire         cpl_ready,
    output reg  [31:0]  cpl_data
);

    integer c;

    // four held completions for each channel
    reg  [1:0]  write_slot [0:3];
    reg  [1:0]  read_slot [0:3];
    reg  [2:0]  held [0:3];
    wire [39:0] held_entry [0:15];
    wire [15:0] entry_write;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : slots
            assign entry_write[4 * g +: 4] = chan_cpl_valid[g] ? 4'd1 << write_slot[g] : 4'd0;
        end

        for (g = 0; g < 16; g = g + 1) begin : hold
            wire       entry_clk;
            reg [39:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[g]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                value <= {header_count[8 * (g / 4) +: 8], chan_cpl_data[32 * (g / 4) +: 32]};

            assign held_entry[g] = value;
        end
    endgenerate

    // release, once the channel's earlier bursts have their responses
    reg  [3:0]  releasable;
    reg  [1:0]  last_channel;
    reg  [1:0]  release_channel;
    reg  [39:0] head [0:3];
    reg  [7:0]  distance [0:3];
    reg         release_valid;
    reg  [31:0] release_data;
    reg  [8:0]  used;
    reg  [8:0]  stored;
    reg  [7:0]  write_address;
    reg  [7:0]  read_address;
    reg         read_pending;

    wire [3:0] above_last     = releasable & ~((4'd2 << last_channel) - 4'd1);
    wire [3:0] candidates     = |above_last ? above_last : releasable;
    wire       read_needed    = !cpl_valid && !read_pending && stored != 9'd0;
    wire       ram_store      = release_valid && !read_needed;
    wire       release_now    = |releasable && (!release_valid || ram_store) && used != 9'd256;
    wire [3:0] release_select = release_now ? 4'd1 << release_channel : 4'd0;

    always @(*) begin
        for (c = 0; c < 4; c = c + 1) begin
            head[c]     = held_entry[4 * c + {30'd0, read_slot[c]}];
            distance[c] = response_count[8 * c +: 8] - head[c][39:32];
        end

        release_channel = 2'd0;
        for (c = 3; c >= 0; c = c - 1) begin
            if (candidates[c])
                release_channel = c[1:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            releasable   <= 4'd0;
            last_channel <= 2'd3;
            for (c = 0; c < 4; c = c + 1) begin
                write_slot[c] <= 2'd0;
                read_slot[c]  <= 2'd0;
                held[c]       <= 3'd0;
            end
        end else begin
            for (c = 0; c < 4; c = c + 1) begin
                if (chan_cpl_valid[c])
                    write_slot[c] <= write_slot[c] + 2'd1;
                if (release_select[c])
                    read_slot[c] <= read_slot[c] + 2'd1;

                if (chan_cpl_valid[c] && !release_select[c])
                    held[c] <= held[c] + 3'd1;
                else if (!chan_cpl_valid[c] && release_select[c])
                    held[c] <= held[c] - 3'd1;

                // the next head is judged a cycle after its predecessor leaves
                if (release_select[c])
                    releasable[c] <= 1'b0;
                else if (held[c] != 3'd0 && !distance[c][7])
                    releasable[c] <= 1'b1;
            end

            if (release_now)
                last_channel <= release_channel;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_data  <= 32'd0;
        end else begin
            if (release_now) begin
                release_valid <= 1'b1;
                release_data  <= head[release_channel][31:0];
            end else if (ram_store) begin
                release_valid <= 1'b0;
            end
        end
    end

    // fifo in u_cpl_ram, reads first
    assign ram_enable     = read_needed || ram_store;
    assign ram_write      = ram_store;
    assign ram_address    = ram_store ? write_address : read_address;
    assign ram_write_data = release_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used          <= 9'd0;
            stored        <= 9'd0;
            write_address <= 8'd0;
            read_address  <= 8'd0;
            read_pending  <= 1'b0;
        end else begin
            if (release_now && !read_needed)
                used <= used + 9'd1;
            else if (!release_now && read_needed)
                used <= used - 9'd1;

            if (ram_store && !read_needed)
                stored <= stored + 9'd1;
            else if (!ram_store && read_needed)
                stored <= stored - 9'd1;

            if (ram_store)
                write_address <= write_address + 8'd1;
            if (read_needed)
                read_address <= read_address + 8'd1;
            read_pending <= read_needed;
        end
    end

    // output, straight from the sram into the port register
    wire output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n)
            cpl_data <= 32'd0;
        else
            cpl_data <= ram_read_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cpl_valid <= 1'b0;
        else if (read_pending)
            cpl_valid <= 1'b1;
        else if (cpl_ready)
            cpl_valid <= 1'b0;
    end

    // credits, the initial four leave nine cycles after reset
    reg [3:0] startup;
    reg [2:0] owed [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup    <= 4'd0;
            cpl_credit <= 4'd0;
            for (c = 0; c < 4; c = c + 1)
                owed[c] <= 3'd0;
        end else begin
            if (startup != 4'd15)
                startup <= startup + 4'd1;
            for (c = 0; c < 4; c = c + 1) begin
                cpl_credit[c] <= owed[c] != 3'd0;
                if (startup == 4'd6)
                    owed[c] <= 3'd4;
                else if (release_select[c] && owed[c] == 3'd0)
                    owed[c] <= 3'd1;
                else if (!release_select[c] && owed[c] != 3'd0)
                    owed[c] <= owed[c] - 3'd1;
            end
        end
    end

endmodule
