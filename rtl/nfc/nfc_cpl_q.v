module nfc_cpl_q (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   chan_ready,
    output reg  [3:0]   chan_take,
    input  wire [3:0]   chan_valid,
    input  wire [127:0] chan_data,

    output reg          ram_enable,
    output reg          ram_write,
    output reg  [7:0]   ram_address,
    output reg  [31:0]  ram_write_data,
    input  wire [31:0]  ram_read_data,

    output reg          cpl_valid,
    input  wire         cpl_ready,
    output reg  [31:0]  cpl_data
);

    integer c;

    // one completion on its way at a time, round-robin among the slices
    // whose head may be released; room in the fifo is taken with the take
    reg        taking;
    reg  [1:0] last_channel;
    reg  [1:0] take_channel;
    reg  [8:0] used;
    reg        arrived;
    reg [31:0] arrived_data;

    wire [3:0] above_last = chan_ready & ~((4'd2 << last_channel) - 4'd1);
    wire [3:0] candidates = |above_last ? above_last : chan_ready;
    wire       take       = !taking && |chan_ready && used != 9'd256;
    wire       arrive     = |chan_valid;

    always @(*) begin
        take_channel = 2'd0;
        for (c = 3; c >= 0; c = c - 1) begin
            if (candidates[c])
                take_channel = c[1:0];
        end
    end

    // the slice drops its flag as it sends, and the flag travels with the
    // completion, so the next choice waits one cycle after the arrival
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taking       <= 1'b0;
            last_channel <= 2'd3;
            chan_take    <= 4'd0;
        end else begin
            chan_take <= take ? 4'd1 << take_channel : 4'd0;
            if (take) begin
                taking       <= 1'b1;
                last_channel <= take_channel;
            end else if (arrive) begin
                taking <= 1'b0;
            end
        end
    end

    wire arrived_clk;

    clock_gate u_arrived_gate (
        .clk         (clk),
        .enable      (arrive),
        .test_enable (scan_en),
        .gated_clk   (arrived_clk)
    );

    reg [31:0] selected;

    always @(*) begin
        selected = 32'd0;
        for (c = 0; c < 4; c = c + 1) begin
            if (chan_valid[c])
                selected = selected | chan_data[32 * c +: 32];
        end
    end

    always @(posedge arrived_clk)
        arrived_data <= selected;

    // Fifo in u_cpl_ram, with registers on every SRAM pin. A read is issued
    // only when the port register and the read pipeline are empty, and a
    // write waits while a read is issued.
    reg  [8:0] stored;
    reg  [7:0] write_address;
    reg  [7:0] read_address;
    reg        read_sent;
    reg        read_done;
    reg [31:0] read_word;

    wire reading     = ram_enable && !ram_write;
    wire read_needed = !cpl_valid && !reading && !read_sent && !read_done && stored != 9'd0;
    wire store       = arrived && !read_needed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived        <= 1'b0;
            ram_enable     <= 1'b0;
            ram_write      <= 1'b0;
            ram_address    <= 8'd0;
            ram_write_data <= 32'd0;
            used           <= 9'd0;
            stored         <= 9'd0;
            write_address  <= 8'd0;
            read_address   <= 8'd0;
        end else begin
            if (arrive)
                arrived <= 1'b1;
            else if (store)
                arrived <= 1'b0;

            ram_enable <= read_needed || store;
            ram_write  <= store;
            if (store) begin
                ram_address    <= write_address;
                ram_write_data <= arrived_data;
            end else if (read_needed) begin
                ram_address <= read_address;
            end

            if (take && !read_needed)
                used <= used + 9'd1;
            else if (!take && read_needed)
                used <= used - 9'd1;

            if (store && !read_needed)
                stored <= stored + 9'd1;
            else if (!store && read_needed)
                stored <= stored - 9'd1;

            if (store)
                write_address <= write_address + 8'd1;
            if (read_needed)
                read_address <= read_address + 8'd1;
        end
    end

    // read data into a register at the SRAM pins, then the port register
    wire word_clk;
    wire output_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_sent),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge word_clk)
        read_word <= ram_read_data;

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n)
            cpl_data <= 32'd0;
        else
            cpl_data <= read_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sent <= 1'b0;
            read_done <= 1'b0;
            cpl_valid <= 1'b0;
        end else begin
            read_sent <= reading;
            read_done <= read_sent;
            if (read_done)
                cpl_valid <= 1'b1;
            else if (cpl_ready)
                cpl_valid <= 1'b0;
        end
    end

endmodule
