// Tag probe of the reference cache. Lookups wait in a four-entry FIFO, read
// both tag words of their set, and at the compare either hit or allocate a
// way and a miss register, then enter the lookup queue in order. A probe that
// cannot complete (queue full, no free miss register, every way of its set in
// use) replays from its own tag read, and the probes behind it read again.
// A tag write takes the tag port first, so the tag read waits that cycle.
// The ways in use in the set are gathered during the tag read, and the
// compare only folds in the changes of the edge between.
module fmc_cache_probe #(
    parameter int QUEUE_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        lk_valid,
    output logic        lk_ready,
    input  logic [31:4] lk_addr,
    input  logic        lk_word,
    input  logic        lk_flat,

    input  logic        inv_req,
    output logic        inv_done,
    output logic        cache_idle,

    output logic        miss_valid,
    input  logic        miss_ready,
    output logic [31:4] miss_addr,
    output logic [1:0]  miss_way,
    output logic [7:0]  miss_set,
    input  logic [2:0]  miss_id,
    input  logic [7:0]  miss_busy,
    input  logic [63:0] miss_busy_set,
    input  logic [15:0] miss_busy_way,

    input  logic        fill_done,
    input  logic [2:0]  fill_id,
    input  logic        fill_wr_valid,
    input  logic [1:0]  fill_wr_way,
    input  logic [7:0]  fill_wr_set,

    output logic        q_valid,
    output logic [7:0]  q_set,
    output logic [1:0]  q_way,
    output logic        q_word,
    output logic        q_wait,
    output logic        q_flat,
    input  logic        q_pop
);

    localparam int FIFO_DEPTH = 4;
    localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

    // Lookup FIFO
    logic [19:0] fifo_tag [FIFO_DEPTH];
    logic [7:0]  fifo_set [FIFO_DEPTH];
    logic        fifo_word [FIFO_DEPTH];
    logic        fifo_flat [FIFO_DEPTH];
    logic [1:0]  fifo_head;
    logic [1:0]  fifo_tail;
    logic [2:0]  fifo_count;
    logic [1:0]  fifo_next_read;
    logic [2:0]  fifo_unread;

    // Tag read in flight and tag data
    logic        read_valid;
    logic [1:0]  read_ptr;
    logic [7:0]  read_set;
    logic        tagdata_valid;
    logic [47:0] tagdata [2];
    logic [47:0] tag_dout [2];

    // Probe register, the FIFO entry whose tag data is in tagdata
    logic [19:0] probe_tag;
    logic [7:0]  probe_set;
    logic        probe_word;
    logic        probe_flat;

    // Ways in use, gathered during the tag read
    logic [3:0]  used_rest;
    logic [3:0]  used_head;
    logic [3:0]  used_pushed;
    logic [7:0]  miss_match;
    logic        dec_same;
    logic        last_same;
    logic        head_popped;

    // Decision register
    logic        dec_valid;
    logic        dec_flat;
    logic [7:0]  dec_set;
    logic [1:0]  dec_way;
    logic        dec_word;
    logic        dec_wait;
    logic [2:0]  dec_id;
    logic        dec_write;
    logic [1:0]  dec_mask;
    logic [47:0] dec_wdata [2];

    // Last tag write
    logic        last_valid;
    logic [7:0]  last_set;
    logic [1:0]  last_mask;
    logic [47:0] last_wdata [2];

    // Lookup queue
    logic [7:0]  queue_set [QUEUE_DEPTH];
    logic [1:0]  queue_way [QUEUE_DEPTH];
    logic        queue_word [QUEUE_DEPTH];
    logic [2:0]  queue_id [QUEUE_DEPTH];
    logic        queue_flat [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] queue_used;
    logic [QUEUE_DEPTH-1:0] queue_wait;
    logic [QUEUE_BITS-1:0]  queue_head;
    logic [QUEUE_BITS-1:0]  queue_tail;
    logic [QUEUE_BITS:0]    queue_count;

    // Invalidation
    typedef enum logic [1:0] {
        INV_IDLE,
        INV_CLEAR,
        INV_DONE
    } inv_state_t;

    inv_state_t  inv_state;
    logic        inv_requested;
    logic [7:0]  inv_set;
    logic        inv_active;

    // Lookup acceptance
    logic        lk_fire;
    logic [7:0]  lk_set;

    assign inv_active = (inv_state == INV_CLEAR);
    assign lk_ready = (fifo_count < 3'(FIFO_DEPTH)) && !inv_active;
    assign lk_fire = lk_valid && lk_ready;
    assign lk_set = lk_addr[11:4] ^ lk_addr[19:12] ^ lk_addr[27:20] ^ {4'b0, lk_addr[31:28]};

    // Gather during the tag read. The queue head is kept apart, since it may
    // be popped at the edge that ends the read, and the decision register is
    // the entry that the queue takes at that edge.
    logic [QUEUE_DEPTH-1:0] entry_match;
    logic [3:0]             gather_rest;
    logic [3:0]             gather_head;
    logic [3:0]             gather_pushed;
    logic [7:0]             gather_miss;

    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            entry_match[i] = queue_used[i] && !queue_flat[i] && queue_set[i] == read_set;
        end
        for (int w = 0; w < 4; w++) begin
            gather_rest[w] = 1'b0;
            gather_head[w] = 1'b0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (entry_match[i] && queue_way[i] == 2'(w)) begin
                    if (queue_head == QUEUE_BITS'(i)) begin
                        gather_head[w] = 1'b1;
                    end else begin
                        gather_rest[w] = 1'b1;
                    end
                end
            end
            gather_pushed[w] = dec_valid && !dec_flat && dec_set == read_set && dec_way == 2'(w);
        end
        for (int m = 0; m < 8; m++) begin
            gather_miss[m] = miss_busy[m] && miss_busy_set[8 * m +: 8] == read_set;
        end
    end

    // Compare stage signals
    logic [1:0]  dec_select;
    logic [1:0]  last_select;
    logic [47:0] view [2];
    logic [3:0]  way_valid;
    logic [3:0]  way_hit;
    logic [3:0]  data_hit;
    logic [3:0]  last_hit;
    logic [3:0]  dec_hit;
    logic [3:0]  way_used;
    logic [3:0]  miss_used;
    logic [3:0]  dec_used;
    logic [1:0]  hit_way;
    logic        hit;
    logic        hit_wait;
    logic [2:0]  hit_id;
    logic        invalid_found;
    logic [1:0]  invalid_way;
    logic [1:0]  pointer_way;
    logic        victim_found;
    logic [1:0]  victim;
    logic [1:0]  pointer;
    logic        queue_room;
    logic        complete;
    logic        replay;
    logic        allocate;
    logic [47:0] alloc_wdata [2];
    logic [1:0]  alloc_mask;
    logic [7:0]  line_low;

    // Same-set bypass: the decision register holds the write that lands at
    // this edge and the last-write register the one of the edge before. Both
    // came after this probe's tag read, so the newer one wins. Their set
    // compares were made during the tag read.
    always_comb begin
        for (int t = 0; t < 2; t++) begin
            dec_select[t] = dec_valid && dec_write && dec_same && dec_mask[t];
            last_select[t] = last_valid && last_same && last_mask[t];
            view[t] = tagdata[t];
            if (last_select[t]) begin
                view[t] = last_wdata[t];
            end
            if (dec_select[t]) begin
                view[t] = dec_wdata[t];
            end
        end
    end

    // Compare each source on its own and select the result, which keeps the
    // bypass out of the tag compare.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_valid[w] = view[w / 2][24 * (w % 2) + 23];
            data_hit[w] = tagdata[w / 2][24 * (w % 2) + 23] && (tagdata[w / 2][24 * (w % 2) +: 20] == probe_tag);
            last_hit[w] = last_wdata[w / 2][24 * (w % 2) + 23] && (last_wdata[w / 2][24 * (w % 2) +: 20] == probe_tag);
            dec_hit[w] = dec_wdata[w / 2][24 * (w % 2) + 23] && (dec_wdata[w / 2][24 * (w % 2) +: 20] == probe_tag);
            if (dec_select[w / 2]) begin
                way_hit[w] = dec_hit[w];
            end else if (last_select[w / 2]) begin
                way_hit[w] = last_hit[w];
            end else begin
                way_hit[w] = data_hit[w];
            end
        end
    end

    always_comb begin
        hit = 1'b0;
        hit_way = 2'd0;
        for (int w = 0; w < 4; w++) begin
            if (way_hit[w]) begin
                hit = 1'b1;
                hit_way = 2'(w);
            end
        end
    end

    // Ways in use: the gathered queue entries less a popped head, the entry
    // pushed at the last edge, the misses still busy and the decision register.
    // A miss allocated at the last edge is the decision register's own.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            miss_used[w] = 1'b0;
            for (int m = 0; m < 8; m++) begin
                if (miss_match[m] && miss_busy[m] && miss_busy_way[2 * m +: 2] == 2'(w)) begin
                    miss_used[w] = 1'b1;
                end
            end
            dec_used[w] = dec_valid && !dec_flat && dec_same && dec_way == 2'(w);
            way_used[w] = used_rest[w] || (used_head[w] && !head_popped) || used_pushed[w] || miss_used[w] || dec_used[w];
        end
    end

    // Wait on the miss that still fills the hit way, unless it completes now
    always_comb begin
        hit_wait = 1'b0;
        hit_id = 3'd0;
        for (int m = 0; m < 8; m++) begin
            if (miss_match[m] && miss_busy[m] && miss_busy_way[2 * m +: 2] == hit_way) begin
                if (!(fill_done && fill_id == 3'(m))) begin
                    hit_wait = 1'b1;
                end
                hit_id = 3'(m);
            end
        end
        if (dec_valid && dec_write && dec_same && dec_way == hit_way) begin
            hit_wait = 1'b1;
            hit_id = dec_id;
        end
    end

    // Victim: first invalid way, else the first free way from the set's own
    // pointer. The pointer sits in the spare bits 21:20 of way 0's field, so
    // each set replaces its ways in allocation order and a line just filled
    // is the last one of its set to go.
    assign pointer = view[0][21:20];

    always_comb begin
        invalid_found = 1'b0;
        invalid_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (!way_valid[w]) begin
                invalid_found = 1'b1;
                invalid_way = 2'(w);
            end
        end
    end

    always_comb begin
        pointer_way = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (!way_used[2'(pointer + 2'(k))]) begin
                pointer_way = 2'(pointer + 2'(k));
            end
        end
    end

    assign victim_found = invalid_found || (way_used != 4'hf);
    assign victim = invalid_found ? invalid_way : pointer_way;

    assign queue_room = (queue_count + (QUEUE_BITS + 1)'(dec_valid)) < (QUEUE_BITS + 1)'(QUEUE_DEPTH);
    assign allocate = tagdata_valid && !probe_flat && !hit && victim_found && miss_ready && queue_room;
    assign complete = tagdata_valid && queue_room && (probe_flat || hit || (victim_found && miss_ready));
    assign replay = tagdata_valid && !complete;

    // An allocation writes the victim's macro with the new tag, and macro 0
    // also with the set's next pointer. The way is decoded by a case, not by
    // a variable index into the word array: the synthesis front end read the
    // indexed form differently from the simulator.
    always_comb begin
        alloc_wdata[0] = view[0];
        alloc_wdata[1] = view[1];
        case (victim)
            2'd0: alloc_wdata[0][23:0] = {1'b1, 3'b000, probe_tag};
            2'd1: alloc_wdata[0][47:24] = {1'b1, 3'b000, probe_tag};
            2'd2: alloc_wdata[1][23:0] = {1'b1, 3'b000, probe_tag};
            default: alloc_wdata[1][47:24] = {1'b1, 3'b000, probe_tag};
        endcase
        alloc_wdata[0][21:20] = victim + 2'd1;
        alloc_mask = {victim[1], 1'b1};
    end

    // Miss hand-off
    assign line_low = probe_set ^ probe_tag[7:0] ^ probe_tag[15:8] ^ {4'b0, probe_tag[19:16]};
    assign miss_valid = allocate;
    assign miss_addr = {probe_tag, line_low};
    assign miss_way = victim;
    assign miss_set = probe_set;

    // Tag macros
    logic        tag_read;
    logic [1:0]  tag_enable;
    logic [1:0]  tag_write;
    logic [7:0]  tag_addr;
    logic [47:0] tag_wdata [2];

    assign tag_read = (fifo_unread != 3'd0) && !(dec_valid && dec_write) && !inv_active;

    always_comb begin
        tag_enable = 2'b00;
        tag_write = 2'b00;
        tag_addr = fifo_set[fifo_next_read];
        tag_wdata[0] = dec_wdata[0];
        tag_wdata[1] = dec_wdata[1];
        if (inv_active) begin
            tag_enable = 2'b11;
            tag_write = 2'b11;
            tag_addr = inv_set;
            tag_wdata[0] = 48'd0;
            tag_wdata[1] = 48'd0;
        end else if (dec_valid && dec_write) begin
            tag_enable = dec_mask;
            tag_write = dec_mask;
            tag_addr = dec_set;
        end else if (tag_read) begin
            tag_enable = 2'b11;
        end
    end

    for (genvar t = 0; t < 2; t++) begin : g_tag
        fmc_sram_256x48 u_tag (
            .clk    (clk),
            .enable (tag_enable[t]),
            .write  (tag_write[t]),
            .addr   (tag_addr),
            .wdata  (tag_wdata[t]),
            .rdata  (tag_dout[t])
        );
    end

    // FIFO entries
    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
        logic entry_clk;

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (lk_fire && fifo_tail == 2'(e)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        logic [19:0] tag_q;
        logic [7:0]  set_q;
        logic        word_q;
        logic        flat_q;

        always_ff @(posedge entry_clk) begin
            tag_q <= lk_addr[31:12];
            set_q <= lk_set;
            word_q <= lk_word;
            flat_q <= lk_flat;
        end

        assign fifo_tag[e] = tag_q;
        assign fifo_set[e] = set_q;
        assign fifo_word[e] = word_q;
        assign fifo_flat[e] = flat_q;
    end

    // FIFO pointers and tag read tracking. The read pointer is kept as an
    // entry index with a count of entries not yet read, so a replay only
    // selects the head and the compare result is not in an adder.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
            fifo_count <= 3'd0;
            fifo_next_read <= 2'd0;
            fifo_unread <= 3'd0;
            read_valid <= 1'b0;
            read_ptr <= 2'd0;
            tagdata_valid <= 1'b0;
        end else begin
            if (lk_fire) begin
                fifo_tail <= fifo_tail + 2'd1;
            end
            if (complete) begin
                fifo_head <= fifo_head + 2'd1;
                fifo_count <= fifo_count + 3'(lk_fire) - 3'd1;
            end else begin
                fifo_count <= fifo_count + 3'(lk_fire);
            end

            if (replay) begin
                fifo_next_read <= fifo_head;
                fifo_unread <= fifo_count + 3'(lk_fire);
                read_valid <= 1'b0;
            end else begin
                fifo_next_read <= fifo_next_read + 2'(tag_read);
                fifo_unread <= fifo_unread + 3'(lk_fire) - 3'(tag_read);
                read_valid <= tag_read;
                read_ptr <= fifo_next_read;
            end

            // Reads leave in FIFO order, so the data of a read that survives
            // the compare always belongs to the next head (tag_data_order).
            tagdata_valid <= read_valid && !replay;
        end
    end

    // Set of the tag read, for the gather
    always_ff @(posedge clk) begin
        if (tag_read) begin
            read_set <= fifo_set[fifo_next_read];
        end
    end

    // Tag data straight from the macros, with the probe register and the
    // ways in use gathered beside the read
    logic tagdata_clk;

    fmc_clock_gate u_tagdata_gate (
        .clk     (clk),
        .enable  (read_valid),
        .scan_en (scan_en),
        .gclk    (tagdata_clk)
    );

    always_ff @(posedge tagdata_clk) begin
        tagdata[0] <= tag_dout[0];
        tagdata[1] <= tag_dout[1];
        probe_tag <= fifo_tag[read_ptr];
        probe_set <= read_set;
        probe_word <= fifo_word[read_ptr];
        probe_flat <= fifo_flat[read_ptr];
        used_rest <= gather_rest;
        used_head <= gather_head;
        used_pushed <= gather_pushed;
        miss_match <= gather_miss;
        dec_same <= (probe_set == read_set);
        last_same <= (dec_set == read_set);
        head_popped <= q_pop;
    end

    // Decision register
    logic dec_clk;

    fmc_clock_gate u_dec_gate (
        .clk     (clk),
        .enable  (tagdata_valid),
        .scan_en (scan_en),
        .gclk    (dec_clk)
    );

    always_ff @(posedge dec_clk) begin
        dec_flat <= probe_flat;
        dec_set <= probe_set;
        dec_way <= hit ? hit_way : victim;
        dec_word <= probe_word;
        dec_wait <= hit ? hit_wait : 1'b1;
        dec_id <= hit ? hit_id : miss_id;
        dec_write <= allocate;
        dec_mask <= alloc_mask;
        dec_wdata[0] <= alloc_wdata[0];
        dec_wdata[1] <= alloc_wdata[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            last_valid <= 1'b0;
        end else begin
            dec_valid <= complete;
            last_valid <= dec_valid && dec_write;
        end
    end

    // Last tag write
    logic last_clk;

    fmc_clock_gate u_last_gate (
        .clk     (clk),
        .enable  (dec_valid && dec_write),
        .scan_en (scan_en),
        .gclk    (last_clk)
    );

    always_ff @(posedge last_clk) begin
        last_set <= dec_set;
        last_mask <= dec_mask;
        last_wdata[0] <= dec_wdata[0];
        last_wdata[1] <= dec_wdata[1];
    end

    // Lookup queue entries
    logic push;
    logic push_wait;

    assign push = dec_valid;
    assign push_wait = dec_wait && !dec_flat && !(fill_done && fill_id == dec_id);

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
        logic entry_clk;

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (push && queue_tail == QUEUE_BITS'(e)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        logic [7:0] set_q;
        logic [1:0] way_q;
        logic       word_q;
        logic [2:0] id_q;
        logic       flat_q;
        logic       used_q;
        logic       wait_q;

        always_ff @(posedge entry_clk) begin
            set_q <= dec_set;
            way_q <= dec_way;
            word_q <= dec_word;
            id_q <= dec_id;
            flat_q <= dec_flat;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                used_q <= 1'b0;
                wait_q <= 1'b0;
            end else if (push && queue_tail == QUEUE_BITS'(e)) begin
                used_q <= 1'b1;
                wait_q <= push_wait;
            end else begin
                if (q_pop && queue_head == QUEUE_BITS'(e)) begin
                    used_q <= 1'b0;
                end
                if (fill_done && id_q == fill_id) begin
                    wait_q <= 1'b0;
                end
            end
        end

        assign queue_set[e] = set_q;
        assign queue_way[e] = way_q;
        assign queue_word[e] = word_q;
        assign queue_id[e] = id_q;
        assign queue_flat[e] = flat_q;
        assign queue_used[e] = used_q;
        assign queue_wait[e] = wait_q;
    end

    // Queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 1'b1;
            end
            if (q_pop) begin
                queue_head <= queue_head + 1'b1;
            end
            queue_count <= queue_count + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(q_pop);
        end
    end

    // Queue head, kept in its own registers so that the read stage and the
    // data macro enables see no queue mux. The next head is this entry or
    // the one behind it, chosen by q_pop last, unless the decision register
    // is pushed into that slot.
    logic [QUEUE_BITS-1:0] queue_second;
    logic       push_front;
    logic       push_second;
    logic       front_valid;
    logic [7:0] front_set;
    logic [1:0] front_way;
    logic       front_word;
    logic       front_wait;
    logic [2:0] front_id;
    logic       front_flat;

    assign queue_second = queue_head + 1'b1;
    assign push_front = push && queue_tail == queue_head;
    assign push_second = push && queue_tail == queue_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_valid <= 1'b0;
            front_wait <= 1'b0;
        end else if (q_pop ? push_second : push_front) begin
            front_valid <= 1'b1;
            front_wait <= push_wait;
        end else if (q_pop) begin
            front_valid <= queue_used[queue_second];
            front_wait <= queue_wait[queue_second] && !(fill_done && queue_id[queue_second] == fill_id);
        end else if (fill_done && front_id == fill_id) begin
            front_wait <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (q_pop ? push_second : push_front) begin
            front_set <= dec_set;
            front_way <= dec_way;
            front_word <= dec_word;
            front_id <= dec_id;
            front_flat <= dec_flat;
        end else if (q_pop) begin
            front_set <= queue_set[queue_second];
            front_way <= queue_way[queue_second];
            front_word <= queue_word[queue_second];
            front_id <= queue_id[queue_second];
            front_flat <= queue_flat[queue_second];
        end
    end

    assign q_valid = front_valid;
    assign q_set = front_set;
    assign q_way = front_way;
    assign q_word = front_word;
    assign q_wait = front_wait;
    assign q_flat = front_flat;

    // Invalidation. The macros keep their content through a core reset and
    // start unknown at power-up, so the tags are also cleared after reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inv_state <= INV_CLEAR;
            inv_requested <= 1'b0;
            inv_set <= 8'd0;
        end else begin
            case (inv_state)
                INV_IDLE: begin
                    if (inv_req && cache_idle) begin
                        inv_state <= INV_CLEAR;
                        inv_requested <= 1'b1;
                    end
                end
                INV_CLEAR: begin
                    inv_set <= inv_set + 8'd1;
                    if (inv_set == 8'hff) begin
                        inv_state <= inv_requested ? INV_DONE : INV_IDLE;
                    end
                end
                default: begin
                    inv_state <= INV_IDLE;
                    inv_requested <= 1'b0;
                end
            endcase
        end
    end

    assign inv_done = (inv_state == INV_DONE);
    assign cache_idle = (fifo_count == 3'd0) && !dec_valid && (queue_count == '0) && (miss_busy == 8'd0);

    // Assertions
    logic [4:0] express;
    logic [QUEUE_DEPTH-1:0] fill_under_lookup;
    logic [3:0] direct_used;
    logic       direct_wait;

    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            fill_under_lookup[i] = fill_wr_valid && queue_used[i] && !queue_flat[i] && queue_set[i] == fill_wr_set && queue_way[i] == fill_wr_way && !(queue_wait[i] && queue_id[i] == fill_id);
        end
    end

    // Ways in use and the hit's wait, taken directly from this cycle's tables
    always_comb begin
        direct_wait = 1'b0;
        for (int w = 0; w < 4; w++) begin
            direct_used[w] = dec_valid && !dec_flat && dec_set == probe_set && dec_way == 2'(w);
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (queue_used[i] && !queue_flat[i] && queue_set[i] == probe_set && queue_way[i] == 2'(w)) begin
                    direct_used[w] = 1'b1;
                end
            end
        end
        for (int m = 0; m < 8; m++) begin
            if (miss_busy[m] && miss_busy_set[8 * m +: 8] == probe_set) begin
                direct_used[miss_busy_way[2 * m +: 2]] = 1'b1;
                if (miss_busy_way[2 * m +: 2] == hit_way && !(fill_done && fill_id == 3'(m))) begin
                    direct_wait = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            express <= 5'd0;
        end else begin
            express <= {express[3:0], lk_fire && cache_idle && !inv_req};

            // A lookup registered at cycle t into an idle cache heads the queue at t+4
            express_head: assert (!express[4] || (queue_count == (QUEUE_BITS + 1)'(1) && q_valid));
            tag_data_order: assert (!(read_valid && !replay) || read_ptr == fifo_head + 2'(complete));
            read_set_held: assert (!read_valid || read_set == fifo_set[read_ptr]);
            probe_is_head: assert (!tagdata_valid || (probe_set == fifo_set[fifo_head] && probe_tag == fifo_tag[fifo_head]));
            queue_overflow: assert (!push || queue_count < (QUEUE_BITS + 1)'(QUEUE_DEPTH) || q_pop);
            front_is_head: assert (q_valid == queue_used[queue_head] && (!q_valid || (q_set == queue_set[queue_head] && q_way == queue_way[queue_head] && q_word == queue_word[queue_head] && q_wait == queue_wait[queue_head] && q_flat == queue_flat[queue_head])));
            victim_free: assert (!allocate || !way_used[victim]);
            // The gathered ways in use, the bypass selects and the hit's wait
            // match what the tables give in the compare cycle
            used_folded: assert (!tagdata_valid || way_used == direct_used);
            wait_folded: assert (!tagdata_valid || !hit || hit_wait == direct_wait);
            bypass_folded: assert (!tagdata_valid || ((dec_same == (dec_set == probe_set) || !dec_valid) && (last_same == (last_set == probe_set) || !last_valid)));
            // No fill writes a way that a queued lookup reads, unless it waits on that fill
            fill_under_queue: assert (fill_under_lookup == '0);
        end
    end

endmodule
