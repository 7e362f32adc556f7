// Frame store model behind the AXI4 read master of avs_fmc
module fmc_tb_axi_mem (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  timing,
    input  int          latency,
    input  logic [31:0] seed,
    input  logic        stray_enable,
    input  logic        stray_flood,
    input  logic        data_errors,

    input  logic        arvalid,
    output logic        arready,
    input  logic [31:0] araddr,
    input  logic [2:0]  arid,
    input  logic [7:0]  arlen,
    input  logic [2:0]  arsize,
    input  logic [1:0]  arburst,
    input  logic [3:0]  arcache,
    input  logic [2:0]  arprot,

    output logic        rvalid,
    input  logic        rready,
    output logic [63:0] rdata,
    output logic [2:0]  rid,
    output logic [1:0]  rresp,
    output logic        rlast,

    output int          outstanding,
    output int          stray_sent,
    output int          error_beats,
    output int          reads_done,
    output logic        failed
);

    localparam logic [1:0] TIMING_FIXED  = 2'd0;
    localparam logic [1:0] TIMING_STRESS = 2'd1;
    localparam logic [1:0] TIMING_HELD   = 2'd2;

    // per-ID read state
    logic        busy        [8];
    logic [31:0] read_addr   [8];
    logic        next_beat   [8];
    longint      ready_cycle [8];
    longint      idle_since  [8];

    // IDs in AR order, for the in-order timings
    logic [2:0]  order_queue [8];
    int          order_head;
    int          order_count;

    longint      cycle = 0;
    logic [31:0] random_state;
    logic        stray_on_bus;
    logic        ar_waiting;
    logic [54:0] ar_held;
    logic        ar_fired;
    int          hold_left;

    function automatic logic [7:0] store_byte(input logic [31:0] address);
        logic [31:0] h;
        h = address * 32'h9E37_79B1;
        return 8'((h >> 24) ^ (h >> 11));
    endfunction

    function automatic logic [63:0] store_word(input logic [31:0] address);
        logic [63:0] word;
        for (int k = 0; k < 8; k++) begin
            word[8 * k +: 8] = store_byte(address + 32'(k));
        end
        return word;
    endfunction

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    initial failed = 1'b0;

    task automatic fail(input string message);
        if (!failed) begin
            $display("BENCH FAIL axi: %s (cycle %0d)", message, cycle);
        end
        failed = 1'b1;
        $finish;
    endtask

    // Reads in flight are dropped on rst_n, as the fabric must do.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                busy[i]       <= 1'b0;
                next_beat[i]  <= 1'b0;
                idle_since[i] <= 0;
            end
            order_head   <= 0;
            order_count  <= 0;
            arready      <= 1'b0;
            rvalid       <= 1'b0;
            rdata        <= '0;
            rid          <= '0;
            rresp        <= '0;
            rlast        <= 1'b0;
            stray_on_bus <= 1'b0;
            ar_waiting   <= 1'b0;
            ar_fired     <= 1'b0;
            hold_left    <= 0;
            outstanding  <= 0;
            stray_sent   <= 0;
            error_beats  <= 0;
            reads_done   <= 0;
        end else begin
            logic        new_busy   [8];
            logic        new_beat   [8];
            int          new_head;
            int          new_count;
            int          candidates [8];
            int          candidate_count;
            int          pick;
            logic        present;
            logic        stray_next;

            for (int i = 0; i < 8; i++) begin
                new_busy[i] = busy[i];
                new_beat[i] = next_beat[i];
            end
            new_head  = order_head;
            new_count = order_count;

            // address channel rules
            if (ar_waiting && (!arvalid || ar_held != {araddr, arid, arlen, arsize, arburst, arcache, arprot})) begin
                fail("arvalid dropped or AR changed before arready");
            end
            ar_waiting <= arvalid && !arready;
            ar_held    <= {araddr, arid, arlen, arsize, arburst, arcache, arprot};
            ar_fired   <= arvalid && arready;

            if (arvalid && arready) begin
                if (arlen != 8'd1 || arsize != 3'd3 || arburst != 2'd1) begin
                    fail($sformatf("AR id %0d addr %h has len %0d size %0d burst %0d, expected 1, 3, 1",
                                   arid, araddr, arlen, arsize, arburst));
                end
                if (araddr[3:0] != 4'd0) begin
                    fail($sformatf("AR id %0d addr %h is not 16-byte aligned", arid, araddr));
                end
                if (arcache != 4'b0011 || arprot != 3'b000) begin
                    fail($sformatf("AR id %0d has arcache %b arprot %b", arid, arcache, arprot));
                end
                if (new_busy[arid]) begin
                    fail($sformatf("ARID %0d reused while its read is outstanding", arid));
                end
                new_busy[arid]     = 1'b1;
                new_beat[arid]     = 1'b0;
                read_addr[arid]   = araddr;
                ready_cycle[arid] = cycle + longint'(latency_of_read());
                if (timing != TIMING_STRESS) begin
                    order_queue[(order_head + order_count) % 8] = arid;
                    new_count++;
                end
            end

            // data channel transfer
            if (rvalid && rready) begin
                if (rresp != 2'b00) begin
                    error_beats <= error_beats + 1;
                end
                if (stray_on_bus) begin
                    stray_sent <= stray_sent + 1;
                end else begin
                    if (new_beat[rid]) begin
                        new_busy[rid]    = 1'b0;
                        idle_since[rid] <= cycle;
                        reads_done      <= reads_done + 1;
                        if (timing != TIMING_STRESS) begin
                            new_head = (new_head + 1) % 8;
                            new_count--;
                        end
                    end
                    new_beat[rid] = !new_beat[rid];
                end
            end

            // next beat
            present = 1'b0;
            stray_next = 1'b0;
            if (!rvalid || rready) begin
                stray_on_bus <= 1'b0;
                candidate_count = 0;
                if (timing == TIMING_STRESS) begin
                    for (int i = 0; i < 8; i++) begin
                        if (new_busy[i] && ready_cycle[i] <= cycle + 1) begin
                            candidates[candidate_count] = i;
                            candidate_count++;
                        end
                    end
                end else if (new_count > 0) begin
                    int head_id;
                    head_id = int'(order_queue[new_head]);
                    if (ready_cycle[head_id] <= cycle + 1) begin
                        candidates[0] = head_id;
                        candidate_count = 1;
                    end
                end

                // Stray beats use an ID idle for 16 cycles and block AR meanwhile,
                // so no read can be started on that ID under the beat. Some are
                // sent right after an AR handshake with the next AR waiting,
                // while the block holds misses whose reads are not yet sent.
                // A flood sends one in every cycle, with an error response.
                if (stray_flood || (stray_enable && (next_random() % 64 == 0
                                                     || (ar_fired && arvalid && next_random() % 2 == 0)))) begin
                    int idle_ids [8];
                    int idle_count;
                    idle_count = 0;
                    // busy as well, since idle_since of a read that ends at this
                    // edge still holds its old value
                    for (int i = 0; i < 8; i++) begin
                        if (!busy[i] && !new_busy[i] && cycle - idle_since[i] > 16 && !(arvalid && arid == 3'(i))) begin
                            idle_ids[idle_count] = i;
                            idle_count++;
                        end
                    end
                    if (idle_count > 0) begin
                        pick = idle_ids[next_random() % idle_count];
                        rvalid       <= 1'b1;
                        rid          <= 3'(pick);
                        rdata        <= {next_random(), next_random()};
                        rlast        <= next_random() % 2 == 0;
                        rresp        <= stray_flood ? 2'b10 : 2'b00;
                        stray_on_bus <= 1'b1;
                        stray_next = 1'b1;
                        present = 1'b1;
                    end
                end

                if (!present && candidate_count > 0 && (timing != TIMING_STRESS || next_random() % 4 != 0)) begin
                    pick = candidates[timing == TIMING_STRESS ? int'(next_random() % candidate_count) : 0];
                    rvalid  <= 1'b1;
                    rid     <= 3'(pick);
                    rdata   <= store_word(read_addr[pick] + (new_beat[pick] ? 32'd8 : 32'd0));
                    rlast   <= new_beat[pick];
                    rresp   <= error_response(read_addr[pick], new_beat[pick]);
                    present = 1'b1;
                end

                if (!present) begin
                    rvalid <= 1'b0;
                end
            end

            // address ready
            if ((stray_on_bus && !(rvalid && rready)) || stray_next) begin
                arready <= 1'b0;
            end else if (timing == TIMING_STRESS) begin
                arready <= next_random() % 8 < 5;
            end else if (timing == TIMING_HELD && hold_left > 0) begin
                arready   <= 1'b0;
                hold_left <= hold_left - 1;
            end else if (timing == TIMING_HELD && next_random() % 64 == 0) begin
                arready   <= 1'b0;
                hold_left <= 24 + int'(next_random() % 64);
            end else begin
                arready <= 1'b1;
            end

            for (int i = 0; i < 8; i++) begin
                busy[i]      <= new_busy[i];
                next_beat[i] <= new_beat[i];
            end
            order_head  <= new_head;
            order_count <= new_count;
            outstanding <= outstanding_of(new_busy);
        end
    end

    // With data errors on, one line in eight comes back with SLVERR on its
    // first beat and DECERR on its second. The beats are still data.
    function automatic logic [1:0] error_response(input logic [31:0] address, input logic beat);
        if (!data_errors || address[6:4] != 3'd5) begin
            return 2'b00;
        end
        return beat ? 2'b11 : 2'b10;
    endfunction

    function automatic int outstanding_of(input logic flags [8]);
        int count;
        count = 0;
        for (int i = 0; i < 8; i++) begin
            count += int'(flags[i]);
        end
        return count;
    endfunction

    // Stress latencies mix short and long reads so that IDs overtake each other.
    function automatic int latency_of_read();
        if (timing != TIMING_STRESS) begin
            return latency;
        end
        case (next_random() % 4)
            0:       return 1 + int'(next_random() % 4);
            1, 2:    return 8 + int'(next_random() % 24);
            default: return 30 + int'(next_random() % 90);
        endcase
    endfunction

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        random_state = 32'h1234_5678;
        wait (seed != 0);
        random_state = seed ^ 32'h5bd1_e995;
    end

endmodule
