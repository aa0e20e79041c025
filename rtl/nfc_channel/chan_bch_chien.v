module chan_bch_chien (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [64:0] lambda,
    input  wire [2:0]  degree,
    output reg         loc_valid,
    output reg  [9:0]  loc_byte,
    output reg  [7:0]  loc_mask,
    output reg         done,
    output wire [2:0]  root_count
);

    // term[13*(i-1) +: 13] = Lambda_i * alpha^(8*i*k) while byte k is searched
    // Lambda_0 is taken from the input, which must stay stable until done
    reg [51:0] term;
    wire [51:0] term_next;
    reg running;
    reg finishing;
    reg [9:0] byte_index;
    reg [2:0] found;
    wire [7:0] root;
    wire [7:0] root_mask;
    wire last_byte;

    // advance by one byte
    genvar i;
    generate
        for (i = 1; i <= 4; i = i + 1) begin : advance
            chan_bch_gf_cmul #(
                .POWER(8 * i)
            ) u_step (
                .a(term[13 * (i - 1) +: 13]),
                .y(term_next[13 * (i - 1) +: 13])
            );
        end
    endgenerate

    // Lambda(alpha^-e) for the eight bits of the byte, e = 4140 - 8k + b
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : position
            wire [51:0] scaled;
            wire [12:0] sum;

            for (i = 1; i <= 4; i = i + 1) begin : coefficient
                chan_bch_gf_cmul #(
                    .POWER(8191 - (i * (4140 + b)) % 8191)
                ) u_scale (
                    .a(term[13 * (i - 1) +: 13]),
                    .y(scaled[13 * (i - 1) +: 13])
                );
            end

            assign sum = lambda[12:0] ^ scaled[12:0] ^ scaled[25:13] ^ scaled[38:26] ^ scaled[51:39];
            assign root[b] = (sum == 13'h0000);
        end
    endgenerate

    // bits 3..0 of byte 518 lie outside the code
    assign last_byte = (byte_index == 10'd518);
    assign root_mask = last_byte ? {root[7:4], 4'h0} : root;

    // search
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            finishing <= 1'b0;
            byte_index <= 10'd0;
            term <= 52'h0;
        end else if (start) begin
            running <= 1'b1;
            finishing <= 1'b0;
            byte_index <= 10'd0;
            term <= lambda[64:13];
        end else begin
            finishing <= running && last_byte;
            if (running) begin
                byte_index <= byte_index + 10'd1;
                term <= term_next;
                if (last_byte)
                    running <= 1'b0;
            end
        end
    end

    // locations
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loc_valid <= 1'b0;
            loc_byte <= 10'd0;
            loc_mask <= 8'h00;
        end else begin
            loc_valid <= running && !start && (root_mask != 8'h00);
            if (running) begin
                loc_byte <= byte_index;
                loc_mask <= root_mask;
            end
        end
    end

    // root count, one cycle behind the locations
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found <= 3'd0;
            done <= 1'b0;
        end else if (start) begin
            found <= 3'd0;
            done <= 1'b0;
        end else begin
            done <= finishing;
            if (loc_valid)
                found <= found + {2'b00, loc_mask[0]} + {2'b00, loc_mask[1]} + {2'b00, loc_mask[2]}
                       + {2'b00, loc_mask[3]} + {2'b00, loc_mask[4]} + {2'b00, loc_mask[5]}
                       + {2'b00, loc_mask[6]} + {2'b00, loc_mask[7]};
        end
    end

    assign root_count = found;

endmodule
