// Unit testbench of the reference cache: probe, miss unit and read stage
`timescale 1ns / 1ps

module fmc_cache_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #5 clk = !clk;

    // Lookup side
    logic        lk_valid = 1'b0;
    logic        lk_ready;
    logic [31:4] lk_addr = '0;
    logic        lk_word = 1'b0;
    logic        lk_flat = 1'b0;
    logic        inv_req = 1'b0;
    logic        inv_done;
    logic        cache_idle;
    logic        pix_credit = 1'b1;
    logic        rd_issue;
    logic        rd_valid;
    logic [63:0] rd_data;

    // Probe to miss unit
    logic        miss_valid;
    logic        miss_ready;
    logic [31:4] miss_addr;
    logic [1:0]  miss_way;
    logic [7:0]  miss_set;
    logic [2:0]  miss_id;
    logic [7:0]  miss_busy;
    logic [63:0] miss_busy_set;
    logic [15:0] miss_busy_way;
    logic        fill_done;
    logic [2:0]  fill_id;

    // Probe to read stage
    logic        q_valid;
    logic [7:0]  q_set;
    logic [1:0]  q_way;
    logic        q_word;
    logic        q_wait;
    logic        q_flat;
    logic        q_pop;

    // Miss unit to read stage
    logic        fill_req;
    logic [1:0]  fill_req_way;
    logic        fill_full;
    logic        fill_grant;
    logic        fill_wr_valid;
    logic [1:0]  fill_wr_way;
    logic [8:0]  fill_wr_addr;
    logic [63:0] fill_wr_data;
    logic        stray_pulse;
    logic        axi_error_pulse;

    // AXI
    logic        arvalid;
    logic        arready = 1'b0;
    logic [31:0] araddr;
    logic [2:0]  arid;
    logic [7:0]  arlen;
    logic [2:0]  arsize;
    logic [1:0]  arburst;
    logic [3:0]  arcache;
    logic [2:0]  arprot;
    logic        rvalid = 1'b0;
    logic        rready;
    logic [63:0] rdata = '0;
    logic [2:0]  rid = '0;
    logic [1:0]  rresp = '0;
    logic        rlast = 1'b0;

    fmc_cache_probe u_probe (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .lk_valid      (lk_valid),
        .lk_ready      (lk_ready),
        .lk_addr       (lk_addr),
        .lk_word       (lk_word),
        .lk_flat       (lk_flat),
        .inv_req       (inv_req),
        .inv_done      (inv_done),
        .cache_idle    (cache_idle),
        .miss_valid    (miss_valid),
        .miss_ready    (miss_ready),
        .miss_addr     (miss_addr),
        .miss_way      (miss_way),
        .miss_set      (miss_set),
        .miss_id       (miss_id),
        .miss_busy     (miss_busy),
        .miss_busy_set (miss_busy_set),
        .miss_busy_way (miss_busy_way),
        .fill_done     (fill_done),
        .fill_id       (fill_id),
        .fill_wr_valid (fill_wr_valid),
        .fill_wr_way   (fill_wr_way),
        .fill_wr_set   (fill_wr_addr[8:1]),
        .q_valid       (q_valid),
        .q_set         (q_set),
        .q_way         (q_way),
        .q_word        (q_word),
        .q_wait        (q_wait),
        .q_flat        (q_flat),
        .q_pop         (q_pop)
    );

    fmc_cache_miss u_miss (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .miss_valid      (miss_valid),
        .miss_ready      (miss_ready),
        .miss_addr       (miss_addr),
        .miss_way        (miss_way),
        .miss_set        (miss_set),
        .miss_id         (miss_id),
        .miss_busy       (miss_busy),
        .miss_busy_set   (miss_busy_set),
        .miss_busy_way   (miss_busy_way),
        .m_axi_arvalid   (arvalid),
        .m_axi_arready   (arready),
        .m_axi_araddr    (araddr),
        .m_axi_arid      (arid),
        .m_axi_arlen     (arlen),
        .m_axi_arsize    (arsize),
        .m_axi_arburst   (arburst),
        .m_axi_arcache   (arcache),
        .m_axi_arprot    (arprot),
        .m_axi_rvalid    (rvalid),
        .m_axi_rready    (rready),
        .m_axi_rdata     (rdata),
        .m_axi_rid       (rid),
        .m_axi_rresp     (rresp),
        .m_axi_rlast     (rlast),
        .fill_req        (fill_req),
        .fill_req_way    (fill_req_way),
        .fill_full       (fill_full),
        .fill_grant      (fill_grant),
        .fill_wr_valid   (fill_wr_valid),
        .fill_wr_way     (fill_wr_way),
        .fill_wr_addr    (fill_wr_addr),
        .fill_wr_data    (fill_wr_data),
        .fill_done       (fill_done),
        .fill_id         (fill_id),
        .stray_pulse     (stray_pulse),
        .axi_error_pulse (axi_error_pulse)
    );

    fmc_cache_read u_read (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .q_valid       (q_valid),
        .q_set         (q_set),
        .q_way         (q_way),
        .q_word        (q_word),
        .q_wait        (q_wait),
        .q_flat        (q_flat),
        .q_pop         (q_pop),
        .pix_credit    (pix_credit),
        .rd_issue      (rd_issue),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .fill_req      (fill_req),
        .fill_req_way  (fill_req_way),
        .fill_full     (fill_full),
        .fill_grant    (fill_grant),
        .fill_wr_valid (fill_wr_valid),
        .fill_wr_way   (fill_wr_way),
        .fill_wr_addr  (fill_wr_addr),
        .fill_wr_data  (fill_wr_data)
    );

    // Frame store content: a fixed hash of the byte address
    function automatic logic [7:0] store_byte(input logic [31:0] address);
        logic [31:0] h;
        h = address * 32'h9E37_79B1;
        return 8'((h >> 24) ^ (h >> 11));
    endfunction

    function automatic logic [63:0] store_word(input logic [31:0] address);
        logic [63:0] word;
        for (int b = 0; b < 8; b++) begin
            word[8 * b +: 8] = store_byte(address + 32'(b));
        end
        return word;
    endfunction

    // Checks and counters
    int errors = 0;
    int cycle = 0;
    int lookups = 0;
    int words = 0;
    int strays = 0;
    int latency_checks = 0;
    int ar_count = 0;
    logic on_wire = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // Behavioural AXI memory: random latency, reordering and interleaving.
    // The fabric resets its port with rst_n and drops the reads in flight.
    // Every bench output changes 1 ns after the clock edge, because Verilator
    // would otherwise let the gated-clock registers see the new value.
    typedef struct {
        logic [2:0]  id;
        logic [31:0] address;
        int          due;
        int          beat;
    } read_t;

    read_t reads[$];
    logic [7:0] outstanding_ids = 8'd0;
    int max_latency = 30;
    int arready_percent = 80;
    int burst_percent = 0;

    always @(posedge clk) begin
        if (rvalid && rready) begin
            if (!rst_n) begin
                fail("beat accepted in reset");
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads.delete();
            outstanding_ids <= 8'd0;
            arready <= #1 1'b0;
        end else begin
            if (arvalid && arready) begin
                read_t request;
                if (outstanding_ids[arid]) begin
                    fail($sformatf("ARID %0d reused while outstanding", arid));
                end
                if (arlen != 8'd1 || arsize != 3'd3 || arburst != 2'b01 || arcache != 4'b0011 || arprot != 3'b000 || araddr[3:0] != 4'd0) begin
                    fail("AR attributes");
                end
                request.id = arid;
                request.address = araddr;
                request.due = cycle + 1 + int'($urandom_range(0, max_latency));
                request.beat = 0;
                reads.push_back(request);
                outstanding_ids[arid] <= 1'b1;
                ar_count++;
            end
            arready <= #1 ($urandom_range(0, 99) < arready_percent);
        end
    end

    // R channel driver. A beat on the wire stays on the wire through a core
    // reset, so it can still arrive afterwards as a stray beat.
    int current = -1;

    always @(posedge clk) begin
        if (rvalid && rready) begin
            rvalid <= #1 1'b0;
            if (current >= 0 && current < reads.size()) begin
                reads[current].beat++;
                if (reads[current].beat == 2) begin
                    outstanding_ids[reads[current].id] <= 1'b0;
                    reads.delete(current);
                end
            end
            current = -1;
        end
        if (!rvalid || (rvalid && rready)) begin
            int ready_count;
            int pick;
            ready_count = 0;
            foreach (reads[i]) begin
                if (reads[i].due <= cycle) begin
                    ready_count++;
                end
            end
            if (ready_count > 0 && rst_n && $urandom_range(0, 99) < 70 + burst_percent) begin
                pick = int'($urandom_range(0, 32'(ready_count - 1)));
                foreach (reads[i]) begin
                    if (reads[i].due <= cycle) begin
                        if (pick == 0) begin
                            current = i;
                        end
                        pick--;
                    end
                end
                rvalid <= #1 1'b1;
                rid <= #1 reads[current].id;
                rdata <= #1 store_word(reads[current].address + 32'(8 * reads[current].beat));
                rresp <= #1 2'b00;
                rlast <= #1 (reads[current].beat == 1);
            end
        end
    end

    // Inject a beat that no register waits for
    task automatic inject_stray(input logic [2:0] id);
        @(negedge clk);
        wait (!rvalid);
        @(negedge clk);
        rvalid = 1'b1;
        rid = id;
        rdata = 64'hdead_beef_0bad_f00d;
        rresp = 2'b00;
        rlast = 1'b0;
        current = -1;
        do begin
            @(posedge clk);
        end while (!rready);
        #1;
        rvalid = 1'b0;
    endtask

    always @(posedge clk) begin
        if (rst_n && stray_pulse) begin
            strays++;
        end
        if (rst_n && axi_error_pulse) begin
            fail("AXI error pulse without an error response");
        end
    end

    // Scoreboard: every word in lookup order, with its acceptance cycle
    typedef struct {
        logic [31:4] addr;
        logic        word;
        logic        flat;
        int          accepted;
        int          latency;
    } lookup_t;

    lookup_t expected[$];
    int required_latency = -1;

    always @(posedge clk) begin
        if (rst_n && lk_valid && lk_ready) begin
            lookup_t entry;
            entry.addr = lk_addr;
            entry.word = lk_word;
            entry.flat = lk_flat;
            entry.accepted = cycle;
            entry.latency = required_latency;
            expected.push_back(entry);
            lookups++;
        end
        if (rst_n && rd_valid) begin
            if (expected.size() == 0) begin
                fail("read word without a lookup");
            end else begin
                lookup_t entry;
                logic [63:0] want;
                int latency;
                entry = expected.pop_front();
                want = entry.flat ? 64'h8080_8080_8080_8080 : store_word({entry.addr, 4'h0} + (entry.word ? 32'd8 : 32'd0));
                if (rd_data !== want) begin
                    fail($sformatf("line %07h word %0d: got %016h, want %016h", entry.addr, entry.word, rd_data, want));
                end
                // From the edge that registers the lookup to the edge at
                // which fmc_align would register the word (E4)
                latency = cycle - entry.accepted;
                if (latency < 8) begin
                    fail($sformatf("latency %0d under 8", latency));
                end
                if (entry.latency > 0) begin
                    latency_checks++;
                    if (latency != entry.latency) begin
                        fail($sformatf("hit latency %0d, want %0d", latency, entry.latency));
                    end
                end
                if (entry.latency == 0 && latency <= 8) begin
                    fail("lookup hit a line that must miss");
                end
                words++;
            end
        end
    end

    // Lookup driver
    task automatic lookup(input logic [31:4] addr, input logic word, input logic flat);
        lk_valid <= #1 1'b1;
        lk_addr <= #1 addr;
        lk_word <= #1 word;
        lk_flat <= #1 flat;
        do begin
            @(posedge clk);
        end while (!lk_ready);
        lk_valid <= #1 1'b0;
    endtask

    task automatic drain();
        int limit;
        limit = 0;
        while (!(cache_idle && expected.size() == 0) && limit < 20000) begin
            @(posedge clk);
            limit++;
        end
        if (limit == 20000) begin
            fail("cache does not drain");
        end
        repeat (4) @(posedge clk);
    endtask

    task automatic invalidate();
        inv_req <= #1 1'b1;
        do begin
            @(posedge clk);
        end while (!inv_done);
        inv_req <= #1 1'b0;
        @(posedge clk);
    endtask

    task automatic wait_ready();
        int limit;
        limit = 0;
        while (!lk_ready && limit < 1000) begin
            @(posedge clk);
            limit++;
        end
        if (!lk_ready) begin
            fail("lk_ready stays low after reset");
        end
    endtask

    // Line with the given set and a tag that varies bits 19:12 only
    function automatic logic [31:4] line_of(input int set, input int tag);
        logic [7:0] tag_low;
        tag_low = 8'(tag);
        return {12'h2A5, tag_low, 8'(set) ^ tag_low ^ 8'hA5 ^ 8'h02};
    endfunction

    // pix_credit follows the output side, independent of the lookups
    int credit_percent = 100;

    always @(posedge clk) begin
        pix_credit <= #1 ($urandom_range(0, 99) < credit_percent);
    end

    // Random lookups over a few sets and more tags than ways
    task automatic random_traffic(input int count, input int sets, input int tags, input int percent);
        credit_percent = percent;
        for (int n = 0; n < count; n++) begin
            if ($urandom_range(0, 99) < 10) begin
                @(posedge clk);
            end else begin
                lookup(line_of(int'($urandom_range(0, 32'(sets - 1))), int'($urandom_range(0, 32'(tags - 1)))),
                       1'($urandom_range(0, 1)), ($urandom_range(0, 99) < 3));
            end
        end
        credit_percent = 100;
    endtask

    // Hit latency: one lookup into an idle cache on a present line
    task automatic express_hit(input logic [31:4] addr, input logic word);
        credit_percent = 100;
        drain();
        required_latency = 8;
        lookup(addr, word, 1'b0);
        required_latency = -1;
        drain();
    endtask

    // One lookup into an idle cache on a line that must miss
    task automatic express_miss(input logic [31:4] addr, input logic word);
        drain();
        required_latency = 0;
        lookup(addr, word, 1'b0);
        required_latency = -1;
        drain();
    endtask

    initial begin
        repeat (5) @(posedge clk);
        rst_n <= #1 1'b1;
        wait_ready();

        // Murphi counterexample: one line twice in consecutive cycles, then
        // two lines of one set, into an empty cache. Both must stay present.
        invalidate();
        lookup(line_of(3, 1), 1'b0, 1'b0);
        lookup(line_of(3, 1), 1'b1, 1'b0);
        drain();
        lookup(line_of(7, 1), 1'b0, 1'b0);
        lookup(line_of(7, 2), 1'b0, 1'b0);
        lookup(line_of(7, 3), 1'b1, 1'b0);
        lookup(line_of(7, 4), 1'b1, 1'b0);
        drain();
        express_hit(line_of(3, 1), 1'b1);
        express_hit(line_of(7, 1), 1'b1);
        express_hit(line_of(7, 2), 1'b0);
        express_hit(line_of(7, 3), 1'b0);
        express_hit(line_of(7, 4), 1'b1);

        // Random traffic with colliding sets
        $display("phase random at cycle %0d", cycle);
        random_traffic(4000, 2, 6, 90);
        drain();
        random_traffic(4000, 4, 8, 60);
        drain();

        // Back-to-back beats into a way that is being read
        $display("phase back-to-back at cycle %0d", cycle);
        burst_percent = 30;
        max_latency = 4;
        random_traffic(3000, 1, 6, 100);
        drain();
        burst_percent = 0;
        max_latency = 30;

        // Invalidation: lines must miss again and still read right
        $display("phase invalidation at cycle %0d", cycle);
        lookup(line_of(0, 0), 1'b0, 1'b0);
        express_hit(line_of(0, 0), 1'b0);
        invalidate();
        express_miss(line_of(0, 0), 1'b0);
        express_hit(line_of(0, 0), 1'b1);
        random_traffic(500, 2, 6, 90);
        drain();

        // Core reset with misses in flight, then a beat on the wire
        $display("phase core reset at cycle %0d", cycle);
        max_latency = 60;
        fork
            random_traffic(400, 4, 8, 90);
        join_none
        repeat (200) @(posedge clk);
        rst_n <= #1 1'b0;
        disable fork;
        lk_valid <= #1 1'b0;
        credit_percent = 100;
        repeat (3) @(posedge clk);
        on_wire = rvalid;
        expected.delete();
        rst_n <= #1 1'b1;
        max_latency = 30;
        inject_stray(3'd5);
        wait_ready();
        repeat (4) @(posedge clk);
        if (strays != 1 + int'(on_wire)) begin
            fail($sformatf("%0d stray beats counted, want %0d", strays, 1 + int'(on_wire)));
        end
        express_miss(line_of(2, 2), 1'b0);
        express_hit(line_of(2, 2), 1'b0);
        random_traffic(1000, 2, 6, 90);
        drain();

        $display("lookups %0d, words %0d, AR %0d, stray beats %0d, hit latency checks %0d", lookups, words, ar_count, strays, latency_checks);
        if (errors == 0 && words > 10000 && latency_checks >= 7) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "unit bench failed");
        end
    end

    initial begin
        #10_000_000;
        $display("UNIT FAIL (time-out)");
        $fatal(1, "unit bench timed out");
    end

endmodule
