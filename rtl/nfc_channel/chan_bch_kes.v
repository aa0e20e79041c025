module chan_bch_kes (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [103:0] syndromes,
    output reg          done,
    output wire [64:0]  lambda,
    output wire [2:0]   degree,
    output wire         fail
);

    // odd steps of a binary code have zero discrepancy, so each of the four rounds does two
    // steps of the inversion-free algorithm: five discrepancy steps (i = 0..4), then five
    // update steps (i = 4..0) that also advance B(x) by x^2
    localparam DISCREPANCY = 1'b0;
    localparam UPDATE = 1'b1;

    reg busy;
    reg phase;
    reg [1:0] round;
    reg [2:0] step;
    reg [64:0] locator;
    reg [51:0] correction;
    reg [12:0] gamma;
    reg [12:0] delta;
    reg [2:0] length;

    wire [3:0] syndrome_index;
    reg [12:0] syndrome;
    wire [12:0] locator_term;
    reg [12:0] correction_term;
    wire [12:0] left_product;
    wire [12:0] right_product;
    wire [12:0] updated_term;
    wire exchange;
    wire last_step;

    // operands
    assign syndrome_index = {1'b0, round, 1'b1} - {1'b0, step};

    always @* begin
        case (syndrome_index)
            4'd1: syndrome = syndromes[12:0];
            4'd2: syndrome = syndromes[25:13];
            4'd3: syndrome = syndromes[38:26];
            4'd4: syndrome = syndromes[51:39];
            4'd5: syndrome = syndromes[64:52];
            4'd6: syndrome = syndromes[77:65];
            4'd7: syndrome = syndromes[90:78];
            default: syndrome = 13'h0000;
        endcase
    end

    assign locator_term = locator[13 * step +: 13];

    // correction holds x*B(x), so its constant term is always zero
    always @* begin
        case (step)
            3'd1: correction_term = correction[12:0];
            3'd2: correction_term = correction[25:13];
            3'd3: correction_term = correction[38:26];
            3'd4: correction_term = correction[51:39];
            default: correction_term = 13'h0000;
        endcase
    end

    // shared multipliers
    chan_bch_gf_mul u_left (
        .a(locator_term),
        .b(phase == UPDATE ? gamma : syndrome),
        .y(left_product)
    );

    chan_bch_gf_mul u_right (
        .a(delta),
        .b(correction_term),
        .y(right_product)
    );

    assign updated_term = left_product ^ right_product;
    assign exchange = (delta != 13'h0000) && ({1'b0, length} <= {2'b00, round});
    assign last_step = (phase == UPDATE) && (step == 3'd0);

    // sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            phase <= DISCREPANCY;
            round <= 2'd0;
            step <= 3'd0;
            done <= 1'b0;
        end else begin
            done <= busy && last_step && (round == 2'd3);
            if (start) begin
                busy <= 1'b1;
                phase <= DISCREPANCY;
                round <= 2'd0;
                step <= 3'd0;
            end else if (busy) begin
                if (phase == DISCREPANCY) begin
                    if (step == 3'd4)
                        phase <= UPDATE;
                    else
                        step <= step + 3'd1;
                end else if (step != 3'd0) begin
                    step <= step - 3'd1;
                end else begin
                    phase <= DISCREPANCY;
                    round <= round + 2'd1;
                    if (round == 2'd3)
                        busy <= 1'b0;
                end
            end
        end
    end

    // discrepancy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            delta <= 13'h0000;
        else if (busy && phase == DISCREPANCY)
            delta <= (step == 3'd0) ? left_product : delta ^ left_product;
    end

    // locator update, Lambda = gamma * Lambda + delta * x * B
    // the update runs from Lambda_4 down, so Lambda_(i-2) is still the old value when
    // correction_i takes it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locator <= 65'h0;
            correction <= 52'h0;
            gamma <= 13'h0000;
            length <= 3'd0;
        end else if (start) begin
            locator <= 65'h1;
            correction <= 52'h1;
            gamma <= 13'h0001;
            length <= 3'd0;
        end else if (busy && phase == UPDATE) begin
            // fixed slices, since a part-select written at a computed offset was
            // read differently by the synthesis front end
            case (step)
                3'd4: begin
                    locator[64:52] <= updated_term;
                    correction[51:39] <= exchange ? locator[38:26] : correction[25:13];
                end
                3'd3: begin
                    locator[51:39] <= updated_term;
                    correction[38:26] <= exchange ? locator[25:13] : correction[12:0];
                end
                3'd2: begin
                    locator[38:26] <= updated_term;
                    correction[25:13] <= exchange ? locator[12:0] : 13'h0000;
                end
                3'd1: begin
                    locator[25:13] <= updated_term;
                    correction[12:0] <= 13'h0000;
                end
                default: locator[12:0] <= updated_term;
            endcase
            if (last_step && exchange) begin
                gamma <= delta;
                length <= {round, 1'b1} - length;
            end
        end
    end

    // degree is the register length L, so a locator that lost its top coefficient to more
    // than four errors still fails the root count check
    assign lambda = locator;
    assign degree = length;
    assign fail = (length > 3'd4);

endmodule
