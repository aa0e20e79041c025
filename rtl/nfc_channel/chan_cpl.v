module chan_cpl (
    input  wire        clk,
    input  wire        rst_n,

    output reg         cpl_valid,
    output reg  [31:0] cpl_data,
    input  wire        cpl_credit,

    input  wire        pb_cpl_valid,
    input  wire [31:0] pb_cpl_data,
    output wire        pb_cpl_ready,

    input  wire        ctl_cpl_valid,
    input  wire [31:0] ctl_cpl_data,
    output wire        ctl_cpl_ready,

    output reg         read_cpl_taken,
    output reg  [1:0]  read_cpl_die
);

    reg       credit_in;
    reg [2:0] credits;

    wire can_send = credits != 3'd0;

    // The scheduler moves a completion into its register only once every
    // read of that die has left, so of one die the register's completion is
    // the older one and goes first. Completions of different dies take turns,
    // so that neither source waits while the other keeps sending.
    reg  read_turn;
    wire same_die  = pb_cpl_data[21:20] == ctl_cpl_data[21:20];
    wire ctl_first = ctl_cpl_valid && (!pb_cpl_valid || same_die || !read_turn);

    assign ctl_cpl_ready = can_send && ctl_first;
    assign pb_cpl_ready  = can_send && pb_cpl_valid && !ctl_first;

    wire send = pb_cpl_ready || ctl_cpl_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_in      <= 1'b0;
            credits        <= 3'd0;
            cpl_valid      <= 1'b0;
            cpl_data       <= 32'd0;
            read_cpl_taken <= 1'b0;
            read_cpl_die   <= 2'd0;
            read_turn      <= 1'b1;
        end else begin
            credit_in <= cpl_credit;

            if (credit_in && !send)
                credits <= credits + 3'd1;
            else if (send && !credit_in)
                credits <= credits - 3'd1;

            cpl_valid <= send;
            if (pb_cpl_ready)
                cpl_data <= pb_cpl_data;
            else if (ctl_cpl_ready)
                cpl_data <= ctl_cpl_data;

            if (pb_cpl_ready)
                read_turn <= 1'b0;
            else if (ctl_cpl_ready)
                read_turn <= 1'b1;

            read_cpl_taken <= pb_cpl_ready;
            if (pb_cpl_ready)
                read_cpl_die <= pb_cpl_data[21:20];
        end
    end

endmodule
