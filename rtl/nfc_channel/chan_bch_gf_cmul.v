module chan_bch_gf_cmul #(
    parameter POWER = 0
) (
    input  wire [12:0] a,
    output reg  [12:0] y
);

    function [12:0] times_alpha;
        input [12:0] value;
        begin
            times_alpha = {value[11:0], 1'b0} ^ (value[12] ? 13'h001b : 13'h0000);
        end
    endfunction

    function [12:0] field_mul;
        input [12:0] left;
        input [12:0] right;
        integer k;
        reg [12:0] shifted;
        begin
            field_mul = 13'h0000;
            shifted = left;
            for (k = 0; k < 13; k = k + 1) begin
                if (right[k])
                    field_mul = field_mul ^ shifted;
                shifted = times_alpha(shifted);
            end
        end
    endfunction

    // square and multiply, so elaboration stays short for large powers
    function [12:0] alpha_power;
        input integer exponent;
        integer k;
        reg [12:0] base;
        begin
            alpha_power = 13'h0001;
            base = 13'h0002;
            for (k = 0; k < 13; k = k + 1) begin
                if (exponent[k])
                    alpha_power = field_mul(alpha_power, base);
                base = field_mul(base, base);
            end
        end
    endfunction

    localparam [12:0] FACTOR = alpha_power(POWER % 8191);

    integer i;
    reg [12:0] column;

    always @* begin
        y = 13'h0000;
        column = FACTOR;
        for (i = 0; i < 13; i = i + 1) begin
            y = y ^ (column & {13{a[i]}});
            column = times_alpha(column);
        end
    end

endmodule
