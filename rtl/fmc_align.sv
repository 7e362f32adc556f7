// Row alignment shifter. Every word from the read stage is placed into the
// window row register (E4), each window sample taking its byte from the word
// that holds its clamped column, so the edge sample repeats where the window
// leaves the picture. Rows alternate between two window registers. Once a row
// is complete, its filter steps are cut from it in the following cycles, one
// step of LANES+4 samples a cycle, while the next row is being assembled.
module fmc_align #(
    parameter int LANES = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     pd_valid,
    output logic                     pd_ready,
    input  logic                     pd_chroma,
    input  logic                     pd_wide,
    input  logic                     pd_tall,
    input  logic [2:0]               pd_offset,
    input  logic [4:0]               pd_left,
    input  logic [4:0]               pd_span,
    input  logic [2:0]               pd_slots,
    input  logic [2:0]               pd_first_slots,
    input  logic [2:0]               pd_fx,
    input  logic [2:0]               pd_fy,
    input  logic [1:0]               pd_pass,
    input  logic                     pd_last,
    input  logic                     pd_error,
    input  logic                     pd_stream,

    input  logic                     rd_valid,
    input  logic [63:0]              rd_data,
    output logic                     filt_valid,

    output logic                     step_valid,
    output logic [(LANES+4)*8-1:0]   step_samples,
    output logic [1:0]               step_index,
    output logic                     step_chroma,
    output logic                     step_wide,
    output logic [2:0]               step_fx,
    output logic [2:0]               step_fy,
    output logic                     step_emit,
    output logic                     step_end,
    output logic [1:0]               step_pass,
    output logic                     step_last,
    output logic                     step_error,
    output logic                     step_stream
);

    localparam int WINDOW      = LANES + 4;
    localparam int STEPS_WIDE  = (16 + LANES - 1) / LANES;
    localparam int STEPS_SHORT = (8 + LANES - 1) / LANES;
    localparam int DEPTH       = 4;

    typedef struct packed {
        logic       chroma;
        logic       wide;
        logic       tall;
        logic [2:0] offset;
        logic [4:0] left;
        logic [4:0] span;
        logic [2:0] slots;
        logic [2:0] first_slots;
        logic [2:0] fx;
        logic [2:0] fy;
        logic [1:0] pass;
        logic       last;
        logic       error;
        logic       stream;
    } plane_t;

    typedef struct packed {
        logic       chroma;
        logic       wide;
        logic       tall;
        logic [2:0] slots;
        logic [2:0] first_slots;
        logic [2:0] fx;
        logic [2:0] fy;
        logic [1:0] pass;
        logic       last;
        logic       error;
        logic       stream;
    } shape_t;

    // Descriptor FIFO
    plane_t     queue [DEPTH];
    logic [1:0] queue_head, queue_tail;
    logic [2:0] queue_count;
    logic       queue_push, queue_pop;

    assign pd_ready   = queue_count != 3'(DEPTH);
    assign queue_push = pd_valid && pd_ready;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
        logic   entry_gclk;
        plane_t stored;

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (queue_push && queue_tail == 2'(entry)),
            .scan_en (scan_en),
            .gclk    (entry_gclk)
        );

        always_ff @(posedge entry_gclk) begin
            stored.chroma      <= pd_chroma;
            stored.wide        <= pd_wide;
            stored.tall        <= pd_tall;
            stored.offset      <= pd_offset;
            stored.left        <= pd_left;
            stored.span        <= pd_span;
            stored.slots       <= pd_slots;
            stored.first_slots <= pd_first_slots;
            stored.fx          <= pd_fx;
            stored.fy          <= pd_fy;
            stored.pass        <= pd_pass;
            stored.last        <= pd_last;
            stored.error       <= pd_error;
            stored.stream      <= pd_stream;
        end

        assign queue[entry] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
        end
    end

    // Plane being assembled
    shape_t     plane;
    logic       plane_valid;
    logic [1:0] word_slot;
    logic [4:0] row;
    logic       row_buffer;
    logic [2:0] row_slots;
    logic [4:0] rows;
    logic       row_done, plane_done, plane_load;

    assign row_slots  = (row == 5'd0) ? plane.first_slots : plane.slots;
    assign rows       = plane.chroma ? (plane.tall ? 5'd9 : 5'd5) : (plane.tall ? 5'd20 : 5'd12);
    assign row_done   = rd_valid && {1'b0, word_slot} == row_slots - 3'd1;
    assign plane_done = row_done && row == rows - 5'd1;
    assign plane_load = (!plane_valid || plane_done) && queue_count != 3'd0;
    assign queue_pop  = plane_load;

    logic plane_gclk;

    fmc_clock_gate u_plane_gate (
        .clk     (clk),
        .enable  (plane_load),
        .scan_en (scan_en),
        .gclk    (plane_gclk)
    );

    always_ff @(posedge plane_gclk) begin
        plane.chroma      <= queue[queue_head].chroma;
        plane.wide        <= queue[queue_head].wide;
        plane.tall        <= queue[queue_head].tall;
        plane.slots       <= queue[queue_head].slots;
        plane.first_slots <= queue[queue_head].first_slots;
        plane.fx          <= queue[queue_head].fx;
        plane.fy          <= queue[queue_head].fy;
        plane.pass        <= queue[queue_head].pass;
        plane.last        <= queue[queue_head].last;
        plane.error       <= queue[queue_head].error;
        plane.stream      <= queue[queue_head].stream;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plane_valid <= 1'b0;
            word_slot   <= 2'd0;
            row         <= 5'd0;
            row_buffer  <= 1'b0;
        end else begin
            if (plane_load) begin
                plane_valid <= 1'b1;
            end else if (plane_done) begin
                plane_valid <= 1'b0;
            end
            if (rd_valid) begin
                word_slot <= row_done ? 2'd0 : word_slot + 2'd1;
            end
            if (plane_done) begin
                row <= 5'd0;
            end else if (row_done) begin
                row <= row + 5'd1;
            end
            if (row_done) begin
                row_buffer <= ~row_buffer;
            end
        end
    end

    // Window row registers (E4)
    logic [7:0] window [2][20];

    for (genvar position = 0; position < 20; position++) begin : g_window
        logic [4:0] unit, relative, source_next, source;
        logic [5:0] distance;

        // The source byte of the column depends on the plane alone, so it is
        // worked out from the queue head and registered as the plane loads.
        // Worked out from the plane register, it sat in the E4 cycle ahead
        // of the byte select and made the longest path of the placed block.
        assign unit        = queue[queue_head].chroma ? 5'(position / 2) : 5'(position);
        assign distance    = {1'b0, unit} - {1'b0, queue[queue_head].left};
        assign relative    = distance[5] ? 5'd0
                           : (distance[4:0] > queue[queue_head].span) ? queue[queue_head].span
                                                                      : distance[4:0];
        assign source_next = {2'd0, queue[queue_head].offset}
                           + (queue[queue_head].chroma ? {relative[3:0], 1'(position % 2)}
                                                       : relative);

        always_ff @(posedge plane_gclk) begin
            source <= source_next;
        end

        for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
            always_ff @(posedge clk) begin
                if (rd_valid && row_buffer == 1'(buffer) && source[4:3] == word_slot) begin
                    window[buffer][position] <= rd_data[source[2:0]*8 +: 8];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filt_valid <= 1'b0;
        end else begin
            filt_valid <= rd_valid;
        end
    end

    // Row handed to the step cutter
    logic       cut_active, cut_buffer;
    logic [1:0] cut_index, cut_steps;
    logic       cut_chroma, cut_wide, cut_last, cut_error, cut_stream, cut_emit, cut_end;
    logic [2:0] cut_fx, cut_fy;
    logic [1:0] cut_pass;

    assign cut_steps = 2'((cut_wide ? STEPS_WIDE : STEPS_SHORT) - 1);

    logic handoff_gclk;

    fmc_clock_gate u_handoff_gate (
        .clk     (clk),
        .enable  (row_done),
        .scan_en (scan_en),
        .gclk    (handoff_gclk)
    );

    always_ff @(posedge handoff_gclk) begin
        cut_chroma <= plane.chroma;
        cut_wide   <= plane.wide;
        cut_fx     <= plane.fx;
        cut_fy     <= plane.fy;
        cut_pass   <= plane.pass;
        cut_last   <= plane.last;
        cut_error  <= plane.error;
        cut_stream <= plane.stream;
        cut_buffer <= row_buffer;
        cut_emit   <= row >= (plane.chroma ? 5'd1 : 5'd4);
        cut_end    <= plane.chroma && row == rows - 5'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_active <= 1'b0;
            cut_index  <= 2'd0;
        end else begin
            if (row_done) begin
                cut_active <= 1'b1;
                cut_index  <= 2'd0;
            end else if (cut_active) begin
                cut_active <= cut_index != cut_steps;
                cut_index  <= cut_index + 2'd1;
            end
        end
    end

    // Step cut and filter input register
    logic [WINDOW*8-1:0] cut_samples;

    for (genvar position = 0; position < WINDOW; position++) begin : g_cut
        always_comb begin
            cut_samples[position*8 +: 8] = 8'd0;
            for (int step = 0; step < STEPS_WIDE; step++) begin
                if (step * LANES + position < 20 && cut_index == step[1:0]) begin
                    cut_samples[position*8 +: 8] = window[cut_buffer][(step * LANES + position) % 20];
                end
            end
        end
    end

    logic step_gclk;

    fmc_clock_gate u_step_gate (
        .clk     (clk),
        .enable  (cut_active),
        .scan_en (scan_en),
        .gclk    (step_gclk)
    );

    always_ff @(posedge step_gclk) begin
        step_samples <= cut_samples;
        step_index   <= cut_index;
        step_chroma  <= cut_chroma;
        step_wide    <= cut_wide;
        step_fx      <= cut_fx;
        step_fy      <= cut_fy;
        step_emit    <= cut_emit;
        step_end     <= cut_end;
        step_pass    <= cut_pass;
        step_last    <= cut_last;
        step_error   <= cut_error;
        step_stream  <= cut_stream;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= cut_active;
        end
    end

    // Hazards that the planner's slot counts rule out
    always_ff @(posedge clk) begin
        assert (!rst_n || !rd_valid || plane_valid)
            else $error("fmc_align: word without a plane descriptor");
        assert (!rst_n || !(row_done && cut_active) || cut_index == cut_steps)
            else $error("fmc_align: row complete before the previous row's steps");
    end

endmodule
