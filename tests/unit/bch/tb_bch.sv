`timescale 1ns / 1ps

module tb_bch;

    localparam int SECTORS = 3000;
    localparam int MIXED_SECTORS = 1200;
    localparam int CODE_BITS = 4148;
    localparam int PACE = 635;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    bit running = 1'b1;

    // the clock stops at the end, so the run ends with the summary as its last line
    initial begin
        while (running)
            #4.255 clk = ~clk;
    end

    // units under test
    logic        enc_clear = 1'b0;
    logic        enc_valid = 1'b0;
    logic [7:0]  enc_data = 8'h00;
    logic [55:0] parity;

    logic         syn_clear = 1'b0;
    logic         syn_data_valid = 1'b0;
    logic [7:0]   syn_data = 8'h00;
    logic         syn_valid;
    logic [103:0] syndromes;
    logic         syn_zero;

    logic        kes_start = 1'b0;
    logic        kes_done;
    logic [64:0] lambda;
    logic [2:0]  degree;
    logic        kes_fail;

    logic        chien_start = 1'b0;
    logic        chien_direct = 1'b0;
    logic [64:0] direct_lambda = '0;
    logic [64:0] chien_lambda;
    logic        loc_valid;
    logic [9:0]  loc_byte;
    logic [7:0]  loc_mask;
    logic        chien_done;
    logic [2:0]  root_count;

    chan_bch_enc u_enc (
        .clk(clk),
        .rst_n(rst_n),
        .clear(enc_clear),
        .data_valid(enc_valid),
        .data(enc_data),
        .parity(parity)
    );

    chan_bch_syn u_syn (
        .clk(clk),
        .rst_n(rst_n),
        .clear(syn_clear),
        .data_valid(syn_data_valid),
        .data(syn_data),
        .syn_valid(syn_valid),
        .syndromes(syndromes),
        .syn_zero(syn_zero)
    );

    chan_bch_kes u_kes (
        .clk(clk),
        .rst_n(rst_n),
        .start(kes_start),
        .syndromes(syndromes),
        .done(kes_done),
        .lambda(lambda),
        .degree(degree),
        .fail(kes_fail)
    );

    chan_bch_chien u_chien (
        .clk(clk),
        .rst_n(rst_n),
        .start(chien_start),
        .lambda(chien_lambda),
        .degree(degree),
        .loc_valid(loc_valid),
        .loc_byte(loc_byte),
        .loc_mask(loc_mask),
        .done(chien_done),
        .root_count(root_count)
    );

    assign chien_lambda = chien_direct ? direct_lambda : lambda;

    // results
    int passed = 0;
    int failed = 0;
    int miscorrected = 0;
    int detected = 0;
    int sectors_done = 0;
    int worst_kes_cycles = 0;
    int worst_chien_cycles = 0;
    int worst_syn_cycles = 0;

    function automatic void check(bit condition, string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL %s", what);
        end
    endfunction

    // random numbers independent of the simulator
    bit [31:0] random_state = 32'h1bc4_0d35;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_next() % limit);
    endfunction

    // GF(2^13) tables, p(x) = x^13 + x^4 + x^3 + x + 1
    int alpha_exp[8191];
    int alpha_log[8192];

    function automatic void build_tables();
        int value = 1;
        for (int k = 0; k < 8191; k++) begin
            alpha_exp[k] = value;
            alpha_log[value] = k;
            value <<= 1;
            if ((value & 'h2000) != 0)
                value ^= 'h201b;
        end
    endfunction

    function automatic int gf_mul(int a, int b);
        if (a == 0 || b == 0)
            return 0;
        return alpha_exp[(alpha_log[a] + alpha_log[b]) % 8191];
    endfunction

    function automatic int gf_pow(longint exponent);
        return alpha_exp[int'(exponent % 8191)];
    endfunction

    // g(x) as the product of (x + alpha^k) over the conjugates of alpha, alpha^3, alpha^5, alpha^7
    bit [52:0] generator;

    function automatic void build_generator();
        int coefficient[53];
        int used = 0;
        bit binary = 1'b1;
        coefficient[0] = 1;
        for (int k = 1; k < 53; k++)
            coefficient[k] = 0;
        for (int j = 1; j <= 7; j += 2) begin
            int root = j;
            for (int s = 0; s < 13; s++) begin
                int factor = gf_pow(longint'(root));
                used++;
                for (int k = used; k >= 1; k--)
                    coefficient[k] = coefficient[k - 1] ^ gf_mul(coefficient[k], factor);
                coefficient[0] = gf_mul(coefficient[0], factor);
                root = (2 * root) % 8191;
            end
        end
        for (int k = 0; k < 53; k++) begin
            if (coefficient[k] > 1)
                binary = 1'b0;
            generator[k] = coefficient[k][0];
        end
        check(binary && used == 52 && generator[52] && generator[0], "generator is not a binary polynomial of degree 52");
    endfunction

    // sector store
    logic [7:0] sector_data [SECTORS][512];
    logic [7:0] received [SECTORS][519];
    int error_count [SECTORS];
    int error_position [SECTORS][5];

    // code bit e is byte (4147 - e) / 8, bit 7 - (4147 - e) % 8
    function automatic int byte_of(int e);
        return (4147 - e) / 8;
    endfunction

    function automatic int bit_of(int e);
        return 7 - (4147 - e) % 8;
    endfunction

    function automatic bit [51:0] serial_parity(int n);
        bit [51:0] remainder = '0;
        for (int k = 0; k < 512; k++) begin
            for (int b = 7; b >= 0; b--) begin
                bit feedback = sector_data[n][k][b] ^ remainder[51];
                remainder = {remainder[50:0], 1'b0};
                if (feedback)
                    remainder ^= generator[51:0];
            end
        end
        return remainder;
    endfunction

    // errors near the ends of the data and parity fields are picked more often
    function automatic int pick_position();
        int edges[20] = '{0, 1, 2, 3, 4, 7, 8, 44, 45, 50, 51, 52, 53, 59, 60, 4139, 4140, 4145, 4146, 4147};
        int pick = random_below(5 * CODE_BITS);
        if (pick < CODE_BITS)
            return edges[pick % 20];
        return pick % CODE_BITS;
    endfunction

    function automatic void flip(int n, int e);
        int k = byte_of(e);
        int b = bit_of(e);
        received[n][k][b] = !received[n][k][b];
    endfunction

    function automatic bit distinct(int n, int count, int e);
        for (int m = 0; m < count; m++)
            if (error_position[n][m] == e)
                return 1'b0;
        return 1'b1;
    endfunction

    // errors whose locators sum to zero give S1 = 0, so the first discrepancy is zero
    function automatic void inject_zero_sum(int n, int count);
        int sum;
        int e;
        error_count[n] = count;
        do begin
            sum = 0;
            for (int l = 0; l < count - 1; l++) begin
                do
                    e = random_below(CODE_BITS);
                while (!distinct(n, l, e));
                error_position[n][l] = e;
                sum ^= gf_pow(longint'(e));
            end
            e = (sum == 0) ? CODE_BITS : alpha_log[sum];
        end while (e >= CODE_BITS || !distinct(n, count - 1, e));
        error_position[n][count - 1] = e;
        for (int l = 0; l < count; l++)
            flip(n, error_position[n][l]);
    endfunction

    function automatic void inject_errors(int n, int count);
        error_count[n] = count;
        for (int l = 0; l < count; l++) begin
            int e;
            do
                e = pick_position();
            while (!distinct(n, l, e));
            error_position[n][l] = e;
            flip(n, e);
        end
    endfunction

    // encode sector n, check its parity and build the received bytes
    task automatic prepare(int n);
        bit [51:0] expected;
        for (int k = 0; k < 512; k++)
            sector_data[n][k] = 8'(random_next());

        @(negedge clk);
        enc_clear = 1'b1;
        @(negedge clk);
        enc_clear = 1'b0;
        for (int k = 0; k < 512; k++) begin
            while (random_below(8) == 0)
                @(negedge clk);
            enc_valid = 1'b1;
            enc_data = sector_data[n][k];
            @(negedge clk);
            enc_valid = 1'b0;
        end

        expected = serial_parity(n);
        check(parity == {expected, 4'hf}, $sformatf("sector %0d parity %h, expected %h", n, parity, {expected, 4'hf}));

        for (int k = 0; k < 512; k++)
            received[n][k] = sector_data[n][k];
        for (int p = 0; p < 7; p++)
            received[n][512 + p] = parity[55 - 8 * p -: 8];
        received[n][518][3:0] = 4'(random_next());
        if (n < MIXED_SECTORS && n % 6 >= 3 && (n / 6) % 4 == 0)
            inject_zero_sum(n, n % 6);
        else
            inject_errors(n, (n < MIXED_SECTORS) ? n % 6 : 5);
    endtask

    // sectors are queued for the checker in the order they are fed
    int pending[$];

    task automatic feed(int n);
        int elapsed = 1;
        syn_clear = 1'b1;
        @(negedge clk);
        syn_clear = 1'b0;
        pending.push_back(n);
        for (int k = 0; k < 519; k++) begin
            while (random_below(6) == 0) begin
                @(negedge clk);
                elapsed++;
            end
            syn_data_valid = 1'b1;
            syn_data = received[n][k];
            last_byte_cycle = cycle;
            @(negedge clk);
            elapsed++;
            syn_data_valid = 1'b0;
        end
        while (elapsed < PACE) begin
            @(negedge clk);
            elapsed++;
        end
    endtask

    // decode checker, which also sees whether a sector's syndromes arrive before the previous
    // sector has left the chien search
    task automatic decode();
        int n;
        int count;
        int cycles;
        int last_byte;
        bit in_order;
        bit [CODE_BITS - 1:0] expected_bits;
        bit [CODE_BITS - 1:0] found_bits;
        int expected_syndrome;
        int found_syndrome;
        bit consistent;
        bit overrun;

        forever begin
            while (!syn_valid)
                @(negedge clk);
            cycles = cycle - last_byte_cycle;
            if (cycles > worst_syn_cycles)
                worst_syn_cycles = cycles;
            overrun = 1'b0;
            n = pending.pop_front();
            count = error_count[n];

            expected_bits = '0;
            for (int l = 0; l < count; l++)
                expected_bits[error_position[n][l]] = 1'b1;
            for (int j = 1; j <= 8; j++) begin
                expected_syndrome = 0;
                for (int l = 0; l < count; l++)
                    expected_syndrome ^= gf_pow(longint'(j) * error_position[n][l]);
                check(syndromes[13 * (j - 1) +: 13] == 13'(expected_syndrome),
                      $sformatf("sector %0d S%0d %h, expected %h", n, j, syndromes[13 * (j - 1) +: 13], expected_syndrome));
            end
            check(syn_zero == (count == 0), $sformatf("sector %0d syn_zero %b with %0d errors", n, syn_zero, count));
            check(cycles <= 4, $sformatf("sector %0d syndromes %0d cycles after the last byte", n, cycles));

            kes_start = 1'b1;
            @(negedge clk);
            kes_start = 1'b0;
            cycles = 1;
            while (!kes_done) begin
                @(negedge clk);
                cycles++;
                overrun |= syn_valid;
            end
            if (cycles > worst_kes_cycles)
                worst_kes_cycles = cycles;
            check(cycles <= 60, $sformatf("sector %0d key equation took %0d cycles", n, cycles));

            chien_start = 1'b1;
            @(negedge clk);
            chien_start = 1'b0;
            cycles = 1;
            last_byte = -1;
            in_order = 1'b1;
            found_bits = '0;
            while (!chien_done) begin
                if (loc_valid) begin
                    if (int'(loc_byte) <= last_byte || loc_byte > 10'd518 || loc_mask == 8'h00)
                        in_order = 1'b0;
                    if (loc_byte == 10'd518 && loc_mask[3:0] != 4'h0)
                        in_order = 1'b0;
                    last_byte = int'(loc_byte);
                    for (int b = 0; b < 8; b++)
                        if (loc_mask[b] && 4140 - 8 * int'(loc_byte) + b >= 0)
                            found_bits[4140 - 8 * int'(loc_byte) + b] = 1'b1;
                end
                @(negedge clk);
                cycles++;
                overrun |= syn_valid;
            end
            if (cycles > worst_chien_cycles)
                worst_chien_cycles = cycles;
            check(cycles <= 530, $sformatf("sector %0d chien search took %0d cycles", n, cycles));
            check(in_order, $sformatf("sector %0d locations out of order or outside the code", n));
            check(!overrun, $sformatf("sector %0d syndromes of the next sector arrived during decoding", n));

            if (count <= 4) begin
                check(!kes_fail && degree == 3'(count), $sformatf("sector %0d degree %0d fail %b with %0d errors", n, degree, kes_fail, count));
                check(root_count == 3'(count), $sformatf("sector %0d root count %0d with %0d errors", n, root_count, count));
                check(found_bits == expected_bits, $sformatf("sector %0d locations differ from the %0d injected errors", n, count));
            end else if (kes_fail || root_count != degree) begin
                detected++;
                check(1'b1, "");
            end else begin
                // a miscorrection must still land on a code word: the reported bits give the syndromes
                miscorrected++;
                consistent = ($countones(found_bits) == int'(root_count));
                for (int j = 1; j <= 8; j++) begin
                    found_syndrome = 0;
                    for (int e = 0; e < CODE_BITS; e++)
                        if (found_bits[e])
                            found_syndrome ^= gf_pow(longint'(j) * e);
                    if (syndromes[13 * (j - 1) +: 13] != 13'(found_syndrome))
                        consistent = 1'b0;
                end
                check(consistent, $sformatf("sector %0d miscorrection does not reach a code word", n));
            end
            sectors_done++;
        end
    endtask

    // locator with roots at the given exponents, which may lie just below the code (-4..-1)
    function automatic logic [64:0] locator_of(int exponent[$]);
        int coefficient[5] = '{1, 0, 0, 0, 0};
        logic [64:0] packed_locator;
        foreach (exponent[l]) begin
            int located = gf_pow(longint'(exponent[l]) + 8191);
            for (int i = 4; i >= 1; i--)
                coefficient[i] ^= gf_mul(coefficient[i - 1], located);
        end
        for (int i = 0; i < 5; i++)
            packed_locator[13 * i +: 13] = 13'(coefficient[i]);
        return packed_locator;
    endfunction

    // chien search on a given locator, bypassing the key equation
    task automatic direct_search(string name, int exponent[$]);
        bit [CODE_BITS - 1:0] expected_bits = '0;
        bit [CODE_BITS - 1:0] found_bits = '0;
        bit outside = 1'b0;
        int e;
        foreach (exponent[l])
            if (exponent[l] >= 0)
                expected_bits[exponent[l]] = 1'b1;
        direct_lambda = locator_of(exponent);
        chien_direct = 1'b1;
        chien_start = 1'b1;
        @(negedge clk);
        chien_start = 1'b0;
        while (!chien_done) begin
            if (loc_valid) begin
                for (int b = 0; b < 8; b++) begin
                    e = 4140 - 8 * int'(loc_byte) + b;
                    if (loc_mask[b] && e < 0)
                        outside = 1'b1;
                    else if (loc_mask[b])
                        found_bits[e] = 1'b1;
                end
            end
            @(negedge clk);
        end
        check(!outside && found_bits == expected_bits && int'(root_count) == $countones(expected_bits),
              $sformatf("direct search %s: root count %0d", name, root_count));
        chien_direct = 1'b0;
    endtask

    int cycle = 0;
    int last_byte_cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed))
            random_state = (32'(seed) * 32'h9e37_79b9) ^ 32'h1bc4_0d35;

        build_tables();
        build_generator();
        $display("g(x) = %h", generator);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        fork
            decode();
        join_none

        prepare(0);
        for (int n = 0; n < SECTORS; n++) begin
            fork
                feed(n);
                if (n + 1 < SECTORS)
                    prepare(n + 1);
            join
        end
        while (sectors_done < SECTORS)
            @(negedge clk);

        direct_search("padding roots", '{-1, -2, -3, -4});
        direct_search("padding and code roots", '{-1, 0, 2000, 4147});
        direct_search("last code bits", '{0, 1, 2, 3});
        direct_search("first code bits", '{4147, 4146, 4145, 4144});

        $display("sectors %0d, 5-error sectors %0d: detected %0d, miscorrected %0d", SECTORS, detected + miscorrected, detected, miscorrected);
        $display("worst cycles: syndromes after last byte %0d, key equation %0d, chien search %0d", worst_syn_cycles, worst_kes_cycles, worst_chien_cycles);
        $display("%0d passed, %0d failed", passed, failed);
        running = 1'b0;
    end

endmodule
