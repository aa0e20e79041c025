module nfc_desc_q (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        desc_valid,
    output reg         desc_ready,
    input  wire [63:0] desc_data,

    output reg         ram_enable,
    output reg         ram_write,
    output reg  [7:0]  ram_address,
    output reg  [63:0] ram_write_data,
    input  wire [63:0] ram_read_data,
    output reg  [63:0] read_word,

    output wire [15:0] die_waiting,
    input  wire        pop_request,
    input  wire [3:0]  pop_die,
    output wire        pop_done
);

    // port capture
    reg        valid_seen;
    reg        ready_seen;
    reg        pending;
    reg [63:0] held_data;
    wire       held_clk;

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (desc_ready),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk)
        held_data <= desc_data;

    // per-die fifo state
    reg [4:0] count [0:15];
    reg [3:0] write_pointer [0:15];
    reg [3:0] read_pointer [0:15];

    wire       held      = (valid_seen && ready_seen) || pending;
    wire [3:0] held_die  = held_data[61:58];
    wire       held_full = count[held_die][4];
    wire       write     = held && !held_full;

    assign pop_done = pop_request && !write;

    // sram port, writes first, with registers on every SRAM pin
    wire write_clk;
    wire word_clk;
    reg  read_sent;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_sent),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable  <= 1'b0;
            ram_write   <= 1'b0;
            ram_address <= 8'd0;
            read_sent   <= 1'b0;
        end else begin
            ram_enable  <= write || pop_request;
            ram_write   <= write;
            ram_address <= write ? {held_die, write_pointer[held_die]} : {pop_die, read_pointer[pop_die]};
            read_sent   <= ram_enable && !ram_write;
        end
    end

    always @(posedge write_clk)
        ram_write_data <= held_data;

    always @(posedge word_clk)
        read_word <= ram_read_data;

    wire [15:0] write_select = write ? 16'd1 << held_die : 16'd0;
    wire [15:0] pop_select   = pop_done ? 16'd1 << pop_die : 16'd0;
    reg  [15:0] nearly_full;
    integer     d;

    always @(*) begin
        for (d = 0; d < 16; d = d + 1)
            nearly_full[d] = count[d][4] || count[d][3:0] == 4'd15;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (d = 0; d < 16; d = d + 1) begin
                count[d]         <= 5'd0;
                write_pointer[d] <= 4'd0;
                read_pointer[d]  <= 4'd0;
            end
        end else begin
            for (d = 0; d < 16; d = d + 1) begin
                if (write_select[d] && !pop_select[d])
                    count[d] <= count[d] + 5'd1;
                else if (pop_select[d] && !write_select[d])
                    count[d] <= count[d] - 5'd1;
                if (write_select[d])
                    write_pointer[d] <= write_pointer[d] + 4'd1;
                if (pop_select[d])
                    read_pointer[d] <= read_pointer[d] + 4'd1;
            end
        end
    end

    // ready stays high while every die queue has room for two. Otherwise it
    // drops after every open cycle, so a descriptor for a full queue is
    // caught in held_data and the port waits until it is written.
    wire pending_next = held && !write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_seen <= 1'b0;
            ready_seen <= 1'b0;
            pending    <= 1'b0;
            desc_ready <= 1'b0;
        end else begin
            valid_seen <= desc_valid;
            ready_seen <= desc_ready;
            pending    <= pending_next;
            desc_ready <= !pending_next && !(desc_ready && |nearly_full);
        end
    end

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : waiting
            assign die_waiting[g] = count[g] != 5'd0;
        end
    endgenerate

endmodule
