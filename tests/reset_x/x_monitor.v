module x_monitor #(
    parameter WIDTH   = 1,
    parameter NAME    = "output",
    parameter CHECKED = 1
) (
    input wire             clk,
    input wire             checking,
    input wire             done,
    input wire [WIDTH-1:0] value
);

    reg unknown = 1'b0;

    // the first unknown or floating bit only, and a payload bus without a
    // verdict
    always @(negedge clk) begin
        if (checking && !unknown && ^value === 1'bx) begin
            unknown = 1'b1;
            if (CHECKED)
                $display("FAIL %0s is %b at %0.2f ns", NAME, value, $realtime);
            else
                $display("note %0s (payload) first unknown at %0.2f ns", NAME, $realtime);
        end
    end

    always @(posedge done) begin
        if (!unknown && CHECKED)
            $display("ok   %0s known from reset to the end", NAME);
        else if (!unknown)
            $display("note %0s (payload) known from reset to the end", NAME);
    end

endmodule
