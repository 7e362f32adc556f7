// Core side of the register map. Writes are popped from the crossing FIFO in
// order and applied to the staging set, the interrupt registers or COMMIT. A
// commit copies the staging set into the stream's committed set, or stays
// pending until the list builder releases that set. Only a second COMMIT
// waits at the head of the FIFO while one is pending, so interrupt writes
// always get through. A read is served once every earlier write has been
// applied or that COMMIT waits.
module fmc_desc_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         wr_empty,
    // Address bits 1:0 are always 0 here, since the slave rejects other accesses.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [43:0]  wr_data,
    output logic         wr_pop,
    input  logic         x_clear,

    input  logic         rd_req,
    input  logic [11:0]  rd_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         rd_ack,
    output logic [31:0]  rd_data,
    output logic         irq_level,

    output logic [1:0]   set_full,
    output logic [95:0]  set_pic,
    output logic [783:0] set_ref,
    input  logic [1:0]   set_release,
    input  logic [1:0]   cur_started,

    input  logic [2:0]   cmd_error_inc,
    input  logic         stray_pulse,
    input  logic         axi_error_pulse
);

    localparam logic [31:0] ID_VALUE = 32'h4B4D_0100;

    // Register offsets as word indices
    localparam logic [9:0] INDEX_ID          = 10'h000;
    localparam logic [9:0] INDEX_STATUS      = 10'h001;
    localparam logic [9:0] INDEX_IRQ_ENABLE  = 10'h002;
    localparam logic [9:0] INDEX_IRQ_STATUS  = 10'h003;
    localparam logic [9:0] INDEX_COMMIT      = 10'h004;
    localparam logic [9:0] INDEX_CMD_ERRORS  = 10'h005;
    localparam logic [9:0] INDEX_STRAY_BEATS = 10'h006;
    localparam logic [9:0] INDEX_AXI_ERRORS  = 10'h007;
    localparam logic [9:0] INDEX_PIC_FIELD   = 10'h010;
    localparam logic [9:0] INDEX_PIC_SIZE    = 10'h011;

    // Write decode
    logic pending;
    logic pending_stream;
    logic commit_head;
    logic write_valid;
    logic [9:0] write_index;
    logic [29:0] write_value;
    logic write_ref;

    assign commit_head = (wr_data[43:34] == INDEX_COMMIT);
    assign wr_pop = ~wr_empty & ~(commit_head & pending);
    assign write_valid = wr_pop;
    assign write_index = wr_data[43:34];
    assign write_value = wr_data[29:0];
    assign write_ref = write_valid & (write_index[9:5] == 5'b00001);

    // Staging set: picture fields
    logic [7:0]  stage_cur;
    logic        stage_parity;
    logic        stage_type;
    logic [7:0]  stage_valid;
    logic [11:0] stage_stride;
    logic [6:0]  stage_width_mb;
    logic [5:0]  stage_height_mb;
    logic pic_field_write;
    logic pic_size_write;
    logic pic_field_clk;
    logic pic_size_clk;

    assign pic_field_write = write_valid & (write_index == INDEX_PIC_FIELD);
    assign pic_size_write = write_valid & (write_index == INDEX_PIC_SIZE);

    fmc_clock_gate u_pic_field_gate (
        .clk     (clk),
        .enable  (pic_field_write),
        .scan_en (scan_en),
        .gclk    (pic_field_clk)
    );

    always_ff @(posedge pic_field_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_cur <= 8'd0;
            stage_parity <= 1'b0;
            stage_type <= 1'b0;
            stage_valid <= 8'd0;
        end else begin
            stage_cur <= write_value[7:0];
            stage_parity <= write_value[8];
            stage_type <= write_value[9];
            stage_valid <= write_value[23:16];
        end
    end

    fmc_clock_gate u_pic_size_gate (
        .clk     (clk),
        .enable  (pic_size_write),
        .scan_en (scan_en),
        .gclk    (pic_size_clk)
    );

    always_ff @(posedge pic_size_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_stride <= 12'd0;
            stage_width_mb <= 7'd0;
            stage_height_mb <= 6'd0;
        end else begin
            stage_stride <= write_value[11:0];
            stage_width_mb <= write_value[22:16];
            stage_height_mb <= write_value[29:24];
        end
    end

    // Staging set: reference slots
    logic [19:0] stage_luma   [8];
    logic [19:0] stage_chroma [8];
    logic [7:0]  stage_d      [8];
    logic        stage_ref_parity [8];
    logic [391:0] stage_refs;

    for (genvar slot = 0; slot < 8; slot++) begin : g_stage_ref
        logic slot_write;
        logic luma_write;
        logic chroma_write;
        logic luma_clk;
        logic chroma_clk;
        logic [19:0] luma_q;
        logic [19:0] chroma_q;
        logic [7:0]  d_q;
        logic        parity_q;

        assign slot_write = write_ref & (write_index[4:2] == 3'(slot));
        assign luma_write = slot_write & (write_index[1:0] == 2'd0);
        assign chroma_write = slot_write & (write_index[1:0] == 2'd1);

        fmc_clock_gate u_luma_gate (
            .clk     (clk),
            .enable  (luma_write),
            .scan_en (scan_en),
            .gclk    (luma_clk)
        );

        always_ff @(posedge luma_clk or negedge rst_n) begin
            if (!rst_n) begin
                luma_q <= 20'd0;
            end else begin
                luma_q <= write_value[19:0];
            end
        end

        fmc_clock_gate u_chroma_gate (
            .clk     (clk),
            .enable  (chroma_write),
            .scan_en (scan_en),
            .gclk    (chroma_clk)
        );

        always_ff @(posedge chroma_clk or negedge rst_n) begin
            if (!rst_n) begin
                chroma_q <= 20'd0;
            end else begin
                chroma_q <= write_value[19:0];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                d_q <= 8'd0;
                parity_q <= 1'b0;
            end else if (slot_write && write_index[1:0] == 2'd2) begin
                d_q <= write_value[7:0];
                parity_q <= write_value[8];
            end
        end

        assign stage_luma[slot] = luma_q;
        assign stage_chroma[slot] = chroma_q;
        assign stage_d[slot] = d_q;
        assign stage_ref_parity[slot] = parity_q;
        assign stage_refs[49 * slot +: 49] = {parity_q, d_q, chroma_q, luma_q};
    end

    // Commit
    logic commit_write;
    logic commit_stream;
    logic [1:0] set_free;
    logic commit_now;
    logic pending_taken;
    logic [1:0] set_copy;

    assign commit_write = write_valid & commit_head;
    assign commit_stream = write_value[0];
    assign set_free = ~set_full | set_release;
    assign commit_now = commit_write & set_free[commit_stream];
    assign pending_taken = pending & set_free[pending_stream];

    always_comb begin
        for (int stream = 0; stream < 2; stream++) begin
            set_copy[stream] = (commit_now && commit_stream == 1'(stream))
                             || (pending_taken && pending_stream == 1'(stream));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_stream <= 1'b0;
        end else if (commit_write && !commit_now) begin
            pending <= 1'b1;
            pending_stream <= commit_stream;
        end else if (pending_taken) begin
            pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_full <= 2'b00;
        end else begin
            set_full <= (set_full & ~set_release) | set_copy;
        end
    end

    // Committed sets
    logic [42:0] stage_pic;

    assign stage_pic = {stage_height_mb, stage_width_mb, stage_stride, stage_valid,
                        stage_type, stage_parity, stage_cur};

    for (genvar stream = 0; stream < 2; stream++) begin : g_committed
        logic set_clk;
        logic [42:0] pic_q;
        logic [391:0] refs_q;

        fmc_clock_gate u_set_gate (
            .clk     (clk),
            .enable  (set_copy[stream]),
            .scan_en (scan_en),
            .gclk    (set_clk)
        );

        always_ff @(posedge set_clk or negedge rst_n) begin
            if (!rst_n) begin
                pic_q <= 43'd0;
                refs_q <= 392'd0;
            end else begin
                pic_q <= stage_pic;
                refs_q <= stage_refs;
            end
        end

        assign set_pic[48 * stream +: 48] = {5'd0, pic_q};
        assign set_ref[392 * stream +: 392] = refs_q;
    end

    // Interrupts
    logic [3:0] irq_enable;
    logic [3:0] irq_status;
    logic [3:0] irq_event;
    logic [3:0] irq_clear;

    assign irq_event = {|set_release, axi_error_pulse, stray_pulse, cmd_error_inc != 3'd0};
    assign irq_clear = (write_valid && write_index == INDEX_IRQ_STATUS) ? write_value[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 4'd0;
        end else if (write_valid && write_index == INDEX_IRQ_ENABLE) begin
            irq_enable <= write_value[3:0];
        end
    end

    // An event in the same cycle as its W1C write wins, so it is never lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq_level <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_event;
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // Counter events, registered beside the counters
    logic [2:0] count_step [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 3; index++) begin
                count_step[index] <= 3'd0;
            end
        end else begin
            count_step[0] <= cmd_error_inc;
            count_step[1] <= {2'd0, stray_pulse};
            count_step[2] <= {2'd0, axi_error_pulse};
        end
    end

    // Saturating counters: CMD_ERRORS, STRAY_BEATS, AXI_ERRORS. Synthesis
    // builds adders as ripple chains, and a 32-bit chain does not fit the
    // cycle. So only the lower half adds, and the upper half keeps its value
    // plus one and an all-ones flag ready in registers, which a carry out of
    // the lower half selects.
    logic [31:0] counter [3];

    for (genvar index = 0; index < 3; index++) begin : g_counter
        logic count_clk;
        logic [16:0] low_sum;
        logic carry;
        logic saturate;
        logic [15:0] low_q;
        logic [15:0] high_q;
        logic [15:0] high_plus_q;
        logic high_full_q;

        assign low_sum = {1'b0, low_q} + {14'd0, count_step[index]};
        assign carry = low_sum[16];
        assign saturate = carry & high_full_q;

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (count_step[index] != 3'd0),
            .scan_en (scan_en),
            .gclk    (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                low_q <= 16'd0;
                high_q <= 16'd0;
                high_plus_q <= 16'd1;
                high_full_q <= 1'b0;
            end else if (saturate) begin
                low_q <= 16'hFFFF;
            end else begin
                low_q <= low_sum[15:0];
                if (carry) begin
                    high_q <= high_plus_q;
                    high_plus_q <= high_plus_q + 16'd1;
                    high_full_q <= &high_plus_q;
                end
            end
        end

        assign counter[index] = {high_q, low_q};
    end

    // Read mux
    logic [9:0] read_index;
    logic [2:0] read_slot;
    logic [31:0] read_value;

    assign read_index = rd_addr[11:2];
    assign read_slot = read_index[4:2];

    always_comb begin
        read_value = 32'd0;
        case (read_index)
            INDEX_ID:          read_value = ID_VALUE;
            INDEX_STATUS:      read_value = {26'd0, cur_started, wr_empty, pending, set_full};
            INDEX_IRQ_ENABLE:  read_value = {28'd0, irq_enable};
            INDEX_IRQ_STATUS:  read_value = {28'd0, irq_status};
            INDEX_CMD_ERRORS:  read_value = counter[0];
            INDEX_STRAY_BEATS: read_value = counter[1];
            INDEX_AXI_ERRORS:  read_value = counter[2];
            INDEX_PIC_FIELD:   read_value = {8'd0, stage_valid, 6'd0, stage_type, stage_parity, stage_cur};
            INDEX_PIC_SIZE:    read_value = {2'd0, stage_height_mb, 1'b0, stage_width_mb, 4'd0, stage_stride};
            default: begin
                if (read_index[9:5] == 5'b00001) begin
                    case (read_index[1:0])
                        2'd0:    read_value = {12'd0, stage_luma[read_slot]};
                        2'd1:    read_value = {12'd0, stage_chroma[read_slot]};
                        2'd2:    read_value = {23'd0, stage_ref_parity[read_slot], stage_d[read_slot]};
                        default: read_value = 32'd0;
                    endcase
                end
            end
        endcase
    end

    // Read service
    typedef enum logic [1:0] {
        SERVE_IDLE,
        SERVE_SETTLE,
        SERVE_WAIT
    } serve_t;

    serve_t serve;
    logic read_done;
    logic read_clk;

    // SERVE_SETTLE gives the write pointer one more cycle, since a write
    // pointer change and a later request toggle may land in the same cycle.
    assign read_done = (serve == SERVE_WAIT) & ~wr_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serve <= SERVE_IDLE;
            rd_ack <= 1'b0;
        end else if (x_clear) begin
            serve <= SERVE_IDLE;
            rd_ack <= 1'b0;
        end else begin
            case (serve)
                SERVE_IDLE: begin
                    if (rd_req != rd_ack) begin
                        serve <= SERVE_SETTLE;
                    end
                end
                SERVE_SETTLE: begin
                    serve <= SERVE_WAIT;
                end
                default: begin
                    if (read_done) begin
                        serve <= SERVE_IDLE;
                        rd_ack <= ~rd_ack;
                    end
                end
            endcase
        end
    end

    fmc_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_done),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    // No reset, and loaded only by read_done although the gate is open during
    // a core reset: the acknowledge may still be on its way to hclk, and the
    // word must stay as served until the AHB side has captured it.
    always_ff @(posedge read_clk) begin
        if (read_done) begin
            rd_data <= read_value;
        end
    end

endmodule
