module chan_page_buf (
    input  wire        clk,
    input  wire        rst_n,

    output wire [1:0]  pb_free,

    input  wire        pb_rx_start,
    input  wire        pb_rx_index,
    input  wire [31:0] pb_rx_ctx,
    input  wire        pb_rx_valid,
    input  wire [7:0]  pb_rx_byte,
    input  wire        pb_rx_abort,

    input  wire        pb_prog_alloc,
    input  wire        pb_prog_index,
    input  wire [31:0] pb_prog_ctx,
    output wire [1:0]  pb_filled,
    input  wire        pb_tx_start,
    input  wire        pb_tx_index,
    output reg         pb_tx_ready,
    output reg  [7:0]  pb_tx_byte,
    input  wire        pb_tx_take,

    output reg         pb_cpl_valid,
    output reg  [31:0] pb_cpl_data,
    input  wire        pb_cpl_ready,
    output wire [3:0]  pb_die_draining,

    output wire        page0_enable,
    output wire        page0_write,
    output wire [8:0]  page0_address,
    output wire [63:0] page0_write_data,
    input  wire [63:0] page0_read_data,

    output wire        page1_enable,
    output wire        page1_write,
    output wire [8:0]  page1_address,
    output wire [63:0] page1_write_data,
    input  wire [63:0] page1_read_data,

    output wire        rd_valid,
    output wire        rd_header,
    output wire        rd_last,
    output wire [63:0] rd_data,
    input  wire        rd_credit,

    output wire        wr_req_valid,
    output wire [19:0] wr_req_buffer,
    input  wire        wr_valid,
    input  wire [63:0] wr_data
);

    localparam FREE     = 3'd0;
    localparam RECEIVE  = 3'd1;
    localparam DECODE   = 3'd2;
    localparam DRAIN    = 3'd3;
    localparam POST     = 3'd4;
    localparam FETCH    = 3'd5;
    localparam FILLED   = 3'd6;
    localparam TRANSMIT = 3'd7;

    localparam IDLE     = 2'd0;
    localparam SOLVE    = 2'd1;
    localparam SEARCH   = 2'd2;

    // buffer bookkeeping
    reg  [2:0]  state [0:1];
    reg  [31:0] page_context [0:1];
    reg  [5:0]  corrected [0:1];
    reg  [7:0]  failed [0:1];
    reg  [1:0]  timeout;
    reg  [1:0]  decoded;
    reg  [1:0]  generation;
    reg         oldest;
    wire [1:0]  holds_read;
    wire [1:0]  in_read;

    // data-out intake
    reg         rx_byte_valid;
    reg  [7:0]  rx_byte;
    reg         rx_active;
    reg         rx_buffer;
    reg  [9:0]  rx_count;
    reg  [2:0]  rx_sector;
    reg         rx_in_data;
    reg         rx_in_code;
    reg  [63:0] rx_word;
    reg         rx_write;
    reg  [8:0]  rx_address;
    wire        rx_take;
    wire        rx_sector_end;
    wire        rx_page_end;
    wire        rx_abort;

    // decoder
    reg         syn_clear;
    wire        syn_valid;
    wire [103:0] syndromes;
    wire        syn_zero;
    reg         job_pending;
    reg         job_buffer;
    reg         job_generation;
    reg  [2:0]  job_sector;
    reg  [1:0]  decode_state;
    reg         decode_buffer;
    reg         decode_generation;
    reg  [2:0]  decode_sector;
    reg  [2:0]  decode_slot;
    reg         kes_start;
    wire        kes_done;
    wire [64:0] lambda;
    wire [2:0]  degree;
    wire        kes_fail;
    reg         chien_start;
    wire        loc_valid;
    wire [9:0]  loc_byte;
    wire [7:0]  loc_mask;
    wire        chien_done;
    wire [2:0]  root_count;
    reg         finish;
    reg         finish_correctable;
    reg  [2:0]  finish_bits;
    wire        decode_begin;
    wire        decode_live;
    wire        table_write;
    reg  [2:0]  split_count;
    reg  [2:0]  split_bit [0:3];
    wire [3:0]  slot_write;

    // error table, one bit in error per entry: {word, lane, bit} at {buffer, sector, slot}
    reg  [11:0] table_entry [0:63];
    reg  [63:0] table_valid;
    wire [51:0] table_entries;
    wire [2:0]  table_sector;

    // drain
    wire [1:0]  drain_ready;
    wire        drain_busy;
    wire        drain_start;
    reg         drain_buffer;
    wire        drain_read;
    wire [8:0]  drain_address;
    wire        drain_done;
    reg  [63:0] page0_data;
    reg  [63:0] page1_data;

    // fill
    wire        fill_filled;
    wire        fill_filled_index;
    wire        fill_write;
    wire        fill_write_index;
    wire [8:0]  fill_address;
    wire [63:0] fill_data;

    // program transmit
    reg         tx_buffer;
    reg         tx_loading;
    reg  [9:0]  tx_count;
    reg  [2:0]  tx_sector;
    reg         tx_in_data;
    reg         tx_in_parity;
    reg  [63:0] tx_word;
    reg         tx_word_valid;
    reg  [9:0]  tx_fetch;
    reg         tx_read_wait;
    reg         tx_spare_valid;
    reg         tx_spare_last;
    reg         encode_clear;
    reg         encode_wait;
    reg         encode_active;
    reg  [2:0]  encode_lane;
    wire [55:0] parity;
    wire        tx_read;
    wire        tx_load;
    wire        tx_word_end;
    wire        tx_transfer;
    wire        tx_end;
    reg  [7:0]  tx_next_byte;

    // completion
    wire [1:0]  post_ready;
    wire        post;
    wire        post_index;
    reg  [3:0]  post_status;

    integer k;
    integer b;

    // buffer states
    assign rx_abort = pb_rx_abort && rx_active;
    assign drain_busy = (state[0] == DRAIN) || (state[1] == DRAIN);
    assign drain_ready[0] = (state[0] == DECODE) && decoded[0];
    assign drain_ready[1] = (state[1] == DECODE) && decoded[1];
    assign drain_start = !drain_busy && (drain_ready != 2'b00);
    assign tx_end = pb_tx_take && !tx_loading;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : buffer
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state[i] <= FREE;
                end else begin
                    case (state[i])
                        FREE: begin
                            if (pb_rx_start && (pb_rx_index == i))
                                state[i] <= RECEIVE;
                            else if (pb_prog_alloc && (pb_prog_index == i))
                                state[i] <= FETCH;
                        end
                        RECEIVE: begin
                            if (rx_abort)
                                state[i] <= POST;
                            else if (rx_page_end)
                                state[i] <= DECODE;
                        end
                        DECODE: begin
                            if (drain_start && (drain_ready[0] ? (i == 0) : (i == 1)))
                                state[i] <= DRAIN;
                        end
                        DRAIN: begin
                            if (drain_done)
                                state[i] <= POST;
                        end
                        POST: begin
                            if (post && (post_index == i))
                                state[i] <= FREE;
                        end
                        FETCH: begin
                            if (fill_filled && (fill_filled_index == i))
                                state[i] <= FILLED;
                        end
                        FILLED: begin
                            if (pb_tx_start && (pb_tx_index == i))
                                state[i] <= TRANSMIT;
                        end
                        default: begin
                            if (tx_end)
                                state[i] <= FREE;
                        end
                    endcase
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    page_context[i] <= 32'd0;
                    corrected[i] <= 6'd0;
                    failed[i] <= 8'd0;
                    timeout[i] <= 1'b0;
                    decoded[i] <= 1'b0;
                    generation[i] <= 1'b0;
                end else if (pb_rx_start && (pb_rx_index == i)) begin
                    page_context[i] <= pb_rx_ctx;
                    corrected[i] <= 6'd0;
                    failed[i] <= 8'd0;
                    timeout[i] <= 1'b0;
                    decoded[i] <= 1'b0;
                    generation[i] <= !generation[i];
                end else if (pb_prog_alloc && (pb_prog_index == i)) begin
                    page_context[i] <= pb_prog_ctx;
                end else begin
                    if (rx_abort && (rx_buffer == i))
                        timeout[i] <= 1'b1;
                    if (finish && decode_live && (decode_buffer == i)) begin
                        if (finish_correctable)
                            corrected[i] <= corrected[i] + {3'd0, finish_bits};
                        else
                            failed[i][decode_sector] <= 1'b1;
                        if (decode_sector == 3'd7)
                            decoded[i] <= 1'b1;
                    end
                end
            end

            assign in_read[i] = (state[i] == RECEIVE) || (state[i] == DECODE) || (state[i] == DRAIN);
            assign holds_read[i] = in_read[i] || (state[i] == POST);
            assign pb_free[i] = (state[i] == FREE);
            assign pb_filled[i] = (state[i] == FILLED) || (state[i] == TRANSMIT);
        end
    endgenerate

    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : die
            assign pb_die_draining[d] = (in_read[0] && (page_context[0][21:20] == d))
                                     || (in_read[1] && (page_context[1][21:20] == d));
        end
    endgenerate

    // completions leave in data-out order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            oldest <= 1'b0;
        else if (post)
            oldest <= !post_index;
        else if (pb_rx_start && !holds_read[!pb_rx_index])
            oldest <= pb_rx_index;
    end

    assign post_ready[0] = (state[0] == POST) && (!oldest || !holds_read[1]);
    assign post_ready[1] = (state[1] == POST) && (oldest || !holds_read[0]);
    assign post = !pb_cpl_valid && (post_ready != 2'b00);
    assign post_index = !post_ready[0];

    always @* begin
        if (timeout[post_index])
            post_status = 4'd5;
        else if (failed[post_index] != 8'd0)
            post_status = 4'd2;
        else if (corrected[post_index] != 6'd0)
            post_status = 4'd1;
        else
            post_status = 4'd0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pb_cpl_valid <= 1'b0;
            pb_cpl_data <= 32'd0;
        end else if (post) begin
            pb_cpl_valid <= 1'b1;
            pb_cpl_data[31:20] <= page_context[post_index][31:20];
            pb_cpl_data[19:16] <= post_status;
            pb_cpl_data[15:8] <= timeout[post_index] ? 8'd0 : {2'd0, corrected[post_index]};
            pb_cpl_data[7:0] <= timeout[post_index] ? 8'd0 : failed[post_index];
        end else if (pb_cpl_ready) begin
            pb_cpl_valid <= 1'b0;
        end
    end

    // data-out intake, one 64-bit word per eight data bytes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rx_byte_valid <= 1'b0;
        else
            rx_byte_valid <= pb_rx_valid;
    end

    always @(posedge clk) begin
        rx_byte <= pb_rx_byte;
    end

    assign rx_take = rx_byte_valid && rx_active;
    assign rx_sector_end = (rx_count == 10'd539);
    assign rx_page_end = rx_take && rx_sector_end && (rx_sector == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_active <= 1'b0;
            rx_buffer <= 1'b0;
            rx_count <= 10'd0;
            rx_sector <= 3'd0;
            rx_in_data <= 1'b0;
            rx_in_code <= 1'b0;
            rx_write <= 1'b0;
            rx_address <= 9'd0;
        end else if (pb_rx_start) begin
            rx_active <= 1'b1;
            rx_buffer <= pb_rx_index;
            rx_count <= 10'd0;
            rx_sector <= 3'd0;
            rx_in_data <= 1'b1;
            rx_in_code <= 1'b1;
            rx_write <= 1'b0;
        end else begin
            rx_write <= rx_take && rx_in_data && (rx_count[2:0] == 3'd7);
            if (rx_abort || rx_page_end)
                rx_active <= 1'b0;
            if (rx_take) begin
                if (rx_in_data && (rx_count[2:0] == 3'd7))
                    rx_address <= {rx_sector, rx_count[8:3]};
                if (rx_sector_end) begin
                    rx_count <= 10'd0;
                    rx_sector <= rx_sector + 3'd1;
                    rx_in_data <= 1'b1;
                    rx_in_code <= 1'b1;
                end else begin
                    rx_count <= rx_count + 10'd1;
                    if (rx_count == 10'd511)
                        rx_in_data <= 1'b0;
                    if (rx_count == 10'd518)
                        rx_in_code <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rx_take && rx_in_data)
            rx_word <= {rx_byte, rx_word[63:8]};
    end

    // syndromes as the sector arrives, cleared again within the reserved bytes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            syn_clear <= 1'b0;
        else
            syn_clear <= syn_valid;
    end

    chan_bch_syn u_syn (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (pb_rx_start || syn_clear),
        .data_valid (rx_take && rx_in_code),
        .data       (rx_byte),
        .syn_valid  (syn_valid),
        .syndromes  (syndromes),
        .syn_zero   (syn_zero)
    );

    // one sector at a time through key equation and search
    assign decode_begin = (decode_state == IDLE) && job_pending;

    // a sector of an aborted page can still be in the decoder when its buffer takes the next page,
    // so its results count only while the buffer holds the same page
    assign decode_live = (generation[decode_buffer] == decode_generation)
                      && ((state[decode_buffer] == RECEIVE) || (state[decode_buffer] == DECODE));
    assign table_write = (decode_state == SEARCH) && loc_valid && !loc_byte[9] && decode_live;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_pending <= 1'b0;
            job_buffer <= 1'b0;
            job_generation <= 1'b0;
            job_sector <= 3'd0;
        end else if (syn_valid && rx_active) begin
            job_pending <= 1'b1;
            job_buffer <= rx_buffer;
            job_generation <= generation[rx_buffer];
            job_sector <= rx_sector;
        end else if (decode_begin && syn_zero) begin
            job_pending <= 1'b0;
        end else if ((decode_state == SOLVE) && kes_done) begin
            job_pending <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_state <= IDLE;
            decode_buffer <= 1'b0;
            decode_generation <= 1'b0;
            decode_sector <= 3'd0;
            decode_slot <= 3'd0;
            kes_start <= 1'b0;
            chien_start <= 1'b0;
            finish <= 1'b0;
            finish_correctable <= 1'b0;
            finish_bits <= 3'd0;
        end else begin
            kes_start <= 1'b0;
            chien_start <= 1'b0;
            finish <= 1'b0;
            case (decode_state)
                IDLE: begin
                    if (job_pending) begin
                        decode_buffer <= job_buffer;
                        decode_generation <= job_generation;
                        decode_sector <= job_sector;
                        decode_slot <= 3'd0;
                        if (syn_zero) begin
                            finish <= 1'b1;
                            finish_correctable <= 1'b1;
                            finish_bits <= 3'd0;
                        end else begin
                            kes_start <= 1'b1;
                            decode_state <= SOLVE;
                        end
                    end
                end
                SOLVE: begin
                    if (kes_done) begin
                        if (kes_fail) begin
                            finish <= 1'b1;
                            finish_correctable <= 1'b0;
                            decode_state <= IDLE;
                        end else begin
                            chien_start <= 1'b1;
                            decode_state <= SEARCH;
                        end
                    end
                end
                default: begin
                    if (table_write)
                        decode_slot <= decode_slot + split_count;
                    if (chien_done) begin
                        finish <= 1'b1;
                        finish_correctable <= (root_count == degree);
                        finish_bits <= root_count;
                        decode_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // no copies of syndromes and lambda are kept: the units hold them until their next sector or start,
    // and a sector is decoded before the next one has arrived
    chan_bch_kes u_kes (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (kes_start),
        .syndromes (syndromes),
        .done      (kes_done),
        .lambda    (lambda),
        .degree    (degree),
        .fail      (kes_fail)
    );

    chan_bch_chien u_chien (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (chien_start),
        .lambda     (lambda),
        .degree     (degree),
        .loc_valid  (loc_valid),
        .loc_byte   (loc_byte),
        .loc_mask   (loc_mask),
        .done       (chien_done),
        .root_count (root_count)
    );

    // error table, a location with several bits takes one slot per bit; each
    // bit goes to the slot given by the count of set bits below it
    reg [2:0] rank [0:7];

    always @* begin
        rank[0] = 3'd0;
        for (b = 1; b < 8; b = b + 1)
            rank[b] = rank[b - 1] + {2'd0, loc_mask[b - 1]};
        split_count = rank[7] + {2'd0, loc_mask[7]};
        for (k = 0; k < 4; k = k + 1) begin
            split_bit[k] = 3'd0;
            for (b = 0; b < 8; b = b + 1) begin
                if (loc_mask[b] && rank[b] == k[2:0])
                    split_bit[k] = b[2:0];
            end
        end
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : slot
            wire [1:0] offset = i - decode_slot[1:0];

            assign slot_write[i] = table_write && (decode_slot <= i) && ({1'b0, offset} < split_count);

            always @(posedge clk) begin
                if (slot_write[i])
                    table_entry[{decode_buffer, decode_sector, 2'd0} | i] <= {loc_byte[8:0], split_bit[offset]};
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= 64'd0;
        end else begin
            for (k = 0; k < 64; k = k + 1) begin
                if (decode_begin && (k[5:2] == {job_buffer, job_sector}))
                    table_valid[k] <= 1'b0;
                else if (finish && decode_live && !finish_correctable && (k[5:2] == {decode_buffer, decode_sector}))
                    table_valid[k] <= 1'b0;
                else if (slot_write[k[1:0]] && (k[5:2] == {decode_buffer, decode_sector}))
                    table_valid[k] <= 1'b1;
            end
        end
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : lookup
            wire [5:0] index = {drain_buffer, table_sector, 2'd0} | i;

            assign table_entries[13 * i +: 13] = {table_valid[index], table_entry[index]};
        end
    endgenerate

    // drain of a decoded page
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drain_buffer <= 1'b0;
        else if (drain_start)
            drain_buffer <= !drain_ready[0];
    end

    // read data registered at the sram pins, nothing in front
    always @(posedge clk) begin
        page0_data <= page0_read_data;
        page1_data <= page1_read_data;
    end

    chan_drain u_drain (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (drain_start),
        .buffer        (drain_buffer),
        .dram_page     (page_context[drain_buffer][19:0]),
        .read          (drain_read),
        .read_address  (drain_address),
        .table_sector  (table_sector),
        .table_entries (table_entries),
        .page0_data    (page0_data),
        .page1_data    (page1_data),
        .done          (drain_done),
        .rd_valid      (rd_valid),
        .rd_header     (rd_header),
        .rd_last       (rd_last),
        .rd_data       (rd_data),
        .rd_credit     (rd_credit)
    );

    // program fetch
    chan_fill u_fill (
        .clk           (clk),
        .rst_n         (rst_n),
        .alloc         (pb_prog_alloc),
        .alloc_index   (pb_prog_index),
        .program0      (page_context[0][21:0]),
        .program1      (page_context[1][21:0]),
        .die_draining  (pb_die_draining),
        .filled        (fill_filled),
        .filled_index  (fill_filled_index),
        .write         (fill_write),
        .write_index   (fill_write_index),
        .write_address (fill_address),
        .write_data    (fill_data),
        .wr_req_valid  (wr_req_valid),
        .wr_req_buffer (wr_req_buffer),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data)
    );

    // program transmit
    // the pin register holds the next word, and the encoder runs ahead of the output byte on the
    // current one, so its parity is ready when the last data byte has been taken
    assign tx_read = !tx_fetch[9] && !tx_read_wait && !tx_spare_valid;
    assign tx_load = tx_loading && (!pb_tx_ready || pb_tx_take) && (!tx_in_data || tx_word_valid);
    assign tx_word_end = tx_load && tx_in_data && (tx_count[2:0] == 3'd7);
    assign tx_transfer = tx_spare_valid && (!tx_word_valid || tx_word_end) && !encode_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_buffer <= 1'b0;
            tx_fetch <= 10'd512;
            tx_read_wait <= 1'b0;
            tx_spare_valid <= 1'b0;
            tx_spare_last <= 1'b0;
            tx_word_valid <= 1'b0;
            encode_clear <= 1'b0;
            encode_wait <= 1'b0;
            encode_active <= 1'b0;
            encode_lane <= 3'd0;
        end else if (pb_tx_start) begin
            tx_buffer <= pb_tx_index;
            tx_fetch <= 10'd0;
            tx_read_wait <= 1'b0;
            tx_spare_valid <= 1'b0;
            tx_word_valid <= 1'b0;
            encode_clear <= 1'b1;
            encode_wait <= 1'b0;
            encode_active <= 1'b0;
        end else begin
            tx_read_wait <= tx_read;
            if (tx_read) begin
                tx_fetch <= tx_fetch + 10'd1;
                tx_spare_last <= (tx_fetch[5:0] == 6'd63);
            end
            if (tx_read_wait)
                tx_spare_valid <= 1'b1;
            else if (tx_transfer)
                tx_spare_valid <= 1'b0;
            if (tx_transfer)
                tx_word_valid <= 1'b1;
            else if (tx_word_end)
                tx_word_valid <= 1'b0;
            encode_clear <= tx_load && tx_in_parity && (tx_count[2:0] == 3'd6);
            if (tx_transfer && tx_spare_last)
                encode_wait <= 1'b1;
            else if (encode_clear)
                encode_wait <= 1'b0;
            if (tx_transfer) begin
                encode_active <= 1'b1;
                encode_lane <= 3'd0;
            end else if (encode_active) begin
                encode_lane <= encode_lane + 3'd1;
                if (encode_lane == 3'd7)
                    encode_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (tx_transfer)
            tx_word <= tx_buffer ? page1_data : page0_data;
    end

    chan_bch_enc u_enc (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (encode_clear),
        .data_valid (encode_active),
        .data       (tx_word[8 * encode_lane +: 8]),
        .parity     (parity)
    );

    always @* begin
        if (tx_in_data)
            tx_next_byte = tx_word[8 * tx_count[2:0] +: 8];
        else if (tx_in_parity)
            tx_next_byte = parity[55 - 8 * tx_count[2:0] -: 8];
        else
            tx_next_byte = 8'hff;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_loading <= 1'b0;
            tx_count <= 10'd0;
            tx_sector <= 3'd0;
            tx_in_data <= 1'b0;
            tx_in_parity <= 1'b0;
            pb_tx_ready <= 1'b0;
            pb_tx_byte <= 8'd0;
        end else if (pb_tx_start) begin
            tx_loading <= 1'b1;
            tx_count <= 10'd0;
            tx_sector <= 3'd0;
            tx_in_data <= 1'b1;
            tx_in_parity <= 1'b0;
        end else begin
            if (tx_load) begin
                pb_tx_ready <= 1'b1;
                pb_tx_byte <= tx_next_byte;
                if (tx_count == 10'd539) begin
                    tx_count <= 10'd0;
                    tx_sector <= tx_sector + 3'd1;
                    tx_in_data <= 1'b1;
                    if (tx_sector == 3'd7)
                        tx_loading <= 1'b0;
                end else begin
                    tx_count <= tx_count + 10'd1;
                    if (tx_count == 10'd511) begin
                        tx_in_data <= 1'b0;
                        tx_in_parity <= 1'b1;
                    end
                    if (tx_count == 10'd518)
                        tx_in_parity <= 1'b0;
                end
            end else if (pb_tx_take) begin
                pb_tx_ready <= 1'b0;
            end
        end
    end

    // sram pins
    assign page0_enable = ((state[0] == RECEIVE) && rx_write)
                       || ((state[0] == DRAIN) && drain_read)
                       || ((state[0] == FETCH) && fill_write && !fill_write_index)
                       || ((state[0] == TRANSMIT) && tx_read);
    assign page0_write = (state[0] == RECEIVE) || (state[0] == FETCH);
    assign page0_address = (state[0] == RECEIVE) ? rx_address
                         : (state[0] == DRAIN) ? drain_address
                         : (state[0] == FETCH) ? fill_address
                         : tx_fetch[8:0];
    assign page0_write_data = (state[0] == RECEIVE) ? rx_word : fill_data;

    assign page1_enable = ((state[1] == RECEIVE) && rx_write)
                       || ((state[1] == DRAIN) && drain_read)
                       || ((state[1] == FETCH) && fill_write && fill_write_index)
                       || ((state[1] == TRANSMIT) && tx_read);
    assign page1_write = (state[1] == RECEIVE) || (state[1] == FETCH);
    assign page1_address = (state[1] == RECEIVE) ? rx_address
                         : (state[1] == DRAIN) ? drain_address
                         : (state[1] == FETCH) ? fill_address
                         : tx_fetch[8:0];
    assign page1_write_data = (state[1] == RECEIVE) ? rx_word : fill_data;

endmodule
