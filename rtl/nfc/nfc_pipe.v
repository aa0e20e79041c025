module nfc_pipe #(
    parameter WIDTH  = 64,
    parameter STAGES = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data
);

    wire             valid [0:STAGES];
    wire [WIDTH-1:0] data [0:STAGES];

    assign valid[0] = in_valid;
    assign data[0]  = in_data;

    genvar s;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : stage
            reg             valid_q;
            reg [WIDTH-1:0] data_q;
            wire            data_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (valid[s]),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= valid[s];
            end

            always @(posedge data_clk)
                data_q <= data[s];

            assign valid[s + 1] = valid_q;
            assign data[s + 1]  = data_q;
        end
    endgenerate

    assign out_valid = valid[STAGES];
    assign out_data  = data[STAGES];

endmodule
