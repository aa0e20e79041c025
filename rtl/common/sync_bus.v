module sync_bus #(
    parameter             WIDTH       = 32,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire             src_load,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_busy,

    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output reg  [WIDTH-1:0] dst_data,
    output reg              dst_update
);

    // source side
    reg             request;
    reg             pending;
    reg             held_valid;
    reg [WIDTH-1:0] held_data;
    reg             acknowledge;
    wire            acknowledge_sync;

    sync_2ff u_ack_sync (
        .clk   (src_clk),
        .rst_n (src_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    wire source_idle = !request && !acknowledge_sync;

    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            request    <= 1'b0;
            pending    <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            if (source_idle && (src_load || pending)) begin
                request    <= 1'b1;
                pending    <= 1'b0;
                held_valid <= 1'b1;
            end else begin
                if (src_load)
                    pending <= 1'b1;
                if (request && acknowledge_sync)
                    request <= 1'b0;
            end
        end
    end

    // held data has no reset, so a source reset alone never changes what the
    // destination can still load
    always @(posedge src_clk) begin
        if (source_idle && (src_load || pending))
            held_data <= src_data;
    end

    assign src_busy = request || acknowledge_sync || pending;

    // destination side
    wire request_sync;
    wire held_valid_sync;
    reg  [1:0] settle_count;
    reg  reload_pending;

    sync_2ff u_request_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    sync_2ff u_valid_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_n),
        .d     (held_valid),
        .q     (held_valid_sync)
    );

    wire request_rise = request_sync && !acknowledge;

    // after a destination reset the last committed value is loaded again,
    // once the valid flag has had time to pass its synchroniser
    wire reload_now = reload_pending && settle_count == 2'd3 && !request_sync && held_valid_sync;

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            acknowledge    <= 1'b0;
            settle_count   <= 2'd0;
            reload_pending <= 1'b1;
            dst_data       <= RESET_VALUE;
            dst_update     <= 1'b0;
        end else begin
            acknowledge <= request_sync;
            dst_update  <= 1'b0;

            if (settle_count != 2'd3)
                settle_count <= settle_count + 2'd1;

            if (request_rise || reload_now) begin
                dst_data   <= held_data;
                dst_update <= 1'b1;
            end

            if (settle_count == 2'd3)
                reload_pending <= 1'b0;
        end
    end

endmodule
