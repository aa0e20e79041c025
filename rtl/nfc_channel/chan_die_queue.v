module chan_die_queue #(
    parameter DEPTH = 4,
    parameter WIDTH = 56
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             push,
    input  wire [WIDTH-1:0] push_entry,
    input  wire             pop,

    output wire             head_valid,
    output wire [WIDTH-1:0] head_entry
);

    // occupancy is a thermometer code and the head always sits in slot 0
    reg  [DEPTH-1:0]           valid;
    wire [DEPTH-1:0]           valid_above = {1'b0, valid[DEPTH-1:1]};
    wire [DEPTH-1:0]           valid_below = {valid[DEPTH-2:0], 1'b1};
    wire [WIDTH*(DEPTH+1)-1:0] entries;

    assign entries[WIDTH*DEPTH +: WIDTH] = {WIDTH{1'b0}};

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            wire shift       = pop && valid_above[i];
            wire load_popped = pop && push && valid[i] && !valid_above[i];
            wire load_held   = !pop && push && !valid[i] && valid_below[i];
            wire gated_clk;
            reg  [WIDTH-1:0] data;

            // each slot is clocked only when it shifts or loads
            clock_gate u_gate (
                .clk         (clk),
                .enable      (shift || load_popped || load_held),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            // a clocked slot with a valid slot above it can only be shifting, so the
            // select comes from flops and pop reaches no more than the clock gate
            always @(posedge gated_clk) begin
                if (valid_above[i])
                    data <= entries[WIDTH*(i+1) +: WIDTH];
                else
                    data <= push_entry;
            end

            assign entries[WIDTH*i +: WIDTH] = data;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= {DEPTH{1'b0}};
        else if (pop && !push)
            valid <= valid_above;
        else if (push && !pop)
            valid <= valid_below;
    end

    assign head_valid = valid[0];
    assign head_entry = entries[WIDTH-1:0];

endmodule
