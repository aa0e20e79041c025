module chan_bch_gf_mul (
    input  wire [12:0] a,
    input  wire [12:0] b,
    output reg  [12:0] y
);

    integer i;
    integer k;
    integer j;
    reg [24:0] product;
    reg [12:0] residue;

    // polynomial product
    always @* begin
        product = 25'h0000000;
        for (i = 0; i < 13; i = i + 1) begin
            for (k = 0; k < 13; k = k + 1) begin
                product[i + k] = product[i + k] ^ (a[i] & b[k]);
            end
        end
    end

    // reduction by x^13 + x^4 + x^3 + x + 1, adding x^j mod p(x) for each high product bit
    always @* begin
        y = product[12:0];
        residue = 13'h001b;
        for (j = 13; j < 25; j = j + 1) begin
            y = y ^ (residue & {13{product[j]}});
            residue = {residue[11:0], 1'b0} ^ (residue[12] ? 13'h001b : 13'h0000);
        end
    end

endmodule
