module nfc_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // top side
    input  wire        top_cmd_valid,
    input  wire [63:0] top_cmd_data,
    output reg         top_cmd_credit_valid,
    output reg  [1:0]  top_cmd_credit_die,
    output reg         top_wr_req_valid,
    output wire [19:0] top_wr_req_buffer,
    input  wire        top_wr_valid,
    input  wire [63:0] top_wr_data,
    output reg         top_rd_valid,
    output wire        top_rd_header,
    output wire [63:0] top_rd_data,
    input  wire        top_rd_credit,
    output reg         top_cpl_valid,
    output wire [31:0] top_cpl_data,
    input  wire        top_cpl_credit,

    // partition side
    output reg         cmd_valid,
    output wire [63:0] cmd_data,
    input  wire        cmd_credit_valid,
    input  wire [1:0]  cmd_credit_die,
    input  wire        wr_req_valid,
    input  wire [19:0] wr_req_buffer,
    output reg         wr_valid,
    output wire [63:0] wr_data,
    input  wire        rd_valid,
    input  wire        rd_header,
    input  wire [63:0] rd_data,
    output reg         rd_credit,
    input  wire        cpl_valid,
    input  wire [31:0] cpl_data,
    output reg         cpl_credit
);

    // valids and credits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid            <= 1'b0;
            wr_valid             <= 1'b0;
            rd_credit            <= 1'b0;
            cpl_credit           <= 1'b0;
            top_cmd_credit_valid <= 1'b0;
            top_cmd_credit_die   <= 2'd0;
            top_wr_req_valid     <= 1'b0;
            top_rd_valid         <= 1'b0;
            top_cpl_valid        <= 1'b0;
        end else begin
            cmd_valid            <= top_cmd_valid;
            wr_valid             <= top_wr_valid;
            rd_credit            <= top_rd_credit;
            cpl_credit           <= top_cpl_credit;
            top_cmd_credit_valid <= cmd_credit_valid;
            top_cmd_credit_die   <= cmd_credit_die;
            top_wr_req_valid     <= wr_req_valid;
            top_rd_valid         <= rd_valid;
            top_cpl_valid        <= cpl_valid;
        end
    end

    // data banks, clocked only with their valid
    wire cmd_clk;
    wire wr_clk;
    wire wr_req_clk;
    wire rd_clk;
    wire cpl_clk;

    clock_gate u_cmd_gate (
        .clk         (clk),
        .enable      (top_cmd_valid),
        .test_enable (scan_en),
        .gated_clk   (cmd_clk)
    );

    clock_gate u_wr_gate (
        .clk         (clk),
        .enable      (top_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (wr_clk)
    );

    clock_gate u_wr_req_gate (
        .clk         (clk),
        .enable      (wr_req_valid),
        .test_enable (scan_en),
        .gated_clk   (wr_req_clk)
    );

    clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (rd_valid),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
    );

    clock_gate u_cpl_gate (
        .clk         (clk),
        .enable      (cpl_valid),
        .test_enable (scan_en),
        .gated_clk   (cpl_clk)
    );

    reg [57:0] cmd_bank;
    reg [63:0] wr_bank;
    reg [19:0] wr_req_bank;
    reg [64:0] rd_bank;
    reg [28:0] cpl_bank;

    // reserved descriptor bits 49:44 never reach the channel
    always @(posedge cmd_clk)
        cmd_bank <= {top_cmd_data[63:50], top_cmd_data[43:0]};

    always @(posedge wr_clk)
        wr_bank <= top_wr_data;

    always @(posedge wr_req_clk)
        wr_req_bank <= wr_req_buffer;

    always @(posedge rd_clk)
        rd_bank <= {rd_header, rd_data};

    // completion bits 19, 15 and 14 are zero by format (status below 8, at most 32 bits corrected)
    always @(posedge cpl_clk)
        cpl_bank <= {cpl_data[31:20], cpl_data[18:16], cpl_data[13:0]};

    assign cmd_data          = {cmd_bank[57:44], 6'b000000, cmd_bank[43:0]};
    assign wr_data           = wr_bank;
    assign top_wr_req_buffer = wr_req_bank;
    assign top_rd_header     = rd_bank[64];
    assign top_rd_data       = rd_bank[63:0];
    assign top_cpl_data      = {cpl_bank[28:17], 1'b0, cpl_bank[16:14], 2'b00, cpl_bank[13:0]};

endmodule
