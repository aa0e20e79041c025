module chan_bch_gf_square (
    input  wire [12:0] a,
    output reg  [12:0] y
);

    integer i;
    reg [12:0] column;

    always @* begin
        y = 13'h0000;
        column = 13'h0001;
        for (i = 0; i < 13; i = i + 1) begin
            y = y ^ (column & {13{a[i]}});
            column = {column[11:0], 1'b0} ^ (column[12] ? 13'h001b : 13'h0000);
            column = {column[11:0], 1'b0} ^ (column[12] ? 13'h001b : 13'h0000);
        end
    end

endmodule
