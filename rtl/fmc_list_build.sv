// List builder. At a picture start it waits for the stream's committed set,
// registers the field distance and list of every slot, ranks the valid
// references of each list by distance (one slot a cycle), then writes every
// listed slot into the idle bank of the list table at its rank. A forward
// entry with a backward entry of the same index waits for the serial divider
// and a registered product, scale = b * floor(512 / f). Once the pipeline is
// idle and the cache invalidated, the bank and the current picture parameters
// of the stream are switched and the set is released.
module fmc_list_build (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         start_req,
    input  logic         start_stream,
    output logic         start_done,

    input  logic [1:0]   set_full,
    /* verilator lint_off UNUSEDSIGNAL */
    // bits 47:43 of each stream are padding
    input  logic [95:0]  set_pic,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [783:0] set_ref,
    output logic [1:0]   set_release,

    output logic         lt_wr_valid,
    input  logic         lt_wr_ready,
    output logic [5:0]   lt_wr_addr,
    output logic [63:0]  lt_wr_data,

    input  logic         pipe_idle,
    output logic         inv_req,
    input  logic         inv_done,

    output logic [1:0]   cur_bank,
    output logic [1:0]   cur_started,
    output logic [1:0]   cur_type,
    output logic [1:0]   cur_parity,
    output logic [7:0]   cur_fw_len,
    output logic [7:0]   cur_bw_len,
    output logic [23:0]  cur_stride,
    output logic [13:0]  cur_width_mb,
    output logic [11:0]  cur_height_mb
);

    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_WAIT_SET,
        STATE_RANK,
        STATE_SLOT,
        STATE_DIVIDE,
        STATE_SCALE,
        STATE_WRITE,
        STATE_WAIT_IDLE,
        STATE_INVALIDATE,
        STATE_SWAP,
        STATE_DONE
    } state_t;

    state_t state;
    logic stream;
    logic [2:0] slot;

    // Set of the stream being started
    logic [42:0] pic;
    logic [391:0] refs;
    logic [7:0] pic_cur;
    logic pic_parity;
    logic pic_type;
    logic [7:0] pic_valid;
    logic [11:0] pic_stride;
    logic [6:0] pic_width_mb;
    logic [5:0] pic_height_mb;

    assign pic = set_pic[48 * stream +: 43];
    assign refs = set_ref[392 * stream +: 392];
    assign pic_cur = pic[7:0];
    assign pic_parity = pic[8];
    assign pic_type = pic[9];
    assign pic_valid = pic[17:10];
    assign pic_stride = pic[29:18];
    assign pic_width_mb = pic[36:30];
    assign pic_height_mb = pic[42:37];

    // Distances and list membership. Since b = -f mod 256, a reference with
    // f from 129 to 255 has b from 127 down to 1.
    logic [6:0] slot_distance [8];
    logic [7:0] slot_forward;
    logic [7:0] slot_backward;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            logic [7:0] forward_distance;
            logic [6:0] backward_distance;
            forward_distance = pic_cur - refs[49 * index + 40 +: 8];
            backward_distance = 7'd0 - forward_distance[6:0];
            slot_forward[index] = pic_valid[index] & ~forward_distance[7] & (forward_distance != 8'd0);
            slot_backward[index] = pic_valid[index] & pic_type & forward_distance[7]
                                 & (forward_distance != 8'd128);
            slot_distance[index] = slot_forward[index] ? forward_distance[6:0] : backward_distance;
        end
    end

    // They are registered in the cycle that sees the set, so the ranking and
    // the divider start from registers and not from the stream multiplexer.
    // The set cannot change until this builder releases it.
    logic measure;
    logic measure_clk;
    logic [6:0] distance [8];
    logic [7:0] in_forward;
    logic [7:0] in_backward;

    assign measure = (state == STATE_WAIT_SET) & set_full[stream];

    fmc_clock_gate u_measure_gate (
        .clk     (clk),
        .enable  (measure),
        .scan_en (scan_en),
        .gclk    (measure_clk)
    );

    always_ff @(posedge measure_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 8; index++) begin
                distance[index] <= 7'd0;
            end
            in_forward <= 8'd0;
            in_backward <= 8'd0;
        end else begin
            for (int index = 0; index < 8; index++) begin
                distance[index] <= slot_distance[index];
            end
            in_forward <= slot_forward;
            in_backward <= slot_backward;
        end
    end

    // List lengths
    logic [3:0] fw_len;
    logic [3:0] bw_len;

    always_comb begin
        fw_len = 4'd0;
        bw_len = 4'd0;
        for (int index = 0; index < 8; index++) begin
            fw_len = fw_len + {3'd0, in_forward[index]};
            bw_len = bw_len + {3'd0, in_backward[index]};
        end
    end

    // Rank of the current slot within its list
    logic [2:0] rank [8];
    logic [2:0] slot_rank;

    always_comb begin
        slot_rank = 3'd0;
        for (int index = 0; index < 8; index++) begin
            logic same_list;
            logic ahead;
            same_list = (in_forward[index] & in_forward[slot]) | (in_backward[index] & in_backward[slot]);
            ahead = (distance[index] < distance[slot])
                  | ((distance[index] == distance[slot]) & (3'(index) < slot));
            slot_rank = slot_rank + {2'd0, same_list & ahead};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 8; index++) begin
                rank[index] <= 3'd0;
            end
        end else if (state == STATE_RANK) begin
            rank[slot] <= slot_rank;
        end
    end

    // Backward partner of a forward slot: the backward entry of equal rank
    logic partner_found;
    logic [6:0] partner_distance;

    always_comb begin
        partner_found = 1'b0;
        partner_distance = 7'd0;
        for (int index = 0; index < 8; index++) begin
            if (in_backward[index] && rank[index] == rank[slot]) begin
                partner_found = 1'b1;
                partner_distance = distance[index];
            end
        end
    end

    // Reciprocal of the forward distance
    logic divide_start;
    logic divide_done;
    logic [9:0] reciprocal;
    logic [6:0] partner_q;
    logic [15:0] scale_q;

    assign divide_start = (state == STATE_SLOT) & in_forward[slot] & partner_found;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partner_q <= 7'd0;
        end else if (divide_start) begin
            partner_q <= partner_distance;
        end
    end

    fmc_div_serial #(.DIVIDEND_WIDTH(10), .DIVISOR_WIDTH(7)) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .start    (divide_start),
        .dividend (10'd512),
        .divisor  (distance[slot]),
        .done     (divide_done),
        .quotient (reciprocal)
    );

    // The product register loads in every cycle and is read in STATE_SCALE,
    // the cycle after the divider is done, so the multiply has a whole cycle.
    // The scale never exceeds 127 * 512 = 65024, so 16 bits hold it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_q <= 16'd0;
        end else begin
            scale_q <= 16'(partner_q * reciprocal);
        end
    end

    // List table write register
    logic entry_load;
    logic entry_clk;
    logic [19:0] slot_luma;
    logic [19:0] slot_chroma;
    logic slot_parity;

    assign slot_luma = refs[49 * slot +: 20];
    assign slot_chroma = refs[49 * slot + 20 +: 20];
    assign slot_parity = refs[49 * slot + 48];
    assign entry_load = ((state == STATE_SLOT) & (in_forward[slot] | in_backward[slot]) & ~divide_start)
                      | (state == STATE_SCALE);

    fmc_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (entry_load),
        .scan_en (scan_en),
        .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            lt_wr_addr <= 6'd0;
            lt_wr_data <= 64'd0;
        end else begin
            lt_wr_addr <= {stream, ~cur_bank[stream], in_backward[slot], rank[slot]};
            lt_wr_data <= {slot_luma, slot_chroma, slot_parity, distance[slot],
                           (state == STATE_SCALE) ? scale_q : 16'd0};
        end
    end

    assign lt_wr_valid = (state == STATE_WRITE);

    // Sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            stream <= 1'b0;
            slot <= 3'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start_req) begin
                        state <= STATE_WAIT_SET;
                        stream <= start_stream;
                    end
                end
                STATE_WAIT_SET: begin
                    if (set_full[stream]) begin
                        state <= STATE_RANK;
                        slot <= 3'd0;
                    end
                end
                STATE_RANK: begin
                    slot <= slot + 3'd1;
                    if (slot == 3'd7) begin
                        state <= STATE_SLOT;
                    end
                end
                STATE_SLOT: begin
                    if (divide_start) begin
                        state <= STATE_DIVIDE;
                    end else if (entry_load) begin
                        state <= STATE_WRITE;
                    end else begin
                        slot <= slot + 3'd1;
                        if (slot == 3'd7) begin
                            state <= STATE_WAIT_IDLE;
                        end
                    end
                end
                STATE_DIVIDE: begin
                    if (divide_done) begin
                        state <= STATE_SCALE;
                    end
                end
                STATE_SCALE: begin
                    state <= STATE_WRITE;
                end
                STATE_WRITE: begin
                    if (lt_wr_ready) begin
                        slot <= slot + 3'd1;
                        state <= (slot == 3'd7) ? STATE_WAIT_IDLE : STATE_SLOT;
                    end
                end
                STATE_WAIT_IDLE: begin
                    if (pipe_idle) begin
                        state <= STATE_INVALIDATE;
                    end
                end
                STATE_INVALIDATE: begin
                    if (inv_done) begin
                        state <= STATE_SWAP;
                    end
                end
                STATE_SWAP: begin
                    state <= STATE_DONE;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign inv_req = (state == STATE_INVALIDATE);
    assign start_done = (state == STATE_DONE);

    for (genvar index = 0; index < 2; index++) begin : g_release
        assign set_release[index] = (state == STATE_SWAP) & (stream == 1'(index));
    end

    // Current picture of each stream
    for (genvar index = 0; index < 2; index++) begin : g_current
        logic swap;
        logic current_clk;

        assign swap = (state == STATE_SWAP) & (stream == 1'(index));

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (swap),
            .scan_en (scan_en),
            .gclk    (current_clk)
        );

        logic bank_q;
        logic started_q;
        logic type_q;
        logic parity_q;
        logic [3:0] fw_len_q;
        logic [3:0] bw_len_q;
        logic [11:0] stride_q;
        logic [6:0] width_mb_q;
        logic [5:0] height_mb_q;

        always_ff @(posedge current_clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_q <= 1'b0;
                started_q <= 1'b0;
                type_q <= 1'b0;
                parity_q <= 1'b0;
                fw_len_q <= 4'd0;
                bw_len_q <= 4'd0;
                stride_q <= 12'd0;
                width_mb_q <= 7'd0;
                height_mb_q <= 6'd0;
            end else begin
                bank_q <= ~bank_q;
                started_q <= 1'b1;
                type_q <= pic_type;
                parity_q <= pic_parity;
                fw_len_q <= fw_len;
                bw_len_q <= bw_len;
                stride_q <= pic_stride;
                width_mb_q <= pic_width_mb;
                height_mb_q <= pic_height_mb;
            end
        end

        assign cur_bank[index] = bank_q;
        assign cur_started[index] = started_q;
        assign cur_type[index] = type_q;
        assign cur_parity[index] = parity_q;
        assign cur_fw_len[4 * index +: 4] = fw_len_q;
        assign cur_bw_len[4 * index +: 4] = bw_len_q;
        assign cur_stride[12 * index +: 12] = stride_q;
        assign cur_width_mb[7 * index +: 7] = width_mb_q;
        assign cur_height_mb[6 * index +: 6] = height_mb_q;
    end

endmodule
