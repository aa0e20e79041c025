module chan_drain (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire        buffer,
    input  wire [19:0] dram_page,
    output wire        read,
    output reg  [8:0]  read_address,
    output wire [2:0]  table_sector,
    input  wire [51:0] table_entries,
    input  wire [63:0] page0_data,
    input  wire [63:0] page1_data,
    output reg         done,

    output reg         rd_valid,
    output reg         rd_header,
    output reg         rd_last,
    output reg  [63:0] rd_data,
    input  wire        rd_credit
);

    reg        credit_pulse;
    reg [4:0]  credit_count;
    reg        active;
    reg        header_next;
    wire       issue;

    reg        lookup_valid;
    reg        lookup_header;
    reg        lookup_last;
    reg [8:0]  lookup_address;
    wire [3:0] lookup_hit;

    reg        correct_valid;
    reg        correct_header;
    reg        correct_last;
    reg [2:0]  correct_sector;
    reg [3:0]  correct_hit;
    reg [23:0] correct_bit;
    reg [63:0] correction;
    wire [63:0] page_word;

    integer slot;
    integer position;

    // one beat per credit, header first
    assign issue = active && (credit_count != 5'd0);
    assign read = issue && !header_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_pulse <= 1'b0;
            credit_count <= 5'd0;
        end else begin
            credit_pulse <= rd_credit;
            credit_count <= credit_count + {4'd0, credit_pulse} - {4'd0, issue};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            header_next <= 1'b0;
            read_address <= 9'd0;
        end else if (start) begin
            active <= 1'b1;
            header_next <= 1'b1;
            read_address <= 9'd0;
        end else if (issue) begin
            if (header_next) begin
                header_next <= 1'b0;
            end else begin
                read_address <= read_address + 9'd1;
                if (read_address[5:0] == 6'd63) begin
                    header_next <= 1'b1;
                    if (read_address[8:6] == 3'd7)
                        active <= 1'b0;
                end
            end
        end
    end

    // error table lookup while the sram reads
    assign table_sector = lookup_address[8:6];

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : match
            assign lookup_hit[j] = table_entries[13 * j + 12] && (table_entries[13 * j + 6 +: 6] == lookup_address[5:0]);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            correct_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            lookup_valid <= issue;
            correct_valid <= lookup_valid;
            done <= correct_valid && correct_last && (correct_sector == 3'd7);
        end
    end

    always @(posedge clk) begin
        lookup_header <= header_next;
        lookup_last <= !header_next && (read_address[5:0] == 6'd63);
        lookup_address <= read_address;
        correct_header <= lookup_header;
        correct_last <= lookup_last;
        correct_sector <= lookup_address[8:6];
        correct_hit <= lookup_hit;
        for (slot = 0; slot < 4; slot = slot + 1)
            correct_bit[6 * slot +: 6] <= table_entries[13 * slot +: 6];
    end

    // word captured at the sram pins, corrected here
    always @* begin
        for (position = 0; position < 64; position = position + 1)
            correction[position] = (correct_hit[0] && (correct_bit[5:0] == position[5:0]))
                                || (correct_hit[1] && (correct_bit[11:6] == position[5:0]))
                                || (correct_hit[2] && (correct_bit[17:12] == position[5:0]))
                                || (correct_hit[3] && (correct_bit[23:18] == position[5:0]));
    end

    assign page_word = buffer ? page1_data : page0_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_header <= 1'b0;
            rd_last <= 1'b0;
        end else begin
            rd_valid <= correct_valid;
            rd_header <= correct_valid && correct_header;
            rd_last <= correct_valid && correct_last;
        end
    end

    always @(posedge clk) begin
        if (correct_valid) begin
            if (correct_header)
                rd_data <= {32'd0, dram_page, correct_sector, 9'd0};
            else
                rd_data <= page_word ^ correction;
        end
    end

endmodule
