module nfc_delay #(
    parameter WIDTH  = 1,
    parameter STAGES = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] in_value,
    output wire [WIDTH-1:0] out_value
);

    wire [WIDTH-1:0] value [0:STAGES];

    assign value[0] = in_value;

    genvar s;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : stage
            reg [WIDTH-1:0] value_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value_q <= {WIDTH{1'b0}};
                else
                    value_q <= value[s];
            end

            assign value[s + 1] = value_q;
        end
    endgenerate

    assign out_value = value[STAGES];

endmodule
