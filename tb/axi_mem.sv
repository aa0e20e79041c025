`timescale 1ns/1ps

class axi_write_burst;
    logic [3:0]  id = 4'd0;
    logic [31:0] address = 32'd0;
    logic [63:0] data [64];
    longint      due = 0;
endclass

class axi_read_burst;
    logic [3:0]  id = 4'd0;
    logic [31:0] address = 32'd0;
    int          beat = 0;
    longint      due = 0;
endclass

module axi_mem (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         awvalid,
    output logic        awready,
    input  wire  [3:0]  awid,
    input  wire  [31:0] awaddr,
    input  wire  [7:0]  awlen,
    input  wire  [2:0]  awsize,
    input  wire  [1:0]  awburst,
    input  wire  [3:0]  awcache,
    input  wire  [2:0]  awprot,

    input  wire         wvalid,
    output logic        wready,
    input  wire  [63:0] wdata,
    input  wire  [7:0]  wstrb,
    input  wire         wlast,

    output logic        bvalid,
    input  wire         bready,
    output logic [3:0]  bid,
    output logic [1:0]  bresp,

    input  wire         arvalid,
    output logic        arready,
    input  wire  [3:0]  arid,
    input  wire  [31:0] araddr,
    input  wire  [7:0]  arlen,
    input  wire  [2:0]  arsize,
    input  wire  [1:0]  arburst,
    input  wire  [3:0]  arcache,
    input  wire  [2:0]  arprot,

    output logic        rvalid,
    input  wire         rready,
    output logic [3:0]  rid,
    output logic [63:0] rdata,
    output logic [1:0]  rresp,
    output logic        rlast
);

    // knobs, set by the bench before reset ends
    int unsigned aw_stall_percent = 0;
    int unsigned w_stall_percent  = 0;
    int unsigned ar_stall_percent = 0;
    int unsigned r_gap_percent    = 0;
    int unsigned b_delay_max      = 0;
    int unsigned r_delay_max      = 0;
    int unsigned hold_per_10000   = 0;
    int unsigned hold_cycles      = 64;
    int unsigned aw_hold_per_10000 = 0;
    bit          aw_waits_for_w   = 1'b0;
    int unsigned w_hold_percent   = 0;
    int unsigned w_hold_max       = 0;
    bit [7:0]    w_hold_sectors   = 8'hFF;
    logic [3:0]  awcache_expected = 4'h3;
    logic [3:0]  arcache_expected = 4'h3;
    logic [2:0]  awprot_expected  = 3'h0;
    logic [2:0]  arprot_expected  = 3'h0;
    bit          hold_address     = 1'b0;

    // results
    int     errors           = 0;
    longint aw_count         = 0;
    longint b_count          = 0;
    longint ar_count         = 0;
    longint aw_stall_cycles  = 0;
    longint w_stall_cycles   = 0;
    longint w_bursts_held    = 0;
    longint w_hold_cycles    = 0;
    int     most_writes_open = 0;

    // byte-exact image, one 64-bit word per key (address / 8)
    logic [63:0] image [longint];

    longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
    longint          cycle = 0;
    longint          release_cycle = 0;

    function automatic void seed(input longint unsigned value);
        random_state = value ^ 64'h9E37_79B9_7F4A_7C15;
        if (random_state == 0)
            random_state = 1;
    endfunction

    function automatic int unsigned random_below(input int unsigned limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return (limit == 0) ? 0 : int'((random_state >> 11) % limit);
    endfunction

    function automatic bit chance(input int unsigned percent);
        return random_below(100) < percent;
    endfunction

    // unwritten words read as a hash of their address, never as a page pattern
    function automatic logic [63:0] blank_word(input longint word_address);
        logic [63:0] mixed;
        mixed = word_address * 64'hBF58_476D_1CE4_E5B9 + 64'h1234_5678_9ABC_DEF1;
        mixed ^= mixed >> 31;
        mixed *= 64'h94D0_49BB_1331_11EB;
        mixed ^= mixed >> 29;
        return mixed;
    endfunction

    function automatic logic [63:0] read_word(input logic [31:0] address);
        longint key;
        key = longint'(address >> 3);
        if (image.exists(key))
            return image[key];
        return blank_word(key);
    endfunction

    function automatic void write_word(input logic [31:0] address, input logic [63:0] data);
        image[longint'(address >> 3)] = data;
    endfunction

    function automatic void report(input string text);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.3f us (cycle %0d) axi_mem: %s", $realtime / 1000.0, cycle, text);
    endfunction

    // ready stalls with long holds
    int unsigned aw_hold_left = 0;
    int unsigned w_hold_left  = 0;
    int unsigned ar_hold_left = 0;
    int unsigned r_hold_left  = 0;

    function automatic bit stall(inout int unsigned hold_left, input int unsigned percent,
                                 input int unsigned holds = hold_per_10000);
        if (hold_left > 0) begin
            hold_left--;
            return 1'b1;
        end
        if (holds > 0 && random_below(10000) < holds) begin
            hold_left = hold_cycles - 1;
            return 1'b1;
        end
        return chance(percent);
    endfunction

    function automatic longint extra_delay(input int unsigned limit);
        longint delay;
        delay = random_below(limit + 1);
        if (hold_per_10000 > 0 && random_below(10000) < 20 * hold_per_10000)
            delay += hold_cycles;
        return delay;
    endfunction

    // burst rules of the specification
    function automatic void check_address(input string channel, input logic [3:0] id, input logic [31:0] address,
                                          input logic [7:0] length, input logic [2:0] size, input logic [1:0] burst,
                                          input logic [3:0] cache, input logic [2:0] prot,
                                          input logic [3:0] cache_expected, input logic [2:0] prot_expected);
        if (burst !== 2'b01)
            report($sformatf("%s burst type %0d, not INCR", channel, burst));
        if (length !== 8'd63)
            report($sformatf("%s len %0d, not 63", channel, length));
        if (size !== 3'd3)
            report($sformatf("%s size %0d, not 3", channel, size));
        if (address[8:0] !== 9'd0)
            report($sformatf("%s address %08h not 512-byte aligned", channel, address));
        if ((address & 32'hFFF) + 32'd512 > 32'd4096)
            report($sformatf("%s address %08h crosses a 4 KB boundary", channel, address));
        if (id[3:2] !== 2'b00)
            report($sformatf("%s id %0h, the upper two bits must be zero", channel, id));
        if (cache !== cache_expected || prot !== prot_expected)
            report($sformatf("%s cache %0h prot %0h, AXI_ATTR gives cache %0h prot %0h", channel, cache, prot,
                             cache_expected, prot_expected));
    endfunction

    // handshake stability
    logic        aw_waiting;
    logic [55:0] aw_held;
    logic        w_waiting;
    logic [72:0] w_held;
    logic        ar_waiting;
    logic [55:0] ar_held;

    wire [55:0] aw_payload = {awid, awaddr, awlen, awsize, awburst, awcache, awprot};
    wire [72:0] w_payload  = {wdata, wstrb, wlast};
    wire [55:0] ar_payload = {arid, araddr, arlen, arsize, arburst, arcache, arprot};

    // A request is judged against the attributes in force when it was first presented, so that the bench can
    // change them while a request waits for its ready.
    logic [6:0] aw_attributes_due;
    logic [6:0] ar_attributes_due;
    wire  [6:0] aw_attributes_expected = aw_waiting ? aw_attributes_due : {awcache_expected, awprot_expected};
    wire  [6:0] ar_attributes_expected = ar_waiting ? ar_attributes_due : {arcache_expected, arprot_expected};

    always @(posedge clk) begin
        if (rst_n) begin
            if (aw_waiting && (!awvalid || aw_payload !== aw_held))
                report("AW valid dropped or payload changed before awready");
            if (w_waiting && (!wvalid || w_payload !== w_held))
                report("W valid dropped or payload changed before wready");
            if (ar_waiting && (!arvalid || ar_payload !== ar_held))
                report("AR valid dropped or payload changed before arready");
            aw_waiting <= awvalid && !awready;
            w_waiting  <= wvalid && !wready;
            ar_waiting <= arvalid && !arready;
        end else begin
            aw_waiting <= 1'b0;
            w_waiting  <= 1'b0;
            ar_waiting <= 1'b0;
            if (cycle > 2 && (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0))
                report($sformatf("valid high during rst_n (aw %b w %b ar %b)", awvalid, wvalid, arvalid));
        end
        aw_held <= aw_payload;
        w_held  <= w_payload;
        ar_held <= ar_payload;
        aw_attributes_due <= aw_attributes_expected;
        ar_attributes_due <= ar_attributes_expected;
    end

    // write side
    axi_write_burst aw_queue [$];
    axi_write_burst w_queue [$];
    axi_write_burst open_writes [$];
    axi_write_burst w_current;
    int             w_beat;
    int             w_hold_beat;
    int unsigned    w_hold_length;
    longint         w_bursts_started;
    longint         aw_handshakes;
    int             b_index;

    // read side
    axi_read_burst  open_reads [$];
    int             r_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awready <= 1'b0;
            wready  <= 1'b0;
            arready <= 1'b0;
            bvalid  <= 1'b0;
            bid     <= 4'd0;
            bresp   <= 2'd0;
            rvalid  <= 1'b0;
            rid     <= 4'd0;
            rdata   <= 64'd0;
            rresp   <= 2'd0;
            rlast   <= 1'b0;
            aw_queue.delete();
            w_queue.delete();
            open_writes.delete();
            open_reads.delete();
            w_current        = null;
            w_beat           = 0;
            w_hold_beat      = -1;
            w_bursts_started = 0;
            aw_handshakes    = 0;
            b_index          = -1;
            r_index          = -1;
            aw_hold_left     = 0;
            w_hold_left      = 0;
            ar_hold_left     = 0;
            r_hold_left      = 0;
            release_cycle    = cycle;
        end else begin
            logic        next_bvalid;
            logic [3:0]  next_bid;
            logic        next_rvalid;
            logic [3:0]  next_rid;
            logic [63:0] next_rdata;
            logic        next_rlast;
            longint      w_offered;

            // bready and rready are held high once the controller is out of reset
            if (cycle - release_cycle > 16 && (bready !== 1'b1 || rready !== 1'b1))
                report($sformatf("bready %b rready %b, both must be high outside reset", bready, rready));

            // write address
            if (awvalid && awready) begin
                axi_write_burst burst;
                check_address("AW", awid, awaddr, awlen, awsize, awburst, awcache, awprot,
                              aw_attributes_expected[6:3], aw_attributes_expected[2:0]);
                burst = new;
                burst.id      = awid;
                burst.address = awaddr;
                aw_queue.push_back(burst);
                aw_handshakes++;
                aw_count++;
            end
            if (awvalid && !awready)
                aw_stall_cycles++;

            // a slave may hold awready until it has seen the burst's first wvalid
            w_offered = w_bursts_started + longint'(wvalid && w_beat == 0);

            // write data, one burst at a time
            if (wvalid && w_beat == 0 && aw_handshakes + longint'(awvalid && !awready) <= w_bursts_started)
                report("wvalid of a burst's first beat rose before its awvalid");
            if (wvalid && !wready)
                w_stall_cycles++;
            if (wvalid && wready) begin
                if (w_beat == 0) begin
                    logic [31:0] address;
                    w_current = new;
                    w_bursts_started++;

                    // a long WREADY hold after a random beat of some bursts, chosen by the sector of the burst
                    address = (aw_queue.size() > 0) ? aw_queue[0].address : awaddr;
                    w_hold_beat = -1;
                    if ((aw_queue.size() > 0 || awvalid) && w_hold_sectors[address[11:9]] && chance(w_hold_percent)) begin
                        w_hold_beat = random_below(64);
                        w_hold_length = 1 + random_below(w_hold_max);
                    end
                end
                if (w_beat == w_hold_beat) begin
                    w_hold_left = w_hold_length;
                    w_bursts_held++;
                    w_hold_cycles += w_hold_length;
                end
                if (wstrb !== 8'hFF)
                    report($sformatf("wstrb %02h, not all ones", wstrb));
                w_current.data[w_beat] = wdata;
                if (wlast !== (w_beat == 63))
                    report($sformatf("wlast %b on beat %0d of 64", wlast, w_beat));
                if (wlast || w_beat == 63) begin
                    w_queue.push_back(w_current);
                    w_beat = 0;
                end else begin
                    w_beat++;
                end
            end

            // pair data with addresses in order
            while (aw_queue.size() > 0 && w_queue.size() > 0) begin
                axi_write_burst address_part;
                axi_write_burst data_part;
                address_part = aw_queue.pop_front();
                data_part = w_queue.pop_front();
                address_part.data = data_part.data;
                address_part.due  = cycle + extra_delay(b_delay_max);
                open_writes.push_back(address_part);
            end
            if (open_writes.size() > most_writes_open)
                most_writes_open = open_writes.size();

            // a burst reaches the image only with its write response, so that a completion or a program fetch
            // that runs ahead of the response finds the old data
            next_bvalid = bvalid;
            next_bid = bid;
            if (bvalid && bready) begin
                axi_write_burst done;
                done = open_writes[b_index];
                for (int beat = 0; beat < 64; beat++)
                    write_word(done.address + 32'(8 * beat), done.data[beat]);
                open_writes.delete(b_index);
                b_count++;
                next_bvalid = 1'b0;
            end
            if (!next_bvalid) begin
                int eligible [$];
                eligible.delete();
                for (int index = 0; index < open_writes.size(); index++) begin
                    bit older_same_id;
                    older_same_id = 1'b0;
                    for (int prior = 0; prior < index; prior++)
                        if (open_writes[prior].id == open_writes[index].id)
                            older_same_id = 1'b1;
                    if (!older_same_id && open_writes[index].due <= cycle)
                        eligible.push_back(index);
                end
                if (eligible.size() > 0) begin
                    b_index = eligible[random_below(eligible.size())];
                    next_bid = open_writes[b_index].id;
                    next_bvalid = 1'b1;
                end
            end
            bvalid <= next_bvalid;
            bid    <= next_bid;

            // read address
            if (arvalid && arready) begin
                axi_read_burst burst;
                check_address("AR", arid, araddr, arlen, arsize, arburst, arcache, arprot,
                              ar_attributes_expected[6:3], ar_attributes_expected[2:0]);
                burst = new;
                burst.id      = arid;
                burst.address = araddr;
                burst.beat    = 0;
                burst.due     = cycle + 2 + random_below(r_delay_max + 1);
                open_reads.push_back(burst);
                ar_count++;
            end

            // read data, interleaved between ids beat by beat
            next_rvalid = rvalid;
            next_rid = rid;
            next_rdata = rdata;
            next_rlast = rlast;
            if (rvalid && rready) begin
                if (open_reads[r_index].beat == 63)
                    open_reads.delete(r_index);
                else
                    open_reads[r_index].beat++;
                next_rvalid = 1'b0;
            end
            if (!next_rvalid && !stall(r_hold_left, r_gap_percent)) begin
                int eligible [$];
                eligible.delete();
                for (int index = 0; index < open_reads.size(); index++) begin
                    bit older_same_id;
                    older_same_id = 1'b0;
                    for (int prior = 0; prior < index; prior++)
                        if (open_reads[prior].id == open_reads[index].id)
                            older_same_id = 1'b1;
                    if (!older_same_id && open_reads[index].due <= cycle)
                        eligible.push_back(index);
                end
                if (eligible.size() > 0) begin
                    r_index = eligible[random_below(eligible.size())];
                    next_rid = open_reads[r_index].id;
                    next_rdata = read_word(open_reads[r_index].address + 32'(8 * open_reads[r_index].beat));
                    next_rlast = open_reads[r_index].beat == 63;
                    next_rvalid = 1'b1;
                end
            end
            rvalid <= next_rvalid;
            rid    <= next_rid;
            rdata  <= next_rdata;
            rlast  <= next_rlast;

            awready <= !hold_address && !stall(aw_hold_left, aw_stall_percent, hold_per_10000 + aw_hold_per_10000) &&
                       (!aw_waits_for_w || aw_handshakes < w_offered);
            wready  <= !stall(w_hold_left, w_stall_percent);
            arready <= !hold_address && !stall(ar_hold_left, ar_stall_percent);
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

endmodule
