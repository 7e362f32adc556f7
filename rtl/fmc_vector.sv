// Vector unit. A partition is taken only when the two-entry job queue has
// room for all its jobs, then runs a fixed pipeline with no stall: the list
// table is read once, or twice for a pair, and the forward (or single) job is
// queued at E3. For a symmetric pair the backward vector goes through two
// multiply stages and the round, negate and parity offset stage, and the
// backward job is queued at E6. The list table port is shared with the list
// builder, which writes in every cycle that this unit does not read.
module fmc_vector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        part_valid,
    output logic        part_ready,
    input  logic        part_stream,
    input  logic [10:0] part_x0,
    input  logic [9:0]  part_y0,
    input  logic        part_w16,
    input  logic        part_h16,
    input  logic [1:0]  part_mode,
    input  logic        part_flat,
    input  logic [2:0]  part_fw_ref,
    input  logic [2:0]  part_bw_ref,
    input  logic [23:0] part_fw_mv,
    input  logic [23:0] part_bw_mv,
    input  logic        part_error,
    input  logic        part_last,

    output logic        job_valid,
    input  logic        job_ready,
    output logic        job_stream,
    output logic [19:0] job_luma_base,
    output logic [19:0] job_chroma_base,
    output logic [11:0] job_stride,
    output logic [6:0]  job_width_mb,
    output logic [5:0]  job_height_mb,
    output logic [10:0] job_x0,
    output logic [9:0]  job_y0,
    output logic        job_w16,
    output logic        job_h16,
    output logic [11:0] job_mvx,
    output logic [11:0] job_mvy,
    output logic [1:0]  job_pass,
    output logic        job_flat,
    output logic        job_error,
    output logic        job_last,

    input  logic        lt_wr_valid,
    output logic        lt_wr_ready,
    input  logic [5:0]  lt_wr_addr,
    input  logic [63:0] lt_wr_data,

    input  logic [1:0]  cur_bank,
    input  logic [1:0]  cur_parity,
    input  logic [23:0] cur_stride,
    input  logic [13:0] cur_width_mb,
    input  logic [11:0] cur_height_mb,

    output logic        vec_idle
);

    localparam logic [1:0] MODE_BACKWARD  = 2'd1;
    localparam logic [1:0] MODE_SYMMETRIC = 2'd2;

    localparam int JOB_WIDTH = 93;

    // Job queue occupancy
    logic [1:0] queue_count;
    logic [5:0] stage;
    logic accept;
    logic part_pair;

    assign part_pair = part_mode[1] & ~part_flat;
    assign part_ready = (stage == 6'd0) & ((queue_count == 2'd0) | ((queue_count == 2'd1) & ~part_pair));
    assign accept = part_valid & part_ready;

    // Partition register
    logic        held_stream;
    logic [10:0] held_x0;
    logic [9:0]  held_y0;
    logic        held_w16;
    logic        held_h16;
    logic [1:0]  held_mode;
    logic        held_flat;
    logic [2:0]  held_fw_ref;
    logic [2:0]  held_bw_ref;
    logic [23:0] held_fw_mv;
    logic [23:0] held_bw_mv;
    logic        held_error;
    logic        held_last;
    logic        held_pair;
    logic        part_clk;

    fmc_clock_gate u_part_gate (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (part_clk)
    );

    always_ff @(posedge part_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_stream <= 1'b0;
            held_x0 <= 11'd0;
            held_y0 <= 10'd0;
            held_w16 <= 1'b0;
            held_h16 <= 1'b0;
            held_mode <= 2'd0;
            held_flat <= 1'b0;
            held_fw_ref <= 3'd0;
            held_bw_ref <= 3'd0;
            held_fw_mv <= 24'd0;
            held_bw_mv <= 24'd0;
            held_error <= 1'b0;
            held_last <= 1'b0;
            held_pair <= 1'b0;
        end else begin
            held_stream <= part_stream;
            held_x0 <= part_x0;
            held_y0 <= part_y0;
            held_w16 <= part_w16;
            held_h16 <= part_h16;
            held_mode <= part_mode;
            held_flat <= part_flat;
            held_fw_ref <= part_fw_ref;
            held_bw_ref <= part_bw_ref;
            held_fw_mv <= part_fw_mv;
            held_bw_mv <= part_bw_mv;
            held_error <= part_error;
            held_last <= part_last;
            held_pair <= part_pair;
        end
    end

    // Stage flags: stage[k] is set in the cycle after edge k of a partition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 6'd0;
        end else begin
            stage[0] <= accept;
            stage[1] <= stage[0];
            stage[2] <= stage[1];
            stage[3] <= stage[2] & held_pair;
            stage[4] <= stage[3];
            stage[5] <= stage[4];
        end
    end

    // List table read address (E1 at the macro). The first read is the
    // forward entry, or the backward entry of a backward partition. A pair
    // reads backward entry fw_ref (symmetric) or bw_ref next.
    logic read_enable;
    logic [5:0] read_addr;
    logic first_backward;
    logic [2:0] first_index;
    logic [2:0] second_index;

    assign first_backward = (part_mode == MODE_BACKWARD);
    assign first_index = first_backward ? part_bw_ref : part_fw_ref;
    assign second_index = (held_mode == MODE_SYMMETRIC) ? held_fw_ref : held_bw_ref;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_addr <= 6'd0;
        end else if (accept) begin
            read_enable <= ~part_flat;
            read_addr <= {part_stream, cur_bank[part_stream], first_backward, first_index};
        end else begin
            read_enable <= stage[0] & held_pair;
            read_addr <= {held_stream, cur_bank[held_stream], 1'b1, second_index};
        end
    end

    assign lt_wr_ready = ~read_enable;

    // List table. The field distance (bits 22:16) is not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] table_data;
    /* verilator lint_on UNUSEDSIGNAL */

    fmc_sram_64x64 u_table (
        .clk    (clk),
        .enable (read_enable | lt_wr_valid),
        .write  (~read_enable & lt_wr_valid),
        .addr   (read_enable ? read_addr : lt_wr_addr),
        .wdata  (lt_wr_data),
        .rdata  (table_data)
    );

    // Entry register (E2), loaded straight from the macro output. It holds
    // the first entry in stage 2 and the backward entry of a pair after.
    logic entry_load;
    logic entry_clk;
    logic [19:0] entry_luma;
    logic [19:0] entry_chroma;
    logic        entry_parity;
    logic [15:0] entry_scale;

    assign entry_load = (stage[1] & ~held_flat) | (stage[2] & held_pair);

    fmc_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (entry_load),
        .scan_en (scan_en),
        .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_luma <= 20'd0;
            entry_chroma <= 20'd0;
            entry_parity <= 1'b0;
            entry_scale <= 16'd0;
        end else begin
            entry_luma <= table_data[63:44];
            entry_chroma <= table_data[43:24];
            entry_parity <= table_data[23];
            entry_scale <= table_data[15:0];
        end
    end

    // Symmetric vector. These stages load every cycle, and only the values
    // of the partition's own cycles (E3 after edge 3, and so on) are used.
    logic current_parity;
    logic signed [11:0] forward_mvx;
    logic signed [11:0] forward_mvy;
    logic signed [8:0] scale_low;
    logic signed [8:0] scale_high;
    logic signed [2:0] entry_offset;

    assign current_parity = cur_parity[held_stream];
    assign forward_mvx = held_fw_mv[23:12];
    assign forward_mvy = held_fw_mv[11:0];
    assign scale_low = {1'b0, entry_scale[7:0]};
    assign scale_high = {1'b0, entry_scale[15:8]};

    // off(c, r): +2 for a top current field and a bottom reference, -2 the
    // other way round, 0 for equal parities
    function automatic logic signed [2:0] parity_offset(input logic current, input logic reference);
        if (current == reference) begin
            return 3'sd0;
        end else if (!current) begin
            return 3'sd2;
        end else begin
            return -3'sd2;
        end
    endfunction

    // The entry register holds the forward entry in stage 2 and the backward
    // entry from stage 3, so this one offset serves E3 and, registered at E4,
    // E5.
    assign entry_offset = parity_offset(current_parity, entry_parity);

    // E3: partial products. The y product is (mvy + off) * scale, with the
    // offset term kept apart so that no adder sits before the multipliers.
    logic signed [20:0] product_x_low;
    logic signed [20:0] product_x_high;
    logic signed [20:0] product_y_low;
    logic signed [20:0] product_y_high;
    logic signed [17:0] offset_term;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_x_low <= 21'sd0;
            product_x_high <= 21'sd0;
            product_y_low <= 21'sd0;
            product_y_high <= 21'sd0;
            offset_term <= 18'sd0;
        end else begin
            product_x_low <= forward_mvx * scale_low;
            product_x_high <= forward_mvx * scale_high;
            product_y_low <= forward_mvy * scale_low;
            product_y_high <= forward_mvy * scale_high;
            offset_term <= entry_offset * $signed({1'b0, entry_scale});
        end
    end

    // E4: sums with the rounding constant, and off(c, bw) registered so that
    // E5 starts from a register instead of the stream's parity multiplexer
    logic signed [29:0] sum_x;
    logic signed [29:0] sum_y;
    logic signed [2:0] backward_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_x <= 30'sd0;
            sum_y <= 30'sd0;
            backward_offset <= 3'sd0;
        end else begin
            sum_x <= 30'(product_x_low) + (30'(product_x_high) <<< 8) + 30'sd256;
            sum_y <= 30'(product_y_low) + (30'(product_y_high) <<< 8) + 30'(offset_term) + 30'sd256;
            backward_offset <= entry_offset;
        end
    end

    // E5: shift, negate, backward offset and saturation
    logic signed [22:0] negated_x;
    logic signed [22:0] negated_y;
    logic signed [11:0] backward_mvx;
    logic signed [11:0] backward_mvy;

    function automatic logic signed [11:0] saturate(input logic signed [22:0] value);
        if (value > 23'sd2047) begin
            return 12'sd2047;
        end else if (value < -23'sd2048) begin
            return -12'sd2048;
        end else begin
            return value[11:0];
        end
    endfunction

    assign negated_x = -(23'(sum_x >>> 9));
    assign negated_y = -(23'(sum_y >>> 9)) - 23'(backward_offset);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backward_mvx <= 12'sd0;
            backward_mvy <= 12'sd0;
        end else begin
            backward_mvx <= saturate(negated_x);
            backward_mvy <= saturate(negated_y);
        end
    end

    // Job words: {stream, luma, chroma, x0, y0, w16, h16, mvx, mvy, pass,
    // flat, error, last}
    logic write_first;
    logic write_second;
    logic [JOB_WIDTH-1:0] first_job;
    logic [JOB_WIDTH-1:0] second_job;
    logic [23:0] first_mv;
    logic [23:0] second_mv;

    assign write_first = stage[2];
    assign write_second = stage[5];
    assign first_mv = (held_mode == MODE_BACKWARD) ? held_bw_mv : held_fw_mv;
    assign second_mv = (held_mode == MODE_SYMMETRIC) ? {backward_mvx, backward_mvy} : held_bw_mv;

    assign first_job = {held_stream, entry_luma, entry_chroma, held_x0, held_y0, held_w16, held_h16,
                        first_mv, held_pair ? 2'd1 : 2'd0, held_flat, held_error,
                        held_last & ~held_pair};
    assign second_job = {held_stream, entry_luma, entry_chroma, held_x0, held_y0, held_w16, held_h16,
                         second_mv, 2'd2, 1'b0, held_error, held_last};

    // Job queue
    logic write_pointer;
    logic read_pointer;
    logic queue_push;
    logic queue_pop;
    logic [JOB_WIDTH-1:0] queue_word [2];
    logic [JOB_WIDTH-1:0] head;

    assign queue_push = write_first | write_second;
    assign queue_pop = job_valid & job_ready;

    for (genvar slot = 0; slot < 2; slot++) begin : g_queue
        logic slot_clk;
        logic [JOB_WIDTH-1:0] word_q;

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (queue_push && write_pointer == 1'(slot)),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                word_q <= '0;
            end else begin
                word_q <= write_second ? second_job : first_job;
            end
        end

        assign queue_word[slot] = word_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (queue_push) begin
                write_pointer <= ~write_pointer;
            end
            if (queue_pop) begin
                read_pointer <= ~read_pointer;
            end
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    assign head = queue_word[read_pointer];
    assign job_valid = (queue_count != 2'd0);
    assign {job_stream, job_luma_base, job_chroma_base, job_x0, job_y0, job_w16, job_h16,
            job_mvx, job_mvy, job_pass, job_flat, job_error, job_last} = head;

    // Picture parameters only change at a picture start, which waits until
    // this unit is idle, so they are taken from the current registers.
    assign job_stride = cur_stride[12 * job_stream +: 12];
    assign job_width_mb = cur_width_mb[7 * job_stream +: 7];
    assign job_height_mb = cur_height_mb[6 * job_stream +: 6];

    assign vec_idle = (stage == 6'd0) & (queue_count == 2'd0);

    // Vector latency: the backward job of a pair is queued at most 6 cycles
    // after the partition is accepted. The check waits until the reset has
    // been high over the whole lookback, since a partition that a reset
    // discarded never gets its job.
    logic [2:0] settled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= 3'd0;
        end else if (settled != 3'd7) begin
            settled <= settled + 3'd1;
        end
    end

    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
        settled == 3'd7 && $past(accept && part_pair, 6)
            |-> (write_second || $past(write_second, 1) || $past(write_second, 2)
                 || $past(write_second, 3) || $past(write_second, 4) || $past(write_second, 5)))
        else $error("backward job later than 6 cycles after its partition");
    /* verilator lint_on SYNCASYNCNET */

endmodule
