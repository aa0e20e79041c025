module chan_bch_enc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        data_valid,
    input  wire [7:0]  data,
    output wire [55:0] parity
);

    // g(x) below x^52
    localparam [51:0] GENERATOR = 52'h4_5230_43ab_86ab;

    reg [51:0] remainder;
    reg [51:0] remainder_next;
    reg feedback;
    integer i;

    // eight steps of the division, bit 7 first
    always @* begin
        remainder_next = remainder;
        for (i = 7; i >= 0; i = i - 1) begin
            feedback = remainder_next[51] ^ data[i];
            remainder_next = {remainder_next[50:0], 1'b0} ^ (GENERATOR & {52{feedback}});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            remainder <= 52'h0;
        else if (clear)
            remainder <= 52'h0;
        else if (data_valid)
            remainder <= remainder_next;
    end

    assign parity = {remainder, 4'hf};

endmodule
