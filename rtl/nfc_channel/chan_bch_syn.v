module chan_bch_syn (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         data_valid,
    input  wire [7:0]   data,
    output reg          syn_valid,
    output reg  [103:0] syndromes,
    output reg          syn_zero
);

    reg [9:0] byte_count;
    reg finish;
    reg [51:0] accumulator;
    wire [51:0] accumulator_next;
    wire [51:0] odd_syndromes;
    wire [51:0] even_syndromes;
    wire [7:0] code_byte;

    // byte 518 carries x^3..x^0 in bits 7..4, the rest is padding
    assign code_byte = (byte_count == 10'd518) ? {data[7:4], 4'h0} : data;

    // odd syndromes S1, S3, S5, S7 by byte-wise horner
    genvar o;
    generate
        for (o = 0; o < 4; o = o + 1) begin : odd
            wire [12:0] shifted;
            reg [12:0] weighted;
            reg [12:0] weight;
            integer b;
            integer s;

            chan_bch_gf_cmul #(
                .POWER(8 * (2 * o + 1))
            ) u_step (
                .a(accumulator[13 * o +: 13]),
                .y(shifted)
            );

            // byte value at alpha^(2o+1)
            always @* begin
                weighted = 13'h0000;
                weight = 13'h0001;
                for (b = 0; b < 8; b = b + 1) begin
                    weighted = weighted ^ (weight & {13{code_byte[b]}});
                    for (s = 0; s < 2 * o + 1; s = s + 1) begin
                        weight = {weight[11:0], 1'b0} ^ (weight[12] ? 13'h001b : 13'h0000);
                    end
                end
            end

            assign accumulator_next[13 * o +: 13] = shifted ^ weighted;

            // the masked padding left a factor x^4 in the sum
            chan_bch_gf_cmul #(
                .POWER(8191 - 4 * (2 * o + 1))
            ) u_realign (
                .a(accumulator[13 * o +: 13]),
                .y(odd_syndromes[13 * o +: 13])
            );
        end
    endgenerate

    // even syndromes by squaring
    chan_bch_gf_square u_square2 (
        .a(odd_syndromes[12:0]),
        .y(even_syndromes[12:0])
    );

    chan_bch_gf_square u_square4 (
        .a(even_syndromes[12:0]),
        .y(even_syndromes[25:13])
    );

    chan_bch_gf_square u_square6 (
        .a(odd_syndromes[25:13]),
        .y(even_syndromes[38:26])
    );

    chan_bch_gf_square u_square8 (
        .a(even_syndromes[25:13]),
        .y(even_syndromes[51:39])
    );

    // accumulation
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_count <= 10'd0;
            finish <= 1'b0;
            accumulator <= 52'h0;
        end else if (clear) begin
            byte_count <= 10'd0;
            finish <= 1'b0;
            accumulator <= 52'h0;
        end else begin
            finish <= data_valid && (byte_count == 10'd518);
            if (data_valid) begin
                byte_count <= byte_count + 10'd1;
                accumulator <= accumulator_next;
            end
        end
    end

    // result registers, held for the key equation until the next sector
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            syn_valid <= 1'b0;
            syn_zero <= 1'b0;
            syndromes <= 104'h0;
        end else begin
            syn_valid <= finish;
            if (finish) begin
                syn_zero <= (accumulator == 52'h0);
                syndromes <= {even_syndromes[51:39], odd_syndromes[51:39],
                              even_syndromes[38:26], odd_syndromes[38:26],
                              even_syndromes[25:13], odd_syndromes[25:13],
                              even_syndromes[12:0], odd_syndromes[12:0]};
            end
        end
    end

endmodule
