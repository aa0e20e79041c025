module nfc_ring (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,

    input  wire       ring_in_valid,
    input  wire [7:0] ring_in_data,
    output reg        chan_out_valid,
    output reg  [7:0] chan_out_data,
    input  wire       chan_in_valid,
    input  wire [7:0] chan_in_data,
    output reg        ring_out_valid,
    output reg  [7:0] ring_out_data,

    output wire [3:0] awcache,
    output wire [3:0] arcache,
    output wire [2:0] awprot,
    output wire [2:0] arprot
);

    localparam [31:0] ID_VALUE = 32'h4E43_0001;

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
    reg [13:0] axi_attr;
    reg [31:0] scratch;
    reg        commit_load;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            axi_attr    <= 14'h0033;
            scratch     <= 32'd0;
            commit_load <= 1'b0;
        end else begin
            commit_load <= store && address == 7'h07 && write_low[0];

            if (store && address == 7'h01)
                axi_attr <= {write_word[14:12], write_word[10:8], write_word[7:0]};
            if (store && address == 7'h08)
                scratch <= write_word;
        end
    end

    // read data
    wire       commit_busy;
    reg [31:0] read_word;
    reg [7:0]  read_byte;

    always @(*) begin
        case (address)
            7'h00:   read_word = ID_VALUE;
            7'h01:   read_word = {17'd0, axi_attr[13:11], 1'b0, axi_attr[10:8], axi_attr[7:0]};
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

    // ring toward the channels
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
            chan_out_valid <= 1'b0;
            chan_out_data  <= 8'd0;
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            chan_out_valid <= accept;
            chan_out_data  <= next_data;
            ring_out_valid <= chan_in_valid;
            ring_out_data  <= chan_in_data;
        end
    end

    // crossing to clk
    wire [13:0] committed;

    sync_bus #(
        .WIDTH       (14),
        .RESET_VALUE (14'h0033)
    ) u_attr_sync (
        .src_clk    (ring_clk),
        .src_rst_n  (ring_rst_n),
        .src_load   (commit_load),
        .src_data   (axi_attr),
        .src_busy   (commit_busy),
        .dst_clk    (clk),
        .dst_rst_n  (rst_n),
        .dst_data   (committed),
        .dst_update ()
    );

    // committed attributes; the AXI4 masters take them into each request as
    // it is presented
    assign awcache = committed[3:0];
    assign arcache = committed[7:4];
    assign awprot  = committed[10:8];
    assign arprot  = committed[13:11];

endmodule
