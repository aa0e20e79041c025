module chan_fill (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        alloc,
    input  wire        alloc_index,
    input  wire [21:0] program0,
    input  wire [21:0] program1,
    input  wire [3:0]  die_draining,
    output reg         filled,
    output reg         filled_index,
    output wire        write,
    output wire        write_index,
    output wire [8:0]  write_address,
    output wire [63:0] write_data,

    output reg         wr_req_valid,
    output reg  [19:0] wr_req_buffer,
    input  wire        wr_valid,
    input  wire [63:0] wr_data
);

    reg  [1:0]  waiting;
    reg         older;
    wire [1:0]  eligible;
    wire        request;
    wire        request_index;

    reg         intake_active;
    reg         intake_index;
    reg         intake_queued;
    reg  [8:0]  intake_address;
    reg         beat_valid;
    reg  [63:0] beat_data;
    wire        intake_end;

    // request once no read of the die is left to drain, older allocation first
    assign eligible[0] = waiting[0] && !die_draining[program0[21:20]];
    assign eligible[1] = waiting[1] && !die_draining[program1[21:20]];
    assign request = eligible[0] || eligible[1];
    assign request_index = eligible[older] ? older : !older;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 2'b00;
            older <= 1'b0;
            wr_req_valid <= 1'b0;
        end else begin
            if (alloc) begin
                waiting[alloc_index] <= 1'b1;
                if (!waiting[!alloc_index])
                    older <= alloc_index;
            end
            if (request)
                waiting[request_index] <= 1'b0;
            wr_req_valid <= request;
        end
    end

    always @(posedge clk) begin
        if (request)
            wr_req_buffer <= request_index ? program1[19:0] : program0[19:0];
    end

    // intake in request order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= wr_valid;
    end

    always @(posedge clk) begin
        beat_data <= wr_data;
    end

    assign write = beat_valid && intake_active;
    assign write_index = intake_index;
    assign write_address = intake_address;
    assign write_data = beat_data;
    assign intake_end = write && (intake_address == 9'd511);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_active <= 1'b0;
            intake_index <= 1'b0;
            intake_queued <= 1'b0;
            intake_address <= 9'd0;
            filled <= 1'b0;
            filled_index <= 1'b0;
        end else begin
            filled <= intake_end;
            filled_index <= intake_index;
            if (write)
                intake_address <= intake_address + 9'd1;
            if (intake_end) begin
                intake_queued <= 1'b0;
                if (intake_queued || request)
                    intake_index <= !intake_index;
                else
                    intake_active <= 1'b0;
            end else if (request) begin
                if (intake_active) begin
                    intake_queued <= 1'b1;
                end else begin
                    intake_active <= 1'b1;
                    intake_index <= request_index;
                end
            end
        end
    end

endmodule
