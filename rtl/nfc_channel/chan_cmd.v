module chan_cmd #(
    parameter DIE_QUEUE_DEPTH = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cmd_valid,
    input  wire [63:0] cmd_data,
    output reg         cmd_credit_valid,
    output reg  [1:0]  cmd_credit_die,

    output wire [3:0]  push,
    output wire [55:0] push_entry,

    input  wire [3:0]  pop,
    input  wire        grant_initial
);

    // port register, reserved bits 49:44 are not kept
    reg        command_valid;
    reg [1:0]  command_die;
    reg [55:0] command_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            command_valid <= 1'b0;
        else
            command_valid <= cmd_valid;
    end

    always @(posedge clk) begin
        command_die   <= cmd_data[59:58];
        command_entry <= {cmd_data[63:60], cmd_data[57:50], cmd_data[43:0]};
    end

    assign push[0]    = command_valid && command_die == 2'd0;
    assign push[1]    = command_valid && command_die == 2'd1;
    assign push[2]    = command_valid && command_die == 2'd2;
    assign push[3]    = command_valid && command_die == 2'd3;
    assign push_entry = command_entry;

    // credits owed per die, sent one a cycle in turn
    localparam [3:0] INITIAL = DIE_QUEUE_DEPTH;

    reg [3:0] popped;
    reg [3:0] owed [0:3];
    reg [1:0] turn;
    reg [3:0] waiting;
    reg       send;
    reg [1:0] send_die;
    reg [1:0] candidate;
    integer   d;
    integer   k;

    always @(*) begin
        for (d = 0; d < 4; d = d + 1)
            waiting[d] = owed[d] != 4'd0;
    end

    always @(*) begin
        send      = 1'b0;
        send_die  = turn;
        candidate = turn;
        for (k = 3; k >= 0; k = k - 1) begin
            candidate = turn + k[1:0];
            if (waiting[candidate]) begin
                send     = 1'b1;
                send_die = candidate;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (d = 0; d < 4; d = d + 1)
                owed[d] <= 4'd0;
            popped           <= 4'h0;
            turn             <= 2'd0;
            cmd_credit_valid <= 1'b0;
            cmd_credit_die   <= 2'd0;
        end else begin
            popped <= pop;
            for (d = 0; d < 4; d = d + 1) begin
                if (grant_initial)
                    owed[d] <= INITIAL;
                else if (popped[d] && !(send && send_die == d[1:0]))
                    owed[d] <= owed[d] + 4'd1;
                else if (!popped[d] && send && send_die == d[1:0])
                    owed[d] <= owed[d] - 4'd1;
            end

            if (send)
                turn <= send_die + 2'd1;

            cmd_credit_valid <= send;
            if (send)
                cmd_credit_die <= send_die;
        end
    end

endmodule
