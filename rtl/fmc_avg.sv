// Averager and prediction output. Every beat makes exactly one access to the
// block store at its index in the job: a forward beat of a pair is written,
// a backward beat reads its forward beat back and leaves as the rounded mean,
// and a single beat passes through. Beats wait in the output FIFO, and the
// issue credit stops the read stage early enough that every word already
// issued still finds room.
module fmc_avg (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    input  logic [1:0]  beat_pass,
    input  logic        beat_end,
    input  logic        beat_last,
    input  logic        beat_error,
    input  logic        beat_stream,

    output logic        pred_valid,
    input  logic        pred_ready,
    output logic [63:0] pred_data,
    output logic        pred_last,
    output logic        pred_stream,
    output logic        pred_error,

    output logic        pix_credit
);

    // FIFO entries beside the output register
    localparam int DEPTH = 23;

    // Words issued at E1 that can still put a beat into the FIFO: 14 cycles
    // from a row's last issue to its last push, 3 earlier words of that row
    // and the word that the credit itself lets through.
    localparam int IN_FLIGHT = 18;

    // Block store access
    logic [5:0]  index;
    logic        store_enable, store_write;
    logic [63:0] store_rdata;

    assign store_enable = beat_valid && beat_pass != 2'd0;
    assign store_write  = beat_pass == 2'd1;

    fmc_sram_64x64 u_store (
        .clk    (clk),
        .enable (store_enable),
        .write  (store_write),
        .addr   (index),
        .wdata  (beat_data),
        .rdata  (store_rdata)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 6'd0;
        end else if (beat_valid) begin
            index <= beat_end ? 6'd0 : index + 6'd1;
        end
    end

    // Stage 1, store read in flight
    logic        send_1, send_2, mean_1, mean_2;
    logic [63:0] data_1, data_2, forward_2;
    logic [2:0]  side_1, side_2;

    logic stage_1_gclk, stage_2_gclk, forward_gclk;

    fmc_clock_gate u_stage_1_gate (
        .clk     (clk),
        .enable  (beat_valid),
        .scan_en (scan_en),
        .gclk    (stage_1_gclk)
    );

    always_ff @(posedge stage_1_gclk) begin
        data_1 <= beat_data;
        mean_1 <= beat_pass == 2'd2;
        side_1 <= {beat_end && beat_last, beat_stream, beat_error};
    end

    // Stage 2, store data registered at the macro
    fmc_clock_gate u_stage_2_gate (
        .clk     (clk),
        .enable  (send_1),
        .scan_en (scan_en),
        .gclk    (stage_2_gclk)
    );

    always_ff @(posedge stage_2_gclk) begin
        data_2 <= data_1;
        mean_2 <= mean_1;
        side_2 <= side_1;
    end

    fmc_clock_gate u_forward_gate (
        .clk     (clk),
        .enable  (send_1 && mean_1),
        .scan_en (scan_en),
        .gclk    (forward_gclk)
    );

    always_ff @(posedge forward_gclk) begin
        forward_2 <= store_rdata;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_1 <= 1'b0;
            send_2 <= 1'b0;
        end else begin
            send_1 <= beat_valid && beat_pass != 2'd1;
            send_2 <= send_1;
        end
    end

    // Rounded mean
    logic [63:0] word_2;

    for (genvar sample = 0; sample < 8; sample++) begin : g_mean
        logic [8:0] sum;

        assign sum = {1'b0, forward_2[sample*8 +: 8]} + {1'b0, data_2[sample*8 +: 8]} + 9'd1;
        assign word_2[sample*8 +: 8] = mean_2 ? 8'(sum >> 1) : data_2[sample*8 +: 8];
    end

    // Output FIFO
    logic [66:0] fifo [DEPTH];
    logic [4:0]  fifo_head, fifo_tail, fifo_count;
    logic        fifo_push, fifo_pop;

    assign fifo_push = send_2;
    assign fifo_pop  = fifo_count != 5'd0 && (!pred_valid || pred_ready);

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo
        logic        entry_gclk;
        logic [66:0] stored;

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (fifo_push && fifo_tail == 5'(entry)),
            .scan_en (scan_en),
            .gclk    (entry_gclk)
        );

        always_ff @(posedge entry_gclk) begin
            stored <= {side_2, word_2};
        end

        assign fifo[entry] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_head  <= 5'd0;
            fifo_tail  <= 5'd0;
            fifo_count <= 5'd0;
        end else begin
            if (fifo_push) begin
                fifo_tail <= (fifo_tail == 5'(DEPTH - 1)) ? 5'd0 : fifo_tail + 5'd1;
            end
            if (fifo_pop) begin
                fifo_head <= (fifo_head == 5'(DEPTH - 1)) ? 5'd0 : fifo_head + 5'd1;
            end
            fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
        end
    end

    // Output register
    logic output_gclk;

    fmc_clock_gate u_output_gate (
        .clk     (clk),
        .enable  (fifo_pop),
        .scan_en (scan_en),
        .gclk    (output_gclk)
    );

    always_ff @(posedge output_gclk) begin
        {pred_last, pred_stream, pred_error, pred_data} <= fifo[fifo_head];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pred_valid <= 1'b0;
        end else if (fifo_pop) begin
            pred_valid <= 1'b1;
        end else if (pred_ready) begin
            pred_valid <= 1'b0;
        end
    end

    // Issue credit. The words held next cycle are the FIFO's count and push,
    // plus the output word when it stalls (a pop always leaves the output
    // register full). pred_ready comes late from the port, so it only picks
    // one of two compares.
    logic [4:0] held_base;
    logic       room_moving, room_stalled;

    assign held_base    = fifo_count + 5'(fifo_push);
    assign room_moving  = held_base <= 5'(DEPTH + 1 - IN_FLIGHT);
    assign room_stalled = held_base <= 5'(DEPTH - IN_FLIGHT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_credit <= 1'b0;
        end else begin
            pix_credit <= (pred_valid && !pred_ready) ? room_stalled : room_moving;
        end
    end

    always_ff @(posedge clk) begin
        assert (!rst_n || !(fifo_push && fifo_count == 5'(DEPTH)) || fifo_pop)
            else $error("fmc_avg: output FIFO overflow");
    end

endmodule
