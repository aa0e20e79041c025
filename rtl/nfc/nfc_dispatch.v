module nfc_dispatch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [15:0] die_waiting,
    output reg         pop_request,
    output reg  [3:0]  pop_die,
    input  wire        pop_done,
    input  wire [63:0] ram_read_data,

    input  wire [3:0]  credit_valid,
    input  wire [7:0]  credit_die,

    output reg  [3:0]  cmd_valid,
    output reg  [63:0] cmd_data
);

    // credit returns, captured before use
    reg [3:0] return_valid;
    reg [7:0] return_die;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= 4'd0;
            return_die   <= 8'd0;
        end else begin
            return_valid <= credit_valid;
            return_die   <= credit_die;
        end
    end

    // round-robin grant among dies with a credit and a descriptor
    reg  [3:0]  credit [0:15];
    reg  [3:0]  last_grant;
    reg  [15:0] request;
    reg  [3:0]  grant_die;
    integer     d;

    wire [15:0] above_last = request & ~((16'd2 << last_grant) - 16'd1);
    wire [15:0] candidates = |above_last ? above_last : request;
    wire        grant      = |request;
    wire [15:0] grant_select = grant ? 16'd1 << grant_die : 16'd0;

    always @(*) begin
        for (d = 0; d < 16; d = d + 1)
            request[d] = die_waiting[d] && credit[d] != 4'd0 && !pop_request;

        grant_die = 4'd0;
        for (d = 15; d >= 0; d = d - 1) begin
            if (candidates[d])
                grant_die = d[3:0];
        end
    end

    wire [15:0] return_select;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : returns
            assign return_select[4 * g +: 4] = return_valid[g] ? 4'd1 << return_die[2 * g +: 2] : 4'd0;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (d = 0; d < 16; d = d + 1)
                credit[d] <= 4'd0;
            last_grant  <= 4'd15;
            pop_request <= 1'b0;
            pop_die     <= 4'd0;
        end else begin
            for (d = 0; d < 16; d = d + 1) begin
                if (return_select[d] && !grant_select[d])
                    credit[d] <= credit[d] + 4'd1;
                else if (grant_select[d] && !return_select[d])
                    credit[d] <= credit[d] - 4'd1;
            end

            if (grant) begin
                last_grant  <= grant_die;
                pop_request <= 1'b1;
                pop_die     <= grant_die;
            end else if (pop_done) begin
                pop_request <= 1'b0;
            end
        end
    end

    // head word, from the register at the SRAM pins three cycles after the pop
    reg  [2:0] read_stage;
    reg  [1:0] read_channel [0:2];
    wire       head_clk;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (read_stage[2]),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n)
            cmd_data <= 64'd0;
        else
            cmd_data <= ram_read_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage      <= 3'd0;
            read_channel[0] <= 2'd0;
            read_channel[1] <= 2'd0;
            read_channel[2] <= 2'd0;
            cmd_valid       <= 4'd0;
        end else begin
            read_stage      <= {read_stage[1:0], pop_done};
            read_channel[0] <= pop_die[3:2];
            read_channel[1] <= read_channel[0];
            read_channel[2] <= read_channel[1];
            cmd_valid       <= read_stage[2] ? 4'd1 << read_channel[2] : 4'd0;
        end
    end

endmodule
