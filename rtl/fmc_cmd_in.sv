// Command input. Each accepted word is registered, checked against the
// current picture of its stream and either opens a macroblock, fills the next
// partition slot or starts a picture. A macroblock is sent to the vector unit
// only once all its partitions are checked, so that its error flag can be set
// on every partition. Failed partitions are replaced by a zero vector from
// the first list entry that exists.
module fmc_cmd_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [63:0] cmd_data,

    output logic        part_valid,
    input  logic        part_ready,
    output logic        part_stream,
    output logic [10:0] part_x0,
    output logic [9:0]  part_y0,
    output logic        part_w16,
    output logic        part_h16,
    output logic [1:0]  part_mode,
    output logic        part_flat,
    output logic [2:0]  part_fw_ref,
    output logic [2:0]  part_bw_ref,
    output logic [23:0] part_fw_mv,
    output logic [23:0] part_bw_mv,
    output logic        part_error,
    output logic        part_last,

    output logic        start_req,
    output logic        start_stream,
    input  logic        start_done,

    input  logic [1:0]  cur_type,
    input  logic [7:0]  cur_fw_len,
    input  logic [7:0]  cur_bw_len,
    input  logic [13:0] cur_width_mb,
    input  logic [11:0] cur_height_mb,

    output logic [2:0]  cmd_error_inc,
    output logic        cmd_idle
);

    localparam logic [1:0] TYPE_START  = 2'd0;
    localparam logic [1:0] TYPE_HEADER = 2'd1;
    localparam logic [1:0] TYPE_VECTOR = 2'd2;

    localparam logic [1:0] MODE_FORWARD   = 2'd0;
    localparam logic [1:0] MODE_BACKWARD  = 2'd1;
    localparam logic [1:0] MODE_SYMMETRIC = 2'd2;

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_COLLECT,
        STATE_SEND,
        STATE_START
    } state_t;

    state_t state;
    logic alive;

    // Input register
    logic in_valid;
    logic [63:0] in_word;
    logic in_clk;
    logic in_take;
    logic consume;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive <= 1'b0;
        end else begin
            alive <= 1'b1;
        end
    end

    assign cmd_ready = alive & ~in_valid & (state != STATE_START);
    assign in_take = cmd_valid & cmd_ready;

    fmc_clock_gate u_in_gate (
        .clk     (clk),
        .enable  (in_take),
        .scan_en (scan_en),
        .gclk    (in_clk)
    );

    always_ff @(posedge in_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_word <= 64'd0;
        end else begin
            in_word <= cmd_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= (in_valid & ~consume) | in_take;
        end
    end

    // Word fields
    logic [1:0] word_type;
    logic       word_stream;
    logic [1:0] word_index;
    logic [1:0] word_mode;
    logic [2:0] word_fw_ref;
    logic [2:0] word_bw_ref;
    logic [6:0] word_mb_x;
    logic [5:0] word_mb_y;
    logic [1:0] word_partition_type;

    assign word_type = in_word[63:62];
    assign word_stream = in_word[61];
    assign word_partition_type = in_word[60:59];
    assign word_index = in_word[60:59];
    assign word_mb_x = in_word[58:52];
    assign word_mb_y = in_word[51:46];
    assign word_mode = in_word[58:57];
    assign word_fw_ref = in_word[56:54];
    assign word_bw_ref = in_word[53:51];

    // Open macroblock
    logic       mb_stream;
    logic [1:0] mb_type;
    logic [6:0] mb_x;
    logic [5:0] mb_y;
    logic       mb_error;
    logic [2:0] part_count;
    logic [2:0] part_total;
    logic [1:0] send_index;
    logic [3:0] part_bad;
    logic header_take;
    logic header_clk;
    logic header_bad;

    always_comb begin
        case (mb_type)
            2'd0:    part_total = 3'd1;
            2'd3:    part_total = 3'd4;
            default: part_total = 3'd2;
        endcase
    end

    assign header_take = (state == STATE_IDLE) & in_valid & (word_type == TYPE_HEADER);
    assign header_bad = (word_mb_x >= cur_width_mb[7 * word_stream +: 7])
                      | (word_mb_y >= cur_height_mb[6 * word_stream +: 6]);

    fmc_clock_gate u_header_gate (
        .clk     (clk),
        .enable  (header_take),
        .scan_en (scan_en),
        .gclk    (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            mb_stream <= 1'b0;
            mb_type <= 2'd0;
            mb_x <= 7'd0;
            mb_y <= 6'd0;
        end else begin
            mb_stream <= word_stream;
            mb_type <= word_partition_type;
            mb_x <= word_mb_x;
            mb_y <= word_mb_y;
        end
    end

    // Vector word checks, against the lists of the header's stream
    logic       mb_b_field;
    logic [3:0] fw_len;
    logic [3:0] bw_len;
    logic fw_in_list;
    logic bw_in_list;
    logic symmetric_in_list;
    logic mode_allowed;
    logic reference_ok;
    logic vector_bad;

    assign mb_b_field = cur_type[mb_stream];
    assign fw_len = cur_fw_len[4 * mb_stream +: 4];
    assign bw_len = cur_bw_len[4 * mb_stream +: 4];
    assign fw_in_list = {1'b0, word_fw_ref} < fw_len;
    assign bw_in_list = {1'b0, word_bw_ref} < bw_len;
    assign symmetric_in_list = {1'b0, word_fw_ref} < bw_len;
    assign mode_allowed = mb_b_field | (word_mode == MODE_FORWARD);

    always_comb begin
        case (word_mode)
            MODE_FORWARD:   reference_ok = fw_in_list;
            MODE_BACKWARD:  reference_ok = bw_in_list;
            MODE_SYMMETRIC: reference_ok = fw_in_list & symmetric_in_list;
            default:        reference_ok = fw_in_list & bw_in_list;
        endcase
    end

    assign vector_bad = ({1'b0, word_index} != part_count)
                      | (word_stream != mb_stream)
                      | ~mode_allowed
                      | ~reference_ok;

    // Word processing
    logic vector_take;
    logic close_early;
    logic drop;
    logic [2:0] missing;

    assign vector_take = (state == STATE_COLLECT) & in_valid & (word_type == TYPE_VECTOR);
    assign close_early = (state == STATE_COLLECT) & in_valid & ~word_type[1];
    assign drop = in_valid & (word_type == 2'd3 | (state == STATE_IDLE && word_type == TYPE_VECTOR))
                & (state == STATE_IDLE | state == STATE_COLLECT);
    assign missing = part_total - part_count;

    // A header or start that closes an open macroblock stays in the input
    // register and is taken again once that macroblock has been sent.
    assign consume = drop | header_take | vector_take
                   | ((state == STATE_IDLE) & in_valid & (word_type == TYPE_START));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_error_inc <= 3'd0;
        end else if (drop) begin
            cmd_error_inc <= 3'd1;
        end else if (header_take) begin
            cmd_error_inc <= {2'd0, header_bad};
        end else if (vector_take) begin
            cmd_error_inc <= {2'd0, vector_bad};
        end else if (close_early) begin
            cmd_error_inc <= missing;
        end else begin
            cmd_error_inc <= 3'd0;
        end
    end

    // Sequencing
    logic send_last;

    assign send_last = ({1'b0, send_index} == part_total - 3'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            start_stream <= 1'b0;
            part_count <= 3'd0;
            send_index <= 2'd0;
            mb_error <= 1'b0;
            part_bad <= 4'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (in_valid && word_type == TYPE_START) begin
                        state <= STATE_START;
                        start_stream <= word_stream;
                    end else if (header_take) begin
                        state <= STATE_COLLECT;
                        part_count <= 3'd0;
                        mb_error <= header_bad;
                        part_bad <= 4'd0;
                    end
                end
                STATE_COLLECT: begin
                    if (vector_take) begin
                        part_bad[part_count[1:0]] <= vector_bad;
                        mb_error <= mb_error | vector_bad;
                        part_count <= part_count + 3'd1;
                        if (part_count + 3'd1 == part_total) begin
                            state <= STATE_SEND;
                            send_index <= 2'd0;
                        end
                    end else if (close_early) begin
                        for (int slot = 0; slot < 4; slot++) begin
                            if (3'(slot) >= part_count) begin
                                part_bad[slot] <= 1'b1;
                            end
                        end
                        mb_error <= 1'b1;
                        part_count <= part_total;
                        state <= STATE_SEND;
                        send_index <= 2'd0;
                    end
                end
                STATE_SEND: begin
                    if (part_ready) begin
                        send_index <= send_index + 2'd1;
                        if (send_last) begin
                            state <= STATE_IDLE;
                        end
                    end
                end
                default: begin
                    if (start_done) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    assign start_req = (state == STATE_START);
    assign cmd_idle = ~in_valid & ((state == STATE_IDLE) | (state == STATE_START));

    // Partition buffer
    logic [55:0] slot_word [4];

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        logic slot_clk;
        logic [55:0] word_q;

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (vector_take && part_count[1:0] == 2'(slot)),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                word_q <= 56'd0;
            end else begin
                word_q <= {word_mode, word_fw_ref, word_bw_ref, in_word[47:0]};
            end
        end

        assign slot_word[slot] = word_q;
    end

    // Partition output with error substitution
    logic [55:0] send_word;
    logic send_bad;
    logic offset_x;
    logic offset_y;

    assign send_word = slot_word[send_index];
    assign send_bad = part_bad[send_index];

    always_comb begin
        case (mb_type)
            2'd1:    {offset_x, offset_y} = {1'b0, send_index[0]};
            2'd2:    {offset_x, offset_y} = {send_index[0], 1'b0};
            2'd3:    {offset_x, offset_y} = {send_index[0], send_index[1]};
            default: {offset_x, offset_y} = 2'b00;
        endcase
    end

    assign part_valid = (state == STATE_SEND);
    assign part_stream = mb_stream;
    assign part_x0 = {mb_x, offset_x, 3'd0};
    assign part_y0 = {mb_y, offset_y, 3'd0};
    assign part_w16 = (mb_type == 2'd0) | (mb_type == 2'd1);
    assign part_h16 = (mb_type == 2'd0) | (mb_type == 2'd2);
    assign part_error = mb_error;
    assign part_last = send_last;

    always_comb begin
        part_mode = send_word[55:54];
        part_fw_ref = send_word[53:51];
        part_bw_ref = send_word[50:48];
        part_fw_mv = send_word[47:24];
        part_bw_mv = send_word[23:0];
        part_flat = 1'b0;
        if (send_bad) begin
            part_fw_ref = 3'd0;
            part_bw_ref = 3'd0;
            part_fw_mv = 24'd0;
            part_bw_mv = 24'd0;
            if (fw_len != 4'd0) begin
                part_mode = MODE_FORWARD;
            end else if (bw_len != 4'd0) begin
                part_mode = MODE_BACKWARD;
            end else begin
                part_mode = MODE_FORWARD;
                part_flat = 1'b1;
            end
        end
    end

endmodule
